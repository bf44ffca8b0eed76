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

    make -f model/model.mk model        # every run below
    make -f model/model.mk model-cex    # every restored faulty rule must fail

The fragment installs ``rumur`` if it is missing, compiles the generated C
with ``cc -O2 -mcx16`` and runs each checker on four threads with a limit of
300 s. A run passes only if the checker exits cleanly, prints its state count
and "No error found", and every cover property was hit. Results go to
``build/model/``.

Runs
----

The message-level model is too large to check every rule at one size within
five minutes, so it is run four times with different constants. The fragment
writes a copy of the model per run with those constants set. A cover that a
run cannot reach, with its network or its sizes, is left out of that copy by
name. The checker counts an unhit cover as an error and then skips the
liveness proof, so leaving it in would cost the proof.

=========================== ======================================== =====================================
run                         set in the copy                          checks
=========================== ======================================== =====================================
``rre_protocol``            nothing                                  every property on a lossy network
``rre_protocol_limit_zero`` a retry limit of 0                       that no request is sent, a gap
                                                                     request included, and that every
                                                                     read still completes
``rre_protocol_reordering`` a network that only reorders, reissue    that reordering alone never closes
                            queue of 2, 2 headers past the slice,    a QP
                            OPEN waits
``rre_protocol_drain``      ingress, flushes of other QPs, one read, the drain records against the
                            one pool entry and one read entry,       reissue queue and ingress, and
                            reissue queue of 2, 2 headers past the   deadlock freedom of the
                            slice, OPEN waits                        retry-limit close
``rre_pipeline``            nothing                                  slots, bypasses and fresh bits
=========================== ======================================== =====================================

Every run of the message-level model has the retry count of the interface
specification, section Asking again: only timer requests count and are held
to the limit, and at a limit of 0 every request closes the QP.

The covers left out are these:

* in ``rre_protocol``, two requests in the queue and requests dropped for a
  waiting OPEN, which need a queue of two and an OPEN that waits;
* in ``rre_protocol_limit_zero``, the same two, and the clear of a non-zero
  count and requests taken after their read finished or after an OPEN, since
  no request is ever sent;
* in ``rre_protocol_reordering``, the retry-limit close, timer requests,
  retry-limit completions, answers that start inside a read, the clear of a
  non-zero count, a close flag forgotten by OPEN and requests dropped for a
  pending close, since the network loses nothing and the timer never expires;
* in ``rre_protocol_drain``, stale headers, since the run has one pool entry.

A gap request made with the count at the limit needs a timer request that is
checked between the gap's accept and its check. That takes a queue of two and
a lossy network, so the cover is left out of every run but
``rre_protocol_drain``.

Message-level model
-------------------

The model has the send side, the responder with the network, the engine and
the host memory.

* The send side registers READs of 1 to ``MAX_PACKETS`` packets. A READ
  starts at the QP's next PSN or one after it, so that PSNs of other requests
  can lie between two reads. An OPEN sets the QP's next PSN as its PSN. With
  ``OPEN_WAITS`` an OPEN first waits in the registration register, which holds
  off every READ until the OPEN takes effect.
* The responder answers every READ and every request taken on ``retry_`` by
  PSN, an answer as a new READ from the first PSN asked for. The network may
  lose any response, deliver it more than once and deliver responses in any
  order. At any moment the network may fall silent for good, after which
  every response, reissued ones too, is lost and only the retransmit timer
  can move the engine on. With ``REORDERING_ONLY`` it neither loses nor
  duplicates a response, and the timer never expires.
* The engine classifies a response at the slice (refused, stray, or a hit
  that moves the expected PSN and yields a gap range), keeps up to
  ``FLIGHT_DEPTH`` headers past the slice, and decides them in order at the
  pool (stale, duplicate, accepted). With ``INGRESS`` a response first waits
  in ingress, and it is dispatched to the slice only while the reissue queue
  has room for every push still possible. Accepted packets wait for ``hw_``
  in a queue of ``HOST_DEPTH``. Retirement follows each QP's list in
  registration order and gives the completion, the acknowledgment of a done
  read and the freeing of the pool entry. The retransmit timer sends a probe
  through the same header path.
