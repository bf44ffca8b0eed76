010: layout fixes, the ECO stage and a full sign-off
====================================================

The netlist of run 009 (commit ``3d8ecee``) was laid out again from its
synthesized netlist to the GDS with ``make final`` and four threads, with the
layout scripts changed for the faults that run 009 found, and then through the
new ECO stage (``make eco``). Sign-off ran first on its layout checks and then
in full.

Cause and fix
-------------

- Port buffers. An input whose one load is already a buffer now keeps that buffer
  by dont_touch, as the buffers added after stitching already were. The hook kept
  1,460 and added 17, and the electrical check passed 13 of 13.
- Macros back to back. Slice rows 1 and 2 and the window macro behind descriptor
  0 now get 0.126 um between them before x is floored to the site grid, so their
  obstructions stand at least 72 nm apart. Row 2 moved from 114.318 to 114.426 um
  and the window macro from 205.740 to 205.632 um.
- Pins beside straps. A pin keeps the spacing that the layer's table gives for
  the strap's width (72 nm), not the minimum.
- Notch pins. Every pin on the notch's two edges ended on the edge, which the
  router's checker takes as an obstruction: one end-of-line and one short marker
  a pin, 946 for 473 pins. A trial on the routed layout of run 009 that moved the
  pins 48 nm inward kept the markers, since the wires still ran to the edge. With
  the pins placed 72 nm short of the edge from the floorplan on, the router left
  no marker. ``scripts/check_floorplan.tcl`` now requires the notch pins at that
  distance, and its bad case moves ``req_valid`` back onto the edge.

Result
------

============================ ====================== ======================
figure                       run 009                run 010
============================ ====================== ======================
setup WNS, after the tree    +1.4 ps                +11.5 ps
setup WNS, sign-off          +36.5 ps               +29.7 ps
worst hold slack, sign-off   +8.3 ps                +4.5 ps
clock buffers, core_clk      4,647                  4,871
SRAM taps early, FF          32.3 to 48.3 ps        39.9 to 51.3 ps
SRAM taps early, SS          49.7 to 75.3 ps        58.2 to 89.0 ps
hold cells, final            9,695                  8,609
cells, final                 111,777                110,487
global route overflow        374 tracks (M6 305)    360 tracks (M6 280)
router markers               952 (946 notch pins)   0
wire                         1,067,542 um           1,068,878 um
vias                         1,212,218              1,228,541
design area                  38,011 um2             37,965 um2
============================ ====================== ======================

Sign-off's worst setup paths are ``rsp_tuser[16]`` into
``u_ingress.disp_psn[8]`` (+29.7 ps), ``u_ingress.disp_psn[2]`` into
``gen_slice[0].u_slice.p1_psn_next[23]`` (+30.4 ps) and ``rsp_tkeep[15]`` into
``u_ingress.skid_beat[1028]`` (+30.5 ps). The worst hold is at FF, from
``rsp_tdata[859]`` into ``u_ingress.skid_beat[859]`` (+4.5 ps), then
``retry_ready`` into ``u_retire.retry_taken`` (+6.5 ps). Slice row 0 is tapped
89.0 ps early at SS, 4 ps more than the plan's budget, and the other SRAMs lie
within it.

ECO stage
---------

With its margins of 5 ps for setup and 2 ps for hold, the stage timed the final
layout at +17.1 ps of setup and +4.1 ps of hold on its own extraction, repaired
nothing and wrote the final database unchanged. Sign-off's figures above are those
of this layout. To see the repair path work, the stage was also run once with
margins of 25 and 8 ps:

::

   ECO before: setup 17.1 ps (0 endpoints failing), hold 4.1 ps (0 failing)
   ECO: 5786 nets touched, 858 wires taken up
   ECO after: setup 24.2 ps (0 endpoints failing), hold 10.2 ps (0 failing)

It resized 586 cells and added 2,510 hold buffers, most of them for the repair's
own allowance for coupling, and the router closed the touched nets with no marker
in one minute. That layout was not signed off, and the stage was run again with
the normal margins.

Sign-off
--------

Sign-off's electrical, routing, grid, macros and placement checks passed on the
ECO stage's layout in 13 minutes, and slack failed only on the pending row
``rre:slack:*``, under which nothing fails any longer. That run's constrained,
sdc and exceptions checks were stopped in their timing audit to free the machine
for the full run, which used a copy of ``signoff/pending`` without that row. It
passed placement, grid, macros, routing, lvs, equiv, rtl, electrical,
parasitics, slack, corners, clocks, power, constrained, sdc and exceptions. It
failed:

- ir, on both rails:

  ::

     fail drop/VDD: 4.1491 % (at most 3), 29 mV at gen_slice[0].u_slice.u_context_a.gen_64x28.u_macro (42.631, 163.776)
     fail drop/VSS: 3.835 % (at most 3), 26.8 mV at gen_slice[0].u_slice.u_context_b.gen_64x28.u_macro (88.369, 163.392)

  The worst points are the two context macros, as the power-grid note foresaw
  for a 64x28, whose M4 supply bars only two or three M5 straps cross. On VDD the
  cells of the west strip also drop up to 28.4 mV (4.1%): the first VDD stripe on
  M7 lies at x = 26.4 um, so the strip is fed only along M6 from one side, which
  the note's estimate, with every point between two stripes, leaves out. VSS has
  a stripe at x = 9.2 um, and its worst cell drops 14.0 mV.
- structure: 33 constant outputs (``cq_length[19]`` to ``[31]`` and more) and 13
  unread inputs (``req_length[19]`` to ``[31]``) that no ``[[allow]]`` lists.
- crossings: ``core_rst_n`` reaches the D pins of 1,536 core_clk flops through
  logic, not only the first stage of its synchronizer (564 in ``u_pool``, 379 in
  ``u_retire``, 319 in ``u_csr``).
- bench and gatesim: the pool run (seed 12) reads 0x00010003 from register 0x03
  where 0x00000003 is expected, in RTL, in the synthesized netlist and in the
  final one alike. The same failure stopped coverage and mutants.
- record: ``runs/signoff.csv`` has no row for the block yet.

drc passed on 146 of the die's 726 windows, with 69,958 markers in the 15 rules
that stock blocks also break, and the power check gave 182.45 mW at the typical
corner. The run took 98 minutes with four jobs and ended:

::

   SIGNOFF FAIL rre (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The constrained, sdc and exceptions checks passed, but their timing audit of the
routed layout took 82 minutes of the run, against about 8 minutes on a placed
layout in the early run (run 002). On the routed layout of run 009 they were
stopped after 38 minutes.

Checks and CI times
-------------------

Times are those of this run, on four threads, with other work on the machine:

============================= ========= ==============================================
step                          time      result
============================= ========= ==============================================
``make route``                4 min 10  clock tree 3 min, global and detailed route
                                        1 min, no router marker
``make eco``                  1 min 40  final stage 35 s, ECO 65 s with nothing to
                                        repair
``make check-gds``            56 s      no shape above M7, bad case failed
layout sign-off               13 min    electrical, routing, grid, macros,
                                        placement passed; setup and hold met
``make check-floorplan``      23 s      passed, self-test failed the damaged copy
============================= ========= ==============================================

Not checked
-----------

Scan shift and equivalence by the project's own targets were not run on the ECO
stage's netlist. Every figure on a path that touches an SRAM, and the macros'
share of the drop, rest on the typical-only views and the specification's macro
powers, and are estimates.
