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

The block is signed off at release 1.5, commit a1f5682. Release 1.5 changes
the displacement engine's RTL (the park into the reserved stash slot and the
``STATUS`` stage), and with it the netlist, the placement and the views. Its
abstract (``gemlik_ct.lef``) has the same md5 as release 1.3's, so the ports,
pin map and outline are unchanged.

The figures in these notes come from the release 1.5 layout (run record
Release 1.5 run). It was built from synthesis to the views by one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
d52829d with an empty ``build/``, and that commit has the RTL and flow of
a1f5682. Sign-off then ran on the same build by the same command on clean
clones of a1f5682 and of commit 778fbda, whose RTL, flow, constraints and
testbench equal a1f5682's, so every stage found its inputs unchanged. Both
judged the ECO round's database ``7_eco`` and returned SIGNOFF PASS with 27
checks passed, and the second went on to the timing reports and the
workload power.
``signoff run signoff/gemlik_ct.toml -D stage=7_eco --release -j 6 --out build/signoff_release``
on the same build returned SIGNOFF PASS with 28 passed under the release
bars, and its routing check took 6,838 s. ``make signoff`` ended with status
1, because the project's own trunk check fails on wire below M6 beyond pin
access (Open items, below). In the second run the trunk check's bad input,
a full detailed route, was killed for want of memory before it finished. It
had failed its check as it must in the first run on this build. The ECO
round added no hold buffers. It repaired two nets for data transition, with
three cells added, resized or moved, and routed seven nets again.

Release 1.3 is commit 077831e, and the release 1.4 layout failed sign-off
and is not handed off. Against release 1.3, release 1.5 has 49,882 standard
cells against 49,794 and 8,276 flops against 8,274, so the placement, the
clock tree's buffers, the scan order, the views and the timing figures
differ from release 1.3's. A figure from another run names that run, and a
figure that no run has produced is marked as not available.

Outline and pins
----------------

The origin is the southwest corner of the die, and every instance keeps the
same pin map, since the eight are copies of one abstract. Signal pins are at
the die edge on M4 (west and east), M5 (north) and M7 (south). The table
below is written from the abstract by ``doc/pin_map.py``, so it matches the
layout and not a plan. The release 1.5 run's abstract has the md5 of the
abstracts of releases 1.0 to 1.3, and the script run on it gives the table
below unchanged, so the table and its header, which names the release 1.3
abstract, are kept. After a new run,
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
without a gate hang on free buffers at the same level. In the release 1.5
run the tree stage reported 49 clock gates with 623 clones and 134 free
buffers as leaf drivers, and gave the enables of 44 gates, whose leaf
drivers span more than 30 um, 248 buffers of their own. The tree is
described in the Gemlik-CT specification (Clocking).

The chip's clock spine must deliver ``clk`` to each instance's pin early
enough that the block's registers see the edge at the same time as the
chip's registers that exchange data with it, because the port budgets count
from the mean arrival at the block's registers. The spine therefore balances
against the mean insertion delay below. The earliest and latest sinks show
the spread inside the block, and the timing models carry their own minimum
and maximum clock tree paths.

