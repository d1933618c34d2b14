# Gemlik-CT

Gemlik-CT is a TCP/ICMP connection-outcome matcher for one 100GbE link of a
network probe ASIC. It pairs every SYN with its SYN-ACK, RST, ICMP
unreachable or timeout in a two-way cuckoo hash table of 4,096 entries, keeps
success and failure counts for 1,024 source buckets, and raises alarm records
for sources whose connection attempts mostly fail. It takes one event every
three cycles (297.6 Mpps) at 892.86 MHz on ASAP7, closed at end-of-life
timing. The block is one flat level, `gemlik_ct`, with ten 256x128 SRAM
macros. Being flat, its sign-off timing is its flat timing.

![Routed layout, M4 to M7](runs/images/full_pass.png)

## RTL freeze

The RTL was frozen at commit 9aa43fa, and the outline derived from its
scan-inserted netlist is fixed in `flow/floorplan.tcl`: core 234.09 x
167.40 um (620 rows, 4,335 sites, 1.398:1), die 238.41 x 171.72 um,
40,940 um2. One change has been made since, at commit eaf852e, because a
reset test failed on it: the APB bridge now returns zero read data with
`pslverr`, as the interface requires. It added 3.0 um2 of cells, so the
block starts at 52.01%. The floorplan stops when a netlist fills the outline
to more than 0.1 point away from 52%.

## Status

The block is **not signed off**. The figures below come from the first full
pass (`make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of
commit 095e9de, recorded in `runs/full_pass.rst`), unless another run is
named. Open items stand in `signoff/pending`.

| target | specification | measured | met |
|---|---|---|---|
| `signoff run` (every check, both modes, `SS_EOL`, `TT`, `FF`) | SIGNOFF PASS | SIGNOFF FAIL: 25 passed, `slack` and `electrical` failed | no |
| setup at `SS_EOL`, 1,120 ps | no violation | worst slack +111.8 ps, TNS 0 (sign-off) | yes |
| hold at `SS_EOL` and `FF` | no violation | `SS_EOL` met; `FF` -1.46 ps on 3 of 16,996 endpoints, TNS -3.2 ps (sign-off) | no |
| data transition | 75 ps | 19 pins over at `SS_EOL`, worst 96.9 ps on the scan enable's root (sign-off) | no |
| clock insertion (`SS_EOL`, `TT`, `FF`) | 350 ps | 375.4, 280.3, 243.8 ps (own check) | no |
| clock skew over every sink (`SS_EOL`, `TT`, `FF`) | 80 ps | 65.9, 50.9, 45.8 ps (own check) | yes |
| clock transition at every tree pin (`SS_EOL`, `TT`, `FF`) | 45 ps | 50.3 ps at 5 pins, 41.0, 40.3 ps (own check) | no |
| clock trunk on M6 and M7 down to the leaf drivers | nothing below M6 beyond pin access | 135 of 1,046 nets, 630 um on M1 to M5 (own check) | no |
| routing, shorts and opens, LVS, GDS | clean | 0 router violations, 0 overflow; sign-off `routing`, `lvs`, `drc` pass (deck on 87 of 432 windows, 0 judged markers) | yes |
| antennas | none | the kit has no antenna rules (sign-off N/A) | n/a |
| static IR drop per rail | 2% | VDD 1.50%, VSS 1.60% with the bump plan (own check); 0.12% from sign-off, fed over every M9 strap | yes |
| SLVT share | at most 25% of cells | 3.38% of cells, 4.98% of cell area (own check) | yes |
| outline | 1.4:1 at 52% | core 234.09 x 167.40 um, die 40,940 um2, 57.04% after routing | yes |
| cells | about 50,000 instances routed | 39,271 at synthesis, 58,503 placed standard cells with taps and buffers (FIFO_DEPTH 8) | see below |
| sustained event rate | at least 297.6 Mpps | 297.62 Mpps (bench) | yes |
| function: bench, coverage, mutants, gate-level, RTL and netlist equivalence | pass, 90% coverage, mutant bars | all pass; lines 100%, branches 99.7%; mutants 29 of 30 and 19 of 20 | yes |
| scan shift through all eight chains, four-state simulation | pass | pass (own checks) | yes |

The routed block holds 58,503 standard cells (24,892 logic, 8,274 flops,
23,445 buffers, among them 6,620 hold buffers from the tree stage and 392 from global route, 1,892
clock cells), more than the plan's 50,000 because of the hold buffers on the
scan shift paths. FIFO_DEPTH stays at 8: the cell count is an estimate and
the layout fits the frozen outline at 57%.

Five of the six own checks were seen to fail on their bad inputs in the
same run. The IR check's bad input stopped on grid connectivity instead of
on the drop with the new grid, and stays open. The ECO round (`make eco`) that should take the last hold, slew and clock
transition misses stops in detailed routing with DRT-1231, so `make
signoff` judges the database before it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's simulation model of the SRAM macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | own checks and the cases the testbench replays |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | run table, run records and `signoff.csv` |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff`
command, which the project needs and does not contain. Only its SIGNOFF PASS
counts as signed off.

## Building

`build/` holds every generated file. Each stage reruns only when the content
of its inputs changes. `make signoff` rebuilds everything from a clean
checkout: libraries, synthesis, scan, floorplan, power grid, placement,
clock tree with the scan chains reordered by leaf driver, routing, finishing
with GDS, the ECO round (`7_eco`), and the hand-off views. It then runs
`signoff run signoff/gemlik_ct.toml` (both modes at `SS_EOL`, `TT` and `FF`)
and, beside it, the project's own checks (scan shift through every chain,
four-state simulation, clock transition, insertion and skew in both modes
at every corner, trunk layers, utilization and SLVT share, IR drop with the
bump plan), each own check's bad input, the read-back of the views and the
buffer report. The timing reports (`make reports`) and the workload power
(`make power`) follow, since they read sign-off's parasitics.
`FINAL_STAGE=6_final` judges the layout without the ECO round. The views
and the chip team's notes are described in the Gemlik-CT integration notes.

## Tests

The test command is `bash tests/ci.sh` (CI runs it through `.ci/run`). It runs
the reference model's tests, `signoff run signoff/gemlik_ct.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the
floorplan and scan check and its bad input, the early sign-off checks on the
placed database, the four-state simulation and the reset runs from random
and all-ones start states, and closes with a count of passed and failed
steps.
