# ECO round on the final layout: repair what breaks sign-off's limits, keep the rest

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] common.tcl]

set source_odb $build_dir/6_final.odb
if {[info exists ::env(GCT_ECO_FROM)]} {
  set source_odb $::env(GCT_ECO_FROM)
}
set route_odb $build_dir/7_eco_route.odb
set legal_odb $build_dir/7_eco_legal.odb
set block NULL

proc clear_wire {net} {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Routing session
# The detailed route runs in a session of its own on the legalized database,
# so that a stop can be retried with more wires cleared (see Wires below).
if {[info exists ::env(GCT_ECO_CLEAR)]} {
  load_checkpoint $legal_odb
  set block [ord::get_db_block]
  set channel [open $::env(GCT_ECO_CLEAR)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      incr cleared [clear_wire $net]
    }
  }
  utl::info FLW 120 "wires of $cleared more nets cleared before the detailed route"
  # With TRUNK_FIRST=1 the trunk's wiring is held through the route, as in
  # the routing stage (flow/trunk_procs.tcl). A trunk net whose wire the
  # round cleared is routed again like any other net.
  if {$trunk_first} {
    source $flow_dir/trunk_procs.tcl
    set trunk_held {}
    set trunk_nets [find_trunk_nets]
    foreach net $trunk_nets {
      if {[$net getWire] ne "NULL"} {
        lappend trunk_held $net
      }
    }
    # Their routing statements, the router's patches included, from DEF
    write_def $build_dir/7_eco_held.def
    set trunk_names [lmap net $trunk_held {$net getName}]
    set routes [dict create]
    dict for {name statements} [read_def_routes $build_dir/7_eco_held.def clk*] {
      if {$name in $trunk_names} {
        dict set routes $name $statements
      }
    }
    set held [hold_nets $trunk_held $routes]
    utl::info FLW 165 "[llength $trunk_held] trunk nets held, [expr {[llength $trunk_nets] - [llength $trunk_held]}] routed again"
  }
  detailed_route -output_drc $build_dir/7_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {$trunk_first} {
    set changed [release_nets $held]
    if {[llength $changed] > 0} {
      utl::error FLW 166 "the ECO detailed route changed the held trunk wiring of [llength $changed] nets: $changed"
    }
  }
  set violations [detailed_route_num_drvs]
  utl::info FLW 103 "ECO detailed route: $violations violations left, in 7_eco_drc.rpt"
  if {$violations > 0} {
    write_db $build_dir/7_eco_route_failed.odb
    utl::error FLW 109 "ECO detailed route left $violations violations"
  }
  write_db $route_odb
  exit
}

load_checkpoint $source_odb
set block [ord::get_db_block]

# Sign-off's func mode
# The scan controls are held low by case analysis, as sign-off's func mode
# does, so the round judges the paths that sign-off judges and no others.
set ::clock_tree_built 1
read_sdc $root_dir/constraints/gemlik_ct_func.sdc
set_flow_dont_use

# Parasitics
# Sign-off's own SPEF files when GCT_SIGNOFF_SPEF names their folder,
# otherwise the extraction that the finishing stage wrote beside this
# database. Extracting here would drop the router's patches from it.
set own_spef [file rootname $source_odb].spef
set spef_files [dict create SS_EOL $own_spef FF $own_spef]
if {[info exists ::env(GCT_SIGNOFF_SPEF)]} {
  set spef_files [dict create SS_EOL $::env(GCT_SIGNOFF_SPEF)/SS_EOL.spef FF $::env(GCT_SIGNOFF_SPEF)/FF.spef]
}
dict for {corner spef} $spef_files {
  if {![file exists $spef]} {
    utl::error FLW 100 "no parasitics for $corner: $spef"
  }
  read_spef -corner $corner $spef
}

# Limits and margins
# Sign-off reads the extraction of the same database with the same Liberty
# and SDC, and on the release 1.1 layout this session gave its worst figures
# to 0.01 ps: setup +31.03 ps at SS_EOL, hold +31.47 ps at SS_EOL and
# +5.34 ps at FF, data transition 74.47 ps at _59877_/B. A net or endpoint
# is repaired when it is within the detection margin of its limit, which
# covers the small changes that new wires bring to the extraction of kept
# neighbours. Nets that the round creates or changes are held to 20% under
# the transition limit, since global routes put a net's capacitance up to a
# third under its extraction (flow/rc_calibration.tcl). Hold is held to 6 ps,
# so that FF keeps the +5.3 ps of release 1.2: the routing stage repairs to
# 10 ps on global routes, and a candidate run lost 5.6 ps of that on one
# g_hash endpoint once extracted (+4.43 ps at FF).
set data_slew_limit 75.0
set clock_slew_limit 45.0
set slew_detect 0.5
set setup_margin 1.0
set hold_margin 6.0
set slew_margin 20

