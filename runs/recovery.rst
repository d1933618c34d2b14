Area recovery and trunk pin access
==================================

Release 1.2 (commit a08e817) routed 56,765 standard cells against the
specification's estimate of about 50,000, and four cells in ten were buffers
or inverters. This record takes each class of buffer at the stage that makes
it, and the trunk's pin access at the rule that judges it. Every change was
judged at placement, the tree stage or global route on copies of release
1.2's databases before any detailed route. The detailed records are
``place_rebuild.rst`` (placement), ``route_repair.rst`` (clock gate enables
and the routing stage's slew repair) and ``trunk_access.rst`` (trunk pin
access). The candidate run below took all of them together, and the release
run of 1.3 rebuilt it from a clean checkout (Release run, below).

Placement repair trees
----------------------

Timing-driven placement runs ``repair_design`` and ``fully_rebuffer`` at
overflow 0.63 and 0.19, while its cells are still spread out, and keeps what
they insert (``GPL-0101 ... keep resizer changes at: 1``). On release 1.2
that left 7,411 buffers, and 902 of its 5,765 repair trees met the 67.5 ps
target with their buffers taken out. Placing with those repairs virtual was
worse (12,108 repair buffers). The placement stage now takes every repair
buffer out once the placement is final, lets ``repair_design`` mend what
then fails, and rebuffers only the nets that it chained
(``place_rebuild.rst``).

Hold with the delay cells
-------------------------

The stock dont_use pattern ``*xp*`` also bars the kit's delay cells, so
hold was repaired with BUFx2 chains (5,078 buffers). All of them are there
for FF. 3,293 sit ahead of SRAM inputs, whose FF view asks 50 ps of hold,
928 on input ports and about 770 on scan shift hops between leaf drivers.
The flow now frees HB1xp67 to HB4xp67 only around ``repair_timing -hold``,
which then picks HB4xp67 (35 ps at FF into 1.4 fF against 14 ps for a
BUFx2, for 1.4 times the area). Freed for every repair, the slew repair took
HB2 and HB3 as small buffers. A slew repair after hold repair turned some
HB4 back into BUFx2 and left FF hold at -2.5 ps on global routes, so hold is
repaired after each slew repair. A detailed route of the tree and routing
stages with the delay cells found an access point on every pin
(``#stdCellPinNoAp = 0``) and converged in five iterations.

Tie cells and scan enable trees
-------------------------------

``repair_tie_fanout`` gives every constant input a tie cell of its own. 858
of release 1.2's 912 tie cells held the unused SETN pins of the
asynchronous-reset flops. After global placement the ties in each 10 um
square are now merged, one tie for up to eight loads. A tie output has no
timing arc and the Liberty gives it no capacitance limit. On release 1.2's
placement this left 153 ties. The scan enable trees split their loads into
groups of 48 on a BUFx8 instead of 24 on a BUFx4f, which took 296 buffers in
place of 614, and the placement's repair then added 170 fewer.

Clock gate enables and the routing stage's repair
-------------------------------------------------

The worst setup path of release 1.2 ended in twelve BUFx2 on the enable of
``u_displace.g_slot[6].u_slot_gate``, whose nine clones spread over 80 um of
one row band and share the gate's enable. The tree stage now gives such an
enable a fanout of its own (``route_repair.rst``). The routing stage's slew
repair sets its margin by net length, from the ratio of sign-off's
extraction to the global-route slew on release 1.2 (at most 1.098 under
10 um, 1.376 beyond), repeats long nets with BUFx4f and larger, and moves
long nets' drivers to SLVT before buffering them.

Trunk pin access
----------------

The trunk report counted every M1 to M5 piece within 2 um of a trunk pin as
pin access, which passed 563.6 um of trunk wire on release 1.2. The
specification (Clocking) now bounds pin access by the via stack, 0.091 um
around the pin, and release 1.2 reads 313.76 um and 1,332 vias beyond it on
182 of its 187 trunk nets. Three changes were tried (``trunk_access.rst``):
tree buffers stepped clear of the M5 supply straps, trunk guides below M6
cut to each pin's pin-access box, and the trunk routed first and alone with
M2 to M5 obstructed outside pin access. Routed alone, the last left 28.17 um
and 141 vias on 92 nets with 218 router violations. No full detailed route of any of them finished in time (the third, on the
candidate placement, was 10% into its first full iteration after 35 minutes
at four threads), so the three changes were taken back out of the flow and
``trunk_layers`` stays open in ``signoff/pending``. The candidate, routed as
release 1.2 was, reads 301.85 um and 1,323 vias on 183 of 187 nets.

Candidate run
-------------

The candidate is ``make signoff THREADS=8`` in a working build at commit
dc3ddb9 (the placement, tree and routing changes above with the placement's
10% rebuild margin, without the trunk changes), started from release 1.2's
synthesis, scan and floorplan outputs, whose inputs had not changed. It is a
candidate, not a release run. Detailed routing took 31 minutes and ended
with 0 violations. The routed block holds 49,789 standard cells, 6,976 fewer
than release 1.2, and the ECO round repaired two nets for transition.

Sign-off on the candidate's ``7_eco`` passed 28 checks and failed one,
``record``, because the figures moved from ``runs/signoff.csv``, which holds
release 1.2's (cell area 7,755.8 against 8,029.9 um2, setup +143.0 against
+31.0 ps). Its placed cells read 49,790. The own checks passed apart from
the trunk report.

