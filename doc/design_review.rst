Gemlik-CT design review
=======================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. They worked concrete cases through the
plan and reported the faults below, each with its failing case. A second
reading of the plan added cases S1 to S4. The fix of each is in the
Gemlik-CT specification and interface documents, and the last column names
the testbench run (``+test=NAME``, with the generated case in parentheses
where a run replays several) or flow run that covers it. Every testbench run
named here passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A chain step reads bucket c = {A, B} in frame 100 and a sweep visit
       reads it in frame 101. The chain writes {A, V} in 102 and the sweep,
       timing A out, writes {empty, B} in 103. V is lost and B exists twice.
     - serious
     - Background work runs one operation at a time.
     - ``cases`` (displace), ``random_a``, ``random_b``
   * - R2
     - The sweep reads bucket X in frame 500 and writes it in 502, so no
       event for X can issue from 499 to 502. At the rated load every lost
       frame adds to the FIFOs until ready falls.
     - serious
     - An event never waits. A background write commits only if no event of
       frames f-1 to f+2 touched its bucket, and is otherwise tried again.
     - ``workload`` (ready never low, throughput figure), ``cases`` (displace)
   * - R3
     - A SYN-ACK matches stash entry S, and in the next cycle the sweep times
       S out, so one SYN gives two outcomes. The sweep can likewise time out
       the entry in flight while the chain still stores it.
     - serious
     - Stash and in-flight entries change at one point, where each close
       claims its entry. A matched entry is not aged, and any close ends the
       chain for that entry.
     - ``cases`` (displace), outcome count check in the workload run
   * - R4
     - Lane 0 takes eight records ending with SYN X, and lane 1 takes X's
       SYN-ACK at cycle 9. Round robin issues the SYN-ACK first, it misses,
       and X later times out.
     - minor
     - Records are tagged on entry, and the older lane head issues first.
     - ``cases`` (order)
   * - R5
     - With toggle handshakes, ``presetn`` alone after an odd number of
       transfers makes the core capture reset-value shadows, and ``rst_n``
       alone has the mirror fault.
     - serious
     - Every register lives on ``clk``. The ``pclk`` side is an APB bridge
       with a four-phase handshake, unreset held address and data, and a new
       request only when the synchronized acknowledge is low.
     - ``reset_core``, ``reset_apb``, ``reset_random``
   * - R6
     - With ``RATIO`` = 26 and a source at 1% failures, the success count
       saturates after about 5 days and about 51 days later every failure
       passes the check.
     - serious
     - The check is skipped while the success count is saturated, and the
       indirect access can read, write and clear a source's counts.
     - ``counters``
   * - R7
     - The kit's macro model stores ``wd_in | mem[addr_in]`` and reads X while
       ``ce_in`` is low, so the clear pass leaves X in every row and a close
       never clears ``valid``.
     - minor
     - The project's own model of the macro stores the whole word and is
       named for sign-off.
     - four-state simulation, every bench run
   * - R8
     - Ten macros of 16.72 um and five 14 um channels need 237.2 um, and the
       52% outline is about 228 to 232 um wide.
     - serious
     - The channels take (W - 167.2) / 5 and hold only the address and write
       registers, hold buffers and script-placed taps.
     - trial placement, floorplan check in CI, layout picture
   * - R9
     - A BUFx12f that meets 45 ps into 57 fF at TT must drive under 35 fF at
       ``SS_EOL``, and insertion to the northeast corner comes to 320 to
       350 ps before the late derate.
     - serious
     - The tree is built and budgeted at ``SS_EOL`` with the late derate,
       with SLVT trunk buffers and wide trunk wires allowed.
     - clock tree run and its transition, insertion and skew scripts
   * - R10
     - With M9 straps every 20 um per net, a channel from 64.16 to 78.16 um
       holds a VDD strap but no VSS strap, so its VSS rails float.
     - minor
     - Every channel gets its own VDD and VSS strap.
     - power grid stage (``check_power_grid``) and sign-off grid check
   * - S1
     - With timeout 1,000 and epoch 2,500, entry X stamped 1,310 in bucket A
       is moved by a chain step at 3,775 into bucket B, which the pass has
       just visited. The next check of X is at 6,250, where its age reads
       844 modulo 4,096, so X is kept for good.
     - serious
     - Every entry that a chain step or stash retry moves is checked there
       and closed if stale, and ``TIMEOUT + 2 * EPOCH`` must stay at or
       below 2,047.
     - ``timeout``
   * - S2
     - Lane 0 issues a SYN with ts 0x1010 (stamp 0x101), then lane 1 a record
       with ts 0x100F, so ``now`` is 0x100. The age 0x100 - 0x101 reads
       0xFFF and the new attempt times out at once.
     - serious
     - A modulo age of 2,048 or more reads as zero.
     - ``timeout``
   * - S3
     - A scanner's failure count saturates, the ratio check is then skipped,
       and the source never alarms again although it fails every attempt.
     - serious
     - The check is skipped only when the success count is saturated. A
       saturated failure count understates the ratio, so a pass is still
       right.
     - ``counters``
   * - S4
     - The macro's slow view is the typical one scaled by the kit's SS/TT
       ratio, without the 7% aging, so the T1 read path and the macro's
       setup checks are optimistic at ``SS_EOL``.
     - serious
     - The macro's ``SS_EOL`` view is the typical one times the SS/TT ratio
       times 1.07.
     - the SRAM view script, timing at ``SS_EOL``

Faults and weaknesses found by the project
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The sweep's bucket index advanced in the same cycle as the next
       grant, so a retried visit went to the wrong bucket.
     - serious
     - The index now advances one cycle earlier.
     - a scratch checker during design, then ``timeout`` and ``random_a``
   * - P2
     - Events that touch the buckets of the entry in flight in every
       commit window hold back its move into the reserved stash slot, and
       the sweep and stash retries wait behind it.
     - minor
     - None. The specification (Background work) sets no bound on it. It
       needs records on the same two buckets in almost every frame at the
       rated load, which the hash makes unlikely. Listed as open.
     - ``burst`` (held move). 8,000 records of another type on one pair at
       the rated load held the move for the whole stream: ``STATUS.CHAIN``
       was high at every poll inside it, the last 23,840 cycles in, 2,667
       operations were cancelled and no sweep pass completed. The move was
       done 38 cycles after the last record.
   * - P3
     - A request from the bridge still high when ``rst_n`` is released
       would be taken as a new access.
     - serious
     - The core acts only on a rising edge, and its edge register resets
       to 1.
     - not observable at the specified clock periods, because the bridge
       drops the request long before the clear pass ends; a mutant of that
       reset value survives for this reason
   * - P4
     - With the clock stopped during a reset, the bridge or the core can
       miss the other's reset.
     - minor
     - The interface requires both clocks to run during either reset.
     - ``reset_apb``, ``reset_core`` (clocks running)
   * - P5
     - A refused APB access (unmapped address, core not ready, or any
       access in the first cycles after a reset) returned the data of the
       last completed read on ``prdata``, where the interface (Registers)
       requires 0 with ``pslverr``.
     - serious
     - The bridge loads 0 into its read register on a refused access. The
       outline stays, at 52.01% starting utilization (Floorplan).
     - ``reset_apb`` with its reset-edge checks (19 errors before the fix),
       and every refused access of the other runs
