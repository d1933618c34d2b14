# Floorplan: outline, macro band, pins, rows and taps

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/1_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Outline
# The outline is fixed at the frozen RTL. It was derived from that netlist
# after scan insertion, with cells and macros at 52% of the core as a 1.4:1
# rectangle: core area A = (cells + macros) / 0.52, height = sqrt(A / 1.4)
# rounded to whole rows, width = A / height rounded to whole sites. Taps come
# later and are left out of the figure. At FIFO_DEPTH 8 the netlist has
# 6,331.8 um2 of cells after the swap and ten macros of 16.72 x 84 um
# (14,044.8 um2), so A = 20,376.6 / 0.52 = 39,186 um2. That gives 620 rows
# (167.40 um) and 4,335 sites (234.09 um), 52.00% and 1.398:1. The outline
# stays as it is for a later, reasoned RTL change, and the netlist read in
# must fill it to within 0.1 point of 52%, which stops a changed RTL from
# drifting the utilization silently. The bridge's zero read data on pslverr
# added 3.0 um2 (52.01%), enough to round the derived width up by one site.
set row_count 620
set site_count 4335
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]

set utilization 0.52
set aspect_ratio 1.4
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set derived_sites [expr {round($core_area / ($derived_rows * $row_height) / $site_width)}]
utl::info FLW 20 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.2f%%, %.3f:1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start_utilization - 100.0 * $utilization) > 0.1} {
  utl::error FLW 21 [format "the netlist fills the frozen outline to %.2f%%, more than 0.1 point from 52%%\
    (it derives %d rows and %d sites, the outline has %d and %d)" \
    $start_utilization $derived_rows $derived_sites $row_count $site_count]
}

# The margin between die and core is eight rows, which is also whole sites
# and puts the band's M4 pins on track.
set margin [expr {8 * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macro band
# All ten macros stand along the south edge in five face-to-face pairs. The
# left macro of a pair is mirrored about the y axis so that both pin edges
# face the channel between them, and neighbouring pairs stand back to back.
# Table macros are numbered 4 * way + bank by their generate indices, and the
# counter pair goes to the east end.
#
# The macro's read-data pins take the lower 37 um of its pin edge and the
# clock, address and enables the upper 6 um. MY and R0 keep the clock and
# address pins next to the logic above and the trunk along the top of the
# band. R180 and MX would turn the read data up instead. At the trial
# placement of the first synthesis, MY and R0 gave 94 ps of setup slack at
# SS_EOL and R180 and MX 86 ps, so the band keeps MY and R0.
set pair_orients [list MY R0]

proc natural_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %06d $number]
  }
  return "$key $name"
}

proc natural_sort {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [natural_key [$inst getName]] $inst]
  }
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

set table_macros {}
set counter_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    utl::error FLW 21 "unexpected macro [$inst getName] ([[$inst getMaster] getName])"
  }
  if {[regexp {counter} [$inst getName]]} {
    lappend counter_macros $inst
  } else {
    lappend table_macros $inst
  }
}
if {[llength $table_macros] != 8 || [llength $counter_macros] != 2} {
  utl::error FLW 22 "expected 8 table and 2 counter macros, found\
    [llength $table_macros] and [llength $counter_macros]"
}
set band [concat [natural_sort $table_macros] [natural_sort $counter_macros]]

