# Clock tree: own trunk down to cloned clock gates, then timing repair

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/3_place.odb

# Ideal-clock constraints
# scan_en and test_mode stay free, so that shift paths are repaired as well.
set ::scan_control_free 1
set sdc_file $root_dir/constraints/gemlik_ct_func.sdc
read_sdc $sdc_file
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Floorplan by query
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend band [list [[$inst getBBox] xMin] $inst]
  }
}
set band [lmap entry [lsort -integer -index 0 $band] {lindex $entry 1}]
if {[llength $band] != 10} {
  utl::error FLW 60 "expected ten macros in the band, found [llength $band]"
}
set band_top 0.0
foreach macro $band {
  set band_top [expr {max($band_top, [um [[$macro getBBox] yMax]])}]
}

# A channel runs between a mirrored macro and the R0 macro east of it, and
# a pair boundary between two pairs.
set channels {}
foreach {left right} $band {
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    utl::error FLW 61 "macro pair [$left getName] [$right getName] is not MY and R0"
  }
  lappend channels [list [um [[$left getBBox] xMax]] [um [[$right getBBox] xMin]]]
}
set channel_centers [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
set pair_bounds [list $core_left]
foreach channel [lrange $channels 0 end-1] next [lrange $channels 1 end] {
  lappend pair_bounds [expr {([lindex $channel 1] + [lindex $next 0]) / 2}]
}
lappend pair_bounds $core_right

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set port_box [[lindex [$clk_port getBPins] 0] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
utl::info FLW 62 [format "band top %.2f um, channels at %s um, clk enters at x %.2f um" \
  $band_top [join [lmap x $channel_centers {format %.2f $x}] ", "] $root_x]

# Placement helpers
# A new cell goes on the nearest row that can hold it, snapped to the site
# grid. Detailed placement settles any overlap afterwards.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x_dbu [expr {round($x * $dbu) - $width / 2}]
  set y_dbu [expr {round($y * $dbu)}]
  set nearest NULL
  set nearest_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} {
      continue
    }
    set dx [expr {max(0, max([$box xMin] - $x_dbu, $x_dbu + $width - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y_dbu, $y_dbu - [$box yMax]))}]
    if {$nearest eq "NULL" || $dx + $dy < $nearest_distance} {
      set nearest $row
      set nearest_distance [expr {$dx + $dy}]
    }
  }
  set box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  set x_dbu [expr {max([$box xMin], min($x_dbu, [$box xMax] - $width))}]
  set x_dbu [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x_dbu [$box yMin]
  $inst setPlacementStatus PLACED
}

proc make_buffer {name master x y input_net {type CLOCK}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $output_net setSigType $type
  place_at $inst $x $y
  return $output_net
}

# SRAM clock pins off the tree
# They come off the clk net first and get buffers of their own on the
# trunk once the ribs are placed.
set macro_clock_pins {}
foreach macro $band {
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne $clk_net} {
    utl::error FLW 64 "[$macro getName]/clk is not on the clk net"
  }
  $pin disconnect
  lappend macro_clock_pins $pin
}

# Leaf drivers
# Every clk register hangs directly on a leaf driver: a clock gate, or for
# the free registers a free buffer. A gate with more registers than
# gate_registers is cloned, and each clone takes a compact group of them
# with the gate's own enable and test enable nets. The sizes come from the
# SS_EOL tables at the 38 ps target: an ICGx5 with 10 registers and its wire
# gives about 35 ps, a BUFx12f with 16 about 25 ps. With 12 registers a
# group needs about 40 um of wire, and its far pin read 42.8 ps at global
# route, which the extraction would take over 45 ps.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set gate_registers 10
set free_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set free_registers 16
set leaf_span 30.0

proc tap_index {x} {
  global pair_bounds
  for {set index 0} {$index < [llength $pair_bounds] - 2} {incr index} {
    if {$x < [lindex $pair_bounds [expr {$index + 1}]]} {
      return $index
    }
  }
  return $index
}

