# Clock trunk procedures shared by the routing stage, the trunk wiring
# sessions (flow/trunk_wiring.tcl) and the ECO round: the trunk nets, pin
# access as the specification defines it (Clocking), routes read from the
# sessions' DEF, and the hold that keeps the trunk's wiring unchanged while
# the router works on other nets.

# Trunk nets run from the clk port through the trunk, rib and tap buffers and
# the delay chains to the leaf drivers' inputs.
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

# Pin access margin in database units: one M6 pitch plus the longest landing
# past a cut centre among the default vias below M6 (0.064 + 0.027 um).
proc pin_access_margin {} {
  set tech [ord::get_db_tech]
  set landing 0
  foreach via [$tech getVias] {
    if {![$via isDefault] || [$via getBottomLayer] eq "NULL"
        || [[$via getBottomLayer] getRoutingLevel] >= 6} {
      continue
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= 6} {
        continue
      }
      set landing [expr {max($landing, [$box xMax], -[$box xMin], [$box yMax], -[$box yMin])}]
    }
  }
  if {$landing == 0} {
    utl::error FLW 140 "no default via below M6 in the technology"
  }
  return [expr {[[$tech findLayer M6] getPitch] + $landing}]
}

# Routes from DEF
# The trunk wiring sessions hand their wires over as DEF, which keeps every
# piece that the router writes, its patches too (RECT). read_def_routes
# returns, for each net whose name matches the pattern, its routing
# statements: {LAYER TAPER ITEMS}, where TAPER is 1 for a statement on the
# default rule, and each item is {point X Y} or {point X Y EXT}, {via NAME}
# or {rect DX0 DY0 DX1 DY1}.
proc read_def_routes {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  if {$start < 0 || $stop < 0} {
    utl::error FLW 141 "$file has no NETS section"
  }
  set routes [dict create]
  # Each net starts a line with a dash and ends with a semicolon.
  foreach entry [regexp -all -inline {\n\s+- [^;]*;} [string range $text $start $stop]] {
    set tokens [regexp -all -inline {\S+} $entry]
    set name [lindex $tokens 1]
    if {![string match $pattern $name]} {
      continue
    }
    set statements {}
    set statement ""
    set x ""
    set y ""
    set count [llength $tokens]
    for {set index 2} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "ROUTED" || $token eq "NEW"} {
        if {$statement ne ""} {
          lappend statements $statement
        }
        incr index
        set layer [lindex $tokens $index]
        set taper 0
        if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
          set taper 1
          incr index
        }
        set statement [list $layer $taper {}]
        continue
      }
      if {$statement eq ""} {
        continue
      }
      if {$token eq ";" || $token eq "+"} {
        break
      }
      if {$token eq "("} {
        set values {}
        incr index
        while {[lindex $tokens $index] ne ")"} {
          lappend values [lindex $tokens $index]
          incr index
        }
        lassign $values px py ext
        if {$px ne "*"} {
          set x $px
        }
        if {$py ne "*"} {
          set y $py
        }
        set item [list point $x $y]
        if {$ext ne ""} {
          lappend item $ext
        }
        lset statement 2 [concat [lindex $statement 2] [list $item]]
        continue
      }
      if {$token eq "RECT"} {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        incr index 6
        lset statement 2 [concat [lindex $statement 2] [list [list rect {*}$values]]]
        continue
      }
      if {$token in {MASK VIRTUAL STYLE TAPERRULE}} {
        utl::error FLW 142 "$file, net $name: $token in a route is not read"
      }
      lset statement 2 [concat [lindex $statement 2] [list [list via $token]]]
    }
    if {$statement ne ""} {
      lappend statements $statement
    }
    dict set routes $name $statements
  }
  return $routes
}

# Appends routing statements to a net's wire encoder. A statement off the
# default rule takes the net's own rule, as DEF means it.
proc encode_routes {encoder net statements} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  foreach statement $statements {
    lassign $statement layer_name taper items
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 143 "[$net getName]: no layer $layer_name"
    }
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    foreach item $items {
      switch -- [lindex $item 0] {
        point {
          $encoder addPoint {*}[lrange $item 1 end]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia [lindex $item 1]]
            if {$via eq "NULL"} {
              utl::error FLW 144 "[$net getName]: no via [lindex $item 1]"
            }
            $encoder addVia $via
          }
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
      }
    }
  }
}