.. list-table:: Insertion delay from the clock pin, release 1.5 run (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean at the registers (sign-off)
     - ``clk`` earliest and latest sink (own check)
     - ``clk`` clock tree path in the timing models, min and max, rising
     - ``pclk`` mean at the registers (sign-off)
     - ``pclk`` earliest and latest sink (own check)
   * - ``SS_EOL``
     - 246.5
     - 240.0, 291.6
     - 210.7, 269.0
     - 100.5
     - 107.9, 110.2
   * - ``TT``
     - 186.4
     - 180.4, 221.4
     - 159.6, 205.4
     - 71.3
     - 76.1, 78.4
   * - ``FF``
     - 164.1
     - 158.2, 195.8
     - 140.8, 182.4
     - 59.5
     - 62.9, 65.9

The mean figures are sign-off's clock arrival over the registers of each
clock. The earliest and latest sinks come from the project's clock check on
its own extraction, over all 8,202 ``clk`` sinks and 84 ``pclk`` sinks, and
are the same in both modes. The clock tree paths are the same in the late
and the early timing model, and they are 13.4 to 29.3 ps shorter than the
own check's earliest and latest sinks at every corner. The difference has
not been traced. The latest ``clk`` sink at ``SS_EOL`` is 291.6 ps
(``u_displace.g_slot[4].held[66]_reg``), inside the specification's 350 ps,
and the spread over every sink is 51.7 ps against its 80 ps. The registers
that face the ports are closer together. At ``SS_EOL`` sign-off found all
2,797 of them within 13.6 ps of the mean (the furthest at 232.9 ps,
``u_ingress0.stored[0]_reg``), inside its 56 ps limit. In the same run the
clock check was seen to fail on its bad input, which reads the tree moved
to LVT (1,006 buffers and gates) with the clock nets' parasitics 1.5 times
over. It found 33 tree pins over 45 ps (worst 70.1 ps) and 409.3 ps of
insertion.

The tree was built and timed with ``clk`` driven by a
``BUFx4_ASAP7_75t_L``, which gives a 17.5 ps edge at the pin at ``SS_EOL``
(sign-off timing report, release 1.5 run). A slower edge at the pin adds to
the insertion delay and to the transitions in the tree, whose worst is
41.1 ps at ``SS_EOL`` against the 45 ps limit (own check). The pin loads the
spine with 2.58 fF at ``SS_EOL``, 2.78 fF at ``TT`` and 3.08 fF at ``FF``
(timing models of the release 1.5 run, late and early alike).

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

In the release 1.5 run the worst input path kept 168.1 ps of setup slack
(``in0_data[82]``) and the worst output path 187.9 ps (``alarm_data[29]``)
at ``SS_EOL``. The worst output hold slack was 88.4 ps at ``SS_EOL`` and
39.1 ps at ``FF``, both at ``prdata[29]``. Every input met hold at every
corner in both modes, the worst by 17.1 ps at ``FF`` (``in0_data[53]``).
The ``scan_in`` pins kept at least 21.8 ps (``scan_in[7]`` into the head of
chain 7 at ``FF`` in ``shift``), so they keep the hold budget of 0 like
every other input. All of these come from sign-off's slack listing, which
gives the worst path at each endpoint, so an input path that is not the
worst at its endpoint is not in it.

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
     - after the clear pass, when ``in0_ready``, ``in1_ready`` and
       ``STATUS.READY`` rise (Gemlik-CT interface, Resets)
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
through synchronizers.

Scan
----

The block has eight scan chains. They are stitched after placement and
reordered once the clock tree is built, so that registers under one leaf
driver follow each other. Each chain keeps its cells and its first and last
cell through the reordering. The chains hold all 8,276 flops of the block,
and no chain crosses clocks. The reordered chain list of the build
(``4_cts_scan_chains.txt``) gives the order, clock and polarity of every
cell. Release 1.5 has two ``clk`` flops more than release 1.3, so chains 3
and 6 are one cell longer than the other ``clk`` chains, where release 1.3
had 1,170 cells in each. In the release 1.5 run the own scan shift check
passed on all eight chains of the final netlist (``7_eco.v``, the netlist
of the database that the netlist view ``gemlik_ct.v`` is written from),
shifting each chain in the order of that list from ``scan_in`` to
``scan_out``. For the 890 flops with asynchronous set and reset the scan
input is the multiplexer in front of the flop.

.. list-table:: Scan chains, release 1.5 run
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
     - 1,171 in chains 3 and 6, 1,170 in the others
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
cell. Chains 3 and 6 have an odd number of cells, so a bit leaves them
inverted, and the tester must allow for it. The other six chains have an
even number of cells and return a bit with the polarity it entered with.
Loading every chain takes 1,171 ``clk`` cycles, and chain 7 takes 84
``pclk`` cycles. The two clocks may shift together or one at a time. The
project's shift check passed on every chain in the release 1.5 run, on the
netlist of ``7_eco`` with the reordered chain list, with each clock alone
and with both together.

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
   * - own check, release 1.5 run
     - the bump array above
     - ``SS_EOL``, 0.63 V
     - cells at an activity of 0.1 on every input, propagated, and 3 mW
       in every macro
     - 1.64% (10.30 mV)
     - 1.64% (10.30 mV)
   * - own check with the workload, release 1.5 run
     - the bump array above
     - ``SS_EOL``, 0.63 V
     - the workload's activity, sign-off's ``SS_EOL`` parasitics and 3 mW
       in every macro
     - 0.39% (2.45 mV)
     - 0.38% (2.38 mV)
   * - sign-off, release 1.5 run
     - every M9 strap, ideal
     - ``TT``, 0.7 V
     - the workload run, 69.0 mW
     - 0.25% (1.74 mV)
     - 0.22% (1.55 mV)

The own check is the one that follows the bump plan. With the default
activity it runs on parasitics estimated from placement. Its script then
reports 77.94 mW of cells and 30.00 mW of macros, while the solver reports
82.5 mW in all (release 1.5 run). With the workload the script reports
18.71 mW of cells and 30.00 mW of macros and the solver 23.3 mW. The two
have not been reconciled yet.

.. list-table:: Block power with the workload's activity, release 1.5 run (mW)
   :header-rows: 1

   * - group
     - ``TT``
     - ``SS_EOL``
   * - clock tree
     - 5.87
     - 5.71
   * - flops
     - 4.19
     - 3.61
   * - other logic
     - 11.13
     - 9.57
   * - ten SRAM macros (estimate)
     - 25.38
     - 25.38
   * - block (estimate)
     - 46.57
     - 44.28
   * - eight instances (estimate)
     - 372.5
     - 354.2

These figures come from the project's power report (``make power``) on
``7_eco`` with sign-off's parasitics of each corner. The activity is that
of the testbench's workload run over its measured window (18,000 records in
54,000 ``clk`` cycles at 1.12 ns), taken without cell delays, so glitch
power is left out. Leakage is 1.43 mW of the block's figure at ``TT`` and
2.41 mW at ``SS_EOL`` (1.12 mW of it in the standard cells). The kit ships
only a typical view of the SRAM macro, and the project's ``SS_EOL`` view
keeps its power tables, so the macro row is the typical view's figure at
both corners and is an estimate, and so are the totals. Sign-off's power
check, over its whole workload run at ``TT`` and with 3 mW added to each
macro, reported 69.04 mW for the block. Power at ``FF`` with the workload's
activity is not available.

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
from the database that ``FINAL_STAGE`` names, ``7_eco`` by default.
``manifest.txt`` beside the views lists each file with its source database,
the commit that made it and its md5. For the release 1.5 run it names
``7_eco.odb`` and commit d52829d for every file, since the views were
written by the run that built the layout:

.. list-table:: Hand-off views, release 1.5 run (commit d52829d)
   :header-rows: 1

   * - view
     - file
     - source database
     - md5
   * - layout
     - ``gemlik_ct.gds``
     - ``7_eco``, as streamed by the ECO round's finishing step
     - ``ca0a2c1a923fef34aa4b347cdbeb373d``
   * - abstract
     - ``gemlik_ct.lef``
     - ``7_eco``
     - ``4dc54b6049bee26f17dd339b7697c141``
   * - timing model, ``SS_EOL``, late
     - ``gemlik_ct_SS_EOL.lib``
     - ``7_eco`` with its SPEF
     - ``08320a5a6dcba031e547f86ac0ab799d``
   * - timing model, ``SS_EOL``, early
     - ``gemlik_ct_SS_EOL_early.lib``
     - ``7_eco`` with its SPEF
     - ``68dfe8ac9b9acf31719340e869187c83``
   * - timing model, ``TT``, late
     - ``gemlik_ct_TT.lib``
     - ``7_eco`` with its SPEF
     - ``52114ddebece280594654a6cfc45e4ef``
   * - timing model, ``TT``, early
     - ``gemlik_ct_TT_early.lib``
     - ``7_eco`` with its SPEF
     - ``027c0b8616de2b8adfacb6936ee56779``
   * - timing model, ``FF``, late
     - ``gemlik_ct_FF.lib``
     - ``7_eco`` with its SPEF
     - ``f710a7093636dc22c3bde756e81a6ced``
   * - timing model, ``FF``, early
     - ``gemlik_ct_FF_early.lib``
     - ``7_eco`` with its SPEF
     - ``b77aeac136058522788bc1738776e267``
   * - netlist without supply pins
     - ``gemlik_ct.v``
     - ``7_eco``
     - ``8db73da913984ab9567a35c763ca275b``
   * - netlist with supply pins
     - ``gemlik_ct_pg.v``
     - ``7_eco``
     - ``9851b990e9355249ef061b82ee7cb2af``
   * - parasitics, ``SS_EOL``, ``TT``, ``FF``
     - ``gemlik_ct_SS_EOL.spef``, ``gemlik_ct_TT.spef``,
       ``gemlik_ct_FF.spef``
     - ``7_eco``
     - ``2d6b09cbbaf70712f78b26cbaa1933cf`` (all three)
   * - constraints, ``func``, ``SS_EOL``
     - ``gemlik_ct_func.sdc``
     - ``7_eco``
     - ``68c225c835791f8adaac3350ddd56ba8``
   * - constraints, ``func``, ``TT``
     - ``gemlik_ct_func_TT.sdc``
     - ``7_eco``
     - ``8338697b5c3538ae7cb6f33802ed3f16``
   * - constraints, ``func``, ``FF``
     - ``gemlik_ct_func_FF.sdc``
     - ``7_eco``
     - ``cf017732369fe2e1c1e48ff9e94be348``
   * - constraints, ``shift``, ``SS_EOL``
     - ``gemlik_ct_shift.sdc``
     - ``7_eco``
     - ``41924c868cc2a6d94aa531abcdb60658``
   * - constraints, ``shift``, ``TT``
     - ``gemlik_ct_shift_TT.sdc``
     - ``7_eco``
     - ``27a7393135828dc11f056b05ed5b515c``
   * - constraints, ``shift``, ``FF``
     - ``gemlik_ct_shift_FF.sdc``
     - ``7_eco``
     - ``03822c6767b798265f2bb125f4d29ba2``

