Saumur-XBAR interface
=====================

Saumur-XBAR connects eight compute-unit ports (CU ports 0 to 7) to four L2
channels (0 to 3). Requests travel from a CU port to the L2 channel chosen by
their address, and read responses travel from an L2 channel back to the CU port
that asked, in the order in which that port issued its reads. Writes are posted
and get no response. A register port on its own clock sets port enables and
slot limits and reads status.

The block ships as two revisions with the same top module and ports, the base
and revision B. Revision B grants reads ahead of writes on each channel (see
Arbitration) and has unexpected-response flags at register 0x01. All else is the
same in both.

This document states everything that can be seen at the ports and registers.
In the tables, N is a CU port and M an L2 channel.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 1.0 GHz; every CU and L2 port is sampled and driven on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion; shared with the CUs and the L2 channels
   * - ``cfg_clk``
     - in
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - register port reset, active low, asynchronous assertion

Each reset is released inside the block through a two-stage synchronizer of its
own domain, so the logic leaves reset on the second rising edge of its clock
after the pin rises. ``cuN_req_ready`` and ``l2cM_rsp_ready`` then rise on the
next edge, so a beat offered from the release of ``rst_n`` is accepted on the
fourth ``clk`` edge after it.

Handshake outputs fall as soon as their domain's reset asserts, without waiting
for a clock edge: ``cuN_req_ready``, ``cuN_rsp_valid``, ``l2cM_req_valid`` and
``l2cM_rsp_ready`` with ``rst_n``, and ``cfg_ack`` with ``cfg_rst_n``. No port
accepts or presents a transfer while the logic behind it is in reset.

``cfg_clk`` may be stopped, or not yet started after ``cfg_rst_n``, while no
register access is under way. The core keeps running on its register values.

CU request port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cuN_req_valid``
     - in
     - 1
     - a beat is offered
   * - ``cuN_req_ready``
     - out
     - 1
     - the block accepts a beat on this edge
   * - ``cuN_req_data``
     - in
     - 256
     - control beat or line-data beat
   * - ``cuN_req_side``
     - in
     - 2
     - beat kind (table below)

A beat is accepted on each rising edge at which ``cuN_req_valid`` and
``cuN_req_ready`` are both high. ``cuN_req_ready`` is driven from a register, and
the CU may hold ``cuN_req_valid`` high without waiting for it, or lower it again
before the beat is taken. Data and side bits are ignored when valid is low.

.. list-table:: Beat kinds
   :header-rows: 1

   * - ``side``
     - kind
   * - 0
     - reserved, never sent by a CU
   * - 1
     - read control beat
   * - 2
     - write control beat
   * - 3
     - write data beat

A read request is one read control beat. A write request is one write control
beat followed by exactly two write data beats, which carry the 64-byte line
(bytes 0 to 31 in the first, 32 to 63 in the second). The CU may leave cycles
between the beats of a write.

A control beat carries the 8-byte control message in bits 63:0. The block reads
only bits 13:12, the L2 channel: 4 KB pages are interleaved over the four
channels (*Leveraging Silicon-Photonic NoC for Designing Scalable GPUs*,
section 3.1). Every other bit of every beat is passed to the L2 unchanged.

Framing. At a packet boundary the block expects a control beat. A beat of kind 0
or 3 found there is dropped and counted in ``STRAY_N``, and the port stays at the
packet boundary. The two beats accepted after a write control beat are taken as
its data, whatever their kind field holds, and their side bits are forwarded as
received.

Order. The packets of one CU port leave it in the order in which they were
accepted. Each port offers only its oldest packet, so a packet waiting for a
busy channel also holds back the port's packets for other channels.

Reorder slots. Each read takes the next of the port's 64 reorder slots when it
is granted a channel, in request order from slot 0 after a core reset (0, 1,
... 63, 0, ...). A read is granted only while the port's outstanding reads are
fewer than ``SLOT_LIMIT_N``. A read stays outstanding until its second response
beat is moved to the port's output buffer (three beats), so the reads sent to L2
and not yet fully presented to the CU number at most ``SLOT_LIMIT_N`` plus two.

L2 request port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l2cM_req_valid``
     - out
     - 1
     - one beat is sent in this cycle; there is no ready
   * - ``l2cM_req_data``
     - out
     - 256
     - the beat, as received from the CU
   * - ``l2cM_req_side``
     - out
     - 11
     - bits 1:0 beat kind, 4:2 source CU port, 10:5 reorder slot
   * - ``l2cM_req_credit``
     - in
     - 1
     - one beat of L2 input buffer is returned in this cycle

