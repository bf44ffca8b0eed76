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
             3 x 64x256 (rows)                     classification, gap range
rre_pool     2 x 256x256 (descriptors),            free list, descriptors, windows, tag check,
             1 x 256x128 (windows)                 accept decision, reissue ranges
rre_place                                          host line address and rotation of each packet,
                                                   decision queue toward rotate
rre_payload  4 x 64x256 (FIFO)                     alignment queue, SRAM FIFO, side FIFO
rre_rotate                                         byte rotation, merge, host-write register,
                                                   packet-done reports
rre_retire                                         registration sequencer, per-QP read lists,
                                                   in-order retirement, flushes, timers, retry
                                                   counts, ack, retry and cq queues
rre_csr                                            ring node, crossing, registers and counters
============ ===================================== ===========================================

Wrappers: ``rre_sram`` (one of the four macro views by depth and width),
``rre_clock_gate`` (ASAP7 ``ICGx1``, test enable from ``test_mode``),
``rre_sync`` (two flip-flops) and ``rre_reset_sync`` (asynchronous assertion,
two-flip-flop release).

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
context B       header, even; registration,  OPEN and retry-limit close, odd
                odd
rows            header, even; registration,  registration, the odd slot after its read
                odd
descriptors     header or probe, pool read   registration; retirement reads here too
                slot                         (pool write slot)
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
not from A.

A row holds 16 read entries of 48 bits, entry ``e`` in bits ``48e+47:48e``
across the three macros: start PSN (23:0), packet count (30:24, 1 to 64) and
pool index (39:31). Bits 47:40 are unused. Each entry's valid bit is a
flip-flop, captured with the row read, so a header sees an entry only once its
row write has landed. Entries of a QP are used in registration order as a ring
of 16, with a head and a count per QP in flip-flops, so retirement clears the
head entry and writes no row.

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
221:219  PMTU code
229:222  QP index (tag)
253:230  start PSN (tag)
255:254  unused
======== =====================

A window row holds the windows of pool entries ``2r`` (bits 63:0) and ``2r+1``
(127:64). A fresh flip-flop per pool entry, set at registration, makes the
read's first header take its half as zero. The window write of one header lands
after the next header's read, so the pool forwards the whole 128-bit row from
the previous header when the rows match.

Header pipeline
---------------

Cycles after the header beat is taken at ``rsp_``, uncontended:

===== ======================================================================
cycle stage
===== ======================================================================
1     input register, header queue
2     slice reads A, B and the row, and captures the entry valid bits (even)
3     context and row registered
4     range test, classification, expected PSN and gap range registered
5     pool reads the descriptor and window (pool read slot)
6     descriptor and window registered
7     tag check, window bit, accept; host line address and rotation registered
8     rotated beat registered
9     merged beat in the host-write output register
===== ======================================================================

A header on the wrong phase waits one cycle, so the worst uncontended latency is
10 cycles against the limit of 11.

Expected PSN and gaps
~~~~~~~~~~~~~~~~~~~~~

A header that hits a read entry, and is not an error, moves the expected PSN to
one past its PSN when that lies ahead. If its PSN lies ahead of the expected
PSN, the missing range is from the later of the expected PSN and the read's
start to the PSN before it, within that read only. The pool turns that range
into a reissue request with the descriptor that it reads for the header, only if
the header is accepted.

Timer probes
~~~~~~~~~~~~

A QP's timer is two bits of age, advanced by a global tick of ``TIMER_TICK``
cycles while the QP has a read outstanding and cleared by every accepted header.
At age three the retire unit asks ingress for a probe of the QP's oldest read.
The probe takes a pair that no header wants, or the next pair once it has waited
16 pairs, passes the slices untouched, and reads the descriptor and window in
the pool, which finds the lowest missing packet and makes a reissue request from
it to the read's end.

Registration
~~~~~~~~~~~~

The retire unit takes one registration at a time. A READ reads B and the row in
an odd slot, takes a pool entry, writes the row and the valid bit in the next
odd slot, and writes the descriptor in the pool write slot after that. A READ on
a closed QP or an unbuilt slice takes a pool entry but no read entry, and waits
in the QP's list as finished with status refused. An OPEN writes B, sets the
fresh bit, and flushes the QP.

Retirement
~~~~~~~~~~

The retire unit keeps each QP's reads as a list of pool indices in registration
order (head, tail, and a next pointer per pool entry). A read is ready when the
host-write side reports that the packet that completed it has left. The head of
a QP retires when ready: the retire unit reads its descriptor in a pool write
slot, offers ``cq_`` and then ``ack_``, frees the pool entry and the slice's
head entry, and moves to the next read of the list.

A flush (OPEN, or retry limit) clears the QP's read entries at once, so later
headers find no read. The retire unit notes how many packets are between
``rsp_`` and their packet-done report at that moment, marks every read of the
list with the flush status by walking the list, and waits for that many
packet-done reports. This covers every header that saw the entries before they
were cleared. The reads then retire in order like ready ones.

Reissue requests wait in a queue of eight ahead of the retry-count check.
Ingress dispatches a header or probe only while five places are free, because
the four items dispatched before it may still add a request.

Payload path
------------

Each packet's beats, dropped ones too, enter the payload path in order. A
decision for each packet comes from place in the same order. The alignment
queue holds eight beats in flip-flops. When it is full, beats go to the SRAM
FIFO of 64 beats, whose last flag and byte count sit in a side FIFO of
flip-flops, and ``rsp_tready`` falls while the FIFO drains into the queue. At
most 16 packets are between ``rsp_`` and their packet-done report, which
bounds the decision queue. Dropped packets are read out and discarded.

Unit interfaces
---------------

======================================== ============================================
signals                                  meaning
======================================== ============================================
pl_valid, pl_ready, pl_data[1023:0],     every response beat taken at ``rsp_``, from
pl_keep[127:0], pl_last                  ingress to payload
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
