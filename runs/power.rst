Power and IR drop from the workload
===================================

We report the block's power on the layout of the first full pass (commit
095e9de, ``6_final``) with the activity of the bench's sustained workload, at
``TT`` and at ``SS_EOL``, and solve the static drop with the same activity.
The scripts are those of the commit that adds this record. Everything was
run with ``make activity``, ``make power`` and ``make case_ir_drop`` at two
threads, on a copy of that layout and of sign-off's extraction
(``parasitics/TT.spef`` and ``SS_EOL.spef`` of its run on 095e9de).

Activity
--------

The activity comes from the bench's ``workload`` test (``+test=workload``,
seed 1, ``clk`` at 1.12 ns) on the RTL. Its measured window runs from the
1,000th to the 19,000th record after the rated load starts, one record every
three cycles on alternating lanes. ``make activity`` builds the bench with
tracing and binds a small dump module into it
(``sim/gct_activity_dump.sv``). With ``+activity=FILE`` that module starts
the dump at the window's opening and prints where the window closes, and the
run gave the same figures as sign-off's bench run of the same test:

::

   [workload] activity window opens at 3858.960 ns, cycle 3445
   [workload] activity window closes at 64338.960 ns, cycle 57445
   [workload] 18000 records accepted in 54000 cycles at 1.120 ns
   FIGURE throughput_mpps 297.619
   BENCH PASS

``flow/activity_saif.py`` counts the toggles and high time of every register
bit and port over those 54,000 cycles and writes them as SAIF on the final
netlist. A register is found by its RTL name, since synthesis names each
flop after its register bit (``u_table.write_word[38]`` becomes
``u_table.write_word[38]_reg``). Every flop of the netlist has only ``QN``,
and synthesis puts the register's value there inverted (we traced
``u_regs.u_bridge.prdata[3]_reg`` to its port through one inverter and two
buffers), so the high time written there is the bit's low time.
OpenSTA propagates the annotated activity through the logic, the clock gates
and the macros, and the clock nets follow the SDC's clocks.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - port bits annotated
     - 493 of 493
   * - registers annotated
     - 8,018 of 8,274 (96.9%)
   * - registers left to propagation
     - 256 (``u_counters.alarm_entry``)
   * - register toggles per cycle, mean over the window
     - 239.5
   * - pins annotated in OpenSTA
     - 8,511

A first version put the dump into the bench itself, behind the plusarg.
Sign-off's design check failed it (``bench/writes: 2 places where the bench
writes a file``), so the dump now lives in the bound module, which is not in
the bench's file list. With the bench unchanged, ``make bench`` passed
``design`` (14 of 14) and ``bench`` (16 of 16), and the SAIF came out
identical.

The 256 bits of ``u_counters.alarm_entry`` are an unpacked array of four
64-bit entries in the RTL, which synthesis flattens to one vector. The
converter does not guess the order of that flattening, so these registers
take the activity that OpenSTA propagates from their inputs.

Power
-----

Each corner is a session of its own, with only that corner's Liberty
loaded, the functional SDC with propagated clocks and the corner's SPEF.
Figures are in mW, from ``build/gemlik_ct/power/power_CORNER.rpt``:

.. list-table::
   :header-rows: 1

   * - group
     - TT total
     - TT leakage
     - SS_EOL total
     - SS_EOL leakage
   * - sequential
     - 4.164
     - 0.023
     - 3.572
     - 0.207
   * - combinational
     - 11.322
     - 0.057
     - 9.668
     - 0.536
   * - clock
     - 5.108
     - 0.089
     - 5.042
     - 0.595
   * - macro (estimate)
     - 25.380
     - 1.289
     - 25.380
     - 1.289
   * - total (estimate)
     - 45.975
     - 1.458
     - 43.662
     - 2.628
   * - standard cells alone
     - 20.595
     - 0.169
     - 18.282
     - 1.338

The standard cells draw less at ``SS_EOL`` than at ``TT`` because the slow
Liberty is characterized at 0.63 V against 0.7 V, while their leakage is
about eight times higher there. The ``SS_EOL`` cell libraries keep the kit's
SS power tables, since the aging derivation scales only timing tables.

The macro rows rest on the SRAM's typical view, the only one the kit ships,
so they are estimates at both corners. The project's ``SS_EOL`` view is
derived from it by scaling delays and keeps its power tables unchanged,
which is why the macro figure is the same at both corners. That view
charges 1.345 pJ on every rising and falling edge of the macro's clock,
whatever the access, so each macro reads about 2.54 mW (2.41 mW of it on the
clock pin) in this workload and in an idle one alike. The totals include
that figure and are estimates as well. Per macro at ``TT``:

