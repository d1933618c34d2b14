Gemlik-CT integration notes
===========================

Gemlik-CT is one hard block, ``gemlik_ct``, and the chip places eight
instances of it, one for each tapped link. Each instance takes parsed
connection events from the parser on its west side and sends alarm records
to the export block on its east side, and software reaches it over APB on
the north side. The block is flat, 238.41 x 171.72 um, built on ASAP7 and
closed at 1,120 ps (892.86 MHz) at the aged slow corner ``SS_EOL``. What the
ports and registers do is in the Gemlik-CT interface document. These notes
cover what the chip needs around each instance.

The block is signed off. The figures here come from the release 1.1 run,
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone with an
empty ``build/``, which judged the finishing stage's database ``6_final``
(``FINAL_STAGE`` at its default). Sign-off returned SIGNOFF PASS on it, with
27 checks passed. The clone was made at commit 2a3a40a and was
fast-forwarded to commit d7e452a while the routing stage ran. That step
changed only the finishing and ECO scripts and the pending list, so the
finishing stage, the views and everything after them ran from d7e452a, and
synthesis, placement and the clock tree gave the same files as release 1.0
(commit 394a7b6). ``make signoff`` itself ended with status 1 because two
of the project's own checks failed, the trunk check and the read-back of the
views. Both are on the list of open items below. A figure from another run
names that run (the first full pass is commit 095e9de, described in the run
record First full pass), and a figure that no run has produced is marked as
not available.

Outline and pins
----------------

The origin is the southwest corner of the die, and every instance keeps the
same pin map, since the eight are copies of one abstract. Signal pins are at
the die edge on M4 (west and east), M5 (north) and M7 (south). The table
below is written from the abstract by ``doc/pin_map.py``, so it matches the
layout and not a plan. The release 1.1 run's abstract (commit d7e452a) is
byte for byte the same as release 1.0's and the first full pass's, and the
script run on it gives the table below unchanged. After a new run,
``python3 doc/pin_map.py build/gemlik_ct/views/gemlik_ct.lef --source "..."``
writes it again, with the run named in ``--source``.

.. include:: pin_map.rst

The ingress lanes take the west edge above the macro band, lane 0 in the
upper half. The alarm port is on the east edge at the same height as the
lower lane. On the north edge the scan group sits west of the APB group.
``clk`` and ``rst_n`` enter from the south at the southwest corner, on M7
over the channel between the first two macros, so that the clock reaches
the block's trunk without crossing a macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - south edge, southwest corner
     - 1,120 ps
     - 10 ns
     - everything but the APB bridge
   * - ``pclk``
     - north edge, in the APB group
     - 10 ns
     - 10 ns
     - APB bridge only

The two clocks are asynchronous. Every signal between them passes a
synchronizer or is held by the bridge's four-phase handshake, so the chip
needs no phase relation between them.

The block builds its own clock tree from the ``clk`` pin. Every clock gate
is cloned so that each copy drives its registers directly, and registers
without a gate hang on free buffers at the same level. In the release 1.1
run the tree stage reported 49 clock gates with 621 clones and 131 free
buffers as leaf drivers, the same tree as release 1.0's. The tree is
described in the Gemlik-CT specification (Clocking).

The chip's clock spine must deliver ``clk`` to each instance's pin early
enough that the block's registers see the edge at the same time as the
chip's registers that exchange data with it, because the port budgets count
from the mean arrival at the block's registers. The spine therefore balances
against the mean insertion delay below. The earliest and latest sinks show
the spread inside the block, and the timing model carries its own minimum
and maximum clock tree paths.

