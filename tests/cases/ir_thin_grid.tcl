# Rail stacks removed in a band of the standard-cell rows, for the IR drop check to reject

source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {GCT_ODB GCT_CASE_ODB} {
  if {![info exists ::env($name)]} {
    utl::error CHK 70 "$name is not set"
  }
}
load_checkpoint $::env(GCT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Band
# Every via from the M2 rails up to the M5 straps (V2, V3 and V4 with their
# pads) goes inside a band 48 um wide, centred in x, over the rows above the
# macros. The rails there run the full core width and keep their stacks on
# both sides, so the grid stays connected. Each rail then carries its cells'
# current up to 24 um sideways on M1 and M2 alone, which the check must see
# as drop.
set band_width [expr {round(48.0 * $dbu)}]
set core [$block getCoreArea]
set band_x0 [expr {([$core xMin] + [$core xMax] - $band_width) / 2}]
set band_x1 [expr {$band_x0 + $band_width}]
set band_y0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
  }
}
set band_y1 [$core yMax]
utl::info CHK 73 [format "band %.2f to %.2f um in x, %.2f to %.2f um in y" \
  [expr {double($band_x0) / $dbu}] [expr {double($band_x1) / $dbu}] \
  [expr {double($band_y0) / $dbu}] [expr {double($band_y1) / $dbu}]]

# Rails are looked up by their centre line, which the stacks share. A rail
# segment that lies wholly inside the band (the short ones beside the macro
# halos) keeps its stacks, since it would float and the check would then
# fail on connectivity.
set removed 0
set rails_thinned 0
set rails_kept 0
foreach net {VDD VSS} {
  set rails [dict create]
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M2"} {
          dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M2 M3 M4}} {
        lappend vias $box
      }
    }
  }

  set inside [dict create]
  set outside [dict create]
  foreach box $vias {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $rails $y]} {
      continue
    }
    foreach rail [dict get $rails $y] {
      lassign $rail x0 x1
      if {$x >= $x0 && $x <= $x1} {
        set key "$y $x0"
        if {$x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1} {
          dict lappend inside $key $box
        } else {
          dict incr outside $key
        }
        break
      }
    }
  }
  dict for {key boxes} $inside {
    if {![dict exists $outside $key]} {
      incr rails_kept
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
      incr removed
    }
    incr rails_thinned
  }
}
if {$removed == 0} {
  utl::error CHK 72 "no rail stacks in the band to remove"
}
write_db $::env(GCT_CASE_ODB)
set file [open [file rootname $::env(GCT_CASE_ODB)].band w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {double($band_x0) / $dbu}] [expr {double($band_x1) / $dbu}] \
  [expr {double($band_y0) / $dbu}] [expr {double($band_y1) / $dbu}]]
close $file
utl::info CHK 71 "$removed rail vias removed on $rails_thinned rail segments, $rails_kept short segments kept, into $::env(GCT_CASE_ODB)"
