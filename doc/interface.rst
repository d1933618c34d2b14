Gemlik-CT interface
===================

Gemlik-CT matches each TCP connection attempt seen on one 100GbE link with its
outcome and keeps per-source success and failure counts. This document gives
what is seen at the ports and registers, fully enough to verify the block from
it. The micro-architecture behind it is in the specification (Gemlik-CT
specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,120 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in0_valid``, ``in1_valid``
     - in
     - 1
     - clk
     - ingress record valid, lane 0 and lane 1
   * - ``in0_ready``, ``in1_ready``
     - out
     - 1
     - clk
     - ingress lane can take a record
   * - ``in0_data``, ``in1_data``
     - in
     - 160
     - clk
     - ingress record
   * - ``alarm_valid``
     - out
     - 1
     - clk
     - alarm record valid
   * - ``alarm_ready``
     - in
     - 1
     - clk
     - downstream takes the alarm record
   * - ``alarm_data``
     - out
     - 64
     - clk
     - alarm record
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk, pclk
     - scan chains (chain 7 on ``pclk``)

Each ingress lane holds ``FIFO_DEPTH`` records (a parameter of the block, 4 to
12, set to the value given in the specification) and takes them at one per
cycle. Both ingress lanes and the alarm output use a valid/ready handshake. A
transfer takes place in each cycle in which valid and ready are both high.
``alarm_valid`` and ``alarm_data`` are held until the transfer. ``in0_ready``
and ``in1_ready`` do not depend combinationally on ``in0_valid`` or
``in1_valid``.

Ingress record
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:144
     - ``type``
   * - 143:96
     - ``src_addr`` (key bits 127:80)
   * - 95:48
     - ``dst_addr`` (key bits 79:32)
   * - 47:32
     - ``src_port`` (key bits 31:16)
   * - 31:16
     - ``dst_port`` (key bits 15:0)
   * - 15:0
     - ``ts``, timestamp

.. list-table::
   :header-rows: 1

   * - ``type``
     - record
   * - 0x0001
     - SYN
   * - 0x0002
     - SYN-ACK
   * - 0x0003
     - RST
   * - 0x0004
     - ICMP unreachable, carrying the key of the quoted SYN
   * - any other
     - other, counted in ``STAT_OTHER`` and otherwise ignored

Every record that is issued, of any type, sets the time base ``now`` to its
``ts[15:4]``. A record of another type takes its frame and reads its two
buckets like any other record, so it can cancel background work, but it
changes no entry. Time is therefore kept in stamp units of 16 timestamp ticks, and
``now`` is 12 bits wide. ``now`` is 0 after reset.

Key normalization and hashes
----------------------------

The two endpoints of a record are ``S = {src_addr, src_port}`` and
``D = {dst_addr, dst_port}``, each 64 bits. The sender is the low endpoint
when ``S <= D`` as unsigned numbers (``sender_low = 1``). The ordered key is

``K = {L.addr, H.addr, L.port, H.port}``

where ``L`` is the lower of ``S`` and ``D`` and ``H`` the other. Both
directions of a connection therefore give the same ``K``.

The hashes are taken from ``C``, the CRC-64 of ``K`` with the ECMA-182
polynomial 0x42F0E1EBA9EA3693, an initial value of zero, no reflection and no
final XOR. ``K`` is shifted in from bit 127 down to bit 0, and for each bit
``b`` the register steps as ``f = C[63] ^ b; C = (C << 1) ^ (f ? poly : 0)``.

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - way-0 bucket ``i0[9:0]``
     - ``C[9:0]``
   * - fingerprint ``fp[39:0]``
     - ``C[49:10]``
   * - ``alt(fp)``
     - ``fp[9:0] ^ fp[19:10] ^ fp[29:20] ^ fp[39:30]``, or 1 where that is 0
   * - way-1 bucket ``i1[9:0]``
     - ``i0 ^ alt(fp)``
   * - source bucket ``src[9:0]``
     - ``a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {2'b00, a[47:40]}`` with
       ``a = src_addr``

Because ``alt`` depends on the fingerprint alone, an entry found in way 0 at
bucket ``b`` has its other bucket in way 1 at ``b ^ alt(fp)``, and the other
way round. A bucket ``b`` of way ``w`` lives in table macro ``4*w + b[9:8]``
at row ``b[7:0]``. The source bucket is taken from a SYN and kept in its
entry, so a later close counts against the initiator.

Connection rules
----------------

The table holds one pending entry for each open SYN, identified by its way-0
bucket ``i0`` and fingerprint ``fp``. An entry is found by a record with the
same ``i0`` and ``fp`` in either of its two buckets, in the stash or in the
displacement engine. The entry keeps the initiator's side (``init_low``, the
``sender_low`` of its SYN), its source bucket and its stamp (``ts[15:4]`` of
the SYN that last refreshed it).

.. list-table::
   :header-rows: 1

   * - record
     - entry found
     - no entry found
   * - SYN
     - refresh: stamp set to the record's, side and source kept
       (``STAT_SYN_REFRESH``)
     - insert a new entry (``STAT_SYN_NEW``), or drop it where there is no
       room (``STAT_OVERFLOW``)
   * - SYN-ACK
     - if ``sender_low != init_low``: close as success; otherwise unmatched
     - unmatched
   * - RST
     - if ``sender_low != init_low``: close as failure; otherwise unmatched
     - unmatched
   * - ICMP unreachable
     - if ``sender_low == init_low``: close as failure; otherwise unmatched
     - unmatched

A close removes the entry and gives one outcome for its source bucket:
success (``STAT_SUCCESS``) or failure (``STAT_FAILURE``). An unmatched record
changes nothing but ``STAT_UNMATCHED``. Records are taken in the order in
which they were accepted at the two lanes, so a SYN-ACK accepted on one lane
after its SYN was accepted on the other always finds it. Records accepted in
the same cycle on both lanes are taken in either order.

Capacity. A SYN always finds room while fewer than four entries live in its
two buckets. With both buckets full it displaces an entry, and its key then
stays findable, in a bucket, in the stash or in the displacement engine, until
it is closed. A SYN is dropped only when its two buckets are full, the
displacement engine cannot take the displaced entry and all eight stash slots
are in use. For a set of keys that all share the same two buckets, exactly
twelve entries fit (four in the buckets and eight in the stash or in flight)
while no other key has an entry in the stash or in flight, and the thirteenth
SYN is dropped whatever the timing.

Each SYN gives at most one outcome: success, failure or timeout.

Timeouts
--------

The age of an entry is ``(now - stamp) mod 4096``, read as 0 when it is 2,048
or more. An entry that is 2,048 units or less ahead of ``now`` is thus young.
An entry is stale when ``TIMEOUT`` is not zero and its age is at least
``TIMEOUT``. A stale entry is closed as a timeout, which counts as a failure
of its source (``STAT_TIMEOUT``), by the first check that finds it stale.

Entries are checked by the aging sweep, by every chain step that moves them
and by every stash retry that tries them. A stash retry checks only the stash
entry that it tries. The first pass of the sweep starts when the clear pass
ends, with ``now`` at 0. Each later pass starts once the previous one has
ended and the age of its start time (the value of ``now`` when it started,
taken with the age rule above) has reached ``EPOCH``, read when the decision is
made. ``EPOCH = 0`` runs the passes back to back. A pass visits all 2,048
buckets and then the eight stash slots. A pass is late when the age of its
start time has reached ``EPOCH`` by the time it ends. The next pass then
starts at once and ``STAT_SWEEP_LATE`` is incremented (with ``EPOCH = 0``
every pass is late). A bucket visit or stash check that events keep
cancelling is tried eight times in all and then skipped until the next pass
(``STAT_SWEEP_SKIPS``).

While each pass ends within its epoch and nothing is skipped, every entry is
checked at least once every ``2 * EPOCH`` units plus the largest step of
``now``, because a step that starts a pass late moves the whole pass later. A
stale entry is therefore found by a check before its age exceeds
``TIMEOUT + 2 * EPOCH`` plus that step, and the check writes the timeout about
seven cycles later. Software must keep ``TIMEOUT + 2 * EPOCH`` at or below
2,047, and record timestamps must not step forward by more than
``2,047 - TIMEOUT - 2 * EPOCH`` units at once (47 units with the reset
values), so that no age wraps. A larger step can make a stale entry that has
not been checked yet read as young, and can make the age of the last pass's
start time read as 0, which puts the next pass off until ``now`` has gone
round once more. Where traffic pauses, the parser can keep the steps small
with records of another type, which set ``now`` and change no entry. ``now``
must also advance by fewer than 2,048 units during one pass. A close record
that finds an entry before the sweep has closed it closes the entry as usual,
stale or not. The order is therefore free between a close record and the
timeout of a stale entry until the check that closes it has written: either
outcome may occur, never both. An entry whose age stays below ``TIMEOUT`` at
every value of ``now`` until a close record finds it is never timed out.
``TIMEOUT = 0`` turns timeouts off.

Counters and alarms
-------------------

Each of the 1,024 source buckets has a 32-bit success count and a 32-bit
failure count, both saturating at 0xFFFFFFFF. Every outcome adds one to one of
them. Outcomes reach the counters in the order in which they were made.
Outcomes made by events are in record order. The order between an event's
outcome and a timeout made by background work (the sweep, a chain step or a
stash retry) in the same few cycles is free.

On every failure update (failure or timeout) the source is checked, using the
counts after the update:

``pass = (success != 0xFFFFFFFF) and (failure >= FAIL_MIN) and
(256 * failure >= RATIO * (success + failure))``

with exact integer arithmetic. A saturated success count no longer gives the
ratio, so it blocks the check. A saturated failure count only understates the
ratio, so the check goes on. A source that passes raises an alarm when
``(failure - FAIL_MIN) mod 2**REARM`` is zero, or on every passing update once
the failure count is saturated. A source that stays above the threshold
therefore alarms on reaching ``FAIL_MIN`` (if the ratio holds then) and again
every ``2**REARM`` failures.

The alarm queue holds four records, the one presented on ``alarm_data``
included.

.. list-table:: Alarm record
   :header-rows: 1

   * - bits
     - field
   * - 63:54
     - source bucket
   * - 53:42
     - ``now`` when the alarm is queued
   * - 41:21
     - success count, saturated to 21 bits
   * - 20:0
     - failure count, saturated to 21 bits

Alarms wait in a four-entry queue for ``alarm_ready``. An alarm that finds the
queue full is dropped and counted in ``STAT_ALARM_DROPS``. The queue is full
while four records wait, even in the cycle in which the head is taken. Holding
``alarm_ready`` low never stalls ingress or the counters.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records for one bucket on both lanes
     - taken in acceptance order, so each sees the effect of every record
       accepted before it. Records accepted in the same cycle are taken in
       either order.
   * - a record against a chain step, a stash retry or a sweep visit on its
       bucket
     - the record is never delayed and always sees the entry, wherever it
       is. The background operation is cancelled and tried again, and only
       ``STAT_BG_DROPS`` shows it.
   * - a close that finds its entry in the stash or in flight
     - closes it exactly as in a bucket. The chain for that entry ends.
   * - a close against the timeout of its entry
     - order free while the entry is stale and the check that closes it has
       not written (Timeouts), with exactly one outcome either way
   * - two outcomes for one counter word
     - both are counted. Each failure update checks the counts that include
       every earlier outcome, so alarms follow the order of the outcomes.
   * - an indirect counter access against an outcome for the same source
     - the access sees every outcome that reached the counters before it,
       and an outcome after it adds to a written value
   * - an APB access that overlaps either reset
     - as the Resets section gives: whole effect or none, never part
   * - ``alarm_ready`` held low
     - four alarms wait, later ones are dropped and counted, and nothing
       else stalls

Registers
---------

All registers are 32 bits wide, live on ``clk`` and are reached over APB.
Unused bits read as 0. Statistics counters saturate at 0xFFFFFFFF and are
cleared by any write. An increment that meets a clearing write counts after
the clear.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x47435401
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY`` (out of reset and the clear pass), bit 1 ``CHAIN``
       (an entry is in flight), bits 11:8 stash slots in use
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 1000
     - bits 10:0, timeout in stamp units, 0 turns timeouts off
   * - 0x014
     - ``EPOCH``
     - RW
     - 500
     - bits 10:0, sweep epoch in stamp units
   * - 0x018
     - ``FAIL_MIN``
     - RW
     - 16
     - least failure count that can alarm
   * - 0x01C
     - ``RATIO``
     - RW
     - 128
     - bits 7:0, failure share in 256ths that alarms
   * - 0x020
     - ``REARM``
     - RW
     - 4
     - bits 4:0, an alarming source alarms again every ``2**REARM`` failures
   * - 0x040
     - ``CNT_SOURCE``
     - RW
     - 0
     - bits 9:0, source bucket of the indirect counter access
   * - 0x044
     - ``CNT_SUCCESS``
     - RW
     - 
     - success count of ``CNT_SOURCE``, read or written in the counter memory
   * - 0x048
     - ``CNT_FAILURE``
     - RW
     - 
     - failure count of ``CNT_SOURCE``, read or written in the counter memory
   * - 0x080
     - ``STAT_EVENTS``
     - RW1C
     - 0
     - records issued, of every type
   * - 0x084
     - ``STAT_OTHER``
     - RW1C
     - 0
     - records of other types
   * - 0x088
     - ``STAT_SYN_NEW``
     - RW1C
     - 0
     - SYNs that inserted an entry
   * - 0x08C
     - ``STAT_SYN_REFRESH``
     - RW1C
     - 0
     - SYNs that refreshed an entry
   * - 0x090
     - ``STAT_SUCCESS``
     - RW1C
     - 0
     - closes as success
   * - 0x094
     - ``STAT_FAILURE``
     - RW1C
     - 0
     - closes as failure by RST or ICMP unreachable
   * - 0x098
     - ``STAT_TIMEOUT``
     - RW1C
     - 0
     - closes as timeout
   * - 0x09C
     - ``STAT_UNMATCHED``
     - RW1C
     - 0
     - close records that closed nothing
   * - 0x0A0
     - ``STAT_OVERFLOW``
     - RW1C
     - 0
     - SYNs dropped for want of room
   * - 0x0A4
     - ``STAT_CHAIN_STASH``
     - RW1C
     - 0
     - displacement chains that ended in the stash
   * - 0x0A8
     - ``STAT_BG_DROPS``
     - RW1C
     - 0
     - background operations cancelled by an event
   * - 0x0AC
     - ``STAT_SWEEP_PASSES``
     - RW1C
     - 0
     - sweep passes completed
   * - 0x0B0
     - ``STAT_SWEEP_LATE``
     - RW1C
     - 0
     - passes that outlasted their epoch
   * - 0x0B4
     - ``STAT_SWEEP_SKIPS``
     - RW1C
     - 0
     - bucket visits and stash checks skipped after eight cancels
   * - 0x0B8
     - ``STAT_ALARMS``
     - RW1C
     - 0
     - alarm records queued
   * - 0x0BC
     - ``STAT_ALARM_DROPS``
     - RW1C
     - 0
     - alarm records dropped on a full queue

RW1C here means that a write of any value clears the counter. A write to a
read-only register is ignored. An access to any other address is answered
with ``pslverr`` after one wait state and does not reach the core. ``prdata``
is 0 on every access answered with ``pslverr``. The stash count in ``STATUS``
includes a slot reserved for the displacement engine.

The configuration registers may be written at any time. A new ``TIMEOUT``
applies from the next check, and a new ``EPOCH`` from the next decision, to
start a pass or to count the one under way late.

Indirect counter access. A read of ``CNT_SUCCESS`` or ``CNT_FAILURE`` reads
that count of source ``CNT_SOURCE`` from the counter memory, and a write sets
it, which with 0 clears it. The access goes through the counter pipeline as
one read-modify-write of the counter word, in turn with outcomes. It sees every
outcome that reached the counters before it, and an outcome that reaches them
after it adds to the written value. Writing a count runs no ratio check. Wait
states (``pready`` low) cover the trip to the core and back, so a read returns
the value in the same access.

APB transfers
-------------

The APB bridge runs on ``pclk`` and passes one access at a time to the core.
Every access has at least one wait state. A write completes with ``pready``
high once the core has applied it, and a read once the data is back.

While the core is in reset or in its clear pass (``STATUS.READY`` low), an
access is answered with ``pslverr`` after one wait state. In the first three
``pclk`` cycles after ``presetn`` rises, such an access can take up to three
wait states. It does not reach the core and has no effect. The bridge learns
the core's state through a synchronizer, so an access that starts within a few
``pclk`` cycles of a change may be answered either way.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n`` low
     - 4 cycles of ``clk``
     - every ``clk`` register: FIFOs, pipelines, stash, displacement engine,
       sweep, counters pipeline, alarm queue, configuration and statistics;
       then the clear pass writes zeros to every row of all ten memories
       (256 cycles)
   * - ``presetn`` low
     - 4 cycles of ``pclk``
     - the APB bridge alone

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer. Both clocks must run while either reset is low, because the
bridge and the core finish or abandon their handshake only by seeing each
other's signals through synchronizers. Outside reset either clock may stop,
and an access in flight then waits until both run.

While ``rst_n`` is low and through the clear pass, ``in0_ready``,
``in1_ready`` and ``alarm_valid`` are low and ``STATUS.READY`` reads 0.
``in0_ready`` and ``in1_ready`` are first sampled high at the 258th ``clk``
edge after the first edge that samples ``rst_n`` high, or one edge later when
the release is close to an edge. The first record can be accepted in the
cycle after ``in0_ready`` rises. While ``presetn`` is low, ``pready`` and
``pslverr`` are low and the bus is ignored. An access may start in the first
``pclk`` cycle after ``presetn`` rises.

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` alone, no access in flight
     - core registers, tables and counters return to reset values. The next
       access ends with ``pslverr`` until ``READY`` is back, then as usual.
   * - ``rst_n`` alone, an access in flight
     - the access ends with ``pslverr``, or with ``pready`` and no error if
       the core finished it before the reset. Either way the core state after
       the reset is the reset state.
   * - ``presetn`` alone, no access in flight
     - nothing in the core changes.
   * - ``presetn`` alone, an access in flight
     - the bus sees no response. A write takes effect whole or not at all,
       and a read has no effect (statistics are cleared only by writes).
       The next access after the reset is answered as usual.

The core never applies part of an access: the address and write data held by
the bridge have no reset and stay stable until the core acknowledges.
