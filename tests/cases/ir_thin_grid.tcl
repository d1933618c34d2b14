# Seven of every eight via stacks from the M2 rails removed along each rail,
# for the IR drop check to reject. The stacks' lowest cuts are taken out, so
# the rails reach the straps eight times further apart.

source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {GCT_ODB GCT_CASE_ODB} {
  if {![info exists ::env($name)]} {
    utl::error CHK 70 "$name is not set"
  }
}
load_checkpoint $::env(GCT_ODB)
set block [ord::get_db_block]
set stack_gap [expr {0.3 * [$block getDbUnitsPerMicron]}]

# Cuts are grouped by the rail segment under them and then by stack, since
# a stack's lowest level may hold several cuts side by side. Each segment
# keeps its first stack, so that no rail is cut off from the grid.
set removed 0
set kept 0
foreach net {VDD VSS} {
  set rails [dict create]
  set stacks {}
  set index 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax] $index]
        incr index
      } elseif {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
          lappend stacks $box
        }
      }
    }
  }

  # Rails are looked up by their centre line, which the cuts share
  set groups [dict create]
  foreach box $stacks {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $rails $y]} {
      continue
    }
    foreach rail [dict get $rails $y] {
      lassign $rail x0 x1 rail_index
      if {$x >= $x0 && $x <= $x1} {
        dict lappend groups $rail_index [list $x $box]
        break
      }
    }
  }
  dict for {rail members} $groups {
    set index -1
    set last_x ""
    foreach entry [lsort -integer -index 0 $members] {
      set x [lindex $entry 0]
      if {$last_x eq "" || $x - $last_x > $stack_gap} {
        incr index
        if {$index % 8 == 0} {
          incr kept
        }
      }
      set last_x $x
      if {$index % 8 != 0} {
        odb::dbSBox_destroy [lindex $entry 1]
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  utl::error CHK 72 "no via stacks on the M2 rails to remove"
}
write_db $::env(GCT_CASE_ODB)
utl::info CHK 71 "$removed rail via cuts removed, $kept stacks kept, into $::env(GCT_CASE_ODB)"
