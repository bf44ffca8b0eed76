012: synthesis on virtual port clocks, setup repair at placement, reset fall timed
===================================================================================

The RTL is that of commit ``41a9fe0`` at one slice, unchanged in this run. Three
changes of constraints and flow were taken from synthesis to the ECO stage on
copies of the repository, with four flow threads and other work on the machine.

Synthesis built for a relaxed clock
-----------------------------------

Synthesis of the current RTL reported that its own estimate missed the clock by
246 ps and that the clock was out of reach, so it aimed at what it could reach and
built the whole netlist for about 960 ps. The paths that set this were not between
registers. With the period left free, the latest path was
``u_core_reset.last_stage[3]`` to ``hw_tvalid``, and the register-to-register paths
ended by 705 ps:

::

   Path from u_core_reset.last_stage[3]$_DFF_PN0_/QN to hw_tvalid: ... slack -80.578   (at 714 ps)
   Path from u_retire.retry_store[0][146]$_DFFE_PP_/QN to retry_qpi[0]: ... slack -80.205
   Path from ring_rst_n to ring_in_ready: ... slack -101.554

On a real clock, synthesis charges every port path with its estimate of the clock
tree's depth (176 ps): an output loses it. Our port budgets count from the
registers' mean clock arrival once the tree is built, so that charge does not
exist in the layout. ``constraints/rre_synth.sdc`` now reads the flow's
constraints with the port budgets on virtual clocks of the same periods, which
synthesis times from the registers' edge. Its estimate then met 714 ps with 2 ps
to spare, and the reset-port constraints below leave it 22 ps short on the reset
pin's net, well within reach.

========================================= ================ ================
figure                                    before           after
========================================= ================ ================
synthesis estimate                        -246 ps, relaxed -22 ps (reset net)
cells                                     86,564           88,032
clock gates                               3,688            3,456
SLVT in synthesis                         1.3%             3.0%
========================================= ================ ================

Placement
---------

Timed at SS with ideal clocks on the placement's wires, before any setup repair
(``scripts/path_families.tcl``), the new netlist missed on 201 endpoints with a
worst slack of -184.0 ps and -6.6 ns in all, against 1,136 endpoints, -146 ps and
-53.5 ns in run 011. The worst family is the slice's range test into its result
registers (``test_psn`` to ``res_offset`` and ``res_pool``), where an AO221x1
drove 12 fF of wire with a 197 ps slew. The placement stage then repaired setup
after detailed placement (``flow/post_detail_place.tcl``), which took 19 s and
left +21.1 ps, with no miss.

With the reset-port bounds below in the constraints, the same reading before
repair is -276.2 ps on ``core_rst_n`` to ``hw_tvalid`` and -173.9 ps on the range
test (290 endpoints, -11.9 ns), and the placement stage ends at +3.4 ps with no
miss. The placed design holds 107,702 components, 88,032 of them from synthesis.

Reset fall at the ports
-----------------------

The valid and ready ports fall with the reset pins through the clears of their
port chains. Sign-off's timing does not follow clear arcs, and the flow did not
either, so no repair saw these paths. Timed with clear arcs on the ECO layout of
the first two changes, at SS with the extracted parasitics:

::

   check_reset_ports: FAIL hw_tvalid       from core_rst_n arrives   652.9 ps, needed    357.0 ps, slack  -295.9 ps
   check_reset_ports: FAIL cq_valid        from core_rst_n arrives   595.4 ps, needed    394.0 ps, slack  -201.4 ps
   check_reset_ports: FAIL rsp_tready      from core_rst_n arrives   584.8 ps, needed    429.0 ps, slack  -155.8 ps

The reset pin reached the port chain of ``hw_tvalid`` through eleven buffers in
411 ps, since its only bound was one core period to the synchronizers' clears.
``constraints/rre_reset_ports.sdc`` turns clear arcs on for the flow and bounds the
ring ports by a ring period less their budget; the core ports take the existing
bound from the reset pins (a core period less their output budget). The flow then
repaired these paths like any other, and ``scripts/check_reset_ports.tcl`` times
them on the ECO layout:

