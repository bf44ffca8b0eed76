004: placement after the retire unit's restructure
==================================================

The RTL of commit ``80084df`` was synthesized at four slices with clock gating
(127,478 cells, 35,953 flops, 5,096 clock gates, 5.6% SLVT) and taken through
``make place`` with eight threads, in a clean checkout, with the scan and
floorplan fixes of ``d87abbf`` and ``f9d49d5``.

Cause and fix
-------------

The first attempt stopped in the floorplan twice. The scan step destroyed a tie
cell while it still walked the instance list, and the smaller L at 56% left
the slice tiles 4.8 um over the two FIFO rows. The tie cells now go after the
walk, and the FIFO becomes one row of two facing pairs when the west arm is
too short for two rows.

Result
------

================================== ===================================
figure                             value
================================== ===================================
die                                407.700 x 272.160 um, the L
utilization at the floorplan       56.03% of 94,782 um2
placed instances                   158,411, of which 11,328 taps and
                                   27 macros
scan chains                        15 of 2,390 or 2,391 flops, 1 of 88
setup WNS, core_clk, placed        -491 ps
setup TNS, core_clk, placed        -372 ns
floorplan check                    passed
================================== ===================================

Timing was read by the flow after detailed placement, SS, ideal clocks.
Compared with run 003 (171k cells, -458 ps) the worst slack is no better: the
long paths are the same RTL paths, and the retire unit's searches now lie in
the slice ring walk. The next step is the RTL cuts listed in run 003.
