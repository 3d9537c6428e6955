Protocol models
===============

Two Murphi models check the request and response protocol of Saumur-XBAR. They
were written from the specification alongside the RTL. The message model follows
packets and response beats through the ingress, arbiters, request queues, L2 and
reorder buffers, one event at a time.
The pipeline model follows the request queue and the reorder buffer cycle by
cycle, with their macros, holding storage, reads in flight, staging and output
buffer. Both are run by ``make model`` with rumur, outside CI, and each run must
end within five minutes.

Message model
-------------

Every rule is one event: a CU sends a read, a write (control beat and two data
beats) or a stray data beat, an arbiter grants, a granted write moves a data beat,
a queue sends a beat against a credit, the L2 frees an input entry and returns its
credit, the L2 returns a response beat of any read it holds, the L2 repeats a beat,
a reorder buffer releases a beat to its CU, and the register port toggles an
enable or writes a slot limit. The first ECO's arbiter is selected by the
constant ``ECO``, and ``make model`` runs the model with it set and cleared. A
third run sets it with the loss bound ``LOSS_BOUND`` one less than 4 + PORTS - 2,
and passes only when the verifier ends in the bound's assertion, which shows that
the bound is reached.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - CU ports, L2 channels
     - 2, 2
     - 8, 4
   * - reorder slots per port
     - 2 (port 0 limit 1 or 2, port 1 limit 1)
     - 64
   * - queue space limit (beats)
     - 4
     - 130
   * - L2 input buffer (credits)
     - 1
     - up to 255

The message model checks the following. Each error names the rule that the
state did not expect.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a slot is reserved only when it is free, the L2 never holds two reads for one slot, and the outstanding count equals the slots marked outstanding
   * - unexpected message
     - a genuine response beat must find its slot outstanding and its beat missing, a repeated or stale beat must be dropped, and the ingress framing must drop a stray data beat
   * - data
     - each beat released to the CU carries the slot and beat index that the L2 returned, and a beat stored in a slot belongs to it
   * - order
     - the CU sees its reads in request order, beat 0 then beat 1, and the L2 sees the three beats of a write together and in order
   * - space and credits
     - the queue holds at most its limit, and a beat is sent only against a credit
   * - deadlock
     - in every state either some rule can move a beat or the block is idle, where a packet held by a disabled port counts as idle
   * - starvation
     - a complete write offered at a port head loses at most 4 + PORTS - 2 arbitrations with the ECO (4 with two ports), and at most 1 (the other port) without it

The model leaves out the following, to finish within the time limit:

- the ingress holds one packet, so its depth and head-of-line blocking are not modelled
- only port 0 reads from channel 1, and only channel 0 takes writes
- the response path is collapsed, so a beat returned by the L2 reaches the slot table at once, and the response buffers, allocation and buses are not modelled
- the output buffer and CU back-pressure are left to the pipeline model
- the L2 sends beat 0 of a read before its beat 1, as the interface specification states, but answers reads in any order
- resets and the register port handshake are not modelled
- order between the packets of one port on one channel follows from the FIFOs and is not checked separately

Rumur's liveness check was tried and proved about 1,000 states a second against
about 4,000,000 states, so the model uses the deadlock invariant and the
bounded-wait assertion instead.

Pipeline model
--------------

One rule is one clock cycle of one unit, with the inputs of that cycle as rule
parameters. The constant ``CHECK_QUEUE`` selects the request queue or the reorder
buffer, and ``make model`` runs both.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - queue entries in the two macros
     - 6
     - 128
   * - head staging entries
     - 2
     - ``QUEUE_STAGE_DEPTH`` (2)
   * - reorder slots
     - 4
     - 64
   * - reorder buffer holding entries
     - 2
     - 2
   * - output buffer entries
     - 3
     - 3
   * - macro read latency
     - 1 cycle
     - 1 cycle

In each queue cycle the head of staging is sent when the credit counter is above
zero, a read issued in the previous cycle lands in staging, the holding register
writes its macro, a read of the oldest stored entry is issued if staging will
have room, and the incoming beat then bypasses into staging, goes to its macro, or
waits in the holding register if its macro is busy.

