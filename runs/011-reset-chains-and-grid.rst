011: placed-path cuts, reset chains and the power grid
=====================================================

The RTL of commit ``aef3301`` (placed-path cuts in the slice, pool, retire, rotate
and place units, one reset chain per port gate with the kit's AND-OR cell as the
test-mode bypass, ``hw_tlast`` known after reset) was taken at one slice through
placement, and with the layout scripts of ``aef3301`` to the GDS. The power grid
was then changed for the IR drop that run 010 measured, and the changed grid was
taken to the ECO stage. All runs used four flow threads on copies of the
repository, with other work on the machine.

Placement
---------

Synthesis gave 86,931 cells, 28,894 flops, 3,688 clock gates and 0.8% SLVT; the
die is an L of 321.462 by 214.650 um with the notch from x = 209.304 um and
y = 129.330 um, and placement holds 107,685 components. Timed before any repair,
at SS with ideal clocks (``scripts/path_families.tcl``):

=============================== ========= ========== ========
family (start to end)           endpoints worst (ps) sum (ns)
=============================== ========= ========== ========
slice to pool                   114       -146.0     -5.9
retire to retire                5         -126.9     -0.4
slice to slice                  41        -110.3     -2.0
pool to pool                    22        -105.6     -1.0
pool to place                   759       -97.5      -35.9
payload to payload              171       -88.6      -7.3
``rsp_`` inputs to ingress      4         -84.0      -0.2
others (5 families)             20        -69.6      -0.8
=============================== ========= ========== ========

The reading moves by about 100 ps from one netlist to the next with the same
structure, since wide nets are timed before the placer's repair has buffered
them: the same RTL state read between -59 and -237 ps in the units' trial runs.
The aim of -36 ps before repair is not met.

Synthesis of this RTL reports that it misses the clock by over 15% on its own
estimate and builds for a relaxed clock. Its worst paths there are
``u_rotate.line_first`` into ``u_rotate.line_next``, a 57-bit increment that it
then builds as a chain of AND gates (-222 ps), the retire unit's new end sum
(-217 ps), and ``u_place.dec_rotate`` into the rotator with about 200 loads a bit
(-218 ps). The commit before (``3677994``) stayed within reach at -68 ps. Its
estimate of 200 clock-gate enables from ``u_rotate.skid_valid`` is worse still
(-1,228 ps, and -983 ps at ``3677994``), but reads +261 ps when timed on the
placement. Bringing those paths back within reach of synthesis is the next step
for the placed figure; it was not tried here.

Route and sign-off timing
-------------------------

With the layout scripts of ``aef3301`` (notch pins on the edge, the old grid) the
flow's final report gave +17.4 ps of setup and no hold miss, and sign-off's
slack, electrical and routing checks passed on the final layout:

=========================== ======================
figure                      value
=========================== ======================
setup, func SS              +8.3 ps
hold, func FF               +9.9 ps
setup, func TT and FF       +106.3 ps, +159.1 ps
wire                        1,087,600 um
router markers              951 (the notch pins)
=========================== ======================

On the placed netlist sign-off's crossings check passed (it had failed in run 010,
where the reset pin reached 1,460 flops through a consensus term of the
synthesized test-mode multiplexer and the first stage of the synchronizer fed
seven port copies). The structure check passed with the constant length bits
listed. ``make equivalence`` proved the placed netlist equal to the RTL
(EQUIVALENT), and ``make scan-shift`` passed with its three damaged copies
failing.

Power grid
----------

The router's own drop analysis (0.2 toggles per cycle, the specification's macro
powers, sources along the M7 stripes) read 4.17% on VDD and 3.99% on VSS on the
routed layout with the old grid, against sign-off's 4.15% and 3.84% in run 010,
so it served to compare grids. The worst points were the two context macros and
the west strip.

================================================ =============== ===============
grid                                             VDD             VSS
================================================ =============== ===============
old grid, routed                                 4.17%           3.99%
macro grid of M5 at 1.08 um over the 64x28s,     7.94%           6.50%
west VDD stripe, routed
macro grid with a halo over the rows             PDN-0008, not built
M5 at 2.7 um, west VDD stripe, placed            3.17%           2.22%
as above, M7 pitch for 1.5% (31.232 um), placed  2.89%           2.84%
as above, routed (the grid of ``ac23799``)       3.01%           not read
as above with M7 stripes over the context        2.05%           2.00%
macros, routed
================================================ =============== ===============

The macro grid cut the core's M5 straps over the macro, so its current reached
only the one or two M6 straps across its 6 um height. The grid of ``ac23799``
routed with no router marker and +25.6 ps of setup in the flow's final report;
the ECO stage found +25.6 ps and +5.9 ps of hold and repaired nothing. Context
macro A still read 21.0 mV there, because its centre lies 18.7 um from one VDD
stripe and 12.6 um from the next. The grid script therefore puts a stripe of each
net over a context macro that has none of that net within 4 um (VDD over macro A,
VSS over macro B). That layout routed with no router marker and +17.3 ps of setup
in the flow's final report, and read 14.4 mV on VDD and 14.0 mV on VSS.

The CI run of commit ``987eb37`` on a clean checkout took that grid through the
ECO stage (which found +7.7 ps of setup and +8.9 ps of hold on its extraction and
repaired nothing). Sign-off's slack, electrical, routing, grid, macros, placement,
structure and crossings checks passed on its layout: setup +17.7 ps at func SS,
hold +8.4 ps, no router marker, 1,082,800 um of wire. Sign-off's ir check, run
alone on that layout with its own power analysis, passed:

::

   drop/VDD: 1.9693 % (at most 3), 13.8 mV at gen_slice[0].u_slice.u_context_b.gen_64x28.u_macro (88.369, 164.304)
   drop/VSS: 1.8466 % (at most 3), 12.9 mV at gen_slice[0].u_slice.u_context_a.gen_64x28.u_macro (42.631, 163.92)

Constraints
-----------

With the reset bypass as an AND-OR cell, the reset pins no longer reach the valid
and ready ports through logic in func mode, only through the clears of the port
chains, which the timing analysis does not follow. Sign-off's early run on the
placed layout failed its exceptions check on the four maximum delays from the
reset pins to those ports, which now matched no path; they were removed, and the
untimed clear path is listed as open.

Not checked
-----------

The drop figures in the table are the router's analysis with an assumed activity.
All drop figures rest on the specification's macro powers, and every timing figure
through an SRAM on its typical-only views, so they are estimates. No complete
sign-off run has been made of this RTL.
