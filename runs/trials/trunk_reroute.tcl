# Trial, not part of the flow (runs/trunk_access.rst, Fourth attempt, x8):
# trunk nets with wire below M6 beyond pin access lose their wires on a
# routed database and are routed again by the detailed router, with their
# guides moved to M6 and M7 and cut below M6 to each pin's pin-access box.
# Every other net keeps its wires. Run from the project's root:
#   GCT_BUILD_DIR=OUT X8_SRC=build/gemlik_ct/5_route.odb X8_ROUNDS=2 FLOW_THREADS=6 \
#     openroad -no_splash -threads 6 -exit runs/trials/trunk_reroute.tcl
# Writes OUT/x8_roundN.odb after each round; judge them with tests/trunk_report.py.
set ::env(GCT_CORNERS) SS_EOL
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set src $::env(X8_SRC)
load_checkpoint $src
set_routing_layers -signal M2-M7 -clock M6-M7

source [file join [file dirname [file normalize [info script]]] trunk_procs.tcl]

for {set round 1} {$round <= $::env(X8_ROUNDS)} {incr round} {
  set low [trunk_nets_below_m6 [find_trunk_nets]]
  puts "X8 round $round: [llength $low] trunk nets beyond pin access"
  if {[llength $low] == 0} { break }
  rewrite_trunk_guides $low
  foreach net $low { odb::dbWire_destroy [$net getWire] }
  detailed_route -output_drc $build_dir/drc_$round.rpt -save_guide_updates -drc_report_iter_step 10 -verbose 1
  puts "X8 round $round: [detailed_route_num_drvs] violations"
  write_db $build_dir/x8_round$round.odb
}
set low [trunk_nets_below_m6 [find_trunk_nets]]
puts "X8 end: [llength $low] trunk nets beyond pin access"
