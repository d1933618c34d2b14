# Late and early timing models of one corner from write_timing_model's model
#
# write_timing_model sets the derates aside while it times the block, and it
# gives every output a single clock-to-output table taken from the late
# paths, which a top also reads for hold. We time the same ports again with
# the derates of the constraints and shift each arc of the written model to
# match: the late model gets the derated late arrivals, the early model the
# derated early arrivals, and both get the derated setup and hold checks, so
# either one read alone is safe for the checks at the inputs.

# Written model
# Returns a dict with the arcs ("pin related_pin timing_type" to 1), the
# pins' capacitance and the delay tables ("pin related_pin timing_type
# table" to {index values}).
proc read_model {lib_file} {
  set model [dict create arcs {} caps {} tables {}]
  set channel [open $lib_file]
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set related ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && $pin ne ""} {
      dict set model caps $pin $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name] && $related ne ""} {
      set type $name
      dict set model arcs [list $pin $related $type] 1
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)\s*\{} $line -> name]} {
      set table $name
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers] && $type eq "rising_edge"} {
      set values [lmap value [split $numbers ,] {string trim $value}]
      dict set model tables [list $pin $related $type $table] [list $index $values]
    }
  }
  close $channel
  return $model
}

# Table value at a load, linear between the points and beyond the ends
proc table_value {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Worst path of each end clock
# Returns a dict from clock name to slack. A path that ends under
# set_max_delay on a pin without a clock (the reset inputs) counts for its
# launch clock.
proc worst_by_clock {args} {
  set worst [dict create]
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      set clock [get_property $path_end startpoint_clock]
    }
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set clock [get_name $clock]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  return $worst
}

# Output arrivals under the present derates
# The late and early arrival of each transition at the constraints' own
# output load, by launch clock.
proc output_arrivals {arcs} {
  set figures [dict create]
  dict for {key unused} $arcs {
    lassign $key pin clock type
    if {$type ne "rising_edge"} {
      continue
    }
    foreach rf {rise fall} {
      foreach {min_max side} {max late min early} {
        foreach path_end [find_timing_paths -${rf}_to [get_ports $pin] -path_delay $min_max \
                            -group_path_count 1 -endpoint_path_count 1] {
          set start_clock [get_property $path_end startpoint_clock]
          if {$start_clock eq "" || $start_clock eq "NULL" || [get_name $start_clock] ne $clock} {
            continue
          }
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          set figure [list $pin $clock $type $rf $side]
          if {[dict exists $figures $figure]} {
            set other [dict get $figures $figure]
            set arrival [expr {$side eq "late" ? max($arrival, $other) : min($arrival, $other)}]
          }
          dict set figures $figure $arrival
        }
      }
    }
  }
  return $figures
}

# Input check slacks under the present derates
# Setup and hold slack from an input delay of 0 on the arc's clock, which is
# where write_timing_model counts from too.
proc input_slacks {arcs} {
  set figures [dict create]
  foreach clock [lsort -unique [lmap key [dict keys $arcs] {lindex $key 1}]] {
    set inputs {}
    dict for {key unused} $arcs {
      lassign $key pin related type
      if {$related eq $clock && $type in {setup_rising hold_rising} && $pin ni $inputs} {
        lappend inputs $pin
      }
    }
    if {$inputs eq {}} {
      continue
    }
    set ports [get_ports $inputs]
    unset_input_delay $ports
    set_input_delay 0 -clock $clock $ports
    foreach pin $inputs {
      foreach rf {rise fall} {
        foreach {min_max type} {max setup_rising min hold_rising} {
          set worst [worst_by_clock -${rf}_from [get_ports $pin] -path_delay $min_max]
          if {[dict exists $worst $clock]} {
            dict set figures [list $pin $clock $type $rf] [dict get $worst $clock]
          }
        }
      }
    }
  }
  return $figures
}

# Offsets of each table
# Returns a dict from "pin related_pin timing_type table" to ps. A
# clock-to-output table moves so that, read at the constraints' output load
# plus the model pin's own capacitance, as a top reads it, it gives the
# derated arrival. A check moves by the slack that the derates take away.
proc model_offsets {model arrivals derated plain side} {
  set offsets [dict create]
  dict for {key unused} [dict get $model arcs] {
    lassign $key pin clock type
    foreach rf {rise fall} {
      if {$type eq "rising_edge"} {
        set table [list $pin $clock $type cell_$rf]
        set figure [list $pin $clock $type $rf $side]
        if {![dict exists $arrivals $figure] || ![dict exists $model tables $table]} {
          continue
        }
        set port [get_ports $pin]
        set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])
                        + [dict get $model caps $pin]}]
        dict set offsets $table [expr {[dict get $arrivals $figure] - [table_value [dict get $model tables $table] $load]}]
      } elseif {$type in {setup_rising hold_rising}} {
        set figure [list $pin $clock $type $rf]
        if {[dict exists $derated $figure] && [dict exists $plain $figure]} {
          dict set offsets [list $pin $clock $type ${rf}_constraint] \
            [expr {[dict get $plain $figure] - [dict get $derated $figure]}]
        }
      }
    }
  }
  return $offsets
}

# Model rewritten with the offsets
# Every table of a check or clock-to-output arc must have an offset, or the
# model would keep an underated value unseen. Returns the largest shift.
proc write_shifted_model {raw_file lib_file library_name comment offsets} {
  set input [open $raw_file]
  set output [open $lib_file w]
  set pin ""
  set related ""
  set type ""
  set table ""
  set largest 0.0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library_name) \{"
    } elseif {[regexp {^(\s*comment\s*:\s*)""} $line -> prefix]} {
      set line "${prefix}\"$comment\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)\s*\{} $line -> name]} {
      set table $name
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
              && $related ne "" && $type in {rising_edge setup_rising hold_rising}
              && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
      set key [list $pin $related $type $table]
      if {![dict exists $offsets $key]} {
        close $input
        close $output
        utl::error FLW 117 "no derated figure for $key in $raw_file"
      }
      set offset [dict get $offsets $key]
      set largest [expr {max($largest, abs($offset))}]
      set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
      set line "$head[join $shifted ,]$tail"
    }
    puts $output $line
  }
  close $input
  close $output
  return $largest
}
