# Timing reports of one mode at one corner, from a routed database and the SPEF that sign-off judged

# Only the reported corner is loaded, because with several corners in one
# session the clock latencies mix them
foreach name {GCT_REPORT_ODB GCT_REPORT_SPEF GCT_REPORT_CORNER GCT_REPORT_MODE GCT_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reports: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(GCT_REPORT_CORNER)
set mode $::env(GCT_REPORT_MODE)
set odb_file [file normalize $::env(GCT_REPORT_ODB)]
set spef_file [file normalize $::env(GCT_REPORT_SPEF)]
set report_dir [file normalize $::env(GCT_REPORT_DIR)]
set ::env(GCT_CORNERS) $corner
source [file join [file dirname [info script]] common.tcl]

set sdc_file $root_dir/constraints/gemlik_ct_$mode.sdc
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    puts "reports: FAIL missing $file"
    exit 1
  }
}
file mkdir $report_dir

load_checkpoint $odb_file
read_spef $spef_file

# Constraints as sign-off reads them
# Sign-off leaves ::scan_control_free unset, so the func SDC holds scan_en and
# test_mode at 0. The flow sets it to 1 for repair, so it is cleared here.
# The shift SDC holds both at 1 by case analysis whatever the variable says.
set ::scan_control_free 0
set ::clock_tree_built 1

# In shift the SDC holds scan_en at 1, and OpenSTA then passes no rising edge
# through the ICG cells, so every register behind a clock gate would lose its
# clock and drop out of the mean arrival that the port budgets count from.
# Sign-off times those registers. The gates' SE pins are therefore left
# unknown here, which lets the clock through as SE at 1 does in silicon.
if {$mode eq "shift"} {
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  if {[llength $gate_enables] == 0} {
    puts "reports: FAIL no clock gate found for the shift mode's scan enable override"
    exit 1
  }
  set_logic_dc $gate_enables
  puts "reports: SE of [llength $gate_enables] clock gates left unknown in shift"
}
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for clock arrivals while the SDC is read, and the timer
# keeps the reduced net models of that moment, so the SPEF is read again.
read_spef $spef_file

# Full reports
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 2 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 2 > $report_dir/hold.rpt
report_check_types -max_slew -digits 2 > $report_dir/transition.rpt
report_check_types -max_slew -violators -digits 2 >> $report_dir/transition.rpt
report_check_types -max_capacitance -digits 2 > $report_dir/capacitance.rpt
report_check_types -max_capacitance -violators -digits 2 >> $report_dir/capacitance.rpt

# Worst path of each path group, for the excerpt
proc worst_paths {side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format full -digits 2
  return [sta::redirect_string_end]
}

# Summary lines of one report: slack, group and end points of each path
proc path_lines {text} {
  set lines {}
  set start ""
  set end ""
  set group ""
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^Path Group: (.+)$} $line -> group
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack state]} {
      lappend lines [list $group $slack $state $start $end]
    }
  }
  return $lines
}

proc violations {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 2
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

set setup_text [worst_paths max]
set hold_text [worst_paths min]
set setup_lines [path_lines $setup_text]
set hold_lines [path_lines $hold_text]
if {[llength $setup_lines] == 0 || [llength $hold_lines] == 0} {
  puts "reports: FAIL no setup or hold path found in $mode at $corner"
  exit 1
}

set summary [open $report_dir/summary.txt w]
puts $summary "== $mode at $corner (ps)"
foreach {side lines} [list setup $setup_lines hold $hold_lines] {
  foreach line $lines {
    lassign $line group slack state start end
    puts $summary [format "%-5s %-14s %9s %-8s %s -> %s" $side $group $slack $state $start $end]
  }
}
puts $summary [format "setup worst %.2f, total negative %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold worst %.2f, total negative %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "transition violations [violations max_slew], capacitance violations [violations max_capacitance]"
close $summary

# Excerpt: worst setup path per group at the slow corner, worst hold path per
# group at both corners
set excerpt [open $report_dir/excerpt.txt w]
if {$corner eq "SS_EOL"} {
  puts $excerpt "== $mode at $corner, setup, worst path of each group\n"
  puts $excerpt [string trim $setup_text]
  puts $excerpt ""
}
puts $excerpt "== $mode at $corner, hold, worst path of each group\n"
puts $excerpt [string trim $hold_text]
close $excerpt

puts [exec cat $report_dir/summary.txt]
puts "reports: done $mode at $corner"
