Power grid
==========

The block has one supply, VDD, and its ground, VSS, on a grid from M1 to M7. The
M7 stripes are the block's supply pins: the parent feeds them along their whole
length, and nothing of the grid lies above M7. The grid is built by
``flow/pdn.tcl``, which also prints the drop estimate below from the netlist it is
given.

Structure
---------

======= ========= ============ ============ ==================================
layer   direction width (um)   pitch (um)   role
======= ========= ============ ============ ==================================
M1, M2  east-west 0.018        0.54         rails along the cell rows
M5      north     0.120        5.4          straps, joined to the M2 rails by
                                            stacked vias
M6      east-west 0.288        5.4          straps
M7      north     0.544        34.816       stripes, the block's supply pins
======= ========= ============ ============ ==================================

Pitches are those of one net; VDD and VSS alternate, half a pitch apart. M5 and M6
keep the platform's own 5.4 um pitch, under which its designs route, and cost 6%
of the M5 tracks and 13% of the M6 tracks. The M7 pitch is derived below.

The fakeram supply pins are M4 bars across each macro. The macros block only M1 to
M4, so the core's M5 straps run over them and a macro grid adds the M4 to M5 vias.
The M6 to M7 vias take a cut pitch of 0.34 um by 0.08 um, because the stock arrays
put V6 cuts 34 nm apart against the kit's 45 nm.

Drop budget
-----------

The specification limits the static drop to 3% of the supply on each rail. We
size the grid for 2% of the 0.7 V typical supply, 14 mV, so that a third of the
limit is kept for the estimates that follow.

The current density is the larger of two figures:

- the macros, at the specification's figures (6 mW for a 256x256, 3 mW for a
  64x256 or 256x128, 1 mW for a 64x28): 38.0 mW over 18,059 um2 at one slice,
  2.1 mW per 1,000 um2;
- the logic, packed at the placement density of 0.60: the power of the
  synthesized cells at the fast corner with 0.2 toggles per cycle on every data
  net, and half again for the clock tree and the wires that do not exist yet,
  158.3 mW at one slice, 6.0 mW per 1,000 um2 at the placement density.

The logic figure binds, at 8.58 uA/um2. Each level of the grid carries the current
of the area that it collects to the next level up, and the worst point lies
halfway between two feeds:

========================= ============================================ =========
part                      drop                                         mV
========================= ============================================ =========
M1 and M2 rails           J x 0.54 x R_rail x p5^2 / 8                 0.47
M5 straps                 J x p5 x R_M5 x p6^2 / 8                     0.65
V1 to V4 stacks           J x 0.54 x p5 x (3 x 17.2 + 11.8) ohm        1.59
V5 arrays (8 cuts)        J x p5 x p6 x 11.8 ohm / 8                   0.37
M6 straps                 J x p6 x R_M6 x p7^2 / 8                     9.26
V6 arrays (8 cuts)        J x p6 x p7 x 8.2 ohm / 8                    1.65
total                                                                  13.99
========================= ============================================ =========

J is the current density, p5, p6 and p7 the pitches of M5, M6 and M7, and R the
resistance of one strap or rail per micron. The M6 run grows with the square of
the M7 pitch and binds it: the pitch that meets 14 mV goes down to 34.816 um, a
multiple of two M7 tracks. The figures are those of the one-slice netlist of run
005; at four slices the same estimate gave 35.072 um.

Sheet resistances are the platform's layer RC at minimum width:

===== ============ =====
layer ohm/square   cut
===== ============ =====
M1    1.27         V1 to V3: 17.2 ohm
M2    0.83         V4, V5: 11.8 ohm
M5    0.46         V6: 8.2 ohm
M6    0.38
M7    0.40
===== ============ =====

Cross-check on the placed layout
--------------------------------

The router's own drop analysis ran on the first placement (four slices) at the
fast corner (0.77 V), with 0.2 toggles per cycle, the fakeram views' own power
(3.9 mW for every macro whatever its size) and its sources on the M7 stripes
(source type FULL; the default bump model gave the same figures). It has not been
repeated at one slice:

============================== ============== ==============
point                          VDD drop       VSS rise
============================== ============== ==============
average over the cells         4.9 mV         4.7 mV
worst standard cell            17.2 mV        not read
worst macro pin (a 64x28)      39.2 mV (5.1%) 33.4 mV (4.3%)
============================== ============== ==============

The cells stay near the estimate above. The context macros are the weak point:
a 64x28 is 14.6 um by 6.0 um, two or three M5 straps of each net cross it, and
its view draws four times the specification's 1 mW through them. At 1 mW the
macro's share of the drop falls to about a quarter, near 20 mV in all, which is
under the limit with little to spare. A macro grid of its own with M5 straps at
1.08 um was tried and made it worse (45 mV), because pdngen placed no M4 to M5 vias
at the macro's edge, so it was dropped.

What is estimated
-----------------

- The logic power is an upper estimate from the netlist before placement. The
  sign-off power run on the routed layout, with the testbench's workload at the
  typical corner, replaces it.
- The fakeram macros have typical views only, and their power is the
  specification's figure, not the views' own (106 mW in their Liberty).
- The sum of the parts assumes that the worst points of every level coincide, and
  that the whole area draws at the peak density. Both make the figure high.
- The cut counts of the via arrays are assumed, and sign-off takes the kit's
  resistances, which may differ from the platform's layer RC.
- The cross-check above is the router's analysis of a placed, unrouted layout
  with an assumed activity. Sign-off's IR check needs the routed layout and has
  not been run.
