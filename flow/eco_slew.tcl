# Slew repair by threshold voltage on the routed ECO layout, sourced by eco.tcl

# The buffers that the repair added had no parasitics when they were sized
# (EST-0027), and every net was routed again, so a first round still left 19
# pins over 75 ps at SS_EOL. The new routes are extracted here, and the driver
# of each net over the limit moves from LVT to the SLVT cell of the same
# footprint (flow/slew_vt.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_route.spef
foreach corner {SS_EOL FF} {
  read_spef -corner $corner $build_dir/7_eco_route.spef
}

source [file join [file dirname [info script]] slew_vt.tcl]
