Hand-off views and their read-back
==================================

The block is handed to the chip as GDS, an abstract LEF, one Liberty timing
model for each corner, its netlist with and without supply pins, SPEF and one
SDC for each mode. All of them come from one routed database and are named by
it. This record covers the views of the first full pass (``6_final`` of
commit 095e9de, copied from that run's build) and what we saw when we read
each of them back. The views were written by ``make views VIEWS_DEPS=
THREADS=3`` and read back by ``make -j3 check_views THREADS=1``, both with
the scripts of the commit that adds this record. ``VIEWS_DEPS=`` only skips
the rebuild of the stages before the views, since the database came from
elsewhere.

Views
-----

Every file is in ``build/gemlik_ct/views``, listed with its source database,
the commit and its md5 in ``manifest.txt`` (a copy is in
``runs/reports/views_manifest.txt``). Writing them took 3 min 56 s on three
threads.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``gemlik_ct.gds``
     - layout, fill included
     - the finishing stage's stream of the same database, copied
   * - ``gemlik_ct.lef``
     - outline, 493 signal pins with their layers, ``VDD`` and ``VSS``,
       obstructions on M1 to M9 and the Vt layers
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``gemlik_ct_SS_EOL.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode
     - ``write_timing_model``, one session a corner, from the functional SDC
       without ``set_driving_cell``
   * - ``gemlik_ct.v``, ``gemlik_ct_pg.v``
     - netlist without and with supply connections, no fill or taps
     - ``write_verilog``
   * - ``gemlik_ct_SS_EOL.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, one file copied to three names
     - OpenRCX with the kit's rules (one set for every corner)
   * - ``gemlik_ct_func.sdc``, ``gemlik_ct_shift.sdc``
     - each mode's constraints with the port budgets resolved
     - ``write_sdc`` after reading the mode's SDC at ``SS_EOL``

The SPEF is byte for byte the one that sign-off extracted from the same
database, apart from its date line. The mode SDCs name the reference
register that the budget helper chose at ``SS_EOL``
(``u_ingress1.g_entry[6].tag[4]_reg/CLK`` for ``clk``), so they need no
helper at the integrator's end. In shift they also leave the clock gates'
``SE`` pins unknown (``set_logic_dc``), for the reason given under timing
reports below.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - what it showed
   * - GDS
     - KLayout (Python module)
     - one top cell, ``gemlik_ct``, 44 layers, bounding box
       0, 0 to 238.410, 171.720 um, equal to the LEF outline
   * - LEF
     - OpenROAD, after the kit's technology and cell LEFs
     - class BLOCK, 238.41 x 171.72 um, 493 signal pins for the netlist's
       493 port bits (390 pin shapes on M4, 101 on M5), supply pins
       ``VDD`` and ``VSS`` (450 shapes on M9, 2 on M7)
   * - Liberty, three corners
     - OpenROAD, with the LEF, in the wrapper ``tests/cases/views_wrapper.v``
     - links, and times every compared port at ``SS_EOL``, ``TT`` and ``FF``
   * - netlist, SPEF, SDC
     - OpenSTA with the kit's Liberty (``SS_EOL`` and ``FF``)
     - 58,513 instances, every driver with a load annotated (658 without
       a load carry none: 10 unread inputs and 648 dummy loads of the tree
       builder)
   * - netlist with supplies
     - OpenSTA, ``FF`` Liberty
     - links with 58,513 instances and two supply nets. The SRAM's Liberty
       has no supply pins, so its 10 instances give 20 warnings.

Flat timing from the views equals the project's own reports (``make
reports``) at the slow corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup from the views (ps)
     - setup, make reports
     - hold from the views
     - hold, make reports
   * - func, ``SS_EOL``
     - +111.82
     - +111.82
     - +18.19
     - +18.19
   * - shift, ``SS_EOL``
     - +961.24
     - +961.24
     - +18.19
     - +18.19
   * - func, ``FF``
     - +336.84
     - +342.21
     - -1.46
     - -1.46

