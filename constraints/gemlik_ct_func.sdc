# Gemlik-CT functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1120 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan control
# The flow sets ::scan_control_free to 1 before reading this file, so that placement and
# repair also time the shift paths (at the func clocks) and give them hold buffers.
set scan_free [expr {[info exists ::scan_control_free] && $::scan_control_free}]
if {!$scan_free} {
    # Functional operation: the chip holds scan_en and test_mode low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] gemlik_ct_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Input hold in the flow's view
# Every input's -min delay is 0 at sign-off. The routing stage sets
# ::flow_port_hold_margin so that its hold repair leaves that much more on
# the input ports' paths than on register paths: an input is timed from the
# reference register's early arrival to a capture register's late arrival,
# with no common clock path to credit, and these paths lost more hold between
# global route and the extracted layout than any register path did (Timing
# view of the flow in the specification). Sign-off never sets the variable.
set input_min 0
if {[info exists ::flow_port_hold_margin]} {
    set input_min [expr {-$::flow_port_hold_margin}]
}

# Ingress lanes
set ingress_inputs [get_ports -filter "direction == input" {in0_* in1_*}]
set ingress_outputs [get_ports in*_ready]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min $input_min $ingress_inputs
set_output_delay {*}$core_outside -max 500 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Alarm output
set alarm_inputs [get_ports -filter "direction == input" alarm_*]
set alarm_outputs [get_ports -filter "direction == output" alarm_*]
set_input_delay {*}$core_outside -max 450 $alarm_inputs
set_input_delay {*}$core_outside -min $input_min $alarm_inputs
set_output_delay {*}$core_outside -max 450 $alarm_outputs
set_output_delay {*}$core_outside -min 0 $alarm_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports -filter "direction == output" p*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min $input_min $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, 40% of their chain's clock period (chain 7 is on pclk)
set core_scan [expr {0.4 * [get_property [get_clocks clk] period]}]
set core_scan_inputs [get_ports {scan_in[0:6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0:6]}]
set_input_delay {*}$core_outside -max $core_scan $core_scan_inputs
set_input_delay {*}$core_outside -min $input_min $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set apb_scan [expr {0.4 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$apb_outside -max $apb_scan [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min $input_min [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min $input_min [get_ports rst_n]
set_input_delay {*}$apb_outside -max 0 [get_ports presetn]
set_input_delay {*}$apb_outside -min $input_min [get_ports presetn]

# rst_n and presetn assert asynchronously. Their paths, into the reset synchronizers and
# through the synchronizers' clear arcs to every register of the domain, are bounded by one
# core cycle instead of being timed to a clock edge. Release is timed from the
# synchronizers' own registers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]

# The flow keeps the removal check, because in shift mode test_mode makes the resets
# ordinary inputs whose removal must be repaired as well.
if {!$scan_free} {
    # An asynchronous assertion has no removal relation to either clock
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# Scan controls in the flow's view
# Neither mode times scan_en and test_mode against the 1,120 ps clock: func
# holds them at 0 and shift runs at 10 ns with 4,000 ps for the port. The
# flow gives them the whole cycle, which is still stricter than shift, so that
# repair does not chase their tree and the reset bypass for a 448 ps budget
# that no mode has.
if {$scan_free} {
    set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
}
