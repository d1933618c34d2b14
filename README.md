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
40,940 um2. Two changes have been made since, each because tests failed on
the RTL. At commit eaf852e the APB bridge began to return zero read data with
`pslverr`, as the interface requires (3.0 um2 of cells). At commit afcdb7a
the displacement engine's move into the reserved stash slot stopped being
cancellable by events, which could hold it, and with it the sweep, for as
long as records kept arriving on one bucket pair, and `STATUS.CHAIN` was
registered with the stash count (4.0 um2; 39,254 cells at synthesis against
39,184). The block starts at 52.02%. The floorplan stops when a netlist
fills the outline to more than 0.1 point away from 52%.

## Status

Release 1.5 is commit a1f5682. **The signoff command signs it off, and it
is the signed-off release.** It carries the displacement engine repair of
commit afcdb7a (the park into the reserved stash slot can no longer be held
by events, and `STATUS.CHAIN` is registered with the stash count), the
interface corrections of e06b14b and the testbench's park tests. Its layout
was built by `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean clone
of d52829d, which has the same RTL and flow, and `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean clone of a1f5682 then ran the signoff
command and every own check on that build, every stage's inputs unchanged
(record in `runs/release_1_5.rst`). It gave SIGNOFF PASS with 27 checks
passed. One more `make signoff` of the same kind on a clean clone of
778fbda (same RTL, flow and testbench) ran the whole recipe to its end on
that build: the same verdict, the same `runs/signoff.csv`, and the timing
reports, the views' comparison with them and the workload power. `signoff
run --release` on the build gave SIGNOFF PASS with 28 passed. Every own
check passed apart from the trunk report, and every own check's bad input
failed its check as it must in the first of those runs (in the second, the
trunk report's bad input was killed for want of memory). Every figure in the tables below comes from
those runs unless marked, and `runs/signoff.csv` holds their figures.

The flow is release 1.3's. The fifth trunk attempt's steps (access places
in the tree stage, the trunk wired on M6 and M7 ahead of the other nets and
held through the route, `runs/trunk_access.rst`) stay in the tree behind
`TRUNK_FIRST=1`, which no release, `make signoff` or CI runs. They last ran
in the release 1.4 run at commit 2acd875 (`runs/release_1_4.rst`), which
met the trunk criterion on its layout (0.00 um and 0 vias below M6 beyond
pin access) but failed sign-off, so release 1.4 was not made. Its open
stack and scan-enable transitions were fixed afterwards. In the sixth
attempt (`runs/trunk_access.rst`, trial t6 on release 1.5's placement) the
stacks now end on an M5 piece of the minimum area, and sign-off's routing
check found no M5 area fault on that layout, where release 1.4 had 335. The
trunk report read 0.11 um and 4 vias below M6 beyond pin access on 1 of 189
nets. The corner spacing between the held trunk and signal wires is still
open (sign-off's routing check: 33 items on M2 to M5, all beside the
trunk), so `TRUNK_FIRST=1` is expected to fail sign-off on it. The
router's own checker marks every one of those spots. A repair that routes
the signal nets there again with obstructions over the markers was tried in
a scratch session (`runs/trials/trunk_spacing_repair.tcl`). After one round
the checker found 3 such markers where there had been 35, but the router
ended that round with 95 violations and the result was not checked further,
so the repair is not in the flow.

Release 1.5's trunk row is not met: 311.81 um of wire and 1,349 vias below
M6 beyond pin access on 181 of the 189 trunk nets (release 1.3: 301.85 um,
1,323 vias, 183 of 187). The trunk criterion stays open in
`signoff/pending` (`trunk_layers`), whose text still gives the release 1.3
and 1.4 figures, since the pending list is locked.

![Placed cells by unit, macros and clock trunk, release 1.5](runs/images/release_1_5_layout.png)

Release 1.3 (commit 077831e, tag `v1.3`, `runs/release_1_3.rst`) was the
signed-off release before 1.5. It recovered area with the placement, tree,
routing and ECO changes of `runs/recovery.rst`, from 56,765 to 49,794
standard cells. It is rebuilt from its tag.

| figure | release 1.3 (077831e) | release 1.5 (a1f5682) | met |
|---|---|---|---|
| `signoff run` | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | yes |
| standard cells (taps and fill excluded) | 49,794: 24,162 logic, 8,274 flops, 16,332 buffers and inverters, 1,026 clock cells | 49,882: 24,182 logic, 8,276 flops, 16,393 buffers and inverters, 1,031 clock cells (design figures) | yes, at most 50,000 |
| setup WNS at `SS_EOL`, `func` | +143.0 ps (`TT` +310.0, `FF` +362.8; `shift` +930.0, +997.1, +1,028.3) | +138.3 ps (`TT` +302.3, `FF` +356.2; `shift` +899.7, +975.2, +1,011.0; TNS 0; sign-off) | yes, at least +31.0 |
| hold WNS at `FF`, both modes | +6.4 ps (`SS_EOL` +28.5, `TT` +15.2) | +7.4 ps (7.365; `SS_EOL` +29.1, `TT` +15.2; TNS 0; sign-off) | yes, at least +5.3 |
| clock insertion, skew, transition (`SS_EOL`, `TT`, `FF`) | 290.2 / 222.3 / 197.8, 53.4 / 44.9 / 42.4, 41.8 / 38.6 / 39.3 ps | 291.6 / 221.4 / 195.8, 51.7 / 41.0 / 37.6, 41.1 / 37.9 / 38.5 ps, both modes (own check) | yes, 350 / 80 / 45 ps |
| data transition | 73.85 ps worst | 73.61 ps worst, at `SS_EOL`, no pin over 75 ps (sign-off) | yes |
| SLVT share | 4.38% of cells, 6.25% of cell area | 4.49% of cells (2,242), 6.50% of cell area (design figures) | yes, at most 25% |
| cell area, utilization, die | 7,756.2 um2, 56.02%, 40,940 um2 | 7,754.2 um2, 56.01%, 40,940 um2, outline unchanged (sign-off, design figures) | yes |
| wire length | 344,884 um | 350,162 um (sign-off) | reported |
| block power at `TT`, sign-off's activity | 69.0 mW | 69.0 mW (69.04; sign-off) | reported |
| IR drop with the bump plan, VDD and VSS | 1.70%, 1.61% | 1.64%, 1.64% (own check) | yes, 2% |
| trunk below M6 beyond pin access (0.091 um rule) | 301.85 um, 1,323 vias, 183 of 187 nets | 311.81 um, 1,349 vias, 181 of 189 nets (own check) | no, pending |

Release 1.2 (commit a08e817, tag `v1.2`, `runs/release_1_2.rst`) stays
buildable from its tag. Its trunk figure rested on a loose rule: the trunk
report then counted every M1 to M5 piece of a trunk net within 2 um of one
of its pins as pin access, which on that layout held 563.6 um of wire on M2
to M5, up to a 3.02 um M4 run joined to 2.66 um of M3. The specification
(Clocking) now defines pin access from the via stack, as the pin's box grown
by 0.091 um, and the trunk report judges that rule. Read so, release 1.2 has
313.76 um of wire and 1,332 vias below M6 beyond pin access on 182 of its
187 trunk nets (`runs/release_1_2.rst`, Pin access in the trunk figure).

Release 1.5's figures against the specification:

| target | specification | measured | met |
|---|---|---|---|
| `signoff run` (every check, both modes, `SS_EOL`, `TT`, `FF`) | SIGNOFF PASS | SIGNOFF PASS, 27 passed | yes |
| setup at `SS_EOL`, 1,120 ps | no violation | worst slack +138.3 ps in `func`, +899.7 ps in `shift` (sign-off) | yes |
| hold at `SS_EOL` and `FF` | no violation | `SS_EOL` +29.1 ps, `TT` +15.2 ps, `FF` +7.4 ps, both modes (sign-off) | yes |
| data transition | 75 ps | no pin over, worst 73.61 ps at `SS_EOL` (sign-off) | yes |
| clock insertion (`SS_EOL`, `TT`, `FF`) | 350 ps | 291.6, 221.4, 195.8 ps (own check) | yes |
| clock skew over every sink (`SS_EOL`, `TT`, `FF`) | 80 ps | 51.7, 41.0, 37.6 ps (own check) | yes |
| clock transition at every tree pin (`SS_EOL`, `TT`, `FF`) | 45 ps | 41.1, 37.9, 38.5 ps (own check) | yes |
| clock trunk on M6 and M7 down to the leaf drivers | nothing below M6 beyond pin access (0.091 um of a pin) | 311.81 um and 1,349 vias on 181 of 189 trunk nets (own check). Met on the release 1.4 run's layout (0.00 um, 0 vias), which failed sign-off (`runs/trunk_access.rst`) | no |
| routing, shorts and opens, LVS, GDS | clean | 0 router violations; sign-off `routing`, `lvs` and `drc` pass | yes |
| antennas | none | the kit has no antenna rules (sign-off N/A) | n/a |
| static IR drop per rail | 2% | VDD 1.64%, VSS 1.64% with the bump plan (own check); sign-off `ir` passes, fed over every M9 strap | yes |
| SLVT share | at most 25% of cells | 4.49% of cells, 6.50% of cell area (own check) | yes |
| outline | 1.4:1 at 52%, die at most 40,940 um2 | core 234.09 x 167.40 um, die 40,940 um2 (sign-off goal met), 56.01% after routing | yes |
| cells | about 50,000 instances routed | 39,254 at synthesis, 49,882 placed standard cells with buffers, 5,145 taps (FIFO_DEPTH 8) | yes |
| sustained event rate | at least 297.6 Mpps | 297.62 Mpps (bench) | yes |
| function: bench, coverage, mutants, gate-level, RTL and netlist equivalence | pass, 90% coverage, mutant bars | all pass (sign-off) | yes |
| scan shift through all eight chains, four-state simulation | pass | pass (own checks) | yes |
| hand-off views read back | every view reads, models match the flat timing | every view reads back; the late and early Liberty models are within 3.4 ps of the flat timing at all 56 port comparisons, against a 5 ps bar, and the views' flat timing equals `make reports` (own check, run beside `make signoff` into a scratch folder, `runs/reports/release_1_5_check_views_summary.txt`) | yes |

In the release 1.5 run, power from the bench's sustained workload (`make
power`, release database and sign-off's parasitics) was 46.6 mW at `TT` and
44.3 mW at `SS_EOL` (release 1.3: 46.5 and 44.2 mW), of which 25.4 mW was
the ten macros, an estimate from their typical-only view. With that
activity and 3 mW in every macro, the own IR check read 0.39% on VDD and
0.38% on VSS.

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
