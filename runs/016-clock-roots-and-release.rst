016: clock roots at the pins, hand-off models, release run
==========================================================

Run 015 signed the block off, but ``make check-handoff`` found the timing models
off flat timing at the ring ports. This run found the causes, changed the layout and
the writing of the models where they lay, judged the models against tolerances
stated beforehand from the port budgets (``c872a6a``), and made the release run of
the result.

Causes
------

The SS model of the run-015 layout was written six times, with the OCV derates off,
with each of the four derates alone and with all of them, and each was timed against
flat timing with the same derates. The ring inputs' hold read 10.6 ps low with no
derate and 10.2 to 10.6 ps low in every other case, so the derates were not the cause.
Each derate alone did part the outputs by up to 3.6 ps and the insertion delays by
up to 2.2 ps, in opposite directions for cell and net derates, which cancel when the
two are equal.

Two causes were left.

- Pin nets. With an ideal ramp at every input in place of the constraints' driver,
  in both the model and flat timing, the ring outputs, the ring insertion delays and
  the ``cq_ready`` hold agreed within 0.3 ps. The ``ring_clk`` pin net ran 83.5 um to
  the tree's root and the ``cq_ready`` net 82 um to its port buffer. The model times
  such a net from an ideal ramp at the pin, flat timing from the driver.
- Joint inputs. The 8.6 ps left at the ring inputs' hold came from one ``AO33x2`` arc
  on the ``ring_out_ready`` path, which the router's timer gives 50.0 ps and OpenSTA
  58.2 ps at the same slew and load (both derated). The router's delay calculation
  reports "inputs that switch together: delay -8.59" for it. With that term off, the
  model's hold at the ring inputs read 1.7 ps low and at ``hw_tready`` 0.0 ps, against
  10.2 and 6.2 ps.

Fixes
-----

- ``ring_clk`` drives a ``BUFx12f`` root placed at its pin and fixed before the tree
  is built (``flow/cts.tcl``). The tree builder put a root cell of its own ahead of it,
  which the post-tree hook removes. ``core_clk``'s root was already beside its pin.
- The port buffers of ``hw_tready``, ``ack_ready``, ``retry_ready`` and ``cq_ready``
  are moved to their pins after placement. The data buses keep theirs near their
  registers.
- The model step turns the router's joint timing of gate inputs off (tools hook).
- The hand-off shift constraints leave ``test_mode`` free. With it held at 1, OpenSTA
  passed no clock edge through the clock gates and left the registers behind them
  untimed, and the shift hold at FF read 11.8 ps against sign-off's 8.9 ps once the
  new layout moved the worst path behind a gate.

Layout before and after
-----------------------

============================== ============================ ============================
figure                         run 015                      run 016
============================== ============================ ============================
``ring_clk`` pin to root       83.5 um routed               0.7 um routed
``core_clk`` pin to root       0.8 um                       5.6 um
ECO stage, own timing          setup +12.7, hold +10.1 ps   setup +21.7, hold +5.7 ps
============================== ============================ ============================

Clock arrival is the mean at the port registers, as sign-off reports it. The core
tree was built again from the changed placement and came out 25 to 32 ps later and
with more spread, which the port budgets follow, since they count from that mean.

============================== ============================ ============================
figure (sign-off)              run 015                      run 016
============================== ============================ ============================
clock arrival, ``core_clk``    300.2 / 224.3 / 181.8 ps     332.1 / 249.8 / 204.0 ps
(SS / TT / FF)
clock arrival, ``ring_clk``    166.6 / 123.6 / 99.5 ps      155.5 / 117.2 / 95.9 ps
port skew, ``core_clk``        16.7 / 12.8 / 11.2 ps        21.3 / 15.2 / 12.9 ps
                               (bound 35.7)                 (bound 35.7)
port skew, ``ring_clk``        3.1 ps at SS                 4.5 / 4.8 / 5.0 ps
                                                            (bound 500)
clock skew, clock slew         35.2 ps, 24.5 ps             47.8 ps, 25.0 ps (bound 60)
setup, func                    +10.5 / +106.3 / +154.5 ps   +18.7 / +107.6 / +154.0 ps
hold, func                     +28.6 / +17.9 / +9.7 ps      +22.2 / +14.5 / +8.9 ps
setup, shift, SS               +4,851.0 ps                  +4,863.9 ps
============================== ============================ ============================

