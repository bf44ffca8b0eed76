021: every level from a clean checkout, and make signoff to its end
=====================================================================

``make signoff`` on a clean checkout of ``923c70b``, on a machine with an empty
build folder, stopped at the slice level, so ``rre`` was not signed off. This run
built every level again from synthesis in an empty build folder on a new machine,
found the causes, and signed off ``rre``.

Causes
------

- ``make signoff`` ran the slice, ``rre4`` and ``rre`` as three lines of one make
  recipe, so the first level that failed stopped the rest.
- The slice level failed its own SLVT check: 6,652 of its 22,611 cells were SLVT,
  29.42% against the specification's 28%. The slice's synthesis gives 21.6% SLVT at
  -83 ps, and the layout's repairs add more. CI had not run that check on the slice,
  and no whole sign-off of the slice had run since run 018.
- The other fault lines in the output were the kept bad cases of the slice's checks
  failing as they must: the cut strap of ``check-supply``, the damaged and grown
  abstracts of ``check-abstract`` (DRT-0073 on ``busy_rows[12]``) and the injected
  unknown of ``four-state``. They were printed bare and read as faults of the design.

Changes
-------

- ``make level-signoff`` records each step of a level (the ECO stage, each own
  check, the command's verdict) and ``scripts/signoff_levels.py`` judges the records:
  PASS, OPEN where every failed own check has a ``LEVEL-CHECK`` row in
  ``signoff/pending`` and the command says PASS or OPEN, or FAIL. ``make signoff``
  runs ``rre``, the slice and ``rre4`` in turn, each to its end, and prints one table.
  ``make check-signoff-levels`` holds the judge to four kept cases, and CI runs it.
- Each level check's bad case writes to a log of its own, and its fault is printed
  marked ``(bad case, failed as it must)``.
- The slice's ECO stage swaps SLVT cells for their LVT twins where the setup and hold
  slack through the cell, the cells it drives and the cells that drive it stays at
  15 ps or more, and then repairs setup as constrained where the repair with the SRAM
  paths scaled was taken back.

``rre``
-------

The flow ran at four threads from synthesis to the ECO stage in 41 minutes. Its ECO
stage gave the figures of run 020 to the tenth of a picosecond (before: setup
+13.6 ps, hold -5.5 ps at 43 endpoints; after: +13.5 ps and +10.2 ps; +6.6 ps with
the SRAMs scaled), and sign-off's rebuilt check found the hand-off views equal to the
committed ones. Its own checks passed (floorplan, GDS layers, SLVT share, reset
fall, scan shift, four-state and the hand-off views).

Its first sign-off run, at ``ab26e19``, passed 21 checks and was stopped: signoff
1.6d runs the timing audits at SS port by port, and after 120 minutes, patience 2's
time-out, the shift audit had been stopped by it and the func audit had reached
1,977 of 2,990 ports, with a CI run sharing the machine. ``signoff/rre.toml`` now
gives every tool four times its default time (``ad47f7f``). A recorded run with
patience 4, started at ``55d0385``, passed 18 checks and was stopped with its audits
about two hours from their end.

The recorded run was then made on a clean checkout of ``6c6a36d``, in an empty build
folder on a faster machine: ``make LEVEL=rre level-signoff`` with four sign-off jobs
and nothing else running. It built the layout from synthesis through the ECO stage
in 13 minutes with the ECO figures above, passed every own check in the next 11
(each kept bad case failed as it must), and its sign-off took 119 minutes, in which
the SS timing audits ran side by side for 74 minutes (func) and 57 (shift). The 27 figures that it
wrote to ``runs/signoff.csv`` equal the committed ones, so the file did not change.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 8 s
   PASS  slack        42 of 42 items passed, 1333 s
   PASS  routing      6 of 6 items passed, 4016 s
   PASS  exceptions   3 of 3 items passed, 5785 s
   PASS  drc          3 of 3 items passed, 6607 s
   PASS  mutants      2 of 2 items passed, 6832 s
   setup_slack_ns=0.015433 hold_slack_ns=0.009907 timed_endpoints=1.3439e+05
   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, record
   signoff levels: PASS (rre PASS)

The mutant check's survivors are 94 and 102, proved equivalent, and 107, open as
before (``tb/README.rst``).

``rre_slice``
-------------

The slice ran from synthesis to its ECO stage in five minutes at four threads.

==================================== ======================= =======================
ECO stage                            before this run         this run
==================================== ======================= =======================
setup as constrained (ECO stage)     -6.2 ps, 20 endpoints   -4.5 ps, 15 endpoints
setup, SRAM paths scaled by 1.65     -23.0 ps                -23.1 ps
hold                                 +11.0 ps                +11.0 ps
SLVT cells                           6,652 of 22,611         4,723 of 22,611
                                     (29.42%)                (20.89%)
==================================== ======================= =======================

The SLVT recovery swapped 1,911 of 6,634 SLVT cells and undid 1,041 swaps whose
slack fell under 15 ps; setup, hold, and the counts of slew and capacitance misses
did not move, scaled or as constrained. The plain repair resized cells on 286 nets,
which the ECO stage routed again. The own checks pass: GDS layers, SLVT share,
supply sources, views, abstract and pin access, and four-state.

The level's mutant draw on the RTL of run 020 (``signoff run signoff/rre_slice.toml
--only mutants``) catches 13 of 20 in control logic, one short of the bar, and 28 of
30 over all modules. The seven survivors are the changes that survived the draw on
run 019's RTL, under new numbers (``tb/README.rst``).

Sign-off's layout checks of the slice, in the CI run on a clean clone (whose slice
layout is the same, component for component): slack, electrical, routing, grid,
macros, placement and structure pass but for setup at func SS, -2.6 ps from
``ctl_row[4]`` into ``reg_held[10]`` at 6 of 8,805 endpoints (TNS -6.4 ps, listed);
hold +13.1 ps at FF, 0 router markers, 22,611 cells at 71.3% of the core. The
slice's whole sign-off did not run on this layout, since ``rre``'s took the machine.

``rre4``
--------

With the slice's new hand-off views, ``rre4`` ran from synthesis through placement
and the clock tree to routing, from the committed scripts alone for the first time.
Setup read -452 ps after the clock tree and -227 ps at global routing, which left
772 tracks over the adjusted capacity on 663 gcell edges. The router stopped after
its ninth iteration (44 minutes) with 2,711 markers and unrouted nets, so the routing
stage failed: 1,161 end-of-line keep-out, 724 shorts, 359 end-of-line spacing, 177
cut spacing, 117 metal spacing and 7 opens. Of the 2,588 markers that the report
places, 1,507 lie on M6 and 2,383 in the east arm around the payload FIFO's four
banks (x 300 to 450 um, y 0 to 150 um). Run
018 routed the top only with the slice's early abstract and the iteration count
given on the command line. ``rre4``'s ECO stage, own checks and sign-off did not run;
``signoff/pending`` lists the miss as ``rre4-eco``.

CI
--

``.ci/run`` on a clean clone of ``aac703a`` passed 31 of 31 steps in about 93
minutes, beside the sign-off run above, with the new step for the levels' judge.
A second run on a clean clone of ``55d0385`` passed 31 of 31 in about 85 minutes.
Later commits change documents and a comment only.