The block sends a beat only against a credit. Its credit counter (8 bits) is zero
after reset, rises by one for each cycle in which ``l2cM_req_credit`` is high and
falls by one for each beat sent. The L2 must not return credits for more than 255
beats of buffer. After a reset the L2 returns
its initial credits only once ``l2cM_rsp_ready`` has risen.

Beats of one packet are sent in order, and the three beats of a write are never
separated by a beat of another packet. The reorder slot is the one given to the
read; on write beats it is zero. The kind and data bits are those received from
the CU.

Order on a channel. Packets reach a channel in the order in which its arbiter
granted them, in the arbitration order below. Packets from one port to one
channel keep their order. Between ports the order is free: two
ports writing one line, or a read from one port and a write from another to one
line, reach the L2 in grant order, whichever that is, and the block does not
compare addresses. Packets from one port to different channels may reach their
L2 channels in any relative order.

Arbitration. A channel grants a packet only when its queue has room for three
beats, for reads and writes alike. A write is offered for arbitration only once
all three of its beats are inside the block. A port whose bit in ``PORT_ENABLE``
is clear is not granted new packets. It keeps accepting beats until its ingress
buffer is full, and a write whose grant has begun is completed.

Each channel keeps a round-robin pointer at the port it granted last, which is
port 7 after reset, and a round robin grants the first eligible port after the
pointer. In the base every port that offers the channel a packet is eligible.

In revision B each CU port also keeps a loss count from 0 to 4. The count rises
by one in every cycle in which the port offers a write to a channel and that
channel grants another port. It stops at 4, and it is cleared when the port's
write is granted. A channel then chooses its eligible ports as follows:

- while the count of any port offering it a write is 4, every port that offers
  it a packet, as in the base
- otherwise, the ports offering it a read
- when no read is offered, the ports offering it a write

A write whose port stays enabled is therefore granted after at most ten losses
in a row (4 + N - 2 with N ports). Port 0 streaming reads to a channel while
ports 1 to 7 offer writes to it from the same cycle gives port 7 exactly ten
losses. A waiting read is granted after at most one grant to each other port. A
disabled port is not offered and its count is kept, but the pointer moves on
meanwhile, so each enable can add up to six losses to a write whose count is at
4.

L2 response port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l2cM_rsp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``l2cM_rsp_ready``
     - out
     - 1
     - the block accepts a beat on this edge; driven from a register
   * - ``l2cM_rsp_data``
     - in
     - 256
     - response beat
   * - ``l2cM_rsp_side``
     - in
     - 10
     - bits 2:0 destination CU port, 8:3 reorder slot, 9 beat index

A read response is two beats, beat 0 (bytes 0 to 31) and beat 1, tagged with the
port and slot of the read. The L2 sends them in that order, back to back where
``l2cM_rsp_ready`` allows. The block stores each beat by its slot and index, so
it also handles beats that arrive apart or interleaved with other responses.

A response beat is dropped and counted in ``DROPPED_N`` of its destination port
when its slot is not outstanding, or when that beat of the slot has already
arrived. The line that was stored first is kept. In revision B a dropped beat
also sets the port's bit of ``UNEXPECTED``.

CU response port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cuN_rsp_valid``
     - out
     - 1
     - a response beat is presented
   * - ``cuN_rsp_ready``
     - in
     - 1
     - the CU takes the beat on this edge
   * - ``cuN_rsp_data``
     - out
     - 256
     - response beat
   * - ``cuN_rsp_side``
     - out
     - 7
     - bits 5:0 reorder slot, 6 beat index

A beat is taken on each rising edge at which ``cuN_rsp_valid`` and
``cuN_rsp_ready`` are both high, and the next beat, if any, is presented after
that same edge, so a port can deliver one beat per cycle. While valid is high the
data and side bits do not change until the beat is taken. A CU must not wait for
``cuN_req_ready`` before raising ``cuN_rsp_ready``, because a port whose responses
are not taken stops being granted reads and then stops accepting beats.

Each read is answered with exactly two beats, beat 0 then beat 1, and reads are
answered in the order in which the port issued them, whatever the order in which
the four channels return them. Data is the L2's response data unchanged.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_req``
     - in
     - 1
     - access request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, driven from a register
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high

All register port signals are sampled and driven on ``cfg_clk``. An access is a
four-phase handshake. The requester raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises.
The block performs the access in the ``clk`` domain and then raises ``cfg_ack``,
with ``cfg_rdata`` valid for a read (zero for a write). The requester lowers
``cfg_req``, and the block then lowers ``cfg_ack``. A new request may be raised
once ``cfg_ack`` is low. An access takes about ten ``cfg_clk`` cycles.