proc region_of {x y} {
  global channels band_top
  set index [tap_index $x]
  set channel [lindex $channels $index]
  if {$y < $band_top && $x > [lindex $channel 0] && $x < [lindex $channel 1]} {
    return south_$index
  }
  return north_$index
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Members are {object x y}. The split cuts along the longer side into
# count parts of nearly equal size.
proc split_parts {members count} {
  if {$count <= 1 || [llength $members] <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# A group also splits while its bounding box is wider and taller than span
# in sum, to keep a leaf net short.
proc split_group {members limit {span 0}} {
  set count [expr {([llength $members] + $limit - 1) / $limit}]
  if {$count <= 1} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 0 || $size <= $span || [llength $members] < 2} {
      return [list $members]
    }
    set count 2
  }
  set groups {}
  foreach part [split_parts $members $count] {
    lappend groups {*}[split_group $part $limit $span]
  }
  return $groups
}

proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1] / [llength $members]}]
    set y [expr {$y + [lindex $member 2] / [llength $members]}]
  }
  return [list $x $y]
}

proc move_loads {members net} {
  foreach member $members {
    [lindex $member 0] disconnect
    [lindex $member 0] connect $net
  }
}

set gates {}
set free {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free [list $iterm {*}[center_of $inst]]
  }
}

set leaves_by_region [dict create]
set gate_leaves [dict create]
set clone_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 86 "[$gated getName] drives [[$iterm getInst] getName], which is not a register"
    }
    lappend registers [list $iterm {*}[center_of [$iterm getInst]]]
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set groups [split_group $registers $gate_registers $leaf_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set leaf $gate
      dict set gate_leaves $gate [list $gate]
    } else {
      set leaf [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
      set net [odb::dbNet_create $block [$gate getName]_clone_${index}_gclk]
      $net setSigType CLOCK
      [$leaf findITerm ENA] connect $enable
      [$leaf findITerm SE] connect $test_enable
      [$leaf findITerm GCLK] connect $net
      move_loads $group $net
      incr clone_count
    }
    lassign [centroid $group] x y
    place_at $leaf $x $y
    dict lappend leaves_by_region [region_of $x $y] [list [$leaf findITerm CLK] $x $y]
    if {$index > 0} {
      dict lappend gate_leaves $gate $leaf
    }
    incr index
  }
}

set free_by_region [dict create]
foreach member $free {
  dict lappend free_by_region [region_of [lindex $member 1] [lindex $member 2]] $member
}
set free_count 0
dict for {region members} $free_by_region {
  foreach group [split_group $members $free_registers $leaf_span] {
    set name clk_free_${region}_$free_count
    set inst [odb::dbInst_create $block $free_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    move_loads $group $net
    lassign [centroid $group] x y
    place_at $inst $x $y
    dict lappend leaves_by_region $region [list [$inst findITerm A] $x $y]
    incr free_count
  }
}
utl::info FLW 87 "leaf drivers: [llength $gates] clock gates with $clone_count clones, $free_count free buffers"

# Enables of cloned gates
# Every clone keeps its gate's enable net, which then reaches wherever the
# gate's registers were placed. The eight displacement slots span about
# 95 um, and the timing repair below made each of their enables a chain of
# up to 12 BUFx2, 385 ps of the 1,120 ps cycle on the release 1.2 worst path.
# Where a gate's leaf drivers span more than enable_span, its enable gets a
# fanout of its own instead: a root buffer beside the enable's driver, and a
# buffer among each group of up to enable_group leaf drivers.
set enable_root_master BUFx6f_ASAP7_75t_L
set enable_group_master BUFx3_ASAP7_75t_L
set enable_group 4
set enable_span 30.0
set enable_count 0
set enable_gates 0
dict for {gate leaves} $gate_leaves {
  set pins [lmap leaf $leaves {list [$leaf findITerm ENA] {*}[center_of $leaf]}]
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $enable_span} {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 72 "[$enable getName] has no driving cell, so its fanout is left to repair"
    continue
  }
  lassign [center_of [$driver getInst]] driver_x driver_y
  set name [$gate getName]_enable
  set root_net [make_buffer ${name}_root $enable_root_master $driver_x $driver_y $enable SIGNAL]
  incr enable_count
  set index 0
  foreach group [split_group $pins $enable_group $enable_span] {
    lassign [centroid $group] x y
    move_loads $group [make_buffer ${name}_$index $enable_group_master $x $y $root_net SIGNAL]
    incr index
    incr enable_count
  }
  incr enable_gates
}
utl::info FLW 67 "clock gate enables: $enable_count buffers on $enable_gates gates whose leaf drivers span over $enable_span um"