proc worst_slack {scene min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}]
}

proc slack_line {} {
  set line {}
  foreach scene {SS_EOL FF} {
    append line [format "%s setup %.2f ps hold %.2f ps  " $scene [worst_slack $scene max] [worst_slack $scene min]]
  }
  return $line
}

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin limit slew]} {
      lappend found $pin $slew
    }
  }
  return $found
}

# Pins within the detection margin of their limit
proc slew_misses {} {
  global data_slew_limit clock_slew_limit slew_detect
  set_max_transition [expr {$data_slew_limit - $slew_detect}] [current_design]
  set_max_transition -clock_path [expr {$clock_slew_limit - $slew_detect}] [all_clocks]
  set found [slew_violators]
  set_max_transition $data_slew_limit [current_design]
  set_max_transition -clock_path $clock_slew_limit [all_clocks]
  return $found
}

set slew_pins [slew_misses]
set setup_scenes {}
set hold_scenes {}
foreach scene {SS_EOL FF} {
  if {[worst_slack $scene max] < $setup_margin} {
    lappend setup_scenes $scene
  }
  if {[worst_slack $scene min] < $hold_margin} {
    lappend hold_scenes $scene
  }
}
utl::info FLW 101 "before the ECO: [slack_line]"
utl::info FLW 104 "[expr {[llength $slew_pins] / 2}] pins within $slew_detect ps of their transition limit;\
  setup under $setup_margin ps in {$setup_scenes}, hold under $hold_margin ps in {$hold_scenes}"
report_check_types -max_slew -max_capacitance -violators > $build_dir/7_eco_before.rpt
foreach {pin slew} $slew_pins {
  utl::info FLW 105 "transition $slew ps at $pin"
}

# Nothing to repair
# The layout goes to the finishing stage as it is, without its fillers,
# which that stage places again.
remove_fillers
if {[llength $slew_pins] == 0 && [llength $setup_scenes] == 0 && [llength $hold_scenes] == 0} {
  utl::info FLW 106 "nothing to repair: placement and wiring of $source_odb are kept as they are"
  file delete $legal_odb
  write_db $route_odb
  exit
}

# Starting state
# Masters and places of every cell, to find what the round changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Parasitics of changed nets
# Untouched nets keep their extracted parasitics. A net that a repair
# creates or changes is routed globally at once and estimated from that
# route, so it has parasitics before anything is sized on it.
global_route -start_incremental
est::set_parasitics_src detailed_routing

proc pin_net {pin} {
  return [get_nets -quiet -of_objects [get_pins -quiet $pin]]
}

proc driver_cells {net} {
  set cells {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend cells [get_cells -of_objects $driver]
  }
  return $cells
}

# Clock slew
# The repairs below leave clock nets alone, so a tree buffer or clock gate
# that drives a pin near the clock limit moves up the tree script's ladder,
# two steps when the pin is over by a quarter.
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_ladder {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set data_nets {}
set sized {}
foreach {pin slew} $slew_pins {
  set net [pin_net $pin]
  if {$net eq ""} {
    utl::warn FLW 107 "no net at $pin"
    continue
  }
  set on_clock 0
  foreach cell [driver_cells $net] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set ladder [expr {[string match ICG* $master] ? $gate_ladder : $buffer_ladder}]
    set step [lsearch $ladder $master]
    if {$step < 0 || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" && $ladder ne $gate_ladder} {
      continue
    }
    set on_clock 1
    if {[lsearch $sized $inst] >= 0} {
      continue
    }
    if {$step == [llength $ladder] - 1} {
      utl::warn FLW 108 "[$inst getName] drives $slew ps of clock slew from the top of the ladder"
      continue
    }
    set jump [expr {$slew > 1.25 * $clock_slew_limit ? 2 : 1}]
    set step [expr {min($step + $jump, [llength $ladder] - 1)}]
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
    lappend sized $inst
    utl::info FLW 110 "[$inst getName] sized up to [lindex $ladder $step] for $slew ps of clock slew"
  }
  if {!$on_clock} {
    lappend data_nets [[sta::sta_to_db_net $net] getName]
  }
}

# Data slew
# repair_design runs with every other net marked dont-touch, so that it
# holds the named nets to the changed nets' margin and leaves the passing
# nets within that margin alone. The resizer's one-net repair stops with a
# floating-point exception in the placer here, before any legalization.
proc repair_slew {names} {
  global block slew_margin
  set targets [dict create]
  foreach name $names {
    dict set targets $name 1
  }
  set marked {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $targets [$net getName]]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  # The scan controls' case analysis makes their nets constant, and the
  # resizer then leaves them alone although their transition still counts:
  # the release 1.4 run kept six clock gate SE pins at 76.0 to 76.6 ps. The
  # case analysis is lifted for the repair.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin -cap_margin 0
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach net $marked {
    $net setDoNotTouch 0
  }
}