.. list-table:: Insertion delay from the clock pin, release 1.1 run (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean at the registers (sign-off)
     - ``clk`` earliest and latest sink (own check)
     - ``clk`` clock tree path in the timing model, min and max, rising
     - ``pclk`` mean at the registers (sign-off)
     - ``pclk`` earliest and latest sink (own check)
   * - ``SS_EOL``
     - 248.7
     - 242.9, 291.1
     - 213.4, 268.4
     - 100.9
     - 108.4, 110.3
   * - ``TT``
     - 188.2
     - 182.7, 223.2
     - 161.9, 207.1
     - 71.8
     - 76.3, 78.2
   * - ``FF``
     - 165.7
     - 160.3, 198.5
     - 142.9, 185.0
     - 59.9
     - 63.0, 65.6

The mean figures are sign-off's clock arrival over the registers of each
clock. The earliest and latest sinks come from the project's clock check on
its own extraction, over all 8,200 ``clk`` sinks and 84 ``pclk`` sinks, and
are the same in both modes. The timing model's clock tree paths are 13.5 to
29.5 ps shorter than the own check's earliest and latest sinks at every
corner, and the difference has not been traced. The latest ``clk`` sink at
``SS_EOL`` is 291.1 ps (``u_counters.add_word[96]_reg``), inside the
specification's 350 ps, and the spread over every sink is 48.3 ps against its
80 ps. The registers that face the ports are closer together. At ``SS_EOL``
sign-off found all 2,797 of them within 15.2 ps of the mean (the furthest at
233.5 ps, ``u_ingress0.stored[0]_reg``), inside its 56 ps limit. In the same
run the clock check was seen to fail on its bad input, which reads the tree
moved to LVT with the clock nets' parasitics 1.5 times over. It found 42 tree
pins over 45 ps (worst 74.7 ps) and 406.7 ps of insertion.

The tree was built and timed with ``clk`` driven by a
``BUFx4_ASAP7_75t_L``, which gives a 17.5 ps edge at the pin at ``SS_EOL``
(sign-off timing report, release 1.1 run). A slower edge at the pin adds to
the insertion delay and to the transitions in the tree, whose worst is
42.5 ps at ``SS_EOL`` against the 45 ps limit (own check). The pin loads the
spine with 2.59 fF at ``SS_EOL``, 2.79 fF at ``TT`` and 3.09 fF at ``FF``
(timing models of the release 1.1 run).

Port budgets
------------

Every budget is the time that the chip may use outside the block, counted
from the mean arrival of the clock at the block's registers. The block meets
its side of each budget with 35 ps of setup uncertainty, 10 ps of hold
uncertainty and 5% on-chip variation, early and late.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - time outside the block, inputs and outputs
     - hold budget
   * - ``in0_*``, ``in1_*``
     - ``clk``
     - ``func``
     - 500 ps
     - 0
   * - ``alarm_*``
     - ``clk``
     - ``func``
     - 450 ps
     - 0
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - ``func``
     - 4 ns
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - ``func``
     - 448 ps (40% of the period)
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - ``func``
     - 4 ns (40% of the period)
     - 0
   * - every port, resets included
     - its own clock
     - ``shift``
     - 4 ns (40% of 10 ns)
     - 0

An input budget of 500 ps means that the neighbour's clock-to-output and the
wire to the pin must fit in 500 ps after the clock reaches the block's
registers. An output budget of 500 ps is what the block leaves for the wire
from its pin and the setup time of the neighbour's register. A hold budget
of 0 means that a neighbour's output must not change before the clock
reaches the block's registers, and that the block's outputs may change
right after it.

In the release 1.1 run the worst input path kept 59.9 ps of setup slack
(``in1_valid``) and the worst output path 129.8 ps (``in1_ready``) at
``SS_EOL``. The worst output hold slack was 95.4 ps at ``SS_EOL`` and
41.1 ps at ``FF``, both at ``prdata[31]``. Every input met hold at every
corner, the worst by 7.7 ps at ``FF`` (``scan_in[1]`` into the head of its
chain), so the ``scan_in`` pins keep the hold budget of 0 like every other
input. All of these come from sign-off.

The budgets assume the following of the neighbours and the chip:

- The neighbours' registers are clocked at the block's mean register
  arrival. Any skew between them comes out of the neighbour's share.
- Each input is driven with the edge of a ``BUFx4_ASAP7_75t_L`` and each
  output sees 4 fF beyond the pin. A weaker driver or a longer wire must be
  buffered on the chip side, within the neighbour's share.
- ``scan_en`` and ``test_mode`` are held at 0 in functional use. ``func``
  timing relies on it.
- ``in0_ready`` and ``in1_ready`` do not depend combinationally on
  ``in0_valid`` or ``in1_valid`` (Gemlik-CT interface, Ports), so the
  parser may wait for ready before raising valid or raise valid first.

The resets have no budget of their own in ``func``, and their source needs
no timing relation to either clock. Their paths inside the block, into the
reset synchronizers and through their clear arcs, are bounded to 1,120 ps
from the pin.

Resets
------

``rst_n`` resets the core on ``clk`` and ``presetn`` the APB bridge on
``pclk``. Both are active low, asserted asynchronously and released through
a two-stage reset synchronizer inside the block, so the chip may release
them at any time relative to the clocks. They may be asserted in any order
or alone, with the outcomes given in the Gemlik-CT interface (Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks while it is low
     - ready again
   * - ``rst_n``
     - 4 cycles of ``clk``
     - ``clk`` and ``pclk`` running
     - after the clear pass, 256 ``clk`` cycles, when ``in0_ready``,
       ``in1_ready`` and ``STATUS.READY`` rise
   * - ``presetn``
     - 4 cycles of ``pclk``
     - ``clk`` and ``pclk`` running
     - an access may start in the first ``pclk`` cycle after release

At power-up the chip should:

1. Start ``clk`` and ``pclk`` with ``rst_n`` and ``presetn`` low and
   ``scan_en`` and ``test_mode`` at 0.
2. Hold both resets low for at least 4 cycles of their own clock.
3. Release both, in either order.
4. Wait for ``in0_ready`` (or poll ``STATUS.READY`` over APB) before
   sending records. An APB access before then is answered with ``pslverr``.

Both clocks must run while either reset is low, because the bridge and the
core finish or abandon their handshake only by seeing each other's signals
through synchronizers. In the release 1.1 run the sign-off bench saw
``in0_ready`` rise 258 ``clk`` cycles after the first ``clk`` edge at which
``rst_n`` was high, in every test on the RTL and in the gate-level
simulation of the final netlist. That is the 256 cycles of the clear pass
and the two synchronizer stages. A release close to a ``clk`` edge can add a
cycle, since the first synchronizer stage may resolve either way.

Scan
----

The block has eight scan chains. They are stitched after placement and
reordered once the clock tree is built, so that registers under one leaf
driver follow each other. Each chain keeps its cells and its first and last
cell through the reordering. The chains hold all 8,274 flops of the block,
and no chain crosses clocks. The reordered chain list of the build
(``4_cts_scan_chains.txt``) gives the order, clock and polarity of every
cell, and the release 1.1 run's list is the same file as release 1.0's. In
the release 1.1 run the own scan shift check passed on all eight chains of
the final netlist (``6_final.v``, the database that the netlist view
``gemlik_ct.v`` is written from), shifting each chain in the order of that
list from ``scan_in`` to ``scan_out``. For the 888
flops with asynchronous set and reset the scan input is the multiplexer in
front of the flop.

.. list-table:: Scan chains, release 1.1 run
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - cells
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 1,170 each
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``pclk``
     - 84

.. list-table:: Mode settings
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``, ``pclk``
     - ``rst_n``, ``presetn``
   * - ``func``
     - 0
     - 0
     - 1,120 ps, 10 ns
     - functional resets
   * - ``shift``
     - 1
     - 1
     - 10 ns, 10 ns
     - held high

In shift, ``scan_en`` opens every clock gate and selects the scan input of
every flop. ``test_mode`` bypasses the reset synchronizers, so the reset
pins then reach every flop directly and must be held high while shifting.
ASAP7's scan flop has an inverting output only, so a bit inverts at each
cell. Every chain has an even number of cells, so a bit leaves a chain with
the polarity it entered with. Loading every chain takes 1,170 ``clk``
cycles, and chain 7 takes 84 ``pclk`` cycles. The two clocks may shift
together or one at a time. The project's shift check passed on every chain
in the release 1.1 run, on the netlist of ``6_final`` with the reordered
chain list, with each clock alone and with both together.

Only ``func`` and ``shift`` are constrained. A capture cycle (``scan_en`` at
0 with ``test_mode`` at 1) has not been timed at any frequency.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch and
no second domain. The supply is 0.63 V at ``SS_EOL``, 0.7 V at ``TT`` and
0.77 V at ``FF``.

Inside the block the grid has followpin rails on M1 and M2, vertical M5
straps over the rows (0.216 um, one pair every 1.056 um), horizontal M8
straps and vertical M9 straps. M8 and M9 straps are 0.48 um wide with
0.04 um between a ``VDD`` and a ``VSS`` strap, a pair every 1.04 um. Only
the M9 straps are pins of the abstract (see the supply table above), and M8
lies under the abstract's obstruction. The chip connects to the M9 straps
from above.

Static IR drop was analysed with the chip's bumps fed straight onto the M9
straps under them. The bump array has one 16 um square bump per rail every
50 um in x and y, with the ``VSS`` columns 25 um east of the ``VDD``
columns. In the block's coordinates that puts 20 bumps on each rail:

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres in x (um)
     - bump centres in y (um)
   * - ``VDD``
     - 12.5, 62.5, 112.5, 162.5, 212.5
     - 12.5, 62.5, 112.5, 162.5
   * - ``VSS``
     - 37.5, 87.5, 137.5, 187.5, 237.5
     - 12.5, 62.5, 112.5, 162.5

An instance sees exactly this feed only if the chip's ``VDD`` bumps fall at
those points in its own coordinates, that is, with its origin on a multiple
of 50 um from the array's ``VDD`` origin. Instances placed at a pitch of
250 um in x and 200 um in y keep that alignment, while instances abutted at
their own width (238.41 um) do not. Any other placement, or a coarser
array, must be analysed again. The chip's own grid above M9 and the bumps'
resistance are in neither analysis.

.. list-table:: Static IR drop (limit 2% per rail)
   :header-rows: 1

   * - analysis
     - feed
     - corner and supply
     - load
     - ``VDD``
     - ``VSS``
   * - own check, release 1.1 run
     - the bump array above
     - ``SS_EOL``, 0.63 V
     - cells at an activity of 0.1 on every input, propagated, and 3 mW
       in every macro
     - 1.61% (10.20 mV)
     - 1.59% (10.00 mV)
   * - own check with the workload, release 1.1 run
     - the bump array above
     - ``SS_EOL``, 0.63 V
     - the workload's activity, sign-off's ``SS_EOL`` parasitics and 3 mW
       in every macro
     - 0.40% (2.50 mV)
     - 0.38% (2.39 mV)
   * - sign-off, release 1.1 run
     - every M9 strap, ideal
     - ``TT``, 0.7 V
     - the workload run, 69.2 mW
     - 0.25% (1.77 mV)
     - 0.22% (1.55 mV)

The own check is the one that follows the bump plan. With the default
activity it runs on parasitics estimated from placement. Its script then
reports 79.30 mW of cells and 30.00 mW of macros, while the solver reports
83.8 mW in all (release 1.1 run). With the workload the script reports
18.67 mW of cells and 30.00 mW of macros and the solver 23.3 mW. The two
have not been reconciled yet.

.. list-table:: Block power with the workload's activity, release 1.1 run (mW)
   :header-rows: 1

   * - group
     - ``TT``
     - ``SS_EOL``
   * - clock tree
     - 5.83
     - 5.67
   * - flops
     - 4.16
     - 3.57
   * - other logic
     - 11.27
     - 9.63
   * - ten SRAM macros (estimate)
     - 25.38
     - 25.38
   * - block (estimate)
     - 46.64
     - 44.24
   * - eight instances (estimate)
     - 373.1
     - 353.9

These figures come from the project's power report (``make power``) on
``6_final`` with sign-off's parasitics of each corner. The activity is that
of the testbench's workload run over its measured window (18,000 records in
54,000 ``clk`` cycles at 1.12 ns), taken without cell delays, so glitch
power is left out. Leakage is 1.42 mW of the block's figure at ``TT`` and
2.36 mW at ``SS_EOL``. The kit ships only a typical view of the SRAM macro,
and the project's ``SS_EOL`` view keeps its power tables, so the macro row
is the typical view's figure at both corners and is an estimate, and so are
the totals. Sign-off's power check, over its whole workload run at ``TT``
and with 3 mW added to each macro, reported 69.16 mW for the block. Power
at ``FF`` with the workload's activity is not available.

Floorplan keep-outs
-------------------

The abstract obstructs M1 to M9 and the threshold-voltage layers (LVTN,
LVTP, SLVTN, SLVTP) over the whole die, so the chip routes nothing across
an instance and connects to it only at its pins. Inside, signals use M1 to
M7, and M8 and M9 carry only the grid.

No standard cell or macro of the block stands within 2.16 um (eight rows)
of its die edge, and every row inside ends in a tap cell, so the block's
wells are tapped on their own and its cells need no halo. Chip cells
abutting the die edge have not been checked with DRC across the boundary.
The pin edges need M4 (west and east), M5 (north) and M7 (south) tracks
free for the chip's router over the pin spans of the pin map. The project
has set no halo around the instance and has not routed the block into a
chip, so the halo on the pin edges is the chip's choice.

Memory views
------------

The block holds ten ``fakeram_256x128`` macros (eight for the table and two
for the counters), each 16.72 x 84 um, in a band along the south edge. The
kit ships only a typical view of this macro. The project derives the other
two:

.. list-table::
   :header-rows: 1

   * - corner
     - macro view
   * - ``TT``
     - the kit's typical view as shipped
   * - ``SS_EOL``
     - the typical view with delays, transitions and timing checks scaled by
       the kit's SS/TT cell ratio and then by 1.07
   * - ``FF``
     - the typical view with delays and transitions scaled by the kit's
       FF/TT cell ratio, timing checks kept

The block's ``SS_EOL`` and ``FF`` timing models therefore rest on estimated
macro timing, and so does every timing figure in these notes that involves a
macro. The macro power in the block's power and IR figures is the typical
view's as well. Sign-off adds 3 mW for each macro to it, and the own IR
check raises each macro to 3 mW, the figure that the specification's IR
limit assumes.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/gemlik_ct/views/``
from the database that ``FINAL_STAGE`` names. The release 1.1 run judged
``6_final``, the finishing stage's database, and did not run the ECO round.
A round run by hand on a copy of the release 1.1 layout routed clean, but
its finishing stage's extraction left 119 pins over the 75 ps transition
limit after its own SLVT swaps, where sign-off found none on ``6_final``
(see Open items). ``manifest.txt`` beside the views lists each file with its
source database, the commit that made it and its md5. For the release 1.1
run it names ``6_final.odb`` and commit d7e452a for every file:

.. list-table:: Hand-off views, release 1.1 run (commit d7e452a)
   :header-rows: 1

   * - view
     - file
     - source database
     - md5
   * - layout
     - ``gemlik_ct.gds``
     - ``6_final``, as streamed by the finishing stage
     - ``d76782fb5f024fbb044b200b244690a7``
   * - abstract
     - ``gemlik_ct.lef``
     - ``6_final``
     - ``4dc54b6049bee26f17dd339b7697c141``
   * - timing model, ``SS_EOL``
     - ``gemlik_ct_SS_EOL.lib``
     - ``6_final`` with its SPEF
     - ``21f6e8d452395fe813656dc89e25b747``
   * - timing model, ``TT``
     - ``gemlik_ct_TT.lib``
     - ``6_final`` with its SPEF
     - ``b26227523e57b6459159e038cd194ae9``
   * - timing model, ``FF``
     - ``gemlik_ct_FF.lib``
     - ``6_final`` with its SPEF
     - ``5d8426b21a414fbd5979347696b0e0ff``
   * - netlist without supply pins
     - ``gemlik_ct.v``
     - ``6_final``
     - ``b2f2f54061b8d4b4759e9aa16d68e899``
   * - netlist with supply pins
     - ``gemlik_ct_pg.v``
     - ``6_final``
     - ``f066acbc3ede6d0805fa145e5dcfd09d``
   * - parasitics, ``SS_EOL``, ``TT``, ``FF``
     - ``gemlik_ct_SS_EOL.spef``, ``gemlik_ct_TT.spef``,
       ``gemlik_ct_FF.spef``
     - ``6_final``
     - ``20f0641393c6f56059d22cc7b4ea7ee4`` (all three)
   * - constraints, ``func``
     - ``gemlik_ct_func.sdc``
     - ``6_final``
     - ``cab0d8ed6838eb5ce5f025259cada95b``
   * - constraints, ``shift``
     - ``gemlik_ct_shift.sdc``
     - ``6_final``
     - ``3c057d8f435489384090168ad92eaf8b``

The abstract has the same md5 as release 1.0's and the first full pass's,
since neither the outline nor any pin changed. Every other view differs from
release 1.0's.

The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics under each corner's name. The timing models were written
with the ``func`` constraints less ``set_driving_cell``, so the chip's own
driver is timed into each input.

In the release 1.1 run every view was read back (``make check_views``). The
GDS has the LEF's outline and both netlists link with 56,775 instances.
Against flat timing of the same views, the timing models were up to 34.9 ps
optimistic in setup, 16.2 ps in input hold and 307.5 ps in output hold at
``SS_EOL`` (161.0 ps in output hold at ``FF``, both at ``in1_ready``), and
the check failed on 53 of its 56 comparisons.
The first full pass's read-back traced the same gap to two causes (Hand-off
views and their read-back, Timing model against flat timing). A model
carries no on-chip variation derate, and each output's single
clock-to-output table serves hold as well. The chip should therefore take
hold at the block's ports from flat timing (netlist and SPEF) rather than
from the models.