# Trunk
# The root buffer stands at the port in channel 0 and drives an M7 rise up
# the channel to the feed buffer at the band top, which sends the clock east
# on M6 towards the middle channel. No unbuffered span is longer than
# span_limit, which keeps a single-width M6 or M7 span with its loads inside
# the clock slew limit at SS_EOL: the rise up channel 0 (84 um, one load)
# then needs no repeater, and the spine to the middle (94 um) one. A 48 um
# limit added a repeater to the rise and 23 ps to every path. The loaded
# stages from the spine repeater down are BUFx24, which the slew repair of
# the earlier passes chose for most of them.
set trunk_master BUFx16f_ASAP7_75t_SL
set chain_master BUFx24_ASAP7_75t_SL
set span_limit 90.0
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set trunk_y [expr {$band_top + 1.5 * $row_height}]
set middle [expr {[llength $channel_centers] / 2}]
set middle_x [lindex $channel_centers $middle]

# Repeaters evenly along a straight span, returning the net at its far end
proc make_span {name input_net x0 y0 x1 y1} {
  global span_limit chain_master
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $span_limit)) - 1}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set net [make_buffer ${name}_$step $chain_master [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

set root_y [expr {$core_bottom + 0.5 * $row_height}]
set rise_net [make_buffer clk_trunk_root $trunk_master $root_x $root_y $clk_net]
set rise_net [make_span clk_trunk_rise $rise_net $root_x $root_y $root_x $trunk_y]
set spine_net [make_buffer clk_trunk_feed $trunk_master $root_x $trunk_y $rise_net]
set spine_net [make_span clk_trunk_spine $spine_net $root_x $trunk_y $middle_x $trunk_y]

# The spine's last stage drives three trunk buffers, and halfway along it
# read 48.7 ps at their inputs on the routed layout. Its repeater stands at
# 62% of the way, so that the loaded stage is the shorter one.
set spine_repeater [$block findInst clk_trunk_spine_1]
if {$spine_repeater ne "NULL" && [$block findInst clk_trunk_spine_2] eq "NULL"} {
  place_at $spine_repeater [expr {$root_x + 0.62 * ($middle_x - $root_x)}] $trunk_y
}

# Column feeds
# Every channel gets the same number of stages from the port to its ribs.
# The middle, west and east drivers stand at the middle channel, and the
# west and east ones span to channels 1 and 3. Channel 4's column drivers
# stand at channel 3 and span on to their own. Channel 0 takes its clock
# from a second spine repeater beside the first, through drivers that span
# back west, one for two column drivers (four on one span read 41.5 ps). On
# the first repeater they put its net at 42.8 ps after timing repair. A
# chain from the middle out to channel 0 put it a stage behind the rest
# (75 ps), and two buffers off the rise at the feed put it 55 ps ahead.
set column_feeds [dict create]
set west_net [make_buffer clk_trunk_west_0 $chain_master [expr {$middle_x - 2.0}] $trunk_y $spine_net]
set west_net [make_span clk_trunk_west_0_span $west_net $middle_x $trunk_y [lindex $channel_centers 1] $trunk_y]
set east_net [make_buffer clk_trunk_east_0 $chain_master [expr {$middle_x + 2.0}] $trunk_y $spine_net]
set east_net [make_span clk_trunk_east_0_span $east_net $middle_x $trunk_y [lindex $channel_centers 3] $trunk_y]
lassign [center_of $spine_repeater] repeater_x
set spine_west_net [make_buffer clk_trunk_spine_west $chain_master [expr {$repeater_x - 2.0}] $trunk_y \
  [[$spine_repeater findITerm A] getNet]]
dict set column_feeds 0 [list $spine_west_net [expr {$repeater_x - 2.0}]]
dict set column_feeds 1 [list $west_net [lindex $channel_centers 1]]
dict set column_feeds 2 [list [make_buffer clk_trunk_middle $chain_master $middle_x $trunk_y $spine_net] $middle_x]
dict set column_feeds 3 [list $east_net [lindex $channel_centers 3]]
dict set column_feeds 4 [list $east_net [lindex $channel_centers 3]]

# SRAM clock pins on the register tree
# Each macro gets a BUFx12f of its own beside its clock pin, so that the
# 25 fF pin loads no register tap. The two buffers of a channel hang on a
# tap of their own on the channel's first south rib. Their stage drives one
# pin where a clock gate drives 12 registers, so the macros are clocked a
# little ahead of the registers around them, which pays part of the 50 ps
# hold time of their inputs and keeps them inside the skew limit.
set macro_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_buffers [dict create]
set index 0
foreach pin $macro_clock_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [odb::dbInst_create $block $macro_master clk_macro_$index]
  set net [odb::dbNet_create $block clk_macro_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set toward_channel [expr {[$macro getOrient] eq "MY" ? 1.5 : -1.5}]
  set x [expr {$x + $toward_channel}]
  set y [expr {$y - 0.5}]
  place_at $buffer $x $y
  dict lappend macro_buffers [expr {[lsearch -exact $band $macro] / 2}] [list [$buffer findITerm A] $x $y]
  incr index
}

# Columns, ribs and taps
# The leaf drivers of a region are grouped by place into taps of at most
# leaves_per_tap, each tap at the centre of its group, and the taps into
# ribs of at most taps_per_rib. Rib drivers stand side by side over the
# channel at the band top, and a channel's ribs hang on column drivers of at
# most ribs_per_column. A tap among its leaf drivers keeps its net short,
# about 26 fF with eight ICGx5 inputs. The ribs that run 60 um up channel 0
# read 52 ps with four taps and 47 ps with three, and 39 ps with two.
set tap_master BUFx16f_ASAP7_75t_SL
set rib_master BUFx24_ASAP7_75t_SL
set leaves_per_tap 8
set taps_per_rib 2
set ribs_per_column 5
set rib_span 30.0
set root_input [[$block findInst clk_trunk_root] findITerm A]
set index 0
foreach center $channel_centers {
  set ribs {}
  foreach side {south north} {
    set region ${side}_$index
    set leaves {}
    if {[dict exists $leaves_by_region $region]} {
      set leaves [dict get $leaves_by_region $region]
    }
    set taps {}
    if {[llength $leaves] > 0} {
      foreach group [split_group $leaves $leaves_per_tap] {
        lappend taps [list $group {*}[centroid $group]]
      }
    }
    set rib_groups {}
    if {[llength $taps] > 0} {
      set rib_groups [split_group $taps $taps_per_rib $rib_span]
    }
    if {$side eq "south" && [dict exists $macro_buffers $index]} {
      set macros [dict get $macro_buffers $index]
      set macro_tap [list $macros {*}[centroid $macros] macro]
      if {[llength $rib_groups] == 0} {
        set rib_groups [list [list $macro_tap]]
      } else {
        lset rib_groups 0 end+1 $macro_tap
      }
    }
    set rib_y [expr {$side eq "south" ? $band_top - 1.5 * $row_height : $trunk_y + 2 * $row_height}]
    set rib_index 0
    foreach rib_group $rib_groups {
      lappend ribs [list $region $rib_index $rib_y $rib_group]
      incr rib_index
    }
  }

  lassign [dict get $column_feeds $index] feed_net feed_x
  set column_count [expr {([llength $ribs] + $ribs_per_column - 1) / $ribs_per_column}]
  set tap_total 0
  for {set column 0} {$column < $column_count} {incr column} {
    if {$index == 0} {
      if {$column % 2 == 0} {
        set west_net [make_buffer clk_trunk_west_1_[expr {$column / 2}] $chain_master $feed_x $trunk_y $feed_net]
      }
      set column_net [make_buffer clk_trunk_column_${index}_$column $chain_master $center $trunk_y $west_net]
    } else {
      set column_net [make_buffer clk_trunk_column_${index}_$column $chain_master $feed_x $trunk_y $feed_net]
    }
    if {$index != 0 && $feed_x != $center} {
      set column_net [make_span clk_trunk_column_${index}_${column}_span $column_net $feed_x $trunk_y $center $trunk_y]
    }
    foreach rib [lrange $ribs [expr {$column * $ribs_per_column}] [expr {($column + 1) * $ribs_per_column - 1}]] {
      lassign $rib region rib_index rib_y rib_group
      set rib_net [make_buffer clk_trunk_rib_${region}_$rib_index $rib_master $center $rib_y $column_net]
      set tap_index 0
      foreach tap $rib_group {
        lassign $tap group x y kind
        set name clk_tap_${region}_${rib_index}_$tap_index
        if {$kind eq "macro"} {
          set name clk_tap_${region}_macro
        }
        set tap_net [make_buffer $name $tap_master $x $y $rib_net]
        move_loads $group $tap_net
        incr tap_index
        incr tap_total
      }
    }
  }
  utl::info FLW 65 [format "channel %d: %d column drivers, %d ribs, %d taps" \
    $index $column_count [llength $ribs] $tap_total]
  incr index
}
foreach iterm [$clk_net getITerms] {
  if {$iterm ne $root_input} {
    utl::error FLW 66 "[$iterm getName] is still on the clk port net"
  }
}

# Tree cells legalized and fixed
proc is_fixed_tree_cell {inst} {
  return [expr {[regexp {^clk_(trunk|tap|free|macro)_} [$inst getName]]
    || [string match ICG* [[$inst getMaster] getName]]}]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[is_fixed_tree_cell $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# Trunk pins clear for their access stacks
# The routing stage wires each trunk pin by a stack of vias up to M6 within
# pin access (flow/trunk_wiring.tcl). A stack needs, within 0.091 um of the
# pin, an access place (flow/trunk_procs.tcl): an M5 track clear of the
# supply straps, which cover 60% of M5 over the rows, and of the other
# stacks, from the pin up to an M6 track, and there an M6 piece clear of the
# supply pads on M6 (the rail stacks where the M5 straps meet the M8 straps)
# and of the other stacks' landings. A tree cell with a pin that has no such
# place moves along its row by the fewest sites that give every one of its
# trunk pins one, and the other cells are legalized around it. The first
# attempt moved only the buffer inputs that lay under an M5 strap (81 on the
# release 1.2 placement, runs/trunk_access.rst); on the release 1.3 tree
# stage's database this step moves 112 cells. It runs with TRUNK_FIRST=1.
if {$trunk_first} {
  source $flow_dir/trunk_procs.tcl
  set ::access_rules [access_rules]
  utl::info FLW 167 "[load_supply_shapes] supply shapes on M5 and M6"
}

proc trunk_pins_of {inst} {
  set pins {}
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[[[$inst findITerm CLK] getNet] getSigType] eq "CLOCK" && [regexp {^clk_} [[[$inst findITerm CLK] getNet] getName]]} {
      lappend pins [$inst findITerm CLK]
    }
    return $pins
  }
  lappend pins [$inst findITerm A]
  if {[regexp {^clk_(trunk|tap|delay)_} [$inst getName]]} {
    lappend pins [$inst findITerm Y]
  }
  return $pins
}

# A cell inside the rows of its own height
proc check_in_row {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      return 1
    }
  }
  return 0
}

