Clock trunk pin access
======================

The specification routes the trunk on M6 and M7 apart from pin access, and
until now the trunk report called every piece on M1 to M5 within 2 um of a
pin of its net pin access. On the release 1.2 layout (``6_final.odb``, the
same routing as ``7_eco``) that rule passed 563.6 um of trunk wire on M2 to
M5. M6 and M7 have a pitch of 0.064 um, so a 2 um reach is 30 tracks of
routing. The specification (Clocking) now defines pin access from the via
stack: within 0.091 um of the pin's bounding box, one M6 pitch plus the
0.027 um that the VIA56 landing on M5 reaches past its cut. The report
(``tests/trunk_report.py``, commit 4dc8b75) reads both figures from the
technology and keeps its command line, output and exit codes.

The runs below sit in scratch folders (x1 to x7) of the branch's build area.
The clock-tree stage ran once, ``flow/cts.tcl`` at commit 867c96a on the
release 1.2 ``3_place.odb`` with three threads (x4). The trunk-alone trials
(x1, x2, x6) used a scratch script that loads a ``4_cts.odb``, drops every
net but the 187 trunk nets, global-routes them with the routing stage's
layer settings, rewrites their guides as that stage does and runs the
detailed router. The routing stage itself (commit 1f5dc26, five threads,
x7) was stopped in the first pass of its full detailed route, so there is
no routed layout of the fix. Commits after those two changed only comments
in the stage scripts.

Diagnosis
---------

On the release layout the new rule finds wire or vias beyond pin access on
182 of the 187 trunk nets::

   Total below M6 beyond pin access: 313.76 um of wire and 1332 vias, on 182 of 187 trunk nets
   trunk_report: FAIL 313.76 um and 1332 vias below M6 beyond pin access on 182 of 187 nets

That is 1,677 wire pieces, 157 of them more than 0.5 um beyond pin access
and 49 more than 1 um. The longest is the M4 run of
``clk_tap_south_1_1_0_net`` from (72.297, 56.892) to (75.321, 56.892), 3.024
um long.

Congestion is not the cause. Routed alone on the release ``4_cts.odb``, with
no signal net in the way and the routing stage's guides (x1), the trunk
still had 285.43 um and 1,262 vias beyond pin access on 182 nets, and 575 of
its 1,184 pins had wire below M6 more than 0.091 um away. Two kinds of piece
show in the listing. Some join two clock gate inputs of one tap on M2 and
M3, which costs the router two vias where a climb to M6 and back costs ten
(``clk_tap_south_4_0_0_net`` runs 0.94 um of M2 and 1.31 um of M3 between
two ``ICGx5`` inputs). Others step to a free track on M4 or M5 beside the
pin. We did not count the two kinds. The guides allowed both: below M6 each
trunk pin kept its whole gcell (0.57 um) on M2 to M5, and the detailed
router only charges for leaving a guide.

Of the narrow buffer inputs (the ``A`` pins of ``BUFx24``, ``BUFx16f`` and
``BUFx12f``), 81 had no free M5 track within one M5 pitch on the release
placement, because the M5 straps cover 60% of M5 over the rows.

Fix
---

Three changes, each judged before the next:

* ``flow/cts.tcl`` moves a tree buffer along its row, by the fewest sites,
  until a free M5 track lies within 0.048 um of its input, and legalizes the
  other cells around it. On the release placement it moved 81 buffers
  (``FLW-0092``) and left none under a strap. A trial of the same step on
  the release ``4_cts.odb`` moved the same 81, and the legalizer's largest
  displacement was 1.0 um.
* ``flow/route.tcl`` cuts each trunk net's guides below M6 down to the
  pin-access box of each pin, on M2 to M5, and moves every other box to M6
  and M7. Routed alone with these guides (x2, release ``4_cts.odb``, two
  router passes, 5 violations left), the trunk had 186.69 um and 442 vias
  beyond pin access on 164 nets, and 327 pins with wire beyond it. Of the
  186.69 um, 111.91 um was on M3 and 36.69 um on M2.
* ``flow/route.tcl`` then routes the trunk first and alone, before the full
  pass: every other net is disconnected from its cells (its ports stay on
  it) and its guides are kept aside, and M2 to M5 are obstructed outside the
  pin-access boxes and the signal ports (9,098 obstructions). The nets and
  guides then come back, the obstructions go, and the full pass routes the
  rest around the trunk.

Two mistakes on the way cost a routing run each. With its ports taken off
their nets too, the detailed router stopped with signal 11 in
``processBTermsAboveTopLayer``. With a hole at every port, the supply ports,
whose pins are the M9 straps, opened the whole die, and 60 obstructions were
made in place of about 9,000.

Results
-------