::

   check_reset_ports: PASS hw_tvalid       from core_rst_n arrives   305.9 ps, needed    357.0 ps, slack    51.1 ps
   check_reset_ports: PASS req_ready       from core_rst_n arrives   346.2 ps, needed    394.0 ps, slack    47.8 ps
   check_reset_ports: PASS ring_in_ready   from ring_rst_n arrives   269.4 ps, needed   6000.0 ps, slack  5730.6 ps
   check_reset_ports: all 8 ports passed

With a bound of 100 ps on the core ports (``tests/cases/reset_ports_tight.sdc``)
all six core ports fail, as they must.

Route and ECO
-------------

================================= ============= ============= =============
figure                            run 011 CI    port clocks,  and reset
                                  (``987eb37``) placement     fall
                                                repair
================================= ============= ============= =============
flow's final setup                +17.3 ps      +9.0 ps       +37.1 ps
ECO stage, setup / hold           +7.7 / +8.9   +5.4 / +9.2   +34.4 / +9.7
ECO stage after input-port hold   n/a           n/a           +33.7 / +10.2
sign-off setup, func SS           +17.7 ps      passed        +45.2 ps
sign-off hold                     +8.4 ps       passed        +9.5 ps
router markers                    0             0             0
SLVT, final layout                3.3%          not read      4.6%
flow time, synthesis to ECO       n/a           7 min 26 s    8 min 28 s
================================= ============= ============= =============

Sign-off's slack, electrical and routing checks passed on the layout of the
middle column (42 of 42 slack items; its figures were not kept). The last column's
sign-off figures are those of its ECO layout with the input-port hold margin
below.

Clock tree and SRAM taps
------------------------

The clock-tree stage's report of the last column (design review R11):

::

   hold cells by the pin they serve: 34 SRAM inputs, 1433 scan inputs, 2314 others
   hold into 2590 SRAM inputs at FF: 2483 timed, 0 failing, worst slack 16.8 ps
   core_clk at slow: 28800 registers, latency 312.9 to 358.4 ps, mean 328.4, spread 45.4
   core_clk at fast: 28800 registers, latency 186.0 to 218.9 ps, mean 199.2, spread 32.9
   SRAM clocks early by 36.0 to 51.0 ps at FF (mean 44.9), 53.6 to 85.9 ps at SS (mean 72.0)

The payload bank 3 tap is 85.9 ps early at SS, 0.9 ps past the plan's figure of
about 85 ps that every SRAM input carries in its setup budget; setup is met there.

ECO stage and input-port hold
-----------------------------

Sign-off's slack check on the ECO layout of the last column failed hold at FF on
five endpoints, all from ``rsp_tdata`` into the ingress skid registers:

::

   fail hold/func/FF: -0.002927 ns (at least 0), rsp_tdata[982] to u_ingress.skid_beat[982]$_DFFE_PP_/D; 5 of 63625 endpoints miss

The ECO stage had read +9.7 ps there and repaired nothing. Sign-off times each
corner in a session of its own with its own extraction, and the port budgets count
from the register nearest the mean arrival of that corner; the ECO stage reads both
corners in one session. A global hold margin of 15 ps in the stage brought hold to
+16.2 ps but added 5,152 hold buffers, so the stage now gives only the input ports
a minimum input delay of -15 ps while it repairs. It then read -2.5 ps on four
endpoints, added 485 hold buffers, and sign-off's slack, electrical and routing
checks passed:

::

   PASS  slack        42 of 42 items passed
   figures: wire_length_um=1.0743e+06 period_ns=0.714 setup_slack_ns=0.045175 hold_slack_ns=0.0095

An estimate of the port registers' skew on that layout, at FF with sign-off's
extraction, put the latest registers (``u_ingress.group_skid``) 19.1 ps after the
mean, against sign-off's bound of 35.7 ps.

Not checked
-----------

The placement figures are estimates from the placement's wires with ideal
clocks, and the skew figure is our own estimate, not sign-off's clocks check. Every timing figure through an SRAM rests on the typical-only views.
