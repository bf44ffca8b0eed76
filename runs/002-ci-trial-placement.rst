002: CI trial through placement
===============================

The CI script was run once on a copy of the work tree, with four threads for
synthesis and layout in place of CI's eight, to see whether the full-size flow
fits CI's time and whether each check can run. The RTL was the same as in run 001
but for edits made in between, so the netlist differs from that record's.

Steps
-----

==================== ======= =============================================================
step                 time    result
==================== ======= =============================================================
platform check       1 s     derived platform passed, the kept bad LEF failed as it must
lock, design, bench  52 s    lock and design passed; bench failed on a pending row that no
                             longer matched a failure (the latency run now passes), so the
                             row was removed
synthesis and place  178 s   passed
early sign-off       478 s   passed: lock, placement (taps), sdc 21 of 21, constrained 19
                             of 19, exceptions 3 of 3
floorplan check      21 s    failed: one payload FIFO macro faces the open rows instead of
                             its logic
equivalence          45 s    the placed netlist, with scan stitched and ``scan_en`` held at
                             0, was proved equal to the RTL
==================== ======= =============================================================

The six steps took about 13 minutes on four threads, inside the 30 minutes aimed
at. The early check takes longest. It reads the placed DEF in one timing session
for each mode, and each session held 2.8 GB.

Placed design
-------------

Figures from the flow's own report after detailed placement, with ideal clocks:

========================== ==========
figure                     value
========================== ==========
instances                  271,037
standard-cell area         41,464 um2
macro area                 32,590 um2
utilization                55%
setup WNS                  -420 ps
setup TNS                  -12,001 ns
setup endpoints failing    67,985
hold WNS, ideal clocks     -19 ps
========================== ==========

The setup miss is the one that synthesis showed in run 001, grown by the wires of
the real placement. Hold before the clock tree is no guide to hold after it.

Not checked
-----------

Clock tree, routing and the shift mode were not run. The floorplan check's
failure belongs to the macro placement and was left to it.
