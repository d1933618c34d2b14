# Clock tree slew, insertion delay and skew at one corner in one mode

# Only the judged corner is loaded, as in sign-off
if {[info exists ::env(GCT_CORNER)]} {
  set ::env(GCT_CORNERS) $::env(GCT_CORNER)
}
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {GCT_ODB GCT_CORNER GCT_MODE} {
  if {![info exists ::env($name)]} {
    utl::error CHK 10 "$name is not set"
  }
}
set corner $::env(GCT_CORNER)
set mode $::env(GCT_MODE)
if {$corner ni {SS_EOL TT FF}} {
  utl::error CHK 11 "unknown corner $corner"
}
set sdc_file $root_dir/constraints/gemlik_ct_$mode.sdc
if {![file exists $sdc_file]} {
  utl::error CHK 12 "no SDC for mode $mode: $sdc_file"
}

set slew_limit 45.0
set latency_limit 350.0
set skew_limit 80.0

load_checkpoint $::env(GCT_ODB)
set block [ord::get_db_block]

# Constraints of the mode, clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift the registers behind the gates would have no clock arrival.
# scan_en is freed here instead. It only enables the gates, and the tree's
# cells and loads are the same with it free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_checks: note scan_en left free in shift, so that the clock passes the clock gates"
}

# Parasitics
# A given SPEF wins. A routed database without one is extracted here with the
# kit's rules, and a database that is not routed yet gets placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
if {[info exists ::env(GCT_SPEF)] && $::env(GCT_SPEF) ne ""} {
  if {![file exists $::env(GCT_SPEF)]} {
    utl::error CHK 13 "missing SPEF $::env(GCT_SPEF)"
  }
  read_spef -corner $corner $::env(GCT_SPEF)
  set parasitics "SPEF $::env(GCT_SPEF)"
} elseif {$routed} {
  set spef [file join [file dirname $::env(GCT_ODB)] clock_checks_extracted.spef]
  if {[info exists ::env(GCT_CHECK_DIR)]} {
    file mkdir $::env(GCT_CHECK_DIR)
    set spef [file join $::env(GCT_CHECK_DIR) clock_checks_${mode}_${corner}.spef]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner $corner $spef
  set parasitics "extracted with OpenRCX"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_checks: $mode at $corner, parasitics $parasitics"

# Tree walk
# From the clock port through buffers, inverters and clock gates (by their CLK
# pin). A register or macro clock pin ends the walk as a sink. Any other load
# is a clock reaching a data pin, which is checked for slew and listed.
proc walk_tree {port} {
  set tree_pins [list [get_ports $port]]
  set sinks {}
  set others {}
  set cells 0
  set pending [get_nets $port]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[string match ICG* $master] && $lib_pin eq "CLK" || [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        incr cells
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "" && $output_net ne "NULL"} {
            lappend pending $output_net
          }
        }
      } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        lappend sinks $pin
      } else {
        lappend others $pin
      }
    }
  }
  return [list $tree_pins $sinks $others $cells]
}

