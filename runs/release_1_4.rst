Release 1.4 run
===============

Release 1.4 was to wire the clock trunk first and hold it while every other
net is routed (``trunk_access.rst``, Fifth attempt). Its release run met the
trunk criterion and failed sign-off, so release 1.4 is not made and release
1.3 (077831e, tag ``v1.3``) stays the signed-off release.

The run
-------

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 2acd875, with ``build/`` linked to an empty folder, 20:10 to 22:39.
Stage times: synthesis, scan, floorplan and grid 3 min, placement 5 min,
clock tree 3 min, routing 45 min (stacks session 6 min, trunk session 7
min, detailed route 19 min 4 s with 0 violations), finishing 5 min, ECO
round 21 min (its detailed route stopped once on ``DRT-1231`` at
``u_table.bg_word0[126]_reg/D`` and passed on the second attempt), views 10
min, then the signoff command with the own checks beside it.

.. code-block:: text

   SIGNOFF FAIL gemlik_ct (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recipe then stopped after the buffer report, before the timing reports,
the view comparison, the workload power and the pictures: with the signoff
command failing, its subshell ended before it wrote its status, and
``wait`` stopped the recipe's shell (fixed in commit 01e1f60). Those four
steps were run afterwards on the same build, from the same clone, with
``make reports check_views_compare power pictures THREADS=4``.

.. image:: images/release_1_4_run_layout.png
   :width: 600

The trunk of the run's ``7_eco``, drawn by ``make pictures`` after the run
(nothing is drawn in red, the colour of wire below M6 beyond pin access):

.. image:: images/release_1_4_run_trunk.png
   :width: 600

What failed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
     - state
   * - ``lvs``, ``parasitics``, ``routing`` opens
     - ``clk_tap_north_4_0_1_net`` open at ``u_counters.u_product_gate.u_icg_clone_1/CLK``
     - the stacks session's second round moved the stack's port, and the
       router routed the stack again to the old access point
     - round taken out (b581547); the stack stays beyond pin access and is
       listed
   * - ``routing``, Min_Area/M5
     - 335 pieces of trunk M5 under the minimum area
     - a stack ends on M5 at its access place, where the routing stage adds
       a VIA56; in the stacks session the port made up the area, in the
       layout only the via's landing and the router's short M5 wire remain
     - open
   * - ``routing`` Corner_Spacing M2, M3, M4 (1, 36, 2); ``drc`` M3.S.6 (23)
     - signal wires' corners too close to trunk stack pieces
     - the held trunk stands as special wires, and the router does not keep
       corner spacing to them
     - open
   * - ``electrical``, transition
     - six ``u_ingress0`` clock gate SE pins at up to 76.59 ps (``SS_EOL``)
       and 78.40 ps (``FF``), limit 75 ps
     - the ECO round's ``repair_design`` runs under the func constraints,
       whose case analysis makes the scan-enable nets constant, and skips
       them
     - case analysis lifted for the repair (70029df); the ECO round on the
       release run's ``6_final`` then left 0 pins over the limit on its own
       estimate, with no sign-off run on it
   * - own check: view read-back
     - 2 drivers not fully annotated (the open net)
     - as above
     - 
   * - own check: view comparison at ``FF``
     - see below
     - the views' constraints were written at ``SS_EOL`` only
     - constraints written at every corner (3d671a1)

Every other check passed: ``slack`` 48 of 48, ``clocks``, ``corners``,
``power``, ``ir``, ``placement``, ``grid`` and the rest. The own checks
passed apart from the view read-back; the trunk report passed, and every
bad input failed its check.

Figures
-------

Release 1.3 from its release run, release 1.4 from this run; sign-off
figures from the signoff command, the rest from the own checks and make
targets named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 run
   * - trunk below M6 beyond pin access (trunk report)
     - 301.85 um, 1,323 vias, 183 of 187 nets
     - 0.00 um, 0 vias, 0 nets (one net open, above)
   * - standard cells (design figures)
     - 49,794
     - 49,743 (24,162 logic, 8,274 flops, 16,281 buffers and inverters,
       1,026 clock cells)
   * - setup WNS ``SS_EOL`` ``func`` (sign-off)
     - +143.0 ps
     - +143.3 ps
   * - hold WNS ``FF`` (sign-off)
     - +6.4 ps
     - +5.3 ps (5.319)
   * - clock insertion ``SS_EOL``, ``TT``, ``FF`` (own check)
     - 290.2, 222.3, 197.8 ps
     - 283.9, 216.5, 192.0 ps
   * - clock skew
     - 53.4, 44.9, 42.4 ps
     - 43.2, 35.3, 32.8 ps
   * - clock transition
     - 41.8, 38.6, 39.3 ps
     - 38.9, 35.9, 36.4 ps
   * - data transition (sign-off)
     - 73.85 ps worst
     - 78.40 ps worst (six SE pins, above)
   * - SLVT share (design figures)
     - 4.38%
     - 4.34%
   * - utilization, die (design figures)
     - 56.02%, 40,940 um2
     - 56.00%, 40,940 um2
   * - buffers by origin (``make buffer_report``)
     - placement 5,338, hold 2,589
     - placement 5,338, hold 2,578, routing slew 1,206, long wires 1,202
   * - router violations after the detailed route
     - 0
     - 0

Timing at every corner from the signoff command (``timing/MODE/CORNER``,
worst slack; TNS 0 everywhere, every worst slack positive):

.. list-table::
   :header-rows: 1

   * - mode
     - setup ``SS_EOL``, ``TT``, ``FF``
     - hold ``SS_EOL``, ``TT``, ``FF``
   * - ``func``
     - +143.3, +313.2, +365.8 ps (1.3: +143.0, +310.0, +362.8)
     - +28.5, +15.2, +5.3 ps (1.3: +28.5, +15.2, +6.4)
   * - ``shift``
     - +926.0, +994.4, +1,026.1 ps (1.3: +930.0, +997.1, +1,028.3)
     - +28.5, +15.2, +5.3 ps

Hold at ``FF`` (+5.319 ps) is 1.1 ps below release 1.3's and just above the
+5.3 ps target; the worst path is a scan input, in
``reports/release_1_4_timing_excerpt.txt``. Workload power from ``make
power`` after the run: ``TT`` 46.478 mW (1.3: 46.485), of which the clock
network 5.828 mW or 12.5% (1.3: 5.818 mW, 12.5%); ``SS_EOL`` 44.176 mW
(1.3: 44.188), standard-cell leakage there 1.107 mW (1.3: 1.112).

The view comparison ran after the timing reports this time. At ``SS_EOL``
the views' flat read-back equals ``make reports`` to the picosecond; at
``FF`` it read setup 367.97 ps against 365.78 ps and hold 4.28 ps against
5.32 ps, since the views' constraints named ``SS_EOL``'s reference registers
(``reports/release_1_4_check_views_summary.txt``). That is what commit
3d671a1 fixes; on release 1.3's ``7_eco`` the ``FF`` read-back with the new
``FF`` constraints equals ``make reports`` (362.76 and 6.43 ps).

An ECO round on this run's ``6_final`` with the scan-enable fix and the open
net routed afresh (a knob taken out again in c7eb252) repaired the six SE
pins on its own estimate, but its detailed route ended without a message in
its second attempt, so no sign-off run followed.

Not checked
-----------

The fixes after the run (b581547, 70029df, 3d671a1, 01e1f60) have no
release run. The stacks session without its second round was run on the
release 1.3 tree stage's database only; the ECO round's transition repair
was seen on its own estimate only; the per-corner constraints were checked
on release 1.3's ``7_eco`` only. The M5 minimum area and the corner spacing
to the held trunk are not fixed, so the committed flow still fails sign-off
on them.