# The pins of a cell that have no access place, trying their ports in the
# store named and keeping them there when every pin has one.
proc blocked_pins {inst store} {
  set margin [pin_access_margin]
  set rules $::access_rules
  set blocked {}
  set ports {}
  foreach iterm [trunk_pins_of $inst] {
    set place [find_access_place [$iterm getBBox] [dict get $rules reach_x] [dict get $rules reach_y] $store]
    if {$place eq ""} {
      lappend blocked [[$iterm getMTerm] getName]
    } else {
      lappend ports $place
    }
  }
  if {[llength $blocked] == 0} {
    foreach place $ports {
      take_access_place $place $store
    }
  }
  return $blocked
}

proc clear_trunk_pins {} {
  set block [ord::get_db_block]
  set ::tree_ports [dict create]
  set ::tree_ports_columns [dict create]
  set fixed [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    if {[llength [trunk_pins_of $inst]] > 0 && [is_fixed_tree_cell $inst]} {
      lappend cells $inst
    }
  }
  set moved 0
  set stuck {}
  foreach inst $cells {
    if {[llength [blocked_pins $inst ::tree_ports]] == 0} {
      continue
    }
    set box [$inst getBBox]
    set width [$box getDX]
    lassign [$inst getLocation] x y
    set site [[[$inst getMaster] getSite] getWidth]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set done 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set left [expr {$x + $step * $site}]
      set clash 0
      foreach entry [dict get $fixed [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other ne $inst && $x0 < $left + $width && $x1 > $left} {
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      $inst setLocation $left $y
      if {[check_in_row $inst] && [llength [blocked_pins $inst ::tree_ports]] == 0} {
        set done 1
        break
      }
    }
    if {$done} {
      incr moved
      # Its row entry follows it
      set entries {}
      foreach entry [dict get $fixed [$box yMin]] {
        if {[lindex $entry 2] eq $inst} {
          set new_box [$inst getBBox]
          set entry [list [$new_box xMin] [$new_box xMax] $inst]
        }
        lappend entries $entry
      }
      dict set fixed [$box yMin] $entries
    } else {
      $inst setLocation $x $y
      lappend stuck "[$inst getName] ([join [blocked_pins $inst ::tree_ports] {, }])"
    }
    $inst setPlacementStatus $status
  }
  utl::info FLW 168 "[llength $cells] tree cells with trunk pins: $moved moved along their rows to give each trunk pin an access place"
  foreach cell $stuck {
    utl::warn FLW 169 "tree cell without an access place for its trunk pin within 12 sites: $cell"
  }
  return $moved
}

if {$trunk_first && [clear_trunk_pins] > 0} {
  detailed_placement
}

# pclk tree
# pclk has no trunk and gets a plain tree from its port. Its gates keep
# the ICGx4 of the earlier passes.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

# The builder leaves a gated branch without a tree unless its net is listed.
set pclk_nets [list [[$block findBTerm pclk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend pclk_nets $gated
    }
  }
}
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [join [lmap net $pclk_nets {$net getName}]] \
  -buf_list $leaf_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none

# Tree walk
proc is_tree_cell {inst} {
  return [regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set output [output_of $inst]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# Nets of the tree below a net, that net first
proc tree_nets_below {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

proc sinks_below {net} {
  set sinks {}
  foreach tree_net [tree_nets_below $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [center_of [$iterm getInst]]
}

# Late arrival of the rising clock edge at a pin, in one corner
proc late_arrival {iterm scene} {
  with_output_to_variable text "report_arrival -scene $scene [pin_name $iterm]"
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 70 "no clock arrival at [pin_name $iterm] in $scene"
  }
  return $late
}

proc early_arrival {iterm scene} {
  with_output_to_variable text "report_arrival -scene $scene [pin_name $iterm]"
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
    utl::error FLW 71 "no clock arrival at [pin_name $iterm] in $scene"
  }
  return $early
}

proc worst_slew {iterm scene} {
  with_output_to_variable text "report_slews -scenes $scene [pin_name $iterm]"
  set worst 0.0
  foreach {all value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [worst_slew $iterm SS_EOL])}]
  }
  return $worst
}

# Propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file

# Trunk rule
# Trunk, rib, tap and delay-chain nets get a rule of the default widths and
# spacings, because the global router holds a non-leaf clock net to its
# clock layers only when the net has a non-default rule: without one, branch
# nets took 57 guide boxes on M2 to M5 away from any pin. The wires stay at
# single width. A 0.16 um rule was tried and routed, but the extraction reads
# such a wire at the single-width resistance (84 um of wide M7 came out at
# 1,050 ohm, 12.5 ohm/um), so it only made the estimate optimistic. Every
# net from the port to the leaf drivers' inputs is driven by a trunk, rib or
# tap buffer and gets the rule. Only the leaf nets route on any signal layer.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend widths [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
    lappend spacings [$layer getName] [ord::dbu_to_microns [$layer getSpacing]]
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

proc assign_trunk_rules {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|tap|delay)_} [$inst getName]]} {
      set net [output_net $inst]
      if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
      }
    }
  }
}

# Legalizing
# Tree cells are FIRM, so they are legalized with the rest and fixed again.
proc legalize {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [is_fixed_tree_cell $inst]} {
      $inst setPlacementStatus PLACED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
  }
}

# Clock timing on global routes
# The tree is judged on global-route parasitics, with the same layer
# settings as the routing stage, because the estimate's M5 wire overstates
# the trunk on M6 and M7. Each change is routed afresh: incremental routing
# of new clock cells left stale parasitics on the trunk (a 40 ps tap input
# read 107 ps) and stopped the repair that followed with EST-0104.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5

