Floorplan
=========

The engine is one flat block, an L: a 3:2 rectangle whose northeast corner, 0.35
of the width by 0.40 of the height, is left to the send scheduler. Its 27 SRAM
macros stand along the west, south and east edges with their pins towards the
logic, the response and host-write streams enter and leave on the west and south
edges, and the send side's ports sit on the two inner edges of the notch. The
figures below are those of the netlist of the first placement run, and
``flow/floorplan.tcl`` and ``flow/macros.tcl`` work them out again from each new
netlist.

Outline
-------

The outline is sized from synthesis at a starting utilization of 56%: cells and
macros over the L.

======================================= ===============
item                                    value
======================================= ===============
synthesized cells (171k instances)      27,892 um2
27 macros (LEF outlines)                32,590 um2
L at 56%                                108,004 um2
height H (L = 0.86 W H, W = 1.5 H)      289.35 um
core, in whole rows and sites           434.160 x 289.440 um
notch on the core                       151.956 x 115.830 um
core L                                  108,062 um2, 55.97%
die (core plus 0.54 um on each side)    435.240 x 290.520 um
notch on the die                        151.956 x 115.830 um
======================================= ===============

H is rounded to whole rows of 0.27 um and W to whole sites of 0.054 um, and the
notch to the same grid. The 0.54 um margin keeps the edge rails inside the die.
The notch has the same size on the die and on the core, offset by the margin.

The die is drawn as a polygon of six corners (``initialize_floorplan -die_area``
with a list of corners, which the router and OpenROAD both accept). The router
makes rows only inside the L, closes the notch to cells with a placement blockage
and writes the outline as a six-point DIEAREA in DEF, which OpenROAD reads back.
The database keeps only the core's bounding box, so the scripts read the notch
from the die polygon.

Regions
-------

================ =============================== =====================================
region           place                           contents
================ =============================== =====================================
ingress          west strip, lower two thirds    input register, skid buffer, dispatch
payload FIFO     southwest, above a south strip  4 x 64x256, one shared channel
rotator, egress  south, west of centre           rotator, host-write registers
slices           west arm, flush with the north  4 tiles of 3 x 64x256 and 2 x 64x28
pool             southeast, under the notch      2 x 256x256 facing, 256x128 beside
retire           inner corner and under notch    lists, timers, queues
CSR              northwest                       ring node and registers
================ =============================== =====================================

Only the macros are placed by hand. The cells go where timing-driven placement
takes them, and in the first run ingress, rotator, pool and retire settled in
their regions. The CSR unit went to the middle of the die, drawn by the counters of
every unit. Its paths run at 100 MHz.

Macros
------

Every fakeram has all its signal pins on one edge, on M4: the west edge in R0 and
the east edge in MY. No other orientation is used, and each macro faces the rows
where its read registers sit. The macros block M1 to M4 only, so M5 to M7 run
over them.

- Payload FIFO: two pairs of 64x256, one pair in each of two rows, the west macro
  of each pair in MY and the east one in R0, so that all four face one channel.
- Slices: one tile a slice, stacked from the north edge down: the three row
  macros over the two context macros, all turned alike and with the contexts
  flush with the pin side. Tiles of slices 0 and 2 face east and tiles of slices 1
  and 3 face west, so that slices 0 and 1 share a channel, as do 2 and 3, and
  tiles 1 and 2 stand back to back. The pocket behind each pair of context macros
  is closed to cells by a blockage, and its rows are cut before the taps go in.
- Pool: the two descriptor macros face one channel at the east edge (MY and R0),
  and the window macro stands back to back with the western one, facing west to
  the logic between the pool and the rotator.

Macros lie on the site grid in x. In y they lie on a multiple of the M4 pitch
(0.048 um), which puts every fakeram pin on an M4 track.

Channels and strips are derived as follows.

- Channel, 31.104 um. A 64x256 puts its 256 read bits on consecutive M4 tracks,
  12.3 um of edge, or 45.5 rows. Each bit goes into a scan flop (1.35 um wide), so
  each row beside that band takes six flops, 13.5 um at the placement density of
  0.60. A channel holds two such bands, one from each side, plus a 2 um halo on
  each, and is never under 14 um of rows, below which a row beside a macro gets no
  tap. The result is rounded up to four sites.
- West strip, 16.200 um. The response inputs' two register ranks, 2,380 flops,
  spread over the lower two thirds of the west edge (714 rows) need four flops a
  row, 9.0 um at the placement density; the 14 um tap floor binds.
- FIFO row gap, 10.944 um. A whole beat, 1,152 bits with the byte enables, crosses
  each FIFO column, written from the west or read towards the east. Over two
  macros only M6 runs east and west, about 954 tracks at the router's 75% and less
  the straps, so 198 tracks must pass between the rows. Open rows give about 36
  east-west tracks per micron (half of M2, M4, M6), and the gap is doubled for the
  wiring of its own cells.
- South strip, 17.856 um. The host-write pins run from the west end of the south
  edge to its middle, and 573 of them lie under the FIFO. Their wires come from
  the rotator in the east and need 15.8 um of open rows; their two register ranks
  need less. The strip adds the halo.

