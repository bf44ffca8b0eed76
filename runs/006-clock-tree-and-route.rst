006: clock tree, routing and GDS at one slice
=============================================

The one-slice netlist of run 005 (commit ``3562767``) was taken from placement
through the clock tree, global and detailed routing, filler cells and the GDS
merge with ``make final`` and eight threads. It is the first run of the project's
clock-tree step and the first that reached a GDS. One pass to the GDS takes about
ten minutes, synthesis included.

Cause and fix
-------------

Five earlier passes on the same netlist reached the GDS. Four of them went
through sign-off's slack and electrical checks, three also through its router
check, and each left a fault of the layout that the next pass removed. The fifth
built a test_mode tree that found only two loads, behind inverters that repair had
put on the net, and was not signed off.

- The SRAM taps were first chosen by the tap net's own latency alone, and came out
  13 ps late to 58 ps early at FF. Each try of a tap is now timed with its buffer
  and wires until one lands within 3 ps of the target.
- ``port_buffers`` failed on ``ring_in_valid`` and ``rsp_tvalid``, which the
  flow's port buffering had passed over, as it had the scan inputs, which have no
  loads until the chains are stitched. After stitching, every input with loads
  other than one buffer gets a BUFx6f of its own, kept from later repairs (18 at
  one slice).
- The router check failed on one M4 spacing between a wire at the lowest pin of
  slice row 1 and the context macro stacked flush beneath it. Stacked macros now
  stand 0.096 um apart.
- The electrical check failed on the slew of test_mode at 29 clock-gate test
  enables (up to 351 ps against 320), on the buffering that repair had given
  that net. test_mode now gets a tree of its own like scan_en, and, since its
  leaves lie far apart, each buffer above them drives four, not twelve: at twelve,
  eight pins of the upper nets still broke the limit (up to 386 ps).

The timing of the passes moved from run to run with the placement: sign-off's
setup WNS was -28, -7.5, -15, -33 and, here, -26 ps, always on the RTL families of
run 005. Its worst hold slack stayed between +0.1 and +8.9 ps.

Clock tree
----------

The tree uses BUFx4 to BUFx12f (LVT) under a 30 ps skew limit, as the floorplan
note (section Clock tree) sets out. The tree builder reported a core_clk tree of
4,313 buffers and 52 mm of wire, latency 314 to 334 ps and a skew of 20 ps at SS
by its own estimate. The timer put the registers 71 ps apart over all edges and
derates, which counts the clock gates' own delay.

============================ ================== ==================
latency at the registers     SS                 FF
============================ ================== ==================
core_clk, 25,812 registers   319.7 to 379.4 ps, 188.5 to 226.8 ps,
                             mean 339.9         mean 203.9
ring_clk, 90 registers       165.0 to 170.6 ps, 100.0 to 105.7 ps,
                             mean 167.0         mean 103.0
============================ ================== ==================

These are the midpoints of early and late arrival at every register's clock pin
after the tree's repair, with placement wires; SRAM clock pins and clock gates are
left out. The flow's skew report, which counts gates and SRAMs, gave 181 ps of
setup skew at SS and 112 ps at FF for core_clk. The spread at the registers (60 ps
at SS) is larger than in the earlier passes (27 to 45 ps).

SRAM taps (design review R11)
-----------------------------

Each SRAM hangs on its own BUFx4 fed from the register tree. Early-ness is the
mean latency of the registers that drive the SRAM's inputs less the SRAM's own
clock latency, after repair and legalization:

=========================== ========= ========== ========== ==========
SRAM                        registers early, FF  early, SS  tap level
=========================== ========= ========== ========== ==========
slice row 0                 247       40.6       72.2       3
slice row 1                 241       40.1       72.3       3
slice row 2                 235       52.5       90.9       2
slice context A             34        44.8       76.8       3
slice context B             42        38.5       77.3       3
FIFO bank 0                 269       27.2       60.2       3
FIFO bank 1                 269       47.7       91.3       3
FIFO bank 2                 269       52.3       83.4       3
FIFO bank 3                 269       42.3       86.1       3
descriptors 0               262       45.8       72.6       3
descriptors 1               262       52.3       85.3       3
windows                     139       47.8       81.3       3
=========================== ========= ========== ========== ==========

