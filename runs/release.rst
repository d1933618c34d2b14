Release 1.0 run
===============

Release 1.0 is commit 394a7b6. The release run was ``make signoff
FINAL_STAGE=6_final THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout
of that commit, with ``build/`` empty at the start, followed by ``signoff run
signoff/gemlik_ct.toml -D stage=6_final --release -j 4 --out
build/signoff_release`` on the same build. Figures are at ``SS_EOL`` unless
marked.

The same checkout had first been started as ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, whose default at that commit was the ECO round's
database. The flow ran through the ECO round (``7_eco``), which routed
clean but left 146 pins over the slew limit against 46 on ``6_final``
(``runs/closure.rst``). That run was stopped while it built the views from
``7_eco``, and the release judged ``6_final``. The stages up to ``6_final``
and the ECO round's outputs are the same files in both, since make reran
nothing whose inputs were unchanged.

.. image:: images/layout_units.png
   :width: 600

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN gemlik_ct (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gemlik_ct (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clean checkout, which has no copy of the
sign-off limits beside it. The limits file in ``signoff/`` is the locked
one, and ``signoff lock`` passes in the working tree.

.. code-block:: text

   OPEN  slack        46 of 48 items passed
        fail hold/func/FF: -0.003119 ns (at least 0), scan_in[5] to g_hash[0].u_hash.stage1_low_part[41]_reg/SI; 7 of 17649 endpoints miss, by 0.01433 ns in all
        fail hold/shift/FF: -0.003119 ns (at least 0), scan_in[5] to g_hash[0].u_hash.stage1_low_part[41]_reg/SI; 7 of 17669 endpoints miss, by 0.01433 ns in all
   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS_EOL: 46 pins over; worst _63962_/A2 0.08768 ns (at most 0.075), u_table.bg_word0[118]_reg/D 0.08765 ns (at most 0.075)

The seven hold misses all run from a ``scan_in`` port to the head of its
chain. Sign-off references the port's external delay to a register that is
clocked 34 ps ahead of the chain head at FF (``u_ingress0.g_entry[5].data[69]_reg``
at 149.9 ps against 183.4 ps), and the flow's repair had read those paths
as met (the worst of them carries three hold buffers). The slew misses are the data
nets that the extraction puts over the limit after the global-route
estimate passed them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (095e9de)
     - release (394a7b6)
     - source
   * - setup, worst slack
     - +111.8 ps
     - +21.2 ps
     - sign-off
   * - hold at ``SS_EOL``, worst slack
     - +18.2 ps
     - +30.0 ps
     - sign-off
   * - hold at FF, worst slack
     - -1.46 ps on 3 endpoints
     - -3.1 ps on 7 endpoints
     - sign-off
   * - pins over 75 ps
     - 19, worst 96.9 ps
     - 46, worst 87.7 ps
     - sign-off
   * - clock insertion ``SS_EOL``, ``TT``, ``FF``
     - 375.4, 280.3, 243.8 ps
     - 287.5, 220.3, 196.0 ps
     - own check
   * - clock skew ``SS_EOL``, ``TT``, ``FF``
     - 65.9, 50.9, 45.8 ps
     - 51.9, 43.7, 41.2 ps
     - own check
   * - worst clock transition ``SS_EOL``, ``TT``, ``FF``
     - 50.3, 41.0, 40.3 ps
     - 41.7, 38.5, 38.8 ps
     - own check
   * - trunk wire below M6 beyond pin access
     - 630 um on 135 nets
     - 14.9 um and 35 vias on 12 of 187 nets
     - own check
   * - IR drop with the bump plan, VDD and VSS
     - 1.50%, 1.60%
     - 1.61%, 1.59%
     - own check
   * - SLVT share of cells
     - 3.38%
     - 2.58%
     - own check
   * - standard cells placed
     - 58,503
     - 55,897
     - own check
   * - hold buffers, tree stage and global route
     - 6,620 and 392
     - 4,237 and 751
     - flow logs
   * - utilization after routing
     - 57.04%
     - 56.52%
     - sign-off
   * - die area
     - 40,940 um2
     - 40,940 um2
     - sign-off goal
   * - router violations, DRC judged markers
     - 0, 0
     - 0, 0
     - sign-off
   * - block power at TT, sign-off's activity
     - 68.2 mW
     - 69.1 mW (macros 55.4 mW, an estimate)
     - sign-off

Own checks and bad inputs
-------------------------

Scan shift passed on all eight chains (seven of 1,170 ``clk`` cells and
one of 84 ``pclk`` cells, in the order that the tree stage left them), and
so did the four-state simulation, the clock checks in both modes at every
corner, the utilization and Vt figures and the IR check. The trunk check
failed (14.9 um below M6), and the read-back of the views failed on 53 of
56 comparisons of the Liberty models with the flat timing. The bad inputs
of the scan shift, four-state, trunk, figures and IR checks failed them as
they must. The clock checks passed their bad input, a BUFx2 in place of the
root buffer, because the root of the rebuilt tree only feeds the rise
buffer beside it. Moving all 999 clock buffers and gates to LVT read
331.7 ps and 42.2 ps on the release layout, still inside the limits, so
``case_clocks`` stays open.

.. code-block:: text

   scan_shift: PASS
   clock_checks: PASS func SS_EOL     (287.5 ps insertion, 51.9 ps skew, 41.7 ps transition)
   trunk_report: FAIL 14.92 um and 35 vias below M6 beyond pin access on 12 of 187 nets
   design_figures: PASS               (SLVT 2.58% of cells, utilization 56.52%)
   ir_drop: PASS                      (VDD 1.61%, VSS 1.59%)
   check_views: FAIL, 53 items
   clocks: the check passed its bad input

``make power`` on the release database with sign-off's parasitics and the
bench's sustained workload (297.6 Mpps) gave these figures, where the
macro row rests on the macro's typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``TT``
     - ``SS_EOL``
   * - sequential
     - 4.16
     - 3.57
   * - combinational
     - 11.15
     - 9.51
   * - clock
     - 5.82
     - 5.66
   * - macros (estimate)
     - 25.38
     - 25.38
   * - total
     - 46.52
     - 44.12

The IR check with the same activity and 3 mW in every macro read
VDD 0.40% (2.50 mV) and VSS 0.38% (2.38 mV), against 1.61% and 1.59% with
the check's default activity.

Not run
-------

Sign-off's DRC deck ran on its default draw of 87 of 432 windows only. The
ECO round's database was not judged by sign-off.
