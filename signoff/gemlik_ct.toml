include = "signoff/gemlik_ct.limits.toml"
design = "design.json"
patience = 4

# The final database by default; -D stage=7_eco judges the ECO round's
[vars]
stage = "6_final"

[files]
synth = "build/gemlik_ct/1_synth.v"
odb = "build/gemlik_ct/$stage.odb"
gds = "build/gemlik_ct/$stage.gds"

# End-of-life slow corner, built by flow/lib/eol_liberty.py
[[corner]]
name = "SS_EOL"
lib = ["build/lib/SS_EOL/asap7sc7p5t_*.lib"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/lib/SS_EOL/fakeram_256x128_SS_EOL.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/lib/FF/fakeram_256x128_FF.lib" }
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gemlik_ct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemlik_ct_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Structure
[[allow]]
what = "unread_input"
names = ["in0_data[0]", "in0_data[1]", "in0_data[2]", "in0_data[3]", "in1_data[0]", "in1_data[1]", "in1_data[2]", "in1_data[3]"]
reason = "timestamps are kept in stamp units of 16 ticks, so ts[3:0] of each record is not used"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_reg", "u_regs.u_bridge.request_reg", "u_table.core_ready_reg"]
reason = "four-phase request and acknowledge of the APB bridge, and the core's ready state seen by the bridge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages[*]_reg"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages[*]_reg"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_address[*]_reg", "u_regs.u_bridge.held_write_reg", "u_regs.u_bridge.held_wdata[*]_reg"]
reason = "address and write data held by the bridge from before the request rises until the acknowledge falls; the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data[*]_reg"]
to = ["u_regs.u_bridge.prdata[*]_reg"]
reason = "read data held by the core while the acknowledge is high; the bridge samples it only after the synchronized acknowledge"
