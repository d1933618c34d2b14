First full pass
===============

This pass took the frozen RTL from a clean checkout to a routed layout with
GDS, ran one ECO round on it and then the whole sign-off (``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` at commit 095e9de, eight threads). Figures
are at ``SS_EOL`` unless marked. The flow's own figures come from its
extraction, sign-off's from its own. Before the final run, several scratch
runs on copies of the placement settled the power grid, the clock tree and
the ECO round. They are summarized first, because the final scripts are
their result.

.. image:: images/full_pass.png
   :width: 600

Power grid and clock corridors
------------------------------

The M5 row-strap grid of the IR trials met the drop limit, but pdngen
joined every M5 strap to every M8 strap. Its M6 and M7 pads, one about every
1.1 um2, left the clock only crooked routes, and the tree read 364 ps of
insertion at global route against 342 ps with the trial grid. Its detailed
routing was stopped at 10,000 violations in the first pass. Stacks are now
kept under one M8 strap in four, and none stands in the corridors of the
trunk, the ribs and the taps. The drop on a placed copy was 1.50% and 1.58%
with the sparse stacks and 1.42% and 1.51% with the corridors as well (own
check, default activity).

The sparse grid routed with no violation and no short, and sign-off passed
its routing, grid, LVS, IR and slack checks on it. The kit's deck found
6,440 markers of M7.W.3 in its sampled windows: three cuts at a 0.08 um
pitch gave M7 pads 0.192 um wide, six times the minimum width, which the
rule forbids for an even multiple. The stacks now use a 0.084 um pitch
(0.2 um pads).

Clock tree insertion
--------------------

The tree misses the 350 ps insertion limit in this pass. Three changes were
tried against it, each on the same placement, at global route:

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion after repair
     - result
   * - clock gates sized up (ICGx5 and above) where their output was over
       the slew target
     - 369.5 ps (first candidate run, routed 372.3 ps)
     - ICGx5 added about 28 ps to its branch, which became the latest.
       Withdrawn.
   * - gates moved to the centre of their registers
     - 378.1 ps
     - 47 of 51 gates moved, the ingress branches came 10 ps earlier, but
       the table's background gate became the latest. Withdrawn.
   * - branches balanced to 15 ps under the latest branch
     - 364.9 ps
     - 10 ps gained, still over. Not taken into this pass.
   * - this pass as committed
     - 374.6 ps
     - 

The synthesis without cross-hierarchy optimization placed the lane 1
ingress gates further from their registers than the trial netlist did, and
their branches and the table's background gate (whose ICGx4 output is at
the slew limit) now set the insertion. The trunk takes about 220 ps from
the port to the taps in nine stages, so a further cut needs a trunk with
fewer stages or a tree that leaves the gates out of the balancing, not more
sizing.

ECO round
---------

A trial round on the sparse-grid layout broke 47.8 ps of setup on
``scan_en`` paths in the flow's view, where the scan controls are free at
the core clock. Neither sign-off mode times them there (``func`` holds them
low and ``shift`` runs at 10 ns), so the ECO now gives them the whole
cycle. The same round left new nets at up to 85 ps of slew, and slew is now
repaired to 20% under the limit. In this pass the first ECO route stopped
with DRT-1231 on an untouched register's D pin, so the nets of cells beside
every change are now routed again as well.

Figures
-------

The sign-off verdict was SIGNOFF FAIL with 25 checks passed and ``slack``
and ``electrical`` failed. Its main figures went to ``runs/signoff.csv``.

::

   SIGNOFF FAIL gemlik_ct (not signed off): 25 passed; failed: slack, electrical
   fail hold/func/FF: -0.00146 ns (at least 0), u_table.g_bank[2].wdata[38]_reg/QN to
        u_table.write_word[38]_reg/SI; 3 of 16996 endpoints miss, by 0.003236 ns in all
   fail slew/func/SS_EOL: 19 pins over; worst scan_en_tree_buf_2_1/A 0.0969 ns (at most 0.075)
   PASS  drc      3 of 3 items passed   (deck on 87 of the die's 432 windows)
   PASS  rtl      7 of 7 items passed
   clock_checks: FAIL func SS_EOL clk: insertion delay 375.4 ps over 350 ps
   clock_checks: FAIL func SS_EOL clk: 5 tree pins over 45 ps, worst 50.3 ps at clk_copy_39/A
   FIGURE ir_drop_VDD_pct 1.500   FIGURE ir_drop_VSS_pct 1.600   ir_drop: PASS

Short excerpts of the worst setup path at ``SS_EOL``, the worst hold path at
``FF`` and the slew report are in ``reports/full_pass_timing.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first routed layout
     - this pass
   * - setup at ``SS_EOL`` (sign-off)
     - 0
     - not run by sign-off (flow: 0)
     - +111.8 ps, TNS 0
   * - hold at ``SS_EOL`` / ``FF`` (sign-off)
     - 0
     - flow: 0 / -0.6 ps
     - met / -1.46 ps, 3 endpoints
   * - data transition (sign-off)
     - 75 ps
     - 114 ps (flow report)
     - 96.9 ps, 19 pins
   * - clock insertion ``SS_EOL`` / ``TT`` / ``FF``
     - 350 ps
     - 331.7 / - / 220.5 ps
     - 375.4 / 280.3 / 243.8 ps
   * - clock skew ``SS_EOL`` / ``TT`` / ``FF``
     - 80 ps
     - 60.7 / - / 45.4 ps
     - 65.9 / 50.9 / 45.8 ps
   * - worst clock transition ``SS_EOL`` / ``TT`` / ``FF``
     - 45 ps
     - 47.0 / - / 45.3 ps
     - 50.3 (5 pins) / 41.0 / 40.3 ps
   * - trunk below M6 beyond pin access
     - none
     - 48 pieces on the own trunk (flow report)
     - 135 of 1,046 tree nets, 630 um (own check, which also counts the tree
       builder's nets above the leaf drivers)
   * - static IR drop, bump plan (own check)
     - 2%
     - 15.4% / 16.1% (trial placement)
     - 1.50% / 1.60%
   * - DRC (sign-off deck), LVS, shorts
     - clean
     - not run
     - pass
   * - router violations, overflow
     - 0
     - 0, 0
     - 0, 0 (515 checker markers on the filled layout, not sorted)
   * - SLVT share of cells
     - 25%
     - 
     - 3.38%
   * - cell area, utilization
     - 
     - 22,164 um2, 57%
     - 22,351 um2 (flow), 57.04%
   * - die
     - 
     - 238.46 x 171.45 um
     - 238.41 x 171.72 um, 40,940 um2


What was not run or not met
---------------------------

- The ECO stage (``make eco``) stopped twice in detailed routing with
  DRT-1231 on ``u_ingress0.g_entry[2].data[82]_reg/D``, an unchanged
  register at the core's west edge with no changed cell within 2 um, the
  second time after the wires of every net within 4 um of a change had been
  cleared. Its cause is not found. ``make signoff`` therefore judges
  ``6_final``, and the hold, slew and clock transition misses that the ECO
  should take stay open.
- Sign-off's ``ir`` check fed the grid over every M9 strap (0.12%), not over
  the bump plan. The own check with the bumps stands in.
- The 515 markers of the router's checker on the filled layout were not
  sorted. Sign-off's ``routing`` and ``drc`` checks passed.
- Sign-off's deck ran on 87 of the 432 windows of the die. Other draws
  (``--seed``) were not run.
- Five of the six own checks' bad inputs failed as they must. The IR
  check's bad input stopped on grid connectivity (PSM-0069) instead of on
  the drop, because cutting V2 leaves the M3 pads of the new stacks
  floating. Its search was also rewritten after it ran for over six minutes
  in this pass (it now takes under a minute), and the run above is that
  version's.
- Every item is listed in ``signoff/pending``.

