Design review
=============

The plan was reviewed by reading, before design work, for ordinary operation,
limits and mode changes, and the budgets. A second reading of the plan and the
requirements added cases C1 to C5. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - ``core_rst_n`` falls just after an edge while ``rsp_tvalid`` and
       ``rsp_tready`` are high; a registered ready stays high to the next edge
       and the parser counts a beat that the input register then clears. The
       ring had no ready at all.
     - serious
     - Every valid and ready output is ANDed with a reset synchronizer chain
       of its own in its domain, which falls asynchronously. The ring has
       ``ring_in_ready`` and ``ring_out_ready``.
     - ``resets``: each reset asserted in every cycle of a transfer on every
       port; no transfer completes from that edge on. Each core port again
       with the core clock stopped across the reset, where no port may rise
       before the clock runs. Unit bench
       ``tb_wrappers``: every port chain clears at once and releases with the
       others. ``make check-reset-ports``: on the final layout at SS each port
       falls within one period of its clock less its output budget after the
       reset pin falls, timed through the clears.
   * - R2
     - The last packet of a read is classified long before its beats leave
       ``hw_``, so ``cq_`` could report a read whose data is still queued.
     - serious
     - A read finishes only after the host-write side reports that the packet
       that completed it has left.
     - ``flush``: ``hw_tready`` low for 1,000 cycles around the end of a
       read; ``cq_`` follows the read's last host-write beat.
   * - R3
     - With the pool full, a duplicate of a retired read's last packet still
       holds its pool index, which a new read of another QP has taken, and
       writes into that read's buffer.
     - serious
     - Each descriptor carries a tag of QP index and start PSN; a header whose
       tag differs is dropped as stale. A flushed completion waits until the
       header pipeline has drained past the flush.
     - ``pool``: duplicate of a read's last packet as its pool index is
       reused with the pool full. ``flush``: OPEN with headers in flight at
       every offset.
   * - R4
     - Pool entries 2r and 2r+1 share a window row; a read-modify-write of one
       header loses the other's bit. Windows start random after reset.
     - serious
     - The window bypass compares the row (pool index bits 8:1) and forwards
       the whole 128-bit row. A fresh flip-flop per pool entry, set at
       registration, makes the first header take its half as zero.
     - ``protocol``: two reads sharing window rows with headers interleaved
       two cycles apart. ``pool``: first reads on many entries after a reset
       that left windows and rows dirty.
   * - R5
     - A lost last packet, or a lost reissued response, is never seen as a gap,
       so the read and its pool entry are held for ever.
     - serious
     - A retransmit timer per QP, restarted by every accepted header, asks
       again for the oldest read from its oldest missing packet, and counts
       toward the retry limit.
     - ``retry``: loss of a last packet, of a reissued response, and both
       repeated up to the retry limit.
   * - R6
     - With ``SLICES`` = 3, a registration for QP index 0xC5 either blocks
       ``req_`` or vanishes.
     - moderate
     - It finishes at once with status refused, in its QP's order; a response
       for it is dropped and counted.
     - Unit bench of the top at ``SLICES`` = 3 (``tests/unit/run_ctrl.sh 4 3``):
       READ and responses of an unbuilt slice are refused and counted.
   * - R7
     - Without a write mask, a retirement writing a row from an old copy
       clears an entry that a registration has just written.
     - serious
     - Entry valid bits are flip-flops, so retirement writes no row. A
       registration is a read-modify-write of the row in two odd slots.
     - ``protocol``: registration and retirement on one QP in adjacent slots;
       one-packet reads back to back on one QP.
   * - R8
     - A saturated slice leaves no pair for OPEN or for a retirement's context
       update, so ``req_`` blocks for every QP.
     - serious
     - Context B, which headers never write, takes OPEN and the retry-limit
       close in odd slots; retirement writes no context.
     - ``rates``: one QP of a slice at full rate while OPEN, registrations
       and retirements go on for other QPs of that slice; 1,000 beats per
       1,000 cycles and a latency of 10 cycles were printed.
   * - R9
     - One-beat responses alternating between slices arrive at one header per
       cycle, but the single window macro takes one header every two cycles.
     - serious
     - None in structure. The stated rate is one beat per cycle for packets of
       two beats or more and one header every two cycles for one-beat packets.
     - ``rates``: one-beat packets over several slices, 502 headers per 1,000
       cycles printed.
   * - R10
     - A misaligned host buffer puts a two-beat packet on three host lines.
     - moderate
     - Bursts may span consecutive packets of one read. The throughput target
       is measured with 128-byte-aligned buffers and the misaligned rate is
       recorded.
     - ``rates``: misaligned PMTU-256 run, data checked, 667 beats per 1,000
       cycles printed. Bursts are one packet each for now.
   * - R11
     - An SRAM clock tap that is 40 ps early at SS is only about 21 ps early at
       FF, so every SRAM input would need a hold cell.
     - moderate
     - The early tap is stated at FF (about 45 ps) and carried at SS (about
       85 ps) in every SRAM input's setup budget.
     - Clock-tree stage of run 006 (one slice): taps 36.8 to 52.2 ps early
       at FF and 59.5 to 85.0 ps at SS, hold into 2,483 timed SRAM inputs met
       at FF (worst 17.1 ps), six hold cells on SRAM inputs.
   * - R12
     - A last beat needs 1,024 data bits, a last flag and a byte count, one
       more than a FIFO row holds.
     - minor
     - A 64 x 8 side FIFO of flip-flops beside the macros.
     - ``backpressure``: short last beats of every length through the FIFO
       under a host-write stall.
   * - R13
     - One chain of ring flip-flops cannot match the core chains without
       crossing clocks.
     - minor
     - One short ring chain and 15 balanced core chains.
     - Chain-length report and ``make scan-shift`` on the one-slice netlists
       of run 006 after placement and after the clock tree: 15 chains of 1,720
       or 1,721 flops and one of 88, each shifted end to end.
   * - C1
     - A flushed or retry-limit read completes while accepted payload still
       waits for ``hw_``, and that payload is then written into a reused
       buffer.
     - serious
     - A flush waits for headers past the slice, notes the packets decided so
       far, and finishes the reads only when the host-write side has
       finished that many.
     - ``retry``: accepted data held on ``hw_`` while OPEN flushes the read,
       and the same with the retry limit reached by the timer and by a gap.
   * - C2
     - A READ of 128 packets, split into two registrations, reports done after
       the first half.
     - serious
     - ``req_last`` and ``cq_last``; the completion queue engine posts one
       completion per RDMA READ.
     - ``protocol``: an RDMA READ of 128 packets in two registrations,
       ``cq_last`` checked.
   * - C3
     - WRITE PSNs between two READs of one QP look like a gap and cause a
       reissue of PSNs that no read owns.
     - serious
     - A gap is asked for only within the read that the new packet hits.
     - ``protocol``: READ 100-103, WRITE 104-109, READ 110-113, no reissue.
   * - C4
     - Retirement updates take header slots, so four-packet reads from many
       QPs on one slice run at 800 beats per 1,000 cycles.
     - serious
     - Retirement writes no context (see R8).
     - ``rates``: all traffic on one slice, 1,000 beats per 1,000 cycles
       printed.
   * - C5
     - After a core reset in mid-burst, a receiver still waiting for the old
       burst writes the next packet at the old address.
     - moderate
     - Every host-write beat carries its own line address, and bit 96 of
       ``hw_tuser`` marks a burst's first beat.
     - ``resets``: core resets in mid-traffic cutting a host-write burst,
       with a receiver that is not reset.