* Gap ranges and probes push requests into the reissue queue. The head is
  checked, dropped or made, and a made request is offered on ``retry_`` until
  it is taken. A timer request that is made adds one to the QP's retry count,
  and one over the limit raises the QP's close flag and leaves the queue. A
  gap request is made whatever the count, but for a limit of 0, at which it
  closes the QP as well. Every accepted packet and every OPEN clears the
  count.
* OPEN and the retry-limit close each wait for one of ``RECORD_COUNT`` drain
  records. A record counts the packets in ingress, then the items past the
  slice, then the packets queued for ``hw_``, and flushed reads retire once
  their QP holds no record. With ``OTHER_QP_FLUSHES`` an OPEN or close of a
  QP outside the model may take a free record at any moment.
* The host memory records, per read, which packets were written.

PSNs are modular. Every rule works on PSN differences, so each QP's PSNs are
kept relative to its next PSN and the model needs no bound on the number of
registrations.

Sizes of the first run (the other runs change them as given under Runs):

============================ ======= =============================================
size                         value   note
============================ ======= =============================================
QPs                          1       others only as flushes in the drain run
pool entries                 2
read entries per QP          2
packets per read             1 to 2
PSN space                    16      modular, 8 ahead and 8 behind
retry limit                  1       ``CONTROL`` bits 2:0
headers past the slice       1       headers and timer probes
packets waiting for ``hw_``  2
reissue queue                1       3 in the engine
drain records                2
packets in ingress           1       only with ``INGRESS``
reads alive                  2       registered, or with responses in the network
============================ ======= =============================================

A reissue queue of two is the smallest at which two requests of one QP wait
together, and one packet in ingress with every record busy is the smallest
picture of the circular wait of counterexample 9.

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
                    acknowledgment carries the read's last PSN
requests            a request that is made, whether sent or closing, is for an open
                    QP, for PSNs of one unfinished read registered since the QP's
                    last OPEN, and for the read that the gap or the probe was about,
                    so it never counts against a QP opened after it arose; no request
                    that reaches the check names a free pool entry; the classification
                    takes no packet of its answer as an error; the reissue queue never
                    overflows, although ingress does not count a header at offset 0 as
                    a possible push
retry limit         with a network that only reorders, no request closes a QP
                    (reordering run only); no request is sent at a limit of 0; a
                    retry-limit close finds its QP open
liveness            from every state every registered read can still complete, the
                    silent network included, so the timer alone finishes every read
deadlock            no state without an enabled rule, but the idle state
=================== ===================================================================

Cover properties show that the interesting cases are reached: refused,
stray, stale and duplicate responses, gap and timer requests, two requests in
the queue, requests dropped after their read retired, for a marked or a
complete read, for a pending close and for a waiting OPEN, an answer that
starts inside a read, a gap request made with the count at the limit, a
request taken on ``retry_`` after its read finished and one taken after an
OPEN of its QP, the clear of a non-zero count by progress, the retry-limit
close and a close flag forgotten by OPEN, OPEN flushing reads, headers
accepted and written for flushed reads, and completions with each status.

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

The retry count now sits in flip-flops of the retire unit rather than in row
entry 0, and the reissue queue, the close flag and the drain records hold no
slot of the macros that this model has. The pipeline model is therefore
unchanged by the rules of the retry count, the reissue queue and the close.

Results
-------

The last run of ``make -f model/model.mk model``, four threads:

=============================== ============ ============= ======== ===========================
run                             states       rules fired   time     result
=============================== ============ ============= ======== ===========================
rre_protocol                    1,945,682    12,428,924    125 s    no error, every cover hit
rre_protocol_limit_zero         1,486,992    9,362,810     96 s     no error, every cover hit
rre_protocol_reordering         153,904      576,015       6 s      no error, every cover hit
rre_protocol_drain              1,430,186    7,889,122     67 s     no error, every cover hit
rre_pipeline                    10,268,283   31,651,162    191 s    no error, all 9 covers hit
=============================== ============ ============= ======== ===========================

