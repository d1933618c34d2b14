# ECO round on the final layout: repair the last timing and slew misses

source [file join [file dirname [info script]] common.tcl]

set source_odb $build_dir/6_final.odb
if {[info exists ::env(GCT_ECO_FROM)]} {
  set source_odb $::env(GCT_ECO_FROM)
}
load_checkpoint $source_odb

set ::scan_control_free 1
set ::clock_tree_built 1
read_sdc $root_dir/constraints/gemlik_ct_func.sdc
set_flow_dont_use

# Scan controls
# The flow's view leaves scan_en and test_mode free so that shift paths get
# hold buffers, but neither mode times them at the core clock: func holds
# them low and shift runs at 10 ns. The ECO gives them the whole cycle,
# because its hold buffers on the enable tree otherwise read as setup misses
# (47.8 ps on a trial round) that no sign-off mode has.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {scan_en test_mode}]

set block [ord::get_db_block]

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

proc slack_line {} {
  set line {}
  foreach scene {SS_EOL FF} {
    set handle [sta::find_scene $scene]
    append line [format "%s setup %.1f ps hold %.1f ps  " $scene \
      [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
      [expr {1e12 * [sta::worst_slack_scene $handle min]}]]
  }
  return $line
}
utl::info FLW 101 "before the ECO: [slack_line]"
report_check_types -max_slew -max_capacitance -violators > $build_dir/7_eco_before.rpt

proc pin_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Starting state
# Masters and places of every cell, to count what the round changes
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Clock slew
# The repairs below leave clock nets alone, so a tree buffer or clock gate
# whose net is over 43 ps on this layout moves up the tree script's ladder
# here, two steps when it is over by a quarter. The 4 ps under the 45 ps
# limit cover the new routes, since every net is routed again below: a round
# with 2 ps left 47.8 ps on 3 clock pins.
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_ladder {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set clock_slew_target 41.0
global_route -start_incremental
set sized 0
foreach inst [$block getInsts] {
  set ladder $buffer_ladder
  set output [$inst findITerm Y]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set ladder $gate_ladder
    set output [$inst findITerm GCLK]
  }
  set step [lsearch $ladder [[$inst getMaster] getName]]
  if {$step < 0 || $output eq "NULL" || [$output getNet] eq "NULL"
      || ([[$output getNet] getSigType] ne "CLOCK" && $ladder ne $gate_ladder)} {
    continue
  }
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    foreach scene {SS_EOL FF} {
      with_output_to_variable text "report_slews -scenes $scene [pin_of $iterm]"
      foreach {all value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  if {$worst > $clock_slew_target} {
    if {$step == [llength $ladder] - 1} {
      utl::warn FLW 104 [format "%s drives %.1f ps of clock slew from the top of the ladder" [$inst getName] $worst]
      continue
    }
    set jump [expr {$worst > 1.25 * $clock_slew_target ? 2 : 1}]
    set step [expr {min($step + $jump, [llength $ladder] - 1)}]
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
    utl::info FLW 105 [format "%s sized up for %.1f ps of clock slew" [$inst getName] $worst]
    incr sized
  }
}

# Repair
# The hold margin is the one used after the tree and at global route.
# Nets that the round adds have no extracted parasitics (EST-0027), and a
# trial round with a 5% margin left new nets at up to 85 ps once routed. With
# 20% every net routed again and 19 pins still went over, so slew is
# repaired to 30% under the limit.
set hold_margin 5
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Placement of new and resized cells only
# Every cell that the repair left as it was is LOCKED around detailed
# placement and PLACED again after it.
# A resized clock buffer of the trunk is FIRM and is let move for the
# occasion.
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
# Every signal net is routed again from its guides, and only the nets that
# the round added or changed are routed globally again. A kept wire can end
# on a pin away from its access points: the first route left the D net of
# u_ingress0.g_entry[2].data[82]_reg in two pieces at x = 2.85 um, on the pin
# and 3 nm short of its access point. That x is a gcell line and a worker
# edge in the router's second pass, so the worker west of it saw the wire
# end on the pin but no access point, and a first round that kept the wire
# stopped there with DRT-1231.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    incr changed
  }
}
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 102 "$changed cells added, resized or moved; wires of $cleared nets cleared"
global_route -end_incremental

# Routing
# A stop or any violation left fails the stage.
detailed_route -output_drc $build_dir/7_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 103 "ECO detailed route: $violations violations left, in 7_eco_drc.rpt"
if {$violations > 0} {
  write_db $build_dir/7_eco_route_failed.odb
  utl::error FLW 109 "ECO detailed route left $violations violations"
}

# The finishing stage, run on this database, moves the drivers of nets that
# its extraction still puts over the slew limit to SLVT (flow/slew_vt.tcl).
# The round itself saves the routed database unextracted, since OpenRCX
# rewrites the wires in the database as it extracts.
write_db $build_dir/7_eco_route.odb
