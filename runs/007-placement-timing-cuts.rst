007: one-slice placement after the header-path cuts
===================================================

The RTL of commit ``852da12`` was synthesized at ``SLICES`` = 1 and taken through
``make place`` with eight threads, in a copy of commit ``85dfbaf`` (the layout
scripts of runs 005 and 006). The equivalence check, the early sign-off run and
the floorplan check ran on the placed netlist and DEF. Timing is at SS with 5%
derates, 21 ps setup uncertainty, ideal clocks and wires estimated from placement,
before any timing repair, read with ``scripts/path_families.tcl``.

Cause and fix
-------------

Commit ``852da12`` cut the slice-to-pool crossing, the dispatch select, the pool's
free look-up and the host-write outputs, and deepened the alignment queue by a
beat. The bench's workload reached 1,000 beats per 1,000 cycles and the latency
fell to 10 cycles. The worst path at placement did not improve, since the new
range test of the slice now leads:

::

   -208.6  gen_slice[0].u_slice.test_psn[73] -> gen_slice[0].u_slice.res_error
   -196.8  gen_slice[0].u_slice.test_psn[72] -> gen_slice[0].u_slice.res_hit
   -174.8  gen_slice[0].u_slice.test_psn[24] -> gen_slice[0].u_slice.res_pool[5]
   -170.9  cq_ready -> u_retire.pending[2]

====================== ============= ============= ===================
family                 endpoints     worst (ps)    sum (ns)
====================== ============= ============= ===================
slice to slice         24            -208.6        -2.96
cq_ port to retire     289           -170.9        -36.58
pool to pool           68            -147.8        -7.34
retire to retire       14            -132.3        -0.79
pool to place          18            -79.9         -0.94
retire to slice        31            -74.3         -1.61
====================== ============= ============= ===================

The slice's range test takes the PSN copies through a compare of all 16 entries
and the hit select in one stage. ``cq_ready`` fans out into 289 bits of the
retire unit's pending state and must first go into a register.

Result
------

============================== ================ ================
figure                         run 005          run 007
============================== ================ ================
synthesized cells              83,374           87,593
flops                          25,902           28,383
placed components with taps    not recorded     106,896
die, the L                     not recorded     320.652 x 214.110 um
utilization at the floorplan   56%              56.07% of 58,537 um2
setup WNS, placed              -197 ps          -208.6 ps
setup TNS, placed              -74.2 ns         -52.1 ns
failing endpoints              845              544
============================== ================ ================

The placed design passed the early sign-off run (constraints and taps), the
floorplan check with its self-test, and the equivalence check against the RTL with
``scan_en`` and ``test_mode`` held at 0. The scan swap kept all 15 path exceptions.
The three assertion flags that the RTL now keeps for simulation left no cell in
the netlist.

Not run: the clock tree, routing and sign-off of this netlist. Every figure on a
path through an SRAM rests on the typical-only views and is an estimate.
