Power grid
==========

The block has one supply, VDD, and its ground, VSS, on a grid from M1 to M7. The
M7 stripes are the block's supply pins: the parent feeds them along their whole
length, and nothing of the grid lies above M7. The grid is built by
``flow/pdn.tcl``. Its M7 pitch is a setting of the flow (``PDN_M7_PITCH`` in
``flow/config.mk``), so the supply pins stay where the top level expects them
whatever the netlist.

Structure
---------

======= ========= ============ ============ ==================================
layer   direction width (um)   pitch (um)   role
======= ========= ============ ============ ==================================
M1, M2  east-west 0.018        0.54         rails along the cell rows
M5      north     0.120        2.7          straps, joined to the M2 rails by
                                            stacked vias
M6      east-west 0.288        5.4          straps
M7      north     0.544        31.488       stripes, the block's supply pins
======= ========= ============ ============ ==================================

Pitches are those of one net; VDD and VSS alternate, half a pitch apart. M6 keeps
the platform's own 5.4 um pitch and costs 13% of the M6 tracks. M5 runs at half
that pitch, 12% of its tracks, because at 5.4 um only two or three straps of each
net crossed the M4 supply bars of a context macro, and the macros dropped 29 mV in
run 010. The first VDD stripe on M7 lies three quarters of a pitch from the west
edge, so a further VDD stripe stands on the west edge itself; without it the cells
along that edge dropped 20 mV. A stripe of each net also stands over each context
macro that has none of that net within 4 um.

The fakeram supply pins are M4 bars across each macro. The macros block only M1 to
M4, so the core's M5 straps run over them and a macro grid adds the M4 to M5 vias.
The M6 to M7 vias take a cut pitch of 0.34 um by 0.08 um, because the stock arrays
put V6 cuts 34 nm apart against the kit's 45 nm.

Context macros
--------------

The two 64x28 context macros of a slice draw the densest current of the block.
Each takes the specification's 1 mW and the Liberty power of its clock pin, about
3.9 mW at 1.4 GHz, so about 7 mA on 14.6 by 6.0 um. Sign-off's analysis feeds that
current into the middle of each of the macro's eight M4 bars of each net. Over the
6 um height the core grid has a single M6 strap of each net, which carried the
macro's whole current sideways to the nearest M7 stripe. On the placed layout of
the release netlist the router's analysis read 13.6 mV at context macro A on VSS,
of which the M6 straps over the macro already stood at up to 9.5 mV, the M5 straps
at up to 11.9 mV and the M4 bars at the rest.

The context macros therefore have a grid of their own, which replaces the core's
M5 and M6 over each macro:

======= ============ ============ ==========================================
layer   width (um)   pitch (um)   role
======= ============ ============ ==========================================
M5      0.120        1.152        straps over the bars, with vias onto
                                  every bar that they cross
M6      0.576        2.176        three straps of each net across the macro,
                                  with vias to the M5 straps and to every M7
                                  stripe that crosses the macro
======= ============ ============ ==========================================

It covers the macro's supply bars, and the core's M5 and M6 straps stop at the
macro's halo. Its M6 straps take over half of the M6 tracks over each macro, which
the router had no trouble with (run 019). The other macros keep the core's straps
and their M4 to M5 vias.

Supply pins
-----------

Each net's stripes repeat every 31.488 um, the pitch that the budget below gave for
the synthesized netlist of the frozen RTL. The positions are the stripes' centres
on the die, and every stripe runs the core's height, or up to the notch's floor
under the notch:

========= ============================================= =========================
net       x (um)                                        stripes
========= ============================================= =========================
VSS       8.400 + 31.488 k, k = 0 to 9 (8.400 to        10
          291.792)
VDD       24.144 + 31.488 k, k = 0 to 9 (24.144 to      10
          307.536)
VDD       1.552, on the west edge                       1
VDD       42.384, over context macro A                  1
VSS       90.576, over context macro B                  1
========= ============================================= =========================

The stripes over the context macros follow the macros' places, which
``flow/macros.tcl`` works out from the netlist, and stand where the regular
stripes miss a macro. The stripes from x = 213.072 um to 307.536 um run under the
notch and end 0.072 um below its floor. The pin list files every stripe as edge
``area``.

Drop budget
-----------

