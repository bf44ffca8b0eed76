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
M5      north     0.120        2.7          straps, joined to the M2 rails by
                                            stacked vias
M6      east-west 0.288        5.4          straps
M7      north     0.544        31.232       stripes, the block's supply pins
======= ========= ============ ============ ==================================

Pitches are those of one net; VDD and VSS alternate, half a pitch apart. M6 keeps
the platform's own 5.4 um pitch and costs 13% of the M6 tracks. M5 runs at half
that pitch, 12% of its tracks, because the 64x28 context macros are only 14.6 um
wide: at 5.4 um two or three straps of each net crossed their M4 supply bars, and
the macros dropped 29 mV in run 010. The first VDD stripe on M7 lies three
quarters of a pitch from the west edge, so a further VDD stripe stands on the
west edge itself; without it the cells along that edge dropped 20 mV. A stripe of
each net also stands over each context macro that has none of that net within
4 um, since a macro draws its 1 mW through the few straps over its 14.6 um. The M7
pitch is derived below.

The fakeram supply pins are M4 bars across each macro. The macros block only M1 to
M4, so the core's M5 straps run over them and a macro grid adds the M4 to M5 vias.
The M6 to M7 vias take a cut pitch of 0.34 um by 0.08 um, because the stock arrays
put V6 cuts 34 nm apart against the kit's 45 nm.

Drop budget
-----------

The specification limits the static drop to 3% of the supply on each rail. We
size the grid for 1.5% of the 0.7 V typical supply, 10.5 mV, half the limit. The
estimate below spreads the current evenly, and the sign-off run of run 010 read
twice its figure at the context macros, which draw their current through a few
straps.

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
M1 and M2 rails           J x 0.54 x R_rail x p5^2 / 8                 0.12
M5 straps                 J x p5 x R_M5 x p6^2 / 8                     0.33
V1 to V4 stacks           J x 0.54 x p5 x (3 x 17.2 + 11.8) ohm        0.80
V5 arrays (8 cuts)        J x p5 x p6 x 11.8 ohm / 8                   0.19
M6 straps                 J x p6 x R_M6 x p7^2 / 8                     7.53
V6 arrays (8 cuts)        J x p6 x p7 x 8.2 ohm / 8                    1.50
total                                                                  10.46
========================= ============================================ =========

J is the current density, p5, p6 and p7 the pitches of M5, M6 and M7, and R the
resistance of one strap or rail per micron. The M6 run grows with the square of
the M7 pitch and binds it: the pitch that meets 10.5 mV goes down to 31.232 um, a
multiple of two M7 tracks. The figures are those of the one-slice netlist of run
011 (8.66 uA/um2).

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

Measured drop
-------------

Sign-off's IR check ran once, in the full sign-off of run 010, on the grid before
the changes above (M5 at 5.4 um, M7 at 34.56 um, no west stripe), with the power
of its workload (182 mW) and the macros at the specification's figures:

============== ============================ ============================
rail           worst drop                   place
============== ============================ ============================
VDD            29.0 mV (4.15%)              context macro A
VSS            26.8 mV (3.84%)              context macro B
============== ============================ ============================

The router's own analysis of the same kind (0.2 toggles per cycle, the same
macro powers, sources along the M7 stripes) read 4.17% and 3.99% on the layout
of the current RTL with that grid, so it tracks sign-off's figure closely. With
the grid above it read 2.89% on VDD and 2.84% on VSS on the placed layout of
run 011, still worst at the context macros, and 2.05% and 2.00% on the routed
layout once the grid put an M7 stripe of each net over those macros. Sign-off's
check then read 1.97% on VDD (13.8 mV at context macro B) and 1.85% on VSS on the
ECO layout of commit ``987eb37``.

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
- The figures of run 011 other than the last are the router's analysis with an
  assumed activity, not sign-off's.
