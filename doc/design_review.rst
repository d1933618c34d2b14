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
     - Records on the buckets of the entry in flight, one in every four
       frames, cancel every try of its move into the reserved stash slot,
       and the sweep and stash retries wait behind it, so timeouts stop for
       the whole block while they last.
     - serious
     - The move (the park) touches no bucket, so no event cancels it. A
       close or refresh of the entry during the park and an event compared
       as it commits are settled against it (Background work).
     - ``burst`` (park under load, park races, timeout beside a chain)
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
       outline stays (Floorplan).
     - ``reset_apb`` with its reset-edge checks (19 errors before the fix),
       and every refused access of the other runs
   * - P6
     - ``STATUS.CHAIN`` rose a cycle before the stash count took in the
       reserved slot, so a read in the first cycle of a chain returned
       ``CHAIN`` with a count of 0.
     - minor
     - ``CHAIN`` is registered in the same stage as the count.
     - ``burst`` (STATUS at chain start)

Review of the clock tree with cloned clock gates
------------------------------------------------

After the first full pass the clock tree was changed so that every register
hangs directly on one leaf driver, a cloned clock gate of up to 12 registers
or a free buffer of up to 16, and every channel gets the same eight stages.
This review read the changed Clocking section of the specification against
the requirements and nothing else of the design. Each case was worked by hand
from the kit's Liberty tables and the platform's wire RC, without the layout.
Buffers are the SLVT cells, the clock gate and the scan flop are the LVT
cells, ``SS_EOL`` is the SS table times 1.07 and hold uses the FF tables
unaged. Trunk wire is the mean of M6 and M7 (0.0122 kohm and 0.162 fF per
um), leaf wire the mean of M2 and M3 (0.0413 kohm and 0.169 fF per um), and
each trunk pin has a V1 to V6 via stack (83 ohm). A stage is the table delay
at the net's total load plus the Elmore delay to the far pin, and the far-end
slew adds ln 9 times that Elmore delay in quadrature to the driver's slew.
The same method gives 32 to 38 ps for the first pass's 84-um root stage
(30.9 ps in the section), 17 to 24 ps for its one-buffer column stage
(24.2 ps) and 33 to 41 ps for its spine repeater (39.9 ps). Every figure
below is therefore an estimate good to a few ps, and none was checked on a
layout or in a timing run. Where the section gives no wire length, the row
names the length assumed.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 62

   * - id
     - case
     - severity
     - finding and proposed fix
   * - C1
     - Insertion delay from the port to the farthest register, about 380 um
       of wire, through the eight stages at ``SS_EOL``.
     - serious
     - The section counts 33 ps a stage and gets about 265 ps. With the 380
       um split as 84, 58, 60, 70, 50, 25, 18 and 15 um over root, feed,
       spine repeater, east driver, column, rib, tap and gate (spine net 150
       um in all, east driver net 100 um, tap and gate loads as the section
       gives them), the stages take 35.4, 32.9, 47.9, 45.9, 41.4, 32.1, 33.3
       and 44.2 ps, or 318 ps with the port. The best case, six straight
       trunk nets of 58 um with no side branches, still gives 294 ps. The 5%
       late derate raises the two figures to 332 and 307 ps. With the 13 ps
       that the first pass's tree repair added, that is 307 to 331 ps at
       global route (320 to 345 ps derated) against the section's own 320-ps
       allowance, so the 30-ps margin is used up and 5 to 43 ps are left to
       the 350-ps limit.

       The weakest assumption is the flat 33 ps. The first pass carried much
       of its wire below the gate (its 44.3 and 37.8 ps stages), and that wire
       now falls on the spine repeater, east driver and column at 41 to 48 ps
       a stage. The gate with 12 registers takes 44 ps (40.8 ps of cell at 11
       fF and 3.5 ps of leaf wire) where the old ICGx4 took 39.1 ps. The
       section's own stage figures give a similar result: 5 + 30.9 + 31.7 +
       39.9 + 3 x 40 + 34.5 + 39.1 = 301 ps.

       Fix: budget every stage from the tables with its own wire, write the
       wire allowed per trunk net into the section, and keep the spine and
       middle nets straight, because their side branches cost 12 ps in this
       case (306 ps with 75 um less of them).
   * - C2
     - Column driver (BUFx24) with five rib drivers along a channel, at
       ``SS_EOL``.
     - serious
     - The far-end slew at global route is 33.8 ps for a 60-um column, 53.9
       ps for 100 um and 81.9 ps for 140 um. With the driver halfway up a
       160-um column it is 60.4 ps. The section gives no column length, but
       a 1.4:1 outline whose corner-to-corner path is 380 um is about 160 um
       tall, so a column that serves a channel's full height fails the 45-ps
       limit before extraction. At these lengths the wire's resistance sets
       the slew and the driver hardly matters. A BUFx16f and a BUFx24 both
       reach 38 ps at 69 um with five loads and at 90 um with two, so
       upsizing does not help.

       Fix: hold each column net to about 65 um of M6 and M7 (two or three
       column drivers per channel) or give the trunk rule a wider wire, and
       rework C1 with the added wire on the middle drivers or with a ninth
       stage, which costs about 35 to 40 ps.
   * - C3
     - ICGx5 driving 12 registers in a group of 30 um width plus height, at
       ``SS_EOL``.
     - serious
     - The section gives 11 fF and 32 ps. Twelve SDFHx1 clock pins take 5.5
       fF, so 11 fF leaves 32 um of M2 and M3. A Steiner tree through 12
       random pins and the gate averages about 41 um in a 15 by 15 um box
       (46 um at the 90th percentile) and 39 um in a 20 by 10 um box. At 40
       um the gate drives 12.3 fF and its far pin reads 41.5 ps at global
       route and about 45.6 ps extracted, over the 38-ps target and the
       45-ps limit. The ICGx5 output reaches 38 ps at 12.0 fF. The section's
       32 ps is the SS table without the 1.07, since the gate gives 35.6 ps
       at 11 fF at ``SS_EOL``.

       Fix: bound each clone by its load (12 fF with wire) rather than by the
       box, which allows about 10 registers in a 30-um group. Another option
       is ICGx6p67DC, which gives 25.7 ps of slew and 28 ps of delay at 11 fF
       but has a 5.75-fF clock pin, so a tap then takes about four gates.
   * - C4
     - Tap with eight ICGx5 inputs, rib driver with two taps and BUFx12f with
       16 registers, at ``SS_EOL``.
     - minor
     - The tap (BUFx16f) with the 55 um of wire that the section's 26 fF
       implies gives 27.7 ps at the driver and 31.3 ps at the far gate, 34.5
       ps extracted. It stays under 38 ps up to about 80 um (37.2 ps) and
       reads 46.7 ps at 110 um. The rib (BUFx24, two taps) gives 20.0, 29.6
       and 44.9 ps at 40, 80 and 120 um. The BUFx12f with 16 registers and
       45 um of leaf wire drives 15 fF and gives 21.2 ps at the driver and
       27.5 ps at the far pin. These meet the target as the section states.
       Its 28 ps for the tap holds at the driver only, and its 25 ps for the
       BUFx12f is pessimistic. A spine repeater with three loads reads 44.5
       ps on a 150-um net.

       Fix: write wire limits next to the fanouts (tap about 80 um, rib about
       90 um, spine repeater about 90 um), because the fanout alone does not
       bound the slew.
   * - C5
     - Arrival at the SRAM clock pins against the registers, the 80-ps skew
       and the macros' 50-ps input hold.
     - minor
     - The kit's 256x128 macro model has a 25-fF clock pin, so each BUFx12f
       drives about 26 fF, more than a gate with 12 registers. The lead
       comes from the light tap (two BUFx12f, 9.5 fF, against eight gates,
       26 fF) and the faster cell. On the first south rib the macro pin is
       21.5 ps ahead of a gated register on the same rib at ``SS_EOL`` and
       10.5 ps ahead at FF (31 ps and 17 ps with a 10-fF pin). The farthest
       register is 31 to 51 ps after the macros at ``SS_EOL``, and about 60
       to 70 ps if the skew is read with the 5% early and late derates on
       the branches below the spine, so the 80-ps limit holds with little
       room.

       At FF the lead, less about 4 ps of derate, pays about 6 ps of the 60
       ps needed (50-ps hold plus 10-ps uncertainty). A launching SDFHx1
       gives 31 ps from clock to QN (30 ps with the early derate), so every
       macro input still needs about 24 ps. That is one HB2xp67 (23 to 25 ps
       at FF) or two HB1xp67 on each of the 138 inputs of a macro, 1,380 to
       2,760 cells in the five channels. The macro clock pin
       reads 33.4 ps of slew with its buffer 5 um away on M2 and M3 and 39.8
       ps at 10 um (43.8 ps extracted).

       Fix: give the expected lead and the hold-buffer count in the section,
       place each BUFx12f within 5 um of its pin, and take the clock pin
       capacitance from the project's own macro model, which this review did
       not have.
   * - C6
     - Every net from the port to the leaf drivers' inputs on M6 and M7,
       apart from pin access.
     - serious
     - Achievable with the stock router, but only because of how it sorts
       clock nets. In OpenROAD's source the global router gives the clock
       layer range only to clock nets without a register clock pin. The
       installed OpenSTA (3.1.0) reads ICGx5 CLK as not a register clock and
       SDFHx1 CLK and the kit macro's clock as register clocks, so every tap,
       rib and column net qualifies and the gate and SRAM nets fall to the
       signal layers as planned. The rule breaks as soon as one register or
       macro clock pin lands on a trunk net, for example a free register that
       a script or a repair step hangs on the nearest tap. That whole net is
       then routed on M1 to M7 without a warning.

       The rule also needs a definition of pin access. Every leaf driver (one
       per 12 to 16 registers) and every trunk buffer is entered through a V1
       to V6 stack at an M1 pin among dense register wiring, and the router
       will jog on M2 to M5 wherever a stack does not fit. The same applies
       to the clock port if its pin is on a lower layer. The section gives no
       length for such a jog, so the trunk report cannot decide.

       Fix: a check in the tree stage that no trunk net carries a register or
       macro clock pin, and a pin-access allowance in the section (the via
       stack and at most one routing tile of wire below M6 per pin) that the
       trunk report applies.
   * - C7
     - The tree stage's parasitic estimate before global route.
     - minor
     - In OpenROAD's source the placement estimate gives every non-leaf clock
       net the platform's clock wire RC (0.0514 kohm and 0.145 fF per um, 4.2
       times the M6 and M7 resistance). On that estimate a 60-um column with
       five ribs reads 79.7 ps at the far pin and a 55-um tap 49.2 ps, so a
       slew or timing repair run there will split trunk nets and add stages
       that the global-route figures do not need. The section says that the
       first pass's tree repair added 13 ps but not which parasitics it used.

       Fix: state that the tree is repaired and judged on global-route
       parasitics, or set the clock wire RC from the trunk layers before the
       tree stage.
   * - C8
     - Hold on scan shift hops (QN straight into the next SI) between
       registers of neighbouring leaf drivers, at FF.
     - serious
     - At FF a gate with 12 registers takes 23.4 ps and a free BUFx12f with
       two registers 10.0 ps, so two neighbours on one tap differ by 17.5 ps
       with the tap wire, plus 2.1 ps of derate. A hop has 16.2 ps of hold
       slack at zero skew (31.3 ps from clock to QN times 0.95, less 3.5 ps
       of SI hold and 10 ps of uncertainty), so such a hop fails by 3.4 ps.
       Where neighbours hang on different channels' trees (here 50 um more of
       east-driver wire) the skew is 35.1 ps plus 12.9 ps of derate, and the
       hop fails by 31.7 ps at FF and by 19.8 ps at ``SS_EOL``. With the same
       leaf cell on both sides it still fails by 15.1 ps at FF. Short
       functional paths between such neighbours see the same skew, since D
       hold is within 1.5 ps of SI hold. A failing hop needs one HB1xp67 (16
       ps at FF) on one tap and two HB2xp67 across trees. The number of such
       hops could not be worked, because the section gives no chain order.

       Fix: order each chain by leaf driver and tap so that most hops stay
       inside a group, put a lock-up latch on every hop between trees, and
       make the free leaf driver the same cell as the gate (an ICGx5 with its
       enable tied high, up to 12 registers) to remove the 13-ps cell
       mismatch.
   * - C9
     - Function and test enable of a cloned gate.
     - minor
     - No fault in function was found. Each clone is a whole ICGx5 on the
       gate's own ENA and SE nets, so a group is gated exactly as before and
       SE opens every clone in shift. Two effects are missing from the
       section. The enable now meets the clock at the clone, so the enable
       path loses the clone's own delay (about 41 ps at ``SS_EOL``) and the
       skew between its launching register and the clone. The ENA and SE
       nets also reach one clone per 12 registers (0.41 fF a pin), which
       makes SE a high-fanout net. Equivalence must match several clones to
       one gate of the RTL, and the section names the clones
       (``u_icg_clone_3``) without saying that equivalence relies on the
       name.

       Fix: state that equivalence maps clones by that name, and check in
       the tree stage that every clone keeps the original gate's ENA and SE
       nets and drives only that gate's registers.
   * - C10
     - Clock power and static IR drop with gating at the leaves.
     - minor
     - Not worked, because the section gives no register or gate count and
       no enable activity. Per clone the kit's TT tables give a 2.13-fF clock
       pin and about 0.22 fJ of internal energy a cycle with the enable low,
       and the tap wire adds about 1.1 fF, so a disabled clone still draws
       about 1.6 uW at 0.7 V and 892.86 MHz. Gating now saves only the leaf
       nets, and the part of the tree that toggles every cycle grows with
       the number of clones.

       Fix: add the tree's ungated capacitance and power to the power
       estimate that feeds the IR-drop check.
   * - C11
     - Feed stage fanout for channel 0.
     - minor
     - The stage table gives the feed a fanout of one, but the text puts a
       second spine repeater beside the first for channel 0. If the feed
       drives both, its net carries two loads. If the first repeater drives
       the second, channel 0 has nine stages.

       Fix: say which, because C1 and the skew in C5 depend on channel 0's
       path.

Some cases could not be worked from the documents. The wire per stage in C1
and C2 is assumed, since the section gives only the 380-um total and the
tap's 26 fF. The project's own macro model was not read, so C5 uses the kit's
25-fF clock pin. The section does not say whether the 80-ps skew is read with
the derates, so C5 gives both readings. The hop count in C8 and the power in
C10 need the chain order, the register count and the enable activity. Pin
access in C6 can only be judged on the routed layout.
