008: the header-path cuts to GDS
================================

The netlist of run 007 (RTL of commit ``852da12``, 87,593 cells, 28,383 flops) was
taken from synthesis to the GDS with ``make final`` and eight threads, in a copy of
commit ``6c9cbb8`` with the layout scripts of run 006. Among them is the test_mode
tree with four buffers to each buffer above its leaves, which came after the
commit of run 006. The pass took about ten minutes.

Result
------

============================ ====================== ======================
figure                       run 006                run 008
============================ ====================== ======================
die                          316.602 x 211.410 um   320.652 x 214.110 um
setup WNS, placed, ideal     -210 ps                -209 ps
setup WNS, after the tree    -54.5 ps               -63.8 ps
setup WNS, sign-off          -25.7 ps               -31.5 ps
setup TNS, sign-off          -3.0 ns                -5.0 ns
failing endpoints, sign-off  267 of 57,777          291 of 62,931
worst hold slack, sign-off   +7.5 ps                +8.7 ps
clock buffers, core_clk      4,313                  5,010
SRAM taps early, FF          27.2 to 52.5 ps        24.9 to 53.1 ps
SRAM taps early, SS          60.2 to 91.3 ps        36.3 to 84.3 ps
hold into SRAMs at FF        0 of 2,483 failing     0 of 2,483 failing
hold cells, final            9,172                  8,737
cells, final                 109,403                113,852
router markers               951 (946 notch pins)   952 (946 notch pins)
wire                         1,038,709 um           1,064,895 um
design area                  36,877 um2             38,014 um2
============================ ====================== ======================

The worst of sign-off's setup misses lie on ``cq_ready`` into
``u_retire.pending``, the family that run 007 names and that still needs its
register. Slice row 2 is tapped only 24.9 ps early at FF and 36.3 ps at
SS after repair, on a level-5 net of the tree: its tap met the target when it was
chosen, and the registers ahead of it moved later in repair.

Checks
------

- ``signoff run --only slack,electrical,routing`` on this run's files, with the
  seven-layer platform: electrical PASS (13 of 13), routing PASS, slack FAIL
  (setup, func, SS, -31.5 ps; hold met).
- ``make check-gds`` passed, and the kept bad case failed.
- ``make check-floorplan`` passed on the placement, and its self-test failed the
  damaged copy.
- ``make scan-shift`` passed all 16 chains of the final netlist, and the three
  damaged copies failed.
- The scan swap kept all 15 path exceptions, and no stage's log has STA-3294 or
  STA-3158.

- The early sign-off run on this placement passed placement (taps), constrained,
  exceptions and sdc. It ran in the copy of the commit, where the lock file of the
  limits is absent, so the lock item was not applicable.

Not checked: IR drop, power, the DRC and LVS decks, sign-off's clock checks, gate-level
simulation and equivalence of the routed netlist. Every figure on a path that
touches an SRAM rests on the typical-only views and is an estimate.