set macro_master [[lindex $band 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel_width [expr {($core_width - 10 * $macro_width) / 5}]
if {$channel_width < 10.0} {
  utl::error FLW 23 [format "channel %.2f um is under 10 um, the band does not fit" $channel_width]
}
utl::info FLW 24 [format "channel width (W - 167.2) / 5 = %.3f um" $channel_width]

set pair_pitch [expr {2 * $macro_width + $channel_width}]
for {set pair 0} {$pair < 5} {incr pair} {
  set left [lindex $band [expr {2 * $pair}]]
  set right [lindex $band [expr {2 * $pair + 1}]]
  set left_x [expr {$core_left + $pair * $pair_pitch}]
  set right_x [expr {$left_x + $macro_width + $channel_width}]
  # place_macro moves y onto the M4 tracks that the pins use
  place_macro -macro_name [$left getName] -location [list $left_x $core_bottom] \
    -orientation [lindex $pair_orients 0]
  place_macro -macro_name [$right getName] -location [list $right_x $core_bottom] \
    -orientation [lindex $pair_orients 1]
  utl::info FLW 25 [format "pair %d: %s %s at %.3f, %s %s at %.3f" $pair \
    [$left getName] [lindex $pair_orients 0] $left_x [$right getName] [lindex $pair_orients 1] $right_x]
}

# Rows, keep-outs and taps
# A 1.08 um keep-out (four rows, 20 sites) around the macros leaves the
# router room to reach the M4 pins. tapcell cuts the rows with it and caps
# each row with the tap cell. Its minimum row width is one site so that no
# channel row is dropped. Every row is then walked, and a tap placed wherever
# a site would lie more than tap_reach from one, since the stock command may
# leave short rows bare. The kit rule is 30 um along each well, and a tap
# serves both wells of its own row.
set halo 1.08
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_reach 25.0
tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $site_width

set tap_width [$tap_master getWidth]
set site_dbu [$site getWidth]
set reach_dbu [expr {round($tap_reach * $dbu)}]
set added 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  set row_taps [lsort -integer $row_taps]
  # Walk the row west to east; covered is the first site not yet in reach.
  set covered [$box xMin]
  set index 0
  while {$covered < [$box xMax]} {
    set next [lindex $row_taps $index]
    if {$next ne "" && $next - $reach_dbu <= $covered} {
      set covered [expr {$next + $tap_width + $reach_dbu}]
      incr index
      continue
    }
    set x [expr {min($covered + $reach_dbu, [$box xMax] - $tap_width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
    set tap [odb::dbInst_create $block $tap_master TAP_SCRIPT_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIXED
    incr added
    set covered [expr {$x + $tap_width + $reach_dbu}]
  }
}
utl::info FLW 26 "$added taps placed by script in rows that tapcell left short"

# Pins
# Each port goes to its edge by name. The ingress lanes use the west edge
# above the band, lane 0 in the upper half, and the alarm port the east edge
# above the band. The scan group sits on the north edge west of the APB group,
# which is at the north middle. clk and rst_n come in from the south at the
# southwest corner, on M7 over channel 0, so that the root reaches the band
# trunk without crossing a macro.
set band_top [expr {$core_bottom + $macro_height + $halo}]
set west_split [expr {($band_top + $core_top) / 2}]
set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^in0_} { dict lappend pin_groups lane0 $name }
    {^in1_} { dict lappend pin_groups lane1 $name }
    {^alarm_} { dict lappend pin_groups alarm $name }
    {^(pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)} {
      dict lappend pin_groups apb $name
    }
    {^(scan_|test_mode)} { dict lappend pin_groups scan $name }
    {^(clk|rst_n)$} { dict lappend pin_groups root $name }
    default { utl::error FLW 27 "port $name has no edge in the floorplan" }
  }
}
foreach group {lane0 lane1 alarm apb scan root} {
  if {![dict exists $pin_groups $group]} {
    utl::error FLW 28 "no ports found for the $group group"
  }
}

proc port_order {names} {
  set keyed {}
  foreach name $names {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $name -> base bit
    if {$bit eq ""} {
      set bit -1
    }
    lappend keyed [list $base $bit $name]
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set north_scan [list [expr {0.20 * $die_right}] [expr {0.33 * $die_right}]]
set north_apb [list [expr {0.36 * $die_right}] [expr {0.74 * $die_right}]]
set_io_pin_constraint -group -order -pin_names [port_order [dict get $pin_groups lane0]] \
  -region [format "left:%.3f-%.3f" $west_split [expr {$core_top - 1.0}]]
set_io_pin_constraint -group -order -pin_names [port_order [dict get $pin_groups lane1]] \
  -region [format "left:%.3f-%.3f" [expr {$band_top + 1.0}] $west_split]
set_io_pin_constraint -group -order -pin_names [port_order [dict get $pin_groups alarm]] \
  -region [format "right:%.3f-%.3f" [expr {$band_top + 1.0}] [expr {$core_top - 1.0}]]
set_io_pin_constraint -group -order -pin_names [port_order [dict get $pin_groups scan]] \
  -region [format "top:%.3f-%.3f" {*}$north_scan]
set_io_pin_constraint -group -order -pin_names [port_order [dict get $pin_groups apb]] \
  -region [format "top:%.3f-%.3f" {*}$north_apb]

set channel0_x [expr {$core_left + $macro_width + $channel_width / 2}]
set root_pitch 0.256
set root_index 0
foreach name [lsort [dict get $pin_groups root]] {
  set x [expr {$channel0_x + ($root_index - 0.5) * $root_pitch}]
  set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
  place_pin -pin_name $name -layer M7 -location [list $x 0] -pin_size {0.032 0.5} \
    -force_to_die_boundary
  incr root_index
}
place_pins -hor_layers M4 -ver_layers M5

write_db $build_dir/2_floorplan.odb