The trunk report on each layout, with the pin-access rule of commit
4dc8b75. "Pins beyond" counts trunk pins with wire or a via below M6 more
than 0.091 um away, from a scratch script (not in the repository).

.. list-table::
   :header-rows: 1

   * - layout
     - beyond pin access
     - vias beyond
     - nets
     - pieces over 0.5 um
     - pins beyond
   * - release 1.2, ``6_final``, routed
     - 313.76 um
     - 1,332
     - 182 of 187
     - 157
     - 587 of 1,184
   * - trunk alone, release guides (x1, 0 violations)
     - 285.43 um
     - 1,262
     - 182
     - 160
     - 575
   * - trunk alone, pin-access guides (x2, 5 violations)
     - 186.69 um
     - 442
     - 164
     - 132
     - 327
   * - trunk alone, pin-access guides and obstructions (x6, 218 violations)
     - 28.17 um
     - 141
     - 92
     - 9
     - 85

x1 and x2 used the release ``4_cts.odb``, and x6 the ``4_cts.odb`` of x4,
with the buffers clear of the straps. x6 made its obstructions as the
routing stage does, but without the holes at the signal ports (9,062
obstructions). The last row, in the report's own words::

   Total below M6 beyond pin access: 28.17 um of wire and 141 vias, on 92 of 187 trunk nets
   trunk_report: FAIL 28.17 um and 141 vias below M6 beyond pin access on 92 of 187 nets

The 85 pins of the last row are 40 tap inputs (``BUFx16f``), 18 inputs and
12 outputs of ``BUFx24`` drivers, 12 ``BUFx12f`` inputs, one tap output and
two clock gate inputs, where the trunk alone with the release guides had 313
clock gate inputs among its 575. The longest piece is 1.664 um of M2 on
``clk_trunk_column_0_2_net`` at y 86.625 um, where the column drivers of
channel 0 stand side by side. Holes are shared by all trunk nets, so a net
can run through the holes of a neighbour's pins. Of the 219 wire pieces
beyond pin access, 89 reach at most 0.04 um beyond it, about the width and
spacing that the holes add, and 74 more than 0.1 um.

The router left 218 violations after two passes, nearly all metal spacing
and end-of-line rules on M4 and M5. A repeat of the same run with the
router's marker file (x6, ``trunk_obs_drc.rpt``, not kept) names their
sources: 165 are trunk wires against the obstructions, 48 against the VDD
and VSS straps, and 5 within one net. So the router does not keep the trunk
inside the holes, and part of what it leaves there breaks the spacing to the
M5 straps. The routing stage's own first pass (x7) read nearly the same::

   [INFO FLW-0094] trunk routed alone: 58283 other nets parked, 9098 obstructions on M2 to M5
   [INFO DRT-0199]   Number of violations = 858.
   [INFO DRT-0199]   Number of violations = 219.
   [INFO FLW-0095] trunk routed alone: 219 violations
   [INFO FLW-0096] trunk routed alone: 96 trunk nets with wire below M6 beyond pin access

The clock tree of x4 stays inside its limits, on global routes as the tree
stage reports it (release 1.2 tree stage in brackets):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew
     - worst transition
   * - ``SS_EOL``
     - 290.9 ps (295.8)
     - 44.6 ps (50.3)
     - 40.8 ps (40.8)
   * - ``FF``
     - 195.9 ps (200.0)
     - 34.3 ps (37.4)
     - 37.8 ps (37.7)

After its repair the tree stage read setup WNS -24.8 ps at ``SS_EOL``
(-25.5 ps in release 1.2) and hold WNS -0.2 ps at ``FF`` (-2.0 ps), which
the routing stage repairs. Before detailed routing x7 read
``FLW-0082 global route: setup WNS 0.0 ps, hold WNS 0.0 ps`` with no
global-route overflow. Commit 324ffdd after the run changed only comments
in ``flow/route.tcl``.

Not checked
-----------

The fix is not proven. No routed layout of it exists: the full detailed pass
of x7 was stopped in its first iteration for lack of time, so its router
violations, the trunk report on its layout, timing and the clock checks on
it are unknown. The trunk-first pass leaves 218 violations and 92 trunk nets
beyond pin access when the trunk is routed alone, and the full pass keeps
those wires unless a violation touches them, so we expect no better from a
routed layout without a further change. The next steps are to find why 165
wires break the spacing to the obstructions (whether the router gives them
their design-rule width, ``setEffectiveWidth``, or the wide-metal spacing of
0.072 um on M4 and M5), to keep the tap and driver inputs farther from the
straps, since 48 wires break the spacing to them, and to keep a net out of
the holes of other nets' pins.

