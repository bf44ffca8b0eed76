018: derivative rre4, first full pass of both levels
====================================================

``rre4`` holds ``rre`` at four slices. The slice is hardened as the level
``rre_slice`` and placed four times in ``rre4``. This run took both levels through
synthesis, layout, ECO and GDS once, with the slice's views between them. The only
RTL change was the slice's scan ports (D3); ``rre``'s synthesized netlist stayed
byte-equal to release 1.0's.

Cells and outline
-----------------

================================= ================ ================ ================
figure                            ``rre_slice``    ``rre4`` top     flat (top + 4)
================================= ================ ================ ================
synthesized cells                 17,310           75,021           144,261
synthesized cell area             2,491.5 um2      12,990.2 um2     22,956.2 um2
macros                            5                7                27
placed cells (final)              21,563           130,416          216,668
outline                           108 x 108 um     L, 494.1 x 329.4 core
utilization                       70.3% (sign-off) 52.1% with the   39.7%
                                                   slices as blocks
================================= ================ ================ ================

Counted flat, the design is 55,546.5 um2 of cells and macros, so 56% gives an L of
416.0 by 277.3 um. The drawing (``make LEVEL=rre4 drawing``) places the four
slices, 2 um halos and a 41.9 um channel for their 1,369 nets into it, and they fit.
The rest does not:

- the host-write wires under the lower slices need 22.2 um more of south strip,
- the 3,811 nets that cross the west arm at the slices' east edge need 105.3 um of
  open rows against 53.3 um,
- the pool and the payload FIFO need 28.2 um more under the notch.

The smallest L of the same shape that holds the drawing has 1,220 rows, a core of
494.1 by 329.4 um, and the layout is built in it. This misses the specification's
56% starting utilization (D1). The top's placed cells include about 35,000
buffers that the router's repair after global routing puts on nets that run into or
over the blocks against crosstalk, which no limit asks for.

Timing
------

================================== ===================== ===========================
stage                              ``rre_slice``         ``rre4``
================================== ===================== ===========================
placed, SS                         +18.7 ps              -187.0 ps, TNS -2,977.7 ps
after the clock tree               -4.5 ps               -137.2 ps, TNS -13,512.9 ps
ECO stage, own extraction          +4.7 ps, hold +8.7    -135.6 ps, hold +9.2 ps
sign-off, func SS setup            +3.6 ps               not run
sign-off, func FF hold             +13.6 ps              not run
flat timing, func SS setup                               -134.2 ps, TNS -54.7 ns
flat timing, func FF hold                                +9.2 ps
flat timing, shift SS / FF                               +4,808.8 / +5,256.9 ps setup
================================== ===================== ===========================

Most of the top's failing endpoints are ``rsp_tdata`` into the ingress registers
(819, worst -130 ps), then the rotator (102) and the payload unit (92). The ingress
lies along the west edge as in ``rre``, but the slices now occupy the west arm's
north, so the response bus runs further to the FIFO and the rotator.

D4, the slice results to the pool's SRAMs at SS (``make LEVEL=rre4 slice-paths``):

========= =================== ============================
slice     placed, worst       routed, worst (to the pool)
========= =================== ============================
0         +157.8 ps           -28.4 ps (-28.4)
1         +163.8 ps           -22.7 ps (-22.7)
2         +104.2 ps           -30.3 ps (-26.3)
3         +106.6 ps           -23.6 ps (-23.6)
========= =================== ============================

