009: the retire rework to GDS
=============================

The one-slice netlist of commit ``3d8ecee`` (the retire, CSR and header-path
rework of ``3677994``, 85,294 cells, 28,830 flops) was taken from its placement
through the clock tree, routing and the GDS with ``make final`` and four threads,
in a copy of that commit with its own layout scripts. The clock tree, routing and
final stages took 3 minutes 13 seconds. Sign-off then ran its slack, electrical,
routing, antenna, grid, macros and placement checks on the final layout.

Result
------

============================ ====================== ======================
figure                       run 008                run 009
============================ ====================== ======================
setup WNS, after the tree    -63.8 ps               +1.4 ps
setup WNS, flow's final      not recorded           +36.4 ps
setup WNS, sign-off          -31.5 ps               +36.5 ps
failing endpoints, sign-off  291 of 62,931          0
worst hold slack, sign-off   +8.7 ps                +8.3 ps (func, FF)
SRAM taps early, FF          24.9 to 53.1 ps        32.3 to 48.3 ps
SRAM taps early, SS          36.3 to 84.3 ps        49.7 to 75.3 ps
hold cells, final            8,737                  9,695
cells, final                 113,852                111,777
router markers               952 (946 notch pins)   952 (946 notch pins)
wire                         1,064,895 um           1,067,542 um
design area                  38,014 um2             38,011 um2
============================ ====================== ======================

Setup is met at every corner. The worst sign-off paths now start at the ports, not
in the retire unit: ``rsp_tkeep[83]`` into ``u_ingress.skid_beat[1024]`` (+36.5
ps), ``req_qpi[0]`` into ``u_retire.same_qp`` (+38.9 ps) and ``rsp_tkeep[95]``
into ``u_ingress.main_beat[1025]`` (+41.3 ps). The first internal path,
``u_rotate.line_first`` into ``u_rotate.line_next[56]``, has +46.1 ps.

Global routing used 27.8% of the tracks and left 374 tracks over the router's
adjusted capacity, 305 of them on M6, mostly beside FIFO bank 1, at its west edge
in the FIFO's channel and at its east edge. Detailed routing closed all of them.

Faults found
------------

Sign-off failed the electrical check on ``port_buffers``:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_in_valid, ring_rst_n

The flow's port buffering had given both inputs a buffer, so the placement hook
passed over them. Placement repair replaced each with a repair buffer, and the
clock-tree step's repair removed it, leaving ``ring_in_valid`` on an AND gate and
``ring_rst_n`` on the reset synchronizer's flops.

Besides the 946 notch markers, the router's own checker left six spacing markers:

- slice rows 1 and 2, back to back, 14 nm apart on M1 to M4 (``flow/macros.tcl``
  floors x to the site grid, and the 33.25 um macro is no whole number of sites);
- the window macro and descriptor 0, 20 nm apart on M4, for the same reason;
- the pin ``ack_psn[17]`` on M6, 48 nm from the end of a VSS strap, where the
  wide-metal spacing is 72 nm. The pin script kept only the minimum spacing from
  straps.

Sign-off's router check reported none of these and passed, as did placement,
grid and macros. Slack failed only on the pending row ``rre:slack:*``, under which
nothing fails any longer. Run 010 takes up all four faults.

Not checked
-----------

The constrained, sdc and exceptions checks were stopped after 38 minutes, still
in their timing audit of the routed layout, so that run 010 could use the
machine. IR drop, power, the clock checks, the DRC and LVS decks, gate-level
simulation and equivalence of the routed netlist were not run. Every figure on a
path that touches an SRAM rests on the typical-only views and is an estimate.
