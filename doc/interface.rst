Interface of the read-response engine
=====================================

The engine (top module ``rre``) sits between the receive transport parser, the
send side of one adapter port and the host-write path. The send side registers
every RDMA READ that it sends. The parser delivers the READ responses with their
payload. The engine finds the read that each response answers, writes the
payload to host memory at the right offset, acknowledges finished reads to the
send side, reports them to the completion queue engine and asks again for
missing packets.

Every port but the ring belongs to ``core_clk``. All ports are sampled on the
rising edge. A transfer takes place in a cycle in which valid and ready are both
high. Valid, once high, stays high with its data unchanged until the transfer.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ====== ===== ==========================================================
port           dir    width meaning
============== ====== ===== ==========================================================
core_clk       in     1     core clock, 1.4 GHz
core_rst_n     in     1     core reset, active low, asynchronous assertion
ring_clk       in     1     register-ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n     in     1     ring reset, active low, asynchronous assertion
scan_en        in     1     scan shift enable, 0 in functional mode
test_mode      in     1     test mode, 0 in functional mode
scan_in        in     16    scan chain inputs
scan_out       out    16    scan chain outputs, 0 until the chains are stitched
============== ====== ===== ==========================================================

Response stream (``rsp_``, AXI4-Stream sink)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ====== ===== ==========================================================
port           dir    width meaning
============== ====== ===== ==========================================================
rsp_tvalid     in     1     beat valid
rsp_tready     out    1     beat taken
rsp_tdata      in     1024  payload, byte 0 in bits 7:0
rsp_tkeep      in     128   byte valid; all ones but on a packet's last beat, where the
                            valid bytes are a run from byte 0
rsp_tlast      in     1     last beat of a packet
rsp_tuser      in     35    header, read on the first beat of a packet only
============== ====== ===== ==========================================================

``rsp_tuser`` fields:

====== ======== ===================================================================
bits   field    meaning
====== ======== ===================================================================
7:0    qpi      cached QP index; bits 7:6 select the slice, bits 5:0 the context row
31:8   psn      packet sequence number
33:32  opcode   0 first, 1 middle, 2 last, 3 only
34     error    the parser found a fault; the packet is dropped
====== ======== ===================================================================

A packet carries at most one PMTU of payload, and every packet of a read but the
last carries exactly one PMTU. The parser checks lengths; the engine does not.

Read registration (``req_``, valid/ready sink)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ====== ===== ========================================================
port            dir    width meaning
=============== ====== ===== ========================================================
req_valid       in     1     registration valid
req_ready       out    1     registration taken
req_op          in     1     0 READ, 1 OPEN
req_qpi         in     8     QP index
req_psn         in     24    READ: start PSN of the read; OPEN: next PSN of the QP
req_npkts       in     7     READ: packets in the read, 1 to 64
req_pmtu        in     3     OPEN: path MTU code, 1 (256 bytes) to 5 (4096 bytes)
req_host_addr   in     64    READ: host address of the first byte
req_remote_addr in     64    READ: remote address of the first byte
req_lkey        in     32    READ: local key, passed to the host write
req_rkey        in     32    READ: remote key, passed to a reissued READ
req_length      in     32    READ: bytes, 1 to npkts x PMTU, more than (npkts - 1) x PMTU
req_last        in     1     READ: last part of the RDMA READ
=============== ====== ===== ========================================================

Fields that the operation does not name are ignored. PMTU in bytes is
``128 << pmtu``.

Host write (``hw_``, AXI4-Stream source)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ====== ===== ==========================================================
port           dir    width meaning
============== ====== ===== ==========================================================
hw_tvalid      out    1     beat valid
hw_tready      in     1     beat taken
hw_tdata       out    1024  one 128-byte host line, byte 0 at the line's address
hw_tkeep       out    128   bytes to write
hw_tlast       out    1     last beat of a burst
hw_tuser       out    97    bits 63:0 the beat's line address (bits 6:0 zero), bits 95:64
                            the read's lkey, bit 96 set on the first beat of a burst
============== ====== ===== ==========================================================

Every beat carries its own line address, so a receiver needs no state to place
it. Bit 96 tells the receiver that a new burst starts, and the receiver abandons
any burst that it had not seen end (after a core reset of the engine, say).

