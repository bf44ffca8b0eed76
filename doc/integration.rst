Integration notes
=================

These notes are for the top-level owner who places ``rre`` twice, once per
adapter port, beside the send scheduler in the notch of its L.

Hand-off views
--------------

``make handoff`` builds every view from the ECO stage's layout into
``build/rre/handoff/``. The small views are also committed in ``handoff/``, and
``make update-handoff`` copies them there after the layout changes. Sign-off's
rebuilt check fails while a committed view differs from the one just built, so the
views carry no date and no path of the build machine. ``make check-handoff`` holds
every view to the signed-off layout.

======================== ========= ================================================
view                     committed content
======================== ========= ================================================
``rre.gds``              no        the block's layout on M1 to M7, fill included
``rre.lef``              yes       the abstract: the die's bounding box, every pin
                                   shape of the GDS, and obstructions over all that
                                   is drawn on M1 to M7
``rre_ss.lib``,          yes       timing models at SS (0.63 V, 100 C), TT and FF.
``rre_tt.lib``,                    The fakeram views are typical only, so every
``rre_ff.lib``                     model's SRAM paths are estimates
``rre.v``                no        the final netlist, without taps, fill and decaps
``rre.spef``             no        parasitics of the final layout, extracted with
                                   the kit's rules and via resistances as sign-off
                                   extracts them
``rre_func_ss.sdc`` to   yes       the constraints of each mode (``func``,
``rre_shift_ff.sdc``               ``shift``) at each corner (``ss``, ``tt``,
                                   ``ff``)
``rre_pins.csv``         yes       one row for each pin shape, in pin order
``derive_platform.tcl``  no        the seven-layer technology set-up, run against
                                   the installed kit
======================== ========= ================================================

The block's own mode files count every port budget from the mean clock arrival of
the registers, which a helper of the sign-off command finds on the built tree
through one reference register. The hand-off constraints need no helper. Each file
gives that register's early and late arrival at its corner as numbers
(``core_early``, ``core_late``, ``ring_early``, ``ring_late``), and every budget
takes the arrival that the timer would take from the register:

* an input budget adds the late arrival for setup and the early one for hold;
* an output budget subtracts the late arrival for setup and the early one for hold;
* a bound to output ports that ignores clock latency subtracts the same late
  arrival, since it is met against the output budget as written.

The files set the clocks propagated and expect the hand-off netlist and parasitics.
The shift files leave ``test_mode`` free and start no path at it, although the tester
holds it at 1. OpenSTA passes no clock edge through the kit's ``ICG`` cell while its
test enable is a constant, so holding ``test_mode`` would leave every register
behind a clock gate untimed in a plain session. The reset bypass muxes then time both
of their inputs, which can only cost slack.
Read in a plain OpenSTA session, they give every port group the worst slack that
the mode file gives at that corner within 0.5 ps, and sign-off's worst setup slack
at SS and hold slack at FF within 2 ps.

Each timing model is written in a session of its own, with only its corner's
libraries loaded, from that corner's functional hand-off constraints without their
driving cells, which would otherwise be counted into every arc. The models' delay
arcs and clock tree paths carry no derate, while their setup and hold checks do.
The top level must therefore apply the block's 5% early and late cell derates to
the block's instance too. So timed, with the drivers, loads and budgets of the
hand-off constraints, every port group's setup and hold slack at its inputs and
outputs, and each tree's insertion delay, must agree with the flat timing of the
layout within the tolerances below. ``make check-handoff`` holds every model to
them.

Model tolerances
~~~~~~~~~~~~~~~~

The top level plans its paths to the block on the models and signs off on flat
timing across the hierarchy. An error costs it something in either direction, so
each direction has a bound of its own. The bounds follow from the top's margins and
the port budgets and were stated before the layout that they now judge was read.

* A model is optimistic where it reads more slack than flat timing. The top closes
  on the model and meets the difference only at its flat sign-off, so the error must
  fit in the margin that the top keeps on these paths. The top times them with the
  specification's clock uncertainty, and we let model error take a quarter of it:
  5 ps of the 21 ps setup uncertainty of ``core_clk`` and 2 ps of its 8 ps hold
  uncertainty, 75 ps of the 300 ps and 2.5 ps of the 10 ps of ``ring_clk``.