Derivative ``rre4``
-------------------

The plan of the hierarchical derivative (four hardened slices in ``rre4``) was
read once against the requirements, the released design and the tools' notes.
Rows D1 to D5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - Four hardened slices of 17,300 cells and 4,844 um2 of macros each need
       more room than the west arm of the flat outline gives, and about 1,400
       slice nets need a channel, since top nets cannot cross a slice below M7.
     - serious
     - The slices may be denser inside than 56%. The four rectangles, their
       halos and the channel are drawn into the L before the outline is fixed,
       and a misfit is reported with the drawing and the smallest outline
       that fits.
     - ``make LEVEL=rre4 drawing``: the L at 56% counted flat, with each
       rule's margin, against the outline as built (run 018).
   * - D2
     - Sign-off judges each level's IR drop from its own pins, so neither
       level sees the sum of the top's drop to a slice and the slice's own.
     - serious
     - Both levels keep the 3% limit. The slice's analysis is fed only where
       the top's M7 stripes cross its M6 straps (``make LEVEL=rre_slice
       check-supply`` holds the feed points to the straps), and a project
       check adds the two drops for each slice.
     - ``make check-ir-sum`` on the first full pass, with a made-up voltage
       file that must fail (run 018).
   * - D3
     - The slice has no scan ports, so its LEF and RTL would disagree once it
       is stitched in its own layout, or its 3,630 flops sit on no chain.
     - serious
     - ``rre_slice`` declares ``scan_en``, ``test_mode``, ``scan_in[1:0]``
       and ``scan_out[1:0]`` with the outputs tied low, ``rre`` ties the
       inputs, and both levels list the ports as inserted at layout.
     - ``rre``'s synthesized netlist is byte-equal to release 1.0's, and its
       rebuilt layout equals the release layout (run 017). The top's 16
       chains hold the eight slice segments (run 018).
   * - D4
     - Slice results run from a slice register across the die to the
       descriptor and window SRAMs, whose clock is tapped about 85 ps early at
       SS, so the far slices could miss by about 100 ps.
     - serious
     - The descriptor and window macros sit at the channel's mouth under the
       notch. A register at the mouth, which would spend the one cycle of
       latency reserve, is kept for a miss that placement shows.
     - ``make LEVEL=rre4 slice-paths``: placed and routed timing at SS of the
       paths from each slice's ``res_`` pins, by slice (run 018).
   * - D5
     - The tree builder ignores a block's pin latency and the released tree
       script taps every block with a clock pin as an SRAM, so slice
       registers would trail the top's by the slice's insertion delay.
     - serious
     - The slices stay out of the SRAM taps. Each slice's clock pin is driven
       from a tree net through a buffer chain chosen so that its registers
       meet the top registers' mean latency at SS, with the insertion delay
       taken from the slice's timing models.
     - The clock-tree stage's report of slice against top registers by
       corner, and ``make flat-timing`` at SS and FF (run 018).