# Shapes on one layer of routing statements: wire pieces between points, and
# the layer's boxes of each via and patch, as {X0 Y0 X1 Y1}. The layer may be
# a cut layer, whose boxes come from the vias.
proc route_boxes {statements layer_name} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set boxes {}
  foreach statement $statements {
    lassign $statement layer taper items
    set last ""
    set last_ext 0
    foreach item $items {
      switch -- [lindex $item 0] {
        point {
          # A point's extension past the end defaults to half the width.
          set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
          set point [lrange $item 1 2]
          set ext [expr {[llength $item] == 4 ? [lindex $item 3] : $half}]
          if {$layer eq $layer_name && $last ne ""} {
            lassign $last x0 y0
            lassign $point x1 y1
            if {$y0 == $y1} {
              set ext0 [expr {$x0 <= $x1 ? $last_ext : $ext}]
              set ext1 [expr {$x0 <= $x1 ? $ext : $last_ext}]
              lappend boxes [list [expr {min($x0, $x1) - $ext0}] [expr {$y0 - $half}] \
                [expr {max($x0, $x1) + $ext1}] [expr {$y0 + $half}]]
            } else {
              set ext0 [expr {$y0 <= $y1 ? $last_ext : $ext}]
              set ext1 [expr {$y0 <= $y1 ? $ext : $last_ext}]
              lappend boxes [list [expr {$x0 - $half}] [expr {min($y0, $y1) - $ext0}] \
                [expr {$x0 + $half}] [expr {max($y0, $y1) + $ext1}]]
            }
          }
          set last $point
          set last_ext $ext
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via eq "NULL"} {
            set via [$block findVia [lindex $item 1]]
          }
          lassign $last x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
          if {[[$via getBottomLayer] getName] eq $layer} {
            set layer [[$via getTopLayer] getName]
          } else {
            set layer [[$via getBottomLayer] getName]
          }
        }
        rect {
          if {$layer eq $layer_name && $last ne ""} {
            lassign $last x y
            lassign [lrange $item 1 4] dx0 dy0 dx1 dy1
            lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
          }
        }
      }
    }
  }
  return $boxes
}

# The M6 piece of minimum area over a stack's M5 landing (a VIA56's M5
# box), centred on the via
proc landing_piece {landing} {
  lassign $landing x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set half [dict get $::access_rules half]
  set width [dict get $::access_rules m6_width]
  return [list [expr {$x - $half}] [expr {$y - $width / 2}] [expr {$x + $half}] [expr {$y + $width / 2}]]
}

# The M5 piece of minimum area at a stack's landing. The VIA56's M5 box
# alone is under the layer's minimum area (0.024 by 0.054 um), and nothing
# else patches it once the stacks session's port is gone, so the piece runs
# along the landing's M5 track from the far side of the landing towards the
# pin, inside the column that the access place keeps clear.
proc landing_patch {landing pin_y} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  lassign $landing x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set length [expr {max($y1 - $y0, int(ceil(double([$m5 getArea]) * $dbu * $dbu / $width)))}]
  if {$pin_y < ($y0 + $y1) / 2} {
    return [list $x0 [expr {$y1 - $length}] $x1 $y1]
  }
  return [list $x0 $y0 $x1 [expr {$y0 + $length}]]
}

# The trunk nets' wiring from the two sessions: each pin's stack
# (stacks.def, with stacks_map.txt naming the trunk net of each stack) and
# the net's M6 and M7 wire (trunk.def), encoded as one wire per net in place
# of any wire it had. Returns the routing statements by net.
proc install_trunk_wiring {dir} {
  set block [ord::get_db_block]
  set ::access_rules [access_rules]
  set owner [dict create]
  set landing [dict create]
  set patch [dict create]
  set channel [open $dir/stacks_map.txt]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 12} {
      dict set owner [lindex $line 0] [lindex $line 1]
      dict set landing [lindex $line 0] [lrange $line 4 7]
      dict set patch [lindex $line 0] [lrange $line 8 11]
    }
  }
  close $channel
  set parts [dict create]
  dict for {stack statements} [read_def_routes $dir/stacks.def gct_stack_*] {
    if {![dict exists $owner $stack]} {
      utl::error FLW 145 "stack $stack has no trunk net in stacks_map.txt"
    }
    # The stack ends on M5 at its landing: a VIA56 there and the M6 piece
    # that the trunk session routed to
    lassign [dict get $landing $stack] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign [landing_piece [dict get $landing $stack]] px0 py0 px1 py1
    lassign [dict get $patch $stack] mx0 my0 mx1 my1
    lappend statements [list M5 1 [list [list point $x $my0 0] [list point $x $my1 0]]]
    lappend statements [list M5 1 [list [list point $x $y] [list via VIA56]]]
    lappend statements [list M6 1 [list [list point $px0 $y 0] [list point $px1 $y 0]]]
    dict lappend parts [dict get $owner $stack] $statements
  }
  dict for {name statements} [read_def_routes $dir/trunk.def *] {
    if {[$block findNet $name] ne "NULL"} {
      dict lappend parts $name $statements
    }
  }
  set routes [dict create]
  dict for {name sections} $parts {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 148 "trunk wiring names $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statements $sections {
      encode_routes $encoder $net $statements
      dict lappend routes $name {*}$statements
    }
    $encoder end
  }
  return $routes
}

