Protocol models
===============

The ordering and replay rules of the RDMA READ responses, and the slot timing
of the slice and pool tables that carry them, are checked with two Murphi
models and the explicit-state checker rumur (Debian package ``rumur``,
version 2025.02.02). The message-level model ``model/rre_protocol.m`` checks
the rules of the interface specification against a lossy network. The
pipeline model ``model/rre_pipeline.m`` checks the slots, bypasses and fresh
bits of the microarchitecture cycle by cycle against a sequential reference.

Both are built and run by the make fragment ``model/model.mk``::

    make -f model/model.mk model        # both models, rules as now specified
    make -f model/model.mk model-cex    # every restored faulty rule must fail

The fragment installs ``rumur`` if it is missing, compiles the generated C
with ``cc -O2 -mcx16`` and runs each checker on four threads with a limit of
300 s. A run passes only if the checker exits cleanly, prints its state count
and "No error found", and every cover property was hit. Results go to
``build/model/``.

Message-level model
-------------------

The model has the send side, the responder with the network, the engine and
the host memory.

* The send side registers READs of 1 to ``MAX_PACKETS`` packets. A READ
  starts at the QP's next PSN or one after it, so that PSNs of other requests
  can lie between two reads. An OPEN sets the QP's next PSN as its PSN.
* The responder answers every READ and every reissue by PSN. The network may
  lose any response, deliver it more than once and deliver responses in any
  order. At any moment the network may fall silent for good, after which
  every response, reissued ones too, is lost and only the retransmit timer
  can move the engine on.
* The engine classifies a response at the slice (refused, stray, or a hit
  that moves the expected PSN and yields a gap range), keeps up to
  ``FLIGHT_DEPTH`` headers past the slice, and decides them in order at the
  pool (stale, duplicate, accepted). Accepted packets wait for ``hw_`` in a
  queue of ``HOST_DEPTH``. Retirement follows each QP's list in registration
  order and gives the completion, the acknowledgment of a done read and the
  freeing of the pool entry. OPEN and the retry-limit close flush the QP with
  the counting rule of the microarchitecture. The retransmit timer sends a
  probe through the same header path, and every reissue counts toward the
  retry limit.
* The host memory records, per read, which packets were written.

PSNs are modular. Every rule works on PSN differences, so each QP's PSNs are
kept relative to its next PSN and the model needs no bound on the number of
registrations.

============================ ======= =============================================
size                         value   note
============================ ======= =============================================
QPs                          1       2 in a separate run, see below
pool entries                 2
read entries per QP          2
packets per read             1 to 2
PSN space                    16      modular, 8 ahead and 8 behind
retry limit                  1       ``CONTROL`` bits 2:0
headers past the slice       2       headers and timer probes
packets waiting for ``hw_``  2
reads alive                  2       registered, or with responses in the network
============================ ======= =============================================

Properties of the message-level model:

=================== ===================================================================
group               property
=================== ===================================================================
ownership           a pool entry belongs to one read; an allocated pool entry names a
                    live read of its QP with its start PSN and count; a valid read
                    entry names an allocated pool entry of its QP; every window bit
                    is one accepted packet, written or queued for ``hw_``
data                each packet is written once, to its own read's buffer, never to a
                    free pool entry and never after its read's completion; a done
                    completion has every byte written
order               the retire list follows registration order; each completion is
                    for the oldest uncompleted registration of its QP; an
                    acknowledgment carries the read's last PSN; a reissue asks only
                    for PSNs of one read of an open QP registered since its last
                    OPEN, and only for the read that the gap or the probe was about
liveness            from every state every registered read can still complete, the
                    silent network included, so the timer alone finishes every read
deadlock            no state without an enabled rule, but the idle state
=================== ===================================================================

Sixteen cover properties show that the interesting cases are reached: refused,
stray, stale and duplicate responses, gap and timer reissues, reissues
dropped for finished reads, the retry-limit close, OPEN flushing reads,
headers accepted and written for flushed reads, and completions with each
status.

Pipeline model
--------------

The pipeline model steps one cycle per rule. Its inputs in a cycle are a
header taken by the slice (even cycles), an operation started by the
registration sequencer (odd cycles) and a retirement step. It holds the
memories and flip-flops named in the microarchitecture, section Slots:
context A and B with the per-QP fresh bit, the rows with their entry valid
flip-flops and each QP's head and count, the descriptors, the window rows,
the per-entry fresh bits and the free list. Memories start undefined, which
is the model's picture of random contents after reset: reading an undefined
value stops the check with an error.

A header taken at the slice in cycle ``t`` (cycle 2 of the microarchitecture,
section Header pipeline) goes through these steps:

====== ==========================================================================
cycle  step
====== ==========================================================================
t      reads A, B, the fresh bit and the row, captures the entry valid bits, takes
       the expected PSN from B when fresh, else from the header two cycles ahead
       when of the same QP, else from A; range test and expected PSN
t+3    writes its expected PSN to A; reads the descriptor, the window row and
       the entry's fresh bit (pool read slot)
t+5    tag check; own half from the row written by the header two cycles ahead
       when the rows match, else from the read; zero when the captured fresh bit
       is set, unless that header wrote the same entry; window bit and decision
t+6    window row write (pool write slot), by every header whose tag matched
====== ==========================================================================

The sequencer takes one operation at a time. A READ reads B and the row in
an odd slot ``s`` and takes a pool entry; it writes the descriptor and sets
the fresh bit at ``s+1`` and writes the row and the valid bit at ``s+2``. An
OPEN writes B, sets the fresh bit and clears the QP's valid bits in one odd
slot. The retire unit reads the head's descriptor in a pool write slot and
frees the pool entry and the head's valid bit in the next cycle. A flushed
read retires no earlier than ten cycles after the flush.

A sequential reference runs the same operations: the slice effects of a
header when it is taken, the pool effects when it is decided, a registration
when its descriptor and row are written, OPEN and retirement when they take
effect. The model compares the pipeline with it per header and in every
state:

=================== ===================================================================
group               property
=================== ===================================================================
per header          slice class, pool entry hit and expected PSN equal the
                    reference's; a header is accepted exactly when the reference
                    accepts it (stale and duplicate are both drops)
tables, every state the expected PSN the next header would take, the read entries,
                    the descriptors and the windows (memory with the pending row
                    write) agree with the reference
ownership           the valid read entries of a QP name distinct pool entries; an
                    allocated pool entry sits in a QP's retire list; the descriptor
                    that a retirement reads is its own read's
data                an accepted header belongs to the read now owning its pool entry,
                    so each packet sets one bit once and no packet is taken for a
                    retired read
structure           one access per cycle to the descriptor macro
=================== ===================================================================

Nine cover properties show the OPEN between two headers of one QP, the
context A bypass, the window bypass from the same read and from the partner
entry, duplicates, the first header of a fresh entry, OPEN with a header of a
flushed read in flight, retirement during a registration and retirement with
a header of the read in flight.

============================ ======= =============================================
size                         value   note
============================ ======= =============================================
QPs                          1
read entries per QP          2
pool entries                 3       entries 0 and 1 share window row 0
packets per read             1 to 2
PSN space                    8       modular, kept relative to the next PSN
flush wait                   10      cycles
free list                    any     the sequencer may be given any free entry
============================ ======= =============================================

Results
-------

The last run of ``make -f model/model.mk model``, four threads:

============== ============ ============= ======== ================================
model          states       rules fired   time     result
============== ============ ============= ======== ================================
rre_protocol   1,570,563    10,267,210    103 s    no error, all 16 covers hit
rre_pipeline   10,268,283   31,651,162    166 s    no error, all 9 covers hit
============== ============ ============= ======== ================================

About 74 of the 103 s of the message-level model go to the liveness proof.
The whole target took 4 min 40 s with compilation.

We also ran the message-level model once with two QPs (pool of 2, 2 reads
alive, 1 header past the slice, 1 packet waiting for ``hw_``): 5,524,709
states, no error, 381 s. It is not part of the target because it exceeds
five minutes. The pipeline model with the retry-limit close and refused READs
switched on (``RETRY_LIMIT_CLOSE`` and ``REFUSED_READS``) was run once the
same way: 20,067,791 states, no error, all covers hit, 341 s. The pipeline
model with two QPs did not finish within 15 minutes and was not checked.

``make -f model/model.mk model-cex`` shows all seven counterexamples below
again, each with the property named in its section.

Decisions of the modelling
--------------------------

The specification leaves these points open. The models take the choice
given here, and each belongs in the specification.

* The network may lose, duplicate and reorder READ responses without limit.
  The engine's rules must hold for any order, not only for in-order delivery
  with losses.
* A QP's READs are registered in increasing PSN order. PSNs of other requests
  may lie between them.
* A read that is complete but whose bytes have not all left on ``hw_`` when
  an OPEN arrives finishes flushed.
* A flush marks every unfinished read of the QP and clears its valid bits at
  once, but leaves the ring's head and count alone. A flushed read keeps its
  ring position until it retires, and its retirement advances the head. A
  refused read holds no read entry, and its retirement leaves the ring alone.
* The flush waits for the headers past the slice of every QP, then for every
  packet decided by then to leave the payload path, as the microarchitecture
  counts them.
* The expected PSN moves at the slice for every header that hits a read,
  before the pool has decided it.
* The retransmit timer may expire at any moment while its QP has a read
  outstanding. A QP has at most one probe on its way.
