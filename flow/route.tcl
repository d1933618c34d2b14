# Global routing, antennas, repair and detailed routing

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/4_cts.odb

# Wire capacitance
# From here on the estimate takes each layer's capacitance fitted to
# sign-off's extraction of a routed layout of this block (generated file, with
# its fit in its header): the platform's values put M7 27% and M5 8% under it
# and M6 12% over it. The clock tree stage keeps the platform's values, which
# its slew target was measured against.
source $flow_dir/rc_calibration.tcl

set ::scan_control_free 1
set ::clock_tree_built 1
# Input hold margin
# Hold repair here leaves 10 ps more on the input ports' paths than on
# register paths (the func SDC lowers every input's -min delay by it). In
# the release run the scan chains' heads, timed from the reference register
# to late leaves with no common clock path, went from at least 11.5 ps at
# global route (with the 10 ps margin below) to -3.1 ps at sign-off at FF.
set ::flow_port_hold_margin 10
set sdc_file $root_dir/constraints/gemlik_ct_func.sdc
read_sdc $sdc_file
set_flow_dont_use

# Layers
# Signals take M2 to M7. M1 is left to the cells' own pins and rails, as in
# the platform's flow, and the router still reaches M1 pins from M2. Non-leaf
# clock nets get M6 and M7, though the router keeps to that range only for nets
# with a non-default rule, which the tree script gives to the trunk, ribs,
# taps and delay chains. The tree builder's nets below the gate level route
# with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity
# The platform's flat 25% reserve, and half of M2, whose tracks over the
# rows also serve pin access to M1 for nearly every cell.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5

# Global route
# Without -allow_congestion the router stops with an error on overflow.
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/5_route_congestion.rpt -verbose

# Layers of the trunk in the guides
# Trunk nets run from the port through the trunk, the taps and the delay
# chains to the gate level. Each of their guide boxes below M6 must lie
# within two gcells of a pin of its net, which is pin access.
set block [ord::get_db_block]
set grid_x [[$block getGCellGrid] getGridX]
set reach [expr {2 * ([lindex $grid_x 2] - [lindex $grid_x 1])}]
proc find_trunk_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clk_(trunk|tap|delay)_} [[$driver getInst] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
set trunk_nets [find_trunk_nets]
set stray 0
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= 6} {
      continue
    }
    set box [$guide getBox]
    set near 0
    foreach pin $pins {
      if {[$box xMin] <= [$pin xMax] + $reach && [$box xMax] >= [$pin xMin] - $reach
          && [$box yMin] <= [$pin yMax] + $reach && [$box yMax] >= [$pin yMin] - $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr stray
      utl::warn FLW 80 "[$net getName] has a guide on [[$guide getLayer] getName] away from its pins"
    }
  }
}
utl::info FLW 81 "[llength $trunk_nets] trunk nets, $stray guide boxes below M6 away from pin access"

