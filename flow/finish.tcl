# Fill, final checks, final views, GDS and layout picture

set finish_script [file normalize [info script]]
source [file join [file dirname $finish_script] common.tcl]

set source_odb $build_dir/5_route.odb
if {[info exists ::env(GCT_FINISH_FROM)]} {
  set source_odb $::env(GCT_FINISH_FROM)
}
load_checkpoint $source_odb
set final_name 6_final
if {[info exists ::env(GCT_FINISH_NAME)]} {
  set final_name $::env(GCT_FINISH_NAME)
}

set ::scan_control_free 1
set ::clock_tree_built 1
set sdc_file $root_dir/constraints/gemlik_ct_func.sdc
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slew on the extracted layout
# The global routes' estimate puts a net's capacitance up to a third under
# the extraction's (per-net spread in flow/rc_calibration.tcl), so a few nets
# that the routing stage repaired to 20% under the limit can still come out
# over it. Their drivers move to SLVT in place, which leaves every wire as
# routed (flow/slew_vt.tcl). OpenRCX rewrites the wires in the database as it
# extracts (saved so, a trial layout read 79,623 router DRC markers), so the
# swaps are found in a session of their own on the routed database and
# applied here, before the fill, so that the fillers beside the swapped cells
# take the SLVT flavor.
if {[info exists ::env(GCT_SLEW_SWAPS)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${final_name}_slew.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/${final_name}_slew.spef
  }
  source $flow_dir/slew_vt.tcl
  set channel [open $::env(GCT_SLEW_SWAPS) w]
  foreach swap $::slew_vt_swaps {
    puts $channel $swap
  }
  close $channel
  exit
}
set swap_file $build_dir/${final_name}_slew_swaps.txt
file delete $swap_file
set ::env(GCT_SLEW_SWAPS) $swap_file
set ::env(GCT_FINISH_FROM) $source_odb
set ::env(GCT_FINISH_NAME) $final_name
if {[catch {exec [info nameofexecutable] -no_splash -threads $thread_count -exit $finish_script \
    >@ stdout 2>@ stderr} message]} {
  utl::error FLW 95 "slew session failed: $message"
}
unset ::env(GCT_SLEW_SWAPS)
if {![file exists $swap_file]} {
  utl::error FLW 96 "slew session wrote no $swap_file"
}
set channel [open $swap_file]
set swaps [split [string trim [read $channel]] "\n"]
close $channel
foreach swap $swaps {
  if {$swap eq ""} {
    continue
  }
  lassign $swap name master
  set inst [$block findInst $name]
  set new_master [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 97 "cannot apply slew swap '$swap'"
  }
  $inst swapMaster $new_master
}
utl::info FLW 98 "[llength [lsearch -all -not $swaps {}]] slew swaps applied from $swap_file"

# Fill
# Plain fillers only, in both flavors, since the placer fills beside SLVT
# cells with SLVT fillers. The decap cells carry M1 shapes, which can break
# spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Checks
check_placement -verbose -report_file_name $build_dir/${final_name}_placement.rpt
set antenna_nets [check_antennas -report_file $build_dir/${final_name}_antenna.rpt]
utl::info FLW 90 "antenna check: $antenna_nets nets in violation"

# Router DRC on the filled layout
# The router's own checker over the whole die. It can also mark false
# violations along the edges of its tiles, so a count above the routing
# stage's is read in the report before it is believed.
drt::check_drc -output_file $build_dir/${final_name}_drc.rpt
set channel [open $build_dir/${final_name}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
utl::info FLW 91 "router DRC: $violations markers, in ${final_name}_drc.rpt"

# Database, DEF and netlist
# The netlist leaves out the fillers, which carry no logic.
write_db $build_dir/${final_name}.odb
write_def $build_dir/${final_name}.def
write_verilog -remove_cells {FILLER*} $build_dir/${final_name}.v
write_sdc $build_dir/${final_name}.sdc

# Parasitics of the routed layout
# One set of extraction rules serves both corners. The database is saved
# above, since the extraction rewrites its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${final_name}.spef
read_spef -corner SS_EOL $build_dir/${final_name}.spef
read_spef -corner FF $build_dir/${final_name}.spef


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

set clk_net [[$block findBTerm clk] getNet]
set tree_lines [report_clock_tree "on the routed layout"]

# Timing on the routed layout
set timing_lines {}
foreach scene {SS_EOL FF} {
  set handle [sta::find_scene $scene]
  lappend timing_lines [format "%-7s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps  TNS %.1f ps" $scene \
    [expr {1e12 * min(0.0, [sta::worst_slack_scene $handle max])}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
    [expr {1e12 * min(0.0, [sta::worst_slack_scene $handle min])}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
}
foreach line $timing_lines {
  utl::info FLW 92 $line
}

# Clock layers
# Trunk nets run from the port through the trunk, the taps and the delay
# chains to the gate level. Every wire of theirs must lie on M6 or M7 unless
# it is pin access: a piece on a lower layer that comes within access_reach
# of a pin of its own net. The tree builder's non-leaf nets below the gate
# level are reported by layer for the record.
set access_reach [expr {round(1.0 * $dbu)}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] \
        || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      return 1
    }
  }
  return 0
}

# Lengths by layer, and pieces below M6 away from the net's pins
proc wire_layers {nets} {
  global access_reach path path_shape dbu
  set lengths [dict create]
  set strays {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        if {[[$shape getTechLayer] getRoutingLevel] >= 6} {
          continue
        }
        set access 0
        foreach pin $pins {
          if {[$shape xMin] <= [$pin xMax] + $access_reach && [$shape xMax] >= [$pin xMin] - $access_reach
              && [$shape yMin] <= [$pin yMax] + $access_reach && [$shape yMax] >= [$pin yMin] - $access_reach} {
            set access 1
            break
          }
        }
        if {!$access} {
          lappend strays [list [$net getName] $layer $length \
            [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        }
      }
    }
  }
  return [list $lengths $strays]
}

set trunk_nets [list [[$block findBTerm clk] getNet]]
set branch_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^clk_(trunk|tap|delay)_} [[$driver getInst] getName]]} {
    lappend trunk_nets $net
  } elseif {![is_leaf_net $net]} {
    lappend branch_nets $net
  }
}
lassign [wire_layers $trunk_nets] trunk_lengths trunk_strays
lassign [wire_layers $branch_nets] branch_lengths branch_strays
set stray_length 0.0
foreach stray $trunk_strays {
  set stray_length [expr {$stray_length + [lindex $stray 2]}]
}

