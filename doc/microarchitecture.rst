Microarchitecture
=================

The engine is one flat level, ``rre``, clocked by ``core_clk`` but for the ring
node. Headers go through one pipeline of fixed latency, at most one every two
cycles, while payload beats wait in the payload path for their packet's
decision. This page fixes the units, their memories and the slots in which each
memory is read and written. The ports are in the interface specification.

Units
-----

============ ===================================== ===========================================
unit         memories                              job
============ ===================================== ===========================================
rre_ingress                                        input register and skid buffer, header queue,
                                                   dispatch of headers and timer probes, payload
                                                   credits
rre_slice    2 x 64x28 (context A, B),             per-QP context and 16 read entries, range test,
             3 x 64x256 (rows)                     classification, gap range, row copy for retire
rre_pool     2 x 256x256 (descriptors),            free list, descriptors, windows, tag check,
             1 x 256x128 (windows)                 accept decision, reissue ranges
rre_place                                          host line address and rotation of each packet,
                                                   decision queue toward rotate
rre_payload  4 x 64x256 (FIFO)                     alignment queue, SRAM FIFO, side FIFO
rre_rotate                                         byte rotation, merge, host-write register,
                                                   packet-done reports
rre_retire                                         registration and row sequencer, in-order
                                                   retirement from the read rings, flushes,
                                                   timers, retry counts, reissue checks, ack,
                                                   retry and cq ports
rre_csr                                            ring node, crossing, registers and counters
============ ===================================== ===========================================

Wrappers: ``rre_sram`` (one of the four macro views by depth and width),
``rre_clock_gate`` (ASAP7 ``ICGx1``, test enable from ``test_mode``),
``rre_sync`` (two flip-flops) and ``rre_reset_sync`` (asynchronous assertion,
two-flip-flop release).

Each valid and ready port is forced low by its own copy of its synchronizer's
last stage, cleared and released with the other stages, so that the gate is one
flip-flop away from the port. The core synchronizer's main output drives only one
flip-flop per unit (each slice has its own). Every unit takes its synchronous
reset from its flip-flop, one cycle after the synchronizer, so the wide reset nets
start at a register and have a whole cycle, and the reset pin reaches only those
flip-flops and the synchronizer. The ports still fall at the reset edge. A unit
runs one more cycle after the reset is asserted and leaves reset one cycle after
the ports are released, while its output registers still hold their reset values,
so no port sees the difference. In test mode the port gates and the unit
flip-flops take the reset pin through the synchronizer's bypass, and the unit
flip-flops sit in the scan chains like any other register.

Slots
-----

A free-running bit splits time into pairs of an even and an odd cycle. The
slice reads in the even cycle and writes in the odd one; the pool, two cycles
further down the pipeline, does the same one cycle later. Every macro is
single-port without a write mask.

=============== ============================ ==================================================
memory          read                         write
=============== ============================ ==================================================
context A       header, even                 header's expected PSN, odd slot of the next pair
context B       header or retirement row     OPEN and retry-limit close, odd
                read, even; registration
                and retirement row read, odd
rows            header or retirement row     the row sequence, the odd slot after its read
                read, even; the row
                sequence and retirement, odd
descriptors     header or probe, pool read   registration, the pool write slot after its
                slot; retirement, a pool     commit
                read slot that no item
                takes or a pool write slot
                that registration leaves
windows         header or probe, pool read   header, pool write slot of the next pair
                slot
payload FIFO    one beat a cycle, read or    (one access a cycle, so the FIFO fills or
                write                        drains, never both)
=============== ============================ ==================================================

Context A holds the expected PSN (bits 23:0); bits 27:24 are unused. Context B
holds valid (bit 27), PMTU code (26:24) and the PSN given by the last OPEN
(23:0). Headers never write B, so OPEN and a retry-limit close take any odd
slot, and retirement writes no context at all. A flip-flop per QP marks the
context as fresh after OPEN: the next header takes its expected PSN from B and
not from A. The slice also passes B's PMTU code with each header's result, and
a retirement row read takes it for a probe, so every item reaches the pool with
its PMTU and the descriptor holds none. B changes PMTU only at OPEN, which
clears every read that a later header or probe could find.

