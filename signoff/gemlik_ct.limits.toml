# Gemlik-CT sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.075
max_delay_ns = 1.12

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Scan ports, 40% of their clock's period in either mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ingress from the parser on the west
[[timing.port]]
name = ["in0_*", "in1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Alarm records to the export block on the east
[[timing.port]]
name = ["alarm_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# End-of-life slow corner: the kit's SS Liberty with delays scaled by 1.07, built by the project
[[corner]]
name = "SS_EOL"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop assumes 3 mW in every SRAM macro
[power.macro_mw]
fakeram_256x128 = 3.0

# Sustained workload of both lanes, from the bench's FIGURE throughput_mpps line
[[goal]]
figure = "bench_throughput_mpps"
min = 297.6

# Outline fixed at RTL freeze: 1.4:1 at 52% starting utilization, die 238.41 x 171.72 um
[[goal]]
figure = "die_area_um2"
max = 40940