The whole target took 9 min 8 s with compilation. ``make -f model/model.mk
model-cex`` shows all ten counterexamples below again, each with the property
named in its section, in 3 min 41 s. Counterexample 10 is still found in 11
steps with the old count (11,734 states).

A network that only reorders can no longer close a QP, since only timer
requests count and the timer never expires there. The run
``rre_protocol_reordering`` therefore shows mainly that every other property
and the liveness proof hold with two requests in the queue. The gap request
made with the count at the limit is reached in ``rre_protocol_drain``, and
``rre_protocol_limit_zero`` shows that a limit of 0 sends nothing and still
lets every read complete.

With the old count, ``rre_protocol`` had 1,961,510 states and
``rre_protocol_drain`` 1,393,866. We also took the exception for a limit of 0
out of a copy of ``rre_protocol_limit_zero``, so that a gap request was sent
there: the assertion "reissue sent at a retry limit of 0" stopped it after 6
steps.

Larger sizes were tried only with earlier rules and are not repeated. The
first run with two headers past the slice and one packet waiting for ``hw_``
passed in 284 s (4.1 million states), too close to the limit for the target,
and an earlier state of the model with two of each did not finish within
300 s. A run with two QPs and the pipeline run with the retry-limit close
were not repeated for the present rules.

Decisions of the modelling
--------------------------

The specification leaves these points open. The models take the choice
given here, and each belongs in the specification.

* The network may lose, duplicate and reorder READ responses without limit.
  The engine's rules must hold for any order, not only for in-order delivery
  with losses.
* A QP's READs are registered in increasing PSN order. PSNs of other requests
  may lie between them. The send side reuses no PSN of a read while a
  response of it may still arrive or while a request for it is offered or
  taken on ``retry_``, since the answer to that request is a response too.
  Requests that wait behind the head are hidden from it.
* A read that is complete but whose bytes have not all left on ``hw_`` when
  an OPEN arrives finishes flushed.
* A flush marks every unfinished read of the QP and clears its valid bits at
  once, but leaves the ring's head and count alone. A flushed read keeps its
  ring position until it retires, and its retirement advances the head. A
  refused read holds no read entry, and its retirement leaves the ring alone.
* A flush takes a drain record only when it marks a read. The record waits
  for every packet taken at ``rsp_`` before the flush to be decided and, if
  accepted, to leave on ``hw_``. It counts stage by stage, so a timer probe
  dispatched behind a counted packet may be waited for as well, which only
  delays the record.
* The expected PSN moves at the slice for every header that hits a read,
  before the pool has decided it.
* The retransmit timer may expire at any moment while its QP has a read
  outstanding. A QP has at most one probe on its way. In a network that only
  reorders the timer never expires, since a response later than the timer is
  indistinguishable from a lost one.
* A packet may wait in ingress for any number of steps, also while the queue
  has room, and a timer probe may pass it. Ingress counts the new item as a
  possible push unless it is at offset 0 of its read, and items past the
  slice unless they carry no gap range.
* The check of the head is one step. It reads the retry count as it stands
  after every clear so far, which covers both outcomes that the
  specification allows for a check near a clear.
* A request is dropped at the head when its read has retired while it
  waited (the engine kills it then), when its read carries a mark (refused,
  flushed or retry limit), when the read is complete and its last packet has
  left on ``hw_``, when its QP's close flag is up, or when an OPEN of its QP
  waits. A request that names a free pool entry at the check is an error.
* The responder answers a taken request as a new READ from the first PSN
  asked for. Only these answers carry opcodes in the model, and each is
  checked against the error class at its place in the read.
* A close flag waits for any free drain record, and an OPEN of the QP lowers
  it. An OPEN waits for a free record too.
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
rule that the runs check, ``false`` for the faulty one). The switch of
counterexample 10, ``GAP_REQUESTS_COUNT``, works the other way round: it is
``false`` in every run, and ``true`` restores the faulty rule. Traces are the
shortest ones found on one thread by ``model-cex``.

