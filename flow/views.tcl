# Hand-off views: abstract, timing models, netlist, parasitics and constraints

set flow_dir [file dirname [file normalize [info script]]]
set design gemlik_ct
set source_name 6_final
if {[info exists ::env(GCT_VIEWS_FROM)]} {
  set source_name $::env(GCT_VIEWS_FROM)
}

# Timing model of one corner
# A session of its own for each corner, with only that corner's Liberty
# loaded, because with both loaded the fast model took the slow corner's
# clock-to-output. The SDC is the functional one without set_driving_cell,
# which would otherwise be counted into every arc of the model.
if {[info exists ::env(GCT_VIEW_CORNER)]} {
  set corner $::env(GCT_VIEW_CORNER)
  set root_dir [file dirname $flow_dir]
  set build_dir [file normalize $::env(GCT_BUILD_DIR)]
  set lib_dir [file normalize $::env(GCT_LIB_DIR)]
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set views_dir $build_dir/views
  set_thread_count $::env(FLOW_THREADS)
  suppress_message STA 1212

  if {$corner eq "SS_EOL"} {
    set libs [glob $lib_dir/SS_EOL/*.lib]
  } elseif {$corner eq "TT"} {
    set libs [concat [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib.gz] \
      [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib] \
      [list $platform_dir/lib/NLDM/fakeram_256x128.lib]]
  } elseif {$corner eq "FF"} {
    set libs [concat [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_FF_nldm_2*.lib.gz] \
      [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_FF_nldm_220123.lib] \
      [glob $lib_dir/FF/fakeram_256x128*.lib]]
  } else {
    utl::error FLW 110 "no Liberty set for corner $corner"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $build_dir/$source_name.odb
  source $platform_dir/setRC.tcl
  read_spef $views_dir/${design}_$corner.spef

  set ::clock_tree_built 1
  read_sdc $views_dir/model_sdc/gemlik_ct_func.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  utl::info FLW 111 "timing model for $corner in views/${design}_$corner.lib"
  exit
}

# Main session
source [file join $flow_dir common.tcl]
load_checkpoint $build_dir/$source_name.odb
set views_dir $build_dir/views
file mkdir $views_dir

set ::scan_control_free 0
set ::clock_tree_built 1
read_sdc $root_dir/constraints/gemlik_ct_func.sdc

# Abstract and netlist
# Fill and taps carry no logic and stay out of the netlist.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$design.v
write_sdc $views_dir/$design.sdc

# Parasitics
# The platform has one set of extraction rules, so every corner carries the
# same SPEF, written once for each so that a reader finds it by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS_EOL TT FF} {
  write_spef $views_dir/${design}_$corner.spef
}

# Model constraints
# Copies of the functional SDC and the shared file that it sources, less
# set_driving_cell.
file mkdir $views_dir/model_sdc
foreach name {gemlik_ct_func.sdc gemlik_ct_common.sdc} {
  set input [open $root_dir/constraints/$name]
  set output [open $views_dir/model_sdc/$name w]
  puts $output "# Written by flow/views.tcl from constraints/$name, without set_driving_cell"
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Timing models, one session a corner
foreach corner {SS_EOL TT FF} {
  file delete $views_dir/${design}_$corner.lib
  exec env GCT_VIEW_CORNER=$corner GCT_BUILD_DIR=$build_dir GCT_LIB_DIR=$lib_dir \
    FLOW_THREADS=$thread_count openroad -no_splash -threads $thread_count -exit [info script] \
    >@ stdout 2>@ stderr
  if {![file exists $views_dir/${design}_$corner.lib]} {
    utl::error FLW 112 "no timing model was written for $corner"
  }
}