A row holds 16 read entries of 48 bits, entry ``e`` in bits ``48e+47:48e``
across the three macros:

======== ================================================================
bits     field
======== ================================================================
23:0     start PSN
29:24    low six bits of the last PSN
30       unused
39:31    pool index
41:40    mark: 0 live, 1 retry limit, 2 flushed, 3 refused
47:42    unused
======== ================================================================

The row holds the low bits of each read's last PSN rather than its packet count,
so that the range test compares the header's low PSN bits with the start's and the
end's and needs no sum of row fields. A read covers at most 64 PSNs, so the high 18
bits of a hit equal the start's, or are one more when the low bits lie below the
start's. Retire works out the end from the input register in the cycle after a READ
is taken.

Entries of a QP are used in registration order as a ring of 16, with a head
and a count per QP in flip-flops. Every READ on a built slice takes an entry,
and the entry stays in the ring until its read retires, so the ring is the
QP's completion order. Each entry's valid bit is a flip-flop, set only for a
live read and captured with the row read, so a header sees an entry only once
its row write has landed and never sees a flushed or refused read. Ingress
sends the dispatched row both as a number, for the macros, and as one hot, so
that the valid bits and the fresh bit of the row are taken through an AND-OR
of the 64 rows. Each row works out its own next head and count, so the row
numbers from retire and the retirement frees only decode.

Only the row sequencer of the retire unit writes rows, always as a read in one
odd slot and a write of the whole row in the next, with the slice holding the
row in between. A retirement row read writes nothing and lands in a copy of its
own in the slice (Retirement). The slice takes the ring's head and count, the
tail slot and the slots inside the ring in the read slot, since only a free,
which keeps the tail, can change them before the write. Retire holds the row
number from the read slot to the write slot, and the write slot takes it from a
copy in the slice, which an assertion compares with retire's.

A descriptor is 256 bits in the bank given by pool index bit 8:

======== =====================
bits     field
======== =====================
63:0     host address
127:64   remote address
159:128  lkey
191:160  rkey
210:192  length (19 bits)
217:211  packet count
218      last part
221:219  unused
229:222  QP index (tag)
253:230  start PSN (tag)
255:254  unused
======== =====================

A window row holds the windows of pool entries ``2r`` (bits 63:0) and ``2r+1``
(127:64). A fresh flip-flop per pool entry, set at registration, makes the
read's first header take its half as zero. The window write of one header lands
after the next header's read, so the pool forwards the whole 128-bit row from
the previous header when the rows match. An accepted header clears its fresh
bit with its window write, and a registration in the same slot sets the bit
after that clear.

The pool looks up the free and fresh bits of an item in two steps: the read
slot takes the group of 64 entries that holds it, and the next cycle the entry,
with the changes that landed at the end of the read slot applied. The slice
sends the hit entry's pool index and offset from flip-flops, and the pool takes
the read's start PSN as the header's PSN minus the offset, since the offset is
below 64.

Header pipeline
---------------

Cycles after the header beat is taken at ``rsp_`` in an even cycle, uncontended:

===== ======================================================================
cycle stage
===== ======================================================================
1     input register, header queue, dispatch register (odd)
2     slice reads A, B and the row, and captures the entry valid bits (even)
3     context and row registered; distance to the previous header's result
4     range test, classification, hit entry's pool index and offset, distance
      flags registered
5     pool reads the descriptor and window (pool read slot), A takes the
      expected PSN, group of free and fresh bits registered
6     descriptor and window registered, start PSN, free and fresh bit
7     tag check, window bit, accept; host line address and rotation registered
8     rotated beat registered
9     merged beat in the host-write output register
10    first line taken at ``hw_``
===== ======================================================================

A header beat taken in an odd cycle, while the header queue is empty and no
probe waits, is loaded into the dispatch register from the port in the same
cycle, so its first line leaves in cycle 9. The worst uncontended latency is
therefore 10 cycles against the limit of 11. A header that finds another in
the queue waits for the next free pair.

Expected PSN and gaps
~~~~~~~~~~~~~~~~~~~~~

