# Clock tree: own trunk, leaf level by the tree builder, then timing repair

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

proc make_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $output_net setSigType CLOCK
  place_at $inst $x $y
  return $output_net
}

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so they are hung on the register tree afterwards.
set macro_clock_pins {}
foreach macro $band {
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne $clk_net} {
    utl::error FLW 64 "[$macro getName]/clk is not on the clk net"
  }
  $pin disconnect
  lappend macro_clock_pins $pin
}

# Clock gates
# The synthesized ICGx1 gives about 60 ps of output slew at SS_EOL with any
# tree below it, so every gate is sized up. The clock script is the only
# place where gates change.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Gate level
# Every clk register hangs below one cell of the gate level: its clock gate,
# or for the free registers a free buffer that stands in for one. Free
# registers are split by halving along the longer side until a group is no
# bigger than a typical gated branch, so that the branches get trees of
# about the same depth.
set free_master BUFx8_ASAP7_75t_SL
set group_limit 160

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

proc split_group {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

set gates_by_region [dict create]
set free_by_region [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  lassign [center_of $inst] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates_by_region [region_of $x $y] [list $iterm $x $y]
  } else {
    dict lappend free_by_region [region_of $x $y] [list $iterm $x $y]
  }
}

set free_nets {}
dict for {region members} $free_by_region {
  set index 0
  foreach group [split_group $members $group_limit] {
    set name clk_free_${region}_$index
    set inst [odb::dbInst_create $block [$db findMaster $free_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $member 1] / [llength $group]}]
      set y [expr {$y + [lindex $member 2] / [llength $group]}]
    }
    place_at $inst $x $y
    dict lappend gates_by_region $region [list [$inst findITerm A] $x $y]
    lappend free_nets $net
    incr index
  }
}

# Trunk
# The root buffer stands at the port in channel 0 and drives an M7 rise up
# the channel to the feed buffer at the band top, which sends the clock east
# on M6 to the middle channel. From there three chains run along the band
# top: the middle column's own driver, and a west and an east chain with a
# driver over each channel. Over every channel a rib driver sends the clock
# up an M7 rib into the logic and another down one into the channel, and the
# taps stand on the ribs, each at the mean height of the gate cells that it
# drives, at most gates_per_tap of them. No unbuffered span is longer than
# span_limit, which keeps a single-width M6 or M7 span with its loads inside
# the clock slew limit at SS_EOL: the rise up channel 0 (84 um, one load)
# then needs no repeater, and the spine to the middle (94 um, three loads)
# one. A 48 um limit added a repeater to the rise and 23 ps to every path.
set trunk_master BUFx16f_ASAP7_75t_SL
set gates_per_tap 6
set span_limit 90.0
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set trunk_y [expr {$band_top + 1.5 * $row_height}]
set middle [expr {[llength $channel_centers] / 2}]
set middle_x [lindex $channel_centers $middle]