proc update_routes {} {
  assign_trunk_rules
  legalize
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}
update_routes

# Clock slew check
# The tree is sized for slew_target at global route and nothing is repaired
# here. The target leaves about 10% for the extracted layout, which read
# 50.3 ps at a pin that global routes put at 45.8 ps.
set slew_target 38.0
set roots [list $clk_net [[$block findBTerm pclk] getNet]]
proc report_clock_slews {label} {
  global roots slew_target
  set over {}
  foreach root $roots {
    foreach net [tree_nets_below $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set slew [net_slew $net]
      if {$slew > $slew_target} {
        lappend over [list [format "%s (%s) %.1f ps" [[$driver getInst] getName] \
          [[[$driver getInst] getMaster] getName] $slew] $slew]
      }
    }
  }
  utl::info FLW 68 "clock nets over $slew_target ps $label: [llength $over]"
  foreach line [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    utl::warn FLW 69 "clock net over $slew_target ps $label: [lindex $line 0]"
  }
}

# Tree report
# Insertion and skew count every sink of clk, macro clock pins included,
# from the late arrivals of the rising edge in each corner. The transition is
# the worst at any pin of either tree.
proc report_clock_tree {label} {
  global clk_net block
  set sinks [sinks_below $clk_net]
  set pins {}
  foreach root [list $clk_net [[$block findBTerm pclk] getNet]] {
    foreach net [tree_nets_below $root] {
      foreach iterm [$net getITerms] {
        lappend pins $iterm
      }
    }
  }
  set lines {}
  foreach scene {SS_EOL FF} {
    set late [lmap sink $sinks {late_arrival $sink $scene}]
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {early_arrival $sink $scene}]]
    set latest [tcl::mathfunc::max {*}$late]
    set first [tcl::mathfunc::min {*}$late]
    set slews [lmap pin $pins {worst_slew $pin $scene}]
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach slew $slews pin $pins {
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [pin_name $pin]
      }
      if {$slew > 45.0} {
        incr over
      }
    }
    lappend lines [format "%-7s insertion %.1f ps  skew %.1f ps  earliest early %.1f ps  worst transition %.1f ps at %s (%d pins over 45 ps)" \
      $scene $latest [expr {$latest - $first}] $earliest $worst $worst_pin $over]
  }
  utl::info FLW 73 "clock tree $label: [llength $sinks] clk sinks, [llength $pins] tree pins"
  foreach line $lines {
    utl::info FLW 74 $line
  }
  return $lines
}

