# Clock trunk wiring, in scratch sessions of its own
#
# The trunk is wired before any other net and held while the rest is routed
# (flow/route.tcl). Two sessions, each on a copy of the database that the
# routing stage hands over, with every other signal net removed:
#
#   stacks  Every trunk pin gets a net of its own to a port at its access
#           place (flow/trunk_procs.tcl), the M5 landing of a VIA56, and the
#           router draws the access stack on M2 to M5 only.
#   trunk   Every trunk net gets ports on the M6 pieces over its pins'
#           access places in place of its pins, and the router joins them
#           on M6 and M7 only.
#
# Each session writes its layout as DEF, from which the routing stage puts
# the trunk nets' wiring together, with a VIA56 and the M6 piece at each
# place (install_trunk_wiring).
#
#   GCT_TRUNK_STEP  stacks or trunk
#   GCT_TRUNK_DB    database to start from
#   GCT_TRUNK_DIR   folder for the session's files
#   FLOW_THREADS    router threads

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/trunk_procs.tcl

foreach name {GCT_TRUNK_STEP GCT_TRUNK_DB GCT_TRUNK_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 150 "$name is not set"
  }
}
set step $::env(GCT_TRUNK_STEP)
set work_dir $::env(GCT_TRUNK_DIR)
file mkdir $work_dir
set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

read_db $::env(GCT_TRUNK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]

# Trunk pins, before anything is removed: net, instance, pin
set trunk_nets [find_trunk_nets]
set trunk_names [lmap net $trunk_nets {$net getName}]
set trunk_pins {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    lappend trunk_pins [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}

# Every other signal net goes, with its ports. The trunk nets lose their
# guides and any wire.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getName] in $trunk_names} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 151 "$step session: [llength $trunk_nets] trunk nets with [llength $trunk_pins] pins kept, $removed other nets removed"

# M6 tracks
set m6_grid [$block findTrackGrid $m6]
set m6_ys [$m6_grid getGridY]
set m6_width [$m6 getWidth]
set dbu [$block getDbUnitsPerMicron]

# Stack nets with a wire piece or a via below M6 beyond pin access of their
# pin, judged as the trunk report does: vias at their middles, wire pieces
# at both ends of their centre lines
proc stacks_beyond {nets} {
  set margin [pin_access_margin]
  set found {}
  foreach net $nets {
    set box [[lindex [$net getITerms] 0] getBBox]
    set zone [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$net getWire] eq "NULL"} {
      lappend found $net
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set out 0
    while {!$out && [$paths getNextPath $path]} {
      while {!$out && [$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] >= 6} {
            continue
          }
          set points [list [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
        } else {
          if {[[$shape getTechLayer] getRoutingLevel] >= 6} {
            continue
          }
          set half [expr {min([$shape getDX], [$shape getDY]) / 2}]
          if {[$shape getDX] >= [$shape getDY]} {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set points [list [list [expr {[$shape xMin] + $half}] $y] [list [expr {[$shape xMax] - $half}] $y]]
          } else {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set points [list [list $x [expr {[$shape yMin] + $half}]] [list $x [expr {[$shape yMax] - $half}]]]
          }
        }
        foreach point $points {
          lassign $point x y
          lassign $zone x0 y0 x1 y1
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            set out 1
          }
        }
      }
    }
    if {$out} {
      lappend found $net
    }
  }
  return $found
}

# True where a stack net's wire reaches its port
proc stack_reaches_port {net} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set port [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
  set reached 0
  $paths begin [$net getWire]
  while {!$reached && [$paths getNextPath $path]} {
    while {!$reached && [$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer eq [$port getTechLayer]
          && [$shape xMin] <= [$port xMax] && [$shape xMax] >= [$port xMin]
          && [$shape yMin] <= [$port yMax] && [$shape yMax] >= [$port yMin]} {
        set reached 1
      }
    }
  }
  return $reached
}

