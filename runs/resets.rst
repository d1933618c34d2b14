Reset coverage
==============

We checked the two resets against the Gemlik-CT interface (Resets) item by
item: each reset alone in traffic, each at its minimum length alone and
both together, from a random start state, in every cycle of an APB
transfer, and with a record and an access in the first cycle after the
release. The table with every item is in ``tests/README.rst`` (Reset
tests). This record gives the runs behind it. The bench and scripts are
those of commit f0f6b44, and the RTL is unchanged.

Before
------

The sign-off bench at commit 55d57b2 passed every run.

.. code-block:: sh

   signoff run signoff/gemlik_ct.toml --only design,bench -j 2 --out build/so_bench_base

::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 49 s

Reading the bench showed what it already covered: ``rst_n`` alone in
traffic at 4 cycles with records waiting through the reset, ``presetn``
alone at 4 cycles with slow background traffic, both resets asserted
together at their minimum lengths, and each reset in every ``pclk`` cycle
of a write and a counter access. Three things were missing. No run started
from anything but zeros, because the bench is built with Verilator's
``--x-initial unique`` and run with ``+verilator+seed+1`` alone, which gives
zeros. An APB access in the first cycle after ``rst_n`` was applied only
after a 300-cycle reset, and no record was offered in the first cycle after
``presetn`` or after both resets. Refused accesses and plain register reads
were never cut by a reset.

Runs
----

The new checks run at the end of ``+test=reset_apb``. After them:

.. code-block:: sh

   signoff run signoff/gemlik_ct.toml --only design,bench -j 2 --out build/so_bench_final

::

   FAIL  bench        15 of 16 items passed, 56 s
           fail run/test=reset_apb: BENCH FAIL: 19 errors, after: ERROR [reset_apb rst_n in traffic,
           released 0.3 ns after pclk, write first] ... first access ended with pslverr and prdata 0000...

All 19 errors are the ``prdata`` rule below. Every other new check passed.
``reset_apb`` now takes 0.71 s and the twelve runs 11.7 s together, against
the sign-off limit of 40 s. Every first access after ``rst_n``, alone or
with ``presetn``, was refused with ``pslverr`` (9 of 9), and every lane took
its waiting SYN in the cycle its ready rose.

The random starts are a script of their own, because the sign-off bench
decides its own start:

.. code-block:: sh

   bash sim/reset_starts.sh

::

   RUN +test=reset_core +verilator+rand+reset+2 +verilator+seed+1 : FAIL, exit 0, BENCH PASS, 9 failed assertions [1000] gct_displace.sv:522
   RUN +test=reset_core +verilator+rand+reset+2 +verilator+seed+1 +reset_fall: FAIL, exit 0, BENCH PASS, 2 failed assertions [72000] gct_displace.sv:518
   RUN +test=reset_core +verilator+rand+reset+2 +verilator+seed+2 : pass
   ...
   reset_starts: 24 runs, 20 failed

.. list-table::
   :header-rows: 1

   * - runs (8 each)
     - bench verdict
     - failed assertions
   * - ``reset_core``
     - BENCH PASS in 8
     - in 6, none from seed 2
   * - ``reset_apb``
     - BENCH FAIL in 8, 19 ``prdata`` errors each
     - in 6, none from seed 2
   * - ``reset_random +seed=1``
     - BENCH PASS in 8
     - in 6, none from seed 2

With the resets held from time zero, 7 to 12 assertions of ``gct_displace``,
``gct_sweep``, ``gct_table`` and ``gct_sched`` fail at the first ``clk``
edge, because the reset synchronizers see no falling edge and the core
reset keeps its power-up value until that edge. With ``+reset_fall`` only
the one-match check of ``gct_displace`` remains, at 72 and 73 ns, the first
two cycles after the core reset is released. Its match flags have no reset
and are loaded in slot B cycles only.

Bad inputs
----------

.. code-block:: sh

   build/reset_starts/obj/bench +verilator+rand+reset+0 +test=reset_edges +bad_check=NAME +period_ns=1.12
   bash sim/reset_starts.sh --bad-input

Each ``+bad_check`` run failed with the errors counted in ``tests/README.rst``
(Seen to fail), except ``first_read``, whose value branch never ran. The
bad RTL copy without the reset of ``CNT_SOURCE`` gave:

::

   RUN +test=reset_core +verilator+rand+reset+0 +reset_fall: FAIL, exit 0, BENCH FAIL: 1 errors, 0 failed assertions
   ERROR [reset_core after rst_n] ... after rst_n: CNT_SOURCE reads 00000155 (341), expected 00000000 (0)
   RUN +test=reset_core +verilator+rand+reset+2 +verilator+seed+1 +reset_fall: FAIL, exit 0, BENCH FAIL: 3 errors, ...
   ERROR [reset_core power-on] ... after power-on reset: CNT_SOURCE reads 0000022b (555), expected 00000000 (0)
   reset_starts: bad input caught at power-on from the random start only

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - each reset alone in traffic, at its minimum length
     - pass, no access right after ``rst_n``, no record right after
       ``presetn``
     - pass, except ``prdata`` with ``pslverr``
   * - both resets at their minimum lengths
     - pass, asserted together only, no record after
     - three variants, pass except ``prdata`` with ``pslverr``
   * - random and all-ones start
     - not run
     - bench checks pass, RTL assertions fail in 20 of 24 runs
   * - every cycle of an APB transfer
     - pass for writes and counter accesses
     - refused write, ``ID`` and ``TIMEOUT`` reads added, pass except
       ``prdata`` with ``pslverr``

After the fixes
---------------

The bridge now loads 0 into ``prdata`` on a refused access, and the
``gct_displace`` match check judges the flags in slot C (commit eaf852e).
``signoff run signoff/gemlik_ct.toml --only design,bench`` then passed 16 of
16 runs, ``reset_apb`` included, and ``sim/reset_starts.sh`` gave:

.. code-block:: text

   reset_starts: 24 runs, 0 failed, 9 listed misses
   reset_starts: pass

The 12 runs with ``+reset_fall`` pass whole. Nine runs with the resets held
from time zero fail only on RTL assertions in the first ``clk`` cycle,
because the simulator sees no falling edge of the reset there, and the
script lists them as misses. ``sim/reset_starts.sh --bad-input`` still
fails, on ``CNT_SOURCE reads 00000155`` after ``rst_n`` and at power-on from
the random start.

Open
----

The check that a completed first read after ``rst_n`` returns the reset
value has never run, because no such read completed. Gate-level runs,
coverage and mutants were not run with the new checks here; they run in the
full sign-off.
