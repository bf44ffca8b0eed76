003: first placement of the floorplan
======================================

The netlist of ``make synth`` at four slices (170,993 cells, 50,197 flops, 7,113
clock gates; SHA-256 of ``rre.v`` beginning ``af492a74``) was taken through the
floorplan, macro placement, taps, power grid, pins, scan swap, global placement,
scan stitching and detailed placement of the stock flow on the router, with eight
threads, in ``build/rre``. The RTL changed again soon after and its next
synthesis stopped on a port mismatch, so this run stands for the RTL of that
moment only.

Timing was read in a separate session of the router from ``3_place.odb`` with the
flow constraints: SS corner, 5% derates on cells and nets, 10% on the
typical-only fakeram views, 21 ps setup uncertainty, ideal clocks and wires
estimated from placement. Every figure that passes through an SRAM is an
estimate.

Result
------

========================================= =====================================
figure                                    value
========================================= =====================================
die                                       435.240 x 290.520 um, the L
utilization at the floorplan              55.97%
instances after placement                 211,879 (12,299 taps and end caps)
standard-cell area after placement        33,597 um2 (27,892 from synthesis)
scan chains                               15 of 3,340 or 3,341 flops, 1 of 88
scan_en tree                              4 levels, 2,284 buffers
setup WNS, core_clk                       -458.1 ps
setup TNS, core_clk                       -1,109 ns over 5,831 endpoints
setup WNS, scan_en bound (path delay)     -433.0 ps
ring_clk and reset recovery               met
global route overflow                     128 tracks on 127 edges, all within
                                          the tracks the router keeps back
tightest area                             106%, at (76, 48) um; none over 100%
                                          of what detailed routing can fill
global route wire length                  2.29 m
farthest point of a row from a tap        12.5 um along either well
========================================= =====================================

A picture of the placed layout, drawn by OpenROAD from the DEF, shows cells over
the whole L, none in the notch and none in the pockets behind the context macros.
The floorplan check passed on this layout and its self-test saw the damaged copy
fail on keepout, pins, macros and chains. Both supply nets passed the router's
connectivity check, with every macro supply pin on the grid.

Worst paths
-----------

The misses come in a few families. The first column gives the worst slack of
each.

=========== ========= ===================================================================
slack (ps)  endpoints path
=========== ========= ===================================================================
-458.1      5         ``gen_slice[0].u_slice.res_entries[13]`` to ``u_pool.s1_offset[5]``
-448.0      3         ``gen_slice[0].u_slice.row_start`` to ``u_pool.s1_start``
-352.8      1         ``u_retire.scan_entry`` to ``u_retire.probe_valid``
-336.1      512       ``u_retire.odd`` to ``u_retire.is_head``, and 1,536 clock gate
                      enables at -260.8
-329.1      6         ``u_retire.expired_qpi`` to ``u_retire.walk_entry``
-281.0      22        ``u_ingress.disp_valid`` and ``disp_row`` to
                      ``gen_slice[1].u_slice.p1_entries``
-268.3      48        ``gen_slice[2].u_slice.p1_psn[0]`` to ``res_expected``
-227.2      2,540     ``u_retire.ctl_row`` to the slices' ``reg_word``
=========== ========= ===================================================================

The worst path, from slice 0 to the pool's first stage, is 1,118 ps long: 54 ps of
clock to output, two buffers that fan the entry out to the select, 340 ps of
entry select (OA332, AND4, AND3), four repeaters over the 390 um from the
northwest tile to the register, placed at (295, 89) um beside the pool, and two
adder bits with their sum before the register. The select, the wire and the
arithmetic do not fit one cycle together, whatever the placement. The RTL must
cut these paths:

- Slices to pool (``res_entries`` and ``row_start`` into ``u_pool.s1_start``,
  ``s1_offset``, the descriptor address and the window): select the hit entry
  inside the slice and register it there, and give the crossing to the pool a
  cycle of its own before any arithmetic.
- Retire's phase bit ``u_retire.odd``: one flop drives 512 list-head registers,
  256 more and the enables of 1,536 clock gates. Copy it per group of loads.
- Retire's walk and probe logic (``scan_entry``, ``expired_qpi``, ``walk_*``):
  a search over every QP in one cycle. It needs a decode stage or a narrower
  search.
- Dispatch into the slices (``disp_valid``, ``disp_row`` into ``p1_entries``): a
  64-to-1 select of entry valid bits at the end of the wire from the west strip.
- Range test inside a slice (``p1_psn`` into ``res_expected``, ``res_error``,
  ``res_stray`` and the clock gates' enables): ripple-carry adders (FAx1 and MAJx2
  in a chain) followed by the 16-way compare and select. Split the subtraction
  and the select over two stages, or have synthesis map the adders for speed.
- Registration into the slices (``u_retire.ctl_row`` into ``reg_word``): the
  row's read-modify-write merge at the end of the wire from retire; register the
  control at the slice first.

The ``scan_en`` bound of one core period from the port also counts the 285 ps
input delay and about 85 ps of SE setup, which leaves about 330 ps to reach
50,000 flops across the die. The tree and the repeaters that repair put into it
take 760 ps. The bound belongs to the flow constraints; scan_en is static in both
sign-off modes.

Placement moves these figures by a hundred picoseconds from one run to the next.
The same netlist, placed once more before the notch's outline was corrected by
0.54 um, gave -653 ps and -642 ns, with the slice-to-pool path again the worst.

Floorplan, before and after
---------------------------

The first macro arrangement put the payload FIFO flush with the south edge and
its two rows of macros together, on the netlist of the earlier synthesis (242,423
cells). Global routing then overflowed over and beside the FIFO: a whole beat
crosses each FIFO column, where only M6 runs east and west, and the host-write
pins under the FIFO were reached along the row between the macros and the die
edge. The final arrangement lifts the FIFO onto a strip for the host-write
registers and their wires and opens a gap between its rows. On that same netlist:

======================================== ============== ==============
figure                                   FIFO flush     FIFO on strip,
                                                        rows apart
======================================== ============== ==============
global route overflow (tracks)           2,766          104
tightest area, share of detailed routing 132%           107%
die area over 100%                       0.9%           0.0%
global route wire length                 3.17 m         2.97 m
setup WNS, core_clk                      -299.5 ps      -267.6 ps
setup TNS, core_clk                      -184.0 ns      -132.1 ns
======================================== ============== ==============

The timing figures move from one placement to the next by tens of picoseconds,
so only the routing figures tell the two apart.

Failed or not checked
---------------------

- WNS is far from the -36 ps aimed at for this stage, by the RTL paths above.
- ``make place`` first synthesized this netlist and built the floorplan, then
  stopped in global placement: the stitching put a flop that takes data from the
  other clock at the end of the ring chain, which the stitching script refused.
  That was mended. Run again, ``make place`` stopped in synthesis on the changed
  RTL, so the stages were run with the flow's own commands, as the top Makefile
  runs them, on the last good netlist. Its content stamps did not record the run.
- No timing repair, clock tree or routing was run, and hold was not read.
- Congestion is the global router's estimate on the placed layout. Detailed
  routing may differ.
- The placed drop of the power grid was read with the router's own analysis at an
  assumed activity, described in the power-grid note; sign-off's IR check was not
  run.
- The shift mode was not timed, and the chains were not simulated.
