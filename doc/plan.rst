Krosnova-RRE implementation plan
================================

Krosnova-RRE is the requester read-response engine of one port of our 800 Gb/s
InfiniBand host channel adapter, with selective retry. It takes RDMA READ
responses from the receive transport parser on a 1,024-bit stream, matches each
to the read that the send side registered, writes the payload to host memory at
its offset, retires finished reads in order and asks again for missing packets.
The adapter carries two of them, one per port.

The block is one flat level, ``rre``, on ASAP7 without M8 and M9, clocked at
1.4 GHz. Its ports and behaviour are in the interface specification, its units
and pipeline in the microarchitecture note, the outline in the floorplan note
and the grid in the power-grid note. This page gives the targets and the
budgets that tie them together.

Targets
-------

================================== ==============================================
item                               target
================================== ==============================================
core clock ``core_clk``            1.4 GHz (714 ps) at SS, 0.63 V, 100 C, 5% OCV;
                                   hold also at FF; uncertainty 21 ps setup,
                                   8 ps hold
ring clock ``ring_clk``            100 MHz, asynchronous; uncertainty 300 ps setup,
                                   10 ps hold
modes                              ``func``; ``shift`` at 100 MHz, full scan,
                                   16 chains
input delay                        ``rsp_`` 285 ps, ``req_`` 320 ps, ring 4 ns
output delay                       ``hw_`` 357 ps; ``retry_``, ``ack_``, ``cq_``
                                   320 ps; ring 4 ns
header to first host-write beat    at most 11 cycles without contention
throughput                         one beat per cycle (1.43 Tb/s) for packets of
                                   two beats or more
threshold voltage                  SLVT at most 28% of instances, LVT free
starting utilization               56%, which fixes the outline at RTL freeze
layers                             M1 to M7, no shape on V7 or above
static IR drop                     3% per rail
size                               about 84,000 placed instances, 27 SRAM macros
================================== ==============================================

The sizing parameter ``SLICES`` (1 to 4) sets the number of match slices of 64
QPs. Four are planned; the first synthesis at four gives the count from which
``SLICES`` is set to come nearest 84,000 placed instances.

Memories
--------

All 27 macros are single-port ASAP7 fakeram views with typical timing only.

======================== ===== ====== =================================================
view                     count um2    use
======================== ===== ====== =================================================
fakeram7_64x28           8     88     context A and B, two per slice
fakeram7_64x256          12    1,556  read-entry rows, three per slice
fakeram7_64x256          4     1,556  payload FIFO
fakeram7_256x256         2     2,793  descriptors, banked by pool index bit 8
fakeram_256x128          1     1,404  windows, two reads a row
======================== ===== ====== =================================================

Together they cover 32,590 um2. The kit ships no model of the 64x28 and 64x256
views and a model of the others that ORs a write into the old word, so the
project keeps its own four behavioural models, used by the testbench and named
to sign-off.

Clocks and resets
-----------------

``core_clk`` clocks all but the ring node, which runs on ``ring_clk``. The only
crossings are the request and acknowledge of the register unit's four-phase
handshake, each through a two-flip-flop synchronizer, with address, data and
write flag held stable while the request is high and read data held while the
acknowledge is high. The constraints bound those paths and the reset inputs by
``set_max_delay -ignore_clock_latency`` of one core period and remove their
hold checks, since both ends are asynchronous.

Each reset is asserted asynchronously and released through a synchronizer.
The synchronizer's output also forces every valid and ready output of its
domain low from the moment of assertion, so that no port completes a transfer
on the first edge of a reset. The minimum length, 40 ns, is four ``ring_clk``
periods, which lets each side's synchronizers see the other side's handshake
fall. Registers use synchronous reset, since ASAP7 has no scan flip-flop with
an asynchronous one; only the reset synchronizers keep asynchronous clears and
stay out of the scan chains.

The SRAM clock pins hang on the register tree, tapped about 45 ps at FF ahead
of the registers that drive them, so that most of their 50 ps hold is met by
the tree. The same tap is about 85 ps early at SS, which every SRAM input path
carries in its setup budget. The floorplan note (section Clock tree) gives the
tree's settings and how each tap is chosen. In the routed runs at one slice the
taps came out 25 to 53 ps early at FF and 36 to 91 ps at SS, after repair had
moved the registers' latency. The budget below keeps 85 ps, and the few SRAMs
tapped earlier carry up to 6 ps more on their input paths.

Timing budgets
--------------

At SS the cycle is 714 ps, less 21 ps of uncertainty. The fakeram read is
218 ps in its typical view, 240 ps with the 10% derate for a typical-only
view, so every SRAM output goes straight into a register, and an SRAM input
path has about 714 - 21 - 85 - 50 = 558 ps before the early clock.

========================== ============ ============= ================================
port group                 outside (ps) inside (ps)   consequence
========================== ============ ============= ================================
``rsp_`` inputs            285          408           straight into the input register
``req_`` inputs            320          373           straight into a register
``hw_`` outputs            357          336           from the output register
``retry_``, ``ack_``,      320          373           from a register
``cq_`` outputs
ring ports (10 ns)         4,000        5,700         not critical
========================== ============ ============= ================================

Every ready input goes straight into a register and every valid and ready
output leaves one, so that no port fans out into a wide bus. Port registers
must sit within about 100 um of their pins.

Technology
----------

A script derives the seven-layer technology at build time from the installed
kit: the technology LEF, the RC tables, the layer map and the router's layer
list, each without M8, M9, V7 and V8, so the kit's DRC and LVS decks still
apply. Signals and the grid share M1 to M7. LVT is the base flavour, SLVT is
allowed on up to 28% of instances and RVT may serve where timing is loose.

Scan
----

Full scan with 16 chains, stitched by location after the first global
placement. One chain holds the ring node's flip-flops and is shorter, and the
other 15 share the core's flip-flops evenly. No chain crosses between the two
clocks, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage. ASAP7's scan flip-flop has only an inverted output, so the chains
invert from cell to cell, which the shift simulation takes into account. The
scan ports are declared in the RTL, with ``scan_out`` driven low until the
chains are stitched.

We check the chains with a shift simulation of the latest placed or final
netlist (``make scan-shift``). It runs the kit's RVT cell models, which also
serve the LVT and SLVT cells, without timing and from an unknown state, with
``scan_en`` and ``test_mode`` at 1, both resets held inactive and both clocks
at 100 MHz. Each chain shifts its own stretch of a maximal-length sequence of
degree 17. Every scan output is compared with its input one chain length
earlier, and every scan cell is read 18 times once the chains are full, then
18 times more while each clock runs alone. A chain with a cell left out, out
of its recorded place or on the other clock therefore fails. The expected
polarity comes from the netlist, since each scan cell inverts, as does every
inverter on a link or at a scan output. Three damaged copies of the netlist
must fail the same run: a cell left out of chain 7, two cells of chain 7
swapped, and a chain 15 cell moved to ``core_clk``. Shift timing, capture and
the reset bypass are outside this check.
