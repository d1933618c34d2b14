Release 1.3 run
===============

Release 1.3 is commit 077831e (tag ``v1.3``). The release run was one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of that
commit, with ``build/`` linked to an empty folder at the start, from
synthesis to the workload power, without a stop or a change of commit. It
ran from 13:34 to 16:21 (2 h 47 min). ``signoff run signoff/gemlik_ct.toml
-D stage=7_eco --release -j 6 --out build/signoff_release`` then ran on the
same build. Figures are at ``SS_EOL`` unless marked. Commits after 077831e
change the run records (with trial scripts in ``runs/trials/``, outside the
flow), the pending list, the README, the integration notes and the layout
pictures' script
(``flow/picture_shapes.py``, which ``make signoff`` does not run), not the
flow that made the layout.

Stage times: synthesis, scan, floorplan and grid 3.5 min, placement 6 min,
clock tree 3 min, routing 44 min (detailed route 28 min 22 s, 0
violations), finishing 5 min, ECO round 25 min, views 8 min, the signoff
command 48 min with the own checks and their bad inputs beside it, then the
timing reports and the workload power.

.. image:: images/release_1_3_layout.png
   :width: 600

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS gemlik_ct: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: command and own checks done, status 1

``record`` wrote the run's 16 figures to ``runs/signoff.csv`` instead of
comparing them, and ``lock`` is not applicable in a clean clone, which has no
copy of the sign-off limits beside it (``signoff lock`` passes in the
working tree). Status 1 comes from one own check, the trunk report, which
fails as it did on the candidate (below and ``trunk_access.rst``); every
other own check passed and every bad input failed its check.

The ``--release`` run on the same build (started at 16:18, while the run's
last step, the workload power, which writes only its own reports, was
finishing) passed too, with the run's figures compared against the
``runs/signoff.csv`` that the run had just written (the ``record`` check):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  routing      6 of 6 items passed, 2564 s
   PASS  drc          3 of 3 items passed, 2594 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gemlik_ct: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout is the candidate's
-----------------------------

The release run rebuilt the candidate of ``recovery.rst`` exactly up to
finishing: ``1_synth.v`` and ``6_final.def`` have the same md5 sums as the
candidate's working build at dc3ddb9, whose scripts differed from 077831e
only in the ECO round (hold repaired to 6 ps instead of 1 ps, with the delay
cells). The ECO round, now at 6 ps, found on
the finished layout what the candidate's second round found, and one net
near its transition limit in the flow's extraction:

.. code-block:: text

   [INFO FLW-0101] before the ECO: SS_EOL setup 143.03 ps hold 28.46 ps  FF setup 352.02 ps hold 4.43 ps
   [INFO FLW-0104] 2 pins within 0.5 ps of their transition limit; setup under 1.0 ps in {}, hold under 6.0 ps in {FF}
   [INFO FLW-0111] 1 nets repaired for data transition
   [INFO FLW-0113] after the repairs, with changed nets estimated from placement: SS_EOL setup 143.03 ps hold 28.46 ps  FF setup 352.02 ps hold 7.09 ps
   [INFO FLW-0102] 5 cells added, resized or moved; 10 nets to route again (0 wires cleared here, the others had none left after the repairs and legalization)
   [INFO FLW-0103] ECO detailed route: 0 violations left, in 7_eco_drc.rpt
   [INFO FLW-0115] detailed route passed on attempt 1

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (a08e817)
     - release 1.3 (077831e)
     - source
   * - standard cells (taps and fill excluded)
     - 56,765
     - 49,794
     - design figures
   * - logic (ties among them), flops, buffers and inverters, clock cells
     - 24,921 (912), 8,274, 22,544, 1,026
     - 24,162 (153), 8,274, 16,332, 1,026
     - design figures, buffer report
   * - buffers by origin: placement repair, hold, routing-stage long wires and slew
     - 7,411, 5,078, 1,684, 2,315
     - 5,338, 2,589, 1,262, 1,188
     - ``make buffer_report``
   * - buffers by origin: ports, clock tree, scan enable, clock gate enables, capacitance and fanout, setup, other
     - 478, 351, 615, none, 23, 5, 0
     - 478, 351, 297, 241, 4, 0, 1 (``_46051_``, a BUFx2 from synthesis)
     - ``make buffer_report``
   * - inverters
     - 4,937
     - 4,937
     - ``make buffer_report``
   * - setup WNS ``func`` at ``SS_EOL``, ``TT``, ``FF``
     - +31.0, +231.2, +308.0 ps
     - +143.0, +310.0, +362.8 ps
     - sign-off
   * - setup WNS ``shift`` at ``SS_EOL``, ``TT``, ``FF``
     - +903.9, +980.3, +1,015.4 ps
     - +930.0, +997.1, +1,028.3 ps
     - sign-off
   * - hold WNS, ``func`` and ``shift`` alike, ``SS_EOL``, ``TT``, ``FF``
     - +31.5, +14.6, +5.3 ps
     - +28.5, +15.2, +6.4 ps (+6.43)
     - sign-off
   * - TNS, setup and hold, every corner and mode
     - 0
     - 0 (every worst slack is positive)
     - sign-off
   * - data transition, worst pin
     - 74.5 ps, none over 75 ps
     - 73.85 ps at ``_59881_/B``, none over 75 ps (``TT`` 68.9, ``FF`` 71.0 ps)
     - sign-off
   * - clock insertion ``SS_EOL``, ``TT``, ``FF`` (both modes)
     - 291.1, 223.2, 198.5 ps
     - 290.2, 222.3, 197.8 ps
     - own check
   * - clock skew
     - 48.3, 40.4, 38.2 ps
     - 53.4, 44.9, 42.4 ps
     - own check
   * - worst clock transition
     - 42.5, 39.4, 39.7 ps
     - 41.8, 38.6, 39.3 ps
     - own check
   * - trunk below M6 beyond pin access (0.091 um rule)
     - 313.76 um, 1,332 vias, 182 of 187 nets
     - 301.85 um, 1,323 vias, 183 of 187 nets
     - own check (trunk report)
   * - workload power ``TT``, ``SS_EOL``
     - 46.635, 44.237 mW
     - 46.485, 44.188 mW
     - ``make power``
   * - standard-cell leakage ``SS_EOL`` (``TT``)
     - 1.075 mW
     - 1.112 mW (0.139 mW)
     - ``make power``
   * - SLVT share
     - 2.63% of cells
     - 4.38% of cells (2,182), 6.25% of cell area
     - design figures
   * - cell area, utilization after routing
     - 8,029.9 um2, 56.72%
     - 7,756.2 um2, 56.02%
     - sign-off, design figures
   * - die, core
     - 40,940 um2, 234.09 x 167.40 um
     - 40,940 um2, 234.09 x 167.40 um (unchanged)
     - sign-off goal, design figures
   * - wire length
     - 350,012 um
     - 344,884 um
     - sign-off
   * - IR drop with the bump plan, VDD and VSS
     - 1.61%, 1.59%
     - 1.70%, 1.61%
     - own check
   * - IR drop with the workload, VDD and VSS
     - 0.40%, 0.38%
     - 0.39%, 0.37%
     - ``make power``
   * - block power at ``TT``, sign-off's activity
     - 69.2 mW
     - 69.0 mW
     - sign-off
   * - timing models against flat timing, worst difference
     - 3.3 ps over 56 comparisons
     - 3.3 ps over 56 comparisons (``psel`` setup at ``SS_EOL``)
     - own check (``check_views``)
   * - router violations
     - 0
     - 0
     - route and ECO logs