1. Reissue for a read that has finished
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``RETRY_NEEDS_UNFINISHED_READ`` in the message-level model; test case
``tests/cases/model_cex_1.txt``.

Shortest trace (4 steps): a READ is registered for a QP that was never opened
and is refused. Before it retires (its completion can wait behind earlier
reads or a low ``cq_ready``), the timer expires and probes it. Its window is
empty, so the pool pushes a request for its only packet, and the check at
the head makes it for a closed QP. Two further traces break the same property
once the timer is restricted to unfinished reads of open QPs. In one, a probe
is on its way when an OPEN flushes its read. In the other, the second packet
of a two-packet read arrives first, its header leaves the slice with a gap
range, an OPEN flushes the read, and the header, accepted at the pool as the
specification allows, pushes its gap request for the flushed read. The OPEN
has just cleared the retry count, so the request counts against the new
connection.

Verdict: the design rule was wrong. The request is for PSNs that belong to no
current read, and it can spend the retry budget of a freshly opened QP. The
drops at the head (interface specification, section Asking again) remove it.

2. Timer probe of a read that retires on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``PROBE_HOLDS_RETIREMENT``; test case ``tests/cases/model_cex_2.txt``.

Shortest trace (5 steps): a refused READ R1 is probed by the timer, retires
while the probe is on its way and frees its pool entry. The probe then reads
the freed entry and pushes a request for it. When a READ R2 takes the entry
first, the probe reads R2's descriptor and its empty window and asks for all
of R2 on behalf of R1's timer. Nothing in the trace depends on R1
being refused: a done read whose last beat leaves ``hw_`` while the probe
waits in the header queue retires the same way.

Verdict: the design rule was wrong. The probe names a pool index, and the
pool index may belong to another read by the time the probe is read.

3. An old response matches a new read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``SEND_SIDE_AVOIDS_OLD_PSNS``; no test case.

Trace (23 steps): a refused READ leaves a response in the network. Several
reads later the PSNs of the QP wrap, and a new READ covers the PSN of that
response. The old response arrives, hits the new read and is accepted, and its
payload is written to the new read's buffer.

Verdict: the model's send side was wrong. The engine cannot tell the two
responses apart. The send side must not register a READ on PSNs that a
response of an older read of the QP may still carry, including the answers
of requests that it took on ``retry_``. The model keeps to that rule, and it
is the constraint that the testbench's traffic generator must keep as well.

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

Verdict: the design rule was incomplete. The microarchitecture gave both the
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

Verdict: the design rule was incomplete. The fresh bit must be captured with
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

Verdict: the design rule was incomplete. When the header of the previous pair
wrote the same pool entry, its half wins over the fresh bit.

7. Descriptor macro read and written in one slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``RETIREMENT_YIELDS_DESCRIPTOR_SLOT``; test case
``tests/cases/model_cex_6.txt``.

Trace: a READ reads B and the row in an odd slot. In the next pool write slot
it writes its descriptor, and in the same slot the retire unit reads the
descriptor of a complete read at the head of a list. Both accesses go to the
single-port descriptor macro of one bank.

Verdict: the design rule was incomplete. The microarchitecture, section Slots,
put both the registration's descriptor write and the retirement's
descriptor read in the pool write slot without saying which waits.

8. Answer to a reissue taken as an error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``REISSUE_ANSWERS_ACCEPTED``; test case
``tests/cases/model_cex_8.txt``.

Trace (5 steps): an OPEN and a two-packet READ. The second packet arrives
first and pushes a gap request for the first. The request is made, and the
responder answers it as a new READ of one packet, with opcode only at offset
0. The rule as first written wants first there, so the answer is an error
and dropped. A probe from the lowest missing packet gives the same with
opcode only at the last offset, where last was wanted.