* A reissue counts toward the retry limit when the request is made. A
  request that would exceed the limit closes the QP and is not sent.
* Every header that reads the context writes context A in its odd slot, with
  its expected PSN unchanged for a stray. The fresh bit of a QP is cleared by
  the header that reads it set.
* A registration writes the descriptor and sets the entry's fresh bit in the
  pool write slot after its odd read, then the row and the valid bit in the
  next odd slot. The next operation starts two cycles later, so two
  registrations are two pairs apart and the row needs no forward between
  them.
* A header whose tag matches writes its window row back, accepted or
  duplicate. A stale header writes nothing. The fresh bit of a pool entry is
  cleared by the header that captured it set, when its tag matches.
* The retire unit frees the pool entry and the head's valid bit in the cycle
  after its descriptor read, and the free list may hand out any free entry.

Counterexamples
---------------

Each counterexample below was found with the rule as first written, and the
model keeps that rule behind a switch (a constant set to ``true`` for the
rule now specified, ``false`` for the faulty one).

1. Reissue for a read that has finished
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``RETRY_NEEDS_UNFINISHED_READ`` in the message-level model; test case
``tests/cases/model_cex_1.txt``.

Shortest trace: a READ is registered for a QP that was never opened and is
refused. Before it retires (its completion can wait behind earlier reads or a
low ``cq_ready``), the timer expires and probes it. Its window is empty, so
the pool asks for its only packet on ``retry_``, for a closed QP, and counts
the request. Two further traces break the same property once the timer is
restricted to unfinished reads of open QPs. We found them with temporary
copies of the model that restricted the timer, and only the rule above is
kept behind the switch. In one, a probe is on its way
when an OPEN flushes its read. In the other, the second packet of a
two-packet read arrives first, its header leaves the slice with a gap range,
an OPEN flushes the read, and the header, accepted at the pool as the
specification allows, sends its gap request for the flushed read. The OPEN
has just cleared the retry count, so the request counts against the new
connection.

Verdict: the design rule is wrong. The reissue is for PSNs that belong to no
current read, and it can spend the retry budget of a freshly opened QP.

2. Timer probe of a read that retires on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``PROBE_HOLDS_RETIREMENT``; test case ``tests/cases/model_cex_2.txt``.

Trace: a READ R1 is registered while its QP is still closed, so it is
refused, and the QP is then opened. The timer asks for a probe of R1, the
QP's oldest read. Before the probe reaches the pool, R1 retires and frees its
pool entry, and the next READ R2 takes that entry. The probe then reads R2's
descriptor and its empty window and asks again for all of R2, on behalf of
R1's timer. With the rule of counterexample 1 in place R2 is unfinished and
its QP open, so the request is sent and counted. Nothing in the trace depends
on R1 being refused: a done read whose last beat leaves ``hw_`` while the
probe waits in the header queue retires the same way.

Verdict: the design rule is wrong. The probe names a pool index, and the pool
index may belong to another read by the time the probe is read.

3. An old response matches a new read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``SEND_SIDE_AVOIDS_OLD_PSNS``; no test case.

Trace (22 steps): a refused READ leaves a response in the network. Several
reads later the PSNs of the QP wrap, and a new READ covers the PSN of that
response. The old response arrives, hits the new read, is accepted and its
gap request names the new read; its payload would go to the new read's
buffer.

Verdict: the model's send side was wrong. The engine cannot tell the two
responses apart. The interface specification only forbids overlapping
outstanding reads. It must also forbid the send side to register a READ on
PSNs that a response of an older read of the QP may still carry. The model
now keeps to that rule, and it is the constraint that the testbench's
traffic generator must keep as well.

4. OPEN between two headers of one QP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``FRESH_CONTEXT_BEATS_BYPASS`` in the pipeline model; test case
``tests/cases/model_cex_3.txt``.

Trace: header H1 of a closed QP is taken in cycle ``t``. An OPEN of the QP
writes B and sets the fresh bit at ``t+1``. Header H2 of the same QP is taken
at ``t+2``. The bypass from H1 is checked first, so H2 takes H1's expected
PSN, which H1 never computed (the model stops on reading it), instead of the
OPEN's PSN from B. H2 then clears the fresh bit and writes the wrong value to
A. With a QP that was open before, the same path gives H2 and every later
header the expected PSN of before the OPEN, so gaps of the next reads are
missed or invented.

Verdict: the design rule is incomplete. The microarchitecture gives both the
fresh bit and the bypass without their order, and the bypass first is wrong.

5. Fresh bit looked up at the decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``FRESH_WINDOW_CAPTURED_AT_READ``; test case
``tests/cases/model_cex_4.txt``.