::

   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 7755.8, recorded as 8029.9 (within 161)
           fail setup_slack_ns: 0.14303, recorded as 0.03103 (within 0.0224)
   SIGNOFF FAIL gemlik_ct (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The candidate's ECO round, with its 1 ps margin, left ``FF`` hold at
+4.44 ps at sign-off (+4.43 ps in the flow's extraction), 5.6 ps under the
10 ps to which the routing stage repairs on global routes, on a ``g_hash`` path whose launch and capture leaf
drivers sit on different spines (42.5 ps of skew against it). The ECO round
now repairs hold to 6 ps instead of 1 ps, with the delay cells. A second
round with that margin on the candidate's ``7_eco`` found it and nothing
else:

::

   [INFO FLW-0101] before the ECO: SS_EOL setup 143.03 ps hold 28.47 ps  FF setup 352.02 ps hold 4.44 ps
   [INFO FLW-0104] 0 pins within 0.5 ps of their transition limit; setup under 1.0 ps in {}, hold under 6.0 ps in {FF}
   [INFO FLW-0102] 4 cells added, resized or moved; 8 nets to route again
   [INFO FLW-0103] ECO detailed route: 0 violations left, in 7_eco_drc.rpt

``signoff run --only slack,electrical`` on that database passed both checks:
setup +143.0 ps at ``SS_EOL`` and hold +6.43 ps at ``FF``, the worst data
transition 73.8 ps.

The table sets release 1.2's figures against those of the release 1.3 run
(``release_1_3.rst``), which rebuilt this layout from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (sign-off run)
     - release 1.3 run, 077831e
     - source in the release run
   * - standard cells (taps and fill excluded)
     - 56,765
     - 49,794
     - design figures, buffer report
   * - logic (with ties), flops, buffers and inverters, clock cells
     - 24,921, 8,274, 22,544, 1,026
     - 24,162, 8,274, 16,332, 1,026
     - design figures
   * - tie cells
     - 912
     - 153
     - buffer report
   * - buffers from placement repair
     - 7,411
     - 5,338
     - buffer report
   * - hold buffers
     - 5,078 (BUFx2)
     - 2,589 (nearly all HB4xp67)
     - buffer report
   * - routing-stage repair buffers, slew and long wires
     - 2,315 and 1,684
     - 1,188 and 1,262
     - buffer report
   * - scan enable trees, ports, clock tree, gate enables
     - 615, 478, 351, none
     - 297, 478, 351, 241
     - buffer report
   * - inverters
     - 4,937
     - 4,937
     - buffer report
   * - setup WNS ``func`` ``SS_EOL``, ``TT``, ``FF``
     - +31.0, +231.2, +308.0 ps
     - +143.0, +310.0, +362.8 ps
     - sign-off
   * - setup WNS ``shift`` ``SS_EOL``
     - +903.9 ps
     - +930.0 ps
     - sign-off
   * - hold WNS ``SS_EOL``, ``TT``, ``FF`` (both modes)
     - +31.5, +14.6, +5.3 ps
     - +28.5, +15.2, +6.4 ps
     - sign-off
   * - TNS, setup and hold
     - 0
     - 0
     - sign-off
   * - worst data transition
     - 74.5 ps
     - 73.8 ps
     - sign-off
   * - clock insertion ``SS_EOL``, ``TT``, ``FF``
     - 291.1, 223.2, 198.5 ps
     - 290.2, 222.3, 197.8 ps
     - own check
   * - clock skew
     - 48.3, 40.4, 38.2 ps
     - 53.4, 44.9, 42.4 ps
     - own check
   * - clock transition
     - 42.5, 39.4, 39.7 ps
     - 41.8, 38.6, 39.3 ps
     - own check
   * - trunk below M6 beyond pin access, 0.091 um rule
     - 313.76 um, 1,332 vias, 182 nets
     - 301.85 um, 1,323 vias, 183 nets
     - trunk report
   * - trunk wire pieces beyond pin access, by length beyond it: up to 0.1, 0.5, 1 um, longer
     - 963, 557, 108, 49 (1,677)
     - 924, 546, 112, 43 (1,625)
     - trunk report, ``--pieces``
   * - trunk wire beyond pin access on M2, M3, M4, M5
     - 34.3, 168.9, 67.9, 42.6 um
     - 31.4, 155.1, 68.2, 47.1 um
     - trunk report, ``--pieces``
   * - workload power ``TT``, ``SS_EOL``
     - 46.6, 44.2 mW
     - 46.5, 44.2 mW (46.485, 44.188)
     - ``make power``
   * - standard-cell leakage ``SS_EOL``
     - 1.075 mW
     - 1.112 mW
     - ``make power``
   * - SLVT share of cells
     - 2.63%
     - 4.38%
     - design figures
   * - utilization after routing
     - 56.72%
     - 56.02%
     - design figures
   * - IR drop with the bump plan, VDD and VSS
     - 1.61%, 1.59%
     - 1.70%, 1.61%
     - own check
   * - detailed routing time, violations
     - 31.5 min, 0
     - 28.4 min, 0
     - route log

Release run
-----------

The release run (``release_1_3.rst``), one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone of commit 077831e, rebuilt the
candidate's layout exactly up to finishing (``1_synth.v`` and
``6_final.def`` have the candidate's md5 sums). Its ECO round, with the 6 ps
margin, added four hold buffers and repaired one net for transition, and
sign-off gave SIGNOFF PASS with 27 checks passed. The table above gives that
run's figures; they equal the candidate's after its second ECO round, apart
from one more long-wire buffer from the transition repair.

What is still open
------------------

The trunk's pin access stays open (``trunk_access.rst``): the release run
reads 301.85 um and 1,323 vias below M6 beyond pin access on 183 of 187
trunk nets. The rebuilt placement trees at a 20% margin gave 236 fewer
cells at global route than 10% but have no routed layout, so the flow keeps
10% (``place_rebuild.rst``). Setup slack is now well above release 1.2's,
and hold at ``FF`` rests on the ECO round, which found 4.43 ps before its
repair in the release run. Fresh global routes of the trial databases read
some ``g_hash`` scan hops 1 to 2 ps under zero at ``FF``, which the routing
stage's own repair covers but which show how little the routes leave at
that corner.