The abstract has the same md5 as in releases 1.0 to 1.3, since no pin
moved. Every other view differs from release 1.3's, because the RTL and with
it the netlist changed. The GDS is byte for byte the ``7_eco.gds`` that
sign-off read. The kit has one set of extraction rules, so the three SPEF
files carry the same parasitics under each corner's name.

Release 1.5 is the first release with constraint views at every corner.
Each counts its port budgets from the register whose clock arrival is
nearest the mean at its own corner, which is the register that sign-off's
constraints take there:

.. list-table:: Reference registers of the constraint views, release 1.5 run
   :header-rows: 1

   * - corner
     - files
     - ``clk``
     - ``pclk``
   * - ``SS_EOL``
     - ``gemlik_ct_func.sdc``, ``gemlik_ct_shift.sdc``
     - ``u_ingress0.g_entry[1].data[89]_reg``
     - ``u_regs.u_bridge.held_address[1]_reg``
   * - ``TT``
     - ``gemlik_ct_func_TT.sdc``, ``gemlik_ct_shift_TT.sdc``
     - ``u_displace.read_full[1]_reg``
     - ``u_regs.u_bridge.held_wdata[10]_reg``
   * - ``FF``
     - ``gemlik_ct_func_FF.sdc``, ``gemlik_ct_shift_FF.sdc``
     - ``u_regs.g_stat[8].count[17]_reg``
     - ``u_regs.u_bridge.held_wdata[9]_reg``

A top timed at ``TT`` or ``FF`` should read the constraints of that corner.
The budgets are the same in every file, and only the reference register
moves. Release 1.3 carried the ``SS_EOL`` files alone, and read at ``FF``
they gave input paths up to 2.76 ps more hold slack than sign-off. That
figure is release 1.3's, and the release 1.5 views were not timed that way.

The timing models come in pairs. For each corner the late model carries
clock-to-output delays from the derated late paths and the early model
from the derated early paths, and both carry the setup and hold checks of
the inputs with the constraints' derates. A top must read the late model as
its max library and the early one as its min library. In OpenSTA that is:

.. code-block:: tcl

   read_liberty -max gemlik_ct_SS_EOL.lib
   read_liberty -min gemlik_ct_SS_EOL_early.lib

Either model read alone is safe for the checks at the inputs, but hold at
the outputs is right only with the early model. Each output's tables are
moved so that they give the derated arrival at the constraints' 4 fF load
plus the model pin's own capacitance, and they keep the slope of
``write_timing_model``'s table at other loads. The models were written with
the ``func`` constraints less ``set_driving_cell``, so the chip's own driver
is timed into each input, and they cover the functional mode only.
``write_timing_model``'s own output is kept in ``views/model_raw``. It is
not a hand-off view, since it carries no derates and times hold at the
outputs from the late paths.

