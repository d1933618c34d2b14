Gemlik-CT specification
=======================

Gemlik-CT watches one 100GbE link in both directions and matches each TCP
connection attempt with its outcome. A SYN opens a pending entry in a hash
table. A SYN-ACK from the responder closes it as a success, and a responder RST
or an ICMP unreachable that quotes the SYN closes it as a failure. Entries that
wait too long are closed as timeouts, which also count as failures. Per-source
success and failure counts feed a ratio check that raises alarm records. The
block is built on ASAP7 at 892.86 MHz (1,120 ps) and closed at end-of-life
timing. Ports, records, registers and every rule that can be seen from outside
are in the Gemlik-CT interface document. This document explains how the block
does it.

Rates and clock
---------------

The block must take one event every three cycles, 297.6 Mpps, which is both
directions of the link at minimum frame size (148.8 Mpps each). The table
macros are single-port, and every event needs one read and one write of its
two buckets, with a third slot left for background work. Three table slots per
event at 297.6 Mpps give 892.86 MHz, so the clock is 1,120 ps. Each lane takes
bursts at one record per cycle up to its FIFO depth.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - ingress lane, two copies
     - ``gct_ingress``
     - valid/ready input, FIFO of ``FIFO_DEPTH`` 160-bit records in
       flip-flops, entry tag
   * - key and hash, two copies
     - ``gct_hash``
     - endpoint ordering, side bit, CRC hashes, two register stages
   * - scheduler
     - ``gct_sched``
     - oldest-first issue between lanes, the 3-cycle frame, background
       commit check
   * - table pipeline
     - ``gct_table``
     - bank address and data muxes, read capture, compare, update,
       write-back, forwarding
   * - displacement and stash
     - ``gct_displace``
     - entry in flight, chain counter, 8-entry stash with its compares
   * - aging sweep
     - ``gct_sweep``
     - bucket pointer, epoch pacing, age compares
   * - counters and alarms
     - ``gct_counters``
     - outcome queue, counter read-modify-write, ratio check, alarm queue
   * - registers
     - ``gct_regs``, ``gct_apb_bridge``
     - APB bridge on ``pclk``, configuration and statistics registers on
       ``clk``, indirect counter access
   * - wrappers
     - ``gct_sram``, ``gct_clock_gate``, ``gct_sync``, ``gct_reset_sync``
     - macro, ICG cell, synchronizer, reset synchronizer

Ingress and hashing
-------------------

Each lane writes accepted records into its FIFO together with a tag, the value
of a free-running 8-bit cycle counter at acceptance. ``inN_ready`` is high when
the FIFO has a free entry and the core is ready. The head of the FIFO feeds the
lane's hash unit, two register stages that order the endpoints, compute the
side bit and the CRC, and deliver ``i0``, ``i1``, ``fp``, ``src``, the record
type and the stamp. The CRC over 128 bits is a fixed XOR matrix, about 64 inputs
per output bit, split over the two stages.

The scheduler issues at most one record per frame. A lane's record may issue
only when no record of the other lane that was accepted earlier is still
waiting, in that lane's FIFO or hash stages. Tags are compared modulo 256,
which is safe because no record waits more than ``6 * FIFO_DEPTH`` cycles.
Records of both lanes with equal tags issue in round-robin order.

Table pipeline
--------------

The table runs a frame of three cycles. Slot A is the event read (one bank in
each way), slot B belongs to background work and slot C is the event
write-back. The banks are independent, so a slot serves any set of banks.

.. list-table::
   :header-rows: 1

   * - cycle
     - event stage
   * - T0
     - bank address and read enable at the macro pins (slot A)
   * - T1
     - macro read, way-select mux, capture; stash and in-flight compares
   * - T2
     - four fingerprint compares, hit and empty priority, entry select
   * - T3
     - new bucket word, outcome record, victim choice; stash and in-flight
       updates
   * - T4
     - write address and data registered by the bank
   * - T5
     - write at the macro (slot C of the next frame)

An event issued in frame ``g`` reads in cycle ``3g`` and writes in cycle
``3g + 5``, so two events are in flight at once. The event one frame behind
reads before that write lands. Its T2 compare therefore takes the T4 write
register of the event ahead in place of the macro's data when the bucket
matches. Events two frames apart need nothing.

