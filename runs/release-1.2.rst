Release 1.2
===========

Release 1.2 is commit ff59cd5: release 1.1 with the 1 GHz speed grade of the
A stepping, ``bodkin_dec-1ghz`` (runs/, 1 GHz grade baseline and 1 GHz grade
closure). The A stepping's RTL, scripts, settings, constraints and testbench,
and the B stepping's patches and ECO, build as at release 1.1. In a fresh
clone of the commit, placed beside the locked limits so that the lock check
compares them, with an empty home folder::

    make -k signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

rebuilt and signed off the A stepping and then the B stepping as at release
1.1, and then the grade: the synthesis of the A RTL with the grade's
constraints, its layout in the A outline, ``make grade-routed-checks``, its
views with their read-back, the reset simulations of its synthesized and
routed netlists, and its sign-off. Each run compared its figures with
``runs/signoff.csv`` and recorded nothing. The whole run took 103 minutes 49
seconds on 8 threads and ended with exit 0.

The rebuilt A DEF is byte for byte the DEF of run a9, the rebuilt B DEF that
of run b3, and the rebuilt grade DEF that of run ``grade`` (and g4).

A stepping::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  power        4 of 4 items passed, 1270 s
    PASS  mutants      2 of 2 items passed, 1275 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B stepping::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 198 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 GHz speed grade::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 366 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 991 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  gatesim      24 of 24 items passed, 1373 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 1522 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's figures are those of its recorded run: setup +61.1 ps at SS,
hold +7.9 ps at FF, port-register skew 40.4 ps, 116.5 mW with 2.37 mW of
leakage, IR drop 0.78%, die 50,577.4 um2, 49,832 synthesized cells.

The project's own checks in the same run:

- A and B as at release 1.1: hook nets, spare coverage, SLVT 0.70%, reserved
  M7 tracks empty, ``step_enable`` reserve kept, scan shift, views 42 checks
  each, reset simulations (338 checks on the RTL and the synthesized netlist,
  258 on each routed netlist), the B spare-gate counts, proofs and layout XOR.
- Grade: hook nets 4 of 4; spares 2.03% of the routed cells, every point
  within 19.6 um of each type; SLVT 2.69%; reserved M7 tracks empty;
  ``step_enable`` reserve kept at 1.000 ns; clock reports at SS, TT and FF;
  port registers -12.5 to +42.2 ps about the mean at SS and -9.6 to +23.9 ps
  at FF, none on the wrong side, and 183 other flops over the 300 ps aim
  (318.3 ps the latest); 16 scan chains shift; views 42 checks; reset
  simulations 338 checks on its synthesized netlist and 258 on its routed
  netlist.

CI (``.ci/run``) in a fresh clone of commit 07936c4, which holds the same
scripts and steps, with an empty home folder and two DRC draws running beside
it: 28 passed, 0 failed in 18 minutes 29 seconds.

Not checked
-----------

The DRC deck samples 107 of the die's 532 windows a draw. The release drew
once for each layout, and the grade and B each had two more draws on the
same layout. The macros' views are typical only, so their timing, power and
drop are estimates. The grade's 300 ps latency aim is not met (runs/, 1 GHz
grade closure).