A header that hits a read entry, and is not an error, moves the expected PSN to
one past its PSN when that lies ahead. The slice works out the distance from
the header's PSN to A and to B in the classification cycle, and to the previous
header's result one cycle earlier, and picks one by the fresh bit and the row
match. The new expected PSN is chosen in the pool read slot, where it is
written to A. If its PSN lies ahead of the expected PSN, the missing range is
from the later of the expected PSN and the read's start to the PSN before it,
within that read only. The pool turns that range into a reissue request with
the descriptor that it reads for the header, only if the header is accepted.
Such a range ends before an accepted packet, so it holds whole PMTUs, and its
length is its count of PMTUs. A probe's range runs to the read's end, and its
length is the read's length less the bytes before it. Both rest on the
registration rule that every packet of a read but the last carries one PMTU.

Timer probes
~~~~~~~~~~~~

A QP's timer is two bits of age, advanced by a global tick of ``TIMER_TICK``
cycles while the QP's ring holds a read, and cleared while it is empty and by
every accepted header. At age three the QP asks the retire unit for service.
The service reads the QP's row (Retirement) and restarts the age. If the
head entry is live and its read is not ready, it asks ingress for a probe of
that read, with its pool index and the PMTU from B. The probe takes a pair
that no header wants, or the next pair once it has waited 16 pairs, passes the
slices untouched, and reads the descriptor and window in the pool, which finds
the lowest missing packet and makes a reissue request from it to the read's
end. A flush of the QP, the retirement of the read, or an accepted packet of
the QP, which restarts the timer, takes back a probe that ingress has not
dispatched yet. One probe waits at a time: a service that starts while a probe
waits makes none and leaves its QP's timer expired, so the QP asks again once
the probe has left.

Registration
~~~~~~~~~~~~

The retire unit takes one registration at a time and runs every row change
as a sequence of two odd slots. A READ is committed in an even cycle E0 with a
pool entry. It reads B and the row in O1, writes its descriptor from the input
register in the pool write slot E2, and writes the row with its new entry at
the tail in O3. If B shows the QP closed, the entry is written with mark
refused and no valid bit, and the QP asks for service. The input register takes
the next registration in E2 at the earliest, at the edge at which the pool
writes the descriptor, so one READ is committed every four cycles. It loads the
port fields in every cycle in which it is empty, and ``req_ready`` is a
register that depends on registered state and the input handshake only.

The retire unit counts the pool entries held by registered reads, from its own
allocations and frees. ``req_ready`` stays low while all 512 are held, so a
READ never waits for a pool entry. The count trails an allocation by a cycle,
so ``req_ready`` also stays low in the cycle after a commit that takes the last
entry, and it rises one cycle late after a free.

Whether the QP's ring is full is registered from the slices' answer for a copy
of the row index, so a READ is not committed in its first cycle in the input
register. The answer misses the row write that lands at the same edge. That
write belongs to the previous registration, so when it is of the same QP and
its row copy showed 15 entries, the register reads full at once.

A READ that finds its QP with 16 entries in the ring waits in the input
register. While it waits for an entry, its QP is served ahead of others, once
when it starts to wait and again after each done report of the QP. A READ of a
slice that is not built takes no pool entry and no read entry. It is committed
only when the retirement stage is empty and finishes there at once as refused,
which keeps its order, since such a QP has no other reads.

An OPEN writes B, sets the fresh bit, clears the QP's valid bits and reads the
row in O1, and writes the row back in O3 with the flushed mark on every entry
from the head for the count that is still live. A retry-limit close does the
same with the retry-limit mark.

The sequencer takes, in order of priority, a close, a registration and a
retirement row read, which mostly finds an even slot instead (Retirement). A
retirement row read that has waited four pairs goes first and delays a waiting
registration by one pair. Closes are few, one for each QP that reaches its limit,
and a retirement row read is followed by at least one pair in which the engine
asks for no slot, so a READ taken with a read entry free has its row write land
at most 20 cycles after the edge that takes it. The unit testbench checks the
bound on every READ.

Retirement
~~~~~~~~~~

