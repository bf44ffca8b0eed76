006: clock tree, routing and GDS at one slice
=============================================

The one-slice netlist of run 005 (commit ``3562767``) was taken on from placement
through the clock tree, global and detailed routing, filler cells and the GDS
merge with ``make final`` and eight threads. It is the first run of the project's
clock-tree step and the first that reached a GDS.

Cause and fix
-------------

A first pass of this run, on the same netlist, reached the GDS and sign-off's
timing checks, which failed ``port_buffers``: ``ring_in_valid`` and
``rsp_tvalid`` met logic with no buffer. The flow's port buffering had passed over
both, and over the scan inputs, which have no loads until the chains are
stitched. After stitching, every input with loads other than one buffer now gets
a BUFx6f of its own, kept from later repairs (18 at one slice). The figures below
are those of the second pass. Its setup miss at sign-off is smaller than the first
pass's (-28 ps on ``cq_ready`` into the retire unit's ``pending`` bits), with
nothing changed on that path.

The SRAM taps were first chosen by the tap net's own latency alone, and came out
13 ps late to 58 ps early at FF. Each try of a tap is now timed with its buffer
and wires, and the search widens until one lands within 3 ps of the target.

Clock tree
----------

The tree uses BUFx4 to BUFx12f (LVT) under a 30 ps skew limit, as the floorplan
note (section Clock tree) sets out. The tree builder reported a core_clk tree of
4,973 buffers and 52 mm of wire, latency 288 to 304 ps and a skew of 16 ps at SS
by its own estimate; the timer put the registers 64 ps apart over all edges and
derates, which counts the clock gates' own delay.

============================ ================== ==================
latency at the registers     SS                 FF
============================ ================== ==================
core_clk, 25,812 registers   292.0 to 318.9 ps, 176.3 to 201.0 ps,
                             mean 300.3         mean 184.9
ring_clk, 90 registers       173.8 to 177.6 ps, 106.6 to 112.8 ps,
                             mean 175.5         mean 109.3
============================ ================== ==================

These are the midpoints of early and late arrival at every register's clock pin
after repair, with placement wires; the SRAM clock pins and clock gates are left
out. The flow's skew report, which counts the gates and SRAMs, gave 171 ps of
setup skew at SS and 106 ps at FF for core_clk.

SRAM taps (design review R11)
-----------------------------

Each SRAM hangs on its own BUFx4 fed from the register tree. Early-ness is the
mean latency of the registers that drive the SRAM's inputs less the SRAM's own
clock latency, after repair:

=========================== ========= ========== ========== ==========
SRAM                        registers early, FF  early, SS  tap net
=========================== ========= ========== ========== ==========
slice row 0                 245       52.2       85.0       level 2
slice row 1                 239       36.8       59.5       level 3
slice row 2                 233       47.0       77.8       level 2
slice context A             33        42.1       65.6       level 3
slice context B             42        44.0       73.5       level 3
FIFO bank 0                 268       43.2       75.8       level 2
FIFO bank 1                 268       45.5       77.9       level 2
FIFO bank 2                 268       44.1       77.7       level 3
FIFO bank 3                 268       47.1       74.5       level 3
descriptors 0               260       40.6       70.0       level 2
descriptors 1               261       39.3       68.5       level 2
windows                     140       49.2       82.6       level 2
=========================== ========= ========== ========== ==========

Times are in ps. The taps came out 36.8 to 52.2 ps early at FF (mean 44.3) and
59.5 to 85.0 ps at SS (mean 74.0), inside the 85 ps that the plan gives every SRAM
input path at SS.

Hold into the SRAMs at FF, from ``4_clock_tree.rpt`` after the tree's repair:

::

   hold into 2590 SRAM inputs at FF: 2483 timed, 0 failing, worst slack 17.1 ps
   hold cells by the pin they serve: 6 SRAM inputs, 1336 scan inputs, 2448 others

The 107 inputs that are not timed are tied low. Six hold cells
serve SRAM inputs. The hold cells of the whole run are 3,790 after the tree and
2,541 more after global routing, 6,326 in the final layout. Of those after the
tree, 1,336 end on scan inputs, whose links were stitched before the tree and so
join registers on different branches of it. They count toward the placed
instances.

Setup and hold
--------------

================================ ============= ============ =================
stage                            setup WNS     setup TNS    hold
================================ ============= ============ =================
placement (run 005), ideal       -197 ps       -74.2 ns     not timed
clock tree, after repair         -86.2 ps      -23.7 ns     met, +2.2 ps
global route, after repair       -32.8 ps      -6.7 ns      met
final, flow's report             -16.1 ps      -0.52 ns     met
sign-off, func, SS               -7.5 ps       -0.088 ns    +2.4 ps worst
================================ ============= ============ =================

The flow's figures are its own, at SS and FF together. Sign-off's setup miss is on
46 of 57,777 endpoints, led by ``u_pool.s2_window[122]`` into
``u_pool.seed_count[5]`` and ``cq_ready`` into ``u_retire.pending``: both RTL
families of run 005. Sign-off's hold figure is its worst hold slack over the
modes and corners that it ran.

Routing
-------

================================ ====================================================
figure                           value
================================ ====================================================
global route                     27.8% of tracks; 306 tracks on 305 gcell edges over
                                 the adjusted capacity (M6 275, M4 37), all with free
                                 tracks
detailed route wire              1,039,077 um, M2 to M7; 1,166,101 vias
router markers                   952, of which 946 at the notch pins (two a pin,
                                 DRT-9950) and 6 among cells
antenna                          0 (the kit has no antenna rules)
final cells                      106,739 and 12 macros, 6,910 taps, 134,625 fillers
                                 and decaps; design area 36,611 um2
GDS                              6_final.gds, 17.7 million records, vias present
                                 (544,320 shapes on V2 read flat)
================================ ====================================================

The global route was judged clean enough for the detailed route: its overflow is
against the router's 25% layer adjustment, the tightest spot (108% of what the
detailed router can fill) lies at the west edge of FIFO bank 1, in the FIFO's
channel, and the detailed route ended after eight rounds with no shorts among the
routed nets. The notch markers are the
router's own reading of the notch as an obstruction beside each pin on its edges.

Checks
------

- ``make check-gds``: the final GDS has layers up to 70 (M7) and marker layers 88,
  97, 98, 100 and 235, and no shape on 75, 80, 85, 90 or 95. The kept bad case
  failed with V7 and M8 shapes, as it must.
- ``signoff run --only slack,electrical,routing`` with a copy of
  ``signoff/rre.toml`` whose ``[files]`` name this run's DEF and GDS and whose
  ``[platform]`` lists the seven-layer LEFs: electrical PASS (13 of 13), slack
  FAIL (setup, func, SS, above), routing RESULT_PENDING.
- The committed ``signoff/rre.toml`` cannot read the final DEF as it stands: with
  the kit's nine-layer LEF the DEF's clock non-default rule has no M8 and M9 and
  OpenROAD stops (ODB-0421). It needs a ``[platform]`` section with the derived
  LEFs.

Not checked: IR drop, power, DRC and LVS decks, the clock checks of sign-off
(slew and port-register skew), gate-level simulation and equivalence of the
routed netlist. Every figure on a path that touches an SRAM rests on the
typical-only views and is an estimate.
