ECO round
=========

The ECO round (``make eco``) takes the final layout of the first full pass
(``6_final``), repairs its last hold, slew and clock-transition misses
against sign-off's own parasitics, legalizes the new and resized cells, routes
the layout again and streams it as ``7_eco``. This record covers the run
that fixed its detailed route, made on a copy of the first full pass's
databases (commit 095e9de) with the scripts of commit 41b90ad, four threads, on a shared
machine::

   make -o finish eco THREADS=4 ECO_SPEF=build/signoff_spef
   GCT_FINISH_FROM=build/gemlik_ct/7_eco_route.odb GCT_FINISH_NAME=7_eco \
       openroad -no_splash -threads 4 -exit flow/finish.tcl
   signoff run signoff/gemlik_ct.toml -D stage=7_eco --only slack,electrical -j 4 --out build/so_eco

``-o finish`` keeps make from rebuilding the stages before the ECO, whose
databases were copied in. ``build/signoff_spef`` holds the ``SS_EOL``,
``TT`` and ``FF`` SPEF files that sign-off extracted from ``6_final``. The
make run stopped after the last command of ``eco.tcl``, so the finishing
step was started by hand with the recipe's own command (see the last
section).

The stop in detailed routing
----------------------------

In the first full pass the round repaired as planned and then stopped in
the router's second iteration::

   [INFO FLW-0102] 846 cells added, resized or moved; 24060 nets to route again
   [INFO DRT-0199]   Number of violations = 18841.
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin u_ingress0.g_entry\[2\].data\[82\]_reg/D does not have access point
   [WARNING FLW-0106] ECO detailed route stopped (DRT-1231), wires cleared within 4 um and routed again

The log of the second attempt, with the wires of every net within 4 um of
a change cleared, ends during that attempt's second iteration.

The register is an ``SDFHx1`` (orientation MX) at x = 2.538 um, 0.38 um
from the core's west edge, behind a tap cell and the hold buffer
``hold29042``. We compared every cell within 5 um of it before and after
the round's legalization. Nothing beside it was moved or resized, and the
only new cell in that window is ``hold34768``, 5 um away. We also ran the
router's pin access (``pin_access``) on ``6_final`` without fillers and on
the round's legalized database. Both gave the register the same preferred
access points, D among them at (0.315, 0.153) um from the cell's origin on
M2, that is (2.853, 139.203) um, which is also the point stored in
``6_final``. The legalization is therefore not the cause, and the pin did
not lose an access point.

The cause is a kept wire. The D net (``net25956``) was untouched by the
round and kept the wire of the first route, whose stub to the pin is in two
pieces (``6_final.def``)::

   NEW M2 ( 2745 139203 ) ( 2850 * 0 )
   NEW M2 ( 2850 139203 ) ( 2853 * 0 )

The split at x = 2.850 um lies on the pin's M2 shape (2.822 to 2.974 um) and
3 nm short of its access point. The global-route grid has a 0.57 um pitch
from x = 0, so 2.850 um is its fifth line. The detailed router works in
windows of 7 gcells and shifts them by -2 gcells in its second iteration,
which
puts a window edge on exactly that line. A point on the edge belongs to both
windows. The western window found the wire ending on the D pin, took the pin
into its net and then found none of the pin's access points inside its box,
since they all lie east of 2.850 um. The router stops with DRT-1231 in that
case. Clearing the wires near changed cells could not help, because no
change lies within 4 um of the register.

The same pattern exists elsewhere. Of the 3,941 wire segments in
``6_final.def`` that end without an extension, five end on a gcell line
(``net25956``, ``_19160_``, ``_28096_``, ``scan_en_tree_0_114`` and
``scan_en_tree_0_98``). Each lies inside the bounding box of a pin of its
own net, with the pin's preferred access point east of the split: D of
``u_ingress0.head_data[34]_reg``, D of ``u_table.cap_entry[76]_reg``, SE of
``u_displace.g_slot[6].held[39]_reg`` and SE of
``u_ingress1.g_entry[4].data[15]_reg`` besides our register. The other four
lie on window edges of the router's third iteration, so a round that kept
those wires could have stopped there next. We checked bounding boxes and
preferred points only, not the pin shapes and the full access point lists.

