# Trial, not part of the flow (runs/trunk_access.rst, Fourth attempt, x9),
# step 3 of 3: trunk nets with wire below M6 beyond pin access are routed
# again on the routed database with the obstructions of step 2 in place,
# then the obstructions are removed. X9_CLEAR_PINS names pins whose nets
# also lose their wires (the router stopped with DRT-1231 on them).
#   GCT_BUILD_DIR=OUT X9_SRC=DATABASE X9_NETS=TRUNK_NAMES.txt X9_OBS=OBSTRUCTIONS.txt \
#   X9_CLEAR_PINS='PIN ...' openroad -no_splash -threads 4 -exit runs/trials/trunk_obstruct/reroute.tcl
# TRUNK_NAMES.txt holds the keys of the "pins" object of step 1, one a line.
set ::env(GCT_CORNERS) SS_EOL
source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow common.tcl]
load_checkpoint $::env(X9_SRC)
set_routing_layers -signal M2-M7 -clock M6-M7
source [file join [file dirname [file dirname [file normalize [info script]]]] trunk_procs.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk {}
foreach name [split [string trim [read [open $::env(X9_NETS)]]] "\n"] {
  lappend trunk [$block findNet $name]
}
set low [trunk_nets_below_m6 $trunk]
puts "X9: [llength $low] of [llength $trunk] trunk nets beyond pin access"
rewrite_trunk_guides $low
foreach net $low { odb::dbWire_destroy [$net getWire] }
foreach pin [split $::env(X9_CLEAR_PINS) " "] {
  set net [[$block findITerm $pin] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "X9: wire of [$net getName] cleared for $pin"
}
set obstructions {}
set input [open $::env(X9_OBS)]
while {[gets $input line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  set obs [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  $obs setEffectiveWidth [$layer getWidth]
  lappend obstructions $obs
}
close $input
puts "X9: [llength $obstructions] obstructions"
detailed_route -output_drc $build_dir/drc_obs.rpt -save_guide_updates -drc_report_iter_step 10 -verbose 1
puts "X9 with obstructions: [detailed_route_num_drvs] violations"
foreach obs $obstructions { odb::dbObstruction_destroy $obs }
write_db $build_dir/x9e_obs.odb
puts "X9 after obstructions: [llength [trunk_nets_below_m6 $trunk]] trunk nets beyond pin access"
detailed_route -output_drc $build_dir/drc_clean.rpt -save_guide_updates -drc_report_iter_step 10 -verbose 1
puts "X9 clean pass: [detailed_route_num_drvs] violations"
write_db $build_dir/x9e_clean.odb
puts "X9 end: [llength [trunk_nets_below_m6 $trunk]] trunk nets beyond pin access"