At ``FF`` the hand-off SDC is 5.37 ps pessimistic in setup (port path from
``in0_valid`` to a clock gate's enable), because its reference register is the
one nearest the mean arrival at ``SS_EOL`` and sign-off picks another one at
``FF``. Hold is the same. The shift SDC was not read at ``FF``, and no flat
session ran at ``TT``.

Timing model against flat timing
--------------------------------

Both sides were timed with the same port constraints
(``tests/cases/views_ports.sdc``: budgets of 0 ps, 35 ps setup and 10 ps
hold uncertainty, 10 ps input transition, 4 fF loads). The model went
through the wrapper in OpenROAD. The flat block went through OpenSTA with
the block's own derates of 5%. Slack in ps, at ``SS_EOL``:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - model
     - flat
     - model minus flat
   * - ``in0_valid``
     - setup / hold
     - +998.57 / -204.33
     - +969.77 / -224.67
     - +28.80 / +20.34
   * - ``alarm_ready``
     - setup / hold
     - +1091.11 / -217.54
     - +1058.69 / -236.65
     - +32.42 / +19.11
   * - ``paddr[5]``
     - setup / hold
     - +9757.14 / -17.91
     - +9742.81 / -24.02
     - +14.33 / +6.11
   * - ``in0_ready``
     - setup / hold
     - +312.26 / +762.31
     - +272.75 / +453.27
     - +39.51 / +309.04
   * - ``alarm_data[7]``
     - setup / hold
     - +420.15 / +653.92
     - +386.57 / +412.84
     - +33.58 / +241.08
   * - ``prdata[3]``
     - setup / hold
     - +9720.12 / +232.98
     - +9707.59 / +210.82
     - +12.53 / +22.16

At ``FF`` the model is 2 to 22 ps optimistic in setup and input hold, and 10
to 147 ps in output hold (147 ps at ``in0_ready``). The full table for 14 ports at both
corners is in ``runs/reports/check_views_summary.txt``.

Two causes account for it. First, the model carries no on-chip variation
derate. A scratch run of the flat side without derates came within 3.2 ps of
the model at every input and in setup at every output (``in0_valid``
+995.61 / -201.18 against the model's +998.57 / -204.33). Second, each
output has one clock-to-output table, which is the late path, and it serves
hold as well. ``in0_ready`` leaves the block 772 ps after the clock in the
model at its earliest, and its earliest flat path takes 463 ps. A chip that times hold
against these models would miss real violations at the block's outputs.
Until that is solved, the top should take hold at the block's ports from
flat timing (netlist and SPEF) rather than from the Liberty models.

``check_views`` holds the model to at most 5 ps of optimism at every compared
port, and so fails on these views. It stays failing as a listed miss.

Late and early models
---------------------

The release 1.1 read-back still found the models optimistic at 53 of 56
comparisons (up to 34.9 ps in setup and 307.5 ps in output hold at
``SS_EOL``). The OpenSTA source of ``write_timing_model`` shows both causes
above as its design. It moves the derates aside while it times the block,
and it builds every clock-to-output table from the late arrival only. A
third, smaller cause was our own. The model session read the SPEF a second
time after the SDC, and that gave clock-to-output delays about 5 ps under
OpenSTA's reading of the same files (``in0_ready`` fall 677.4 ps derated
against 681.9 ps with one read).

The views stage now writes two models for each corner
(``flow/views_model.tcl``). ``write_timing_model`` writes its model as
before into ``views/model_raw``. In the same session we then time each
output's late and early arrival from its clock, rise and fall, with the
constraints' derates, and each input's setup and hold slack from an input
delay of 0 on its clock with and without the derates. The late model
(``gemlik_ct_<corner>.lib``) moves each clock-to-output table so that, read
at the constraints' 4 fF load plus the model pin's own capacitance, it gives
the derated late arrival. The early model (``gemlik_ct_<corner>_early.lib``)
does the same with the derated early arrival. Both move every setup and hold
check by the slack that the derates take away, so either one read alone is
safe at the inputs. A table that has no derated figure stops the stage. A
top reads the late model as its max library and the early one as its min
library (``read_liberty -max`` and ``-min`` in OpenSTA).

Because the output tables are anchored at 4 fF, the read-back now loads the
outputs with 10 fF, so that the comparison does not fall on the anchor. The
check also reads the two models as a top would. We ran ``make views
check_views case_views THREADS=8`` at commit ef8ee82 on a copy of the
release 1.1 build (same ``6_final``). The views stage took 8 min.

.. list-table:: Model minus flat slack, worst over the 14 compared ports (ps, positive is optimistic)
   :header-rows: 1

   * - corner
     - check
     - release 1.1 (one late model)
     - late and early models
   * - ``SS_EOL``
     - setup, inputs
     - +32.7
     - +3.3 (``in1_valid``)
   * - ``SS_EOL``
     - hold, inputs
     - +16.2
     - -2.7
   * - ``SS_EOL``
     - setup, outputs
     - +34.9
     - +1.9 (``in1_ready``)
   * - ``SS_EOL``
     - hold, outputs
     - +307.5
     - +0.4
   * - ``FF``
     - setup, inputs
     - +19.8
     - +2.9 (``alarm_ready``)
   * - ``FF``
     - hold, inputs
     - +9.3
     - -2.2
   * - ``FF``
     - setup, outputs
     - +20.1
     - +1.1
   * - ``FF``
     - hold, outputs
     - +161.0
     - +0.1
   * - both
     - comparisons over 5 ps
     - 53 of 56
     - 0 of 56

The 3.3 ps left at the inputs comes from the read-back's 10 ps input
transition, which a scalar check cannot carry. The model was measured with
the ideal edge of the constraints less ``set_driving_cell``. At the outputs
the 1.9 ps is the derate on the extra 6 fF, which the table's slope leaves
out. ``check_views`` passes. Its bad input (``make case_views``) reads
``write_timing_model``'s own model as both the late and the early view, and
the comparison fails on it at 49 of its 56 comparisons, for example ``SS_EOL in0_valid hold:
the model is 16.19 ps optimistic``.

The release 1.2 run wrote the views from ``7_eco`` and its read-back gave
the same worst figures within 0.01 ps (3.33 ps at ``in1_valid`` in setup at
``SS_EOL``), with ``check_views`` passing and its bad input failing
(``runs/reports/check_views_summary.txt``).

The models' clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``pclk``) are kept as written, without
derates. The ``TT`` models are read back but have no flat session to compare
with.

Timing reports and the clock trunk
----------------------------------

``make reports`` times ``6_final`` with sign-off's SPEF, one session a mode
and corner. Its worst slacks equal sign-off's figures in both modes (func
``SS_EOL`` +111.82 / +18.19 ps, ``FF`` hold -1.46 ps on 3 endpoints, TNS
-3.24 ps; shift ``SS_EOL`` +961.24 / +18.19 ps, ``FF`` +1042.43 / -1.46 ps),
and it finds the same 19 transition violations at ``SS_EOL`` (worst 96.9 ps
at ``scan_en_tree_buf_2_1/A``) and 2 at ``FF``. The excerpt is in
``runs/reports/timing_excerpt.txt``.

