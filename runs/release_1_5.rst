Release 1.5 run
===============

Release 1.5 is commit a1f5682. It lays out the displacement engine repair of
afcdb7a: the park of the entry in flight no longer touches a bucket, so no
event can hold it (and the sweep behind it), and ``STATUS.CHAIN`` is
registered with the stash count. The flow is release 1.3's: the fifth trunk
attempt's steps stay in the tree behind ``TRUNK_FIRST=1`` (d52829d), which
this run left at 0, so the tree stage gave no access places, the routing
stage rewrote the trunk guides, and the ECO round held nothing.

The layout was built by one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on a clean clone of d52829d with ``build/`` linked to an empty folder, from
05:27 to 08:55, when the views stage ended. That commit has the RTL and flow
of a1f5682; the commits between them change only the testbench and the
documents. Its testbench still held the old held-move test, which fails on
the repaired RTL, so the run was stopped as its signoff step began, and one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of a1f5682
then ran on the same build. It found every stage's inputs unchanged (each
stage prints "inputs unchanged" with its digest), so from 08:55 it ran the
signoff command, which ended at 10:22, and the own checks and their bad
inputs on that layout (Verdicts, below).

Stage times: synthesis to grid 7 min, placement 12 min, clock tree 6 min,
routing 1 h 47 min (detailed route 1 h 16 min, 0 violations; the machine
also ran testbench builds and a mutation run for the first hour, and release
1.3's detailed route took 28 min), finishing 10 min, ECO round 52 min
(its detailed route about 35 min), views 14 min, the signoff command
86 min with the own checks beside it (its routing check alone 5,182 s, with the trunk report's bad input, a full detailed route, running beside it).

.. image:: images/release_1_5_layout.png
   :width: 600

Verdicts
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 530 s
   PASS  slack        48 of 48 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 2986 s
   PASS  mutants      2 of 2 items passed, 3141 s
   PASS  routing      6 of 6 items passed, 5182 s
   figures: bench_throughput_mpps=297.62 bench_park_move_drops=8 synth_cells=39254 die_area_um2=40940 core_area_um2=39187 cell_area_um2=7754.2 wire_length_um=3.5016e+05 power_mw=69.038 period_ns=1.12 setup_slack_ns=0.13831 hold_slack_ns=0.007365 timed_endpoints=37415 exceptions=8 excepted_endpoints=318 max_delays_ns=1.12
   SIGNOFF PASS gemlik_ct: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clean clone, which has no copy of the
sign-off limits beside it (``signoff lock`` passes in the working tree), and
``record`` wrote the run's figures to ``runs/signoff.csv`` instead of
comparing them. Of the own checks, only the trunk report fails, as in
release 1.3 (below).

The first ``make signoff`` on a1f5682 ended with the machine before its
tail. By 10:59 every bad input (scan shift, four-state, clocks, trunk,
figures, IR drop and views) had failed its check as it must, and the
recipe's view read-back had passed. The tail (timing reports, the views'
comparison with them, the workload power and the pictures) was completed by
one more ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
of 778fbda, whose RTL, flow, constraints and testbench equal a1f5682's, on
the same build, from 11:58 to 14:31. Every stage again printed "inputs
unchanged". Its signoff command gave the same verdict (SIGNOFF PASS, 27
passed, ``routing`` 7,741 s on a loaded machine) and wrote a
``runs/signoff.csv`` equal byte for byte to the committed one. ``make
signoff`` ended with "signoff: command and own checks done, status 1". The
status comes from the trunk report, as in release 1.3, and from the trunk
report's bad input, a full detailed route with default layers, which the
kernel killed for want of memory after about 16 minutes ("make[1]: ***
[tests/own_checks.mk:105: case_trunk] Killed"), while a trial route of the
trunk-first flow and the ``--release`` run shared the machine. That bad
input had failed its check as it must in the first run on a1f5682. Every
other bad input failed its check again.

``signoff run signoff/gemlik_ct.toml -D stage=7_eco --release -j 6 --out
build/signoff_release`` ran on the same build beside it, from a clean clone
of 778fbda, from 12:02 to 13:56, and compared the figures with the committed
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5504 s
   PASS  mutants      2 of 2 items passed, 5988 s
   PASS  routing      6 of 6 items passed, 6838 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemlik_ct: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The view read-back compared the views' flat timing with ``make reports``
and found them equal (``func`` at ``SS_EOL``: setup 138.31 ps, hold
29.07 ps; ``func`` at ``FF``: setup 356.21 ps, hold 7.36 ps). The models are
within 3.38 ps of the flat timing at all 56 port comparisons against the
5 ps bar (``runs/reports/release_1_5_check_views_summary.txt``).

Workload power (``make power``, ``7_eco`` with sign-off's parasitics of
each corner, the testbench's sustained workload):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``TT``
     - ``SS_EOL``
   * - flops
     - 4.19
     - 3.61
   * - other logic
     - 11.13
     - 9.58
   * - clock tree
     - 5.87
     - 5.71
   * - ten SRAM macros (typical view, estimate)
     - 25.38
     - 25.38
   * - block (estimate)
     - 46.57
     - 44.28
   * - leakage in it
     - 1.43
     - 2.41

With that activity and 3 mW in every macro, the own IR check read 0.390%
(2.45 mV) on ``VDD`` and 0.380% (2.38 mV) on ``VSS`` (release 1.3: 0.39% and
0.37%).

Buffers by origin (``make buffer_report``, ``7_eco_buffers.rpt``): slew
repair during placement 5,461, hold 2,550, routing-stage long wires 1,274
and slew 1,107, ports 478, clock tree 355, scan enable 297, clock gate
enables 248, capacitance and fanout 2, other 1 (11,773 buffers), and 4,977
inverters.

ECO round
---------

.. code-block:: text

   [INFO FLW-0101] before the ECO: SS_EOL setup 138.31 ps hold 29.07 ps  FF setup 348.47 ps hold 7.36 ps
   [INFO FLW-0104] 4 pins within 0.5 ps of their transition limit; setup under 1.0 ps in {}, hold under 6.0 ps in {}
   [INFO FLW-0111] 2 nets repaired for data transition
   [INFO FLW-0114] 0 pins over their transition limit after the repairs
   [INFO FLW-0102] 3 cells added, resized or moved; 7 nets to route again (0 wires cleared here, the others had none left after the repairs and legalization)
   [INFO FLW-0103] ECO detailed route: 0 violations left, in 7_eco_drc.rpt

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (077831e)
     - release 1.5 (a1f5682)
     - source
   * - cells at synthesis
     - 39,184
     - 39,254
     - sign-off
   * - standard cells (taps and fill excluded)
     - 49,794
     - 49,882
     - design figures
   * - logic, flops, buffers and inverters, clock cells
     - 24,162, 8,274, 16,332, 1,026
     - 24,182, 8,276, 16,393, 1,031
     - design figures
   * - setup WNS ``func`` at ``SS_EOL``, ``TT``, ``FF``
     - +143.0, +310.0, +362.8 ps
     - +138.3, +302.3, +356.2 ps
     - sign-off
   * - setup WNS ``shift`` at ``SS_EOL``, ``TT``, ``FF``
     - +930.0, +997.1, +1,028.3 ps
     - +899.7, +975.2, +1,011.0 ps
     - sign-off
   * - hold WNS, ``func`` and ``shift`` alike, ``SS_EOL``, ``TT``, ``FF``
     - +28.5, +15.2, +6.4 ps (+6.43)
     - +29.1, +15.2, +7.4 ps (+7.365)
     - sign-off
   * - TNS, setup and hold, every corner and mode
     - 0
     - 0 (every worst slack is positive)
     - sign-off
   * - data transition, worst pin
     - 73.85 ps
     - 73.61 ps at ``u_ingress0.g_entry[0].data[119]_reg/SE`` (``SS_EOL``), none over 75 ps (``TT`` 62.5, ``FF`` 64.0 ps)
     - sign-off
   * - clock insertion ``SS_EOL``, ``TT``, ``FF`` (both modes)
     - 290.2, 222.3, 197.8 ps
     - 291.6, 221.4, 195.8 ps
     - own check
   * - clock skew
     - 53.4, 44.9, 42.4 ps
     - 51.7, 41.0, 37.6 ps
     - own check
   * - worst clock transition
     - 41.8, 38.6, 39.3 ps
     - 41.1, 37.9, 38.5 ps
     - own check
   * - trunk below M6 beyond pin access (0.091 um rule)
     - 301.85 um, 1,323 vias, 183 of 187 nets
     - 311.81 um, 1,349 vias, 181 of 189 nets
     - own check (trunk report)
   * - SLVT share
     - 4.38% of cells, 6.25% of cell area
     - 4.49% of cells (2,242), 6.50% of cell area
     - design figures
   * - cell area, utilization after routing
     - 7,756.2 um2, 56.02%
     - 7,754.2 um2, 56.01%
     - sign-off, design figures
   * - die, core
     - 40,940 um2, 234.09 x 167.40 um
     - 40,940 um2, 234.09 x 167.40 um (unchanged)
     - sign-off goal, design figures
   * - wire length
     - 344,884 um
     - 350,162 um
     - sign-off
   * - IR drop with the bump plan, VDD and VSS
     - 1.70%, 1.61%
     - 1.64%, 1.64%
     - own check
   * - block power at ``TT``, sign-off's activity
     - 69.0 mW
     - 69.0 mW (69.04)
     - sign-off
   * - router violations
     - 0
     - 0
     - route and ECO logs
The worst setup path and the worst hold paths of both modes at ``FF`` are in
``runs/reports/release_1_5_timing_excerpt.txt`` (cut from sign-off's
reports), and the trunk report's upper levels and totals in
``runs/reports/release_1_5_trunk_excerpt.txt``. The trunk picture is
``runs/images/release_1_5_trunk.png`` (red: below M6 beyond pin access). The
pictures were drawn with ``flow/pictures.py`` from the build's ``7_eco.odb``
while ``make signoff`` was still in its own checks, by the commands of
``make pictures``.

.. image:: images/release_1_5_trunk.png
   :width: 600

Own checks and bad inputs
-------------------------

.. code-block:: text

   scan_shift: PASS
   FOURSTATE PASS
   clock_checks: PASS func SS_EOL     (and func TT, FF, shift SS_EOL, TT, FF)
   trunk_report: FAIL 311.81 um and 1349 vias below M6 beyond pin access on 181 of 189 nets
   check_views: PASS                  (models within 3.38 ps of the flat timing at 56 comparisons)
   design_figures: PASS               (SLVT 4.49% of cells, utilization 56.01%)
   ir_drop: PASS                      (VDD 1.64%, VSS 1.64%)
   scan_shift: the check failed on its bad input, as it must
   fourstate: the check failed on its bad input, as it must
   clocks: the check failed on its bad input, as it must
   trunk: the check failed on its bad input, as it must
   figures: the check failed on its bad input, as it must
   ir_drop: the check failed on its bad input, as it must
   views: the check failed on its bad input, as it must

Open and not run
----------------

The trunk's pin access is not met, as in release 1.3: 311.81 um of wire and
1,349 vias below M6 beyond pin access on 181 of the 189 trunk nets.
``signoff/pending`` keeps ``trunk_layers`` with its earlier figures, since
the list is locked. The fifth attempt met it on the release 1.4 run's
layout, which failed sign-off on the trunk's M5 minimum area and corner
spacing (``trunk_access.rst``), and those two faults are still open.

Sign-off's DRC ran on its default draw of windows, in the release run as
well.

Weaknesses kept from release 1.3: hold at ``FF`` rests on the ECO round
(7.36 ps before it, in the flow's extraction), the placement stage calls
``rsz::fully_rebuffer``, an internal command without a Tcl wrapper, and some
message numbers serve two scripts. A sweep pass with a stash entry that
cannot move is stretched by its retries to 24,600 to 30,700 cycles
(Gemlik-CT specification, Background work), which software must allow for
in ``EPOCH``; the burst run's timeout test counted one such pass late.