Release 1.2's power figures are given to three decimals from its ``make
power`` reports (``power_TT.rpt``, ``power_SS_EOL.rpt``), which its record
rounds to 46.6 and 44.2 mW.

The worst setup path and the worst hold paths of both modes at ``FF`` are in
``runs/reports/release_1_3_timing_excerpt.txt`` (cut from sign-off's
reports). The trunk report's net rows of the upper levels and its totals are
in ``runs/reports/release_1_3_trunk_excerpt.txt``, the trunk picture is
``runs/images/release_1_3_trunk.png`` (red: below M6 beyond pin access), the
view read-back in ``runs/reports/release_1_3_check_views_summary.txt`` and
the views' manifest in ``runs/reports/release_1_3_views_manifest.txt``.

.. image:: images/release_1_3_trunk.png
   :width: 600

Own checks and bad inputs
-------------------------

.. code-block:: text

   scan_shift: PASS
   FOURSTATE PASS
   clock_checks: PASS func SS_EOL     (and func TT, FF, shift SS_EOL, TT, FF)
   trunk_report: FAIL 301.85 um and 1323 vias below M6 beyond pin access on 183 of 187 nets
   design_figures: PASS               (SLVT 4.38% of cells, utilization 56.02%)
   ir_drop: PASS                      (VDD 1.70%, VSS 1.61%)
   check_views: PASS
   scan_shift: the check failed on its bad input, as it must
   fourstate: the check failed on its bad input, as it must
   clocks: the check failed on its bad input, as it must
   trunk: the check failed on its bad input, as it must
   figures: the check failed on its bad input, as it must
   ir_drop: the check failed on its bad input, as it must
   views: the check failed on its bad input, as it must

The views' bad input failed on 49 of its 56 comparisons, as in release 1.2.

Open and not run
----------------

The trunk's pin access is not met: ``signoff/pending`` keeps it as
``trunk_layers`` with this run's figure, and ``trunk_access.rst`` gives the
attempts, among them a fourth made beside this run on the candidate's routed
database, which is not in the flow. The view read-back did not compare the
flat timing of the views with ``make reports`` (its lines say "not
compared", since the reports run after it), as in release 1.2. Sign-off's
DRC ran on its default draw of 87 of the die's 432 windows. The layout
pictures were drawn after the run with ``flow/picture_shapes.py`` as
corrected in a31a1aa, since the script at 077831e still asked the trunk
report for its old fixed pin-access zone and stopped.

Weaknesses kept on the list: hold at ``FF`` rests on the ECO round, which
found 4.43 ps before its repair in this run; the placement stage calls
``rsz::fully_rebuffer``, an internal command without a Tcl wrapper
(``flow/place.tcl``), which a new OpenROAD may change without notice; and
some message numbers serve two scripts (``FLW-0111`` is the ECO round's
transition repair and the views' timing model line), so a log line must be
read with its script's name.