Open items
----------

Sign-off has nothing open. These are the rows of ``signoff/pending`` after
the release 1.1 run (last changed in commit 1955c38), all three of them the
project's own checks, with what each means for the chip. The figures are
from the release 1.1 run unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - meaning for the chip
   * - clock trunk layers (``trunk_layers``, own check)
     - 5.12 um of wire and 8 vias below M6 beyond pin access on 3 of the
       187 trunk nets, mostly M5 runs between the M5 power straps on the way
       to tap buffer inputs (3.90 um on ``clk_trunk_rib_north_0_6_net``)
     - inside the block. The clock checks pass with these pieces in place.
   * - ECO round (``eco_round``)
     - not part of the release 1.1 run. Run by hand on a copy of its layout
       (commit d7e452a), the round changed 2,127 cells and routed clean, and
       its finishing stage read 139 pins over 75 ps at ``SS_EOL``, and 119
       after 20 SLVT swaps, mostly on the round's own long-wire buffers
       (run record ECO round, The round on the release 1.1 layout)
     - the views and every figure here come from ``6_final``, the database
       before the round
   * - timing models against flat timing (``views_model``, own check)
     - 53 of the read-back's 56 comparisons fail. The models are up to
       34.9 ps optimistic in setup, 16.2 ps in input hold and 307.5 ps in
       output hold at ``SS_EOL``, and 161.0 ps in output hold at ``FF``.
     - at the block's ports. The chip must take hold at the ports from flat
       timing (netlist and SPEF), as Hand-off views above says, and should
       allow for the models' setup optimism as well.

The hold misses at ``FF`` on the ``scan_in`` pins and the pins over the
transition limit at ``SS_EOL``, open in release 1.0, are closed in release
1.1 (hold at ``FF`` +5.3 ps, worst transition 74.5 ps at ``SS_EOL``, both
from sign-off). The clock checks' bad input, also open in release 1.0, now
fails them (see Clocks).

Not yet available
-----------------

No run has produced the following yet, so these notes do not give it:

- timing of a scan capture cycle
- power at ``FF`` with the workload's activity
- an IR analysis with the chip's grid, bump resistance or any other bump
  alignment
- a route of the block into a chip, DRC across its boundary, or an analysis
  of neighbours at any distance from its edges
- an explanation of the gap between the timing model's clock tree paths and
  the own check's insertion figures, and of the IR check's two power totals
