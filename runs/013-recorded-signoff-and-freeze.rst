013: recorded sign-off run and RTL freeze
=========================================

Commit ``b04f374`` was cloned into an empty folder, and its CI run passed 15 of 15
steps in 42 minutes. ``make signoff`` then ran in the same checkout, with the
sign-off command on four cores (as commit ``eca8dbb`` sets it): the project's own
checks, then ``signoff run signoff/rre.toml --record``. It took 105 minutes and
wrote ``runs/signoff.csv``. The RTL is that of ``41a9fe0`` at one slice.

Verdict
-------

::

   PASS  slack        42 of 42 items passed, 1280 s
   PASS  clocks       16 of 16 items passed, 4764 s
   PASS  ir           2 of 2 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 5874 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 5497 s
   PASS  mutants      2 of 2 items passed, 6108 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other passing checks are size, placement, structure, design, grid, crossings,
equiv, rtl, coverage, parasitics, electrical, power, corners, bench, macros,
routing, exceptions, constrained, sdc and goals. Lock had nothing to compare in the
cloned folder; ``signoff lock`` in the working repository passes. Antenna is not
applicable because the kit has no antenna rules.

Figures from report.json
------------------------

============================== ===================================================
figure                         value
============================== ===================================================
setup, func                    SS +45.2 ps, TT +132.6 ps, FF +167.7 ps
hold, func                     SS +27.2 ps, TT +16.7 ps, FF +9.5 ps
setup, shift SS                +4,875.8 ps
clock latency, core_clk SS     315.0 ps mean at the registers
port skew, core_clk            29.8 ps at SS (bound 35.7), 19.1 ps at FF,
                               at ``u_ingress.group_skid[15]``
clock slew                     26.8 ps at most (bound 60)
IR drop                        VDD 1.84% (12.9 mV, context macro B),
                               VSS 1.89% (13.2 mV, context macro A)
power, TT workload             178.6 mW, of which macros 84.8 mW, clock 36.3 mW,
                               leakage 1.7 mW
DRC, LVS                       0 violations; 98,183 markers in 15 rules that stock
                               blocks break too, which sign-off does not judge
wire                           1,074,325 um, router markers 0
cells                          88,020 synthesized, 111,210 placed
die                            69,349.7 um2, cell area 19,693 um2, macros 18,059
                               um2
coverage                       lines 100%, branches 99.1%
mutants                        29 of 30 and 17 of 20 caught
============================== ===================================================

The project's own checks in the same run:

::

   check_floorplan: PASS utilization  55.97% of the 59148 um2 L at the floorplan
   check_vt_share: 111210 cells, LVT 17378, RVT 88791, SLVT 5041 (4.53%, at most 28.0%)
   check_reset_ports: PASS req_ready       from core_rst_n arrives   346.4 ps, needed    394.0 ps, slack    47.6 ps
   scan-shift: build/rre/results/asap7/rre/eco/6_final.v passed, the damaged copies failed as they must
   four-state: passed, the injected unknown failed as it must

Each of them also failed its bad case (a damaged layout, a DEF with 30% SLVT, a
bound of 100 ps on the reset fall, three damaged scan netlists, an unknown injected
on ``cq_last``), and ``make check-gds`` passed on the GDS with its bad case failing.

RTL freeze and outline
----------------------

The RTL is frozen at the content of ``41a9fe0`` (``rtl/`` has not changed since).
The outline that 56% starting utilization gives from its synthesized area
(32,699.4 um2 of cells and macros) is:

============================== ===================================================
figure                         value
============================== ===================================================
L width                        322.272 um
L height                       215.190 um
notch                          112.428 by 85.590 um, from x = 209.844 um and
                               y = 129.600 um
bounding-box die area          69,349.7 um2
area of the L                  59,727.0 um2 (core 59,148 um2)
============================== ===================================================

From here an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Not checked
-----------

Every timing and power figure through an SRAM rests on the typical-only fakeram
views and is an estimate. The IR drop rests on the specification's macro powers and
the workload's activity. The DRC deck ran on 146 of the die's 726 windows, as
sign-off draws them. Four mutants survive with no test; ``tb/README.rst`` gives the
reason for each.