Verdict: the design rule was wrong, and the interface specification, section
Taking a response, now takes every opcode that an answer can carry. The model
checks the new rule for every request that it makes, but with reads of at
most two packets no answer carries middle. For the engine's reads of up to 64
packets the rule follows from the requests alone: every request lies inside
one read, so an answer begins at an offset below the read's last one unless
it is a single packet (first never stands at the last offset), ends above
offset 0 unless it is a single packet (last never stands at offset 0), and
has its middle packets strictly inside the read.

9. Retry-limit close at the head of the reissue queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``CLOSE_LEAVES_QUEUE``, in the run ``rre_protocol_drain``; no test
case.

Trace (17 steps, deadlock): an OPEN and a two-packet READ. The second packet
is taken into ingress. The network falls silent, and flushes of two other QPs
take both drain records, each counting the packet in ingress. The timer
probes the read three times. The first request is made and counts to the
limit of 1, and the second finds the count at the limit and, under the first
rule, waits at the head for a free drain record while the third waits behind
it. The queue is full, so ingress may not dispatch the packet, so the records
never drain, so the close never gets a record. An OPEN of the QP waits for a
record as well. No rule can fire.

In the model the packet waits in ingress by choice while the queue still has
room, which the engine does not allow. The trace is therefore the circular
wait of the rules, not a cycle-accurate trace of the first design.

Verdict: the design rule was wrong. With the close flag (microarchitecture,
section Reissue checks) the head leaves at once, and the run
``rre_protocol_drain`` finds no deadlock and proves that every read can still
complete.

10. Reordering alone closes a QP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``GAP_REQUESTS_COUNT``, set to ``true`` in the run
``rre_protocol_reordering``; test case ``tests/cases/model_cex_7.txt``. The
faulty rule is the retry count as the interface specification first stated
it, with every request counting and every accepted packet and OPEN clearing
the count.

Trace (11 steps, retry limit 1, nothing lost, no timer): an OPEN and two
READs A and B of two packets. The second packet of A and the second packet
of B arrive first, and both headers pass the slice with a gap range. Both are
accepted, each clears the retry count, and each pushes a request. The request
for A's first packet is made and raises the count to 1, and the request for
B's first packet then finds the count at the limit and closes the QP. The
first packets of A and B were only late.

Each accepted packet clears the count, but the requests that it and the
packets before it pushed are checked after the clear, and nothing clears the
count between those checks. The reissue queue holds three, so three gap
requests can be checked in a row without progress between them. A limit of 1
or 2 can therefore be reached by reordering alone. With the faulty rule we
ran the reordering run once with a retry limit of 2, three reads, three pool
entries and read entries, and a reissue queue of three. It found the
counterexample at the limit of 2 (17 steps, 4.6 million states, 88 s, not a
shortest trace). At the model's queue of two with a limit of 2 the faulty
rule passed (``rre_protocol_reordering_limit``, 178,052 states), a run that
the target had until the fix and that the fix makes the same as
``rre_protocol_reordering``. In the engine a limit of 1 is enough whenever a
request waits on a low ``retry_ready`` while two later gaps arrive, as in the
test case, and even with ``retry_ready`` high the first check may land after
the second clear, which the specification leaves free. The reset value of
``CONTROL`` is 7, so the failure needs a limit set below 3.

Verdict: the rule of the retry count was wrong for limits below the queue
depth. The fix is adopted in the interface specification, section Asking
again, and in the microarchitecture, section Reissue checks. Only timer
requests count toward the retry limit and are held to it. A gap request
follows a newly accepted packet, which is progress, so it neither counts nor
is held to the limit and is sent whatever the count. Every accepted packet
and OPEN still clear the count. A QP therefore closes only after timer
requests without progress, and reordering within the timer period can't
close it. A limit of 0 sends no reissue, so there every request, gap or
timer, still closes the QP at its check. Every message-level run now has the
fixed rule, ``rre_protocol_limit_zero`` checks the limit of 0, and the
faulty rule must still fail in ``model-cex``. The alternative, a retry limit
of at least 3 in ``CONTROL``, was not taken.