In shift the SDC holds ``scan_en`` at 1, and OpenSTA then passes no rising
edge through the ICG cells. Read that way, every register behind a gate lost
its clock, the budget helper chose another reference register, the
synchronized crossings went untimed and shift setup at ``SS_EOL`` read
+5,387.75 ps where sign-off reads +961.24 ps. The reports (and the shift SDC
of the views) therefore leave the ``SE`` pins of the 51 gates unknown, which
lets the clock through as ``SE`` at 1 does in silicon. With that, every
figure above matched.

``make trunk_report`` lists the 1,046 nets from ``clk`` to the inputs of the
leaf drivers and every piece of them below M6. On ``6_final``, 630.08 um of
wire and 166 vias lie below M6 beyond pin access, on 135 nets (excerpt in
``runs/reports/trunk_report_excerpt.txt``), so ``check_trunk`` fails, as in
the first full pass. ``runs/images/clock_trunk.png`` shows them in red and
``runs/images/layout_units.png`` the cells by unit with the macros and the
trunk, both drawn by ``make pictures``.

Not done
--------

- ``case_trunk`` was not rebuilt here. Its bad input takes about half an
  hour of detailed routing and more than 10 GB, so the run was stopped. The
  new report was run on the bad database that the first full pass built:
  it fails with 605.25 um and 219 vias beyond pin access on 132 nets. That
  is less than on the real layout, so the case shows the check failing but
  not telling the bad layout from the real one.
- The GDS was compared with the LEF by outline and top cell only, with no
  layer-by-layer comparison against the database and no LVS here.
- The models cover the functional mode only, and no flat session ran at
  ``TT``.