Trace: a one-packet read R1 on pool entry 0 completes. A duplicate D of its
packet is taken by the slice in the cycle in which the retire unit reads R1's
descriptor, so D still sees R1's entry valid. R1 frees entry 0 one cycle
later. D reads R1's descriptor and window at its pool read. The next READ R2
takes entry 0 and writes its descriptor and sets the fresh bit one cycle
after D's read. D is decided with the fresh bit as it is then, takes the
half as zero, and is accepted as a packet of R1: its payload would be written
after R1's completion, and its bit lands in R2's window, so R2 could
complete without that packet.

Verdict: the design rule is incomplete. The fresh bit must be captured with
the window read, as the entry valid bits are captured with the row read.

6. Fresh bit against the window bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``WINDOW_BYPASS_BEATS_FRESH``; test case
``tests/cases/model_cex_5.txt``.

Trace: an OPEN and a one-packet READ on pool entry 0, whose fresh bit is set.
Header H1 of the packet is taken, and a duplicate H2 two cycles later. Both
read the window before H1's write lands, and both capture the fresh bit set.
H1 is accepted. H2 takes the row from H1 through the bypass, but its own
half is still zeroed by the fresh bit, so H2 is accepted too and the packet
would be written twice. With a two-packet read the second header overwrites
the first's bit in the same way, and the read never completes.

Verdict: the design rule is incomplete. When the header of the previous pair
wrote the same pool entry, its half wins over the fresh bit.

7. Descriptor macro read and written in one slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``RETIREMENT_YIELDS_DESCRIPTOR_SLOT``; test case
``tests/cases/model_cex_6.txt``.

Trace: a READ reads B and the row in an odd slot. In the next pool write slot
it writes its descriptor, and in the same slot the retire unit reads the
descriptor of a complete read at the head of a list. Both accesses go to the
single-port descriptor macro of one bank.

Verdict: the design rule is incomplete. The microarchitecture, section Slots,
puts both the registration's descriptor write and the retirement's
descriptor read in the pool write slot without saying which waits.

Other findings
~~~~~~~~~~~~~~

* At the stated slot timing no header is ever decided stale in the pipeline
  model. A freed entry's new descriptor is written after the pool read of
  every header that saw the old entry valid, so the tag check never decides.
  The protection of a reused entry against a header of its previous read is
  the captured fresh bit of counterexample 5 together with a full window. The
  message-level model, which has no slot timing, reaches stale headers.
* Registrations are two pairs apart, so the one-word row forward for two
  registrations on one QP in a row is never used.

Rule changes for the specification
----------------------------------

These are the smallest changes that remove the counterexamples. With them the
models pass.

1. Interface specification, section Asking again: "A request on ``retry_``,
   from a gap or from the timer, is sent only if its read has not finished
   and its QP is open when the request is made. Otherwise it is dropped and
   does not count toward the retry limit."
2. Microarchitecture, section Timer probes: "A read whose probe is on its way
   does not retire until the pool has answered the probe."
3. Interface specification, section Registering a read: "The send side never
   registers a READ on PSNs that a response of an older read of the QP may
   still carry."
4. Microarchitecture, section Slots: "A header that finds its QP fresh takes
   its expected PSN from B, even when the header of the previous pair is of
   the same QP."
5. Microarchitecture, section Slots: "A pool entry's fresh bit is captured
   with the window read, and cleared by the header that captured it set when
   its tag matches."
6. Microarchitecture, section Slots: "When the header of the previous pair
   wrote the same pool entry, the forwarded half wins over the fresh bit."
7. Microarchitecture, section Slots: "A retirement reads its descriptor only
   in a pool write slot that no registration uses; in a conflict it waits
   one pair."

The decisions listed above should be stated as well.

What the models leave out
-------------------------

* The pipeline model has one QP, so the bypass's QP compare and headers of
  other QPs between two headers of one QP are not checked. Its run with two
  QPs did not finish. The message-level model checks two QPs only in the
  separate run above.
* The pipeline model has no timer probes. The retry-limit close and refused
  READs are behind the switches ``RETRY_LIMIT_CLOSE`` and ``REFUSED_READS``,
  off in the target because the run then takes longer than five minutes.
* Neither model has the payload path, byte placement, bursts, PMTU and
  lengths, the error class (at message level it drops a packet like a loss),
  the opcode check, counters, the register ring or resets.
* The timer is modelled as an event that can happen at any time; its age,
  the tick and the bound of two to three periods are not checked.
* Registration head-of-line blocking on ``req_`` is not modelled; the send
  side picks any registration that can be taken.
* The ``cq_`` and ``ack_`` handshakes of one read are taken in one step, and
  no liveness is checked in the pipeline model.
* The bound of 16 packets between ``rsp_`` and their packet-done report, and
  the 16-pair rule for OPEN on a saturated slice, are not modelled. OPEN takes
  any odd slot.