* A model is pessimistic where it reads less slack. The top then meets a requirement
  that the block does not have, and gives away that much of the port's window, which
  runs from a minimum outside delay of 0 to the specification's outside delay. We let
  it give away 2% of the outside delay. At the core ports that is 6 to 7 ps, about a
  fifth of one ``BUFx2`` at SS (31 ps), less than any change that the top could make
  to its own side of the path.
* The top balances its own tree against the block's insertion delay, so an error
  there shifts every port path of that clock and is optimistic for setup or for hold.
  Insertion delays get the optimistic hold bound in both directions.

The scan ports take the bounds of ``core_clk``, the tighter ones, also for chain 15
on ``ring_clk``. Outputs are judged by their setup and hold slack against the
output budget, which is their clock-to-output delay at the constraints' load.

=============================== ============ =========== =========== =============
ports                           outside (ps) optimistic  optimistic  pessimistic
                                             setup (ps)  hold (ps)   (ps)
=============================== ============ =========== =========== =============
``rsp_``                        285          5.0         2.0         5.7
``req_``                        320          5.0         2.0         6.4
``hw_``                         357          5.0         2.0         7.1
``ack_``, ``retry_``, ``cq_``   320          5.0         2.0         6.4
``ring_``                       4,000        75.0        2.5         80.0
``scan_``, ``test_mode``        285.6        5.0         2.0         5.7
``core_clk`` insertion delay                             2.0         2.0
``ring_clk`` insertion delay                             2.5         2.5
=============================== ============ =========== =========== =============

Before these bounds, the check allowed 10 ps at inputs and 2 ps elsewhere in either
direction. Those figures were read off the first layout that the check judged, so
they were no independent bound.

The insertion delay of each tree runs from the clock pin, with the constraints'
driver, to its earliest register clock pin (early) and its latest (late), the
memories included. The figures are the flat timing of the layout of run 020, in ps.
The models' clock tree paths, derated, agree within 0.6 ps.

====== ================ ================ ================ ================
corner ``core_clk``     ``core_clk``     ``ring_clk``     ``ring_clk``
       early            late             early            late
====== ================ ================ ================ ================
SS     202.6            383.4            145.2            183.2
TT     157.5            290.9            110.8            137.5
FF     130.8            239.0            91.3             112.4
====== ================ ================ ================ ================

On that layout every group of every model is within its tolerance
(``make check-handoff``). The largest optimistic difference in hold is 0.2 ps (the
``req_`` outputs at SS and the ring outputs at TT) against 2 ps, and in setup the
ring inputs' 2.0 ps at TT against 75 ps. The largest pessimistic one is the hold of
the ``req_`` inputs, 1.4 ps at FF. The ``rsp_`` inputs' hold reads 0.4 to 0.5 ps
below flat timing at every corner.

How the models are kept close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model times each pin net from an ideal ramp at the pin, while flat timing drives
it from the top's driver, which sees the net's resistance. A long pin net therefore
parts the two. Before run 016 the ``ring_clk`` pin net ran 83 um to the tree's root
and put the model's ring clock about 2 ps late, and the 82 um ``cq_ready`` net put
the model's ``cq_`` input hold 3 ps high. ``ring_clk`` now enters a root buffer
beside its pin (0.7 um of wire), as ``core_clk`` does (5.6 um), and each ready input
(``hw_tready``, ``ack_ready``, ``retry_ready``, ``cq_ready``) its port buffer. With
an ideal ramp at every input in both, the earlier layout's model and flat timing
agreed within 0.3 ps at these ports.

A model takes its input checks from an ideal ramp at each pin, and the timer
raises that ramp's slew by ln 9 times the Elmore delay of the wire to the first
cell, while the top drives the pin as a lumped load whose slew already holds most
of the wire's. A long input wire was therefore slowed twice and read hold too well:
on the run 019 layout the 1.48 kohm wire of ``rsp_tdata[402]`` to its port buffer
put the SS model's ``rsp_`` input hold 3.2 ps above flat timing. For early timing
each input wire now gets the Elmore delay that makes the ramp from the hand-off
driver reach the first cell with the slew that the driver gives there through the
real wire. Its delay then comes out a little short, on the safe side for hold, and
setup keeps the extracted wire.

