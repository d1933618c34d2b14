# Scan chain order by leaf driver, sourced by cts.tcl once the tree is built

# Each chain keeps its members, its head beside scan_in and its tail beside
# scan_out, so chains stay balanced, on one clock, and never end on a
# synchronizer first stage. Only the order in between changes: registers
# under the same leaf driver follow each other, so that most shift hops see
# no skew. Groups follow the placement walk of scan_stitch.tcl by their mean
# position in it, so that the chain still sweeps its strip once.
set block [ord::get_db_block]
set chain_input $build_dir/scan_chains.txt
set chain_output $build_dir/4_cts_scan_chains.txt

set chains [dict create]
set channel [open $chain_input]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 120 "unreadable chain line: $line"
  }
  lassign $line chain order name pin clock inverting
  dict lappend chains $chain [list $order $name $pin $clock $inverting]
}
close $channel

# The chain list carries flat names with the escapes taken out
set by_flat_name [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match *_scan_mux [$inst getName]]} {
    dict set by_flat_name [string map {\\\[ \[ \\\] \]} [$inst getName]] $inst
  }
}
proc find_register {name} {
  global by_flat_name
  if {![dict exists $by_flat_name $name]} {
    return NULL
  }
  return [dict get $by_flat_name $name]
}

proc leaf_net_of {name} {
  set inst [find_register $name]
  if {$inst eq "NULL"} {
    utl::error FLW 121 "chain register $name is not in the design"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 122 "$name has no clock net"
  }
  return [[$clock_pin getNet] getName]
}

proc scan_iterm {pin} {
  set split [string last / $pin]
  set inst [find_register [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 123 "scan input $pin is not in the design"
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

proc location_of {name} {
  return [[find_register $name] getLocation]
}

# New order
# A leaf's registers that lie more than group_gap places apart on the walk
# form separate groups, because one group spread over the strip gave hops of
# up to 190 um. Within a group the walk goes to the nearest register left, starting
# from the end of the previous group, to keep the hops short.
set reordered [dict create]
set hops_before 0
set hops_after 0
set group_gap 24
dict for {chain entries} $chains {
  set entries [lsort -integer -index 0 $entries]
  set head [lindex $entries 0]
  set tail [lindex $entries end]
  set groups [dict create]
  set last_seen [dict create]
  set part [dict create]
  set group_leaf [dict create]
  set index 0
  foreach entry $entries {
    set leaf [leaf_net_of [lindex $entry 1]]
    if {$index > 0 && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
    if {$index > 0 && $index < [llength $entries] - 1} {
      if {![dict exists $last_seen $leaf] || $index - [dict get $last_seen $leaf] > $group_gap} {
        dict incr part $leaf
      }
      dict set last_seen $leaf $index
      set group "[dict get $part $leaf]:$leaf"
      dict set group_leaf $group $leaf
      dict lappend groups $group [list $index $entry]
    }
    incr index
  }

  # The head's and the tail's own leaf groups go next to them
  set keyed {}
  dict for {group members} $groups {
    set leaf [dict get $group_leaf $group]
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    if {$leaf eq [leaf_net_of [lindex $head 1]]} {
      set mean -1.0
    } elseif {$leaf eq [leaf_net_of [lindex $tail 1]]} {
      set mean [expr {double([llength $entries])}]
    }
    lappend keyed [list $mean $members]
  }
  set order [list $head]
  set last [location_of [lindex $head 1]]
  foreach group [lsort -real -index 0 $keyed] {
    set pool [lmap member [lindex $group 1] {lindex $member 1}]
    while {[llength $pool] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $pool {
        lassign [location_of [lindex $entry 1]] x y
        set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $pool $best]
      set pool [lreplace $pool $best $best]
      lappend order $entry
      set last [location_of [lindex $entry 1]]
    }
  }
  lappend order $tail
  if {[llength $order] != [llength $entries]} {
    utl::error FLW 124 "chain $chain lost registers in the reordering"
  }
  set previous_leaf ""
  set index 0
  foreach entry $order {
    set leaf [leaf_net_of [lindex $entry 1]]
    if {$index > 0 && $leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
    incr index
  }
  dict set reordered $chain $order
}

# Stitching
# Every scan input after the head is taken off its net and joined to the
# output net of its new predecessor. Buffers that placement repair had put
# on the old hops and that now drive nothing are removed.
set old_nets {}
dict for {chain order} $reordered {
  set previous [lindex $order 0]
  foreach entry [lrange $order 1 end] {
    set iterm [scan_iterm [lindex $entry 2]]
    set source [[find_register [lindex $previous 1]] findITerm QN]
    if {[$source getNet] eq "NULL"} {
      utl::error FLW 125 "[lindex $previous 1] has no output net"
    }
    if {[$iterm getNet] ne [$source getNet]} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [$source getNet]
    }
    set previous $entry
  }
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set removed 0
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach pin [$inst getITerms] {
    $pin disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets $input
  }
}
utl::info FLW 126 "scan hops between leaf drivers: $hops_before before, $hops_after after; $removed hop buffers removed"

# Chain list for the scan shift check
set channel [open $chain_output w]
puts $channel "# chain order instance scan_input_pin clock inverting"
dict for {chain order} $reordered {
  set index 0
  foreach entry $order {
    lassign $entry old_order name pin clock inverting
    puts $channel "$chain $index $name $pin $clock $inverting"
    incr index
  }
}
close $channel
