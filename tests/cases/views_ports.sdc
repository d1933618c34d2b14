# Port constraints for comparing the block's timing model with its flat timing (ps, fF)
# Budgets of 0 leave each port's own setup, hold and clock-to-output in the slack.

create_clock -name clk -period 1120 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk

# Functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

set core_inputs [get_ports {in0_valid in0_data[*] in1_valid in1_data[*] alarm_ready}]
set core_outputs [get_ports {in0_ready in1_ready alarm_valid alarm_data[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {pready pslverr prdata[*]}]

set_input_transition 10 [concat $core_inputs $apb_inputs]
# The models' output tables are anchored at the constraints' 4 fF, so the
# comparison reads them at another load.
set_load 10 [concat $core_outputs $apb_outputs]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock pclk $apb_inputs
set_output_delay 0 -clock pclk $apb_outputs