Fix
---

The round now clears the wires of every signal net after legalization, so
no wire of the first route survives, and the router works from the kept
guides. Only the new and changed nets are routed globally again
(``global_route -start_incremental`` before the repairs, ``-end_incremental``
after). The stage fails when ``detailed_route`` stops, and when it leaves
any violation (FLW-0109, with the database written as
``7_eco_route_failed.odb`` for inspection). The cost is a full detailed
route.

Figures
-------

The repairs matched those of the first pass's round (516 slew buffers in
362 nets, 41 cells resized, 288 hold buffers). The detailed route took 45 minutes
and 14.8 GB. Its violation count went from 17,373 after the first iteration
to 2,762 after the second, the one that had stopped before, and to 0 after
the seventh::

   [INFO FLW-0102] 846 cells added, resized or moved; wires of 59509 nets cleared
   [INFO DRT-0199]   Number of violations = 17373.
   [INFO DRT-0199]   Number of violations = 2762.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0103] ECO detailed route: 0 violations left, in 7_eco_drc.rpt
   [INFO FLW-0091] router DRC: 560 markers, in 7_eco_drc.rpt

Sign-off's slack and electrical checks on ``7_eco``::

   FAIL  slack        48 of 49 items passed
         fail pending/hold/*/FF: nothing fails under the pending row gemlik_ct:slack:hold/*/FF: remove the row
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS_EOL: 19 pins over; worst _65367_/B2 0.09695 ns (at most 0.075), place21760/A 0.09695 ns
   figures: period_ns=1.12 setup_slack_ns=0.066166 hold_slack_ns=0.000592

Every timing item passed. The slack check fails only on its pending row for
hold at ``FF``, which no longer has a miss to cover.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first full pass (``6_final``)
     - ECO round (``7_eco``)
   * - hold at ``FF`` (sign-off)
     - 0
     - -1.46 ps, 3 endpoints
     - +0.59 ps
   * - hold at ``SS_EOL`` / ``TT`` (sign-off)
     - 0
     - +18.2 / +3.5 ps
     - +20.5 / +6.0 ps
   * - setup at ``SS_EOL`` (sign-off, worst of all paths)
     - 0
     - +111.8 ps
     - +66.2 ps, ``u_sched.slot_b_reg`` to ``u_table.cap_entry[140]_reg/D``
   * - data transition at ``SS_EOL`` (sign-off)
     - 75 ps
     - 19 pins over, worst 96.9 ps on the scan enable's root net
     - 19 pins over, worst 97.0 ps at ``_65367_/B2`` and ``place21760/A``
   * - data transition at ``TT`` / ``FF`` (sign-off)
     - 75 ps
     - 2 / 2 pins over
     - 0 / 0
   * - worst clock transition at ``SS_EOL`` (flow extraction)
     - 45 ps
     - 50.3 ps, 5 pins
     - 47.8 ps, 3 pins
   * - clock insertion / skew at ``SS_EOL`` (flow extraction)
     - 350 / 80 ps
     - 375.4 / 65.9 ps
     - 372.3 / 62.9 ps
   * - detailed-route violations (router)
     - 0
     - 0
     - 0
   * - router's checker on the filled layout
     - none
     - 515 markers
     - 560 markers
   * - sign-off routing (opens, shorts, rules)
     - none
     - pass
     - not run

The round took every pin of the first pass's slew list under 75 ps, but 19
other pins are now over at ``SS_EOL``. Seven of them are pins of buffers
that the round's own ``repair_design`` added (``wire34531``, ``wire34399``,
``wire34660``, ``wire34661``, ``wire34232``, ``wire34174`` and
``load_slew34420``), and the other twelve were not traced. The new nets had
no parasitics when they were buffered (EST-0027, wire-load estimate), which
is the likely reason why the 20% slew margin did not hold once they were
routed.

What failed or was not checked
------------------------------

