Release 1.1 run
===============

Release 1.1 is commit d7e452a. The release run was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone, with ``build/`` empty at the start,
followed by ``signoff run signoff/gemlik_ct.toml -D stage=6_final --release
-j 4 --out build/signoff_release`` on the same build. ``FINAL_STAGE`` was
``6_final``, its default. Figures are at ``SS_EOL`` unless marked.

The clone was made at commit 2a3a40a. While the run was in the routing
stage, the finishing stage's first version was found to save the extractor's
rewritten wires (``runs/closure.rst``, Second round), so the checkout was
fast-forwarded to 8b14a72 and then d7e452a. Those commits changed only
``flow/finish.tcl``, ``flow/slew_vt.tcl``, ``flow/eco.tcl``, the ECO inputs
in ``flow/backend.mk`` and ``signoff/pending``, none of them an input of the
stages before finishing. The finishing stage, the views and everything after
them ran from d7e452a. Synthesis, placement and the tree stage gave the same
files as release 1.0 (``1_synth.v``, ``3_place.odb`` and ``4_cts.odb`` have
equal md5 sums), and the routed and finished databases equal the candidate's
of the second round.

.. image:: images/layout_units.png
   :width: 600

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS gemlik_ct: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clean clone, which has no copy of the
sign-off limits beside it. The limits file in ``signoff/`` is the locked
one, and ``signoff lock`` passes in the working tree. The ``--release`` run
on the same build passed too, with its figures compared against
``runs/signoff.csv`` (the ``record`` check):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gemlik_ct: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        48 of 48 items passed, 240 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  drc          3 of 3 items passed, 1743 s
   PASS  routing      6 of 6 items passed, 2461 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (394a7b6)
     - release 1.1 (d7e452a)
     - source
   * - setup, worst slack, ``func`` at ``SS_EOL``, ``TT``, ``FF``
     - +21.2 ps at ``SS_EOL``
     - +31.0, +231.6, +308.2 ps
     - sign-off
   * - setup, worst slack, ``shift`` at ``SS_EOL``
     - +905.5 ps
     - +903.9 ps
     - sign-off
   * - hold, worst slack, both modes, ``SS_EOL``, ``TT``, ``FF``
     - +30.0, +6.4, -3.1 ps (7 endpoints)
     - +31.5, +14.6, +5.3 ps
     - sign-off
   * - pins over 75 ps
     - 46, worst 87.7 ps
     - 0, worst 74.5 ps (``_59877_/B``)
     - sign-off
   * - clock insertion ``SS_EOL``, ``TT``, ``FF``
     - 287.5, 220.3, 196.0 ps
     - 291.1, 223.2, 198.5 ps
     - own check
   * - clock skew ``SS_EOL``, ``TT``, ``FF``
     - 51.9, 43.7, 41.2 ps
     - 48.3, 40.4, 38.2 ps
     - own check
   * - worst clock transition ``SS_EOL``, ``TT``, ``FF``
     - 41.7, 38.5, 38.8 ps
     - 42.5, 39.4, 39.7 ps
     - own check
   * - trunk wire below M6 beyond pin access
     - 14.92 um and 35 vias on 12 of 187 nets
     - 5.12 um and 8 vias on 3 of 187 nets
     - own check
   * - IR drop with the bump plan, VDD and VSS
     - 1.61%, 1.59%
     - 1.61%, 1.59%
     - own check
   * - SLVT share of cells
     - 2.58%
     - 2.63%
     - own check
   * - standard cells placed
     - 55,897
     - 56,765
     - own check
   * - buffers, of them hold
     - 17,093, 4,988
     - 17,961, 5,078
     - ``make buffer_report``
   * - hold buffers, tree stage and global route
     - 4,237 and 751
     - 4,237 and 841
     - flow logs
   * - utilization after routing
     - 56.52%
     - 56.72%
     - sign-off
   * - die area
     - 40,940 um2
     - 40,940 um2
     - sign-off goal
   * - router violations, DRC judged markers
     - 0, 0
     - 0, 0 (deck on 87 of 432 windows)
     - sign-off
   * - router checker markers on the filled layout
     - 459
     - 446
     - finishing log
   * - block power at ``TT``, sign-off's activity
     - 69.1 mW
     - 69.2 mW (macros 55.4 mW, an estimate)
     - sign-off
   * - block power with the workload, ``TT`` and ``SS_EOL``
     - 46.5, 44.1 mW
     - 46.6, 44.2 mW (macros 25.4 mW)
     - ``make power``
   * - IR drop with the workload, VDD and VSS
     - 0.40%, 0.38%
     - 0.40%, 0.38%
     - ``make power``

The worst setup path and the worst hold paths of both modes at ``SS_EOL``
and ``FF`` are in ``runs/reports/timing_excerpt.txt`` (``make reports``,
sign-off's parasitics).

Own checks and bad inputs
-------------------------

Scan shift passed on all eight chains, and so did the four-state
simulation, the clock checks in both modes at every corner, the utilization
and Vt figures and the IR check. Two own checks failed, both on the pending
list: the trunk check (5.12 um below M6 beyond pin access on three rib
nets) and the read-back of the views (53 items, the Liberty models
optimistic against the flat timing by up to 307.5 ps, in output hold at
``SS_EOL``). Every bad input failed its check as it must. The clock checks'
case now reads the LVT tree with the clock nets' parasitics 1.5 times over,
and failed on slew and insertion (skew read 75.2 ps, inside 80 ps).

.. code-block:: text

   scan_shift: PASS
   clock_checks: PASS func SS_EOL     (291.1 ps insertion, 48.3 ps skew, 42.5 ps transition)
   trunk_report: FAIL 5.12 um and 8 vias below M6 beyond pin access on 3 of 187 nets
   design_figures: PASS               (SLVT 2.63% of cells, utilization 56.72%)
   ir_drop: PASS                      (VDD 1.61%, VSS 1.59%)
   check_views: FAIL, 53 items
   clock_checks: FAIL func SS_EOL clk: 42 tree pins over 45 ps, worst 74.7 ps at clk_tap_north_0_11_0/A
   clock_checks: FAIL func SS_EOL clk: insertion delay 406.7 ps over 350 ps at u_counters.add_word[96]_reg/CLK
   clocks: the check failed on its bad input, as it must

``make signoff`` therefore ended with status 1 ("signoff: command and own
checks done, status 1"), from ``check_trunk`` and ``check_views``.

What was not run
----------------

The ECO round is not part of the release; it was run by hand on a copy of
this layout and made data transition worse (``runs/eco.rst``). Sign-off's
DRC ran on its default draw of windows only.
