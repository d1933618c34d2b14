# Read-back of the netlist, SPEF and constraints in OpenSTA, the block flat

foreach name {GCT_VIEWS_DIR GCT_CHECK_DIR GCT_CORNER GCT_SDC GCT_LABEL GCT_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_views: FAIL $name is not set"
    exit 1
  }
}
set views_dir [file normalize $::env(GCT_VIEWS_DIR)]
set check_dir [file normalize $::env(GCT_CHECK_DIR)]
set corner $::env(GCT_CORNER)
set label $::env(GCT_LABEL)
set test_dir [file dirname [file normalize [info script]]]
file mkdir $check_dir

suppress_msg 1212
foreach lib $::env(GCT_LIBS) {
  read_liberty $lib
}

# Netlist with supply pins: linked and counted only
if {$label eq "pg"} {
  read_verilog $views_dir/gemlik_ct_pg.v
  link_design gemlik_ct
  set output [open $check_dir/pg.txt w]
  puts $output "flat pg instances [llength [get_cells *]]"
  puts $output "flat pg supply_nets [llength [get_nets {VDD VSS}]]"
  close $output
  puts "check_views: pg done"
  exit
}
read_verilog $views_dir/gemlik_ct.v
link_design gemlik_ct
read_spef $views_dir/gemlik_ct_$corner.spef
read_sdc $::env(GCT_SDC)
sta::set_recovery_removal_checks_enabled 1

# The port comparison times the block at its own derates, which the timing
# model carries in its arcs, so the model's read-back sets none
if {[string match ports_* $label]} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

# Drivers without parasitics
# Unread input ports and the tree builder's dummy loads drive no other pin,
# so they have no wire to annotate. Any other unannotated driver counts.
report_parasitic_annotation -report_unannotated > $check_dir/${label}_annotation.rpt
set unannotated 0
set channel [open $check_dir/${label}_annotation.rpt]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    # A port's net carries the port's name
    set nets [get_nets -quiet $name]
    set others [llength [get_pins -quiet -of_objects $nets]]
  } else {
    # A pin without a net comes back as NULL
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects [get_pins $name]] NULL]
    set others [expr {[llength [get_pins -quiet -of_objects $nets]] - 1}]
    foreach net $nets {
      incr others [llength [get_ports -quiet [get_full_name $net]]]
    }
  }
  if {[llength $nets] > 0 && $others > 0} {
    incr unannotated
  }
}
close $channel
report_checks -path_delay max -group_path_count 1 -format full -digits 2 > $check_dir/${label}_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full -digits 2 > $check_dir/${label}_hold.rpt
set output [open $check_dir/${label}.txt w]
puts $output "flat $label worst_setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $output "flat $label worst_hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $output "flat $label instances [llength [get_cells *]]"
puts $output "flat $label unannotated_loaded_drivers $unannotated"
close $output

if {[string match ports_* $label]} {
  source $test_dir/views_ports.tcl
  write_port_slacks $check_dir/${label}_ports.txt flat
}
puts "check_views: $label done"