A SYN that misses takes the first empty slot in the order way-0 slot 0, way-0
slot 1, way-1 slot 0, way-1 slot 1. With all four full, the victim is the entry
of greatest age, the first in that order on a tie. The SYN takes the victim's
slot, and the victim goes to the displacement engine when the engine is idle
and a stash slot is free (that slot is then reserved for the chain). Otherwise
the victim stays, and the SYN goes to a free stash slot, or is dropped and
counted as overflow when the stash is full.

Stash and in-flight entries change at one point only, T3 for an event and the
commit point for background work, and each close claims its entry there. A
claim finds the entry only if it is still valid at that point.

Background work
---------------

Background work runs one operation at a time in slot B. In order of priority:

1. the clear pass after reset, which writes zeros to every row of all ten
   macros in parallel for 256 cycles, outside the frame;
2. a chain step, while an entry is in flight;
3. a stash retry and a sweep step, taking turns when both have work.

An operation issued in frame ``f`` reads in slot B of frame ``f`` and, if it
writes, writes in slot B of frame ``f + 2``. The next operation issues in frame
``f + 3`` after one that meant to write, and in ``f + 2`` otherwise. Every
effect of an operation (bucket write, stash and in-flight changes, outcomes)
takes place at its commit point, the end of the write cycle ``3f + 7``. The
operation is cancelled whole if an event issued in frames ``f - 1`` to
``f + 2`` touched one of its buckets. An event touches the way-0 bucket at
``i0`` and the way-1 bucket at ``i1``. For an operation on an entry, its
buckets are both buckets of that entry, except for the park (below), which
has none.

The frame window is exact. Events of frames ``f - 1`` and ``f`` write after
the operation's read, an event of frame ``f + 1`` writes after the operation's
write, and one of frame ``f + 2`` reads before it. An event of frame ``f - 2``
writes in cycle ``3f - 1``, before the operation reads, and one of frame
``f + 3`` reads in cycle ``3f + 9``, after the write. An event for an entry
that a background operation is moving always reads the operation's target
bucket, which is one of the entry's two buckets, so such an event always
cancels the chain step or stash retry that would have stored that entry.

An operation that finds nothing to change (no bucket write, no outcome, no
stash or in-flight change) ends without a commit and cannot be cancelled.
Any other is cancelled whole by a touching event and counted in
``STAT_BG_DROPS``. A cancelled chain step counts as a step, a cancelled sweep
visit is tried again (eight tries in all), and a cancelled stash retry waits
for its next turn. After ``MAX_CHAIN`` steps the move of the entry in flight
into its reserved stash slot, the park, is an operation of its own. It reads
and writes no bucket, so no event cancels it, and an entry leaves the engine
after at most ``MAX_CHAIN + 1`` operations whatever records arrive. The sweep
and the stash retries, which wait while an entry is in flight, are held back
no longer than that.

The park checks the entry's age like any other move, and events on the entry
itself are settled against it. A close record that claims the entry while
the park runs ends the chain, its outcome is the entry's only one, and the
park then changes nothing. A refresh while the park runs gives the entry its
new stamp, and the park stores it whatever the age check of the older stamp
found. An event compared in T1 in the cycle in which the park commits is
matched against the stash slot, where its claim finds the entry.

Chain step. The entry in flight, ``E``, is moved towards its other bucket. If
``E`` is stale it is closed as a timeout and the chain ends. Otherwise, if the
target bucket has an empty slot, ``E`` is written there and the chain ends.
If not, ``E`` takes the slot of the older entry of the two (slot 0 on a tie),
and that entry becomes the one in flight. If that older entry is stale, it is
closed as a timeout instead, ``E`` takes its slot and the chain ends. After ``MAX_CHAIN`` (8) steps the
entry in flight takes its reserved stash slot.

Stash retry. The stash slots are tried in turn. A retry reads both buckets of
the entry. A stale entry is closed as a timeout. Otherwise it moves to the
first empty slot in the order of a SYN, or stays.

Sweep step. A visit reads one bucket and closes each stale entry in it (up to
two timeouts). Buckets are visited from way 0 bucket 0 to way 1 bucket 1023,
then the eight stash slots are checked, one per step. A visit that finds
nothing stale writes nothing. Checking every moved entry at the move keeps the
checks of an entry at most two epochs and the largest step of ``now`` apart,
even when a chain step or a retry carries it into a bucket that the current
pass has already visited.

Outcome queue. The queue holds eight outcomes. Events make at most one
outcome per frame, pushed in slot C, and background work at most two per
operation, pushed at its commit point in slot B, so the two never push in the
same cycle. The counter pipeline takes one outcome every two cycles, faster
than events make them. A background operation issues only when five entries
are free, two for its own outcomes and three for the event outcomes that can
be pushed before its commit point.