# Shapes of a wire: {wire LAYER X0 Y0 X1 Y1} and {techvia|via NAME X Y}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set point [$piece cget -point]
      if {[$shape isVia]} {
        if {[$shape getTechVia] ne "NULL"} {
          lappend shapes [list techvia [[$shape getTechVia] getName] [$point getX] [$point getY]]
        } else {
          lappend shapes [list via [[$shape getVia] getName] [$point getX] [$point getY]]
        }
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Hold
# The detailed router reworks any wire where that clears a violation, the
# trunk's too, and wire type FIXED or dont_touch do not stop it. While other
# nets are routed, the held nets' shapes (from their routing statements,
# routes by net as read_def_routes gives them, since a wire's path iterator
# leaves out the router's patches) stand as special wires of one special
# net of their own, which the router keeps out of and never
# changes; each held net loses its guides, its wire is detached and its
# pins are taken off it, so that the router has nothing to route on it.
# (Made special with its pins on it, a net from a routed database stopped
# the router with signal 11 while it wrote the access points back.)
# release_nets removes the special net, puts the pins back and attaches
# each wire again. hold_nets returns what release_nets needs.
proc hold_nets {nets routes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend layers [$layer getName]
    }
  }
  set holder [odb::dbNet_create $block gct_held_wiring]
  $holder setSpecial
  $holder setSigType SIGNAL
  set swire [odb::dbSWire_create $holder ROUTED]
  set held [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 149 "held net [$net getName] has no wire"
    }
    if {![dict exists $routes [$net getName]]} {
      utl::error FLW 146 "held net [$net getName] has no routing statements"
    }
    # Every shape of the wire, the router's patches included, from its
    # routing statements
    set statements [dict get $routes [$net getName]]
    foreach layer $layers {
      foreach box [route_boxes $statements $layer] {
        odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box NONE
      }
    }
    set shapes [wire_shapes $wire]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    $wire detach
    # Guides of a net that the router does not route stop it (DRT-0218).
    $net clearGuides
    dict set held [$net getName] [list $wire $shapes $pins]
  }
  return $held
}

# Returns the nets whose shapes came back other than they were held.
proc release_nets {held} {
  set block [ord::get_db_block]
  set holder [$block findNet gct_held_wiring]
  if {$holder ne "NULL"} {
    odb::dbNet_destroy $holder
  }
  set changed {}
  dict for {name entry} $held {
    lassign $entry wire shapes pins
    set net [$block findNet $name]
    foreach iterm $pins {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      lappend changed $name
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[wire_shapes [$net getWire]] ne $shapes} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}

# Access places
# A trunk pin's stack rises to M6 at a place where an M6 track, a free M5
# track under it and the pin meet within pin access: the M6 piece of the
# layer's minimum area clear of the supply pads on M6 and of other trunk
# ports, and the M5 track clear of the supply straps from the pin up to the
# M6 track. Supply shapes are kept in buckets of 2 um.
proc bucket_keys {box} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set bx [expr {($x0 - 200) / 2000}]} {$bx <= ($x1 + 200) / 2000} {incr bx} {
    for {set by [expr {($y0 - 200) / 2000}]} {$by <= ($y1 + 200) / 2000} {incr by} {
      lappend keys $bx,$by
    }
  }
  return $keys
}

proc add_shape {store box} {
  upvar #0 $store shapes
  foreach key [bucket_keys $box] {
    dict lappend shapes $key $box
  }
}

proc shapes_near {store box} {
  upvar #0 $store shapes
  set near {}
  foreach key [bucket_keys $box] {
    if {[dict exists $shapes $key]} {
      lappend near {*}[dict get $shapes $key]
    }
  }
  return $near
}