An earlier full run with the first two changes only (x5, commit 867c96a)
was stopped in detailed routing as well, and gave no figure.

The trunk report's bad input (``case_trunk``) was not run. Its script
routes every net of ``4_cts.odb``, not only the clock nets as its comment
says, because that database carries global-route guides for all nets. The
new rule only shrinks the pin-access zone (0.091 um against 2 um), so a
piece beyond the old zone is beyond the new one, and the release layout,
which passed the old rule, fails the new one. Neither replaces a run of the
case.

The flow's own checks (``make own_checks``), sign-off and the later stages
were not run on any of these layouts.

A third full run, on the candidate placement of ``recovery.rst`` with all
three changes (the trunk-first pass with 227 violations and 93 nets beyond
pin access), was 10% into the first iteration of its full detailed pass
after 35 minutes at four threads and was stopped, so it gave no figure
either. None of the three changes has a routed layout, so all three were
taken back out of the tree and routing stages, which stay as in the
candidate run. The rule and the report stay, and ``trunk_layers`` stays
open in ``signoff/pending``.

Fourth attempt: the trunk routed again on the routed layout
------------------------------------------------------------

The three attempts above routed the trunk while M2 to M5 were empty or
nearly so, and the router took the free low layers beside the pins. Here
the trunk is routed again on a routed layout, where every other net keeps
its wires on M2 to M5. The trials ran beside the release 1.3 run on the
candidate's ``5_route.odb`` (commit dc3ddb9, the same routing as the release
run's, whose ``6_final.def`` has the same md5 sum). Their scripts are in
``runs/trials/``; they are not part of the flow.