A pass takes 2,048 visits of two or three frames each, 12,300 to 18,400 cycles
before chain steps and retries, so 11 to 17 us at 1,120 ps. A stash entry that
cannot move is retried before every visit, two frames each time, which
stretches a pass to 24,600 to 30,700 cycles (28 to 34 us).

Counters and alarms
-------------------

The counter memories hold a word of two sources each, ``{success, failure}``
for the source with ``src[1] = 0`` in bits 63:0 and for ``src[1] = 1`` in bits
127:64, with success in the upper half of each. Source ``src`` lives in macro
``src[0]`` at row ``src[9:2]``.

The counter pipeline takes one operation every two cycles, reading in even
cycles and writing in odd ones, so the two never meet on a single-port macro.
An operation is an outcome or an indirect access. The next operation reads
before the previous one has written, so the result of the operation ahead is
forwarded when the word matches. A failure update then runs the ratio check in
a stage of its own, and a passing check that is due to alarm writes the alarm
record into the four-entry alarm queue.

Registers and the APB bridge
----------------------------

Every register lives in the ``clk`` domain. The ``pclk`` side is only an APB
bridge. It passes one access at a time over a four-phase request and
acknowledge handshake through ``gct_sync``, with address, write data and read
data held, and starts a request only when the synchronized acknowledge is low.
The held address and data have no reset. The acknowledge synchronizer on the
``pclk`` side resets to 1, so after ``presetn`` the bridge waits until it sees
the core's real acknowledge low. The core acts on a rising edge of the
synchronized request only, and the register that detects it resets to 1, so a
request still high when ``rst_n`` is released is ignored. The core's ready
state reaches the bridge through a synchronizer, and the bridge ends a waiting
access with ``pslverr`` when it sees the core not ready.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1,120 ps in ``func``, 10 ns in ``shift``
     - everything but the APB bridge
   * - ``pclk``
     - ``pclk``
     - 10 ns in both modes
     - APB bridge only

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns and ``test_mode`` bypasses the
reset synchronizers. There are eight scan chains. Chain 7 holds the ``pclk``
flops and chains 0 to 6 the ``clk`` flops, balanced, so no chain crosses
clocks. Clock gates are ICG cells behind ``gct_clock_gate`` with the test
enable on ``scan_en``.