The router's timer times the inputs of a gate that carry one signal as switching
together, which OpenSTA does not. On the earlier layout that term took 8.6 ps off
one ``AO33x2`` arc on the ``ring_out_ready`` path, which made the hold table of the
ring inputs 8.6 ps higher than flat timing, and 6 ps off the ``hw_tready`` path. The
models are now written with each input timed alone, as the top level's timer and
sign-off's time them.

The OCV derates were ruled out as the cause by writing the SS model of the earlier
layout with them off and with each alone. The ring inputs' hold read 10.6 ps below
flat timing with no derate, and 10.2 to 10.6 ps with each derate alone or all of
them. Each derate alone does part the outputs and the insertion delays by up to
3.6 ps, because the top level derates the model's arcs as cells, their wires
included. A late cell derate alone made the outputs' setup read 3.6 ps low and a late
net derate alone 2.7 ps high. With equal cell and net derates, as the
specification's 5%, the two parts cancel, so the top must derate cells and nets
alike.

Pin order
---------

``rre_pins.csv`` has one row for each pin shape, with the columns ``pin``,
``direction``, ``layer``, ``edge``, ``x_um`` and ``y_um``, the last two being the
shape's centre. The rows go by edge, in the order that the edges follow one another
counterclockwise around the L from its southwest corner: ``south``, ``east``,
``notch_south`` (the notch's floor), ``notch_west`` (the notch's wall), ``north``
and ``west``. Along each edge the pins run by rising coordinate, from west to east
on the south, notch_south and north edges and from south to north on the others.
A shape belongs to the edge that it lies within 0.1 um of, and the notch's pins
stand 0.072 um back from its edges. The east and north edges carry no pins. The M7
supply stripes of ``VDD`` and ``VSS`` come last, as edge ``area``, from west to east.

Technology
----------

The block uses the kit's seven lower metal layers only. ``derive_platform.tcl``
is the same script that the block's build runs: it writes the technology LEF, the
RC table, the layer map and the router's layer list without M8, M9, V7 and V8.
The top level must use it too, or route above the block at its own risk: the
block has no shape on V7 or above.

Power and IR drop
-----------------

The block's supply pins are its M7 stripes, ``VDD`` and ``VSS``, which the top
feeds along their whole length. The static IR-drop limit of 3% of the 0.7 V supply
per rail is shared between the levels, since their drops add. The block takes half,
1.5% or 10.5 mV, as the power-grid note derives, and the other 1.5% is left to the
top's grid from its bumps down to the block's M7 stripes.

============ ============= ===================== ===================================
rail         block's share measured in the block left to the top (bumps to M7)
============ ============= ===================== ===================================
``VDD``      1.5%          1.19%, 8.30 mV        1.81%, 12.7 mV
``VSS``      1.5%          1.24%, 8.65 mV        1.76%, 12.3 mV
============ ============= ===================== ===================================

The measured drop is sign-off's static analysis with the stripes as ideal sources,
at the workload's power, on the run 020 layout. It meets the block's share, so the
top can take its own 1.5% (10.5 mV) per rail. The block's supply pins are its M7
stripes at a pitch of 31.488 um, a setting of the flow that no netlist change
moves; the power-grid note lists their positions.

Power by mode and corner, from ``make power-corners`` on the run 020 layout.
Function mode runs the bench's sustained workload on the routed netlist. Shift mode
assumes that every register and scan input toggles with probability 0.5 in each
10 ns shift cycle. The macro figure is each fakeram view's Liberty power plus the
specification's figure for each macro, so it is an estimate.

===== ====== ========= ========== ============= ============= ==============
mode  corner total mW  internal   switching     leakage       macros (share)
===== ====== ========= ========== ============= ============= ==============
func  SS     163.2     92.7       30.0          2.51          84.8 (52%)
func  TT     181.9     103.9      38.3          1.66          84.8 (47%)
func  FF     211.3     122.9      48.8          1.61          84.8 (40%)
shift SS     53.7      8.9        4.3           2.46          42.8 (80%)
shift TT     55.4      10.3       5.5           1.65          42.8 (77%)
shift FF     59.1      12.5       7.0           1.61          42.8 (72%)
===== ====== ========= ========== ============= ============= ==============

