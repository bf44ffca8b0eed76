001: first synthesis at four slices
===================================

The first complete RTL (fifteen files, ``SLICES`` = 4) was synthesized with
``make synth`` against the flow constraints (functional clocks, ``scan_en`` left
free) at the SS corner, 0.63 V and 100 C, with the SRAM views at their typical
timing. All timing below comes from synthesis: ideal clocks, wires estimated from
fan-out and placement estimate, no repair. Figures that rest on the SRAM views are
estimates.

Result
------

================================ =============
figure                           value
================================ =============
instances, all                   240,818
macros                           27
flip-flops                       49,974
buffers and inverters            56,024
other logic cells                134,791
tie cells                        2
clock gates                      0
LVT / RVT / SLVT instances       16,519 / 205,590 / 18,682
SLVT share                       7.8% (limit 28%)
area, all                        65,067 um2
area, macros                     31,760 um2
area, standard cells             33,306 um2
area, flip-flops                 14,574 um2
WNS, ideal clocks                -394 ps
TNS, ideal clocks                -2,967 ns
WNS, layout estimate             -174 ps
================================ =============

Every flop is a ``DFFHQNx*`` but the four of the two reset synchronizers, which
are ``DFFASRHQNx1``. The synthesis script checks both rules and the SLVT share,
and fails the step otherwise.

The count is about three times the planned 84,000 placed instances, and the
standard-cell area about twice the plan's 17,000 um2. Flops alone come to 50,000.
The same RTL at fewer slices gives:

======= ========= ======= ==========
SLICES  instances flops   area (um2)
======= ========= ======= ==========
1       188,472   40,077  44,055
2       206,596   43,376  51,011
3       223,619   46,675  57,994
4       240,818   49,974  65,067
======= ========= ======= ==========

So one slice costs about 17,000 instances, and even one slice stays far above the
plan. The flops by unit show where the count lies:

============== =======
unit           flops
============== =======
``u_retire``   16,262
slices (4)     13,188
``u_payload``  8,806
``u_rotate``   4,891
``u_ingress``  2,544
``u_pool``     2,147
``u_place``    1,725
``u_csr``      407
============== =======

The retire unit keeps its per-QP state (list heads and tails, retry counts, timer
ages) for all 256 QP indices in flops, whatever ``SLICES`` is, and its
next-entry table of 512 x 9 bits is a register array. Synthesized alone, each of
the other units came to 7,700 (ingress), 5,000 (place), 16,400 (one slice),
22,600 (rotate), 25,800 (payload), 10,200 (pool) and 1,600 (CSR) instances, which
leaves roughly 100,000 for the retire unit. These unit figures are from separate
runs with a plain period and are only a guide.

Worst paths
-----------

The worst path into each unit, at SS with ideal clocks:

=================================================== ================================================ ========
start                                               end                                              slack
=================================================== ================================================ ========
``u_retire.work_qpi[6]``                            ``u_retire.next_entry[164][6]``                  -394 ps
``u_retire.ctl_row[5]``                             ``gen_slice[3].u_slice.reg_word[122]``           -265 ps
``gen_slice[1].u_slice.p1_psn[1]``                  ``gen_slice[1].u_slice.res_expected[0]``         -263 ps
``u_retire.ret_qpi[7]``                             ``gen_slice[0].u_slice.ring_count[34][4]``       -191 ps
``u_csr.counter[7][0]``                             ``u_csr.counter[7][31]``                         -172 ps
``u_retire.in_qpi[5]``                              ``u_pool.pool_free[9]``                          -163 ps
``rsp_tvalid`` (input)                              ``u_ingress.rsp_tready``                         -163 ps
``u_place.dec_rotate[6]``                           ``u_place.store[6][95]``                         -152 ps
``u_payload.store_count[0]``                        ``u_payload.fifo_count[6]``                      -134 ps
``u_place.dec_rotate[0]``                           ``u_rotate.rotated_keep[58]``                    -108 ps
``u_rotate.out_read``                               ``hw_tuser[64]`` (output)                        -12 ps
=================================================== ================================================ ========

The three kinds of miss:

* Per-QP arrays written at a decoded index. ``work_qpi``, ``ret_qpi`` and
  ``ctl_row`` fan out through a 256-way (or 64-way) decode to thousands of enables;
  the path is about 20 cells, half of them buffers of fan-out 20 to 45.
  The worst retire path:

  ::

     60.4    60.4 v  u_retire.work_qpi[6]$_DFFE_PP_/CLK -> QN (DFFHQNx1_ASAP7_75t_SL)
     85.4   280.5 v  _306449_/A -> Y (BUFx4_ASAP7_75t_R)          fan-out 29
     44.7   692.0 ^  _420344_/A -> Y (INVx5_ASAP7_75t_SL)         fan-out 45
    113.9   868.7 ^  _420349_/A -> Y (BUFx4_ASAP7_75t_R)          fan-out 42
   1076.1   arrival at u_retire.next_entry[164][6]   required 682.1   slack -394.0

* The slice's PSN arithmetic. ``p1_psn`` goes through an adder chain (full-adder and
  majority cells) into the expected-PSN compare and select in one cycle.
* The output skid buffer of the rotator. ``out_read`` selects between two entries
  for every one of the 1,250 ``hw_`` outputs, so ``hw_tdata`` and ``hw_tuser`` do
  not come straight from a flop and need a deep buffer tree inside 336 ps.

The register and the 32-bit counter paths in the CSR unit and the
``rsp_tvalid`` to ``rsp_tready`` path miss by 160 to 170 ps as well.

What follows
------------

* The instance count is for the architecture to settle. ``SLICES`` cannot bring
  it near 84,000, since the units outside the slices already hold about 170,000.
* The paths above need RTL changes (a pipeline stage after the QP decode, a
  registered ``hw_`` output, a split PSN compare) before layout can close them.
  Layout repair and the clock tree will not recover 400 ps.

Not checked
-----------

No layout was run on this netlist in this record, so hold, congestion and the
real wire delays are unknown. Timing in the shift mode was not looked at. The
netlist was not yet compared with the RTL by the equivalence checker.