# Timing on the global routes
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Slew repair by net length
# The margin under the 75 ps limit follows how far sign-off's extraction
# reads above these global routes, which depends on the net's length. On
# release 1.2, for pins at 50 ps and more at global route, the SS_EOL
# extraction read at most 1.098 times the global-route slew on nets under
# 10 um (bounding box half perimeter), and up to 1.282 under 30 um and 1.376
# beyond. Short nets are repaired to 10% under the limit (67.5 ps, which
# that ratio takes to 74.1 ps), longer ones to 28% (54 ps, to 74.3 ps).
# With a flat 20%, 869 short nets came under repair, of which 381 are over
# 67.5 ps. Short nets over 54 ps are held back from the second pass as
# dont_touch. The second pass keeps BUFx2 and BUFx3 out, so that its
# repeaters start at BUFx4f: with them it strung BUFx3 chains along long
# nets and the worst setup path lost 35.5 ps at global route (+31.7 against
# +67.2 ps). Before it, the drivers of long nets over 54 ps move to SLVT
# where the footprint allows: in a trial all 657 moved, and the pass then
# found 201 nets over the limit instead of 665 and inserted 349 buffers
# instead of 893, for 1.036 against 0.992 mW of cell leakage at SS_EOL
# (no activity) and 54 more hold buffers.
set short_slew_margin 10
set long_slew_margin 28
set long_net 10.0

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Nets with a pin over limit. The listing lowers the design's slew limit for
# a moment and puts back the SDC's 75 ps.
proc nets_over {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set_max_transition 75 [current_design]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Same footprint and pins, so placement and routes stay as they are
proc move_to_slvt {cells} {
  set moved 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    set new_master [[ord::get_db] findMaster $faster]
    if {$new_master ne "NULL" && [$new_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $new_master
      incr moved
    }
  }
  return $moved
}

proc repair_slew {} {
  global short_slew_margin long_slew_margin long_net
  repair_design -slew_margin $short_slew_margin -cap_margin 10

  set held {}
  set drivers [dict create]
  foreach net [nets_over [expr {75.0 * (100 - $long_slew_margin) / 100}]] {
    if {[net_span [sta::sta_to_db_net $net]] < $long_net} {
      lappend held $net
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  # Swaps made ahead of the first repair_design stopped the estimate or the
  # repair after them with EST-0104 (inconsistent parasitics state).
  set moved [move_to_slvt [dict values $drivers]]
  estimate_parasitics -global_routing
  utl::info FLW 75 "slew repair: [llength $held] nets under $long_net um held back,\
    $moved of [dict size $drivers] drivers of longer nets moved to SLVT"

  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  set_dont_use {BUFx2_* BUFx3_*}
  repair_design -slew_margin $long_slew_margin -cap_margin 10
  unset_dont_use {BUFx2_* BUFx3_*}
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
}

# Repair on the global routes
# The hold margin is 10 ps, because the first full pass lost up to 6.5 ps of
# hold at FF between these global routes (repaired to 5 ps) and the
# extracted layout. The placer's moves are routed again
# incrementally after each repair.
set hold_margin 10
repair_slew
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_flow_hold -hold_margin $hold_margin -max_buffer_percent 30

# Slew after hold repair
# Setup and hold repair resize and move cells after the slew repair above,
# so slew is repaired once more before detailed routing, and setup after it.
repair_slew
repair_timing -setup -repair_tns 100

# Hold after slew repair
# The slew repair sizes up a delay cell that drives too much wire, and an
# HB4xp67 that becomes a BUFx2 gives back about 20 ps at FF. In the first
# trial this left hold at -2.5 ps on the global routes (in1_data[139] to
# u_ingress1.g_entry[1].data[139]_reg/D), so hold is repaired after each
# slew repair.
repair_flow_hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt

# Slew and hold on the final global routes
# The routes after the hold repair above still had 13 pins over the 75 ps
# limit in a trial (up to 88.6 ps at wire28429/A), where the release flow
# had none. One more slew repair on these routes, and hold after it
# (24 buffers), left none.
estimate_parasitics -global_routing
repair_slew
repair_flow_hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_checks -scenes FF -path_delay min -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 1 > $build_dir/5_route_hold_gr.rpt

# Trunk guides
# The incremental global routes above give trunk nets short detours below
# M6 (the release run's clk_trunk_west_1_2_net ran 10 um on M4 where M6 was
# full along the ribs' row), and the detailed router changed an M6 wire's
# track through M5 on 11 nets, since an M6 guide offers no vertical layer.
# Each trunk net's guides are rewritten before detailed routing: below M6
# only the gcells of its own pins stay, as pin access; every other box below
# M6 moves to M6 and M7, and every M6 and M7 box is offered on both layers,
# so that a track change can go through M7. With TRUNK_FIRST=1 the trunk is
# wired ahead of the other nets instead (Trunk wiring below).
proc rewrite_trunk_guides {nets} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set gcell [[ord::get_db_block] getGCellGrid]
  set grid_x [$gcell getGridX]
  set grid_y [$gcell getGridY]
  set moved 0
  set kept 0
  foreach net $nets {
    # Gcells that hold a pin of the net
    set pin_cells {}
    foreach iterm [$net getITerms] {
      lappend pin_cells [gcell_box [$iterm getBBox] $grid_x $grid_y]
    }
    foreach bterm [$net getBTerms] {
      lappend pin_cells [gcell_box [$bterm getBBox] $grid_x $grid_y]
    }
    set upper {}
    set lower {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$guide getLayer] getRoutingLevel] >= 6} {
        lappend upper $rect
        odb::dbGuide_destroy $guide
        continue
      }
      set access {}
      foreach cell $pin_cells {
        set part [rect_and $rect $cell]
        if {$part ne ""} {
          lappend access $part
        }
      }
      if {[llength $access] == 1 && $access eq [list $rect]} {
        incr kept
        continue
      }
      lappend lower [list [$guide getLayer] $access]
      lappend upper $rect
      odb::dbGuide_destroy $guide
      incr moved
    }
    foreach entry $lower {
      lassign $entry layer access
      foreach part $access {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$part] 0
      }
    }
    foreach rect [lsort -unique $upper] {
      odb::dbGuide_create $net $m6 $m6 [odb::new_Rect {*}$rect] 0
      odb::dbGuide_create $net $m7 $m7 [odb::new_Rect {*}$rect] 0
    }
  }
  utl::info FLW 85 "trunk guides: $moved boxes below M6 moved up to M6 and M7, $kept pin-access boxes kept"
}

