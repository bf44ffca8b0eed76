005: placement at one slice
===========================

The RTL of commit ``3562767`` (no RTL change since ``02fde75``) was synthesized at
``SLICES`` = 1 (83,374 cells, 25,902 flops, 3,501 clock gates, 12 macros) and
taken through ``make place`` with eight threads, in a copy of that commit with the
layout scripts of this record. The placement was repeated as the scripts changed
(run 006 explains the changes); the figures are those of the last, which
run 006 carries on to the GDS.

Cause and fix
-------------

The first one-slice run stopped in the macro step with FLW-0904: the slice tiles
overlapped the FIFO by 22.188 um. A tile stacked its five macros in one column,
152.4 um tall, and the core is only 210.3 um high at one slice. The FIFO in one row
of two pairs would not have served either, since it would have run into the pool.
Tiles now take one of three forms (tall, medium, low: one, two or three columns),
and the macro step keeps the first form of FIFO and tiles that fits, as the
floorplan note (section Macros) describes. One slice takes two FIFO rows and a low
tile, and four slices still get one FIFO row and four tall tiles, as in run 004.
Two and three slices were taken through macro placement only.

The same log showed the floorplan's SDC dropping the four crossing bounds of the
CSR unit and their four hold exceptions:

::

   [WARNING STA-3294] set_max_delay -from {clock ring_clk} -to {instance
     u_csr.u_request_sync.first_stage$_SDFF_PP0_} is dropped: instance ... is gone
   [WARNING STA-3158] ... write_sdc: 4 exception(s) are left out

The scan swap re-creates every flop under its own name, but the timer drops an
exception with the object it names. Pins found by a pattern fared no better (tried
on ``u_csr.u_request_sync.first_stage*/D``), and reading the SDC again after the
swap left the dropped ones behind as duplicates. The post-floorplan step now takes
off every exception that names a flop to be swapped, swaps, and reads the flow SDC
again. It counts the exceptions before and after and stops on a difference. On
the same netlist the count went from 15 to 9 without the fix. With it the log reads
``Scan: 15 path exceptions before and after the swap``, and no STA-3294, STA-3158,
STA-3139 or STA-3560 appears in any stage of runs 005 and 006.

Placement then met a layout fault of our own: chain 6 ended on
``u_pool.s2_desc[152]`` in the pool, and ``scan_out[6]`` missed its 407 ps by
208 ps, since scan outputs count against core_clk in functional mode. Each core
chain now starts and ends at the free flop nearest its scan ports. The floorplan
self-test's damage script follows the buffers that repair now puts on the
chain's first link.

Result
------

=============================== ============================ ============================
figure                          run 004 (four slices)        run 005 (one slice)
=============================== ============================ ============================
die                             407.700 x 272.160 um         316.602 x 211.410 um
utilization at the floorplan    56.03% of 94,782 um2         56.03% of 57,061 um2
macros                          27                           12
placed instances                158,411 (11,328 taps)        102,631 (6,910 taps)
scan chains                     15 of 2,390 or 2,391 flops,  15 of 1,720 or 1,721 flops,
                                1 of 88                      1 of 88
setup WNS, core_clk, placed     -491 ps                      -210 ps
setup TNS, core_clk, placed     -372 ns                      -65 ns
global route estimate           not run                      no overflow, 28.2% of tracks
floorplan check                 passed                       passed, self-test passed
=============================== ============================ ============================

Timing was read by the flow after detailed placement, SS, ideal clocks. The
estimate is a global route of the placed DEF by OpenROAD with the platform's
layer adjustments (``scripts/congestion_estimate.tcl``): no layer overflows, M3
is the fullest at 45%.

The misses by family, timed again by OpenROAD on the placed DEF at SS with
placement wires (``scripts/path_families.tcl``, WNS -197.3 ps, 841 endpoints):

=============================== ========= ========== ========
family (start to end)           endpoints worst (ps) sum (ns)
=============================== ========= ========== ========
slice to slice                  48        -197.3     -6.0
``cq_ready`` to retire          290       -189.2     -46.0
pool to pool                    244       -160.9     -4.4
``rsp_`` inputs to ingress      4         -159.6     -0.4
retire to retire                9         -135.6     -0.5
``core_rst_n`` to pool          6         -134.2     -0.4
``retry_`` inputs to retire     2         -122.5     -0.1
ingress to slice                16        -84.0      -0.9
others (14 families)            222       -79.0      -3.8
=============================== ========= ========== ========

The worst are RTL paths that the header and retire cuts address: ``cq_ready``
into the 256 ``pending`` bits, ``p1_fresh`` into ``res_distance`` in the slice,
and the pool's own stage registers. The ``rsp_tvalid`` family reaches the
skid-buffer control of the ingress, and ``core_rst_n`` is held by its one-period
bound.

What was checked and what was not
---------------------------------

- ``make check-floorplan`` passed, and its self-test failed the damaged copy on
  keepout, pins, macros and chains.
- ``signoff run signoff/rre.toml --early`` on the placed DEF gave SIGNOFF PARTIAL
  with lock, placement (taps), exceptions, constrained and sdc passed (30
  exceptions over the two modes, 7,038 excepted endpoints).
- The layout picture shows macros and pins only; at a whole-die scale the viewer
  draws no standard cells, and its density heat map cannot be drawn offscreen.
- Placement at two, three and four slices was not run past the macro step.
- Timing rests on the typical-only SRAM views and is an estimate on every path
  that touches a macro.
