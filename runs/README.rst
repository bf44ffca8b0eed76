Runs
====

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Timing is at the SS corner with 5% OCV
and 21 ps of setup uncertainty; before the clock tree the clocks are ideal. Hold
is reported from the clock-tree stage on, overflow from global routing and the
DRC count from detailed routing. Figures that rest on the typical-only SRAM views
are estimates.

===== ======================= ========= ============ ============ ====== ========== ========= ==============
run   record                  stage     WNS (ps)     TNS (ns)     hold   overflow   DRC       area (um2)
===== ======================= ========= ============ ============ ====== ========== ========= ==============
001   first synthesis         synthesis -394         -2,967       n/a    n/a        n/a       65,067
002   CI trial                placement -420         -12,001      n/a    n/a        n/a       74,054
003   first placement         placement -458         -1,109       n/a    128 trk    n/a       65,357
004   placement, 127k cells   placement -491         -372         n/a    n/a        n/a       57,520
005   one slice, placement    placement -210         -65          n/a    0 (est.)   n/a       34,951
006   one slice, to GDS       final     -25.7        -3.0         +7.5   288 trk    951       36,877
007   header-path cuts        placement -209         -52          n/a    n/a        n/a       35,995
008   header cuts to GDS      final     -31.5        -5.0         +8.7   294 trk    952       38,014
009   retire rework to GDS    final     +36.5        0            +8.3   374 trk    952       38,011
010   layout fixes, ECO       ECO       +29.7        0            +4.5   360 trk    0         37,965
011   reset chains, grid      final     +8.3         0            +9.9   369 trk    951       38,314
CI    ``987eb37``             ECO       +17.7        0            +8.4   n/a        0         n/a
012   port clocks, placement  placement +3.4         0            n/a    n/a        n/a       36,375
012   to the ECO stage        ECO       +45.2        0            +9.5   530 trk    0         37,957
CI    ``b04f374``             ECO       +45.2        0            +9.5   n/a        0         n/a
013   recorded sign-off       sign-off  +45.2        0            +9.5   530 trk    0         37,957
014   global-route layers     ECO       +10.1        0            +9.7   0          0         38,068
015   recorded sign-off       sign-off  +10.5        0            +9.7   0          0         38,068
016   clock roots, release    sign-off  +18.7        0            +8.9   0          0         37,840
017   release rebuilt         sign-off  +18.7        0            +8.9   1 trk      0         37,840
019   engine faults, grid     sign-off  +31.3        0            +8.6   2 trk      0         38,747
020   small-READ rate         sign-off  +15.4        0            +9.9   1 trk      0         39,102
021   clean rebuild           sign-off  +15.4        0            +9.9   1 trk      0         39,102
===== ======================= ========= ============ ============ ====== ========== ========= ==============

Run 001 is timed by synthesis alone, with wires estimated from fan-out; its
layout estimate gives -174 ps. Run 002 is timed after detailed placement with
ideal clocks.

Runs 005 to 011 are at ``SLICES`` = 1. Run 005's overflow is a global route of
the placed layout. The timing of runs 006 and 008 to 010 is sign-off's (func, SS,
worst hold over its corners), and their overflow counts tracks over the router's
adjusted capacity with real tracks free. In runs 006 to 009, 946 of the router
markers lie at the notch pins, which sign-off's router check does not report. Run
010 is the layout of the ECO stage, which found nothing to repair.
Run 011's row is the current RTL with the layout scripts of ``aef3301`` (notch
pins still on the edge), timed by sign-off; its record also takes the new grid to
the ECO stage (flow's final +25.6 ps, no router marker).
Run 012's placement row is timed after the placement stage's setup repair (-276.2
ps before it); its ECO row and run 013 are sign-off's timing of the layout of
``b04f374``, whose area is the flow's design area at the final stage. Run 013 is
the recorded run of ``make signoff`` (SIGNOFF PASS), whose figures stand in
``runs/signoff.csv``.

Run 014's row is sign-off's timing (``--only slack,electrical``) of the layout of
``d18b460``; its overflow is at the end of the routing stage, after one track in
the stage's first global route. The SRAM repair of the ECO stage that followed
(``49ac199``) leaves these figures within 1 ps at the stage.

Run 015 is the recorded run of ``make signoff`` on a clean checkout of the final
layout (``49ac199`` and later, with the ECO stage's SRAM repair): its first
sign-off run stopped the timing audit at the tool's 60-minute time-out, and the
run again at ``259218e``, with twice the time-outs, wrote ``runs/signoff.csv``.
Its area is the flow's design area at the ECO stage.

Run 016 is the release run (``signoff run --release``) of commit ``daea301`` on a
clean checkout, after the clock root of ``ring_clk`` and the ready inputs' port
buffers were moved to their pins. Its area is the cell and macro area that sign-off
reports, and ``runs/signoff.csv`` still holds run 015's figures, which the release
run's record check compared with.

Run 017 rebuilt the release from a clean clone of ``daea301`` and made the recorded
sign-off of that layout, whose figures now stand in ``runs/signoff.csv``. Its
overflow is the last pass of the routing stage's global route (one track over the
adjusted capacity, with real tracks free), which detailed routing cleared.

Run 019 is a new layout of ``rre`` with the engine's fault fixes, the context
macros' grid and the fixed supply pins, built at ``3b06a9f``. Its timing is
sign-off's, from its checks in two runs of that layout, which are not one recorded
run; its overflow is the routing stage's last global route, with real tracks free,
and its area the flow's design area at the ECO stage.

Run 020 is a new layout of ``rre`` with the retirement rework that runs one-packet
READs at one beat per cycle, built from the content of ``400e728``, and the
recorded sign-off of that layout at ``67a2b7d`` (SIGNOFF PASS), whose figures now
stand in ``runs/signoff.csv``. Its overflow is the routing stage's last global
route, with real tracks free, and its area the flow's design area at the ECO stage.

Run 021 rebuilt every level in an empty build folder on a new machine, and its
recorded sign-off of ``rre`` at ``6c6a36d`` (SIGNOFF PASS) wrote the same figures to
``runs/signoff.csv`` as run 020's. Its timing is that sign-off's, its overflow the
routing stage's last global route and its area the flow's design area at the ECO
stage. All equal run 020's, as the layout came out the same. The slice and ``rre4``
rows of the run are in its record.