The TT function figure agrees with sign-off's power check on the same layout
within 1.5% (181.9 against 179.3 mW, ``--only power``). The specification's macro
figure has no mode, so it is counted in shift too, which is pessimistic there.

Clocks
------

``core_clk`` at 1.4 GHz and ``ring_clk`` at 100 MHz are asynchronous. Each has its
own tree inside the block, built from the clock pin. The top balances its own
registers at the core ports against the block's registers, whose insertion delay
the table under Hand-off views gives by corner. Every core port budget counts from
the mean clock arrival of the block's port registers. The spread of those
registers' arrivals (port skew) is within sign-off's bound at every corner: 19.9 ps
at SS against 35.7 ps, 19.1 ps at TT and 18.1 ps at FF, and 3.4 to 5.3 ps for
``ring_clk`` (run 020).

Port budgets
------------

The budgets are the specification's, as a share of the 714 ps core period (10 ns
for the ring) outside the block, with the driver and load of the constraints, a
``BUFx4`` and 5 fF at every port.

=================================== ============= ============================================
ports                               outside (ps)  register inside the block
=================================== ============= ============================================
``rsp_`` inputs                     285           the ingress beat register
                                                  (``u_ingress.main_beat``)
``rsp_tready``                      285           ``u_ingress.rsp_tready``, gated by its
                                                  port's reset chain
``req_`` inputs                     320           the retire unit's input registers
                                                  (``u_retire.in_*``, ``u_retire.req_ready``)
``req_ready``                       320           ``u_retire.req_ready``, gated
``hw_`` outputs                     357           the rotator's output word
                                                  (``u_rotate.out_word``); valid gated
``hw_tready``                       357           the load enable of ``u_rotate.out_word``,
                                                  through a buffer tree
``ack_``, ``retry_``, ``cq_``       320           the retire unit's output registers
outputs                                           (``u_retire.ack_*``, ``retry_store``,
                                                  ``cq_*``); valid gated
``ack_``, ``retry_``, ``cq_``       320           one register each in the retire unit
ready inputs
``ring_`` ports                     4,000         the ring node's registers (``u_csr.u_node``)
``scan_``, ``test_mode``            40% of period held static in function mode
=================================== ============= ============================================

"Gated" means that the valid or ready output leaves its register through an AND
gate with the last stage of its port's reset chain, which clears the port as the
reset falls.

The worst setup slack of the run 020 layout is on a port, +15.4 ps at SS from
``hw_tready`` into the rotator's output word, whose load enable fans out to the
1,024 data bits through a buffer tree. The worst hold slack, +9.9 ps at FF, is on a
scan path inside the block.

Resets
------

Each reset clears only its own domain, and the two may come in either order or
together. Each is asserted asynchronously, must be held low for at least 40 ns
(four ``ring_clk`` periods), and is released through its own synchronizer.

* While ``core_rst_n`` is low, every valid and ready output of the core ports is
  low within one core period less its output budget of the pin's fall, so no
  transfer takes place at a ``core_clk`` edge one period or more after it, even
  with the clock stopped. After the release the core clears its context memories
  for 64 cycles, and ``rsp_tready`` and ``req_ready`` stay low until then. Every
  registration, response and unfinished host-write burst is dropped.
* While ``ring_rst_n`` is low, ``ring_in_ready`` and ``ring_out_valid`` are low,
  within one ``ring_clk`` period less their output budget. A frame in flight is
  lost, and an access in flight across the clocks may still be performed by the
  core. A new frame can start once ``ring_in_ready`` is high after the release.

The interface specification (section Resets) gives the exact rules, which the
testbench checks with both clocks running and with each clock stopped across its
reset, all but the edge at which ``ring_in_ready`` rises after the release.

Register ring
-------------

``rre`` and the derivative ``rre4`` both answer at ring node 0, which their
netlists fix. On one daisy-chained ring the first copy would take every
request to node 0 and the second would never see one, so each of the two copies
of an adapter sits on a ring of its own.