Setup at SS gained 8.2 ps and hold at FF lost 0.8 ps. Neither is the root buffer's
doing alone: the layout was placed, clocked and routed again, and the ECO stage
repaired it again. The ring paths have 4 ns budgets and moved only with the ring
tree.

Models before and after
-----------------------

Model slack less flat slack, in ps, for the items that missed or came nearest, with
the run-015 layout and writing against run 016's (``make check-handoff``).

============================== ===================== =====================
item                           run 015, SS/TT/FF     run 016, SS/TT/FF
============================== ===================== =====================
ring inputs, hold              -10.2 / -7.0 / -5.6   +0.1 / +0.2 / +0.1
ring outputs, setup            -2.6 / -2.4 / -2.2    -0.2 / -1.1 / -0.5
``ring_clk`` late insertion    +2.0 / +1.9 / +2.2    +0.3 / +0.2 / +0.1
``cq_`` input, hold            +2.9 / +2.9 / +2.8    -0.3 / -0.2 / -0.3
``hw_`` input, hold            -6.2 / -3.9 / -3.2    -0.4 / -0.2 / -0.2
``req_`` inputs, hold          +1.0 / +1.1 / under 1 +1.5 / +1.7 / +1.7
============================== ===================== =====================

Every item of every model is within the tolerances of ``c872a6a``. The ``req_``
inputs' hold is the nearest, 0.3 ps inside its optimistic bound of 2 ps at TT and FF.
Their pin nets run up to 74 um to port buffers near the registers, which the fix
left in place.

Release run
-----------

Commit ``daea301`` was cloned into an empty folder. ``make signoff RELEASE=1`` built
every stage and passed the project's own checks and the hand-off views, and its
sign-off step stopped at once: the command records and releases in separate runs
("CI and releases compare figures with the record"). The layout's DEF equals that
of the working build, byte for byte. ``signoff run --only power`` was run first, to
see that the power figure stayed within the record's 2% (179.08 against 179.35 mW),
and then ``signoff run signoff/rre.toml --release -j 4`` in the same checkout:

::

   PASS  ir           2 of 2 items passed, 4594 s
   PASS  clocks       16 of 16 items passed, 4624 s
   PASS  gatesim      24 of 24 items passed, 5279 s
   PASS  drc          3 of 3 items passed, 5947 s
   PASS  mutants      2 of 2 items passed, 6130 s
   PASS  faults       5 of 5 items passed, 324 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rre: 30 passed; not applicable: lock, frozen, antenna, levels

It took 108 minutes on four cores. The record check compared the main figures with
``runs/signoff.csv`` of run 015, which stays as it was: setup 18.7 against 10.5 ps,
within 2% of the period, cell area 19,781 against 19,804 um2, wire 1,067,258
against 1,073,134 um, power 179.1 against 179.3 mW.

Other figures of the release run: static IR drop VDD 1.83% (12.8 mV), VSS 1.89%
(13.2 mV), both at the context macros; DRC 0 violations and 95,351 stock markers
that sign-off does not judge; router markers 0; 112,605 placed cells, 88,020
synthesized; SLVT 4.08% (``make check-vt``); reset fall at the ports +58.1 ps
worst, at ``hw_tvalid``; coverage 100% of lines and 99.1% of branches; mutants 30
of 30 and 17 of 20 in control logic; faults 5 of 5. Scan shift through all 16
chains, the four-state run and the floorplan check passed in the same checkout.

Not checked
-----------

Figures through an SRAM rest on the typical-only fakeram views and are estimates.
The power table by mode and corner in the integration notes was not measured again.
The routing stage's global route of this layout reports one track of overflow on
one gcell edge in its last pass, and detailed routing ends with no violation; the
congestion map was not drawn again.
CI was not run on ``daea301`` as a whole; its steps ran on the working build
(layout checks, early run, equivalence, scan shift, own checks) or in the release
run (bench, coverage, mutants), and it runs on landing. The tree builder's own root
cell for ``ring_clk`` was first left in series with the fixed one; the hook that
removes it works on the odb directly, since ``remove_buffers`` left it in place
without a message.