A read is ready when the host-write side reports that the packet that
completed it has left. The retire unit keeps a ready bit per pool entry, set by
that report and cleared when a registration takes the entry. The report gives
only the pool index, so a queue of 16 holds the QP of each completing packet
from its decision to its report, in the same order.

A QP asks for service when a read of it may have become retirable: a report of
a completing packet, a refused append and the end of a drain (below) set a
request bit of the QP. While the retirement stage holds a read that the output
registers cannot take, only expired timers ask. An encoder takes the QPs that
ask or whose timer has expired in turn, round robin from the QP that it picked
last, in three cycles, so an asking QP waits for at most one service of each
other asking QP. An idle engine takes an event at once when the encoder offers
nothing. No QP asks before the context clear after a reset has
run, because the timer ages and the slices' ring counts have no reset and hold
stale values until then. An expired QP that the encoder offers while a probe
waits is left for the encoder's next answer, since its service could make no
probe. One engine serves a QP at a time. Once every read that it issued before
has been freed, it reads the QP's row in an even slot that no header of the
slice takes, or in an odd slot that the sequencer leaves. That read clears the
QP's request, since the walk sees every event before it. An even read is not
taken while a flush is under way, since it could miss the flush's marks. Request
bits are set and cleared through registered ports one cycle after the event, and
a set wins over a clear in the same cycle, which keeps that order. The walk then goes from the head entry
while the entry is finished:

=============== ==================================================================
mark            finished when
=============== ==================================================================
live            the ready bit of its pool entry is set
refused         always
flushed, limit  no drain record of the QP is busy
=============== ==================================================================

The row lands in the slice's walk copy, flip-flops apart from the sequencer's
copy: the head, the count, the PMTU from B and the pool index and mark of all 16
entries. The pointers are taken as the row lands. An append in that cycle counts
from the next, as its entry is not in the row read, and only the walk frees heads.
Registrations and flushes go on reading rows meanwhile and leave the walk copy
alone, and a slice replaces it only with the engine's next row read. An even
slot is taken on the request alone, so the slice may read a row that the engine
then does not take, which only ever replaces a copy that no walk uses.

The walk judges one entry a cycle in three stages: it selects the entry from the
walk copy, registers the group of 16 ready bits that holds its pool index, and
judges the entry with its ready bit. It stalls while the judged entry waits for
a slot. Entries after the head are judged before the reads ahead of them retire.
This is safe because a ready bit only rises while its read is in the ring and a
flushed entry's drain record can only end, so a finished entry stays finished,
and an entry judged too early ends the walk and is served again on the report
that finishes it. A finished entry retires with its mark as status (live means
done). Its descriptor is read in the pool write slot after an odd cycle in which
registration stores none, or in the pool read slot after an even cycle in which
no item takes it, and lands two cycles after the issue in a retirement queue of
three. In the first even cycle at the queue's head, the read's pool entry and the
slice's head entry are freed and the last PSN is summed. From the cycle after,
the head goes to the output registers of ``cq_`` and ``ack_`` once both are
empty, so the completion and the acknowledgment are offered together. A read is
issued only with room for it in the queue, counting the reads in flight, so
finished reads of one QP retire one every two cycles. The ready inputs only clear
the valid registers, and the stage and the walk act one cycle later on what they
hold. An append to the walked QP lies beyond the count that the copy took, and a
flush of it stops the walk. A walk also stops when the queue holds a read that
the output registers cannot take while another QP waits, and when a registration
waits for an entry of another QP.

A flush clears the QP's valid bits at once, so later headers find no read, and
marks its live entries in the row (Registration). It takes one of two drain
records, which counts the packets between ``rsp_`` and their done report at
that moment and waits for that many reports. This covers every header that saw
the entries before they were cleared. When a record drains, its QP asks for
service and the marked reads retire in order. A flush that finds the ring empty
drops its record when it writes the row. An OPEN waits while both records are
busy.

Reissue checks
~~~~~~~~~~~~~~

Each QP of a built slice has a retry count of three bits in flip-flops of the
retire unit. An accepted packet of the QP clears it in the cycle in which the
pool reports the accept, and so does the commit of an OPEN. A check that sends
a timer request adds one. Gap requests neither count nor meet the limit, but for
a limit of 0: each follows a newly accepted packet, and several gaps that
reordering opens at once would otherwise spend a small limit with nothing lost.

