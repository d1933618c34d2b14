# Trial, not part of the flow (runs/trunk_access.rst, Sixth attempt): the
# spacing repair beside the held trunk, run on the trunk-first trial's
# routed database. Run from a folder of its own:
#   openroad -no_splash -threads 8 -exit runs/trials/trunk_spacing_repair.tcl
# with start.odb there (a copy of build/gemlik_ct/5_route.odb); writes
# held.def, spacing_N.rpt (the router's checker before round N) and
# repaired.odb.
set_thread_count 8
read_db start.odb
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow trunk_procs.tcl]

# Spacing beside the held trunk
# While the trunk is held its shapes are special wires, and the router does
# not keep signal wires' corners and line ends off them by the corner and
# end-of-line rules (release 1.4 run: 23 M3.S.6 corner spacing faults at
# sign-off). The router's checker sees them once the trunk is released. Each
# signal net at such a marker loses its wire and is routed again with the
# trunk held and an obstruction over the marker, which the router keeps its
# spacing from. Returns the markers left after the last round.
proc trunk_spacing_markers {report trunk_names} {
  set rules {{Corner Spacing} {Metal Spacing} Lef58EolKeepOut Lef58SpacingEndOfLine Lef58CornerSpacing}
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set type ""
  set sources {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      set sources {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line - text]} {
      set sources {}
      foreach token [regexp -all -inline {\S+} $text] {
        if {[string match net:* $token]} {
          lappend sources [string map {\\ ""} [string range $token 4 end]]
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line - x0 y0 x1 y1 layer]} {
      if {[string trim $type] ni $rules || $layer ni {M2 M3 M4 M5}} {
        continue
      }
      set trunk 0
      set others {}
      foreach name $sources {
        if {$name in $trunk_names} {
          set trunk 1
        } elseif {$name ni {VDD VSS}} {
          lappend others $name
        }
      }
      if {$trunk && [llength $others] > 0} {
        lappend markers [list $layer $x0 $y0 $x1 $y1 $others]
      }
    }
  }
  return $markers
}

proc repair_trunk_spacing {trunk_nets routes report_prefix rounds} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_names [lmap net $trunk_nets {$net getName}]
  set markers {}
  for {set round 0} {$round <= $rounds} {incr round} {
    # The router's checker runs in a session of its own, since a
    # detailed_route after check_drc in one session stops (DRT-0049).
    write_db ${report_prefix}_$round.odb
    set script [open ${report_prefix}_check.tcl w]
    puts $script "read_db ${report_prefix}_$round.odb"
    puts $script "drt::check_drc -output_file ${report_prefix}_$round.rpt"
    close $script
    exec [info nameofexecutable] -no_splash -threads [thread_count] -exit ${report_prefix}_check.tcl \
      > ${report_prefix}_check_$round.log 2>@ stderr
    file delete ${report_prefix}_$round.odb
    set markers [trunk_spacing_markers ${report_prefix}_$round.rpt $trunk_names]
    utl::info FLW 175 "round $round: [llength $markers] spacing markers between the trunk and signal nets"
    if {[llength $markers] == 0 || $round == $rounds} {
      break
    }
    set obstructions {}
    set cleared {}
    foreach marker $markers {
      lassign $marker layer x0 y0 x1 y1 others
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lassign $box bx0 by0 bx1 by1
      # A marker of no width still gets one database unit each way
      if {$bx1 - $bx0 < 2} {
        incr bx0 -1
        incr bx1
      }
      if {$by1 - $by0 < 2} {
        incr by0 -1
        incr by1
      }
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $bx0 $by0 $bx1 $by1]
      foreach name $others {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && $name ni $cleared} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared $name
        }
      }
    }
    utl::info FLW 176 "round $round: [llength $obstructions] obstructions, [llength $cleared] signal nets to route again"
    set held [hold_nets $trunk_nets $routes]
    # A pin left without an access point (DRT-1231) stops the route; its
    # net loses its wire too and the route runs again.
    for {set attempt 0} {$attempt < 6} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc ${report_prefix}_route_$round.rpt -verbose 1} message]
      set text [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {![regexp {Pin (\S+) does not have access point} $text - pin_name]} {
        error $message
      }
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      utl::warn FLW 179 "round $round: $pin_name has no access point, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set changed [release_nets $held]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    if {[llength $changed] > 0} {
      utl::error FLW 177 "the repair route changed the held trunk wiring of [llength $changed] nets"
    }
  }
  return $markers
}

# Repair
set_routing_layers -signal M2-M7 -clock M6-M7
set trunk_nets [find_trunk_nets]
set trunk_names [lmap net $trunk_nets {$net getName}]
write_def held.def
set routes [dict create]
dict for {name statements} [read_def_routes held.def clk*] {
  if {$name in $trunk_names} {
    dict set routes $name $statements
  }
}
puts "routes for [dict size $routes] of [llength $trunk_nets] trunk nets"
set left [repair_trunk_spacing $trunk_nets $routes [pwd]/spacing 3]
puts "left: [llength $left]"
foreach marker $left { puts "  $marker" }
write_db repaired.odb