The registers are in the ``clk`` domain. A write takes effect in the core on a
single ``clk`` edge before ``cfg_ack`` rises. A read returns ``PORT_ENABLE`` and
``UNEXPECTED`` as they stand after the edge on which a write in its place would
take effect, and every other register as it stood before that edge. Every address
is acknowledged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``PORT_ENABLE``
     - read, write
     - 0xFF
     - bit N enables CU port N
   * - 0x01 (base)
     - reserved
     - read
     - 0
     - reads zero, writes are ignored
   * - 0x01 (revision B)
     - ``UNEXPECTED``
     - read, write ones to clear
     - 0
     - bit N is set when a response beat to port N is dropped (as counted in ``DROPPED_N``) and cleared by a write with bit N set. A bit written as 0 keeps its value.
   * - 0x08 + N
     - ``SLOT_LIMIT_N``
     - read, write
     - 64
     - bits 6:0, reads outstanding at port N at most; a write whose 32-bit value is 0 or above 64 is ignored
   * - 0x10 + N
     - ``OUTSTANDING_N``
     - read
     - 0
     - bits 6:0, reads outstanding at port N
   * - 0x18 + N
     - ``DROPPED_N``
     - read
     - 0
     - bits 15:0, response beats dropped at port N, saturating
   * - 0x20 + N
     - ``STRAY_N``
     - read
     - 0
     - bits 15:0, request beats dropped by port N's framing, saturating
   * - 0x28 + M
     - ``QUEUE_OCCUPANCY_M``
     - read
     - 0
     - bits 7:0, beats granted to channel M and not yet sent
   * - 0x2C + M
     - ``CREDITS_M``
     - read
     - 0
     - bits 7:0, channel M's credit counter

Unused bits and unlisted addresses read zero, and writes to them or to read-only
registers are ignored. Counters and status are cleared only by ``rst_n``, except
the flags of ``UNEXPECTED``, which a write also clears.

A drop and a clearing write of the same flag on the same ``clk`` edge leave the
flag set, so no drop is lost on that edge. A clearing write that meets a core
reset is performed again after the reset, as every register write is, so it also
clears a flag set by a drop in the cycles between the end of the reset and the
repeated write. ``DROPPED_N`` still counts such a drop.

A change of ``PORT_ENABLE`` or ``SLOT_LIMIT_N`` in traffic acts from the next
arbitration after the write. Lowering a slot limit below the reads already
outstanding cancels nothing, and no read is granted at that port until the count
falls below the new limit. A port that is disabled and enabled again resumes with
its oldest waiting packet.

Reset of one domain alone
-------------------------

Core reset (``rst_n``) alone. The CUs and the L2 channels are reset with the
block, so traffic restarts from empty on both sides. While ``rst_n`` is low, every
CU and L2 handshake output is low, the registers return to their reset values and
no register access is acknowledged. A register access under way when ``rst_n``
asserts, and not yet acknowledged, is held in the ``cfg_clk`` domain and performed
again after the core reset ends, so that a write is never acknowledged and then
lost. An access whose ``cfg_ack`` has risen is not repeated, even if the requester
has not yet sampled it.

Register port reset (``cfg_rst_n``) alone. ``cfg_ack`` falls at once and the
access under way is abandoned. An abandoned write may or may not take effect,
and if it does, it does so before ``cfg_rst_n`` rises. The core and its traffic
are not disturbed. After the reset, the block forwards no new request until the
acknowledge of the abandoned access has cleared, which takes a few ``cfg_clk``
cycles, and then serves requests normally. A request still held after the reset
is served as a new access.

Latency and throughput
----------------------

Latency is counted from the ``clk`` edge that accepts a beat at its input port to
the edge after which its output port presents it, with no other traffic.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - read control beat, CU port to L2 port
     - 4
   * - write control and data beats, CU port to L2 port, with the data beats sent back to back
     - 6
   * - response beat, L2 port to CU port
     - 4

With the L2 returning one credit per cycle and taking responses at full rate,
each L2 request port sends one beat per cycle, and each L2 response port accepts
one beat per cycle, when every channel is offered full load (for example, CU
ports M and M+4 sending to channel M). Traffic spread at random over the
channels loses some throughput to head-of-line blocking at the CU ports, and the
rate measured for it is given in the specification (*Saumur-XBAR specification*,
Verification).

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held low in functional mode
   * - ``scan_in``
     - in
     - 16
     - one input per scan chain
   * - ``scan_out``
     - out
     - 16
     - one output per scan chain; zero in the RTL

In shift mode both clocks run at 100 MHz with ``scan_en`` high, and each chain
shifts one bit per rising edge of its clock from ``scan_in`` to ``scan_out``.
