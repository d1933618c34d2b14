# Hand-off views: GDS, abstract, timing models, netlists, parasitics and constraints, all from one database

set flow_dir [file dirname [file normalize [info script]]]
set design gemlik_ct
set source_name 6_final
if {[info exists ::env(GCT_VIEWS_FROM)]} {
  set source_name $::env(GCT_VIEWS_FROM)
}

# Sub-sessions
# Each timing model and each mode's constraints come from a session of its
# own with only one corner loaded, because with several corners loaded the
# fast model took the slow corner's clock-to-output.
if {[info exists ::env(GCT_VIEW_CORNER)]} {
  set corner $::env(GCT_VIEW_CORNER)
  set ::env(GCT_CORNERS) $corner
  source [file join $flow_dir common.tcl]
  set views_dir $build_dir/views
  load_checkpoint $build_dir/$source_name.odb
  read_spef $views_dir/${design}_$corner.spef
  set ::scan_control_free 0
  set ::clock_tree_built 1

  if {$::env(GCT_VIEW_KIND) eq "model"} {
    # The functional SDC without set_driving_cell, which would otherwise be
    # counted into every arc of the model. The SPEF is read once only: read
    # again after the SDC, it gave clock-to-output 5 ps under OpenSTA's.
    read_sdc $views_dir/model_sdc/gemlik_ct_func.sdc
    file mkdir $views_dir/model_raw
    set raw_file $views_dir/model_raw/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $raw_file

    # Derated late and early models
    source [file join $flow_dir views_model.tcl]
    set model [read_model $raw_file]
    set arcs [dict get $model arcs]
    set arrivals [output_arrivals $arcs]
    set derated [input_slacks $arcs]
    unset_timing_derate
    set plain [input_slacks $arcs]
    foreach {side suffix} {late "" early _early} {
      set offsets [model_offsets $model $arrivals $derated $plain $side]
      set comment "$design at $corner, $side view: clock-to-output from the derated $side paths, checks derated, written by flow/views.tcl"
      set shift [write_shifted_model $raw_file $views_dir/${design}_$corner$suffix.lib ${design}_$corner$suffix $comment $offsets]
      utl::info FLW 111 [format "%s timing model for %s in views/%s_%s%s.lib, arcs moved by up to %.1f ps" \
        $side $corner $design $corner $suffix $shift]
    }
  } else {
    # The mode's SDC as sign-off reads it, written back with the port budgets
    # resolved to their reference register. In shift the clock gates' SE pins
    # are left unknown, as in flow/reports.tcl, so that the registers behind
    # the gates keep their clock and count in the mean arrival.
    set mode $::env(GCT_VIEW_MODE)
    if {$mode eq "shift"} {
      set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
    }
    read_sdc $root_dir/constraints/gemlik_ct_$mode.sdc
    set name ${design}_$mode
    if {$corner ne "SS_EOL"} {
      append name _$corner
    }
    write_sdc -no_timestamp $views_dir/$name.sdc.body
    set output [open $views_dir/$name.sdc w]
    puts $output "# $design, mode $mode, written by flow/views.tcl from constraints/gemlik_ct_$mode.sdc on $source_name at $corner"
    puts $output "# Port budgets count from the reference register named in each set_input_delay and set_output_delay."
    if {$mode eq "shift"} {
      puts $output "# set_logic_dc on the ICG SE pins lets OpenSTA pass the clock through the gates with scan_en at 1."
    }
    set input [open $views_dir/$name.sdc.body]
    puts -nonewline $output [read $input]
    close $input
    close $output
    file delete $views_dir/$name.sdc.body
    utl::info FLW 113 "constraints for $mode at $corner in views/$name.sdc"
  }
  exit
}

# Main session
source [file join $flow_dir common.tcl]
load_checkpoint $build_dir/$source_name.odb
set views_dir $build_dir/views
file delete -force $views_dir
file mkdir $views_dir

# GDS
# The finishing stage streams each database it writes, so the GDS of the
# same name is this database's layout.
set gds_file $build_dir/$source_name.gds
if {![file exists $gds_file] || [file mtime $gds_file] < [file mtime $build_dir/$source_name.odb]} {
  utl::error FLW 114 "no GDS streamed from $source_name.odb: $gds_file is missing or older"
}
file copy $gds_file $views_dir/$design.gds

# Abstract and netlists
# Fill and taps carry no logic and stay out of both netlists.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $views_dir/${design}_pg.v

# Parasitics
# The platform has one set of extraction rules, so every corner carries the
# same SPEF, written once and copied so that a reader finds it by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_SS_EOL.spef
foreach corner {TT FF} {
  file copy $views_dir/${design}_SS_EOL.spef $views_dir/${design}_$corner.spef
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

proc sub_session {args} {
  global thread_count
  exec env {*}$args GCT_VIEWS_FROM=$::source_name FLOW_THREADS=$thread_count \
    openroad -no_splash -threads $thread_count -exit [info script] >@ stdout 2>@ stderr
}

# Timing models, one session a corner
foreach corner {SS_EOL TT FF} {
  sub_session GCT_VIEW_KIND=model GCT_VIEW_CORNER=$corner
  foreach suffix {"" _early} {
    if {![file exists $views_dir/${design}_$corner$suffix.lib]} {
      utl::error FLW 112 "no timing model ${design}_$corner$suffix.lib was written for $corner"
    }
  }
}

# Constraints of each mode, one session a corner
# A port budget counts from the register nearest the mean clock arrival,
# which is a different register at each corner. Read at FF with the
# reference registers of SS_EOL, the release 1.3 views gave input paths up
# to 2.76 ps more hold slack than sign-off's constraints give.
foreach mode {func shift} {
  foreach corner {SS_EOL TT FF} {
    sub_session GCT_VIEW_KIND=sdc GCT_VIEW_CORNER=$corner GCT_VIEW_MODE=$mode
    set name ${design}_$mode[expr {$corner eq "SS_EOL" ? "" : "_$corner"}]
    if {![file exists $views_dir/$name.sdc]} {
      utl::error FLW 115 "no constraints were written for $mode at $corner"
    }
  }
}

# Manifest
set commit [string trim [exec git -C $root_dir rev-parse --short HEAD]]
if {[string trim [exec git -C $root_dir status --porcelain --untracked-files=no]] ne ""} {
  append commit " with uncommitted changes"
}
set manifest [open $views_dir/manifest.txt w]
puts $manifest "# $design hand-off views from build/$design/$source_name.odb at commit $commit, written by flow/views.tcl"
puts $manifest [format "%-26s %-16s %-34s %s" file source md5 bytes]
foreach name [list $design.gds $design.lef ${design}_SS_EOL.lib ${design}_SS_EOL_early.lib ${design}_TT.lib ${design}_TT_early.lib \
    ${design}_FF.lib ${design}_FF_early.lib $design.v ${design}_pg.v \
    ${design}_SS_EOL.spef ${design}_TT.spef ${design}_FF.spef ${design}_func.sdc ${design}_shift.sdc \
    ${design}_func_TT.sdc ${design}_shift_TT.sdc ${design}_func_FF.sdc ${design}_shift_FF.sdc] {
  set digest [lindex [exec md5sum $views_dir/$name] 0]
  puts $manifest [format "%-26s %-16s %-34s %d" $name $source_name.odb $digest [file size $views_dir/$name]]
}
close $manifest
utl::info FLW 116 "views of $source_name in $views_dir, listed in manifest.txt"
