Clock tree with cloned clock gates
==================================

This is the fourth attempt at the clock insertion limit, and the first that
changes the structure of the tree. The clock-tree stage (``flow/cts.tcl`` at
commit cb820c6, four threads) ran on the placement of the first full pass
(``3_place.odb`` of 095e9de). Its result was then taken through the
global-route part of the routing stage, copied from ``flow/route.tcl``
(global route, estimate on the global routes, ``repair_design``, setup and
hold repair with incremental routes), in a scratch script outside the
repository. That script measured the clock as ``tests/clock_checks.tcl`` does
(tree walk from the port, late rising arrivals at every register and macro
clock pin, worst rise or fall slew at any tree pin), with both corners loaded.
The same script ran on the first pass's ``4_cts.odb`` for the "before"
column, so both columns are global-route estimates on the same footing.

Diagnosis
---------

On the first pass the latest register, ``u_table.bg_word0[122]_reg``, got
its clock 191.7 ps after the port at the clock pin of its gate, and 183.7 ps
later at its own pin. The five stages below the trunk were the ICGx4 (39 ps),
the tree builder's root (44 ps), a repeater (38 ps), a copy from the slew
repair (28 ps) and the leaf buffer (35 ps). They exist because one gate
drove 256 registers, so the tree builder had to build a tree under it. The
stage budget in the specification (Clocking) allows nine stages of 33 ps in
320 ps, and the first pass used eleven.

Fix
---

Every clock gate is now cloned so that each copy drives up to 12 of its
registers directly, and free registers hang on free BUFx12f buffers of 16 at
most. The tree builder no longer runs on ``clk``. The taps stand among their
leaf drivers, two taps hang on each rib, and every channel gets a column
driver level so that all of them are eight stages deep. Channel 0 was first
fed by a chain from the middle (75 ps behind the rest) and then straight
off the rise (55 ps ahead), and now takes its clock from a second spine
repeater through drivers that span back west. The macros get their own taps
on the first south rib of their channel. The slew repair and the branch
balancing are gone, and the script only reports clock nets over the 38 ps
target. Every net above the leaf drivers is driven by a ``clk_trunk_*`` or
``clk_tap_*`` cell, so the routing stage's trunk-rule pattern is unchanged.

::

   [INFO FLW-0087] leaf drivers: 49 clock gates with 511 clones, 132 free buffers
   [INFO FLW-0065] channel 0: 4 column drivers, 18 ribs, 36 taps
   [INFO FLW-0065] channel 4: 2 column drivers, 7 ribs, 14 taps
   [INFO FLW-0074] SS_EOL  insertion 298.2 ps  skew 57.0 ps  earliest early 208.2 ps  worst transition 39.2 ps at clk_tap_north_0_9_1/A (0 pins over 45 ps)
   [WARNING FLW-0069] clock net over 38.0 ps after repair: clk_trunk_west_0 (BUFx24_ASAP7_75t_SL) 41.4 ps
   [INFO FLW-0074] SS_EOL  insertion 296.1 ps  skew 55.6 ps  earliest early 207.6 ps  worst transition 41.4 ps at clk_trunk_column_1_1/A (0 pins over 45 ps)
   [INFO FLW-0076] after repair: SS_EOL  setup WNS -28.9 ps  TNS -39.4 ps  hold WNS 0.0 ps  TNS 0.0 ps
   [INFO FLW-0081] 168 trunk nets, 0 guide boxes below M6 away from pin access

The clone check (a scratch odb script on the tree before repair) found 511
clones of 49 gates, each with the same master and the same ``ENA`` and
``SE`` nets as its gate, and 6,232 registers behind them, as many as the
gates drove before. The netlist now has 560 clock gates on ``clk`` in place
of 49. Sign-off's rtl and equivalence checks compare registers, and were
not run on this layout.

Results
-------

All figures are at global route, after the routing stage's repairs on the
global routes, with slack at ``SS_EOL`` for setup and at both corners for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first pass (095e9de)
     - cloned gates (cb820c6)
   * - insertion ``SS_EOL`` / ``FF``
     - 350 ps
     - 374.6 / 244.1 ps
     - 296.1 / 200.6 ps
   * - skew ``SS_EOL`` / ``FF``
     - 80 ps
     - 57.7 / 42.3 ps
     - 55.6 / 42.1 ps
   * - worst clock transition ``SS_EOL`` / ``FF``
     - 45 ps
     - 45.8 (2 pins) / 36.9 ps
     - 41.4 / 38.6 ps
   * - macro clock pins ``SS_EOL``
     - 
     - 318.9 to 359.2 ps
     - 250.4 to 279.9 ps (registers 240.5 to 296.1 ps)
   * - non-leaf ``clk`` nets without the trunk rule
     - none but the port net
     - 878 of 1,046
     - none of 168 but the port net
   * - guide boxes below M6 away from pins, trunk nets
     - none
     - 0 (169 nets)
     - 0 (168 nets)
   * - setup / hold WNS
     - 0
     - 0 / 0
     - 0 / 0
   * - clock gates / buffers in the ``clk`` tree
     - 
     - 49 / 1,815
     - 560 / 309
   * - hold buffers, tree stage / routing stage
     - 
     - 6,620 / 392
     - 4,644 / 239
   * - standard cells after the tree stage
     - 
     - 62,033 (8,023 um2 without macros)
     - 59,306 (7,780 um2 without macros)

The latest register is now ``u_counters.product_carry[11]_reg`` in channel 4,
and the earliest ``u_table.g_bank[0].we_reg`` in channel 0. The macros lie
inside the registers' spread.

What failed or went unchecked
-----------------------------

- The 38 ps transition target was missed on four clock nets after the tree
  stage's timing repair, up to 41.4 ps on ``clk_trunk_west_0``, which was
  under 38 ps before it, because the hold buffers moved the routes. With
  the 10% that the first pass's extraction added, 41.4 ps comes to about
  45.5 ps, just over the limit.
- Nothing here was checked on a routed and extracted layout, and neither
  ``tests/trunk_report.py`` nor sign-off ran on it. The layer figure is the
  global router's guides, and the detailed router may still leave wire
  below M6.
- The tree stage ended with -28.9 ps of setup on a clock gate's enable
  (``u_displace.stash_valid[0]_reg`` to ``u_displace.g_slot[6].u_slot_gate.u_icg``).
  Each enable now reaches up to 22 gates across its registers, and
  ``repair_design`` strung a chain of BUFx2 buffers along it. The routing
  stage's repair met it at global route. Hold after the tree stage was
  -9.5 ps at ``FF`` (first pass -6.1 ps), also met at global route.
- Every clone's test enable joins the same ``scan_en`` tree net as its
  gate, so that tree carries 511 more pins. It already failed sign-off's
  slew limit on the first pass (96.9 ps). Shift timing was not looked at.
- The macros are not clocked ahead of the registers as a whole. At
  ``SS_EOL`` they lie between 250.4 and 279.9 ps, inside the registers'
  240.5 to 296.1 ps. Whether each is ahead of the registers next to it was
  not checked, and the hold on their inputs was judged only as part of the
  global-route hold figure.
- Gate-level simulation of the cloned netlist was not run.