- The make run did not pass. ``eco.tcl`` ran to its last command
  (FLW-0103 and the ``write_db`` of ``7_eco_route.odb``), but a comment in
  ``flow/eco.tcl`` was edited while the run was going. OpenROAD had read the
  whole script, and at its end it read the 69 bytes that the edit had added,
  which stopped it with ``Ambiguous command name "e"`` and make with
  ``eco: failed``. The code that ran is the committed code (only comments
  differ), but ``make eco`` has not yet been seen to pass from end to end,
  and the stage wrote no stamp.
- Sign-off's routing, clock, DRC and LVS checks were not run on ``7_eco``;
  the routing check alone took 41 minutes on ``6_final``. The router's own
  count (0) and its checker on the filled layout (560 markers, against 515 on
  ``6_final``, not read one by one) are the only routing figures.
- Slew at ``SS_EOL`` still fails with 19 pins, on new nets (see above).
- Setup at ``SS_EOL`` fell from +111.8 to +66.2 ps with the full route.
  The flow's own view, where the scan controls are free at the core clock,
  reads -24.0 ps (TNS -2014 ps) on ``scan_en`` paths after the round. Neither
  sign-off mode times those paths at the core clock.
- The four other wires split on a gcell line were checked against pin
  bounding boxes and preferred access points only.
- The router's full list of access points could not be read back (the
  Python binding of ``dbMPin::getPinAccess`` returns an opaque object), so
  only preferred points were compared.
- A narrower fix, clearing only the changed nets and the kept nets with a
  wire end on a gcell line over one of their pins, was not tried. Note that
  ``pin_access`` run on its own uses one thread in this OpenROAD build (it
  took about 27 minutes here on a loaded machine, against 9 minutes
  inside ``detailed_route`` at four threads), so a fix that derives access
  points before routing is slow.
- ``make signoff`` still judges ``6_final``. Its target, the pending rows
  for the ECO round and for hold at ``FF``, and the README were not changed
  in this work.

Extraction inside the round
---------------------------

In release 1.0 the round extracted its routed database, moved slew
violators' drivers to SLVT and then saved ``7_eco_route.odb``. OpenRCX
reorders each net's wire in the database as it extracts, so the saved
database held the extractor's version of every wire, and the router's
checker read 80,003 markers on ``7_eco`` of the release 1.0 build against
459 on its ``6_final``. The round now saves its database unextracted, and
the finishing stage, which it runs on that database, finds the slew swaps in
a session of its own (``flow/finish.tcl``, ``flow/slew_vt.tcl``;
``runs/closure.rst``, Second round).

The round on the release 1.1 layout
-----------------------------------

The round was run by hand (``flow/eco.tcl``, then ``flow/finish.tcl`` on
its database, four threads, commit d7e452a) on a copy of the release 1.1
layout, which passes sign-off. It had nothing to repair at sign-off's bars,
but its own margins changed 2,127 cells, and it cleared the wires of all
58,412 nets and routed them again with no violation. The finishing stage's
extraction then read 139 pins over 75 ps at ``SS_EOL`` and 119 after 20
drivers moved to SLVT, mostly on the round's own long-wire buffers
(``wire34189``, ``wire34270`` and others):

.. code-block:: text

   [INFO FLW-0102] 2127 cells added, resized or moved; wires of 58412 nets cleared
   [INFO FLW-0103] ECO detailed route: 0 violations left, in 7_eco_drc.rpt
   [INFO FLW-0112] pass 1: 139 pins over the slew limit
   [INFO FLW-0112] pass 2: 119 pins over the slew limit
   [INFO FLW-0114] 20 drivers moved to SLVT; 119 pins still over the slew limit

``make signoff`` therefore keeps judging ``6_final``, and the round stays
open (``signoff/pending``).

Taking only what is left
------------------------

