# Power grid

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels from the placed band
# A channel is the gap between the two macros of a pair, counted from the
# west. The orientations must turn both pin edges towards it.
set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend band [list [[$inst getBBox] xMin] $inst]
  }
}
set band [lmap entry [lsort -integer -index 0 $band] {lindex $entry 1}]
set channels {}
foreach {left right} $band {
  if {[$left getOrient] ni {MY R180} || [$right getOrient] ni {R0 MX}} {
    utl::error FLW 30 "macro pair [$left getName] [$right getName] does not face its channel"
  }
  lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}

# Core grid
# The drop is set by the hash units' XOR rows, where one rail carries up to
# 240 uA per um over a few microns and the area draws about 70 uA per um2.
# A bare stack from a rail to M9 crosses seven cut levels, and pdngen gives
# V5 a single cut there (11.8 ohm), so it comes to about 46 ohm. With such
# stacks only under M9 straps every 11.7 um, the trial placement dropped
# about 100 mV. Here M5 straps take the rails' current after three cut
# levels of three cuts each (15 ohm) and carry it over many rows to the M8
# straps. M8 and M9 are narrow and dense (width 0.48, spacing 0.04), below
# the wide-metal spacing of 0.5 um, and cover 46% of each layer per net,
# since M8 spreads the current sideways from the bumps.
#
# The straps below M8 sit on M5 because the detailed placer keeps cells
# with M2 pins off any vertical supply wire on M2 or M3. Each M5 strap
# covers seven M5 tracks, so the grid takes about 60% of M5, which signals
# barely use. The rail stacks put each M3 cut on its own pad on an M3
# track, one track in two, so they take about a fifth of M3.
# pdngen would join M4 to a 0.216 um M5 strap with one bar cut, and M5 to
# M6 with one cut, so those via rules are left out and the vias are built
# as arrays of the kit's VIA45 and VIA56. Stacks to M8 are held to two rows
# so that M6 stays open between the M8 straps.
set m5_width 0.216
set m5_pitch 1.056
set m8_width 0.48
set m8_spacing 0.04
set m8_pitch 1.04
set m9_width 0.48
set m9_spacing 0.04
set m9_pitch 1.04

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset places a strap's centre line, here on an M5 track (0.012 um
# past each 0.048 um step from the die edge)
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset [expr {0.012 + 2 * 0.048}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 0.48
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 0.48
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch 0.072 -split_cuts {M3 0.072} -ongrid M3 \
  -dont_use_vias M5_M4widePWR0p864
# 0.084 um keeps V6 cuts 52 nm apart and makes the M7 pad of three cuts
# 0.2 um wide. At 0.08 um it was 0.192 um, six times the minimum width,
# which M7.W.3 forbids for an even multiple.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.084 -max_rows 2 -dont_use_vias M6_M5
# V8 at 0.114 um, else gds/wires fails
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro straps
# Short M5 straps over each macro cross its M4 supply rails and rise to the
# M8 straps above. Four pairs fit with 2 um or more to spare at each edge.
# Two rows of cuts under each M8 strap are plenty for 3 mW and leave M6
# tracks across the macro.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.6 -pitch 3.6 -offset 2.4
add_pdn_connect -grid macros -layers {M4 M5}
# V6 spacing needs a cut pitch of at least 0.078 um in these stacks
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

# Sparse stacks to M8
# pdngen joins every M5 strap to every M8 strap of its net, a stack about
# every 1.1 um2, and their M6 and M7 pads left the clock trunk and the tree
# only crooked routes (364 ps of insertion at global route against 342 ps
# with the trial grid). Stacks under only one M8 strap in stack_every of each
# net are kept, so that a band of stack-free M6 tracks lies between stack
# rows. The M5 straps then carry the current at most about 2 um along to a
# stack. Stacks over the macros are kept.
set stack_every 4
set macro_boxes {}
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}

# Clock corridors
# The clock tree script runs its trunk on M6 one and a half rows above the
# band, its north ribs two rows higher and its south ribs one and a half rows
# below the band top, with M7 ribs and taps on the channel centres and the
# rise from the clk pin. No stack stands within corridor_half of those lines,
# because the pads of the kept rows still sent the wide trunk down to M5 in
# seven places.
set corridor_half [expr {round(0.7 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {$band_top + round(1.5 * $row_height)}]
set corridor_rows [list $trunk_y [expr {$trunk_y + 2 * $row_height}] \
  [expr {$band_top - round(1.5 * $row_height)}]]
set corridor_columns [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lappend corridor_columns [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]

proc in_corridor {x y} {
  global corridor_rows corridor_columns corridor_half
  foreach row $corridor_rows {
    if {abs($y - $row) <= $corridor_half} {
      return 1
    }
  }
  foreach column $corridor_columns {
    if {abs($x - $column) <= $corridor_half} {
      return 1
    }
  }
  return 0
}
set removed_shapes 0
foreach net {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  set rows [lsort -integer -index 0 -unique $rows]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M5 M6 M7}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set over_macro 0
      foreach macro $macro_boxes {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
          set over_macro 1
          break
        }
      }
      if {$over_macro} {
        continue
      }
      set index 0
      foreach row $rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
          break
        }
        incr index
      }
      if {$index < [llength $rows] && ($index % $stack_every != 0 || [in_corridor $x $y])} {
        odb::dbSBox_destroy $box
        incr removed_shapes
      }
    }
  }
}
utl::info FLW 32 "$removed_shapes cuts and pads of stacks from M5 to M8 removed, one M8 strap in $stack_every keeps its stacks"

# Checks
# Every channel must hold its own M5 and M9 straps of both nets, so that its
# short rows reach the grid.
foreach channel $channels {
  foreach layer {M5 M9} {
    foreach net {VDD VSS} {
      set found 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
              && [$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
            set found 1
          }
        }
      }
      if {!$found} {
        utl::error FLW 31 [format "channel at %.2f um has no %s %s strap" \
          [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0 / $dbu}] $layer $net]
      }
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