The specification's limit of 3% of the supply on each rail is shared between the
levels, and the limits hold the block to 1.5% of the 0.7 V typical supply, 10.5 mV.
The estimate below spreads the current evenly. It set the M7 pitch, and the grid
script still prints it for every netlist, but no longer moves the stripes.

The current density is the larger of two figures:

- the macros, at the specification's figures (6 mW for a 256x256, 3 mW for a
  64x256 or 256x128, 1 mW for a 64x28): 38.0 mW over 18,059 um2 at one slice,
  2.1 mW per 1,000 um2;
- the logic, packed at the placement density of 0.60: the power of the
  synthesized cells at the fast corner with 0.2 toggles per cycle on every data
  net, and half again for the clock tree and the wires that do not exist yet,
  171.7 mW at one slice, 6.0 mW per 1,000 um2 at the placement density.

The logic figure binds, at 8.58 uA/um2. Each level of the grid carries the current
of the area that it collects to the next level up, and the worst point lies
halfway between two feeds:

========================= ============================================ =========
part                      drop                                         mV
========================= ============================================ =========
M1 and M2 rails           J x 0.54 x R_rail x p5^2 / 8                 0.12
M5 straps                 J x p5 x R_M5 x p6^2 / 8                     0.32
V1 to V4 stacks           J x 0.54 x p5 x (3 x 17.2 + 11.8) ohm        0.79
V5 arrays (8 cuts)        J x p5 x p6 x 11.8 ohm / 8                   0.18
M6 straps                 J x p6 x R_M6 x p7^2 / 8                     7.57
V6 arrays (8 cuts)        J x p6 x p7 x 8.2 ohm / 8                    1.49
total                                                                  10.49
========================= ============================================ =========

J is the current density, p5, p6 and p7 the pitches of M5, M6 and M7, and R the
resistance of one strap or rail per micron. The M6 run grows with the square of
the M7 pitch and binds it: the largest pitch that meets 10.5 mV is 31.488 um, a
multiple of two M7 tracks. The estimate does not see the macros' Liberty power, and
the context macros are handled by their own grid above.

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

Sign-off's ir check runs its power analysis of the workload on the ECO layout and
feeds each net over its M7 pin shapes as ideal sources:

=============================== ====================== ======================
grid                            VDD                    VSS
=============================== ====================== ======================
release grid (run 017)          12.8 mV (1.83%),       13.2 mV (1.89%),
                                context macro B        context macro A
context macro grid, release     8.7 mV (1.25%), a      8.7 mV (1.24%), a
netlist (run 019)               clock leaf buffer at   clock leaf buffer at
                                (134.2, 20.8) um       (122.5, 49.7) um
context macro grid, run 019     8.97 mV (1.28%)        9.38 mV (1.34%)
layout
=============================== ====================== ======================

With their own grid the context macros read 5.6 and 6.0 mV on VDD and 6.7 and
6.4 mV on VSS on the release netlist. The worst points now lie in the logic south
of the middle, halfway between two stripes of the net, where the budget above puts
them. There the drop depends on the M7 pitch and the logic's power, and on the run
019 layout 1.1 mV remain to the block's share.

The router's own analysis, set up as sign-off's (the kit's resistances, the M7 pin
shapes as sources, the macros' Liberty power and the specification's figure) but
with 0.2 toggles per cycle on the logic at TT, reads within a few percent of
sign-off at the context macros and serves to compare grids on a placed layout. It
read 13.2 mV on VDD and 13.6 mV on VSS with the release grid, and 7.0 mV and 7.8 mV
with the context macro grid.

Earlier grids: sign-off's check read 29.0 mV on VDD and 26.8 mV on VSS in run 010
(M5 at 5.4 um, M7 at 34.56 um, no west stripe, no stripes over the context
macros), and 13.8 mV and 12.9 mV on the ECO layout of commit ``987eb37`` once the
grid had the west stripe and the stripes over the context macros (run 011).

What is estimated
-----------------

- The fakeram macros have typical views only, and their power is the
  specification's figure on top of their views' own.
- Sign-off's analysis puts a macro's current into the middle of its supply bars.
  The real macro draws it along the bars, which the dense M5 over the context
  macros serves either way.
- The budget's logic power is an upper estimate from the netlist before placement,
  and its sum assumes that the worst points of every level coincide.
- The cut counts of the budget's via arrays are assumed, and sign-off takes the
  kit's resistances, which may differ from the platform's layer RC.