The round now works against the finished layout's own extraction and
repairs only what is within a small margin of the limits that sign-off
judges. It reads the ``func`` constraints with the scan controls held low,
as sign-off's ``func`` mode does, and the extraction beside the database at
``SS_EOL`` and ``FF``. On the release 1.1 layout that session gave sign-off's
worst figures to 0.01 ps (setup +31.03 ps and hold +31.47 ps at ``SS_EOL``,
hold +5.34 ps at ``FF``, 74.47 ps at ``_59877_/B``), so a pin is repaired
when it is within 0.5 ps of its transition limit and an endpoint when its
setup or hold slack is under 1 ps. Setup at ``FF`` reads 295.7 ps here
against sign-off's 308.2 ps, on the safe side.

Each net that misses is repaired on its own by ``repair_design`` with every
other net marked dont-touch, to 20% under the limit, the same margin as at
global route. Timing is repaired only in the corners with a miss. New nets
get estimates from incremental global routes, and nets that a repair
changed are estimated again from placement before a last slew pass. Only
the nets of added, resized or moved cells lose their wires, and the
detailed route runs in a session of its own. If it stops with DRT-1231, the
wire of the named pin's net is cleared and the route runs again, up to four
times. When nothing is within the margins, the round says so (``FLW-0106``)
and writes the database as it read it, and the finishing stage fills it
again. ``make signoff`` now runs the round and judges ``7_eco``.

On a copy of the release 1.1 build (commit 9205c9a, ``make eco THREADS=8``,
6 min 29 s) the round found nothing to repair, and ``7_eco.def`` was byte
for byte ``6_final.def``. ``signoff run signoff/gemlik_ct.toml -D
stage=7_eco`` on it gave SIGNOFF PASS with 28 checks passed. The round of
commit 8569f1b wrote the same ``7_eco.def`` and was not judged again.

A bad input (``tests/cases/eco_bad_input.tcl``) makes 12 swaps on the same
layout that keep every pin shape: four INVx2 become INVx1, the two BUFx2
that the finishing stage had moved to SLVT go back to LVT, and the two worst
hold paths at ``FF`` move to SLVT with their launching registers. The round
(commit 8569f1b) took 26 min 26 s, 19 min of it in the detailed route. It
added 6 slew buffers and 2 hold buffers, resized 6 cells (3 of them moved),
routed 22 nets again with 0 violations on the first attempt, and the
finishing stage needed no SLVT swap and read 446 checker markers, as on
``6_final``.

.. list-table:: Bad input, flow figures on the finishing stage's extraction (``tests/eco_figures.tcl``)
   :header-rows: 1

   * - figure
     - before the round
     - after it
   * - pins over 75 ps at ``SS_EOL``
     - 18, worst 130.47 ps
     - 0, worst 74.47 ps
   * - hold at ``FF``
     - -3.16 ps
     - +6.24 ps
   * - hold at ``SS_EOL``
     - +17.22 ps
     - +28.80 ps
   * - setup at ``SS_EOL``
     - +31.03 ps
     - +31.04 ps

``flow/eco_diff.py`` compared the wiring of the two DEFs. Of 58,422 nets,
58,219 kept their wires. The other 203 are the 14 nets of changed cells,
three neighbours that the router reworked (two with the same pieces in
another order, and one clock gate's output), and 186 clock nets whose
tapered pin-access pieces the router drew again one for one. Kept wires
therefore hold for signal nets only.

In the release 1.2 run ``make signoff`` ran the round on the new routed
layout. It again reported 0 pins within 0.5 ps of a transition limit and no
setup or hold slack under 1 ps (``FLW-0104``, ``FLW-0106``), ``7_eco.def``
equalled ``6_final.def``, and sign-off passed on ``7_eco``
(``runs/release_1_2.rst``).

Not exercised: the DRT-1231 retry, setup repair and the clock driver
ladder were never triggered. The round does not look at shift-mode hold,
``TT`` or capacitance limits, which sign-off covered on the release 1.1
layout only, and sign-off was not run on the bad input. The 0.5 ps and 1 ps
margins were not measured against what new wires do to kept neighbours. The
resizer's one-net repair (``rsz::repair_net_cmd``) crashed in the placer
with a floating-point exception in this OpenROAD build, and input nets of
resized cells stay out of the last slew pass, because one of them stopped
the resizer with RSZ-0074.