# Timing queries
# Pin properties give the worst over every corner in the session, so slews and
# arrivals are read from the per-corner reports instead. A pin counts only
# with both transitions, so a clock edge that does not propagate fails.
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 3 [get_full_name $pin]
  set text [sta::redirect_string_end]
  set number {(-?[0-9][0-9.]*)}
  if {![regexp " \\^ \[-0-9.\]+:$number v \[-0-9.\]+:$number" $text -> rise fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

# Early and late arrival of the rising transition at a pin or port, keyed by
# the clock edge that causes it
proc rise_arrivals {name corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $name
  set text [sta::redirect_string_end]
  set arrivals [dict create]
  set rise [format {^\(%s (\^|v)\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $clock]
  set fall [format {^\(%s (\^|v)\) r ---:--- f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $clock]
  foreach line [split $text "\n"] {
    if {[regexp $rise $line -> edge early late]} {
      dict set arrivals $edge [list $early $late]
    } elseif {[regexp $fall $line -> edge early late]} {
      dict set arrivals "$edge fall" [list $early $late]
    }
  }
  return $arrivals
}

# Latency at a sink: its rising arrival less the time of the source edge
proc rise_latency {pin corner clock edge_times} {
  set arrivals [rise_arrivals [get_full_name $pin] $corner $clock]
  foreach edge {^ v} {
    if {[dict exists $arrivals $edge]} {
      lassign [dict get $arrivals $edge] early late
      set edge_time [dict get $edge_times $edge]
      return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  return ""
}

set failures {}
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend failures "clock $clock is not defined in mode $mode"
    continue
  }
  lassign [walk_tree $clock] tree_pins sinks others cells
  if {[llength $sinks] == 0} {
    lappend failures "$clock reaches no sink"
    continue
  }

  # Slew at every pin of the tree
  set worst_slew -1.0
  set worst_slew_pin ""
  set over 0
  set missing 0
  foreach pin $tree_pins {
    set slew [pin_slew $pin $corner]
    if {$slew eq ""} {
      incr missing
      if {$missing <= 5} {
        puts "clock_checks: no slew at [get_full_name $pin]"
      }
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        puts [format "clock_checks: %s slew %.1f ps at %s" $clock $slew [get_full_name $pin]]
      }
    }
  }
  puts [format "FIGURE %s_%s_%s_tree_pins %d" $clock $mode $corner [llength $tree_pins]]
  puts [format "FIGURE %s_%s_%s_tree_cells %d" $clock $mode $corner $cells]
  puts [format "FIGURE %s_%s_%s_sinks %d" $clock $mode $corner [llength $sinks]]
  puts [format "FIGURE %s_%s_%s_max_slew_ps %.1f (%s)" $clock $mode $corner $worst_slew $worst_slew_pin]
  if {$missing > 0} {
    lappend failures "$clock: $missing tree pins have no slew at $corner"
  }
  if {$over > 0} {
    lappend failures [format "%s: %d tree pins over %.0f ps, worst %.1f ps at %s" \
      $clock $over $slew_limit $worst_slew $worst_slew_pin]
  }
  foreach pin $others {
    puts "clock_checks: $clock reaches data pin [get_full_name $pin]"
  }

  # Insertion delay and skew over every sink
  # Both ends of the skew are late arrivals, so the 5% derates are not counted
  # as skew. The spread from the earliest early arrival is printed beside it.
  set port_arrivals [rise_arrivals $clock $corner $clock]
  if {![dict exists $port_arrivals ^] || ![dict exists $port_arrivals "v fall"]} {
    lappend failures "$clock: no edge times at its port"
    continue
  }
  set edge_times [dict create ^ [lindex [dict get $port_arrivals ^] 1] \
    v [lindex [dict get $port_arrivals "v fall"] 1]]
  set latest -1e9
  set earliest 1e9
  set earliest_early 1e9
  set latest_pin ""
  set earliest_pin ""
  set macro_latencies {}
  set missing 0
  foreach pin $sinks {
    set latency [rise_latency $pin $corner $clock $edge_times]
    if {$latency eq ""} {
      incr missing
      if {$missing <= 5} {
        puts "clock_checks: no $clock arrival at [get_full_name $pin]"
      }
      continue
    }
    lassign $latency early late
    set earliest_early [expr {min($earliest_early, $early)}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin [get_full_name $pin]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
      lappend macro_latencies [format %.1f $late]
    }
  }
  if {$missing > 0} {
    lappend failures "$clock: $missing sinks have no arrival at $corner"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "FIGURE %s_%s_%s_insertion_max_ps %.1f (%s)" $clock $mode $corner $latest $latest_pin]
  puts [format "FIGURE %s_%s_%s_insertion_min_ps %.1f (%s)" $clock $mode $corner $earliest $earliest_pin]
  puts [format "FIGURE %s_%s_%s_skew_ps %.1f" $clock $mode $corner $skew]
  puts [format "FIGURE %s_%s_%s_skew_with_ocv_ps %.1f" $clock $mode $corner [expr {$latest - $earliest_early}]]
  if {[llength $macro_latencies] > 0} {
    puts "FIGURE ${clock}_${mode}_${corner}_macro_insertion_ps [join $macro_latencies { }]"
  }
  if {$latest > $latency_limit} {
    lappend failures [format "%s: insertion delay %.1f ps over %.0f ps at %s" \
      $clock $latest $latency_limit $latest_pin]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f ps (%s to %s)" \
      $clock $skew $skew_limit $earliest_pin $latest_pin]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_checks: FAIL $mode $corner $failure"
  }
  exit 1
}
puts "clock_checks: PASS $mode $corner"
