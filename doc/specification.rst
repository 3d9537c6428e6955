Saumur-XBAR specification
=========================

Saumur-XBAR is the L1-to-L2 crossbar slice of a training GPU. It links the
vector L1 caches of eight compute units (CU ports 0 to 7) to the four L2 channels
of a shader engine (L2 channels 0 to 3), and the GPU carries 32 slices. It is the
hybrid crossbar of *Leveraging Silicon-Photonic NoC for Designing Scalable GPUs*
(section 4.3) built in wires: each L2 channel has one arbitrated request channel,
which the eight ports share, and owns one broadcast response bus, which every CU
port receives. The block is flat in ASAP7 at 1.0 GHz with 24 ``fakeram7_64x256``
macros.

What is seen at the ports and registers is given in the interface specification
(*Saumur-XBAR interface*). This document gives the design behind it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``NUM_PORTS``
     - 8
     - CU ports
   * - ``NUM_CHANNELS``
     - 4
     - L2 channels
   * - ``BEAT_BITS``
     - 256
     - beat width
   * - ``NUM_SLOTS``
     - 64
     - reorder slots per CU port
   * - ``QUEUE_BEATS``
     - 128
     - beats held in the macros of one request queue
   * - ``INGRESS_DEPTH``
     - 6
     - entries of each CU ingress buffer
   * - ``RSP_FIFO_DEPTH``
     - 4
     - entries of each L2 response buffer
   * - ``QUEUE_STAGE_DEPTH``
     - 2
     - head staging entries of each request queue (1 to 3, sizing parameter)

All are in the package ``xbar_pkg``. A request beat inside the block travels with
its 11-bit side field in the L2 port's layout (kind, source port, slot), and a
response beat with its 7-bit CU side field (slot, beat index).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - content
   * - ``xbar_cu_ingress``
     - 8
     - input registers, ingress buffer, framing, registered ready, slot counter and outstanding count, granted-beat register
   * - ``xbar_req_arbiter``
     - 4
     - round-robin arbiter over the eight ports, write lock, queue-space counter, registered one-hot select
   * - ``xbar_req_mux``
     - 4
     - eight-way 267-bit AND-OR mux and its output register
   * - ``xbar_req_queue``
     - 4
     - two macros, holding register, head staging, credit counter, L2 request output
   * - ``xbar_rsp_ingress``
     - 4
     - L2 response input registers and buffer, registered ready
   * - ``xbar_rsp_alloc``
     - 1
     - one four-way round-robin arbiter per CU port, and the four bus launch registers
   * - ``xbar_rsp_select``
     - 8
     - four-way select of the buses for one CU port, and its register
   * - ``xbar_rob``
     - 8
     - two macros, slot table, two-entry holding buffer, in-order release, three-entry output buffer
   * - ``xbar_regs``
     - 1
     - register port handshake and crossing, registers and status read mux
   * - ``xbar_sram``
     - 24
     - wrapper of ``fakeram7_64x256``
   * - ``xbar_clock_gate``
     - many
     - wrapper of the library's integrated clock gate, with ``scan_en`` as test enable
   * - ``xbar_sync``
     - few
     - two-stage synchronizer
   * - ``xbar_reset_sync``
     - 5
     - reset synchronizer, asynchronous assertion, synchronous release

Every register but the reset synchronizers uses a synchronized reset
synchronously, since the library has no scan flip-flop with an asynchronous
reset. Datapath registers have no reset. Each handshake output is its register
ANDed with the inverse of its domain's synchronized reset, which asserts
asynchronously. In the core, a second synchronizer of ``rst_n`` drives only these
gates, because the first one resets every control register and its tree would
otherwise lie on every handshake output's path to its pin (the worst paths of the
first placement). The two synchronizers can release one cycle apart. The
ingress takes a beat only if the gated ready was high, and no valid output can
be high within a cycle of release, so the skew moves no beat.

Request path
------------

