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
router markers                    0             0             0
SLVT, final layout                3.3%          not read      4.6%
flow time, synthesis to ECO       n/a           7 min 26 s    8 min 28 s
================================= ============= ============= =============

Sign-off's slack, electrical and routing checks passed on the layout of the
middle column (42 of 42 slack items). The figures of the last column's sign-off
are in the CI run and the recorded sign-off run that follow.

Not checked
-----------

The placement figures are estimates from the placement's wires with ideal
clocks. Every timing figure through an SRAM rests on the typical-only views.