Faults at the ports after release 1.0
-------------------------------------

Cases worked at the ports of ``rre`` at one and four slices, and of ``rre4``,
found the faults E1 to E8 in the engine and E9 and E10 in the layout's supply.
The fixes change the retire unit's plan (retry counts, closes and service
order), so they were read against the plan as a whole. Cases E1 to E6 and E8
are runs of ``faults`` (``+case=N``), which is part of the bench run
``retry,faults``. Each failed on release 1.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A QP over its retry limit waits at the head of a full reissue queue
       for a drain record. Both records wait for done reports of packets that
       ingress holds, since dispatch waits for room in that queue. The engine
       stops for good, with ``rsp_tready`` low.
     - serious
     - A close leaves the queue at once and waits in a per-QP flag. Requests
       of a flagged QP are dropped. The queue then waits on ``retry_ready``
       alone, and the drain records on packets that it lets through.
     - ``faults`` case 1: the reported input with two OPENs holding both
       records, then three QPs closing together with ``retry_ready`` high.
   * - E2
     - A responder answers a reissued READ as a new READ. Its only, first or
       last packet inside the read is classified error, so a lost packet is
       never recovered.
     - serious
     - Error only for first at the read's last offset, middle at its first
       or last, and last at its first.
     - ``faults`` case 2: a gap answered with only, a gap of three and a
       timer request answered first, middle, last; the four opcodes that stay
       errors.
   * - E3
     - Reordering alone (1, 0, 3, 2, ...) spends the retry count, which only
       a read finishing done cleared, and closes the QP.
     - serious
     - The count moves into flip-flops of the retire unit, and every accepted
       packet of the QP clears it, and so does OPEN. Only timer requests count
       and meet the limit, since the protocol model showed that two gaps
       opened at once by reordering still spent a limit of 1 or 2 when every
       request counted (counterexample 10). A gap request follows a newly
       accepted packet, so the requests stay bounded by the packets received.
     - ``faults`` case 3: a 64-packet READ in pairs swapped; the retry test's
       two reads at a limit of 1; the protocol model's reordering runs.
   * - E4
     - The service encoder takes the lowest asking QP. A QP above others that
       keep finishing reads, or whose timers keep expiring, waits without
       bound.
     - serious
     - The encoder takes QPs in turn, round robin from the QP picked last.
     - ``faults`` case 4: twelve expiring QPs each asked within 400 cycles;
       a far QP's completion within 150 cycles of its last host-write beat.
   * - E5
     - A request waiting on ``retry_`` is sent after its read finished done,
       and counts.
     - moderate
     - Each queue entry keeps its read's pool index and dies when the read's
       completing packet is reported or the read retires.
     - ``faults`` case 5, with a second pass that shows the dropped request
       did not count.
   * - E6
     - A request made between a read's done report and its retirement meets
       the count from before, and the QP closes.
     - serious
     - Covered by the fix of E3: the accepted packets clear the count long
       before the done report.
     - ``faults`` case 6 over distances of 1 to 14 cycles.
   * - E7
     - Four-beat one-packet READs over 32 QPs reach about 0.4 beats a cycle,
       and two-beat packets of four-packet READs about 0.67 once the pool
       fills.
     - serious
     - At one READ every four cycles registration takes every odd row slot
       and every other pool write slot, and a walk retired one read every
       four cycles, the next stopping when a registration read replaced the
       slice's copy of the row. A retirement row read now lands in a walk copy
       of its own in the slice and takes an even slot that no header wants, or
       an odd one that the sequencer leaves. The walk judges an entry a cycle,
       and a descriptor is read in a pool read slot that no item takes or in a
       pool write slot that registration leaves, into a retirement queue of
       three, so reads retire one every two cycles.
     - ``smallreads`` (in the run ``latency,smallreads``) and ``twobeat`` (in
       ``rates,twobeat``), each judged over two windows of 4,000 cycles
       12,000 cycles apart: 1,000 beats per 1,000 cycles in all four, against
       476 and 418, and 924 and 666 on the RTL of run 019. ``rates``:
       one-packet READs answered at once register at 250 per 1,000 cycles,
       against 133.
   * - E8
     - A header at offset 0 of its read, which can push no reissue request,
       holds dispatch back like a gap, so one-beat packets out of PSN order
       lose a tenth of the header rate.
     - moderate
     - Such an item counts as unable to push once the pool sees it.
     - ``faults`` case 8: 403 headers in 800 cycles, against 348 before.
   * - E9
     - The block's static drop reads 1.83% on VDD and 1.89% on VSS, over its
       half of the 3% limit, at the 64x28 context macros: each draws about
       4.9 mW with its clock pin, which one M6 strap of each net carried
       sideways to the M7 stripes.
     - serious
     - A macro grid over each context macro (M5 every 1.152 um, three M6
       straps a net) down to the M4 bars.
     - Sign-off's ir check at the block's 1.5% limit (run 019).
   * - E10
     - The M7 stripe pitch, which is the block's supply pin pitch, was worked
       out from each netlist's power, so a netlist change moved every supply
       pin; seven stripes under the notch were filed under an edge among the
       signal pins.
     - moderate
     - The pitch is a flow setting, 31.488 um as released, and the pin list
       files every supply stripe as ``area``.
     - ``make check-handoff``: the abstract check holds every supply pin to
       ``area`` and fails on the released pin list (run 019).