Other findings
~~~~~~~~~~~~~~

* A request is checked when it is made, and a made request stays offered on
  ``retry_`` until it is taken. A request made before its read finishes, or
  before an OPEN of its QP, can therefore be taken after the read finished or
  after the OPEN. The covers "request taken after its read finished" and
  "request taken after an OPEN of its QP" are hit in every run that sends
  requests. The interface allows both. The send side must expect such a
  request, and it must not reuse its PSNs until their answers are gone
  (counterexample 3). The model's send side keeps a read's PSNs while a
  request for it is offered.
* Once a QP's close flag is up, its requests are dropped, and the close goes
  ahead even when packets of the QP are accepted before a drain record is
  free. The reads then finish with status retry limit although the QP made
  progress.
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
models pass. Changes 8, 9 and 10 are in the interface specification and the
microarchitecture as they now stand, and every message-level run has them.

1. Interface specification, section Asking again: "A request on ``retry_``,
   from a gap or from the timer, is sent only if its read has not finished
   and its QP is open when the request is made. Otherwise it is dropped and
   does not count toward the retry limit."
2. Microarchitecture, section Timer probes: "A read whose probe is on its way
   does not retire until the pool has answered the probe."
3. Interface specification, section Registering a read: "The send side never
   registers a READ on PSNs that a response of an older read of the QP may
   still carry, an answer to a request offered or taken on ``retry_``
   included."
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
8. Interface specification, section Taking a response: an opcode is an error
   only where no answer to a reissue can carry it.
9. Microarchitecture, section Reissue checks: a retry-limit close leaves the
   reissue queue at once and waits in a close flag of its QP for a drain
   record.
10. Interface specification, section Asking again, and microarchitecture,
    section Reissue checks: only timer requests count toward the retry limit
    and are held to it. A gap request follows a newly accepted packet, so it
    neither counts nor is held to the limit, unless the limit is 0, at which
    every request closes the QP.

The decisions listed above should be stated as well.

What the models leave out
-------------------------

* The message-level model has one QP. Other QPs appear only as flushes that
  take drain records, so requests of several QPs in one queue, the round
  robin of the retire unit and the close flags of several QPs are not
  checked. The pipeline model has one QP as well, so the bypass's QP compare
  and headers of other QPs between two headers of one QP are not checked.
* No single run has every feature. The lossy run has one header past the
  slice, a reissue queue of one and an OPEN that takes effect at once. Two
  requests in the queue on a lossy network, ingress and the flushes of other
  QPs are checked only with one read at a time (``rre_protocol_drain``), and
  so is a gap request made with the count at the limit. The limit of 0 is
  checked only at the sizes of the lossy run.
* Reads have at most two packets, so no answer carries middle, a read has at
  most one gap request, and a gap request asks for one packet.
* The engine's timing is not modelled. The check of the head reads the count
  in one step, the done report comes with the last beat on ``hw_``, and a
  packet may wait in ingress with room in the queue.
* The pipeline model has no timer probes, no retry count and no reissue
  queue. The retry-limit close and refused READs are behind the switches
  ``RETRY_LIMIT_CLOSE`` and ``REFUSED_READS``, off in the target because the
  run then takes longer than five minutes.
* Neither model has the payload path, byte placement, bursts, PMTU and
  lengths, opcodes of packets other than answers to requests, the error class
  for them (at message level an error drops a packet like a loss), counters,
  the register ring or resets.
* The timer is modelled as an event that can happen at any time; its age,
  the tick and the bound of two to three periods are not checked.
* Registration head-of-line blocking on ``req_`` is not modelled; the send
  side picks any registration that can be taken, but for an OPEN that waits.
* The ``cq_`` and ``ack_`` handshakes of one read are taken in one step, and
  no liveness is checked in the pipeline model.
* The bound of 16 packets between ``rsp_`` and their packet-done report, and
  the 16-pair rule for OPEN on a saturated slice, are not modelled.