Reissue requests wait in a queue of three, which shifts toward its head, so
``retry_`` comes straight from the head's flip-flops. Each entry keeps the pool
index of its read and whether it is a timer request. The head is checked in
two cycles: the first compares its QP's count with the limit, the second acts
on the result. If the count was below the limit, or the head is a gap request,
the head drives ``retry_`` until it is taken, a timer request adding one to the
count, and it leaves the queue one cycle after the transfer. Otherwise
the head leaves at once and sets its QP's close flag. A flagged QP waits for a
free drain record and is closed by the sequencer, lowest QP first. A flush of
the QP lowers its flag. The queue therefore never waits for a drain record, and
those records wait only for packets that the queue lets through. A checked
request is dropped instead when an OPEN of its QP waits in the input register,
since that OPEN flushes the read and clears the count, and when its QP's close
flag is up, since the QP is about to close.

A request dies, and is dropped at the head without counting, when its QP is
flushed while its item is in flight or in the queue, when the report of the
packet that completed its read comes, or when its read retires.

Every item that ingress dispatches is followed through the pipeline in a
four-stage shadow, because the item that pushes a request is the one dispatched
nine cycles before. Ingress dispatches only while the queue has room for every
push still possible: the new item, the two items dispatched before it, and
older items that the pool, at its read slot, has not found unable to push.
An item at offset 0 of its read, or one that is not a hit ahead of the expected
PSN, cannot push, since a gap needs both.

Payload path
------------

Each packet's beats, dropped ones too, enter the payload path in order. A
decision for each packet comes from place in the same order. Ingress counts
the bytes of each beat from ``rsp_tkeep`` at the port and passes the count on
instead of the keep bits. The alignment queue holds ten beats in flip-flops.
Eight cover the time from a packet's first beat to its decision, the ninth a
header that waits a pair behind another in the header queue, and the tenth a
cycle in which rotate sends the spill line of the packet before. Without them,
beats would pass through the SRAM FIFO, whose drain costs input cycles.
When the queue is full, beats go to the SRAM FIFO of 64 beats, whose last
flag and byte count sit in a side FIFO of flip-flops, and ``rsp_tready`` falls
while the FIFO drains into the queue. At most 16 packets are between ``rsp_``
and their packet-done report, which bounds the decision queue. Dropped packets
are read out and discarded.

Registers
---------

The ring node holds the address, write flag and write data of an access and
raises a request, which the core sees through a two-flop synchronizer. In the
first core cycle after that, the core registers the held bundle. It performs a
write in the second cycle, and from the third it selects the read value from
the registered address and registers it together with the acknowledge. The
ring side takes the read data only once it has seen the acknowledge through its
own synchronizer, and drops the request only then, so each bundle is stable
whenever the other clock samples it.

Each event counter is two halves of 16 bits. The lower half counts the
registered event pulses, and its carry reaches the upper half one cycle later.
A read waits while the carry of its counter is pending, so it returns the count
of one cycle and never the halves of two.

Unit interfaces
---------------

======================================== ============================================
signals                                  meaning
======================================== ============================================
pl_valid, pl_ready, pl_data[1023:0],     every response beat taken at ``rsp_``, from
pl_bytes[6:0], pl_last                   ingress to payload, bytes 0 for 128
dec_valid, dec_ready, dec_accept,        one decision a packet, from place to rotate,
dec_line[56:0], dec_rotate[6:0],         in packet order; line is the host line of the
dec_lkey[31:0], dec_pool[8:0],           packet's first byte, rotate its byte offset
dec_completes                            in that line
done_valid, done_accept, done_pool[8:0], one report a packet, from rotate, when the
done_completes                           last beat has left on ``hw_`` or the packet
                                         was discarded
cfg_retry_limit[2:0],                    registers, from the CSR unit
cfg_timer_tick[15:0]
evt_accepted ... evt_completed           one-cycle counter pulses, to the CSR unit
sts_cleared, sts_pool_free[9:0]          status, to the CSR unit
======================================== ============================================
