# Session set-up shared by every OpenROAD stage

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set design gemlik_ct
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Build and library folders, which the environment may move
set build_dir $root_dir/build/$design
if {[info exists ::env(GCT_BUILD_DIR)]} {
  set build_dir [file normalize $::env(GCT_BUILD_DIR)]
}
set lib_dir $root_dir/build/lib
if {[info exists ::env(GCT_LIB_DIR)]} {
  set lib_dir [file normalize $::env(GCT_LIB_DIR)]
}
file mkdir $build_dir

set thread_count 4
set trunk_first [expr {[info exists ::env(GCT_TRUNK_FIRST)] && $::env(GCT_TRUNK_FIRST)}]

if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

suppress_message STA 1212

# Liberty by corner
# SS_EOL is the aged slow corner built by the project. FF and TT are the
# kit's own, unaged. SS_EOL and FF carry the SRAM views that the project
# derives, and TT the kit's typical view. The flow loads SS_EOL and FF
# together. A check that judges one corner names it in GCT_CORNERS and loads
# it alone.
proc glob_required {what args} {
  set files [lsort [glob -nocomplain {*}$args]]
  if {[llength $files] == 0} {
    utl::error FLW 1 "no $what found: $args"
  }
  return $files
}

set flow_corners {SS_EOL FF}
if {[info exists ::env(GCT_CORNERS)] && $::env(GCT_CORNERS) ne ""} {
  set flow_corners $::env(GCT_CORNERS)
}
foreach corner $flow_corners {
  if {$corner ni {SS_EOL TT FF}} {
    utl::error FLW 3 "unknown corner $corner"
  }
}
define_corners {*}$flow_corners

proc read_kit_corner {corner} {
  global platform_dir
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob_required "$corner $group $vt Liberty" \
          $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

foreach corner $flow_corners {
  switch $corner {
    SS_EOL {
      foreach lib [glob_required "SS_EOL Liberty" $lib_dir/SS_EOL/*.lib $lib_dir/SS_EOL/*.lib.gz] {
        read_liberty -corner SS_EOL $lib
      }
    }
    FF {
      read_kit_corner FF
      foreach lib [glob_required "FF SRAM view" $lib_dir/FF/fakeram_256x128*.lib] {
        read_liberty -corner FF $lib
      }
    }
    TT {
      read_kit_corner TT
      read_liberty -corner TT $platform_dir/lib/NLDM/fakeram_256x128.lib
    }
  }
}

# Physical views and checkpoints
proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

proc load_netlist {netlist} {
  global design
  read_kit_lefs
  read_verilog $netlist
  link_design $design
  set_flow_rc
}

proc load_checkpoint {odb} {
  if {![file exists $odb]} {
    utl::error FLW 2 "missing checkpoint $odb"
  }
  read_db $odb
  set_flow_rc
}

# Wire parasitics
# Layer values are the platform's correlation figures. M8 and M9 get the
# extraction rules' resistance because the platform leaves them at zero, which
# stops the grid analysis. Clock nets are estimated on M5 rather than with the
# platform's 51 ohm/um average, which overstates a tree kept on upper layers.
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

# Cells kept from repair and resizing
# Scan flops and clock gates are placed only by the scan and clock scripts.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}

# Hold repair with the kit's delay cells
# The stock *xp* pattern also removes the HB delay cells. They are freed only
# while hold is repaired, because the slew and setup repairs would otherwise
# take HB2 and HB3 as small buffers (18.6 kohm of drive). Hold repair picks
# the cell of the best delay per area, HB4xp67 in LVT: 35 ps at FF into
# 1.4 fF against 14 ps for a BUFx2, for 1.4 times its area.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_flow_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}