The corners are ``SS_EOL`` (the kit's SS Liberty at 0.63 V and 100 C with every
delay, transition and timing-check table scaled by 1.07 by a project script),
``TT`` (typical, for power) and ``FF`` (the kit's fast Liberty, unaged). Setup
is judged at ``SS_EOL``, and hold at ``SS_EOL`` and ``FF``, with 5% OCV early
and late on top. The kit ships only a typical view of the memory macro. Its
``SS_EOL`` view is the typical one with delays, transitions and timing checks
scaled by the kit's SS/TT cell ratio and then by 1.07, and its ``FF`` view is
the typical one with delays and transitions scaled by the FF/TT ratio and
timing checks kept. Every figure that rests on the macro's timing is therefore
an estimate.

The block is one level, implemented flat, so its sign-off timing is its flat
timing.

Timing view of the flow
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off judges ``func`` and ``shift`` separately at each corner. The flow
instead loads ``SS_EOL`` and ``FF`` together with a single constraint set, the
``func`` one with ``scan_en`` and ``test_mode`` left free instead of held at 0.
We checked whether the installed OpenROAD could carry both modes. It accepts
``define_scene -mode`` and ``read_sdc -mode``, but on the first full pass's
tree database the parasitics estimate stopped on an assertion when the scenes
came after the wire settings, and with the scenes first the ``func`` scenes
timed no path at all while the ``shift`` scenes did. The flow therefore keeps
the single view, which covers every sign-off check as follows.

.. list-table::
   :header-rows: 1

   * - check
     - ``func``
     - ``shift``
   * - setup between registers
     - same paths and clock as sign-off
     - scan hops are timed at 1,120 ps instead of 10 ns, so the flow is
       stricter
   * - hold between registers
     - same paths
     - hold does not depend on the period, and with the scan controls free
       the flow times the scan hops and the data paths together. A clock gate
       passes the same edge whether its enable or its test enable opens it,
       so the clock arrivals are the same as in ``shift``.
   * - ports
     - same budgets; in the routing stage every input's minimum delay is
       10 ps lower (below)
     - ``shift`` gives every port 40% of 10 ns, while the flow gives the
       ``func`` budgets, which leave far less of a shorter cycle. Minimum
       delays are 0 in both at sign-off, and -10 ps for inputs in the
       routing stage.
   * - resets
     - synchronized resets as in sign-off
     - ``test_mode`` at 1 makes the reset ports ordinary inputs timed by
       recovery and removal. With ``test_mode`` free the flow times both the
       bypass and the synchronizer paths.
   * - transition, capacitance, fanout
     - same netlist
     - same netlist. Case analysis only removes arcs, so the flow sees more.

The scan controls need one adjustment. With the ``func`` budgets the flow
would time ``scan_en`` and ``test_mode`` against the 1,120 ps clock with a
448 ps input budget, which neither mode uses, and repair chased their trees
for it (33.7 ps of setup on a trial at global route). The flow's view
therefore gives them the whole cycle (input delay 0), which is still
stricter than ``shift`` at 10 ns.

Input hold needs a margin of its own. An input's hold path runs from the
reference register's early clock arrival to a capture register's late
arrival, and the two share no clock path that pessimism removal could credit.
In the release 1.0 run such paths lost more hold between global route and the
extracted layout than register paths did: the scan chains' heads had at least
11.5 ps at global route (repaired to the 10 ps margin) and -3.1 ps at
sign-off at ``FF``, a loss of at least 14.6 ps against 9.6 ps at most on the
register paths measured earlier. The routing stage therefore sets
``::flow_port_hold_margin`` to 10 ps, and the ``func`` constraints then lower
every input's minimum delay by it, so that hold repair leaves 20 ps on input
paths. Sign-off never sets the variable and reads minimum delays of 0.

Wire capacitance in the routing stage comes from a fit to sign-off's
extraction of the release 1.0 layout (``flow/rc_fit.py``, which writes
``flow/rc_calibration.tcl`` with the fit in its header). The platform's
values put M7 27% and M5 8% under the extraction and M6 12% over it. The fit
moves the median of extracted over estimated capacitance only from 1.013 to
1.023; the spread per net stays (99th percentile 1.32, long M5 nets up to
1.36). Drivers still over the slew limit after extraction move to SLVT in
the finishing stage, which changes no wire.

The slew margin at global route depends on the net's length, because the
extraction reads long nets further above their estimate than short ones.
Release 1.2's pins at 50 ps and more at global route read at most 1.098
times as much in sign-off's ``SS_EOL`` extraction on nets under 10 um (half
perimeter of the pins' bounding box), and up to 1.376 on longer ones. Short
nets are therefore repaired to 10% under the 75 ps limit and longer ones to
28%. Before the longer ones are buffered, their drivers move to SLVT where
the footprint allows, and their repeaters are at least BUFx4f.

Size
----

The plan estimated about 29,000 cells at synthesis and 50,000 instances in
the routed block. The synthesis of the frozen RTL at ``FIFO_DEPTH`` = 8
(``make synth``, LVT cells mapped at ``SS_EOL``) counts 39,271 cells, 8,338
of them flops, and 19,461 um2 of area including 13,759 um2 of macros. The
planned sizes are corrected to those figures.

.. list-table::
   :header-rows: 1

   * - unit
     - first plan
     - synthesized
     - flops
   * - ``gct_table``
     - 7,000
     - 9,096
     - 1,993
   * - ``gct_hash``, both
     - 10,000
     - 6,877
     - 508
   * - ``gct_displace``
     - 2,000
     - 6,247
     - 896
   * - ``gct_counters``
     - 2,500
     - 5,738
     - 1,132
   * - ``gct_ingress``, both
     - 3,800
     - 5,493
     - 2,726
   * - ``gct_regs`` and ``gct_apb_bridge``
     - 2,000
     - 3,818
     - 778
   * - ``gct_sched``
     - 800
     - 1,064
     - 171
   * - ``gct_sweep``
     - 800
     - 798
     - 122
   * - wrappers and top
     - 
     - 140
     - 12

The stash is the largest departure. Its eight 74-bit slots are each compared
with every event and read by three selects (retry, sweep check, claim), which
the first plan did not count. The counters and the register file carry a
pipeline and sixteen 32-bit statistics that the plan sized as a bridge.

``FIFO_DEPTH`` moves about 580 cells per step over both lanes (36,615 cells
at 4 and 41,248 at 12, from trial syntheses). The routed block of the first
full pass holds 58,503 standard cells at depth 8, about 7,000 of them hold
buffers on the scan shift paths, in the frozen outline at 57%. Depth 8 is
kept, since the outline holds it and the planned 50,000 instances was an
estimate.

Floorplan
---------

The core is a 1.4:1 rectangle at 52% utilization, counting standard cells
after scan insertion and the ten macros over the core area. The RTL is
frozen, and the outline was derived from its netlist. That netlist has
6,331.8 um2 of cells after scan insertion and 14,044.8 um2 of macros, so the
core is 20,376.6 / 0.52 = 39,186 um2, which comes to 620 rows (167.40 um)
and 4,335 sites (234.09 um), or 52.00% at 1.398:1. The die adds a 2.16 um
margin all round, so it is 238.41 x 171.72 um (40,940 um2). The outline is
fixed in ``flow/floorplan.tcl``. A later RTL change needs a reason from a
report, a review or a failing test, and keeps the outline. The floorplan
stops when a netlist fills it to more than 0.1 point away from 52%. Two
changes have been made since the freeze, each for failing tests: zero read
data with ``pslverr`` in the APB bridge (3.0 um2 of cells), and the park and
the ``STATUS`` stage in the displacement engine (4.0 um2). The block starts
at 52.02%.

All ten macros stand in one band along the south edge, 84 um tall. Every
signal pin of the macro is on its left edge, so the macros are paired face
to face. The left macro of each pair is mirrored (``MY``) and the two pin
edges face a shared channel. The channels take what the macros leave of the
width, (234.09 - 167.2) / 5 = 13.38 um each. Table macros 0 to 7 (way 0
banks 0 to 3, then way 1) stand in pairs 0 to 3 from west to east, and the
counter pair is at the east end. Back-to-back macros of neighbouring pairs
abut.

Above the band the logic follows the data. The ingress lanes and hash units
sit in the northwest next to the west-side ingress pins, the scheduler and
table pipeline above the table pairs, the counters and alarms in the
northeast next to the alarm pins on the east edge, and the APB bridge in the
north middle under the APB pins. The scan pins are on the north edge, west
of the APB group, and ``clk`` and ``rst_n`` are on the south edge at the
southwest corner.

The power grid uses M1 and M2 followpins, vertical M5 straps over the rows,
dense straps on M8 and M9, and short M5 straps over each macro that reach
its M4 supply pins. The M5 straps are 0.216 um wide, one VDD and one VSS in
every 1.056 um, and each rail meets them through three cuts on each of V2,
V3 and V4. They carry the rails' current over many rows to the M8 straps, so
that no single stack from a rail to M8 carries a hot row alone. M8 and M9
straps are 0.48 um wide at a pair pitch of 1.04 um. The M5 straps take about
60% of the M5 tracks over the rows, which signals barely use. Every channel
has its own VDD and VSS straps so that its short row segments reach the
grid.


Clocking
--------

The ``clk`` tree must reach every register and macro clock pin within 350 ps
of the port at ``SS_EOL``, with at most 80 ps of skew and at most 45 ps of
transition at any tree pin. The port is at the southwest corner and the
farthest registers are at the northeast and northwest corners of the logic,
about 380 um of wire away.

The stage delays below were read from the first full pass at ``SS_EOL``
(sign-off's parasitics, late rising edge) on its latest path, which ends at
``u_table.bg_word0[122]_reg``. Each delay is the cell and the wire to the next
pin.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load
     - delay (ps)
   * - port to the root
     - 
     - 
     - 5.0
   * - root, rise up channel 0
     - BUFx16f
     - 84 um, one buffer
     - 30.9
   * - feed, spine
     - BUFx16f
     - 58 um, one buffer
     - 31.7
   * - spine repeater
     - BUFx24
     - 36 um, three buffers
     - 39.9
   * - column driver
     - BUFx16f
     - one buffer
     - 24.2
   * - rib driver
     - BUFx16f
     - four taps
     - 25.4
   * - tap
     - BUFx24
     - three gate cells
     - 34.5
   * - clock gate
     - ICGx4
     - one buffer, 15 fF
     - 39.1
   * - tree root, repeater, copy
     - BUFx24
     - one to two buffers
     - 44.3, 37.8, 27.6
   * - leaf buffer
     - BUFx8
     - 20 registers
     - 34.9
   * - total
     - 
     - 
     - 375.4

A stage that drives a loaded wire takes 30 to 40 ps, and one that drives a
single cell beside it about 24 ps, so we count 33 ps a stage. On that pass
the tree stage's own timing repair added 13 ps (361.6 to 374.6 ps at global
route), and the routed layout read within 1 ps of the last global-route
figure. We keep 30 ps of margin for such changes, so the tree may take
320 ps at global route. That allows (320 - 5) / 33 = 9.5, or nine stages
from the port to the farthest register, counting its leaf driver. The first
pass used eleven, four of them below the clock gate.

The tree is therefore built with one leaf driver above each register, and
every channel gets the same eight stages:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - fanout
   * - root, feed
     - BUFx16f
     - one
   * - spine repeater, and a second one beside it for channel 0
     - BUFx24
     - three (two for channel 0)
   * - middle, west and east drivers (channel 0: drivers that span back west)
     - BUFx24
     - column drivers of one or two channels
   * - column driver
     - BUFx24
     - up to five rib drivers
   * - rib driver
     - BUFx24
     - up to two taps
   * - tap
     - BUFx16f
     - up to eight leaf drivers
   * - leaf driver: clock gate or free buffer
     - ICGx5 or BUFx12f
     - up to 12 or 16 registers

By the table the farthest register is then about 265 ps from the port. Each
clock gate is cloned so that every copy drives up to 12 of its registers
directly, in a group no wider and taller than 30 um in sum. A clone keeps
the gate's enable and test enable nets and is named after it
(``u_table.u_bg_gate.u_icg_clone_3``). Free registers hang on free buffers
of the same level.

Since the clones share the gate's enable, that net reaches every group of
the gate's registers. Each displacement slot's registers spread over about
95 um, and a single weak driver on such a net ends up as a long chain of
small repair buffers. Where a gate's leaf drivers span more than 30 um in
sum, the enable gets a fanout of its own: a BUFx6f beside the enable's
driver, and a BUFx3 among each group of up to four leaf drivers
(``u_displace.g_slot[6].u_slot_gate.u_icg_enable_root`` and
``u_displace.g_slot[6].u_slot_gate.u_icg_enable_0``).

Every net from the port to the leaf drivers' inputs
carries the trunk rule and is routed on M6 and M7 apart from pin access.
Only the leaf nets, from a leaf driver to its registers, use the signal
layers.

Pin access is the trunk wire and vias on M1 to M5 that lie within 0.091 um
of a pin of the same net, that is inside the pin's bounding box grown by
0.091 um on every side. Wires are judged on their centre lines and vias at
their centres. The figure comes from the via stack that takes a pin up to
M6. The inputs of BUFx24, BUFx16f and BUFx12f are M1 strips 0.018 um wide
and at least 0.2 um tall, the ICGx5 clock input is an M2 shape 0.54 um wide
and 0.08 um tall, and the buffer outputs are M1 frames at least 0.64 um
wide. From such a pin the stack steps on M2 to an M3 track (pitch
0.036 um), on M3 to an M4 track (0.048 um), on M4 to an M5 track
(0.048 um) and on M5 to an M6 track (0.064 um). Every pin is taller than one
M6 pitch, so M2, M4 and M6 tracks cross it, and the nearest M3 and M5 tracks
lie within 0.018 and 0.024 um of it. We allow one M6 and M7 pitch,
0.064 um, which also covers a step to the next track over where the nearest
one is taken, plus 0.027 um, the distance from the cut centre to the end of
the VIA56 landing on M5, the longest landing below M6. Anything longer below
M6 is routing: 0.5 um of M4 is eight M6 tracks.

The rib and tap levels are not merged. A tap must sit among its leaf drivers
to keep its net short, and a rib driver that fed 16 leaf drivers directly
would carry about 60 fF of pins and wire, far over what a BUFx24 drives
within the transition limit.

The transition target is 38 ps at global route. On the first pass the
worst clock pin read 45.8 ps at global route and 50.3 ps extracted (about
10% more), and 38 ps plus 10% stays under 45 ps with some room. The fanouts
above are set from the Liberty tables at ``SS_EOL`` to meet it. An ICGx5 with
12 registers and its wire drives about 11 fF (32 ps) and a BUFx12f with 16
registers about 15 fF (25 ps). A tap with eight ICGx5 inputs and its wire
drives about 26 fF (28 ps at the driver). Ribs with more than two taps ran
up channel 0 to 47 ps and more.

Each SRAM clock pin gets a BUFx12f of its own beside the pin. The two of a
channel hang on a tap of their own on the channel's first south rib. That
stage drives one pin where a clock gate drives 12 registers, so the macros
are clocked a little ahead of the registers around them, which pays part
of the 50 ps hold time of their inputs, and stay inside the 80 ps skew.
``pclk`` has no trunk and gets a plain tree from its port.
