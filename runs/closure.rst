Closure of the first full pass's misses
=======================================

The first full pass (commit 095e9de, ``runs/full_pass.rst``) ended with
SIGNOFF FAIL on ``slack`` (hold at FF) and ``electrical`` (data transition),
and its own checks missed clock insertion, clock transition and trunk
layers. This record takes each class at its cause, in the stage that makes
it. The trials were judged at the tree stage or at global route on copies of
a placement, and one candidate run (commit 1de116c, "the candidate" below) took the
scan and routing changes through to a routed layout with the first pass's
clock tree. The release run took everything together: ``make signoff
FINAL_STAGE=6_final THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 394a7b6 (record ``runs/release.rst``).

Clock tree
----------

The first pass's tree had nine stages above each clock gate and three
below it (the gate, the tree builder's copy, the leaf buffer), and the three
earlier attempts had all adjusted that structure. The fourth attempt, planned
in the specification (Clocking) with a stage budget read from the first
pass's paths, clones every clock gate so that each copy drives its registers
directly and builds every level from the port to the leaf drivers as the
project's own trunk, with the trunk rule on M6 and M7. ``runs/clock_tree.rst``
has the diagnosis and the trials. The changed section then went through a
design review from the requirements alone (Gemlik-CT design review, C1 to
C11). Its case C3 found that a clone with 12 registers needs about 40 um of
wire and would go over 45 ps once extracted. A trial at 12 read 42.8 ps at
global route on a register clock pin, so clones now take 10 registers, which
read 39.8 ps at the worst tree pin at global route. Both trials ran the
tree stage and the global-route part of the routing stage on the candidate
run's placement, with the chains reordered.

.. list-table::
   :header-rows: 1

   * - figure (``SS_EOL`` unless marked)
     - first pass, routed
     - new tree, 12 a clone, global route
     - new tree, 10 a clone, global route
     - release run, routed
   * - insertion
     - 375.4 ps
     - 299.4 ps
     - 295.9 ps
     - 287.5 ps
   * - skew
     - 65.9 ps
     - 45.6 ps
     - 43.7 ps
     - 51.9 ps
   * - worst clock transition
     - 50.3 ps (5 pins over 45 ps)
     - 42.8 ps
     - 39.8 ps
     - 41.7 ps (0 pins over 45 ps)
   * - trunk wire below M6 beyond pin access
     - 630 um on 135 nets
     - no guide box below M6 away from pins
     - no guide box below M6 away from pins
     - 14.9 um and 35 vias on 12 of 187 nets
   * - clock gates and clock buffers of ``clk``
     - 49 and 1,815
     - 560 and 309
     - 
     - ICG cells and clock buffers counted with the registers and buffers (own check: 1,026 clock cells)

Scan chains and hold
--------------------

Most hold buffers of the first pass sat on scan hops (a register's QN
straight into the next scan input) between registers under different leaf
drivers, where the skew between the two was against the hop. The chains are
now reordered once the tree is built (``flow/scan_reorder.tcl``). Each chain
keeps its members, its head beside ``scan_in`` and its tail beside
``scan_out``, so chains stay balanced, on one clock and never end on a
synchronizer's first stage. In between, registers under one leaf driver
follow each other, the groups follow the placement walk, and a walk to the
nearest register inside a group keeps the hops short. A first version that
kept a leaf's registers in one group however far apart they lay doubled the
hop wire (19,048 to 31,172 um) and made ``repair_design`` add 1,652 buffers
in a trial on the first pass's tree. Splitting a group where its registers
lie more than 24 places apart on the walk kept the wire at 19,805 um. On the
first pass's tree, repaired as the tree stage does, the reordered chains
took 4,545 hold buffers and 261 from ``repair_design`` against 6,592 and 62
in the original order.

.. code-block:: text

   [INFO FLW-0126] scan hops between leaf drivers: 5978 before, 1663 after; 227 hop buffers removed

The hold margin at global route comes from the candidate run. Its routing
stage wrote the 961 worst FF hold endpoints after repair
(``5_route_hold_gr.rpt``), and the same endpoints were then timed on the
extracted layout. They lost 2.7 ps on average and 9.6 ps at most, and 330 of
them lost more than 5 ps, so the 5 ps margin of the first pass could not
hold. The margin is now 10 ps, and the worst of those endpoints ended at
+4.36 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - candidate (old tree, reordered chains, 10 ps)
     - release run
   * - hold buffers, tree stage and global route
     - 6,620 and 392
     - 3,831 and 1,193
     - 4,237 and 751
   * - hold at FF, worst (sign-off, or the flow's extraction for the candidate)
     - -1.46 ps on 3 endpoints
     - +4.36 ps
     - -3.1 ps on 7 endpoints, every one a ``scan_in`` port into the head of its chain (sign-off)

Data transition
---------------

The worst pin of the first pass, ``scan_en_tree_buf_2_1/A`` at 96.9 ps,
sat on the scan enable's root net. That net ran from the port buffer on the
north edge to the tops of both enable trees near the die centre, and
``repair_design`` put a single repeater on the way to one of them. The
placement script now puts a BUFx12f at the centre of the tree tops, so the
port net has one load and the root net short wires.

The other pins were data nets that the global-route estimate passed and the
extraction put over the limit, by up to 8 ps on the first pass, 11.5 ps on
the candidate run (48 pins) and 12.7 ps on the release layout (46 pins).
They were taken to the ECO round, which reads the extracted layout. On the
first pass's layout a round at 20% under the limit routed clean and left 19
other pins over (``runs/eco.rst``). For the release the round repaired 30%
under the limit, extracted its new routes and moved the driver of each net
still over the limit to the SLVT cell of the same footprint. It changed
3,016 cells, routed clean, and left more pins over the limit than before it:

.. code-block:: text

   [INFO FLW-0102] 3016 cells added, resized or moved; wires of 57544 nets cleared
   [INFO FLW-0103] ECO detailed route: 0 violations left, in 7_eco_drc.rpt
   [INFO FLW-0112] pass 1: 173 pins over the slew limit
   [INFO FLW-0112] pass 2: 146 pins over the slew limit
   [INFO FLW-0114] 25 drivers moved to SLVT; 146 pins still over the slew limit

Of the 146, 57 are enable pins of the table's cloned clock gates (write,
capacity and background write), which were within the limit before the
round, and 51 sit on repair buffers (34 of the round's long-wire buffers such as
``wire33177``), which were sized with no parasitics on their nets (EST-0027)
and then routed. The release therefore judges ``6_final``, and
data transition stays open after three attempts (the routing stage's second
repair, the ECO at 20% and the ECO at 30% with the SLVT step).

.. list-table::
   :header-rows: 1

   * - figure (``SS_EOL``)
     - first pass
     - candidate
     - release, ``6_final``
     - release, ``7_eco``
   * - pins over 75 ps
     - 19, worst 96.9 ps (sign-off)
     - 48, worst 86.5 ps (flow extraction)
     - 46, worst 87.7 ps (sign-off)
     - 146 (the round's own extraction)

The flow's timing view
----------------------

The specification (Clocks, resets and modes, Timing view of the flow) now
says why the flow's single view covers both sign-off modes, check by check.
The installed OpenROAD accepts ``define_scene -mode`` and ``read_sdc -mode``,
but a trial on the first pass's tree database stopped on an assertion in the
parasitics estimate when the scenes came after the wire settings, and with
the scenes first the ``func`` scenes timed no path at all. The one change the
review of the single view brought is that the flow now gives ``scan_en`` and
``test_mode`` the whole cycle: with the ``func`` budget of 448 ps, a trial of
the new tree read 33.7 ps of setup on the scan enable path at global route,
which no sign-off mode times.

ECO round
---------

``runs/eco.rst`` traces DRT-1231 to a kept wire that ended on a
global-route grid line inside a pin. The round now clears every signal wire
and routes again from the kept guides, and fails if the router stops or
leaves a violation. On the first pass it took FF hold from -1.46 ps to
+0.59 ps (sign-off). On the release layout it routed clean as well, but it
made data transition worse (above), so ``make eco`` stays a stage of its
own and ``make signoff`` judges ``6_final`` (``FINAL_STAGE``). What the round
needs is parasitics for the nets it creates before it sizes them, or a
second round on the extracted result, and neither was tried.

Own checks and DRC
------------------

The IR check's bad input now removes every rail stack in a 48 um band and
fails on the drop with the grid connected (``runs/power.rst``). The router's
515 checker markers all lie on the checker's own tile lines and none is
real, and sign-off's DRC passed two more window draws (``runs/drc.rst``).

Buffers
-------

``make buffer_report`` counts the buffers of a layout by the names that each
tool gives them.

.. list-table::
   :header-rows: 1

   * - origin
     - first pass
     - candidate
     - release run
   * - slew repair during timing-driven placement
     - 7,400
     - 7,445
     - 7,410
   * - hold repair
     - 7,012
     - 5,024
     - 4,988
   * - repair_design, slew
     - 1,763
     - 1,674
     - 1,860
   * - repair_design, long wires
     - 1,223
     - 1,240
     - 1,376
   * - clock tree
     - 1,334
     - 1,336
     - 351
   * - scan enable trees
     - 612
     - 613
     - 615
   * - port buffers
     - 479
     - 478
     - 478
   * - setup, capacitance, fanout and other
     - 25
     - 24
     - 15
   * - all buffers
     - 19,848
     - 17,834
     - 17,093
   * - inverters
     - 5,438
     - 5,388
     - 4,937
   * - tie cells
     - 912
     - 912
     - 912

Slew repair during timing-driven placement is the largest class, and it
serves the 75 ps limit at ``SS_EOL``. A placement that kept none of those buffers
(``-keep_resize_below_overflow 0``) needed 12,303 buffers from
``repair_design`` afterwards, against 9,382 in all with them kept, and
ended at -770 ps of setup against +75 ps, so the placer's buffers stay. The
repair margins were 10% under the limit at placement and 15% at global route
in these runs, which the extraction shows to be needed; the second round
(below) raised the global-route margin to 20%. Hold buffers fell with the chain
order and the new tree. The 912 tie cells are one per constant pin, most of
them the unused set input of an asynchronous-reset flop.

Second round
------------

The release 1.0 run left FF hold (7 ``scan_in`` paths) and data transition
(46 pins) open at sign-off, and the trunk and clock-check bad input open
among the own checks. A second round took each at its cause in the routing
and finishing stages only, so that the tree database stayed the release's:
a candidate (commit d7e452a's routing and finishing scripts, run by hand at
eight threads on a copy of the release 1.0 build's ``4_cts.odb``) and the
release 1.1 run (``runs/release_1_1.rst``), whose synthesis, placement and
tree outputs were byte-identical to release 1.0's and whose routed and
finished databases were identical to the candidate's.

Input hold. The seven misses ran from a ``scan_in`` port to its chain head.
An input's hold path runs from the reference register's early clock arrival
to the capture register's late one, with no common clock path for pessimism
removal to credit, and these paths had at least 11.5 ps at global route
(none of them among the 400 worst at ``FF`` in ``5_route_hold_gr.rpt``, whose
last entry read 11.5 ps) and -3.1 ps at sign-off, a loss of at least
14.6 ps against 9.6 ps at most on register paths. The flow's own view on the
release layout gave the same miss (-3.16 ps with ``SS_EOL`` and ``FF``
loaded, -3.12 ps with ``FF`` alone), so the reference register that each
view picks was not the cause. The ``func`` constraints now lower every
input's minimum delay by ``::flow_port_hold_margin``, which only the routing
stage sets (10 ps), so that hold repair leaves 20 ps on input paths. That
took 841 hold buffers at global route against 751, and hold at ``FF`` from
-3.1 to +5.3 ps at sign-off.

Data transition, fourth attempt. The 46 pins sat on long nets driven by
small repair buffers (``place15925``, a BUFx3, drives 52 um of mostly M5 to
two loads). A fit of each net's extracted capacitance to its routed length
per layer over 16,608 signal nets of the release layout
(``flow/rc_fit.py``) put the platform's per-layer values close on average
(median ratio of extracted to estimated capacitance 1.013) but 27% low on
M7 and 8% low on M5, with a wide spread per net: 95th percentile 1.21, 99th
1.33, and 1.36 on the worst nets. The fitted values now feed the routing
stage's estimate (``flow/rc_calibration.tcl``, generated), slew is repaired
to 20% under the limit instead of 15% (25% would have covered 5,371 pins of
the release layout), and the finishing stage extracts the routed database
in a session of its own, moves the driver of each net still over the limit
from LVT to the SLVT cell of the same footprint, and applies those swaps to
the unextracted database before the fill. At global route the repair found
1,251 nets over its target and inserted 2,045 buffers in 1,050 nets (1,280
in 664 before). After extraction 3 pins were over the limit, and two swaps
cleared them:

.. code-block:: text

   [INFO FLW-0112] pass 1: 3 pins over the slew limit
   [INFO FLW-0113] wire24395: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for slew
   [INFO FLW-0113] wire33548: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for slew
   [INFO FLW-0112] pass 2: 0 pins over the slew limit
   [INFO FLW-0098] 2 slew swaps applied from .../6_final_slew_swaps.txt

Sign-off then read no pin over 75 ps, the worst at 74.5 ps
(``_59877_/B``), which leaves 0.5 ps.

Extraction rewrites the wires. The first version of the finishing step
extracted the database and then saved it, and the router's checker read
79,623 markers on that layout (10,000 each of shorts, spacing and end-of-line
rules) against 446 once the swaps came from a separate session. OpenRCX
reorders each net's wire in the database as it extracts (one net went from
31 wire elements to 6). The ECO round had done the same: it extracted,
swapped and then saved ``7_eco_route.odb``, and the release 1.0 build's
``7_eco`` read 80,003 checker markers against 459 on ``6_final``. The round
now saves its database unextracted and leaves the swaps to the finishing
stage.

Trunk guides. Global routing gave ``clk_trunk_west_1_2_net`` 10 um on M4
where M6 was full along the ribs' row, and the detailed router changed
tracks of M6 wires through short M5 pieces on other nets. Before detailed
routing each trunk net's guides below M6 are now cut to the gcells of its
own pins, and every other box goes to M6 and M7 both (423 boxes moved,
4,671 pin-access boxes kept). Wire below M6 beyond pin access fell from
14.92 um and 35 vias on 12 nets to 5.12 um and 8 vias on 3 nets. The rest
are M5 runs between the M5 power straps on the way to tap buffer inputs:
3.90 um at x 30.444 um on ``clk_trunk_rib_north_0_6_net``, 3 um short of the
pin of ``clk_tap_north_0_6_1``, 1.02 um on ``clk_trunk_rib_north_2_2_net``
and 0.04 um on ``clk_trunk_rib_south_2_2_net``. The power grid holds one
M6-M7 and one M7-M8 via per rail in that window, and no net has an M7 wire
between x 29.8 and 31.2 um and y 91.7 and 95.8 um on the release 1.1 layout,
so M7 was free beside the M5 run. Why the router took M5 there was not
found.

Clock checks' bad input. The LVT tree alone read 331.7 ps and 42.2 ps on
the release layout, inside the limits, so the case now also reads the final
extraction with the resistance and capacitance of every ``clk*`` net 1.5
times over (``tests/cases/clock_spef_scaled.py``). On the release 1.0
layout that failed the check on all three limits: 40 tree pins over 45 ps
(worst 72.9 ps), insertion 399.0 ps and skew 83.0 ps at ``SS_EOL``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - hold at ``FF``, worst
     - -3.1 ps on 7 endpoints
     - +5.3 ps
     - sign-off
   * - hold buffers at global route
     - 751
     - 841
     - route log
   * - pins over 75 ps at ``SS_EOL``
     - 46, worst 87.7 ps
     - 0, worst 74.5 ps
     - sign-off
   * - buffers from slew repair at global route
     - 1,280 + 21
     - 2,045 + 31
     - route log
   * - trunk wire below M6 beyond pin access
     - 14.92 um, 35 vias, 12 nets
     - 5.12 um, 8 vias, 3 nets
     - own check
   * - router checker markers on the filled layout
     - 459
     - 446
     - finishing log

Third round
-----------

Trunk, third attempt. The three pieces left in release 1.1 all have the same
shape. Each net has two M7 pieces one track (64 nm) apart, and the router
joins them with an M6 to M5 to M6 step. M6 alone cannot make that step. The
M7 tracks sit 64 nm apart, a V6 cut is 32 nm wide, and the technology LEF
asks for 34 nm between V6 cuts (``SPACINGTABLE DEFAULT 0.034``), so two cuts
on neighbouring M7 tracks and the same M6 track would stand 32 nm apart. The
vertical step then has to go through M5 or M7, and the router took M5. The
gcell is 0.57 um, and the first step (y 91.79 to 95.70 um at x 30.444 um)
lies outside every M5 guide box of its net, which only costs the router
extra and does not forbid it. We read the cause from the LEF and the track
grid. This OpenROAD has no DRC command that shows the spacing marker.

.. list-table::
   :header-rows: 1

   * - net
     - lower M7 piece (um)
     - upper M7 piece (um)
     - M5 step (um)
   * - ``clk_trunk_rib_north_0_6_net``
     - x 30.480, y 85.31 to 91.81
     - x 30.416, y 95.68 to 98.59
     - x 30.444, y 91.792 to 95.696
   * - ``clk_trunk_rib_north_2_2_net``
     - x 129.680, y 87.30 to 90.72
     - x 129.744, y 91.71 to 95.78
     - x 129.708, y 90.704 to 91.728
   * - ``clk_trunk_rib_south_2_2_net``
     - x 119.824, y 72.32 to 77.92
     - x 119.760, y 78.02 to 84.38
     - x 119.724, y 77.904 to 78.032

The router never revisits a jog that is legal, so the routing stage now
looks for trunk nets with a wire piece or via below M6 whose middle lies
more than 2 um from every pin of the net, clears their wires and runs the
detailed router once more on the otherwise finished layout (``FLW-0088``,
and ``FLW-0089`` if any are left). On a copy of the release 1.1
``5_route.odb`` this rerouted the three nets on M6 and M7 with 0 violations
and left every other net's wire as it was (compared by length and shape
count over 58,412 nets). ``clk_trunk_rib_north_0_6_net`` now steps two or
three tracks per M6 piece. The second pass sweeps the whole die and adds
about 14 min to the routing stage.

.. list-table:: Candidate run from the release 1.1 tree (commit 939e70e, eight threads)
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate
     - source
   * - trunk wire below M6 beyond pin access
     - 5.12 um, 8 vias, 3 nets
     - 0.00 um, 0 vias, 0 nets
     - own check
   * - trunk wire on M5, M6, M7 (um)
     - 74.96, 2,109.22, 2,558.35
     - 69.65, 2,109.28, 2,563.98
     - own check
   * - router violations
     - 0
     - 0
     - route log
   * - router checker markers on the filled layout
     - 446
     - 446
     - finishing log
   * - setup, hold at ``SS_EOL`` (ps)
     - +31.03, +31.47
     - +31.03, +31.47
     - OpenSTA on ``6_final`` with its SPEF
   * - hold at ``FF`` (ps)
     - +5.34
     - +5.34
     - same
   * - worst data transition (ps)
     - 74.47 (``_59877_/B``)
     - 74.47 (``_59877_/B``)
     - same

The release 1.2 run (``runs/release_1_2.rst``) found the same three nets in
its routing stage and ended with 0.00 um and 0 vias below M6 beyond pin
access on all 187 trunk nets (own check, ``7_eco``), and sign-off passed on
that layout.

The ECO round and the hand-off timing models, the other two own checks open
after release 1.1, are closed in their own stages (``runs/eco.rst``, Taking
only what is left; ``runs/views.rst``, Late and early models). Release 1.2
has no open item.

The flow picks nets by the middle of each piece, while the own check
measures along the wire, so a piece whose middle is near a pin and whose
end is not would be missed by the flow and still caught by the check.

Not run
-------

The cloned netlist was simulated at gate level only by sign-off's
``gatesim`` check of the release run, which passed. The hold margin was
measured on one candidate run only. Sign-off judged the ECO round's
database in release 1.2, where the round had nothing to repair, and has not
judged a round that changed the layout.