The reorder buffer cycle follows the unit as built. All choices are made from the
state at the start of the cycle. The release read of the head beat goes when the
beat has arrived, is not in the holding buffer, and the output buffer has room,
counting the entries and a read landing in this cycle but not the pop by
``cuN_rsp_ready``. The read yields only when both holding entries wait on its
macro and an arrival for that macro comes in. Each macro not being read then
takes the oldest holding entry that waits on it. The arriving beat goes to the
output buffer directly when it is the head beat, no read is landing and there is
room, and otherwise to its macro if that macro is free, or else to the holding
buffer. The slot table entry is cleared when the release of beat 1 is decided,
and the release pulse is seen in the cycle after beat 1 enters the output buffer.
The ingress is modelled by its outstanding count, which falls with the pulse, and
a read is granted only while the count is below the number of slots.

Beats carry a sequence number, and each unit checks that its output is in order
with no beat lost or repeated, that staging, the output buffer, the holding
buffer and the macros never overflow, that a slot is never reserved while it is
still outstanding, and that no undefined entry is ever read, which catches a read
of a macro entry that has not yet been written. Every macro access in both units
asserts that the macro has not been used in that cycle, so a single-port macro
takes at most one read or one write per cycle.

The throughput check counts consecutive cycles of full load. For the queue that
is an input beat and a returned credit in every cycle, and after 2 such cycles a
cycle in which the queue holds a credit and sends nothing is an error. For the
reorder buffer it is an accepted arrival in every cycle, in any order the L2 may
give, with ``cuN_rsp_ready`` high. A cycle in which the CU sees no beat is then
an error if the beat it expects next arrived at least 3 cycles earlier, which is
the time a beat needs to be written, read and land. Two bubbles of the design
are excepted, and are described under Results: the cycle in which a read lands
that was issued one cycle late, either after a direct release or after the head
beat waited for its holding write. The check is applied from the first cycle
(``ROB_WARMUP`` is 0).

The model leaves out the arbiter, mux and space counter (the queue takes a beat
whenever it holds fewer than its entries plus staging), keeps at most 3 credits,
and gives the reorder buffer only genuine beats, since dropping is checked by the
message model. The holding buffer is kept as a list in arrival order, which
behaves as the two entries with their age bit. A granted read marks its slot
outstanding one cycle earlier than the design does, which only errs on the safe
side.

Decisions
---------

The models needed the following rules where the specification was silent or open:

- the head of staging is the queue output register, so a bypassing read reaches the L2 port at edge 4
- the slot table entry is cleared when the release of beat 1 is decided, and the outstanding count at the ingress falls only with the release pulse after beat 1 has entered the output buffer, so a slot is never reused while its beat 1 is in flight
- the arrived bits of a slot stay set until the slot is freed, so a repeat of a beat 0 that has already been released is still dropped
- a repeated beat is dropped only while its slot is free or holds that beat, and a repeat that arrives after the slot has been given to a new read is taken as that read's beat, so the L2 must never send a beat twice
- the first ECO counts a loss only while the write is offered (port enabled and all three beats in), keeps one count per CU port that saturates at 4 and is cleared when that port's write is granted, and uses plain round robin over every requester while the count of any port offering the channel a write is 4

With eight ports the ECO bound is 4 losses plus at most 6 round-robin grants, one
to each port strictly between the last grant and the writer, so a complete write
whose port stays enabled is granted within 11 grants of being offered. The
argument and the case that reaches it are given in the specification
(*Saumur-XBAR specification*, Changes planned after netlist freeze). With the
model's two ports the bound is 4, and the run with a bound of 3 ends in its
assertion, with port 1's write losing four times to port 0's reads.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (4 threads)
     - result
   * - message model, ECO
     - 6,668,896
     - 176 s
     - no error
   * - message model, ECO with the loss bound one less
     - 256,168 at the error
     - 4 s
     - ``Assertion failed: write waited past its bound``, as required
   * - message model, base
     - 4,962,112
     - 123 s
     - no error
   * - pipeline model, queue
     - 5,764
     - under 1 s
     - no error
   * - pipeline model, reorder buffer
     - 327,896
     - 20 s
     - no error