The slice model's clock to ``res_pool`` arc alone is 321.8 ps. Flat timing puts
slice-to-top paths at -81.8, -115.2, -39.2 and -36.6 ps (worst from ``ring_count``
of slice 1 to the retire unit's probe). The register at the channel's mouth was
not added; the next pass decides it with the channel's congestion.

D5, clocks: the slice's insertion delay from its clock pin is 168.1, 128.1 and
106.3 ps at SS, TT and FF (no driving cell). The top drives each slice's clock pin
through one to three BUFx12f chosen at SS. The flow's report gives the slice
registers -8.2 to +20.6 ps against the top registers' mean at SS and -3.4 to +12.3
ps at FF. Flat timing reads them later, +12.2 to +38.2 ps at SS and +6.9 to +21.1
ps at FF, since the models' midpoint of the clock paths is not the mean of the
registers. Hold cells between slice inputs and the first registers: 349 delay cells
and 683 buffers in each copy, 450 of them from hold repair.

Routing and grid
----------------

The slice's global route left 5 tracks of overflow on M3 at a row macro's pin edge,
which detailed routing cleared (0 markers, 174.6 mm of wire, nothing above M6). The
top's global route ended at 939 tracks over the adjusted capacity on 846 gcell
edges, none short of real tracks. Its first detailed route without cell padding
stalled at about 260 markers (M2 spacing among the payload's clock gates, west of
the FIFO); with one site of padding and 40 passes it ended with none (34 minutes).

The slice's M6 straps are at a 2.7 um pitch, since at 5.4 um its drop read 2.95%.
It is fed only where the top's M7 stripes cross (``make LEVEL=rre_slice
check-supply``), and reads 2.04% on VDD (14.3 mV) and 1.18% on VSS. The top's own
analysis reads 1.48% and 1.22%, but sign-off gave each slice 0 W there, so
``make check-ir-sum`` fails on the missing load: the top's drop at the slices'
points reads 0.0 mV with 8e-8 mA through them, against 51.2 mA that a slice draws.
The sum is therefore not yet known (D2).

The slice's first hand-off abstract merged its M5 wires in the pin band over the
pins, and the top's router found no access to 7 to 9 pins (DRT-0073). The abstract
now carries the layout's own shapes in the band (``make LEVEL=rre_slice
check-abstract``, which proves access to all 982 pins of two copies, R0 and MX). The
top's routing of this pass used the slice's early abstract, whose M5 is closed above
the band.

Scan
----

The slice has two segments of 1,815 flops, stitched by location. The top has 16
chains: the ring chain of 88 flops and 15 core chains of 2,671 to 2,672 flops, eight
of them holding one slice segment each. The scan-shift simulation has not run at
``rre4``: its script expects the flat ``rre`` netlist.

Sign-off
--------

``signoff run signoff/rre_slice.toml --record -j 4`` (30 minutes): SIGNOFF FAIL, 26
checks passed, mutants failed with 11 of 20 in control logic caught (bar 14); the
record wrote the slice's figures to ``runs/signoff.csv``. Two new bench cases
then caught mutants 103 and 110, and ``--only bench,coverage,mutants`` gave 13 of
20 (26 of 30 over all modules). The seven left change nothing at the ports by a
reading of the RTL, which ``tb/README.rst`` gives for each; no proof has run. The
same bench passes ``rre4``'s bench, coverage and mutants (27 of 30, 16 of 20) and
``rre``'s (30 of 30, 17 of 20). The whole sign-off of
``rre4`` was not run in this pass. Its early run on the placed DEF passed (lock,
taps, constraints, exceptions). A run of ``--only
slack,electrical,routing,antenna,grid,macros,placement,structure`` on the ECO layout
passed placement, structure and grid and was stopped before the rest, to leave the
machine to a CI run of a clean checkout. Sign-off's slack and electrical checks of
``rre4`` are therefore unknown; flat timing gives the slack above.

Equivalence: ``make LEVEL=rre_slice equivalence`` proves the slice's ECO netlist
equal to its RTL. ``make LEVEL=rre4 equivalence`` ended not equivalent: the slices'
scan inputs, which the RTL ties low and the chains drive, are compared as outputs at
the black boxes, and the clock gates of the top found no partner. It is open.

Not run or open
---------------

- The whole sign-off of ``rre4``, the top's hand-off views and the own checks of
  floorplan, reset fall and scan shift at ``rre4``.
- Closure of the top's setup at SS, the outline at 56%, and the crosstalk buffers.
- The IR sum, until the top's analysis loads the slices.
- CI runs ``rre4`` to placement, its early sign-off and four-state. A run of
  ``.ci/run`` on a clean clone of ``c9ca132`` took 57 minutes and passed 29 of 30
  steps; ``rre4``'s design check failed because the design file did not list the
  slice among its macros, which ``9b196d7`` added, after which lock, design, bench,
  coverage and mutants of ``rre4`` passed. Its routing here ran with
  the iteration count and the early abstract given on the command line, so it stays
  out of CI until the committed scripts have routed it.
- Run times: the slice's whole sign-off took 30 minutes; its peak memory was not
  measured.
- The congestion picture of ``rre4``: ``scripts/level_pictures.tcl`` drew the layout
  (``doc/img/rre4_layout.png``), but its fresh global route of the top in OpenROAD
  had not ended after 25 minutes and was stopped. The router's own global route of
  the top takes about two minutes and reports the overflow above.