Scan
----

Sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with ``scan_en`` high to
shift. ``test_mode`` must be 1 for the whole test, so that the reset synchronizers
pass the reset pins straight through and every clock gate is open during shift.
The chains are stitched by place, so their order changes with the layout and comes
with the netlist.

===== =========== ====== ========================================================
chain clock       length scan flops
===== =========== ====== ========================================================
0-13  core_clk    1,919  the core's registers; each chain inverts its data once
14    core_clk    1,920  the core's registers, not inverted
15    ring_clk    88     the ring node's registers, not inverted
===== =========== ====== ========================================================

Shift runs at the limits' 10 ns on both clocks. Chain 15 shifts on ``ring_clk``,
so the tester must clock both. The scan ports' budgets are 40% of the shift
period.

Routing blockage and the notch
------------------------------

The abstract obstructs M1 to M7 over the whole L, so the top routes around the
block. The kit's layers above M7 are not in this technology, so nothing may cross
the block. The notch, 112.428 um by 85.590 um in the northeast, is free on every
layer for the send scheduler.

The send scheduler's ports stand on the notch's inner edges, 0.072 um back from the
edge, on M5 along the notch's floor (y = 129.600 um) and on M4 and M6 along its
wall (x = 209.844 um):

=========================== ============= ==================================
ports                       edge          place (um)
=========================== ============= ==================================
``req_`` (270 pins)         notch floor   x = 211.98 to 279.42
``retry_`` (169 pins)       notch floor   x = 284.27 to 320.22
``ack_`` (34 pins)          notch wall    y = 156.11 to 188.51
=========================== ============= ==================================

The response stream, the ring, the clocks, resets and scan come in on the west
edge, and the host-write stream and completions leave on the south edge.
``rre_pins.csv`` gives every pin.

Known limits
------------

* One-beat packets are taken at 503 headers per 1,000 cycles, one header every two
  cycles, as the specification allows.
* Misaligned host buffers with a PMTU of 256 bytes reach 666 response beats taken
  at ``rsp_`` per 1,000 cycles, against 1,000 for aligned ones. Each packet then
  takes three host lines, so ``hw_`` is full.
* The fakeram views are typical only. The constraints allow their delays 10%. The
  kit's own cells around them are 1.599 times slower at SS than at TT in setup
  arcs, and with the SRAM arcs scaled by that ratio SS setup still meets by 9.1 ps;
  at a ratio of 2 it misses by 73.6 ps (``make sram-derate``, run 020). Every figure
  through an SRAM is an estimate.
* The models' agreement with flat timing rests on the router writing them and
  OpenSTA reading them, each as set up here. The input wires' early delays are
  matched for the hand-off driver, a ``BUFx4``; a top that drives the inputs
  otherwise should expect the ``rsp_`` input hold to differ from flat timing by a
  few picoseconds more.

Derivative ``rre4``
-------------------

The derivative is not released, and these notes describe its first full pass
(run 018). ``rre4`` has the ports, pin edges and budgets of ``rre``. Inside it the
slice ``rre_slice`` is a hardened block of 108 by 108 um with every signal pin and
its clock on M5 along its south edge and its supply pins on M6 straps at a 2.7 um
pitch. It has nothing on M7, so the top's M7 stripes cross it: VDD at x = 5.4 +
21.6 k um and VSS at x = 16.2 + 21.6 k um of the slice's own coordinates, with vias
onto its straps. The slice is placed R0 and MX, on a 10.8 um grid in x.

The slice's insertion delay from its clock pin to its registers is 168.1, 128.1 and
106.3 ps at SS, TT and FF without a driving cell. ``rre4`` drives each slice's clock
pin through a buffer chain from its tree, so that the slice's registers are clocked
near the top registers' mean.

Scan has 16 chains at ``rre4``: chain 15 holds the ring node's 88 flops, and chains
0 to 14 hold 2,671 or 2,672 flops each. Each slice adds two segments of 1,815 flops
(``scan_in[i]`` to ``scan_out[i]`` of the slice), and eight of the core chains hold
one segment each.
