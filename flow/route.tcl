# Global routing, antennas, repair and detailed routing

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/4_cts.odb

set ::scan_control_free 1
set ::clock_tree_built 1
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
set trunk_nets [list [[$block findBTerm clk] getNet]]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^clk_(trunk|tap|delay)_} [[$driver getInst] getName]]} {
    lappend trunk_nets $net
  }
}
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

# Repair on the global routes
# The hold margin is 10 ps, because the first full pass lost up to 6.5 ps of
# hold at FF between these global routes (repaired to 5 ps) and the
# extracted layout. The placer's moves are routed again
# incrementally after each repair. Slew is repaired to 15% under the
# 75 ps limit, because the extracted layout read up to 114 ps on nets that
# the global routes had passed (the scan enable's root among them).
set hold_margin 10
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
report_checks -scenes FF -path_delay min -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 1 > $build_dir/5_route_hold_gr.rpt

# Slew after hold repair
# Setup and hold repair resize and move cells after the slew repair above,
# so slew is repaired once more before detailed routing, and setup after it.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt
check_placement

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

# Detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt \
  -save_guide_updates -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 84 "detailed route: $violations violations left, in 5_route_drc.rpt"
write_db $build_dir/5_route.odb

# Antennas
# The kit's technology LEF has no antenna rules and its library has no
# diode cell, so there is nothing to repair with. The check still runs on
# the routed wires, and a violation it finds is reported for a fix by hand.
set antenna_nets [check_antennas -report_file $build_dir/5_route_antenna.rpt]
if {$antenna_nets > 0} {
  utl::warn FLW 85 "$antenna_nets nets break an antenna rule, see 5_route_antenna.rpt"
}