# Supply shapes on M5 and M6, wires and via boxes, into ::supply_M5 and
# ::supply_M6. Returns their count.
proc load_supply_shapes {} {
  set tech [ord::get_db_tech]
  set layers [list [$tech findLayer M5] [$tech findLayer M6]]
  set ::supply_M5 [dict create]
  set ::supply_M6 [dict create]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer in $layers} {
              add_shape ::supply_[$layer getName] [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
              incr count
            }
          }
        } elseif {[$sbox getTechLayer] in $layers} {
          add_shape ::supply_[[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          incr count
        }
      }
    }
  }
  return $count
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $ax1 > $bx0 - $gap && $ay0 < $by1 + $gap && $ay1 > $by0 - $gap}]
}

# Clearances in database units: 0.08 um on M6 around a port (the wide-metal
# spacing of 0.072 um to a pad, the corner and line-end rules of 0.04 and
# 0.05 um between ports), and on M5 the widest via landing on the track plus
# the wide-metal spacing of 0.072 um to a strap.
proc access_rules {} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set length [expr {round(double([$m6 getArea]) * $dbu * $dbu / [$m6 getWidth]) + 3}]
  # An access place's M5 track stands within reach_x of the pin, one M5
  # pitch short of pin access, since the router may still land the stack's
  # last vias one track over (36 of 1,183 stacks in a trial with half a
  # pitch). Its M6 track lies within one M6 pitch of the pin (reach_y).
  set margin [pin_access_margin]
  # The widest M5 landing of the default vias to and from M5, on either side
  # of its cut: the column keeps the wide-metal spacing from there.
  set landing [expr {[$m5 getWidth] / 2}]
  foreach via [$tech getVias] {
    if {![$via isDefault]} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        set landing [expr {max($landing, -[$box xMin], [$box xMax])}]
      }
    }
  }
  return [dict create reach_x [expr {$margin - [$m5 getPitch]}] reach_y [$m6 getPitch] \
    m6_clearance [expr {round(0.08 * $dbu)}] \
    m5_clearance [expr {$landing + round(0.072 * $dbu)}] \
    m6_width [$m6 getWidth] m6_pitch [$m6 getPitch] m5_pitch [$m5 getPitch] half [expr {$length / 2}] \
    m6_ys [[[ord::get_db_block] findTrackGrid $m6] getGridY] \
    m5_xs [[[ord::get_db_block] findTrackGrid $m5] getGridX]]
}

# A port {X0 Y0 X1 Y1} on M6 for a pin box, or "" where none fits. The
# port's middle stands on a free M5 track, so that the stack's last via
# lands there: the track within reach_x of the pin and clear of the supply
# straps and of other stacks' M5 columns from the pin up to the M6 track,
# the M6 track within reach_y of the pin and the port clear of the supply
# pads and of other ports. Tracks nearest the pin's middle come first.
# Ports and columns already taken are in the stores named by store (its
# ports) and store_columns.
proc find_access_place {box reach_x reach_y store} {
  set rules $::access_rules
  dict with rules {}
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tracks {}
  foreach y $m6_ys {
    if {$y >= [$box yMin] - $reach_y && $y <= [$box yMax] + $reach_y} {
      lappend tracks [list [expr {abs($y - $mid_y)}] $y]
    }
  }
  # M5 tracks are evenly spaced from the grid's first one
  set first [lindex $m5_xs 0]
  set low [expr {[$box xMin] - $reach_x}]
  set columns {}
  for {set x [expr {$first + max(0, ($low - $first + $m5_pitch - 1) / $m5_pitch) * $m5_pitch}]} \
      {$x <= [$box xMax] + $reach_x} {incr x $m5_pitch} {
    lappend columns [list [expr {abs($x - $mid_x)}] $x]
  }
  foreach track [lsort -integer -index 0 $tracks] {
    set y [lindex $track 1]
    foreach column_entry [lsort -integer -index 0 $columns] {
      set x [lindex $column_entry 1]
      set port [list [expr {$x - $half}] [expr {$y - $m6_width / 2}] [expr {$x + $half}] [expr {$y + $m6_width / 2}]]
      set clear 1
      foreach other [concat [shapes_near ::supply_M6 $port] [shapes_near $store $port]] {
        if {[overlaps $port $other $m6_clearance]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set column [list $x [expr {min([$box yMin], $y)}] $x [expr {max([$box yMax], $y)}]]
      foreach strap [shapes_near ::supply_M5 $column] {
        if {[overlaps $column $strap $m5_clearance]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      foreach other [shapes_near ${store}_columns $column] {
        if {[overlaps $column $other $m5_pitch]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $port $column]
      }
    }
  }
  return ""
}

# Keeps a place that find_access_place returned
proc take_access_place {place store} {
  lassign $place port column
  add_shape $store $port
  add_shape ${store}_columns $column
}