# The landing of an access place: the M5 landing of a VIA56 at the place's
# M5 track and M6 track, where the stack ends and the trunk drops its via.
proc landing_of {place} {
  global tech m5
  lassign [lindex $place 0] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach box [[$tech findVia VIA56] getBoxes] {
    if {[$box getTechLayer] eq $m5} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  utl::error FLW 173 "VIA56 has no M5 box"
}

proc make_port {net name boxes {layer ""}} {
  global m6
  if {$layer eq ""} {
    set layer $m6
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  $bterm setSigType CLOCK
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  return $bterm
}

if {$step eq "stacks"} {
  # Port of each pin: the M5 landing of a VIA56 at the pin's access place,
  # an M5 track within reach of the pin under an M6 track that crosses the
  # pin or lies within one M6 pitch of it, which the specification's pin
  # access allows for (Clocking). Places nearest the pin's middle come
  # first.
  set ::access_rules [access_rules]
  utl::info FLW 158 "[load_supply_shapes] supply shapes on M5 and M6"
  set margin [pin_access_margin]
  set m5_pitch [dict get $::access_rules m5_pitch]
  set m6_pitch [dict get $::access_rules m6_pitch]
  set ::stack_ports [dict create]
  set ::stack_ports_columns [dict create]
  set stack_nets {}
  set header [dict create]
  set index 0
  set unplaced {}
  # Clock gate inputs, which are the shortest pins, choose first. A pin with
  # no place within pin access gets one farther off, so that the trunk stays
  # whole, and is listed: its stack then runs beyond pin access.
  set ordered [concat [lsearch -all -inline -index 2 $trunk_pins CLK] \
    [lsearch -all -inline -not -index 2 $trunk_pins CLK]]
  set wide_reach [expr {round(0.6 * $dbu)}]
  foreach pin $ordered {
    lassign $pin net_name inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set place [find_access_place $box [dict get $::access_rules reach_x] [dict get $::access_rules reach_y] ::stack_ports]
    if {$place eq ""} {
      lappend unplaced "$inst_name/$pin_name"
      utl::warn FLW 152 "$inst_name/$pin_name: no access place within pin access (M6 clear of the supply pads and other ports over an M5 track clear of the straps)"
      set place [find_access_place $box $wide_reach $wide_reach ::stack_ports]
      if {$place eq ""} {
        utl::error FLW 159 "$inst_name/$pin_name: no M6 place within $wide_reach database units"
      }
    }
    take_access_place $place ::stack_ports
    set chosen [landing_of $place]
    set patch [landing_patch $chosen [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name gct_stack_$index
    set stack [odb::dbNet_create $block $name]
    $stack setSigType CLOCK
    $iterm disconnect
    $iterm connect $stack
    make_port $stack $name [list $patch] $m5
    lappend stack_nets $stack
    dict set header $name "$net_name $inst_name $pin_name $chosen $patch"
    incr index
  }
  utl::info FLW 153 "[llength $stack_nets] stack ports, [llength $unplaced] of them beyond pin access"

  # The trunk nets now hold only the port clk, and are left unrouted.
  set_routing_layers -signal M2-M5 -clock M2-M5
  global_route -congestion_iterations 50 -verbose
  detailed_route -output_drc $work_dir/stacks_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  utl::info FLW 154 "stacks routed: $violations violations"

  # Stacks beyond pin access
  # The router may still end a stack beyond pin access (1 of 1,183 in the
  # release 1.4 run, which climbed on M3 above the pin to a free M4 track).
  # Such a stack is listed and kept. Giving it another place in the same
  # session left it open (the router routed it again to its port's old
  # access point), and a new port stopped the router (DRT-0104).
  foreach stack $stack_nets {
    if {[$stack getWire] eq "NULL" || ![stack_reaches_port $stack]} {
      set iterm [lindex [$stack getITerms] 0]
      utl::error FLW 171 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: its stack does not reach its port"
    }
  }
  set beyond [stacks_beyond $stack_nets]
  foreach stack $beyond {
    set iterm [lindex [$stack getITerms] 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    utl::warn FLW 170 "$name: its stack runs below M6 beyond pin access"
    if {$name ni $unplaced} {
      lappend unplaced $name
    }
  }
  write_db $work_dir/stacks.odb
  write_def $work_dir/stacks.def
  set channel [open $work_dir/stacks_map.txt w]
  dict for {name entry} $header {
    puts $channel "$name $entry"
  }
  close $channel
  set channel [open $work_dir/stacks_status.txt w]
  puts $channel "violations $violations"
  puts $channel "beyond [llength $unplaced] $unplaced"
  close $channel
} elseif {$step eq "trunk"} {
  # Landings: each pin's stack ends on M5 at its access place, where the
  # routing stage adds a VIA56 and a piece of M6 of the layer's minimum
  # area (flow/trunk_procs.tcl). That piece becomes a port of the pin's
  # trunk net. With ports on M5 below the layers of this session, the
  # router could not reach every one (DRT-0255), and with M5 among its
  # layers it ran most of the trunk on M5.
  set ::access_rules [access_rules]
  set landings [dict create]
  set channel [open $work_dir/stacks_map.txt]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 12} {
      dict lappend landings [lindex $line 1] [list [landing_piece [lrange $line 4 7]]]
    }
  }
  close $channel
  set ports 0
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    if {![dict exists $landings [$net getName]]} {
      continue
    }
    set index 0
    foreach boxes [dict get $landings [$net getName]] {
      make_port $net [$net getName]_landing_$index $boxes
      incr index
      incr ports
    }
  }
  utl::info FLW 155 "$ports M6 pieces over the access places made ports of their trunk nets"
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -congestion_iterations 50 -verbose
  detailed_route -output_drc $work_dir/trunk_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  utl::info FLW 156 "trunk routed on M6 and M7: $violations violations"
  write_db $work_dir/trunk.odb
  write_def $work_dir/trunk.def
  set channel [open $work_dir/trunk_status.txt w]
  puts $channel "violations $violations"
  close $channel
} else {
  utl::error FLW 157 "unknown step $step"
}