# Repeaters evenly along a straight span, returning the net at its far end
proc make_span {name input_net x0 y0 x1 y1} {
  global span_limit trunk_master
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $span_limit)) - 1}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set net [make_buffer ${name}_$step $trunk_master [expr {$x0 + $fraction * ($x1 - $x0)}] \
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

# Column nets along the band top
set column_nets [dict create]
dict set column_nets $middle [make_buffer clk_trunk_middle $trunk_master $middle_x $trunk_y $spine_net]
foreach side {west east} direction {-1 1} {
  set net $spine_net
  set x $middle_x
  set level 0
  for {set index [expr {$middle + $direction}]} {$index >= 0 && $index < [llength $channel_centers]} \
      {incr index $direction} {
    set net [make_buffer clk_trunk_${side}_$level $trunk_master [expr {$x + 2.0 * $direction}] $trunk_y $net]
    set column_x [lindex $channel_centers $index]
    set net [make_span clk_trunk_${side}_${level}_span $net $x $trunk_y $column_x $trunk_y]
    dict set column_nets $index $net
    set x $column_x
    incr level
  }
}

# Ribs and taps
set root_input [[$block findInst clk_trunk_root] findITerm A]
set tap_nets {}
set index 0
foreach center $channel_centers {
  foreach side {south north} {
    set region ${side}_$index
    if {![dict exists $gates_by_region $region]} {
      continue
    }
    set rib_y [expr {$side eq "south" ? $band_top - 1.5 * $row_height : $trunk_y + 2 * $row_height}]
    set rib_net [make_buffer clk_trunk_rib_$region $trunk_master $center $rib_y [dict get $column_nets $index]]
    set gates [lsort -real -index 2 [dict get $gates_by_region $region]]
    set count [expr {([llength $gates] + $gates_per_tap - 1) / $gates_per_tap}]
    set size [expr {([llength $gates] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      set served [lrange $gates [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set y [expr {[tcl::mathop::+ {*}[lmap gate $served {lindex $gate 2}]] / [llength $served]}]
      set tap_net [make_buffer clk_tap_${region}_$part $trunk_master $center $y $rib_net]
      foreach gate $served {
        [lindex $gate 0] disconnect
        [lindex $gate 0] connect $tap_net
      }
      lappend tap_nets $tap_net
      utl::info FLW 65 [format "tap %s_%d at (%.2f, %.2f) um drives %d gate cells" \
        $region $part $center $y [llength $served]]
    }
  }
  incr index
}
foreach iterm [$clk_net getITerms] {
  if {$iterm ne $root_input} {
    utl::error FLW 66 "[$iterm getName] is still on the clk port net"
  }
}

# Trunk legalized and fixed
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap|free)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Leaf level
# Every free net and every clock gate output is listed, because the builder
# leaves an unlisted gated branch without a tree. pclk has no trunk and gets
# a plain tree from its port.
set tree_nets $free_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets $gated
    }
  }
}
lappend tree_nets [[$block findBTerm pclk] getNet]
# The trees are built of SLVT buffers: with LVT ones the tree read 377 ps of
# insertion at global route, over the 350 ps limit.
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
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

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own on the output of the free buffer whose
# branch holds the leaf nearest to its clock pin, so that its 25 fF pin
# loads no leaf. The macro is then clocked about two stages ahead of the
# registers of that branch, which pays most of the 50 ps hold time of its
# inputs and stays inside the skew limit. Only free branches qualify, since
# a macro behind a clock gate would lose its clock whenever the gate is off.
set macro_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaves {}
set pending [list $clk_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] \
        && $driver ne "NULL" && [lsearch -exact $leaves [$driver getInst]] < 0} {
      lappend leaves [$driver getInst]
    }
  }
}
set index 0
foreach pin $macro_clock_pins {
  lassign [pin_center $pin] x y
  set nearest ""
  set nearest_distance 1e9
  foreach leaf $leaves {
    lassign [center_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set branch [output_net $nearest]
  while {![string match clk_free_* [[[$branch getFirstOutput] getInst] getName]]} {
    set branch [[[[$branch getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_master clk_macro_$index]
  set net [odb::dbNet_create $block clk_macro_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set toward_channel [expr {[[$pin getInst] getOrient] eq "MY" ? 1.5 : -1.5}]
  place_at $buffer [expr {$x + $toward_channel}] [expr {$y - 0.5}]
  utl::info FLW 67 [format "%s/clk hangs on %s, its nearest leaf %.1f um away" \
    [[$pin getInst] getName] [$branch getName] $nearest_distance]
  incr index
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
# 1,050 ohm, 12.5 ohm/um), so it only made the estimate optimistic. The trees
# below the gate level are the tree builder's leaf level and route on any
# signal layer. Holding those to M6 and M7 as well crowded the two layers:
# the trunk was routed round the crowd to 87 ps of slew and insertion rose
# from 301 to 371 ps at global route.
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
# Trunk cells are FIRM and may have grown in the slew repair, so they are
# legalized with the rest and fixed again.
proc legalize {} {
  set trunk {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^clk_(trunk|tap|free)_} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend trunk $inst
    }
  }
  detailed_placement
  foreach inst $trunk {
    $inst setPlacementStatus FIRM
  }
}

# Clock timing on global routes
# The tree is sized and balanced on global-route parasitics, with the same
# layer settings as the routing stage, because the estimate's M5 wire
# overstates the trunk on M6 and M7. Each round of changes is routed
# afresh: incremental routing of the new clock cells left stale parasitics
# on the trunk (a 40 ps tap input read 107 ps) and stopped the repair that
# followed with EST-0104.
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

# Clock slew repair
# The tree builder sizes for the Liberty limit rather than the 45 ps clock
# limit. A tree buffer whose net shows more than slew_target at any pin moves
# one step up the ladder a pass, or two when it is over by a quarter. At the
# top of the ladder its loads are split in two and the second half gets a
# copy of the buffer, or a net with a single load gets a repeater halfway.
# Trunk buffers are only sized, and a tap's copy stands beside it on the
# trunk with the same wide rule. The target leaves room for the difference between
# global routes and the extracted layout.
set slew_target 40.0
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

proc split_loads {inst} {
  global block db
  set net [output_net $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_center $iterm]]
    }
  }
  set halves [split_group $loads [expr {([llength $loads] + 1) / 2}]]
  global copy_count
  set name clk_copy_$copy_count
  if {[string match clk_tap_* [$inst getName]]} {
    set name [$inst getName]_copy$copy_count
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  incr copy_count
  if {[$inst getPlacementStatus] eq "FIRM"} {
    assign_ndr -ndr clock_trunk -net [$copy_net getName]
  }
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0.0
  set y 0.0
  set moved [lindex $halves 1]
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
    set x [expr {$x + [lindex $load 1] / [llength $moved]}]
    set y [expr {$y + [lindex $load 2] / [llength $moved]}]
  }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lassign [center_of $inst] x y
    place_at $copy $x $y
    $copy setPlacementStatus FIRM
  } else {
    place_at $copy $x $y
  }
}

# A long net with a single load gets a repeater halfway along
proc add_repeater {inst} {
  global block copy_count
  set net [output_net $inst]
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  lassign [center_of $inst] x0 y0
  lassign [pin_center $load] x1 y1
  set repeater [odb::dbInst_create $block [$inst getMaster] clk_repeater_$copy_count]
  set repeater_net [odb::dbNet_create $block clk_repeater_${copy_count}_net]
  $repeater_net setSigType CLOCK
  incr copy_count
  [$repeater findITerm A] connect $net
  $load disconnect
  $load connect $repeater_net
  [$repeater findITerm Y] connect $repeater_net
  place_at $repeater [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

set roots [list $clk_net [[$block findBTerm pclk] getNet]]
set copy_count 0
proc repair_clock_slew {label} {
  global roots buffer_ladder slew_target db
  for {set pass 1} {$pass <= 12} {incr pass} {
    set sized 0
    set split 0
    set stuck {}
    foreach root $roots {
      foreach net [tree_nets_below $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        set slew [net_slew $net]
        if {$slew <= $slew_target} {
          continue
        }
        # Clock gates are not sized here: ICGx5 put 28 ps more delay on
        # its branch than ICGx4 and made it the latest of the tree.
        set ladder $buffer_ladder
        set step [lsearch $ladder [[$inst getMaster] getName]]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          set jump [expr {$slew > 1.25 * $slew_target ? 2 : 1}]
          set step [expr {min($step + $jump, [llength $ladder] - 1)}]
          $inst swapMaster [$db findMaster [lindex $ladder $step]]
          incr sized
        } elseif {$step >= 0 && [llength [$net getITerms]] == 2
            && [$inst getPlacementStatus] ne "FIRM"} {
          add_repeater $inst
          incr split
        } elseif {$step >= 0 && [llength [$net getITerms]] > 2 \
            && ([$inst getPlacementStatus] ne "FIRM" || [string match clk_tap_* [$inst getName]])} {
          split_loads $inst
          incr split
        } else {
          lappend stuck [format "%s (%s) %.1f ps" [$inst getName] [[$inst getMaster] getName] $slew]
        }
      }
    }
    utl::info FLW 68 "clock slew $label, pass $pass: $sized buffers sized up, $split split"
    if {$sized + $split == 0} {
      break
    }
    update_routes
  }
  foreach line $stuck {
    utl::warn FLW 69 "clock net over $slew_target ps with no repair left: $line"
  }
}
repair_clock_slew "after the tree"

# Branch balancing
# The gate level cells sit one stage below the taps. Each branch below one of
# them is timed at SS_EOL, late, and a branch that ends early gets delay
# buffers ahead of its gate cell until it lies within about one fine step of
# the latest branch. The first round adds only coarse buffers, and only
# where a branch is short by at least one and a half of them, because an
# estimate of 42 ps each overshot the latest branch by 14 ps. The delay that
# they add is measured, and the second round uses coarse and fine steps
# scaled by it. A third adds fine buffers only. Every round aims at the same
# target, so that an overshoot is not chased.
set coarse_master [$db findMaster BUFx4_ASAP7_75t_L]
set fine_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set coarse_step 42.0
set fine_step 22.0
set tap_nets {}
foreach inst [$block getInsts] {
  if {[string match clk_tap_* [$inst getName]]} {
    lappend tap_nets [output_net $inst]
  }
}

proc branch_latency {gate} {
  set latest 0.0
  foreach sink [sinks_below [output_net $gate]] {
    set latest [expr {max($latest, [late_arrival $sink SS_EOL])}]
  }
  return $latest
}

set delay_count 0
set first_round [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set gates {}
  foreach net $tap_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
        set gate [$iterm getInst]
        if {[llength [sinks_below [output_net $gate]]] > 0} {
          lappend gates [list $gate $iterm [branch_latency $gate]]
        }
      }
    }
  }
  set gates [lsort -real -decreasing -index 2 $gates]
  if {$round == 1} {
    set target [lindex $gates 0 2]
  }
  if {$round == 2} {
    set ratios {}
    dict for {name record} $first_round {
      lassign $record before count
      lappend ratios [expr {([branch_latency [$block findInst $name]] - $before) / ($count * $coarse_step)}]
    }
    if {[llength $ratios] > 0} {
      set ratio [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
      set coarse_step [expr {$coarse_step * $ratio}]
      set fine_step [expr {$fine_step * $ratio}]
    }
    utl::info FLW 77 [format "balancing steps measured: coarse %.1f ps, fine %.1f ps" $coarse_step $fine_step]
  }
  utl::info FLW 75 [format "latest branches: %s" [join [lmap gate [lrange $gates 0 2] {
    format "%s %.1f ps" [[lindex $gate 0] getName] [lindex $gate 2]}] ", "]]
  set inserted 0
  foreach gate $gates {
    lassign $gate inst input latency
    set deficit [expr {$target - $latency}]
    set chain {}
    if {$round == 1} {
      while {$deficit >= 1.5 * $coarse_step} {
        lappend chain $coarse_master
        set deficit [expr {$deficit - $coarse_step}]
      }
      if {[llength $chain] > 0} {
        dict set first_round [$inst getName] [list $latency [llength $chain]]
      }
    } else {
      while {$round == 2 && $deficit >= $coarse_step} {
        lappend chain $coarse_master
        set deficit [expr {$deficit - $coarse_step}]
      }
      if {$deficit >= 0.75 * $fine_step} {
        lappend chain $fine_master
      }
    }
    lassign [center_of $inst] x y
    foreach master $chain {
      set delay [odb::dbInst_create $block $master clk_delay_$delay_count]
      set net [odb::dbNet_create $block clk_delay_${delay_count}_net]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $net
      [$delay findITerm Y] connect $net
      place_at $delay $x $y
      set input [$delay findITerm A]
      incr delay_count
      incr inserted
    }
  }
  utl::info FLW 72 [format "balancing round %d: %d branches, latest %.1f ps, %d delay buffers added" \
    $round [llength $gates] $target $inserted]
  update_routes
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

# Slew after balancing
# The delay buffers move loads and change the routes of the tap nets, so
# the slew repair runs once more.
repair_clock_slew "after balancing"

# Tree placed
update_routes
set tree_lines [report_clock_tree "before repair"]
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
legalize
check_placement -verbose
update_routes

# Slew after repair
# Hold buffers crowd the rows, and legalizing them moved tree cells far
# enough to put 62 ps on a copy buffer's input, so the slew repair runs a
# third time.
repair_clock_slew "after repair"
check_placement -verbose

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
