# Read-back of the abstract LEF and one timing model, as an integrator would

foreach name {GCT_VIEWS_DIR GCT_CHECK_DIR GCT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_views: FAIL $name is not set"
    exit 1
  }
}
set views_dir [file normalize $::env(GCT_VIEWS_DIR)]
set check_dir [file normalize $::env(GCT_CHECK_DIR)]
set corner $::env(GCT_CORNER)
set test_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $check_dir
set facts [open $check_dir/model_$corner.txt w]

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $views_dir/gemlik_ct.lef

set master [[ord::get_db] findMaster gemlik_ct]
if {$master eq "NULL"} {
  puts "check_views: FAIL the block LEF defines no macro gemlik_ct"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $facts "lef class [$master getType] size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
set signal_pins 0
set supply_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins "[$mterm getName]:[$mterm getSigType]"
  } else {
    incr signal_pins
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts $facts "lef signal_pins $signal_pins"
puts $facts "lef supply_pins [lsort $supply_pins]"
puts $facts "lef pin_shapes_by_layer $pin_layers"
puts $facts "lef obstructions_by_layer $obstructions"

# Timing models in a wrapper
# The late model times setup and the early model hold, as a top reads them.
read_liberty -max $views_dir/gemlik_ct_$corner.lib
read_liberty -min $views_dir/gemlik_ct_${corner}_early.lib
read_verilog $test_dir/cases/views_wrapper.v
link_design views_wrapper
read_sdc $test_dir/cases/views_ports.sdc
report_checks -path_delay max -group_path_count 1 -format full -digits 2 > $check_dir/model_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full -digits 2 > $check_dir/model_${corner}_hold.rpt

source $test_dir/views_ports.tcl
close $facts
write_port_slacks $check_dir/model_${corner}_ports.txt model
puts "check_views: model of $corner read through views_wrapper, slacks in $check_dir/model_${corner}_ports.txt"
