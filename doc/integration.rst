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

The block is signed off at release 1.5, commit a1f5682 (run record Release
1.5 run, SIGNOFF PASS with 27 checks passed). Release 1.5 changes the
displacement engine's RTL (the park into the reserved stash slot and the
``STATUS`` stage), and with it the netlist, the placement and the views.
Its abstract (``gemlik_ct.lef``) has the same md5 as release 1.3's, so the
ports, pin map and outline are unchanged. Unless a figure names
release 1.5, the figures in these notes still come from the release 1.3 run
and have not been read again from release 1.5's, so take release 1.5's
timing, clock, power and view figures from its run record.

The figures here come from the release 1.3 run,
one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 077831e with an empty ``build/``, from synthesis to the workload
power (run record Release 1.3 run). Sign-off judged the ECO round's database
``7_eco`` and returned SIGNOFF PASS with 27 checks passed, and ``signoff run
--release`` on the same build passed 28. ``make signoff`` ended with status
1, because one of the project's own checks fails: the clock trunk has wire
below M6 beyond pin access (Open items, below). The ECO round added four
hold buffers and repaired one net for transition, and routed ten nets again.

Release 1.3 is commit 077831e. Against release 1.2 (commit a08e817) it
recovers area, 49,794 standard cells against 56,765 (run record Area
recovery and trunk pin access), so the placement, the clock tree's buffers,
the scan order, the views and the timing figures differ from release
1.2's. Synthesis gave the same netlist as releases 1.0 to 1.2, and the
abstract is unchanged. A figure from another run names that run (the first
full pass is commit 095e9de, described in the run record First full pass),
and a figure that no run has produced is marked as not available.

Outline and pins
----------------

The origin is the southwest corner of the die, and every instance keeps the
same pin map, since the eight are copies of one abstract. Signal pins are at
the die edge on M4 (west and east), M5 (north) and M7 (south). The table
below is written from the abstract by ``doc/pin_map.py``, so it matches the
layout and not a plan. The release 1.3 run's abstract (commit 077831e) is
byte for byte the same as the abstracts of releases 1.0 to 1.2, and the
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
without a gate hang on free buffers at the same level. In the release 1.3
run the tree stage reported 49 clock gates with 621 clones and 131 free
buffers as leaf drivers, and gave the enables of 43 gates, whose leaf
drivers span more than 30 um, 241 buffers of their own. The tree is described in the Gemlik-CT specification
(Clocking).

The chip's clock spine must deliver ``clk`` to each instance's pin early
enough that the block's registers see the edge at the same time as the
chip's registers that exchange data with it, because the port budgets count
from the mean arrival at the block's registers. The spine therefore balances
against the mean insertion delay below. The earliest and latest sinks show
the spread inside the block, and the timing models carry their own minimum
and maximum clock tree paths.