x8 (``runs/trials/trunk_reroute.tcl``, six threads) takes every trunk net
with wire below M6 beyond pin access (182 by the routing stage's own count),
clears its wires, moves its guides to M6 and M7 with each pin's pin-access
box on M2 to M5, as the second attempt did, and runs the detailed router on
the routed database. Each round took about 20 minutes and ended with 0
violations. A second round on the nets still beyond gained nothing:

.. list-table::
   :header-rows: 1

   * - layout
     - beyond pin access
     - vias beyond
     - nets
     - M2, M3, M4, M5 beyond
     - pieces up to 0.1, 0.5, 1 um and longer
   * - candidate ``5_route`` (release 1.3 routing)
     - 301.85 um
     - 1,323
     - 183 of 187
     - 31.4, 155.1, 68.2, 47.1 um
     - 924, 546, 112, 43
   * - x8, first round (0 violations)
     - 168.95 um
     - 575
     - 168
     - 
     - 
   * - x8, second round (0 violations)
     - 168.66 um
     - 582
     - 167
     - 9.0, 81.1, 38.7, 39.9 um
     - 425, 308, 78, 17
   * - x9e, obstructions (0 violations with them in place)
     - 231.15 um
     - 597
     - 165
     - 26.3, 133.4, 45.3, 26.1 um
     - 414, 327, 93, 47

Figures from ``tests/trunk_report.py`` on each database; the layers and the
piece counts add up its ``--pieces`` listing (wire beyond pin access only).
Most of what is left is short: M5 steps of 0.1 to 0.3 um from the stack
over a pin to an M6 track that is free, and M3 runs between neighbouring
clock gate inputs. The router leaves a guide at track resolution whenever
that is cheaper than the climb, and on the routed layout it still finds
room for it.

x9 adds obstructions to x8's first round (``runs/trials/trunk_obstruct/``):
every free area of M2 to M5 within 1.5 um of a trunk pin, outside the
pin-access boxes, is obstructed, and the obstructions are cut clear of every
other shape. The first version (x9a) kept them 0.036 to 0.048 um from other
shapes and left 107,043 violations after the first pass, 80,003 of them M4
spacing. Their count fits the wide-metal spacing of 0.072 um, so the router
seems to have treated the obstructions as wide metal although
``setEffectiveWidth`` was set to the minimum width; we did not read its
marker file to confirm it. With 0.06 um on
M2 and M3, 0.1 um on M4 and M5 and the M4 and M5 holes grown by 0.072 um
(x9b), the first pass left 692 violations, but the router stopped in the
third pass with DRT-1231 (no access point) on ``u_counters.add_word[21]_reg/D``
and ``u_table.bg_word1[36]_reg/SI``. Keeping other cells' pins 0.04 um and
then 0.1 um clear on M2 and M3 (x9c, x9d) stopped the same way. x9e also
cleared those two pins' nets, as the ECO round does on DRT-1231, and
converged to 0 violations in seven passes (619, 150, 137, 4, 2, 2, 0; 37
minutes at four threads), but with 231.15 um beyond pin access: the gaps
left around other shapes and pins, which the router must be able to use,
are where the trunk now runs, mostly on M3.

x8 costs no timing. The clock check (``tests/clock_checks.tcl``) and the
timing reports (``flow/reports.tcl``), each on its own OpenRCX extraction in
``func``, read on the candidate's ``5_route.odb`` and on x8's second round
(both before finishing and the ECO round):

.. list-table::
   :header-rows: 1

   * - figure
     - ``5_route``
     - x8, second round
   * - clock insertion ``SS_EOL``, ``FF``
     - 290.2, 197.8 ps
     - 293.4, 200.2 ps
   * - clock skew ``SS_EOL``, ``FF``
     - 53.4, 42.4 ps
     - 49.7, 39.4 ps
   * - worst clock transition ``SS_EOL``, ``FF``
     - 41.8, 39.3 ps
     - 41.4, 38.7 ps
   * - setup WNS ``SS_EOL``, ``FF``
     - +143.03, +362.76 ps
     - +143.32, +363.36 ps
   * - hold WNS ``SS_EOL``, ``FF``
     - +28.46, +4.43 ps
     - +28.45, +5.18 ps

Neither trial reaches the rule, and neither is in the flow: x8 would add
about 20 minutes of routing for 44% less trunk wire below M6, and release
1.3 was already running when it was measured. The best routed figure is x8's, 168.66 um and 582 vias on 167 of
187 nets. What remains points to a router that cannot be told to keep a
net's low layers inside pin access: the closing step would be to draw the
via stacks from each trunk pin to M6 as the net's own fixed wiring before
the router runs, or to route the trunk on M6 and M7 outside the router.

Fifth attempt: the trunk wired first and held
---------------------------------------------

Cause
~~~~~

Each earlier attempt left the choice of layer near a pin to the detailed
router, which takes a step on M2 to M5 wherever that costs less than the
climb to M6, whatever the guides say. What the fourth attempt left was
short M5 steps from the stack over a pin to a free M6 track, M3 runs
between neighbouring clock gate inputs, and pins with no free M5 track
clear of the supply straps. Here the router no longer chooses: every trunk
pin gets an access place chosen by script, the router draws each stack
alone inside its pin's cell to that place, the trunk is routed on M6 and
M7 only between the places, and the whole wiring is held while every other
net is routed.

Fix
~~~

* Access places (``flow/trunk_procs.tcl``, ``find_access_place``): for each
  trunk pin, an M5 track within 0.043 um of the pin (pin access less one
  M5 pitch, since the router may still land a via one track over), clear
  of the supply straps by the widest M5 via landing plus the wide-metal
  spacing of 0.072 um and clear of the other stacks' M5 columns, from the
  pin up to an M6 track within one M6 pitch of the pin, where a piece of
  M6 of the layer's minimum area (0.070 um) stands 0.08 um clear of the
  supply pads on M6 (the rail stacks from M5 to M8) and of the other
  places.
* Tree stage (``flow/cts.tcl``): a tree cell with a trunk pin that has no
  access place moves along its row by the fewest sites (up to 12) that give
  every one of its trunk pins one, and the other cells are legalized
  around it; the step runs again after the timing repair's legalization.
  It covers every trunk pin (buffer inputs, the outputs of the trunk, rib
  and tap buffers, and the clock gates' inputs) and the M6 pads of the
  rail stacks as well as the M5 straps. Applied to the release 1.3 tree
  stage's database by a scratch script, it moved 130 cells, the legalizer
  displaced 210 cells by at most 1.78 um, and a second pass moved none. The
  M3 pads of the rail stacks lie under the M5 straps at the row edges; the
  router keeps the stacks' M3 pieces clear of them inside the pin's cell,
  and no stack came out beyond pin access because of them.
* Stacks session (``flow/trunk_wiring.tcl``, step ``stacks``): a scratch
  session on the routing stage's database with every other signal net
  removed gives each trunk pin a net of its own to a port on M5 at its
  access place (the M5 landing of a VIA56) and routes M2 to M5 only. At
  the release run's commit a stack that still ended beyond pin access got
  its pin's next place and was routed again; that second round left a stack
  open (below) and was taken out in commit b581547, so such a stack is now
  listed and kept.
* Trunk session (step ``trunk``): each trunk net gets a port on the M6 piece
  of each of its pins' places in place of its pins and is routed on M6 and
  M7 only.
* Routing stage (``flow/route.tcl``): the two sessions' DEF are read back,
  each trunk net's wire is written from its stacks, a VIA56 and the M6
  piece at each place, and its M6 and M7 route, and the trunk is held while
  every other net is routed: its shapes, the router's patches included,
  stand as special wires of a special net of their own, its pins are taken
  off it and its wire is detached; afterwards the pins go back and the wire
  is attached again. The trunk nets keep their rule. The stage writes
  ``5_route_trunk.rpt``, each trunk net's wire by layer and its vias before
  and after the route of the other nets, and stops if they differ.
* ECO round (``flow/eco.tcl``): the same hold around its detailed route,
  for every trunk net whose wire the round keeps.

Trials
~~~~~~

All on release 1.3 databases, in scratch folders of the build area, with
the scripts as committed unless said.

Access places on the tree stage's ``4_cts.odb``, by the rule in use at the
time (the stacks session's own count, then a scratch check of every stack
against the pin-access zone as the trunk report judges it):

.. list-table::
   :header-rows: 1

   * - stacks session
     - places
     - stacks beyond pin access
   * - port on M6 over the pin, no supply check
     - 57 pins without a place
     - not routed
   * - port 0.08 um clear of the M6 pads, 0.096 um long, 122 cells moved
     - all 1,183
     - 94 (0 violations)
   * - M5 column clear of the straps and other stacks, reach 0.067 um
     - all 1,183
     - 36
   * - reach 0.043 um, 130 cells moved
     - all 1,183
     - 9; for 7 of them no other place
   * - stack ends on M5 at the place (port on M5, M2 to M5 only)
     - all 1,183
     - 1
   * - the same and a second round for that one (release run's commit)
     - all 1,183
     - 0, but that stack open, found only by sign-off

In the 94, 36 and 9 the router landed the stack's last vias one or more M5
tracks off its port, next to a strap or an M6 pad, and joined the port on
M6; with the port on M5 it has no M6 to do that on.

A trunk session with the ports on M5 and only M6 and M7 to route on
stopped with ``DRT-0255`` (maze route cannot find a path); with M5 among
its layers it ran 2,932 um of the trunk on M5. The committed session has
its ports on the M6 pieces and routes M6 and M7 only: on the first rule's
stacks it left 0 violations with 2,390 um on M6 and 2,919 um on M7.

The hold was tried on the candidate's routed ``5_route.odb`` with the wires
of 341 signal nets cleared (four threads). With the trunk nets made special
and their pins left on them, the router cleared every violation and then
stopped with signal 11 in ``drt::io::Writer::updateDbAccessPoints``
(``odb::dbITerm::setAccessPoint``), with the pins marked special or not.
With the pins taken off and the shapes on a special net of their own, it
ended with 0 violations and all 187 trunk nets unchanged.

One routed layout (b3): the trunk wiring of the 36-stack trial installed
on the routing stage's database before its detailed route (the release
tree stage's database with the first rule's 122 cells moved), the hold, and
the detailed route at eight threads: 0 violations after eight passes
(17,881, 2,769, 2,241, 91, 8, 3, 3, 0; 18 min 20 s), all 187 trunk nets
unchanged (``5_route_trunk.rpt``), no router warning. The trunk report on
it::

   Total below M6 beyond pin access: 2.26 um of wire and 78 vias, on 30 of 187 trunk nets
   trunk_report: FAIL 2.26 um and 78 vias below M6 beyond pin access on 30 of 187 nets

Its clock (``tests/clock_checks.tcl`` on its own OpenRCX extraction,
``func``) read insertion 285.9 ps, skew 44.4 ps and worst tree transition
40.0 ps at ``SS_EOL``, and 193.9 ps, 34.2 ps and 37.5 ps at ``FF``,
against 290.2, 53.4, 41.8 and 197.8, 42.4, 39.3 ps on the release 1.3
routing at the same stage.

The committed sessions (a8, six threads) on the tree stage's database with
the committed step's 130 cells moved: the stacks session placed all 1,183
ports within pin access, routed them with 0 violations, found one stack
beyond pin access, gave it another place and routed it again (0 violations,
9 minutes in all); the trunk session ended with 0 violations (116, 8, 3, 0;
8 minutes) and 2,365 um on M6 and 2,891 um on M7. Installed on that
database as the routing stage does, the wiring passed the trunk report
before any other net was routed::

   Total below M6 beyond pin access: 0.00 um of wire and 0 vias, on 0 of 187 trunk nets
   trunk_report: PASS

The release 1.4 run is the first routed layout of the committed flow.

Release 1.4 run
~~~~~~~~~~~~~~~

The release run (``release_1_4.rst``) is the first routed layout of the
committed flow. Its tree stage moved the same 130 cells, its stacks session
again needed one second round, and its trunk session ended with 0
violations (116, 8, 3, 0). The routing stage logged::

   [INFO FLW-0162] trunk wiring installed on 187 of 187 trunk nets
   [INFO FLW-0163] trunk held through the detailed route: 0 nets changed ()
   [INFO FLW-0088] 0 trunk nets with a via or a wire middle below M6 beyond pin access:
   [INFO FLW-0084] detailed route: 0 violations left, in 5_route_drc.rpt

``5_route_trunk.rpt`` lists every trunk net's wire by layer and its vias
before and after the route of the other nets, and ends with "0 trunk nets
whose shapes changed, 0 whose lengths or vias changed". The ECO round held
all 187 trunk nets through its own route. The trunk report on the final
layout::

   Total below M6 beyond pin access: 0.00 um of wire and 0 vias, on 0 of 187 trunk nets
   trunk_report: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``7_eco``)
     - release 1.4 (``7_eco``)
   * - trunk below M6 beyond pin access
     - 301.85 um, 1,323 vias, 183 of 187 nets
     - 0.00 um, 0 vias, 0 nets
   * - beyond, by layer (M2, M3, M4, M5)
     - 31.4, 155.1, 68.2, 47.1 um
     - 0, 0, 0, 0
   * - pieces beyond, up to 0.1, 0.5, 1 um and longer
     - 924, 546, 112, 43
     - none
   * - trunk wire within pin access (M2, M3, M4, M5)
     - 71.35, 270.77, 127.11, 74.94 um in all, beyond included
     - 3.94, 33.78, 21.83, 33.79 um
   * - trunk wire on M6, M7
     - 2,107.85, 2,560.22 um
     - 2,388.74, 2,891.31 um
   * - trunk pins without an access place
     - (no access places)
     - 0 of 1,183
   * - clock insertion ``SS_EOL``, ``TT``, ``FF``
     - 290.2, 222.3, 197.8 ps
     - 283.9, 216.5, 192.0 ps
   * - clock skew ``SS_EOL``, ``TT``, ``FF``
     - 53.4, 44.9, 42.4 ps
     - 43.2, 35.3, 32.8 ps
   * - worst clock transition ``SS_EOL``, ``TT``, ``FF``
     - 41.8, 38.6, 39.3 ps
     - 38.9, 35.9, 36.4 ps
   * - router violations after the detailed route
     - 0
     - 0
   * - detailed route of the routing stage
     - 28 min 22 s
     - 19 min 4 s, after 6 min for the stacks and 7 min for the trunk

Clock figures from ``tests/clock_checks.tcl`` (own check, ``func`` and
``shift`` alike), trunk figures from ``tests/trunk_report.py``, summed over
its per-net rows. Setup and hold are in the release record.

What sign-off found
~~~~~~~~~~~~~~~~~~~

The layout that passed the trunk report failed sign-off on three faults of
the trunk wiring (and on a fourth, the scan-enable transitions, which the
release record describes):

* One stack was open. In the release run the stacks session's first pass
  left one stack beyond pin access, and the second round gave it another
  access place by moving its port; the router routed it again to the port's
  old access point, and the trunk's via went to the new place. Sign-off's
  ``lvs`` and ``parasitics`` checks named ``clk_tap_north_4_0_1_net``
  (the input of ``u_counters.u_product_gate.u_icg_clone_1``). The trunk
  report measures wire by layer and cannot see an open. Making a new net
  and port for the stack in the same session stopped the router
  (``DRT-0104``), so the round was taken out (commit b581547): a stack
  beyond pin access is listed and kept, and a stack that misses its port
  stops the session. On the release 1.3 tree stage's database with the
  committed moves the session then ends with every stack on its port and
  one stack (that same pin) beyond pin access.
* Sign-off's ``drc`` found 23 violations of M3.S.6, corner-to-corner spacing
  of 20 nm between two M3 shapes, which release 1.3 did not have, and its
  ``routing`` check 39 corner-spacing violations on M2, M3 and M4. Each lies
  at a corner of a low-layer piece of a trunk stack (for example
  ``clk_tap_north_1_4_0_net`` at (81.64, 109.72) um). While the trunk is
  held its shapes are special wires, and the router kept the signal wires'
  corners closer to them than the rules allow. We have not fixed it. The
  next step is to make the held shapes larger by the corner spacing on M2
  to M5 for the route, so that the router keeps the signal wires off them,
  or to hold the trunk's low-layer pieces as blockages with that margin.
* Sign-off's ``routing`` check found 335 trunk M5 pieces under the minimum
  area (0.002 um2). A stack ends on M5 at its access place, where the
  routing stage adds a VIA56 whose M5 landing is 0.024 by 0.054 um; in the
  stacks session the port made up the area, so the router added no patch.
  We have not fixed it either. The next step is to write the landing as an
  M5 piece of the minimum area, centred on the via, which the access
  place's column already keeps clear.

So the trunk criterion is met on a routed layout, but not yet on one that
passes sign-off, and ``trunk_layers`` stays in ``signoff/pending``.

Sixth attempt: M5 landing pieces and the spacing beside the held trunk
---------------------------------------------------------------------

The fifth attempt left two faults of the trunk wiring that only sign-off
saw: M5 pieces under the minimum area at the stacks' landings, and corner
spacing between held trunk shapes and signal wires. This attempt fixes the
first in the flow and studies the second on a routed layout.

M5 landing pieces. A stack's last via lands on the M5 box of a VIA56,
0.024 by 0.054 um, under M5's minimum area of 0.002 um2, and in the stacks
session the port made up the area, so the router added no patch. The
stacks session now makes each port the M5 piece of minimum area at the
landing (``landing_patch``, 0.024 by 0.084 um, running from the far side of
the landing towards the pin, inside the column that the access place keeps
clear), and the routing stage writes that piece into the trunk net's wire
with the VIA56 and the M6 piece. ``stacks_map.txt`` carries the piece beside
the landing.

Trial t6
~~~~~~~~

t6 ran ``make route TRUNK_FIRST=1 THREADS=8`` and ``make finish`` on a clean
clone of 2d3d85e with the landing pieces as uncommitted changes (committed
in the same form afterwards), on a build copied from release 1.5's up to
placement, so synthesis to placement were "inputs unchanged" and the tree
and routing stages ran on release 1.5's placement. It ran from 12:21 to
14:51 beside the release 1.5 sign-off runs, which slowed its detailed route
(iteration 0 alone took 20 min). The routing stage logged::

   [INFO FLW-0168] 1004 tree cells with trunk pins: 125 moved along their rows to give each trunk pin an access place
   [INFO FLW-0153] 1192 stack ports, 0 of them beyond pin access
   [INFO FLW-0154] stacks routed: 0 violations
   [WARNING FLW-0170] u_table.g_bank\[4\].u_data_gate.u_icg_clone_6/CLK: its stack runs below M6 beyond pin access
   [WARNING FLW-0170] u_table.u_bg_gate.u_icg_clone_16/CLK: its stack runs below M6 beyond pin access
   [INFO FLW-0156] trunk routed on M6 and M7: 0 violations
   [INFO FLW-0162] trunk wiring installed on 189 of 189 trunk nets
   [INFO FLW-0163] trunk held through the detailed route: 0 nets changed ()
   [INFO FLW-0088] 1 trunk nets with a via or a wire middle below M6 beyond pin access: clk_tap_south_2_1_0_net
   [INFO FLW-0084] detailed route: 0 violations left, in 5_route_drc.rpt

The trunk report on t6's ``6_final`` (no ECO round was run)::

   Total below M6 beyond pin access: 0.11 um of wire and 4 vias, on 1 of 189 trunk nets
   trunk_report: FAIL 0.11 um and 4 vias below M6 beyond pin access on 1 of 189 nets

against 311.81 um and 1,349 vias on 181 nets in release 1.5. The one net is
``clk_tap_south_2_1_0_net``: a stack near (120.35, 58.86) um runs 0.025 um
past pin access on M3 and M5 with two vias, and two short M4 steps add the
rest. The stacks session placed every port within pin
access, and the router still ended two stacks outside it, one more than in
the release 1.4 run.

Corner spacing beside the held trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gemlik_ct.toml -D stage=6_final --only drc,routing -j 6
--out build/signoff_t6`` on t6::

   FAIL  drc          3 of 5 items passed, 2855 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (157.80, 110.10) in gemlik_ct, (123.50, 85.26) in gemlik_ct; stock blocks have none
           fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (6.79, 95.66) in gemlik_ct, (6.83, 135.64) in gemlik_ct, (72.82, 67.09) in gemlik_ct and 12 more; stock blocks have none
           note: the deck ran on 87 of the die's 432 windows; --seed draws others

and the routing check::

   FAIL  routing      5 of 9 items passed, 5817 s
           fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _23961_ and clk_tap_north_3_1_0_net at 157.797 110.097 um, ...
           fail rules/Corner_Spacing/M3: 26 in .../routing/violations.txt: _07622_ and clk_trunk_rib_north_4_0_net at 198.315 90.801 um, ...
           fail rules/Corner_Spacing/M4: 3 in .../routing/violations.txt: _22333_ and clk_tap_north_0_0_1_net at 6.239 95.940 um, ...
           fail rules/Corner_Spacing/M5: 1 in .../routing/violations.txt: _16194_ and clk_tap_north_1_1_1_net at 74.388 103.385 um
   SIGNOFF FAIL gemlik_ct (not signed off): 0 passed; failed: routing, drc; not run: ...

The routing check found no M5 piece under the minimum area, where the
release 1.4 layout had 335, so the landing pieces cure that fault. What is
left is corner spacing, 33 items on M2 to M5, every one between a trunk net
and a signal net.

The finishing stage's run of the router's own checker
(``6_final_drc.rpt``) holds 506 markers, against 470 on release 1.5's
layout. Of them, 35 lie between a trunk net and a signal net on M2 to M5:
31 of corner spacing (4 on M2, 27 on M3, 3 on M4, 1 on M5) and 4 of the
end-of-line and spacing rules. Each of the 17 corner-spacing faults that
sign-off's deck found in its windows lies on one of those markers, within
0.03 um of its centre, and every one is between a trunk net (a tap, or one
rib) and a signal net, for example ``net46781`` and
``clk_tap_north_0_0_1_net`` at (6.79, 95.66) um. A typical marker is 18 by
8 nm on M3: the end of a signal wire on the next track stands 8 nm past
the end of a held stack piece, 19.7 nm corner to corner against 20 nm. The
router keeps its corner rule between its own wires but not against the
held special wires, and its checker sees the faults once the trunk is
released, so the checker can find every spot to repair.

Spacing repair (scratch)
~~~~~~~~~~~~~~~~~~~~~~~~

``runs/trials/trunk_spacing_repair.tcl`` runs on a copy of t6's
``5_route.odb``: it reads the trunk's routing statements from DEF, runs the
router's checker in a session of its own (a ``detailed_route`` after
``drt::check_drc`` in one session stopped with ``DRT-0049``), and for each
marker between the trunk and a signal net puts an obstruction over the
marker and clears the signal net's wire. It then holds the trunk as the
routing stage does, runs the detailed router, releases the trunk and takes
the obstructions away, for up to three rounds. Its first round put 35
obstructions down and cleared 29 signal nets. The first run of that route
stopped with ``DRT-1231`` (``u_displace.bg_entry[33]_reg/SE`` has no access
point, away from every marker), as an ECO route on a routed block can; the
script now clears such a pin's net as well and routes again.