::

    2.415682e-03 0.000000e+00 1.289000e-04 2.544582e-03 u_counters.g_macro\[0\].u_sram.u_macro
    2.406960e-03 0.000000e+00 1.289000e-04 2.535860e-03 u_table.g_bank\[0\].u_sram.u_macro

IR drop
-------

The own IR check was run with the same activity, sign-off's ``SS_EOL``
extraction and 3 mW in every SRAM macro (``make power_ir_drop``). The check
tops each macro up from its Liberty figure (2.536 to 2.545 mW at this
activity, the typical view's power) to 3 mW:

::

   ir_drop: SS_EOL at 0.63 V, parasitics SPEF build/signoff/gemlik_ct/parasitics/SS_EOL.spef, activity workload build/gemlik_ct/activity/workload.saif on 8511 pins
   FIGURE ir_cell_power_mw 18.06
   FIGURE ir_macro_power_mw 30.00
   FIGURE ir_drop_VDD_mv 1.46
   FIGURE ir_drop_VDD_pct 0.230
   FIGURE ir_drop_VSS_mv 1.37
   FIGURE ir_drop_VSS_pct 0.220
   ir_drop: PASS

.. list-table::
   :header-rows: 1

   * - run
     - activity
     - cell power (mW)
     - macro power (mW)
     - VDD drop
     - VSS drop
   * - first full pass, own check
     - default, 0.1 at the inputs, placement parasitics
     - 76.83
     - 30.00
     - 9.46 mV (1.50%)
     - 10.10 mV (1.60%)
   * - this run
     - workload window, sign-off's SPEF
     - 18.06
     - 30.00
     - 1.46 mV (0.230%)
     - 1.37 mV (0.220%)

The default activity gives the cells about four times the workload's power.
With the workload, the worst node on VDD is the clock trunk buffer
``clk_trunk_spine_1`` just above the macro band (83.75, 87.75 um), and on
VSS it lies on SRAM bank 0 (``u_table.g_bank[0]``, at 10.52, 44.06 um), , which
suggests that the macros' fixed 3 mW and the free-running clock tree now set
the drop rather than the logic. The 3 mW a macro is the specification's figure and does not
rest on the macro's view. The IR check reads the SDC without propagated
clocks, so its cell power (18.06 mW) is 0.2 mW under the power report's
18.28 mW at ``SS_EOL``.

The check's bad input
---------------------

The IR check's bad input (``make case_ir_drop``) removes every via from the
M2 rails up to the M5 straps (V2, V3 and V4 with their pads) in a band 48 um
wide across the middle of the rows above the macros. The rails there keep
their stacks on both sides of the band, so the grid stays connected, and
the short rail segments beside the macro halos that lie wholly inside the
band keep theirs. The case passes only when the check fails on the drop and
each rail's worst node lies inside the band. On the first full pass, with
the check's default activity (``make check_ir_drop`` on the unchanged layout
was rerun with this script and read the same 1.50% and 1.60%):

::

   [INFO CHK-0071] 96685 rail vias removed on 305 rail segments, 4 short segments kept, into build/gemlik_ct/checks/cases/ir_thin_grid.odb
   [INFO PSM-0040] All shapes on net VDD are connected.
   ir_drop: FAIL VDD drops 37.00 mV, 5.880% of 0.63 V, over 2.0%
   ir_drop: FAIL VSS drops 40.50 mV, 6.430% of 0.63 V, over 2.0%
   ir_worst_in_band: VDD worst 37.04 mV at (119.39, 102.33) um (clk_tap_north_2_0), inside the band 95.20 to 143.21 by 86.16 to 169.56 um

.. list-table::
   :header-rows: 1

   * - layout
     - VDD drop
     - VSS drop
     - result
   * - first full pass
     - 9.46 mV (1.50%)
     - 10.10 mV (1.60%)
     - PASS
   * - same, rail stacks removed in the band
     - 37.00 mV (5.88%)
     - 40.50 mV (6.43%)
     - FAIL on the drop, as the case requires

Not covered
-----------

The activity is that of the RTL, so glitches in the logic are not counted,
and the scan chains and the APB traffic outside the window are not part of
it. The inversion at ``QN`` was traced on one register only. Power at ``FF``
was not run. The drop is static and at ``SS_EOL`` only.