.. list-table:: Insertion delay from the clock pin, release 1.3 run (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean at the registers (sign-off)
     - ``clk`` earliest and latest sink (own check)
     - ``clk`` clock tree path in the timing models, min and max, rising
     - ``pclk`` mean at the registers (sign-off)
     - ``pclk`` earliest and latest sink (own check)
   * - ``SS_EOL``
     - 245.1
     - 236.8, 290.2
     - 207.7, 267.6
     - 101.0
     - 108.3, 110.8
   * - ``TT``
     - 185.2
     - 177.5, 222.3
     - 156.9, 206.3
     - 71.8
     - 76.2, 78.8
   * - ``FF``
     - 163.0
     - 155.4, 197.8
     - 138.3, 184.4
     - 60.0
     - 63.0, 65.8

The mean figures are sign-off's clock arrival over the registers of each
clock. The earliest and latest sinks come from the project's clock check on
its own extraction, over all 8,200 ``clk`` sinks and 84 ``pclk`` sinks, and
are the same in both modes. The clock tree paths are the same in the late
and the early timing model, and they are 13.4 to 29.1 ps shorter than the
own check's earliest and latest sinks at every corner. The difference has
not been traced. The latest ``clk`` sink at
``SS_EOL`` is 290.2 ps (``u_counters.total_failure[31]_reg``), inside the
specification's 350 ps, and the spread over every sink is 53.4 ps against its
80 ps. The registers that face the ports are closer together. At ``SS_EOL``
sign-off found all 2,797 of them within 15.8 ps of the mean (the furthest at
229.3 ps, ``u_ingress0.write_select[6]_reg``), inside its 56 ps limit. In the same
run the clock check was seen to fail on its bad input, which reads the tree
moved to LVT (999 buffers and gates) with the clock nets' parasitics 1.5
times over. It found 42 tree pins over 45 ps (worst 69.5 ps) and 403.4 ps
of insertion.

The tree was built and timed with ``clk`` driven by a
``BUFx4_ASAP7_75t_L``, which gives a 17.5 ps edge at the pin at ``SS_EOL``
(sign-off timing report, release 1.3 run). A slower edge at the pin adds to
the insertion delay and to the transitions in the tree, whose worst is
41.8 ps at ``SS_EOL`` against the 45 ps limit (own check). The pin loads the
spine with 2.59 fF at ``SS_EOL``, 2.78 fF at ``TT`` and 3.08 fF at ``FF``
(timing models of the release 1.3 run, late and early alike).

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

In the release 1.3 run the worst input path kept 181.4 ps of setup slack
(``in1_valid``) and the worst output path 179.1 ps (``in0_ready``) at
``SS_EOL``. The worst output hold slack was 89.8 ps at ``SS_EOL`` and
40.0 ps at ``FF``, both at ``prdata[8]``. Every input met hold at every
corner in both modes, the worst by 6.4 ps at ``FF`` (``scan_in[4]`` into
the head of its chain), so the ``scan_in`` pins keep the hold budget of 0
like every other input. All of these come from sign-off.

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
cell through the reordering. The chains hold all 8,274 flops of the block,
and no chain crosses clocks. The reordered chain list of the build
(``4_cts_scan_chains.txt``) gives the order, clock and polarity of every
cell. The release 1.3 run's list differs from release 1.2's, since the
tree's leaf drivers moved, and keeps the same chain lengths. In the release
1.3 run the own scan shift check passed on all eight
chains of the final netlist (``7_eco.v``, the netlist of the database that
the netlist view ``gemlik_ct.v`` is written from), shifting each chain in
the order of that list from ``scan_in`` to ``scan_out``. For the 888
flops with asynchronous set and reset the scan input is the multiplexer in
front of the flop.

.. list-table:: Scan chains, release 1.3 run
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
in the release 1.3 run, on the netlist of ``7_eco`` with the reordered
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
   * - own check, release 1.3 run
     - the bump array above
     - ``SS_EOL``, 0.63 V
     - cells at an activity of 0.1 on every input, propagated, and 3 mW
       in every macro
     - 1.70% (10.70 mV)
     - 1.61% (10.10 mV)
   * - own check with the workload, release 1.3 run
     - the bump array above
     - ``SS_EOL``, 0.63 V
     - the workload's activity, sign-off's ``SS_EOL`` parasitics and 3 mW
       in every macro
     - 0.39% (2.47 mV)
     - 0.37% (2.36 mV)
   * - sign-off, release 1.3 run
     - every M9 strap, ideal
     - ``TT``, 0.7 V
     - the workload run, 69.0 mW
     - 0.25% (1.74 mV)
     - 0.22% (1.53 mV)

The own check is the one that follows the bump plan. With the default
activity it runs on parasitics estimated from placement. Its script then
reports 78.74 mW of cells and 30.00 mW of macros, while the solver reports
83.2 mW in all (release 1.3 run). With the workload the script reports
18.62 mW of cells and 30.00 mW of macros and the solver 23.2 mW. The two
have not been reconciled yet.

.. list-table:: Block power with the workload's activity, release 1.3 run (mW)
   :header-rows: 1

   * - group
     - ``TT``
     - ``SS_EOL``
   * - clock tree
     - 5.82
     - 5.66
   * - flops
     - 4.19
     - 3.61
   * - other logic
     - 11.10
     - 9.54
   * - ten SRAM macros (estimate)
     - 25.38
     - 25.38
   * - block (estimate)
     - 46.48
     - 44.19
   * - eight instances (estimate)
     - 371.9
     - 353.5

These figures come from the project's power report (``make power``) on
``7_eco`` with sign-off's parasitics of each corner. The activity is that
of the testbench's workload run over its measured window (18,000 records in
54,000 ``clk`` cycles at 1.12 ns), taken without cell delays, so glitch
power is left out. Leakage is 1.43 mW of the block's figure at ``TT`` and
2.40 mW at ``SS_EOL`` (1.11 mW of it in the standard cells). The kit ships only a typical view of the SRAM macro,
and the project's ``SS_EOL`` view keeps its power tables, so the macro row
is the typical view's figure at both corners and is an estimate, and so are
the totals. Sign-off's power check, over its whole workload run at ``TT``
and with 3 mW added to each macro, reported 68.97 mW for the block. Power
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
from the database that ``FINAL_STAGE`` names, ``7_eco`` by default.
``manifest.txt`` beside the views lists each file with its source database,
the commit that made it and its md5. For the release 1.3 run it names
``7_eco.odb`` and commit 077831e for every file:

.. list-table:: Hand-off views, release 1.3 run (commit 077831e)
   :header-rows: 1

   * - view
     - file
     - source database
     - md5
   * - layout
     - ``gemlik_ct.gds``
     - ``7_eco``, as streamed by the ECO round's finishing step
     - ``63f5d20b15d5bc547f8e1538ae696359``
   * - abstract
     - ``gemlik_ct.lef``
     - ``7_eco``
     - ``4dc54b6049bee26f17dd339b7697c141``
   * - timing model, ``SS_EOL``, late
     - ``gemlik_ct_SS_EOL.lib``
     - ``7_eco`` with its SPEF
     - ``09429893ce6725c5e6201d082143600d``
   * - timing model, ``SS_EOL``, early
     - ``gemlik_ct_SS_EOL_early.lib``
     - ``7_eco`` with its SPEF
     - ``3a0bf7f090c847d9789b5e850e136903``
   * - timing model, ``TT``, late
     - ``gemlik_ct_TT.lib``
     - ``7_eco`` with its SPEF
     - ``443a4044e0c14e8faf1b7ecfa6ae4a86``
   * - timing model, ``TT``, early
     - ``gemlik_ct_TT_early.lib``
     - ``7_eco`` with its SPEF
     - ``3559f292b0b6f4be323810dc291d7c13``
   * - timing model, ``FF``, late
     - ``gemlik_ct_FF.lib``
     - ``7_eco`` with its SPEF
     - ``2a4de63bc24866f725242c711e31c2ca``
   * - timing model, ``FF``, early
     - ``gemlik_ct_FF_early.lib``
     - ``7_eco`` with its SPEF
     - ``531ecf5b0a3958aff0ef1285988e15fd``
   * - netlist without supply pins
     - ``gemlik_ct.v``
     - ``7_eco``
     - ``157ca1c72d7de9872f22d4cd580af189``
   * - netlist with supply pins
     - ``gemlik_ct_pg.v``
     - ``7_eco``
     - ``11052ea09f09e9422c440286d41980a7``
   * - parasitics, ``SS_EOL``, ``TT``, ``FF``
     - ``gemlik_ct_SS_EOL.spef``, ``gemlik_ct_TT.spef``,
       ``gemlik_ct_FF.spef``
     - ``7_eco``
     - ``f2a01171e98153de8d9e3f317071b181`` (all three)
   * - constraints, ``func``
     - ``gemlik_ct_func.sdc``
     - ``7_eco``
     - ``254d599a403767f0258f2f365c4333d3``
   * - constraints, ``shift``
     - ``gemlik_ct_shift.sdc``
     - ``7_eco``
     - ``e065a9090533e3b3804638b5e583c555``

