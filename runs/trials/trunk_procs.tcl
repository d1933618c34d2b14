# Trunk procedures shared by the trials in this folder (runs/trunk_access.rst, Fourth attempt):
# pin access as the specification defines it, the trunk nets, the nets with wire
# below M6 beyond pin access, and guides moved to M6 and M7 with pin-access boxes below.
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
  return [expr {[[$tech findLayer M6] getPitch] + $landing}]
}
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
proc trunk_nets_below_m6 {nets} {
  set margin [pin_access_margin]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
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
    $paths begin $wire
    while {!$beyond && [$paths getNextPath $path]} {
      while {!$beyond && [$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set layer [[$shape getTechVia] getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] >= 6} { continue }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set beyond 1
        foreach zone $zones {
          lassign $zone x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set beyond 0; break }
        }
      }
    }
    if {$beyond} { lappend found $net }
  }
  return $found
}
proc rewrite_trunk_guides {nets} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set low_layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
  set margin [pin_access_margin]
  foreach net $nets {
    set upper {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbGuide_destroy $guide
    }
    foreach rect [lsort -unique $upper] {
      odb::dbGuide_create $net $m6 $m6 [odb::new_Rect {*}$rect] 0
      odb::dbGuide_create $net $m7 $m7 [odb::new_Rect {*}$rect] 0
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set access [odb::new_Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      foreach layer $low_layers {
        odb::dbGuide_create $net $layer $layer $access 0
      }
    }
  }
}

