# Worst setup and hold slack from each input and to each output, shared by the model and flat read-backs

set compared_inputs {in0_valid in0_data[40] in1_valid in1_data[100] alarm_ready psel paddr[5] pwdata[3]}
set compared_outputs {in0_ready in1_ready alarm_valid alarm_data[7] pready prdata[3]}

proc worst_slack {side direction port} {
  set paths [find_timing_paths -path_delay $side -$direction [get_ports $port] -group_path_count 1]
  if {[llength $paths] == 0} {
    return unconstrained
  }
  return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc write_port_slacks {file label} {
  global compared_inputs compared_outputs
  set output [open $file w]
  foreach port $compared_inputs {
    puts $output "$label input $port setup [worst_slack max from $port] hold [worst_slack min from $port]"
  }
  foreach port $compared_outputs {
    puts $output "$label output $port setup [worst_slack max to $port] hold [worst_slack min to $port]"
  }
  close $output
}
