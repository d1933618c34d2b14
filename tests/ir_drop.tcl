# Static IR drop per rail, fed where the chip's bumps meet the M9 straps

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {GCT_ODB GCT_CHECK_DIR} {
  if {![info exists ::env($name)]} {
    utl::error CHK 30 "$name is not set"
  }
}
set check_dir $::env(GCT_CHECK_DIR)
file mkdir $check_dir

set corner SS_EOL
set supply 0.63
set limit_pct 2.0
set macro_power 0.003

load_checkpoint $::env(GCT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M8 and M9 at 0.01 kilohm per um (0.4 ohm per square in PSM's report), the
# value signoff takes and a little above what common.tcl sets. The platform
# leaves them at zero, which stops PSM with PSM-0021.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Functional mode, scan held off
read_sdc $root_dir/constraints/gemlik_ct_func.sdc
if {[info exists ::env(GCT_SPEF)] && $::env(GCT_SPEF) ne ""} {
  if {![file exists $::env(GCT_SPEF)]} {
    utl::error CHK 31 "missing SPEF $::env(GCT_SPEF)"
  }
  read_spef -corner $corner $::env(GCT_SPEF)
  set parasitics "SPEF $::env(GCT_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Cell activity
# The workload's VCD or SAIF when given, else an activity of 0.1 at every
# input, propagated through the logic
if {[info exists ::env(GCT_ACTIVITY)] && $::env(GCT_ACTIVITY) ne ""} {
  set activity $::env(GCT_ACTIVITY)
  if {![file exists $activity]} {
    utl::error CHK 32 "missing activity file $activity"
  }
  set scope [expr {[info exists ::env(GCT_ACTIVITY_SCOPE)] ? $::env(GCT_ACTIVITY_SCOPE) : ""}]
  set scope_option [expr {$scope eq "" ? {} : [list -scope $scope]}]
  if {[string match *.saif* $activity]} {
    read_saif {*}$scope_option $activity
  } else {
    read_vcd {*}$scope_option $activity
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^(saif|vcd)\s+([0-9]+)} $annotation -> - annotated] || $annotated == 0} {
    puts $annotation
    utl::error CHK 36 "no pin took its activity from $activity"
  }
  set activity_source "workload $activity on $annotated pins"
} else {
  set_power_activity -input -activity 0.1
  set activity_source "default, 0.1 at the inputs"
}
puts "ir_drop: $corner at $supply V, parasitics $parasitics, activity $activity_source"

# Macro power
# PSM adds the power set here to what the instance's Liberty view gives at
# this activity, so each macro is topped up to 3 mW. A macro whose view
# already gives more keeps its own figure.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 10} {
  utl::error CHK 33 "expected ten macros, found [llength $macros]"
}
set number {([-0-9.]+e[-+][0-9]+)}
set macro_total 0.0
foreach macro $macros {
  sta::redirect_string_begin
  report_power -scene $corner -instances [get_cells $macro] -digits 6
  set text [sta::redirect_string_end]
  if {![regexp "\n *$number +$number +$number +$number +\\S" $text -> - - - liberty_power]} {
    puts $text
    utl::error CHK 34 "cannot read the Liberty power of $macro"
  }
  set added [expr {max(0.0, $macro_power - $liberty_power)}]
  set_pdnsim_inst_power -inst $macro -power $added -corner $corner
  set macro_total [expr {$macro_total + $liberty_power + $added}]
  puts [format "ir_drop: %s Liberty %.3f mW, %.3f mW added" $macro [expr {1e3 * $liberty_power}] \
    [expr {1e3 * $added}]]
}

sta::redirect_string_begin
report_power -scene $corner -digits 6
set text [sta::redirect_string_end]
if {![regexp "\nMacro +$number +$number +$number +$number" $text -> - - - liberty_macros]
    || ![regexp "\nTotal +$number +$number +$number +$number" $text -> - - - liberty_total]} {
  puts $text
  utl::error CHK 35 "cannot read the design's power"
}
puts [format "FIGURE ir_cell_power_mw %.2f" [expr {1e3 * ($liberty_total - $liberty_macros)}]]
puts [format "FIGURE ir_macro_power_mw %.2f" [expr {1e3 * $macro_total}]]

# Feed points
# The chip's bump array has one bump per rail every 50 um in x and y, VSS
# columns set 25 um east of the VDD columns, each bump 16 um square. A bump
# feeds the M9 straps of its rail that lie under it.
set bump_pitch 50.0
set bump_size 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set supplies [dict create VDD $supply VSS 0.0]
set offsets [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]
foreach net {VDD VSS} {
  set bump_file $check_dir/bumps_$net.loc
  set file [open $bump_file w]
  set count 0
  for {set x [expr {$bump_pitch / 4 + [dict get $offsets $net]}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 4}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size [dict get $supplies $net]]
      incr count
    }
  }
  close $file
  puts "ir_drop: $net fed by $count bumps ($bump_file)"
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
set failures {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner $corner -vsrc $check_dir/bumps_$net.loc \
    -voltage_file $check_dir/voltage_$net.csv -error_file $check_dir/errors_$net.rpt
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: *([-0-9.e+]+) V} $text -> drop]
      || ![regexp {Percentage drop *: *([-0-9.]+) %} $text -> drop_pct]} {
    lappend failures "$net: no IR report"
    continue
  }
  puts [format "FIGURE ir_drop_%s_mv %.2f" $net [expr {1e3 * $drop}]]
  puts [format "FIGURE ir_drop_%s_pct %.3f" $net $drop_pct]
  if {$drop_pct > $limit_pct} {
    lappend failures [format "%s drops %.2f mV, %.3f%% of %.2f V, over %.1f%%" $net \
      [expr {1e3 * $drop}] $drop_pct $supply $limit_pct]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ir_drop: FAIL $failure"
  }
  exit 1
}
puts "ir_drop: PASS"
