019: engine faults at the ports, the block's IR share and fixed supply pins
===========================================================================

Cases worked at the ports of ``rre`` at one and four slices, and of ``rre4``, found
eight faults of the engine (design review rows E1 to E8) and two of the layout's
supply (E9, E10). This run carries every fix but E7's into one new layout of
``rre`` at one slice, from synthesis on, with the release's scripts otherwise.

RTL
---

The retire unit changed most:

- Retry counts left the slice rows for flip-flops of the retire unit, one count of
  three bits per QP of a built slice. Every accepted packet of the QP clears its
  count and so does OPEN, so reordering no longer spends it (E3) and a count never
  outlives the read that finished (E6).
- The head of the reissue queue is checked in two cycles, without a row sequence.
  A request over the limit leaves the queue at once and raises a per-QP close flag,
  which waits for a drain record; requests of a flagged QP are dropped. The queue
  thus waits on ``retry_ready`` alone, which breaks the circular wait between a
  close, the two drain records and ingress (E1).
- Each queue entry keeps its read's pool index and dies when the read's completing
  packet is reported or the read retires (E5).
- The service encoder takes QPs in turn, round robin from the QP picked last (E4).

The slice accepts the opcodes with which a responder answers a reissued READ (E2)
and lost its count ports. The pool counts an item at offset 0 of its read as unable
to push a request, which frees dispatch for one-beat packets out of order (E8).

The protocol model, brought to the new rules, found that counting every request
with progress clearing the count still let reordering close a QP at a limit of 1 or
2: two gaps opened at once push two requests, which are checked in a row with no
progress between them (counterexample 10). Only timer requests now count and meet
the limit, but for a limit of 0, which still closes a QP at its first request. A gap
request follows a newly accepted packet, so requests stay bounded by the packets
received. The testbench's two-read case at a limit of 1 fails on the first fix and
passes on the second.

E7 is not fixed. At one READ every four cycles a registration takes both odd row
slots of each pair, so the retirement row reads find no slot, and one engine serves
a QP in about 14 cycles. ``smallreads`` measures 476 and 924 beats per 1,000 cycles
against 1,000 (404 and 666 on release 1.0's RTL); ``signoff/pending`` lists it.

Grid and pins
-------------

The release layout reads 1.83% on VDD and 1.89% on VSS, over the block's share of
1.5%. A rebuild of the release netlist gave sign-off's figures exactly, at the two
64x28 context macros. Each draws about 4.9 mW, the specification's 1 mW and about
3.9 mW on its clock pin, and the core grid has a single M6 strap of each net across
its 6 um, which carried that current sideways to the M7 stripes. Solving the grid's
resistor network again and reading the drops by layer put 9.5 mV of the 13.6 mV at
macro A on VSS in the M6 nodes, 11.9 mV in M5 and the rest in the M4 bars. A macro
grid over each context macro (M5 straps every 1.152 um, three M6 straps of each net
0.576 um wide every 2.176 um, vias from M4 to M7) took the release netlist to 1.25%
and 1.24%, with the peak in the logic between two stripes.

The M7 pitch, the block's supply pin pitch, is now a flow setting, 31.488 um as
released, and no longer follows the netlist's power. The pin list files every supply
stripe as ``area``; it had put the seven stripes under the notch under
``notch_south``. The abstract check now holds every supply pin to ``area`` and fails
on the released pin list.

Outline
-------

The new netlist is 3.3% larger (15,543 against 15,047 um2 of synthesized cells), and
the L at 56% would have grown to 324.7 by 216.8 um, past the frozen 69,349.7 um2. The
floorplan keeps the 793 rows fixed at RTL freeze, so the outline and every pin stay
where the top has them, at 56.81% starting utilization, within the floorplan check's
point of 56%.

Layout
------

The flow ran at four threads, as CI does, from synthesis to the ECO stage, and
repeats exactly at that count. A first run of the changed RTL at six threads read
-23.8 ps at sign-off on port paths (``rsp_tkeep`` into the ingress beat register,
``hw_tready`` into the rotator's output word), each with two to four hold buffers
that the ECO stage's port margin had put in; at four threads the same RTL read
+31.6 ps. The second, with the grid and the kept outline, read +16.1 ps and an IR
drop of 1.49% on VSS (10.4 mV at a gated clock buffer in the logic, 0.05 mV inside
the share). The layout of this record is the third, after the second RTL change:

::

   ECO before: setup -19.8 ps (120 endpoints failing), hold 3.2 ps (0 failing)
   ECO after: setup 11.2 ps (0 endpoints failing), hold 3.1 ps (0 failing)
   ECO after, SRAMs at 1.65: setup 8.4 ps

Sign-off ran every check on this layout in two runs, since the testbench's
rules were still being brought to the second RTL change while the layout's checks
ran: the layout's checks at commit ``808114d`` (22 passed, frozen, antenna and
levels not applicable) and the testbench's at ``6676efc`` (lock, design, bench,
coverage, mutants, gatesim and faults passed). The goals check of the first run
failed only because that run measured no bench figures:

::

   ERROR goals        1 of 3 items passed, 0 s
           error bench_beats_per_kcycle: this run measured no figure bench_beats_per_kcycle
   PASS  faults       5 of 5 items passed, 577 s

The second run measured 1,000 beats per 1,000 cycles and a latency of 10 cycles,
which meet those goals, and the outline goal passed. The mutant check leaves
mutant 22 (the slice's fresh bits with ``header_read`` stuck at 1), new with this
RTL, beside 94, 102 and 107. The project's own checks passed on the layout: the
floorplan, the GDS layers, the SLVT share (4.41%), the reset fall at the ports, the
scan shift through all 16 chains, the four-state run and equivalence.

=================================== ========================== ==========================
figure                              run 017 (release)          run 019
=================================== ========================== ==========================
synthesized cells                   88,020                     92,174
cell area, sign-off                 19,781 um2                 20,484 um2
power, workload                     179.1 mW                   180.8 mW
synthesized cell area               15,047 um2                 15,543 um2
cells in the final layout           112,605                    117,788
outline                             322.272 x 215.190 um       same
starting utilization                55.97%                     56.81%
setup, func SS                      +18.7 ps                   +31.3 ps
hold, func FF                       +8.9 ps                    +8.6 ps
static IR drop, VDD                 1.83% (context macro B)    1.28%, 8.97 mV (logic)
static IR drop, VSS                 1.89% (context macro A)    1.34%, 9.38 mV (logic)
SLVT share                          4.08%                      4.41%
global routing                      1 track on 1 gcell edge    2 tracks on 2 gcell edges,
                                                               tracks free
detailed routing, ECO stage         0 markers                  0 markers
=================================== ========================== ==========================

The hand-off views were written again from this layout. The abstract has the same
pins as the release's; the pin list differs in the edge of the seven notch stripes,
now ``area``. ``make check-handoff``, given the layout run's slack report, passes
the constraints (each mode and corner equal to sign-off's worst slack within
0.1 ps), the abstract, the set-up script and every kept bad case. It fails the
timing models at SS and TT on hold at the ``rsp_`` inputs:

::

   check_handoff_model: FAIL SS rsp    input  hold  model    45.157 ps, flat    41.908 ps +3.2 (limit 2.0)
   check_handoff_model: FAIL TT rsp    input  hold  model    31.557 ps, flat     28.24 ps +3.3 (limit 2.0)

The FF model, at the corner where hold binds, passes, and every insertion delay
agrees within 0.6 ps. The miss stands in ``signoff/pending``; its cause was not
traced. On the grid's first layout of the release netlist the same check had
passed the models and missed the constraints by 0.02 ps.

Other levels
------------

The slice's classification change and lost ports took ``rre_slice`` through its flow
again. It reads -0.7 ps at func SS, on ``ctl_row[2]`` into ``reg_held[12]``, a path
of the row sequencer's control that did not change; its ECO stage took its setup
repair back, since it ended worse with the SRAM paths scaled, and the miss is listed
in ``signoff/pending``. ``rre4`` places again. Its macro step now places the blocks
from the figures that chose the outline: after the floorplan the flow buffers apart
some nets that reach several slices (1,382 slice nets against 1,363), which left
the drawing 0.5 um short at the macro step.

Not checked
-----------

- The whole sign-off did not run as one recorded run; its checks ran in two runs of
  the same layout, so ``runs/signoff.csv`` holds run 017 and the layout is not
  signed off.
- The hand-off timing models miss their hold tolerance at SS and TT (above).
- ``make sram-derate`` and ``make power-corners`` were not run on this layout; the
  integration notes' power table is the release layout's.
- The unit bench's READ-to-row-write bound of 20 cycles is checked on every READ,
  but no case drives a READ near it (worst 7 cycles).
- ``rre_slice`` and ``rre4`` were not signed off (``signoff/pending``).
