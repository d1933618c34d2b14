# Gemlik-CT

Gemlik-CT is a TCP/ICMP connection-outcome matcher for one 100GbE link of a
network probe ASIC. It pairs every SYN with its SYN-ACK, RST, ICMP
unreachable or timeout in a two-way cuckoo hash table of 4,096 entries, keeps
success and failure counts for 1,024 source buckets, and raises alarm records
for sources whose connection attempts mostly fail. It takes one event every
three cycles (297.6 Mpps) at 892.86 MHz on ASAP7, closed at end-of-life
timing. The block is one flat level, `gemlik_ct`, with ten 256x128 SRAM
macros. Being flat, its sign-off timing is its flat timing.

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

Release 1.3 is commit 077831e (tag `v1.3`). **The signoff command signs it
off, and it is the signed-off release.** Its release run, one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` on a clean clone with an empty build, from
synthesis to the workload power (record in `runs/release_1_3.rst`), gave
SIGNOFF PASS with 27 checks passed; `signoff run signoff/gemlik_ct.toml -D
stage=7_eco --release` on the same build gave SIGNOFF PASS with 28 checks
passed. Every own check passed apart from the trunk report, and every own
check's bad input failed its check as it must. Every figure in the table
below comes from that run unless marked. `runs/signoff.csv` holds that
run's figures. The flow on main is no longer release 1.3's: it carries the
fifth trunk attempt and the fixes that followed the release 1.4 run, so
release 1.3 is rebuilt from its tag.

**Release 1.4 is not made.** Its release run (`runs/release_1_4.rst`), one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of commit
2acd875, wired the clock trunk first and held it while every other net was
routed (`runs/trunk_access.rst`, Fifth attempt). **On its layout the trunk
report passed: 0.00 um of wire and 0 vias below M6 beyond pin access on all
187 trunk nets** (release 1.3: 301.85 um, 1,323 vias), with clock insertion
283.9 / 216.5 / 192.0 ps, skew 43.2 / 35.3 / 32.8 ps and clock transition
38.9 / 35.9 / 36.4 ps at `SS_EOL` / `TT` / `FF`, setup WNS +143.3 ps at
`SS_EOL` and hold WNS +5.3 ps at `FF`. But the run ended SIGNOFF FAIL
(routing, drc, lvs, parasitics, electrical): one trunk stack left open by the
stacks session's second round, 335 trunk M5 pieces under the minimum area,
corner spacing between held trunk pieces and signal wires (39 router-rule
and 23 deck markers), and six scan-enable pins at up to 78.40 ps against
75 ps. The open stack, the scan-enable repair, the views' per-corner
constraints and the recipe's stop after a failing signoff command are fixed
in commits after 2acd875 without a release run; the M5 area and the corner
spacing are open, so a full run of main is expected to fail sign-off on
them. The trunk criterion therefore stays open in
`signoff/pending` (`trunk_layers`), since it is not yet met on a layout that
passes sign-off.

![Clock trunk of the release 1.4 run, with nothing below M6 beyond pin access](runs/images/release_1_4_run_trunk.png)

Release 1.3 recovers area: the placement, tree, routing and ECO changes of
`runs/recovery.rst` take the block from 56,765 to 49,794 standard cells with
more setup and hold margin than release 1.2 had. Its trunk row is not met:
301.85 um of wire and 1,323 vias below M6 beyond pin access on 183 of the
187 trunk nets. The fifth attempt closes it on the release 1.4 run's layout,
which does not pass sign-off (above), and `signoff/pending` holds it as
`trunk_layers` with both figures.

![Placed cells by unit, macros and clock trunk, release 1.3](runs/images/release_1_3_layout.png)

| target for release 1.3 | release 1.2 (a08e817) | release 1.3 (077831e) | met |
|---|---|---|---|
| `signoff run` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | yes |
| standard cells (taps and fill excluded) | 56,765 | 49,794: 24,162 logic (153 ties), 8,274 flops, 16,332 buffers and inverters, 1,026 clock cells (design figures) | yes, at most 50,000 |
| buffers by origin (`make buffer_report`) | placement 7,411, hold 5,078, routing slew 2,315 and long wires 1,684, scan enable 615, ports 478, clock 351 | placement 5,338, hold 2,589 (nearly all HB4xp67), routing slew 1,188 and long wires 1,262, scan enable 297, ports 478, clock 351, clock gate enables 241, capacitance and fanout 4, one synthesis buffer; inverters 4,937 | reported |
| setup WNS at `SS_EOL`, `func` | +31.0 ps | +143.0 ps (`TT` +310.0, `FF` +362.8; `shift` +930.0, +997.1, +1,028.3; TNS 0; sign-off) | yes, at least +31.0 |
| hold WNS at `FF`, both modes | +5.3 ps | +6.4 ps (`SS_EOL` +28.5, `TT` +15.2; TNS 0; sign-off) | yes, at least +5.3 |
| clock insertion, skew, transition (`SS_EOL`, `TT`, `FF`) | 291.1 / 223.2 / 198.5, 48.3 / 40.4 / 38.2, 42.5 / 39.4 / 39.7 ps | 290.2 / 222.3 / 197.8, 53.4 / 44.9 / 42.4, 41.8 / 38.6 / 39.3 ps, both modes (own check) | yes, 350 / 80 / 45 ps |
| data transition | 74.5 ps worst | 73.85 ps worst, no pin over 75 ps (sign-off) | yes |
| workload power `TT`, `SS_EOL` (`make power`) | 46.635, 44.237 mW | 46.485, 44.188 mW | yes |
| standard-cell leakage at `SS_EOL` | 1.075 mW | 1.112 mW | reported |
| SLVT share | 2.63% of cells | 4.38% of cells, 6.25% of cell area (design figures) | yes, at most 25% |
| utilization, die | 56.72%, 40,940 um2 | 56.02%, 40,940 um2, outline unchanged (design figures) | yes |
| trunk below M6 beyond pin access (0.091 um rule) | 313.76 um, 1,332 vias, 182 nets | 301.85 um, 1,323 vias, 183 of 187 nets (own check) | no, pending |

Release 1.2 (commit a08e817, tag `v1.2`, `runs/release_1_2.rst`) stays
buildable from its tag. Its trunk figure rested on a loose rule: the trunk
report then counted every M1 to M5 piece of a trunk net within 2 um of one
of its pins as pin access, which on that layout held 563.6 um of wire on M2
to M5, up to a 3.02 um M4 run joined to 2.66 um of M3. The specification
(Clocking) now defines pin access from the via stack, as the pin's box grown
by 0.091 um, and the trunk report judges that rule. Read so, release 1.2 has
313.76 um of wire and 1,332 vias below M6 beyond pin access on 182 of its
187 trunk nets (`runs/release_1_2.rst`, Pin access in the trunk figure).

Release 1.3's figures against the specification:

| target | specification | measured | met |
|---|---|---|---|
| `signoff run` (every check, both modes, `SS_EOL`, `TT`, `FF`) | SIGNOFF PASS | SIGNOFF PASS, 27 passed | yes |
| setup at `SS_EOL`, 1,120 ps | no violation | worst slack +143.0 ps in `func`, +930.0 ps in `shift` (sign-off) | yes |
| hold at `SS_EOL` and `FF` | no violation | `SS_EOL` +28.5 ps, `TT` +15.2 ps, `FF` +6.4 ps, both modes (sign-off) | yes |
| data transition | 75 ps | no pin over, worst 73.85 ps at `SS_EOL` (sign-off) | yes |
| clock insertion (`SS_EOL`, `TT`, `FF`) | 350 ps | 290.2, 222.3, 197.8 ps (own check) | yes |
| clock skew over every sink (`SS_EOL`, `TT`, `FF`) | 80 ps | 53.4, 44.9, 42.4 ps (own check) | yes |
| clock transition at every tree pin (`SS_EOL`, `TT`, `FF`) | 45 ps | 41.8, 38.6, 39.3 ps (own check) | yes |
| clock trunk on M6 and M7 down to the leaf drivers | nothing below M6 beyond pin access (0.091 um of a pin) | 301.85 um and 1,323 vias on 183 of 187 trunk nets (own check). Best routed figure 168.66 um and 582 vias on 167 nets, from a trial outside the flow (`runs/trunk_access.rst`) | no |
| routing, shorts and opens, LVS, GDS | clean | 0 router violations; sign-off `routing`, `lvs` and `drc` pass (deck on 87 of 432 windows, 0 judged markers) | yes |
| antennas | none | the kit has no antenna rules (sign-off N/A) | n/a |
| static IR drop per rail | 2% | VDD 1.70%, VSS 1.61% with the bump plan (own check); sign-off `ir` passes, fed over every M9 strap | yes |
| SLVT share | at most 25% of cells | 4.38% of cells, 6.25% of cell area (own check) | yes |
| outline | 1.4:1 at 52%, die at most 40,940 um2 | core 234.09 x 167.40 um, die 40,940 um2 (sign-off goal met), 56.02% after routing | yes |
| cells | about 50,000 instances routed | 39,184 at synthesis, 49,794 placed standard cells with buffers, 5,145 taps (FIFO_DEPTH 8) | yes |
| sustained event rate | at least 297.6 Mpps | 297.62 Mpps (bench) | yes |
| function: bench, coverage, mutants, gate-level, RTL and netlist equivalence | pass, 90% coverage, mutant bars | all pass (sign-off) | yes |
| scan shift through all eight chains, four-state simulation | pass | pass (own checks) | yes |
| hand-off views read back | every view reads, models match the flat timing | every view reads back; the late and early Liberty models are within 3.3 ps of the flat timing at all 56 port comparisons, against a 5 ps bar (own check) | yes |

Power from the bench's sustained workload (`make power`, release database
and sign-off's parasitics) is 46.5 mW at `TT` and 44.2 mW at `SS_EOL`, of
which 25.4 mW is the ten macros, an estimate from their typical-only view.
With that activity and 3 mW in every macro, the own IR check read 0.39% on
VDD and 0.37% on VSS.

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
with GDS, the ECO round (`make eco`, which repairs only what the finished
layout still misses) and the hand-off views. It then runs
`signoff run signoff/gemlik_ct.toml` (both modes at `SS_EOL`, `TT` and `FF`)
and, beside it, the project's own checks (scan shift through every chain,
four-state simulation, clock transition, insertion and skew in both modes
at every corner, trunk layers, utilization and SLVT share, IR drop with the
bump plan), each own check's bad input, the read-back of the views with
its bad input and the buffer report. The timing reports (`make reports`) and the workload power
(`make power`) follow, since they read sign-off's parasitics.
`FINAL_STAGE=6_final` judges the finishing stage's database instead of the
ECO round's. The views, among them a late and an early Liberty model for
each corner, and the chip team's notes are described in the Gemlik-CT integration notes.

## Tests

The test command is `bash tests/ci.sh` (CI runs it through `.ci/run`). It runs
the reference model's tests, `signoff run signoff/gemlik_ct.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the
floorplan and scan check and its bad input, the early sign-off checks on the
placed database, the four-state simulation and the reset runs from random
and all-ones start states, and closes with a count of passed and failed
steps.
