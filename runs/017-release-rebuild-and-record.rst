017: release 1.0 rebuilt, its checksums and recorded figures
============================================================

Run 016 signed off release 1.0 (commit ``daea301``) but gave no checksums of its
files, and ``runs/signoff.csv`` still held run 015's figures. The machine that made
run 016 is gone, and its build with it. This run rebuilt the release in a clean
clone of ``daea301`` and recorded its figures.

Rebuild
-------

``make eco`` in the clone (synthesis at 8 threads, layout at 4, as the release)
took 10 minutes, and ``make handoff`` 8 more. The release's own DEF was never
recorded, so the rebuilt layout was compared with what the release did commit: the
eleven hand-off views in ``handoff/`` (abstract, pin list, Liberty of three corners
and six constraint files), which ``make update-handoff`` copied from the release
run's build. Every one is byte-equal to the rebuilt view. The rebuilt layout's
recorded figures below also match run 016's within 0.1 ps of slack.

A second build, from ``main`` at commit ``861e839`` (levels in the Makefile, the
slice's scan ports in the RTL), gave a byte-equal synthesized netlist, DEF and
final netlist. Its GDS differs from the clone's in bytes and equals it in geometry
(KLayout's ``LayoutDiff``), since a GDS header carries the time it was written.

Checksums
---------

Sizes in bytes and the first 16 hex digits of SHA-256. The SPEF files carry the
time they were written on their ``*DATE`` line, so the last column hashes each
without that line. Sign-off extracts one set of parasitics, and its three corner
files are equal.

========================================== =========== ================ ================
file                                       bytes       SHA-256          without *DATE
========================================== =========== ================ ================
``eco/6_final.def``                        152,099,868 40ff30ae3f086f47
``eco/6_final.gds`` (flow)                 169,487,404 a7c6937a7fde4008
``eco/6_final.v`` (flow)                   15,397,123  677d8112d8d1c198
``eco/6_final.spef`` (flow)                162,959,738 7f837d4b2814ac8b d89ef26a1459b70b
``synth/rre.v``                            12,497,943  4b3fe5b9d8957f64
sign-off ``layout/final.v``                15,397,072  33305fb804795b37
sign-off ``parasitics/SS.spef``            208,927,649 a93ee68a0a3cddd1 6f4668f41bb34078
sign-off ``parasitics/TT.spef``            208,927,649 a93ee68a0a3cddd1 6f4668f41bb34078
sign-off ``parasitics/FF.spef``            208,927,649 a93ee68a0a3cddd1 6f4668f41bb34078
``handoff/rre.gds``                        169,487,404 a7c6937a7fde4008
``handoff/rre.v``                          15,397,072  f9d2a1f9ac010c4a
``handoff/rre.spef``                       208,927,649 566584c794b4a2b0 6f4668f41bb34078
``handoff/rre.lef``                        4,637,769   14c1693a1500b744
``handoff/rre_pins.csv``                   135,300     84102376f9f4c047
``handoff/rre_ss.lib``                     8,224,022   e84aeb22f077f98d
``handoff/rre_tt.lib``                     8,387,173   fb36c8b80e6093e9
``handoff/rre_ff.lib``                     8,385,731   2f83a6adab8ff146
``handoff/rre_func_ss.sdc``                7,820       f7fd3ccdf913da50
``handoff/rre_func_tt.sdc``                7,810       316d421b23461a83
``handoff/rre_func_ff.sdc``                7,813       5105e43ed0284604
``handoff/rre_shift_ss.sdc``               6,228       33d196a6260ee9c0
``handoff/rre_shift_tt.sdc``               6,218       76e1e0c23212102f
``handoff/rre_shift_ff.sdc``               6,221       1bd6c71fe857008e
``handoff/derive_platform.tcl``            7,082       ba1a639e63fc6b82
========================================== =========== ================ ================

The ``eco/`` files lie under ``build/rre/results/asap7/rre/``, sign-off's under
``build/signoff/rre/``, and the ``handoff/`` files are those that ``make handoff``
writes under ``build/rre/handoff/``; the committed ones of that list are byte-equal
to them.

Global routing and detailed routing
-----------------------------------

The routing stage's first global route of the release layout overflows 36,607
tracks on 14,805 gcell edges. Its passes bring that to one track on one edge, which
the last pass reports as over the router's adjusted capacity with real tracks free
(GRT-9010), and 22.5% of all tracks are used. Detailed routing starts from 44
markers in its seventh pass, is at 2 in the eighth and ends with none after the
ninth (1,065,659 um of wire). The README's row said "none", which was run 014's
layout, not the release's.

Power by mode and corner
------------------------

``make power-corners`` on the rebuilt layout gave 180.5 mW in function mode at TT
(sign-off's power check 179.1 mW, +0.8%), 162.0 mW at SS and 209.4 mW at FF, and 53.2
to 58.3 mW in shift mode. The integration notes hold the table.

Pictures
--------

``make pictures`` drew the five pictures in ``doc/img`` from the rebuilt layout.
The west edge's pin rulers now stand side by side at a 7 um step, so the labels of
``ring_``, ``scan``, the clocks and ``rsp_`` no longer lie on one another.

Recorded sign-off
-----------------

``signoff run signoff/rre.toml --record -j 3`` in the clone ended in SIGNOFF PASS
(29 checks passed; lock, frozen, antenna and levels not applicable, and record
not judged in a recording run) after 172 minutes beside other work, and wrote
``runs/signoff.csv``:

::

   PASS  slack        42 of 42 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 6816 s
   PASS  drc          3 of 3 items passed, 8586 s
   PASS  mutants      2 of 2 items passed, 9129 s
   PASS  faults       5 of 5 items passed, 497 s
   SIGNOFF PASS rre: 29 passed; not applicable: lock, frozen, antenna, levels, record

============================== ================== ==================
figure                         run 015 (old csv)  run 017
============================== ================== ==================
setup slack, func SS           +10.5 ps           +18.7 ps
hold slack                     +9.7 ps            +8.9 ps
cell area                      19,804 um2         19,781.3 um2
wire length                    1,073,130 um       1,067,260 um
power, TT workload             179.35 mW          179.08 mW
============================== ================== ==================

The other figures (bench, areas of die and core, synthesized cells, endpoints,
exceptions) did not change. Setup, hold and power equal run 016's release run.

Not checked
-----------

The release target, ``make release`` (the recorded run, then the release bars in a
run of their own), was written in this run and has not been run whole: its two
sign-off runs take about four hours on this machine beside other work. Its parts
have run: ``make signoff``'s own checks in run 016 and the recorded run here.