# The gcell box around a pin's bounding box
proc gcell_box {box grid_x grid_y} {
  set x0 [lindex $grid_x 0]
  set y0 [lindex $grid_y 0]
  foreach x $grid_x {
    if {$x <= [$box xMin]} { set x0 $x }
  }
  foreach y $grid_y {
    if {$y <= [$box yMin]} { set y0 $y }
  }
  set x1 [lindex $grid_x end]
  set y1 [lindex $grid_y end]
  foreach x [lreverse $grid_x] {
    if {$x >= [$box xMax]} { set x1 $x }
  }
  foreach y [lreverse $grid_y] {
    if {$y >= [$box yMax]} { set y1 $y }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Intersection of two boxes {x0 y0 x1 y1}, or "" where they do not overlap
proc rect_and {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return ""
  }
  return [list $x0 $y0 $x1 $y1]
}

if {!$trunk_first} {
  rewrite_trunk_guides [find_trunk_nets]
}

# Timing gate
# Detailed routing starts only with setup and hold nearly met at global
# route, since it cannot recover a miss. GCT_ROUTE_ANYWAY=1 lets a trial go
# on regardless.
estimate_parasitics -global_routing
set setup_slack 0.0
set hold_slack 0.0
foreach scene {SS_EOL FF} {
  set setup_slack [expr {min($setup_slack, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max])}]
  set hold_slack [expr {min($hold_slack, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min])}]
}
utl::info FLW 82 [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup_slack $hold_slack]
if {($setup_slack < -30.0 || $hold_slack < -10.0) \
    && !([info exists ::env(GCT_ROUTE_ANYWAY)] && $::env(GCT_ROUTE_ANYWAY))} {
  utl::error FLW 83 "timing is too far off to start detailed routing"
}

# Trunk wiring
# The trunk is wired before every other net, in two scratch sessions on this
# database (flow/trunk_wiring.tcl): an access stack from each trunk pin up
# to M6, drawn by the router inside the pin's cell, and the trunk itself on
# M6 and M7 only, routed between the stacks' landings. The detailed router
# otherwise takes a step on M2 to M5 near a pin wherever that costs less
# than the climb, whatever the guides say (runs/trunk_access.rst). The wiring
# is then held while the other nets are routed: each trunk net becomes
# special, with its shapes as special wires, and gets its own wire back
# after the route. The trunk nets keep their rule.
if {$trunk_first} {
  source $flow_dir/trunk_procs.tcl
  set trunk_dir $build_dir/5_route_trunk
  file delete -force $trunk_dir
  file mkdir $trunk_dir
  write_db $trunk_dir/start.odb
  foreach step {stacks trunk} {
    set ::env(GCT_TRUNK_STEP) $step
    set ::env(GCT_TRUNK_DB) $trunk_dir/start.odb
    set ::env(GCT_TRUNK_DIR) $trunk_dir
    set status [catch {exec [info nameofexecutable] -no_splash -threads $thread_count -exit \
      $flow_dir/trunk_wiring.tcl > $trunk_dir/$step.log 2>@ stderr} message]
    set channel [open $trunk_dir/$step.log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {FLW-01[5-9]} $line]} {
        puts $line
      }
    }
    close $channel
    if {$status != 0 || ![file exists $trunk_dir/${step}_status.txt]} {
      utl::error FLW 160 "trunk wiring session $step failed, see $trunk_dir/$step.log"
    }
    set channel [open $trunk_dir/${step}_status.txt]
    set status_text [read $channel]
    close $channel
    if {![regexp {violations 0\y} $status_text]} {
      utl::error FLW 161 "trunk wiring session $step left violations: [string trim $status_text]"
    }
  }
  set trunk_nets [find_trunk_nets]
  foreach net $trunk_nets {
    $net clearGuides
  }
  set trunk_routes [install_trunk_wiring $trunk_dir]
  utl::info FLW 162 "trunk wiring installed on [dict size $trunk_routes] of [llength $trunk_nets] trunk nets"

  # Trunk wire by net: length on each layer and vias, before and after the
  # other nets are routed
  proc trunk_table {nets} {
    set table [dict create]
    foreach net $nets {
      set lengths [dict create]
      set vias 0
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "wire"} {
          lassign $shape - layer x0 y0 x1 y1
          set width [[[ord::get_db_tech] findLayer $layer] getWidth]
          dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0) - $width}]
        } else {
          incr vias
        }
      }
      dict set table [$net getName] [list $lengths $vias]
    }
    return $table
  }
  set trunk_before [trunk_table $trunk_nets]

  # Detailed route, trunk held
  set held [hold_nets $trunk_nets $trunk_routes]
  detailed_route -output_drc $build_dir/5_route_drc.rpt \
    -save_guide_updates -drc_report_iter_step 10 -verbose 1
  set changed [release_nets $held]
  set trunk_after [trunk_table $trunk_nets]
  set channel [open $build_dir/5_route_trunk.rpt w]
  puts $channel "Trunk wire by net, before and after the detailed route of the other nets"
  puts $channel "(wire length in um on each layer, centre lines, and via count)\n"
  set differ 0
  foreach net $trunk_nets {
    set name [$net getName]
    foreach label {before after} table [list $trunk_before $trunk_after] {
      lassign [dict get $table $name] lengths vias
      set text [join [lmap layer [lsort [dict keys $lengths]] {
        format "%s %.3f" $layer [expr {double([dict get $lengths $layer]) / [$block getDbUnitsPerMicron]}]}] ", "]
      puts $channel [format "%-40s %-6s %s; %d vias" $name $label $text $vias]
    }
    if {[dict get $trunk_before $name] ne [dict get $trunk_after $name]} {
      incr differ
    }
  }
  puts $channel "\n[llength $changed] trunk nets whose shapes changed, $differ whose lengths or vias changed"
  close $channel
  utl::info FLW 163 "trunk held through the detailed route: [llength $changed] nets changed ($changed)"
  if {[llength $changed] > 0} {
    utl::error FLW 164 "the detailed route changed the trunk wiring of [llength $changed] nets"
  }
} else {
  detailed_route -output_drc $build_dir/5_route_drc.rpt \
    -save_guide_updates -drc_report_iter_step 10 -verbose 1
}