In the release 1.5 run every view was read back (``make check_views``), and
the check passed. The GDS has the LEF's top cell and outline, and both
netlists link with 49,892 instances. The check then times 14 ports against
their own clock with budgets of 0, once through the late and early models
read as above and once flat on the netlist and SPEF. The inputs get a
10 ps edge, and the outputs see 10 fF so that the comparison does not fall
on the tables' 4 fF anchor. No comparison was optimistic by more than the
check's 5 ps limit:

.. list-table:: Model minus flat slack, worst of the 14 ports, release 1.5 run (ps, positive is optimistic)
   :header-rows: 1

   * - check
     - ``SS_EOL``
     - ``FF``
   * - setup at the inputs
     - +3.38 (``in1_valid``)
     - +2.79 (``in0_valid``)
   * - hold at the inputs
     - -2.60 (``in0_data[40]``)
     - -1.65 (``paddr[5]``, ``pwdata[3]``)
   * - setup at the outputs
     - +1.83 (``in1_ready``)
     - +1.04 (``in1_ready``)
   * - hold at the outputs
     - +0.42 (``alarm_data[7]``)
     - +0.09 (``alarm_data[7]``)
   * - comparisons over 5 ps
     - 0 of 28
     - 0 of 28

In release 1.1, with one model per corner, 53 of the 56 comparisons were
over 5 ps and output hold was up to 307.5 ps optimistic. The read-back's
bad input reads ``write_timing_model``'s own model as both the late and the
early view, and the check failed on it at 49 items in the release 1.5 run.
The read-back also times the block flat with the constraint views, in
``func`` and ``shift`` at ``SS_EOL`` and in ``func`` at ``FF`` with
``gemlik_ct_func_FF.sdc``. ``make signoff`` compares these sessions with
``make reports`` once the reports are written, and all six figures were
equal. In ``func`` they read setup +138.31 ps and hold +29.07 ps at
``SS_EOL``, and setup +356.21 ps and hold +7.36 ps at ``FF``, the same as
sign-off.

The models leave out the following, and the chip must allow for it:

- The input checks are scalar and were measured with an ideal input edge,
  so a slow edge at an input is not modelled. The 3.38 ps above comes from
  the read-back's 10 ps edge, and a slower edge can be expected to cost
  more.
- At the outputs the tables leave out the derate on load beyond the 4 fF
  anchor, which accounts for the 1.83 ps above at 10 fF (run record Hand-off
  views and their read-back, Late and early models). A heavier load leaves
  out more.
- The clock tree path arcs (``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk`` and ``pclk``) are kept as written,
  without derates.
- The ``TT`` models are read back and timed, but no flat ``TT`` session was
  run to compare them with.

Flat timing on the netlist with the SPEF stays the reference view for the
block's ports, and it is what to use where the models leave something out,
for example a slow input edge or the ``shift`` mode.

Open items
----------

One own check is open, and ``signoff/pending`` holds it as ``trunk_layers``.
The specification routes the clock trunk on M6 and M7 apart from pin
access, which it defines as the pin's box grown by 0.091 um. The release 1.5
layout has 311.81 um of trunk wire and 1,349 vias below M6 beyond pin access
on 181 of the 189 trunk nets, in short pieces on M2 to M5 (at most 6.31 um
on one net). Release 1.3,
read by the same rule, had 301.85 um and 1,323 vias on 183 of its 187 trunk
nets. For the chip this is a routing-rule item inside the block, and the
trunk's wires below M6 are in the extraction, the timing models and every
timing figure above. Five attempts to close it are in the run record Clock
trunk pin access. The fifth, which wires the trunk before every other net
and holds it, left no trunk wire below M6 beyond pin access on the release
1.4 run's layout, but that layout failed sign-off and is not handed off (run
record Release 1.4 run). Release 1.5 was built without it, with the trunk
routed together with the other nets as in release 1.3.

The three rows that release 1.1 left open (trunk layers under the earlier
2 um rule, the ECO round and the timing models against flat timing) were
closed in release 1.2 and stay closed.

Not yet available
-----------------

No run has produced the following yet, so these notes do not give it:

- timing of a scan capture cycle
- power at ``FF`` with the workload's activity
- timing models of the ``shift`` mode, and a flat comparison of the ``TT``
  models
- an IR analysis with the chip's grid, bump resistance or any other bump
  alignment
- a route of the block into a chip, DRC across its boundary, or an analysis
  of neighbours at any distance from its edges
- an explanation of the gap between the timing models' clock tree paths and
  the own check's insertion figures, and of the IR check's two power totals