The second run of the round's route passed pin access and ended after its
optimization iterations with 95 router violations, level from one
iteration to the next: 53 shorts, 33 end-of-line keep-outs, 3 end-of-line
spacings, 3 metal spacings and 3 cut spacings, most of them between a
cleared signal net and its neighbours (for example ``net46781`` against
``in1_data[52]``) and one against an obstruction. The router's checker,
run on the released layout before round 1, then found 474 markers in all
(506 before the round), 64 of them corner spacing (95 before), only 3
between the trunk and a signal net (35 before), and one short, the same one
as before the round. The two readings disagree: the checker does not judge
connectivity, so cleared nets that the router left open or partly routed
would not show in it. Connectivity and sign-off were not checked on the
repaired layout, and the session was stopped in round 1's route. So the
markers show the way, and the open question is whether the router can
route the cleared nets cleanly. The obstruction over a marker also takes
the track that a cleared net's pin access may need, and clearing 29 nets at
once in crowded pin areas may be the cause. The next step is to clear one
net a marker with an obstruction the size of the marker's corner gap only,
check connectivity after the round, or to keep the signal nets and move the
held trunk piece's line end instead (the stacks are drawn in a session of
their own, where a keep-out of the corner spacing around each stack piece
costs no signal track).

Sixth attempt's figures against release 1.5, both on release 1.5's
placement:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``7_eco``)
     - t6 (``6_final``, no ECO round)
   * - trunk below M6 beyond pin access
     - 311.81 um, 1,349 vias, 181 of 189 nets
     - 0.11 um, 4 vias, 1 of 189 nets
   * - sign-off ``routing``
     - pass
     - 33 corner spacing items beside the trunk (M2 3, M3 26, M4 3, M5 1), no M5 area item
   * - sign-off ``drc`` (87 of 432 windows)
     - pass
     - 17 corner spacing faults (M2.S.6 2, M3.S.6 15)
   * - router checker markers, all, and trunk to signal net
     - 470, 2
     - 506, 35
   * - router violations after the detailed route
     - 0
     - 0

The trunk picture of t6's ``6_final`` is ``runs/images/trunk_t6.png`` (red:
below M6 beyond pin access), and the sign-off and trunk report lines are in
``runs/reports/trunk_t6_excerpt.txt``.

.. image:: images/trunk_t6.png
   :width: 600

Not run on t6: the ECO round, the views, timing and clock reports, and the
rest of sign-off. The landing pieces are committed in
``flow/trunk_procs.tcl`` and ``flow/trunk_wiring.tcl``, behind
``TRUNK_FIRST=1``, which no release runs. The spacing repair stays in
``runs/trials/``, outside the flow, since its one round left the router
with 95 violations and was not judged further.