# Tree placed
set tree_lines [report_clock_tree "before repair"]
report_clock_slews "before repair"
write_db $build_dir/4_cts_tree.odb

# Scan chains by leaf driver
source $flow_dir/scan_reorder.tcl

# Timing repair
# Both corners are loaded: setup is repaired at SS_EOL and hold at SS_EOL
# and FF, on placement parasitics. The estimate also clears the estimator
# after the script's own edits, which a repair on global-route parasitics
# stopped at (EST-0104), and a hold repair on global routes made no progress
# in 12 minutes with some 10,000 endpoints to mend. Routing repairs again on
# global routes. Clock wires are estimated here on M6, where the trunk
# runs: with the common M5 figure the tree read 100 ps of skew that the
# global routes do not show, and the hold repair ran out of buffers on it.
# The scan shift paths, a
# flop's output straight into the next scan input, need a hold buffer each
# wherever the skew between the two is against them: some 10,000 endpoints at
# a 15 ps margin, which reached the 20% buffer cap. A 5 ps margin on top of
# the SDC's 10 ps uncertainty, with the cap raised to 30%, is what this stage
# uses. Hold is judged on the extracted layout.
set hold_margin 5
set_wire_rc -clock -layer M6
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_flow_hold -hold_margin $hold_margin -max_buffer_percent 30
legalize
# Legalizing around the repair's buffers can move a tree cell: each trunk
# pin is given its access place again.
if {$trunk_first && [clear_trunk_pins] > 0} {
  detailed_placement
}
check_placement -verbose
update_routes
# Tree after repair
# Hold buffers crowd the rows. The tree cells are fixed, so legalizing moves
# only the rest, and the slew check shows what that did to the clock nets.
report_clock_slews "after repair"

# Reports
proc slack_summary {stage} {
  set lines {}
  foreach scene {SS_EOL FF} {
    set handle [sta::find_scene $scene]
    lappend lines [format "%-7s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps  TNS %.1f ps" $scene \
      [expr {1e12 * min(0.0, [sta::worst_slack_scene $handle max])}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
      [expr {1e12 * min(0.0, [sta::worst_slack_scene $handle min])}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
  }
  foreach line $lines {
    utl::info FLW 76 "$stage: $line"
  }
  return $lines
}

set summary [concat [report_clock_tree "after repair"] [slack_summary "after repair"]]
set report $build_dir/4_cts.rpt
set channel [open $report w]
puts $channel "Clock tree and timing after the tree, on global-route parasitics\n"
puts $channel "Before repair"
puts $channel [join $tree_lines "\n"]
puts $channel "\nAfter repair"
puts $channel [join $summary "\n"]
close $channel
report_checks -scenes SS_EOL -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes SS_EOL -path_delay min -format full_clock_expanded -digits 1 >> $report
report_checks -scenes FF -path_delay min -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report

write_db $build_dir/4_cts.odb