# Trunk nets below M6
# The trunk report (tests/trunk_report.py) judges the finished layout. Here
# the trunk nets with a via or a wire middle below M6 farther than margin
# from their pins.
proc trunk_nets_below_m6 {nets margin} {
  set found {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set zones {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set beyond 0
    $paths begin [$net getWire]
    while {!$beyond && [$paths getNextPath $path]} {
      while {!$beyond && [$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] >= 6} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set beyond 1
        foreach zone $zones {
          lassign $zone x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set beyond 0
            break
          }
        }
      }
    }
    if {$beyond} {
      lappend found $net
    }
  }
  return $found
}

# A trunk net cannot shift its M7 wire by one track with a single M6 step,
# because the two V6 cuts would stand 32 nm apart against a spacing of 34 nm.
# The router then steps through M5 (M6 to M5 to M6), and a legal jog is never
# routed again. Without TRUNK_FIRST, nets with such a step farther than 2 um
# from their pins lose their wires here and are routed again on the clean
# layout, where in a trial they kept to M6 and M7.
if {$trunk_first} {
  set low_nets [trunk_nets_below_m6 $trunk_nets [pin_access_margin]]
  utl::info FLW 88 "[llength $low_nets] trunk nets with a via or a wire middle below M6 beyond pin access:\
    [lmap net $low_nets {$net getName}]"
} else {
  set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set low_nets [trunk_nets_below_m6 [find_trunk_nets] $reach]
  utl::info FLW 88 "[llength $low_nets] trunk nets with wire below M6 farther than 2 um from a pin: [lmap net $low_nets {$net getName}]"
  if {[llength $low_nets] > 0} {
    foreach net $low_nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build_dir/5_route_drc.rpt \
      -save_guide_updates -drc_report_iter_step 10 -verbose 1
    set low_nets [trunk_nets_below_m6 [find_trunk_nets] $reach]
    if {[llength $low_nets] > 0} {
      utl::warn FLW 89 "routed again, [llength $low_nets] trunk nets still run below M6: [lmap net $low_nets {$net getName}]"
    }
  }
}
set violations [detailed_route_num_drvs]
utl::info FLW 84 "detailed route: $violations violations left, in 5_route_drc.rpt"
write_db $build_dir/5_route.odb

# Antennas
# The kit's technology LEF has no antenna rules and its library has no
# diode cell, so there is nothing to repair with. The check still runs on
# the routed wires, and a violation it finds is reported for a fix by hand.
set antenna_nets [check_antennas -report_file $build_dir/5_route_antenna.rpt]
if {$antenna_nets > 0} {
  utl::warn FLW 79 "$antenna_nets nets break an antenna rule, see 5_route_antenna.rpt"
}
