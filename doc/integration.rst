Integration notes
=================

These notes are for the top-level owner who places ``rre`` twice, once per
adapter port, beside the send scheduler in the notch of its L.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into
``build/rre/handoff/``. Each timing model is written in a session of its own,
with only its corner's libraries loaded, and from the functional SDC without
its driving cells, which would otherwise be counted into every arc.

======================== =====================================================
view                     content
======================== =====================================================
``rre.gds``              the block's layout on M1 to M7, fill included
``rre.lef``              the abstract
``rre_ss.lib``,          timing models at SS (0.63 V, 100 C), TT and FF. The
``rre_tt.lib``,          fakeram views are typical only, so every model's
``rre_ff.lib``           SRAM paths are estimates
``rre.v``                the final netlist, without taps, fill and decaps
``rre.spef``             parasitics of the final layout, from the platform's
                         extraction rules
``rre_func.sdc``,        the block's constraints by mode
``rre_shift.sdc``
``rre_pins.csv``         pin order: name, direction, layer and the centre of
                         each pin shape in um, from west to east
``derive_platform.tcl``  the seven-layer technology set-up, run against the
                         installed kit
======================== =====================================================

Technology
----------

The block uses the kit's seven lower metal layers only. ``derive_platform.tcl``
is the same script that the block's build runs: it writes the technology LEF, the
RC table, the layer map and the router's layer list without M8, M9, V7 and V8.
The top level must use it too, or route above the block at its own risk: the
block has no shape on V7 or above.

Power
-----

The block's supply pins are its M7 stripes, ``VDD`` and ``VSS``. The static
IR-drop limit of 3% per rail is shared between the levels, since their drops
add. The block is designed to a share that the power-grid note states, with
the rest left to the top's grid from its bumps down to M7.

Clocks and resets
-----------------

``core_clk`` at 1.4 GHz and ``ring_clk`` at 100 MHz are asynchronous. The
timing model gives the insertion delay of each tree, which the top balances
against its own registers at ``rsp_``, ``req_``, ``hw_``, ``ack_``,
``retry_`` and ``cq_``. Both resets are asserted asynchronously and must be
held low for at least 40 ns.

Scan
----

Sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15 holds the
ring node's flip-flops and shifts on ``ring_clk``; chains 0 to 14 shift on
``core_clk``. ``test_mode`` must be 1 for the whole test, so that the reset
synchronizers pass the reset pins straight through and every clock gate is
open during shift.
