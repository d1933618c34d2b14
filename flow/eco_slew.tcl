# Slew repair by threshold voltage on the routed ECO layout, sourced by eco.tcl

set block [ord::get_db_block]

# The buffers that the repair added had no parasitics when they were sized
# (EST-0027), and every net was routed again, so a first round still left 19
# pins over 75 ps at SS_EOL. The new routes are extracted here, and the driver
# of each net over the limit moves from LVT to the SLVT cell of the same
# footprint, which needs no new placement or routing. Clock cells are SLVT
# already and stay as they are.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_route.spef
foreach corner {SS_EOL FF} {
  read_spef -corner $corner $build_dir/7_eco_route.spef
}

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