set data_nets [lsort -unique $data_nets]
if {[llength $data_nets]} {
  repair_slew $data_nets
}
utl::info FLW 111 "[llength $data_nets] nets repaired for data transition"

# Timing
# Only endpoints under their margin are repaired, in the corners that have
# them.
if {[llength $setup_scenes]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {[llength $hold_scenes]} {
  repair_flow_hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 30
}

# Changed cells
proc changed_insts {} {
  global block before
  set insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend insts $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc changed_nets {{outputs_only 0}} {
  set nets {}
  foreach inst [changed_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {!$outputs_only || [$iterm isOutputSignal]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Slew of the changed nets
# Setup and hold repair add and resize cells after the slew repair, so every
# data net that a changed cell drives is held to the margin once more. The
# input nets of resized cells are left out: the resizer builds their trees
# from global routes read back from the guides, and on this layout one of
# them missed a pin and stopped it (RSZ-0074). Their drivers are untouched,
# and the check after the repairs still reads them.
# A net that a repair changed but did not create, such as the input net of
# a hold buffer, keeps its extracted parasitics without the new pin. Every
# changed net is estimated again from its placement first.
dict for {name net} [changed_nets] {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
set repaired {}
dict for {name net} [changed_nets 1] {
  if {[$net getSigType] ne "CLOCK"} {
    lappend repaired $name
  }
}
if {[llength $repaired]} {
  repair_slew $repaired
}
utl::info FLW 112 "[llength $repaired] nets of changed cells checked against [expr {$data_slew_limit * (100 - $slew_margin) / 100}] ps"
utl::info FLW 113 "after the repairs, with changed nets estimated from placement: [slack_line]"
set remaining [slew_violators]
utl::info FLW 114 "[expr {[llength $remaining] / 2}] pins over their transition limit after the repairs"

# Placement of new and resized cells only
# Every cell that the repair left as it was is LOCKED around detailed
# placement and PLACED again after it. A resized clock buffer of the trunk
# is FIRM and is let move for the occasion.
set locked {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set resized [expr {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
  if {!$resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {$resized && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}

# Wires
# Only the nets of added, resized or moved cells lose their wires and are
# routed again. The router can still rework a kept wire where it clears a
# violation, and on the bad input of tests/cases it redrew the tapered
# pin-access pieces of 186 clock nets one for one.
set changed [llength [changed_insts]]
set cleared 0
set unrouted 0
dict for {name net} [changed_nets] {
  incr cleared [clear_wire $net]
  incr unrouted
}
utl::info FLW 102 "$changed cells added, resized or moved; $unrouted nets to route again\
  ($cleared wires cleared here, the others had none left after the repairs and legalization)"
global_route -end_incremental
write_db $legal_odb

# Detailed route
# A kept wire can end on a pin away from its access points, and the router
# then stops with DRT-1231 (runs/eco.rst). The wire of that pin's net is
# cleared as well and the route starts again, up to four times.
set clear_file $build_dir/7_eco_clear.txt
set channel [open $clear_file w]
close $channel
file delete $route_odb
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set log $build_dir/7_eco_route_$attempt.log
  set ::env(GCT_ECO_CLEAR) $clear_file
  set status [catch {exec [info nameofexecutable] -no_splash -threads $thread_count -exit $eco_script \
    > $log 2>@ stderr} message]
  unset ::env(GCT_ECO_CLEAR)
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {DRT-0199|DRT-1231|FLW-01} $line]} {
      puts $line
    }
  }
  if {$status == 0 && [file exists $route_odb]} {
    utl::info FLW 115 "detailed route passed on attempt $attempt ($log)"
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 116 "ECO detailed route failed on attempt $attempt, see $log"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 117 "DRT-1231 names $pin, which has no net"
  }
  set name [[$iterm getNet] getName]
  utl::warn FLW 118 "attempt $attempt stopped with DRT-1231 at $pin; the wire of $name is cleared for the next"
  set channel [open $clear_file a]
  puts $channel $name
  close $channel
}
if {![file exists $route_odb]} {
  utl::error FLW 119 "ECO detailed route stopped with DRT-1231 on four attempts"
}

# The finishing stage, run on the routed database, moves the drivers of nets
# that its extraction still puts over the slew limit to SLVT
# (flow/slew_vt.tcl), fills and streams it.