Between the FIFO and the slice tiles 14.6 um remain. That gap runs the full width
of the arm, so its rows get taps.

================================================ ======= ====== ======= =======
macro                                            view    orient x (um)  y (um)
================================================ ======= ====== ======= =======
``u_payload.gen_bank[0]``                        64x256  MY     16.740  18.432
``u_payload.gen_bank[1]``                        64x256  R0     81.054  18.432
``u_payload.gen_bank[2]``                        64x256  MY     16.740  76.176
``u_payload.gen_bank[3]``                        64x256  R0     81.054  76.176
``gen_slice[0]`` contexts A, B                   64x28   MY     35.316  137.568
``gen_slice[0]`` rows 0 to 2                     64x256  MY     16.740  149.568
``gen_slice[1]`` contexts A, B                   64x28   R0     81.054  137.568
``gen_slice[1]`` rows 0 to 2                     64x256  R0     81.054  149.568
``gen_slice[2]`` contexts A, B                   64x28   MY     132.948 137.568
``gen_slice[2]`` rows 0 to 2                     64x256  MY     114.318 149.568
``gen_slice[3]`` contexts A, B                   64x28   R0     178.686 137.568
``gen_slice[3]`` rows 0 to 2                     64x256  R0     178.686 149.568
``u_pool.u_window``                              256x128 R0     320.328 0.576
``u_pool.gen_desc[0]``                           256x256 MY     337.068 0.576
``u_pool.gen_desc[1]``                           256x256 R0     401.436 0.576
================================================ ======= ====== ======= =======

Positions are lower-left corners on the die. Stacked macros follow at 6.0 um (a
context) and 46.8 um (a row) steps.

Pins
----

Pins are placed by interface, one bus after another in bit order, with each data
byte beside its byte enable on the two streams and each scan input beside its
output. A pin sits on a track of its layer, at least two tracks from the next pin
on that layer, and clear of the power straps on that layer. On the west edges the
pins alternate between M4 and M6.

========== ============ ======= =============================== ===== ======
interface  edge         layers  stretch                         pins  places
========== ============ ======= =============================== ===== ======
``rsp_``   west         M4, M6  2 um to 2/3 H, but the middle   1,190 3,384
clock      west         M4, M6  middle (core_clk, core_rst_n)   2     21
scan, test west         M4, M6  0.70 H to 0.84 H                34    740
``ring_``  west         M4, M6  0.88 H to the north end         22    598
``hw_``    south        M5      2 um to the middle              1,252 2,057
``cq_``    south        M5      0.58 W to 0.70 W                69    504
``req_``   notch, south M5      west 62% of the edge            270   888
``retry_`` notch, south M5      east part of the edge           169   477
``ack_``   notch, west  M4, M6  middle 40% of the edge          34    817
========== ============ ======= =============================== ===== ======

That is 1,248 pins on the west edge, 1,321 on the south edge, 439 on the notch's
south edge and 34 on its west edge, 3,042 in all. Places count free tracks at the
two-track spacing; every interface has at least 1.6 times its pins.

Rows, taps and placement
------------------------

Taps go every 25 um in each row, staggered between rows, against the kit's rule
of a tap within 30 um of every cell along both wells. In the first placement no
point of a row lay more than 12.5 um from a tap along either well. The tap cell
also closes each row end. Rows stop 1.08 um from a macro, and row pieces shorter than 14 um
are dropped, since they could not hold a tap.

The placement density is 0.60. After the scan swap, the port buffers and the scan
enable tree, the cells cover 33,597 um2, 45% of the 75,470 um2 of rows outside the
macros. At 0.60 each bin keeps two fifths for timing repair and the clock tree,
while cells can still gather in the channels beside their macros.

Scan chains
-----------

After the floorplan every flop but those of the two reset synchronizers becomes
its scan twin (SDFH, with D, CLK and QN as before). After global placement the
flops are stitched in 16 chains by location, along a Hilbert curve over the core
whose ends lie on the west edge. Chain 15 holds the ring_clk flops, and chains 0
to 14 share the core_clk flops, equal to one flop. A flop that takes its data
from the other clock never ends a chain, and a synchronizer's second stage follows
its first. The SDFH has only an inverted output, so each chain inverts once a
flop. A chain of odd length ends in an inverter, so that every scan output repeats
its scan input, and the flow writes each chain's order and polarity to
``scan_chains.txt`` and ``scan_chains.rpt``. scan_en reaches the SE pins through a
tree of its own, 24 pins to a leaf buffer and 12 buffers to each buffer above.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed DEF and the flow settings to this
note: utilization at the floorplan, the outline, nothing in the notch, every
interface on its edge and layers, every macro turned R0 or MY with open rows and
its read registers in front, the 16 chains traced pin to pin, and no shape above
M7. ``scripts/check_floorplan_selftest.tcl`` damages a copy of the layout as
``tests/cases/floorplan_damage.tcl`` describes and requires the check to fail it.
