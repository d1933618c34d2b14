# Slew repair by threshold voltage on an extracted, routed layout
#
# Sourced with the layout's own extraction read for every corner. The driver
# of each net over the slew limit moves from LVT to the SLVT cell of the same
# footprint and pins, which needs no new placement or routing, so the
# extraction stays valid. Up to three passes; clock cells are SLVT already
# and stay as they are. A pin that is still over the limit is warned about
# and left to sign-off, which judges it. ::slew_vt_swaps lists each swap as
# {instance master}. OpenRCX rewrites the wires in the database as it
# extracts, so a caller that saves the layout applies the list in a session
# that has not been extracted (flow/finish.tcl).

set block [ord::get_db_block]
set ::slew_vt_swaps {}

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violators]
  utl::info FLW 112 "pass $pass: [llength $pins] pins over the slew limit"
  set drivers {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set count 0
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    set new_master [[ord::get_db] findMaster $faster]
    if {$new_master eq "NULL" || [$new_master getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    $inst swapMaster $new_master
    lappend ::slew_vt_swaps [list $name $faster]
    utl::info FLW 113 "$name: $master to $faster for slew"
    incr count
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
set pins [slew_violators]
utl::info FLW 114 "$swapped drivers moved to SLVT; [llength $pins] pins still over the slew limit"
foreach pin $pins {
  utl::warn FLW 115 "still over the slew limit: $pin"
}
