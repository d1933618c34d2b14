# Worst slack and data transition of a layout in func mode, as the ECO round reads them

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {GCT_ODB GCT_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error CHK 80 "$name is not set or names no file"
  }
}
load_checkpoint $::env(GCT_ODB)
set ::clock_tree_built 1
read_sdc $root_dir/constraints/gemlik_ct_func.sdc
foreach corner {SS_EOL FF} {
  read_spef -corner $corner $::env(GCT_SPEF)
}

foreach scene {SS_EOL FF} {
  set handle [sta::find_scene $scene]
  foreach {check min_max} {setup max hold min} {
    puts [format "FIGURE %s_%s_ps %.2f" $check $scene [expr {1e12 * [sta::worst_slack_scene $handle $min_max]}]]
  }
}

# Transition, worst pin of each corner and pins over the limits
foreach scene {SS_EOL FF} {
  with_output_to_variable text "report_check_types -max_slew -scenes $scene -digits 2"
  if {![regexp {\n\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit slew slack]} {
    utl::error CHK 81 "no transition line for $scene"
  }
  puts [format "FIGURE worst_transition_%s_ps %s at %s (limit %s)" $scene $slew $pin $limit]
  with_output_to_variable text "report_check_types -max_slew -scenes $scene -violators -digits 2"
  puts "FIGURE transition_violations_$scene [regexp -all {\(VIOLATED\)} $text]"
  puts $text
}
report_check_types -max_capacitance -violators