The abstract has the same md5 as in releases 1.0 to 1.2, since no pin
moved; the netlists differ from release 1.2's with the recovered buffers.
The GDS is byte for byte the ``7_eco.gds`` that sign-off read. The
constraint views give every port delay from the register whose clock
arrival is nearest the mean (``u_regs.g_stat[0].count[30]_reg`` on ``clk``
and ``u_regs.u_bridge.prdata[6]_reg`` on ``pclk`` in this run). Release 1.2
took other registers, so both constraint views differ from release 1.2's
although the budgets are the same. The kit has one set of extraction
rules, so the three SPEF files carry the same parasitics under each corner's
name.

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

In the release 1.3 run every view was read back (``make check_views``), and
the check passed. The GDS has the LEF's top cell and outline, and both
netlists link with 49,804 instances. The check then times 14 ports against
their own clock with budgets of 0, once through the late and early models
read as above and once flat on the netlist and SPEF. The inputs get a
10 ps edge, and the outputs see 10 fF so that the comparison does not fall
on the tables' 4 fF anchor. No comparison was optimistic by more than the
check's 5 ps limit:

.. list-table:: Model minus flat slack, worst of the 14 ports, release 1.3 run (ps, positive is optimistic)
   :header-rows: 1

   * - check
     - ``SS_EOL``
     - ``FF``
   * - setup at the inputs
     - +3.3 (``psel``)
     - +2.8 (``in1_valid``)
   * - hold at the inputs
     - -2.3 (``in0_valid``)
     - -1.6 (``in0_data[40]``)
   * - setup at the outputs
     - +1.7 (``in1_ready``)
     - +0.9 (``in1_ready``)
   * - hold at the outputs
     - +0.4 (``alarm_data[7]``)
     - +0.1 (``alarm_data[7]``)
   * - comparisons over 5 ps
     - 0 of 28
     - 0 of 28

In release 1.1, with one model per corner, 53 of the 56 comparisons were
over 5 ps and output hold was up to 307.5 ps optimistic. The read-back's
bad input reads ``write_timing_model``'s own model as both the late and the
early view, and the check failed on it at 49 items. The flat sessions of
the read-back were not compared with ``make reports``, which ``make
signoff`` runs after the read-back, so the check printed "not compared" for
them. At ``SS_EOL`` in ``func`` they read setup +143.03 ps and hold
+28.47 ps, the same as sign-off.

The models leave out the following, and the chip must allow for it:

- The input checks are scalar and were measured with an ideal input edge,
  so a slow edge at an input is not modelled. The 3.3 ps above comes from
  the read-back's 10 ps edge, and a slower edge can be expected to cost
  more.
- At the outputs the tables leave out the derate on load beyond the 4 fF
  anchor, which accounts for the 1.7 ps above at 10 fF (run record Hand-off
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

One own check is open; ``signoff/pending`` holds it as ``trunk_layers``.
The specification routes the clock trunk on M6 and M7 apart from pin
access, which it now defines as the pin's box grown by 0.091 um. The
release 1.3 layout has 301.85 um of trunk wire and 1,323 vias below M6
beyond pin access on 183 of the 187 trunk nets, nearly all of it short
steps on M2 to M5 beside the trunk buffers' and clock gates' pins (release
1.2, read by the same rule: 313.76 um and 1,332 vias). For the chip this
is a routing-rule item inside the block: the trunk's wires below M6 are in
the extraction, the timing models and every timing figure above. Five
attempts to close it are in the run record Clock trunk pin access. The
fifth, which wires the trunk before every other net and holds it, left no
trunk wire below M6 beyond pin access on the release 1.4 run's layout, but
that layout failed sign-off and is not handed off (run record Release 1.4
run).

The flow after release 1.3 writes the ``func`` and ``shift`` constraints at
every corner (``gemlik_ct_func_TT.sdc``, ``gemlik_ct_func_FF.sdc`` and the
same for ``shift``) beside the ``SS_EOL`` files above. Each counts its port
budgets from the register nearest the mean clock arrival at its own corner,
which is the register that sign-off's constraints take there. Read at
``FF`` with the ``SS_EOL`` file, release 1.3's views give input paths up to
2.76 ps more hold slack than sign-off; a top timed at ``FF`` should use the
``FF`` file once a release carries it.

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