Edges are counted from the edge that accepts a read control beat at the CU port
(edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - where the beat is
   * - 0
     - ingress input register
   * - 1
     - ingress buffer entry; its head fields are decoded for the arbiters
   * - 2
     - granted: the beat is in the port's granted-beat register, and the arbiter's one-hot select register names the port
   * - 3
     - request mux output register
   * - 4
     - queue output register, which drives the L2 port

**Ingress.** Input registers capture ``valid``, ``data`` and ``side`` from the
pins on every edge, with no enable. The buffer has ``INGRESS_DEPTH`` entries, each
clocked through its own clock gate, and a head decoded into kind, channel and,
for a write, whether its two data beats are in the buffer. ``cuN_req_ready`` is
registered and is set when the buffer can take every beat that can still arrive
before the next update. With O entries occupied after the edge, ready is high
when O + R + 1 <= ``INGRESS_DEPTH``, where R is 1 if ready was high in the cycle
that ends at the edge. The input register is taken as full whenever ready was
high, because the valid pin feeds nothing before its register.

The port offers its head to the arbiter of the head's channel when the head is a
control beat, the port is enabled, and either it is a read and the port's
outstanding count is below its slot limit, or it is a write and both data beats
are in the buffer. A beat of kind 0 or 3 at a packet boundary is dropped as it
leaves the input register, and counted.

When the arbiter grants the head, the ingress moves it into the granted-beat
register on the same edge and pops it. For a write, the two data beats follow on
the next two edges. For a read, the port's slot counter fills the slot field and
advances, the outstanding count rises, and a one-cycle pulse tells the port's
reorder buffer. The reorder buffer pulses back when a slot is released.

**Arbiter.** Each channel has one arbiter with a one-hot round-robin pointer. In
each cycle it takes the eight ports' offers for its channel, masks them with the
queue-space check (at least three free beats), and grants one port, starting
after the port that was granted last. The grant goes to the ingress at once (to
pop) and into the registered one-hot select. A granted write holds the select for
three cycles and blocks other grants for that time. This loop, from the decoded
heads and the space counter through the grant to the select and pointer
registers, closes in one cycle and keeps 150 ps of setup slack at SS for the
first ECO.

The space counter holds the beats granted to the channel and not yet sent to L2.
It rises by one for a granted read and by three for a granted write, and falls by
one for each beat that the queue sends. Its limit is ``QUEUE_BEATS`` plus
``QUEUE_STAGE_DEPTH``.

**Mux.** The mux register captures the OR over the ports of the select bit ANDed
with the port's granted-beat register, with a valid bit.

**Queue.** The queue keeps the order of the beats it receives. Entries alternate
between the two macros, even entries in one and odd in the other, at the entry
number divided by two. A beat goes straight to staging only when the macros, the
holding register and the macro reads in flight hold no older beat, and staging
has room. Otherwise it is written into the macro of its entry. When that macro is
being read in the same cycle, the beat waits one cycle in the holding register;
the holding register writes first in the next cycle, and a read of the holding
register's macro waits only while the holding register is full. The holding
register always holds the newest entry and empties in the next cycle, so the
read pointer never reaches it while it is full. Staging is read into the L2
output register, which sends one beat per cycle while the credit counter is above
zero. When staging is empty, a beat goes straight into the output register, which
gives the latency of four cycles.

The macros are as wide as the beat, so the 11-bit side field of each entry is kept
in a small register bank beside them, one clock gate per entry. A read captures
the side field on the read edge, because a new beat can reuse the entry on the
next edge when the queue is full.

A staging depth of one cannot sustain one beat per cycle from the macros, since a
macro read takes one cycle to return and a single entry then alternates between
waiting and sending (0.5 beat per cycle in a unit test). Depths of two and three
sustain one beat per cycle.

The credit, empty and staging-room flags and the arbiter's space check are
registered one edge ahead to shorten paths. The space counter therefore sees a
sent beat one edge late, which only errs on the safe side.

Response path
-------------

Edges are counted from the edge that accepts a response beat at the L2 port.

.. list-table::
   :header-rows: 1

   * - edge
     - where the beat is
   * - 0
     - response input register
   * - 1
     - response buffer entry
   * - 2
     - bus launch register of its channel, with its destination port one-hot
   * - 3
     - select register of the destination port
   * - 4
     - head of the port's output buffer, which drives the CU port

**Allocation.** For each CU port an arbiter chooses round robin among the channel
heads addressed to it. A head is addressed to one port, so it gets at most one
grant, and each granted head is launched on its channel's bus and popped. A bus
therefore never stalls for a port, and each port's select receives at most one
beat in a cycle.

**Reorder buffer.** Beat 0 of every slot is kept in one macro and beat 1 in the
other, both at the slot's address. The slot table holds, for each slot, whether
it is outstanding and which beats have arrived. A beat to a slot that is not
outstanding, or whose beat has already arrived, is dropped and counted. Release
follows the slot order: the head slot's beat 0 and then beat 1 are read from the
macros into the output buffer once they have arrived, and the slot is freed as
beat 1 moves. A beat goes straight to the output buffer only when it is the next
beat to release, no release read is in flight, and the buffer has room.

Arrivals and release reads share the two single-port macros, and at one beat per
cycle each way every macro is busy in every cycle. An arriving beat whose macro
is being read therefore waits in a holding buffer of two entries, which writes
its oldest entry in the next cycle in which that macro is free. A release read
goes before a waiting holding write, and yields only when both entries wait on
its macro and another arrival for that macro comes in. A release of a beat still
in the holding buffer waits for it to be written. With one holding register and
holding writes first, a policy model of the unit gave 0.84 beat per cycle with
four channels answering one port, against 1.00 with the two entries and reads
first.

Release still loses one cycle in two cases that the pipeline model found with
beats arriving out of order, and the output buffer then runs empty once. In the
first, a beat goes straight to the output buffer while the beat after it waits in
a macro, so the read of that beat lands one cycle late. In the second, the head
beat waits in the holding buffer for its write. Both need a backlog in the
macros. Each case costs one cycle every time it occurs, which can be every few
lines when a port's reads come back out of release order, and no release rate is
promised then. With its reads answered in release order, a port moves one beat
per cycle.

The slot table entry is cleared on the edge at which the release of beat 1 is
decided, and the release pulse to the ingress follows on the edge at which beat 1
enters the output buffer. The output buffer has three entries; its head is the
port's output register, and ``cuN_rsp_ready`` pops it in the same cycle.

Register port
-------------

The register port inputs are registered in ``cfg_clk``. A request is forwarded
to the ``clk`` domain as a level through a two-stage synchronizer, with the held
address and data crossing as data qualified by it. The ``clk`` side performs the
access on one edge, captures read data into a hold register and raises its
acknowledge level, which returns through a two-stage synchronizer. ``cfg_ack``
then rises with ``cfg_rdata`` taken from the hold register.

The ``clk`` half of the handshake (request synchronizer, acknowledge and
read-data hold) is reset by a two-stage synchronizer in ``clk``, which is held in
reset while ``cfg_rst_n`` is low or the ``cfg_clk`` reset synchronizer asserts its
output. The ``clk`` half therefore leaves reset two ``clk`` edges after the
``cfg_clk`` half has. The ``cfg_clk`` half clears its forwarded request only on a
``cfg_clk`` edge, and a ``clk`` half released first could start an access from a
stale request while ``cfg_clk`` is stopped.

The ``cfg_clk`` side also receives ``rst_n`` through its own reset synchronizer.
While that is asserted it forwards nothing. If it asserts after a request was
forwarded and before ``cfg_ack`` rose, the returned acknowledge is discarded, the
forwarded request is withdrawn, and the held access is forwarded again once the
core reset has ended.

Floorplan
---------

The block is flat. Macros obstruct M1 to M4, so M6 is the only horizontal layer
over them and M5 and M7 the vertical ones, and signal routing ends at M7. The
floorplan follows the data flow: request wires run from the CU pins on the west
and east edges to the centre and then south to the queues, and the four response
buses run from the middle of the south strip up both bands.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - content
   * - south row
     - 46.8 um high, four tiles of 95.3 um
     - one queue tile per channel under its L2 pins, two macros facing a channel of 28.8 um
   * - strip
     - 49.2 um high
     - response ingress, allocator and bus launch registers, the buses' way into the bands
   * - west and east bands
     - 106.5 um wide
     - four reorder tiles each, two macros facing a channel of 40 um, gap rows of 32.7 um between tiles
   * - centre
     - 168.2 um wide
     - CU ingress buffers, arbiters and request muxes, register port at the north

The outline was fixed at RTL freeze from the first routed layout of the frozen
RTL. That layout held 31,910 um2 of standard cells, 363 um2 of taps and
37,346 um2 of macros, 69,619 um2 in all, which filled 51.9% of the 366.1 um core
that the scan netlist's area alone had given. At 48% the same content needs
145,040 um2, so the core is 381.24 um square (353 tap pitches of 1.08 um, 145,344
um2) and the die, with a 2.16 um margin, 385.56 um square (148,657 um2).
Utilization counts standard cells, taps and macros over the core, without fill or
decap. The tiles need at least 331 um across (four queue tiles of two macros and
a 16 um channel), so the outline is set by the cell area. The clock tree and hold
repair add about seven points of utilization after placement, so a placed layout
sits near 44%.

Each CU port's pins sit in its quarter of the west or east edge, on M4 and M6
clear of the power straps. A port has 525 pins and about 840 free slots at a
two-track pitch, and port 3 and port 7, which span the strip as well, have
about 1,130. Each L2 channel's 537 pins sit in its quarter of the south edge on
M5 and M7 in about 1,600 slots. Macros are never turned by 90 degrees. In each
tile, one macro is mirrored so that both pin edges face the channel, and rows
stop 3 um short of every pin edge so that the pins can escape. The densest
10 um bins beside the arbiters, slot tables and registers stay below 65%, which
keeps room for the two changes after netlist freeze.

Clocks
------

``clk`` enters on the north edge and drives a tree built over the integrated
clock gates of the wide internal register banks (620 gates in the first
netlist), with ``scan_en`` as their test enable. Port registers are free-running,
so they stay within 50 ps of the mean clock arrival (5% of the period), which is
the sign-off bar for registers on port paths. The macros are clocked about 60 ps
ahead of the registers around them, which shortens the delay that hold into a
macro (50 ps, with a 10% derate on its typical-only view) needs, while the
macro's read path (218 ps clock to output, also derated) keeps its margin. The
macro tree is built from the clock root after the register trees and trimmed
by taking buffers out of its trunk, so its lead follows the placement. A
buffer is added at its root only where that brings the lead nearer 60 ps. In
the routed layout of run route_6 the macros are 57.3 to 69.8 ps ahead at SS,
and 2,845 of the 6,360 macro input pins sit behind a hold cell (run record
cells_route_6). ``cfg_clk``
has a small tree of its own for the register port's input, handshake and output
registers.

Scan
----

Every flip-flop but the reset synchronizers and the two stages of each
synchronizer is a scan flip-flop. The flops are swapped after the floorplan and
stitched by location after the first global placement into 16 chains within
one flip-flop of each other (3,109 or 3,110 in the first layout). The last chain
holds the end of the ``clk`` flip-flops, a lockup latch and then all the
``cfg_clk`` flip-flops. The latch is open while ``clk`` is low, so the first
``cfg_clk`` flip-flop takes data that ``clk`` launched half a cycle earlier,
whatever the skew between the two trees. The library's scan flip-flop has only
an inverted output, so each stage inverts the shifted data, and a shift pattern
must allow for it.

Verification
------------

The self-checking testbench drives the eight CU ports and models the four L2
channels, with credits and reads answered out of order, and compares every beat
with a reference model built from the interface specification. The plusarg
``+revision=b`` switches the reference model to revision B's rules. The base is
signed off on the first twelve runs below. Revision B is signed off on the ten
runs without a seed, and the two runs of its changes, and ``make bench-b`` runs
all fourteen on revision B. The message and pipeline models are described in
the protocol models document (*Protocol models*).

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``, ``workload +seed=2``
     - CU ports M and M+4 to channel M, three reads to each write, throughput figures
   * - ``latency``
     - zero-load latency of reads, writes and responses
   * - ``random``, ``random +seed=2``
     - addresses at random over the channels, throughput as information
   * - ``core_reset``
     - core reset alone in traffic, a register write caught by it, access in the first cycle after
   * - ``cfg_reset``
     - register port reset alone in an access, access in the first cycle after
   * - ``config``
     - port enables and slot limits changed in traffic, every register read back
   * - ``credits``
     - slow credits with a write among reads, credits one at a time, a full queue drained at one credit per cycle
   * - ``backpressure``
     - long and random ``cuN_rsp_ready``, four channels answering one port
   * - ``errors``
     - responses to free slots, duplicate responses, stray data beats, data beats of every kind, counter saturation
   * - ``stream``
     - one port alone streaming reads, then writes
   * - ``read_priority`` (revision B's runs)
     - the planned runs of the first change below, and full offered load with every port on one channel in turn
   * - ``unexpected_flag`` (revision B's runs)
     - the planned run of the second change below

The ``random`` run measures traffic spread at random over the channels. Every CU
port offers packets back to back, each to a channel chosen at random and a
quarter of them writes, and takes responses at full rate. Each L2 channel takes
request beats at full rate, answers a read 4 to 60 cycles after receiving it and
sometimes interleaves two responses. The rates below are the mean of the four
channels over 2,000 cycles after 500 cycles of warm-up, in the testbench run
``+test=random`` (seed 1) as the sign-off runs record_base_2 (base) and
record_b_2 (revision B) recorded them.

.. list-table::
   :header-rows: 1

   * - port
     - base, beats per 1,000 cycles
     - revision B
   * - L2 request port
     - 764
     - 730
   * - L2 response port
     - 748
     - 715

The runs planned for the first change are the following, beside the base runs
unchanged:

- a lone write whose reads come from the port just before it, which loses
  exactly four times and then wins
- the case that reaches the bound, in which port 0 streams reads to channel 0
  while ports 1 to 7 hold complete writes for it from the same cycle, so that
  the write of port k loses 3 + k times and that of port 7 ten times
- two ports holding complete writes for one channel while the others offer
  reads, where each write wins within ten losses and reads keep being granted

The run planned for the second change is a duplicate and an unexpected response
at one port, the flag read, a write of zeros and a write of ones to other bits
that leave it set, the flag cleared, and a second port's flag left clear. A drop
in the cycle of the clearing write must leave the flag set. In the base, 0x01
must read zero after drops and writes.

RTL freeze
----------

The RTL is frozen as of the change that gave the handshake output gates their
own reset synchronizer, and the outline with it (see Floorplan). A later change
to the RTL needs a reason from a report, a review or a failing test, and is
recorded in the run records with that reason.

Changes planned after netlist freeze
------------------------------------

Two functional changes follow netlist freeze and are made as ECOs on the frozen
database. Their rules are fixed here so that the base leaves room for them. The
block ships as two revisions, the base and revision B, which carries both
changes. Both have the top module ``saumur_xbar`` and the same ports.

Each change is a patch to the frozen RTL, ``eco/eco1_read_priority.patch`` and
then ``eco/eco2_unexpected_flag.patch``, and the RTL in ``rtl/`` stays as frozen.
``make rtl-eco1`` writes the RTL with the first patch to ``build/rtl_eco1``, and
``make rtl-b`` the RTL of revision B to ``build/rtl_b``, each with its own
``files.f``.

**Read-before-write priority.** Each arbiter grants waiting reads before writes,
unless a write has lost four arbitrations in a row. Each CU port keeps one
three-bit loss count (24 flip-flops in all). It rises by one in every cycle in
which the port's head is a complete write offered to a channel and that channel
grants another port. It saturates at four and is cleared when the port's write
is granted. While the count of any port offering a write to a channel is four,
that channel's arbiter grants round robin over all its requesters, reads and
writes, as the base does. Otherwise it grants round robin among the offered
reads, and among the writes only when no read is offered. The three choices
share the base's round-robin pointer, which starts after the port granted last.

With N ports a write loses at most 4 + N - 2 times in a row, which is ten with
eight ports. It loses four times before its count reaches four. At that moment
the last grant went to the port that won the fourth loss, which is not the
writer. From then on the arbiter grants round robin over all requesters, so every
grant goes to a requester that lies strictly between the last grant and the
writer in round-robin order, and each grant moves the pointer past the granted
port. At most N - 2 more losses can follow.

The bound is reached. Port 0 streams reads to channel 0 while ports 1 to 7 hold
complete writes for channel 0 from the same cycle. The four read grants to port 0
bring every count to four, and round robin from port 0 then grants ports 1 to 6
before port 7, whose write has lost ten times. A lone write whose reads come from
the port just before it in round-robin order loses exactly four times and then
wins.

A waiting read can be granted under every choice, and each grant moves the
pointer past the granted port, so a read waits for at most one grant to each
other port, seven in all. A port that starts to offer while the read waits can
take one of those grants. Each of them can be a write that holds the channel for
three cycles, and queue-space and credit stalls come on top.

The bound holds while the writer's port stays enabled. A disabled port offers
nothing and loses nothing, but its count is kept and the pointer moves on, so
after each enable the write can lose up to N - 2 more times once its count is at
four.

Granting the ports whose count is four ahead of all others was rejected. With
five or more ports keeping complete writes for one channel there is always a port
at four, so reads to that channel would never be granted, and its worst-case
write bound is the same ten.

In revision B the counts are kept in ``xbar_loss_count``, one unit beside the
arbiters that takes every port's offers and grants. Bit 2 of a count is set only
at four, so it goes to the arbiters as the registered flag ``loss_full`` with no
decoding. Each arbiter runs the round robin over reads beside the round robin
over all requesters and picks one with ``read_first`` after both priority chains,
to keep the added logic off the chains. The logic sits in the arbiter loop, which
has 175.7 ps of setup slack at SS in the base layout (run route_6) and 11.1 ps
after ECO1 (run rev_b_2). The count registers are
endpoints of that loop too, since a grant on any channel can raise a count, and
their slack at SS is reported with the select and pointer registers in the run
of each ECO step. In synthesis at SS, without wires, the worst loop endpoint
moved from 157.1 ps to 90.7 ps and the counts had 179.9 ps.

The change is larger than the first estimate of about 100 gates and 8
flip-flops. The counts are kept per port rather than per arbiter (24
flip-flops), and each arbiter carries a second round-robin chain for the reads
so that the choice comes after both chains. Synthesis of revision B gives 205
more cells than the base and 32 more registers, for both changes together.

A core reset clears every loss count, and a reset of the register port alone
leaves them.

**Unexpected response flag.** Each CU port gets a sticky flag, set when a
response beat for that port is dropped, whether its slot is not outstanding or
that beat has already arrived. These are exactly the drops that the reorder
buffer counts in ``DROPPED_N``. The eight flags are read at register address 0x01
(bit N for CU port N) and cleared by writing ones to them. A write of zeros
leaves them. A drop in the cycle of the clearing write leaves the flag set, so
no drop is lost on that edge. In the base, 0x01 reads zero and writes to it are
ignored.

A core reset clears the flags, and a reset of the register port alone leaves
them. A clearing write caught by a core reset is forwarded again after the reset,
as every register write is (see Register port), so it also clears a flag that a
drop set between the end of the reset and the repeated write, about 20 cycles of
``clk``. Those drops are still counted in ``DROPPED_N``, which the repeated
write leaves alone.

In revision B each flag is a flip-flop in the port's ``xbar_rob`` (8 in all),
beside the drop counter, and is set by the same drop signal. A write to 0x01 in
the register port raises ``flag_clear`` for one cycle at each port whose bit is
written as one, and the read mux takes the flags beside ``PORT_ENABLE``.