Implied acknowledgment (``ack_``), reissue (``retry_``) and completion (``cq_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ====== ===== =====================================================
port              dir    width meaning
================= ====== ===== =====================================================
ack_valid         out    1     acknowledgment valid
ack_ready         in     1     acknowledgment taken
ack_qpi           out    8     QP index
ack_psn           out    24    last PSN of a read that finished with status done
retry_valid       out    1     reissue valid
retry_ready       in     1     reissue taken
retry_qpi         out    8     QP index
retry_psn         out    24    first PSN asked for
retry_npkts       out    7     packets asked for, 1 to 64
retry_remote_addr out    64    remote address of the first byte asked for
retry_rkey        out    32    remote key of the read
retry_length      out    32    bytes asked for
cq_valid          out    1     completion valid
cq_ready          in     1     completion taken
cq_qpi            out    8     QP index
cq_psn            out    24    start PSN of the read, as registered
cq_length         out    32    length of the read, as registered
cq_status         out    2     0 done, 1 retry limit, 2 flushed, 3 refused
cq_last           out    1     req_last of the registration
================= ====== ===== =====================================================

The send side splits an RDMA READ of more than 64 packets into registrations of
at most 64 packets and marks the last with ``req_last``. The completion queue
engine posts one completion per RDMA READ when it sees ``cq_last``, with the
first status other than done among its parts, or done.

Register ring (``ring_``, ``ring_clk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ====== ===== ==========================================================
port           dir    width meaning
============== ====== ===== ==========================================================
ring_in_valid  in     1     byte valid from the previous node
ring_in_ready  out    1     byte taken
ring_in_data   in     8     byte
ring_out_valid out    1     byte valid to the next node
ring_out_ready in     1     byte taken by the next node
ring_out_data  out    8     byte
============== ====== ===== ==========================================================

Normal operation
----------------

Opening a QP
~~~~~~~~~~~~

An OPEN sets the QP's context: it is open, its PMTU is ``req_pmtu``, and its
expected PSN is ``req_psn``. Every read still outstanding on the QP finishes
with status flushed, in registration order, and its retry count is cleared. A
READ for a QP that is not open, or whose index selects a slice that is not
built (``qpi[7:6]`` of ``SLICES`` or more), finishes at once with status
refused. It still takes its place in the QP's completion order. An OPEN of a QP
whose slice is not built is taken and ignored.

An OPEN waits in the registration register, with ``req_ready`` low, while two
earlier flushes (by OPEN or at the retry limit) still wait for packets taken
before them. It takes effect for headers when the engine takes it from there,
by the edge at which ``req_ready`` rises again.

Registering a read
~~~~~~~~~~~~~~~~~~

A READ takes one of 512 pool entries, which holds its descriptor and its
received window of 64 bits, and one of the QP's 16 read entries. A READ refused
because its slice is not built takes no pool entry or read entry. One refused
because its QP is closed holds both until its completion. A READ covers PSNs
``psn`` to ``psn + npkts - 1`` (modulo 2^24). The send side never registers two
outstanding reads of one QP whose ranges overlap, and never registers a READ on
PSNs that a response of an older read of the QP may still carry, for example
after an OPEN that flushed reads whose responses are still on the link.

``req_ready`` is low while no pool entry is free for the next READ, so a READ
is never taken without its pool entry. The send side keeps at most 16 reads
outstanding on a QP. If it registers a 17th, that READ is taken and held until
one of the QP's read entries is free, ``req_ready`` stays low meanwhile, and
any response to it that arrives before then is a stray. A READ that is taken
with a read entry free is in its QP's row at most 20 cycles later. Its first
response can't come back sooner, since the READ must first cross the link, so
that response always finds it.

On a full pool, ``req_ready`` is high again at the edge after the one at which
the completion that frees an entry is first offered, so a READ waiting at the
port is taken there. Which entries are free while ``cq_`` or ``ack_`` is
stalled is given under Finishing a read.

Taking a response
~~~~~~~~~~~~~~~~~

Each response header is classified against its QP's context and outstanding
reads, in this order:

=========== =========================================================================
class       condition
=========== =========================================================================
refused     the slice is not built, or the QP is not open
error       ``error`` is set, or the opcode can't stand at the packet's place in its
            read: first at the read's last offset, middle at its first or last
            offset, or last at its first offset. Only may stand anywhere, since a
            responder answers a reissue as a new READ from the reissued PSN
stray       the PSN lies in no outstanding read of the QP
stale       the read's pool entry now holds another read (it retired or was
            flushed while the header was on its way)
duplicate   the packet's bit in the read's window is already set
accepted    any other
=========== =========================================================================

Headers are classified in stream order. A header is in flight from its
transfer until it is classified, about seven cycles when nothing waits ahead of
it. It takes longer behind earlier headers, which are classified one a pair (the
engine holds at most 16 packets from ``rsp_`` to the end of their host write),
behind a timer probe, and while room is kept for reissue requests that headers
ahead of it may cause. While three requests wait on a stalled ``retry_``, the
flight has no bound (Asking again).

An accepted packet sets its window bit and its payload is written to host
memory. Every other packet is dropped whole and counted. The payload of the
packet at offset ``k`` of its read goes to ``host_addr + k x PMTU``.

Writing to the host
~~~~~~~~~~~~~~~~~~~

Accepted payload leaves on ``hw_`` in the order in which the packets were
accepted, as bursts of whole 128-byte lines with byte enables. A burst holds
the bytes of one packet, or of consecutive packets of one read that follow each
other in host memory; which of the two is free to the engine. The lines of a
burst are in ascending address order. Bytes outside the payload are never
enabled.

Finishing a read
~~~~~~~~~~~~~~~~

A read is complete when every packet of it has been accepted. It finishes with
status done once it is complete, every earlier read of its QP has finished, and
``hw_`` has taken the last byte of its payload. Its completion is then
offered on ``cq_`` and an acknowledgment with its last PSN on ``ack_``, in
either order or together, and its pool entry is freed. Completions and
acknowledgments of one QP leave in registration order; between QPs the order is
free, but QPs with finished reads or expired timers are served in turn, round
robin over the QP index, so a QP waits for at most one service of each other QP
that asks.

A read gives back its pool entry and its read entry when it leaves the
retirement walk. While ``cq_`` and ``ack_`` are free, that is just before its
completion is offered. While either port holds an offer that has not been
taken, the engine retires one more finished read, frees both of its entries
and keeps it until both ports are free. It is offered at the second edge after
the later port takes its offer, and it is the next read offered. So at most one
read at a time has given up its entries before its completion is offered, and
a READ or a held 17th READ may take them meanwhile. A late duplicate of that
read is then stale, which is harmless because the read has all its packets.

A read that finishes as flushed or at the retry limit waits until every header
that was taken before the event has passed classification, and every byte of
the read that was accepted has left on ``hw_``. No byte of a read is written
after its completion.

Asking again
~~~~~~~~~~~~

The expected PSN of a QP is one after the highest PSN accepted on it since
OPEN. A gap is an accepted packet whose PSN lies ahead of the expected PSN. The
engine then asks again, on ``retry_``, for the packets of the same read from
the expected PSN (or the read's start, whichever is later) up to the packet
before the one just accepted. PSNs between reads, which belong to other
requests on the QP, are never asked for.

Each QP has a retransmit timer. It runs while the QP has a read outstanding,
and is restarted by every accepted packet of the QP. When it expires, the
engine asks again for the QP's oldest outstanding read, from its oldest missing
packet to its end. If that read has all its packets, nothing is sent. The timer
then runs again, so a lost last packet or a lost reissue is asked for again.
The timer expires between two and three periods of the register
``TIMER_TICK``. With ``retry_ready`` high, and no other QP with a reissue
pending or a read to retire, the request is offered at most 61 cycles after the
expiry, also while headers wait at ``rsp_`` and READs are registered.

Each timer request on ``retry_`` counts toward the QP's retry limit (register
``CONTROL``) until the QP makes progress: every accepted packet of the QP clears
the count, and so does OPEN. A gap request follows a newly accepted packet, so it
neither counts nor is held to the limit, unless the limit is 0. A request that
would exceed the limit is not sent: the QP is closed, and each of its outstanding
reads finishes with status retry limit, in order. The close takes effect once
fewer than two earlier flushes are draining, and headers classified before then
are taken as usual. Later responses of the QP are refused until the next OPEN.
The count is cleared about seven cycles after the accepted packet's header is
taken, and a request made within two cycles of that may meet the count before or
after the clear.

Requests wait in a queue of three, and a request is made when it reaches the head
of that queue. Once made, it is offered on ``retry_`` until taken, even if its read
finishes or an OPEN of its QP takes effect meanwhile, so the send side keeps such
a request's PSNs from reuse until its answers are gone. A request is dropped
instead, and does not count toward the retry limit, if by then its QP has been
flushed, closed or found over its limit, an OPEN of its QP taken on ``req_`` has
not yet taken effect, its read has finished, or the host-write side has reported
the read's last packet written. That report comes a few cycles after ``hw_``
takes the packet's last beat, and a request made within those cycles may be sent
or dropped. So a gap or a timer expiry that meets an OPEN or the read's last
packet never reaches ``retry_``.

While three requests wait on ``retry_``, headers that could push another are
held, so ``rsp_tready`` falls; flushes that wait for those headers are held with
them.

Rates and latency
~~~~~~~~~~~~~~~~~

============================================ ==========================================
case                                         rate
============================================ ==========================================
packets of two beats or more, any QP mix     one beat per cycle, or one packet every
                                             four cycles for READs of one packet
one-beat packets                             one header every two cycles
READs of one packet on one slice             one registration every four cycles
header to first host-write beat, no stall    at most 11 cycles
last host-write beat to its completion       15 or 16 cycles
finished reads of one QP, back to back       one retirement every two cycles
============================================ ==========================================

The two retirement rows hold with ``cq_ready`` and ``ack_ready`` high and
nothing else under way in the engine: no registration, OPEN, reissue or
retirement of another QP. A count is taken from the edge at which ``hw_`` takes
the read's last beat to the first edge at which ``cq_valid`` and ``ack_valid``
are high, and both rise together. The engine works in two-cycle slots, so the
count is 15 or 16 depending on the slot in which the beat is taken. Reads of
one QP that are finished when the read ahead of them retires are offered two
edges apart.

Collisions on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================== ===============================
case                                                     outcome
======================================================== ===============================
two headers of one QP two cycles apart                   the second sees the first's
                                                         expected PSN
two headers of two reads that share a window row         both bits are kept
a header for a read whose pool entry was freed and taken stale, dropped
by a new read
a header in flight when OPEN flushes its read            accepted or stale; accepted
                                                         payload leaves before the
                                                         flushed completion
registration and retirement on one QP in adjacent slots  both take effect
two registrations on one QP back to back                 both take effect, in order
OPEN with headers of the QP in flight                    each header is classified
                                                         against the state before or
                                                         after the OPEN
completion of two QPs ready in one cycle                 order free
an accepted packet and a timer request of its QP made    the request meets the count
within two cycles of the clear                           before or after the clear
a request made as its read's last packet is reported     sent or dropped
written
duplicate of an already finished read                    stray or stale, dropped
======================================================== ===============================

Resets
------

Each reset clears only its own domain. ``core_rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through synchronizers. Each must be held
low for at least 40 ns, four ``ring_clk`` periods, so that the other domain's
synchronizers see the handshake fall.

While ``core_rst_n`` is low, every valid and ready output of the core ports is
low from the edge of the reset on, and the core accepts nothing. Each port falls
through the clear of its own synchronizer chain, not through a clock edge. At SS
it is low within one core period less its output budget after the reset pin
falls, so no transfer takes place at a ``core_clk`` edge that comes one core
period or more after the fall. After its
release the core clears its context memories, which takes 64 cycles, and
``rsp_tready`` and ``req_ready`` stay low until then. A core reset drops every
registration, response and unfinished host-write burst; the receiver of
``hw_`` sees the next burst's first-beat bit. Registers return to their reset
values.

While ``ring_rst_n`` is low, ``ring_in_ready`` and ``ring_out_valid`` are low,
within one ``ring_clk`` period less their output budget after the reset pin
falls.
A frame that is partly received or sent is lost, and so is the response to an
access that is in flight across the clocks, which the core may still perform.
An access in flight when the core resets waits for the core and is then
performed. A write may then be performed twice with the same value, which has
the effect of one.

``ring_in_ready`` is high from the third ``ring_clk`` edge after ``ring_rst_n``
rises, so the fourth edge can take a byte. A rise too close to an edge counts
from the next one.

Register ring
-------------

The ring carries frames of six bytes. A node takes a request addressed to it
off the ring and puts its response in its place; it passes every other frame
on unchanged, in order.

===== ============================================================================
byte  content
===== ============================================================================
0     bit 7: 0 request, 1 response; bit 6: write; bits 5:0 node, 0 in ``rre`` and
      ``rre4`` (parameter ``RING_NODE``, fixed in their netlists)
1     register address
2-5   data, least significant byte first; a read request carries any data, and
      a response carries the register's value after the access
===== ============================================================================

======= ============= ==== =========== ==================================================
address name          kind reset       content
======= ============= ==== =========== ==================================================
0x00    ID            RO   0x52524501  identification
0x01    CONTROL       RW   0x00000007  bits 2:0 retry limit (0 sends no reissue)
0x02    TIMER_TICK    RW   0x00000400  bits 15:0 timer tick in core cycles, 16 or more.
                                       A new value takes effect when the tick in
                                       progress ends.
0x03    STATUS        RO               bit 0 memories cleared, bits 3:1 slices built, bits 25:16 free pool entries
0x10    ACCEPTED      RO   0           accepted packets
0x11    DUPLICATE     RO   0           duplicate packets
0x12    STRAY         RO   0           stray packets
0x13    STALE         RO   0           stale packets
0x14    ERROR         RO   0           packets with an error
0x15    REFUSED       RO   0           refused packets
0x16    REISSUED      RO   0           requests sent on ``retry_``
0x17    COMPLETED     RO   0           completions sent on ``cq_``
======= ============= ==== =========== ==================================================

Counters wrap at 2^32. A write to a counter clears it. Unused addresses, and
bits outside a register's fields, read 0 and ignore writes. A tick in progress
at 0xFFFF can hold off the first tick at a lower ``TIMER_TICK`` by up to 65,535
cycles, and the first expiry with it.

The free pool entries in ``STATUS`` count entries that no READ in a QP's row
holds. A READ that waits in the registration register, such as a 17th READ of
one QP, is not counted while it waits. ``STATUS`` then shows its entry as free,
while ``req_ready`` stays low.