Times are in ps. The taps came out 27.2 to 52.5 ps early at FF (mean 44.3) and
60.2 to 91.3 ps at SS (mean 79.1). Each tap lands within 3 ps of its target when it
is chosen; repair and legalization move the registers' latency afterwards, by up
to about 18 ps here (FIFO bank 0). Four SRAMs are tapped more than 85 ps early at
SS, so their input paths have up to 6.3 ps less setup budget than the plan gives
them.

Hold into the SRAMs at FF, from ``4_clock_tree.rpt`` after the tree's repair:

::

   hold into 2590 SRAM inputs at FF: 2483 timed, 0 failing, worst slack 16.9 ps
   hold cells by the pin they serve: 23 SRAM inputs, 1306 scan inputs, 4623 others

The 107 inputs that are not timed are tied low. The step inserted 5,952 hold cells,
and global routing 3,225 more; the final layout has 9,172, of which 73 end on SRAM
inputs, 2,520 on scan inputs, 5,456 on D pins and 1,123 on other gate inputs. They
count toward the placed instances. In the earlier passes the final count lay
between 6,326 and 10,107; the two that were sorted by pin had 2 and 0 on SRAM
inputs.

Setup and hold
--------------

================================ ============= ============ =================
stage                            setup WNS     setup TNS    hold
================================ ============= ============ =================
placement (run 005), ideal       -210 ps       -65.1 ns     not timed
clock tree, after repair         -54.5 ps      -12.6 ns     met
global route, after repair       -28.9 ps      -4.4 ns      met
final, flow's report             -24.1 ps      -2.2 ns      met
sign-off, func, SS               -25.7 ps      -3.0 ns      +7.5 ps worst
================================ ============= ============ =================

The flow's figures are its own, at SS and FF together. Sign-off's setup miss is on
267 of 57,777 endpoints, all led by ``ack_ready`` and ``cq_ready`` into
``u_retire.pending``, the worst RTL family of run 005.

Routing
-------

================================ ====================================================
figure                           value
================================ ====================================================
global route                     27.6% of tracks; 288 tracks on 288 gcell edges over
                                 the adjusted capacity after repair (M6 most), all
                                 with free tracks
detailed route wire              1,038,709 um, M2 to M7; 1,183,175 vias
router markers                   951, of which 946 at the notch pins (two a pin,
                                 DRT-9950)
antenna                          0 (the kit has no antenna rules)
final cells                      109,403 and 12 macros, 6,910 taps, 132,604 fillers
                                 and decaps; design area 36,877 um2
GDS                              17.9 million records; 547,828 V2 shapes read flat
================================ ====================================================

Global routing was judged clean enough for the detailed route. Its overflow is
against the router's 25% layer adjustment, and the tightest spot (108% of what the
detailed router can fill) lies at the west edge of FIFO bank 1, in the FIFO's
channel. The notch markers are the router's own reading of the notch beside each
pin on its edges. Sign-off's router check, which runs OpenROAD's checker, does not
report them.

Checks
------

- ``make check-gds``: no shape on layers 75, 80, 85, 90 or 95; the kept bad case
  failed with its V7 and M8 boxes, as it must.
- ``make check-floorplan`` on this run's placement passed, and its self-test failed
  the damaged copy on keepout, pins, macros and chains.
- ``make scan-shift`` on the final netlist passed all 16 chains, and the three
  damaged copies failed.
- ``signoff run --only slack,electrical,routing`` with a copy of
  ``signoff/rre.toml`` whose ``[files]`` name this run's DEF, GDS and netlist and
  whose ``[platform]`` lists the seven-layer LEFs and cell GDS: electrical PASS (13
  of 13), routing PASS, slack FAIL (setup, func, SS, above; hold met).
- With the kit's nine-layer LEF, sign-off could not read the final DEF: its clock
  non-default rule names no M8 or M9, and OpenROAD stopped (ODB-0421). The copy
  used here therefore lists the derived LEFs and cell GDS under ``[platform]``, as
  ``signoff/rre.toml`` does from commit ``6c9cbb8`` on.

Not checked: IR drop, power, the DRC and LVS decks, sign-off's clock checks (clock
slew, port-register skew), gate-level simulation and equivalence of the routed
netlist. Every figure on a path that touches an SRAM rests on the typical-only
views and is an estimate.