set report $build_dir/${final_name}_clock_layers.rpt
set channel [open $report w]
puts $channel "Clock wiring by layer on the routed layout (um)\n"
puts $channel [format "%-6s %12s %12s" layer "trunk" "branch"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $channel [format "%-6s %12.2f %12.2f" $layer \
    [expr {[dict exists $trunk_lengths $layer] ? [dict get $trunk_lengths $layer] : 0.0}] \
    [expr {[dict exists $branch_lengths $layer] ? [dict get $branch_lengths $layer] : 0.0}]]
}
puts $channel [format "\n%d trunk nets: %d pieces, %.3f um, below M6 away from pin access" \
  [llength $trunk_nets] [llength $trunk_strays] $stray_length]
foreach stray $trunk_strays {
  puts $channel [format "  %s %s %.3f um at (%.3f, %.3f)" {*}$stray]
}
puts $channel [format "%d non-leaf nets of the tree builder: %d pieces below M6 away from pin access" \
  [llength $branch_nets] [llength $branch_strays]]
close $channel
set layer_line [format "clock layers: %d trunk nets, %d pieces (%.3f um) below M6 away from pin access; %d branch nets with %d such pieces" \
  [llength $trunk_nets] [llength $trunk_strays] $stray_length [llength $branch_nets] [llength $branch_strays]]
utl::info FLW 93 $layer_line

# Summary
set report $build_dir/${final_name}.rpt
set channel [open $report w]
puts $channel "Routed layout, extracted parasitics\n"
puts $channel [join $tree_lines "\n"]
puts $channel [join $timing_lines "\n"]
puts $channel $layer_line
puts $channel "router DRC markers: $violations"
puts $channel "antenna nets: $antenna_nets"
close $channel
report_checks -scenes SS_EOL -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes SS_EOL -path_delay min -format full_clock_expanded -digits 1 >> $report
report_checks -scenes FF -path_delay min -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report

# GDS and layout picture
# KLayout streams the DEF with the platform's technology file and layer map,
# read in place. The technology file names its LEFs relative to the DEF's
# folder, which loses every via of a DEF written elsewhere, so the script
# gives the reader the LEFs by their full paths instead. Cell layouts come
# from the library GDS. The SRAM has no layout in the kit and stays an empty
# cell, which sign-off reads as a black box.
set gds_script $build_dir/${final_name}_gds.py
set channel [open $gds_script w]
puts $channel {# Written by flow/finish.tcl: streams the final DEF to GDS and draws it
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))
final.write(gds_file)

# The picture shows the routing on M4 to M7 (GDS layers 40 to 70). The cell
# layers and M1 to M3 would cover the whole core in one colour.
view = pya.LayoutView()
view.load_layout(gds_file)
view.load_layer_props(layer_properties)
view.max_hier()
shown = {40, 50, 60, 70}
node = view.begin_layers()
while not node.at_end():
    node.current().visible = node.current().source_layer in shown
    node.next()
view.zoom_fit()
view.save_image(png_file, 1600, 1200)
}
close $channel

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r $gds_script \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd layer_properties=$platform_dir/KLayout/asap7.lyp \
  -rd lef_files=[join $lef_files] -rd gds_files=[join $gds_files] \
  -rd def_file=$build_dir/${final_name}.def -rd design=$design \
  -rd gds_file=$build_dir/${final_name}.gds -rd png_file=$build_dir/${final_name}.png >@ stdout 2>@ stderr
utl::info FLW 94 "GDS in ${final_name}.gds, picture in ${final_name}.png"
