Runs
====

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Timing is at the SS corner with 5% OCV
and 21 ps of setup uncertainty; before the clock tree the clocks are ideal. Hold
is reported from the clock-tree stage on, overflow from global routing and the
DRC count from detailed routing. Figures that rest on the typical-only SRAM views
are estimates.

===== ======================= ========= ============ ============ ====== ========== ========= ==============
run   record                  stage     WNS (ps)     TNS (ns)     hold   overflow   DRC       area (um2)
===== ======================= ========= ============ ============ ====== ========== ========= ==============
001   first synthesis         synthesis -394         -2,967       n/a    n/a        n/a       65,067
002   CI trial                placement -420         -12,001      n/a    n/a        n/a       74,054
003   first placement         placement -458         -1,109       n/a    128 trk    n/a       65,357
004   placement, 127k cells   placement -491         -372         n/a    n/a        n/a       57,520
===== ======================= ========= ============ ============ ====== ========== ========= ==============

Run 001 is timed by synthesis alone, with wires estimated from fan-out; its
layout estimate gives -174 ps. Run 002 is timed after detailed placement with
ideal clocks.