The whole ``make model`` run took 6 min 12 s, including compilation, while a
sign-off run of the base was using the same machine. The earlier record, without
the run with the loss bound one less, was 4 min 53 s. The state count at which
that run stops varies with the order in which the threads explore (239,420 to
627,919 in three runs), since it ends at the first error found.

Each check was seen to fail on a deliberately broken copy of the model, which is
not kept. A bench test that covers the counterexample is named where one exists.

.. list-table::
   :header-rows: 1

   * - broken rule
     - model output
     - bench test
   * - one shared loss count per channel instead of one per port
     - ``Assertion failed: write waited past its bound`` (903,261 states)
     - ``+test=credits``
   * - arbiter grants while a write holds the channel
     - ``invariant "queue space never exceeded" failed``
     - ``+test=backpressure``
   * - read offered without the slot limit check
     - ``slot reserved while still outstanding``
     - ``+test=config``
   * - slot table drops only beats to free slots
     - ``faulty beat accepted``
     - ``+test=errors``
   * - arbiter needs five free beats in a four-beat queue
     - ``invariant "no deadlock: a rule can move a beat or the block is idle" failed``
     - ``+test=workload``
   * - queue bypass ignores a read in flight
     - ``staging overflow``
     - ``+test=credits``
   * - reorder buffer bypass ignores a read in flight
     - ``output buffer overflow``
     - ``+test=stream``
   * - one head staging entry
     - ``request queue lost a cycle under full load``
     - ``+test=workload``
   * - one holding register with holding writes first, checked after 6 cycles of in-order full load
     - ``reorder buffer lost a cycle under full load``
     - ``+test=stream``
   * - queue writes an incoming beat to a macro that is being read
     - ``Assertion failed: single-port macro used twice in one cycle`` (97 states)
     - none
   * - reorder buffer holding write ignores the release read
     - ``Assertion failed: single-port macro used twice in one cycle`` (15,500 states)
     - none
   * - one holding entry and no yield of the release read
     - ``holding buffer overflow`` (16,942 states)
     - none
   * - throughput check with neither exception, after 30 cycles of full load
     - ``reorder buffer lost a cycle under full load`` (537,839 states)
     - none
   * - throughput check without the holding-wait exception, after 30 cycles of full load
     - ``reorder buffer lost a cycle under full load`` (573,397 states)
     - none

The row for one holding register was found on the earlier model, before the
holding buffer had two entries and reads went first.

The last two rows are findings about the design, not broken rules, and they are
why one beat per cycle never holds for every arrival order. Both appear after 30
cycles of full load as well as after 7, so no warm-up removes them. Each costs
one cycle and can recur whenever the L2 returns beats out of release order.

- Direct release. The release waits on beat 1 of slot 3 while beat 0 of slot 0
  has already been written to its macro. Beat 1 of slot 3 arrives and goes
  directly to the output buffer. Beat 0 of slot 0 is read in the next cycle and
  lands one cycle later, so the CU sees no beat in that cycle although the beat
  arrived 3 cycles before.
- Holding wait. Beat 0 of slot 3 is in the holding buffer. Beat 0 of slot 2
  arrives while beat 1 of slot 1 is read from macro 1 and the holding write of
  slot 3 takes macro 0, so it is held as well. In the next cycle beat 0 of slot 2
  is the head and waits for its holding write, so its read goes one cycle late
  and the output buffer runs empty once.

With these two bubbles excepted, the reorder buffer loses no cycle even with no
warm-up: every other empty cycle has the expected beat missing or arrived within
the last 2 cycles. A read of the head beat from the holding buffer, as the
request queue does, would remove the second bubble. The first needs a read of
the beat after a directly released one in the same cycle.

The yield of the release read never takes effect in the model. A copy that raises
an error where the read would yield passes with the same 327,896 states, and so
does a copy without the yield.

The shared loss count failed with a port 0 write granted ahead of a waiting
port 1 write, which cleared the count, followed by four reads from port 0, so the
port 1 write lost five arbitrations. The first ECO therefore needs one 3-bit
count per CU port (24 flip-flops), not one per arbiter.
