Release 1.4
===========

Release 1.4 is commit f29940b: release 1.3 with the low-power derivative of
the A stepping, ``bodkin_dec-lp`` (runs/, low-power derivative layout runs).
The A stepping's RTL, synthesis and testbench, the B stepping's patches and
ECO, the 1 GHz grade and the compact derivative build as at release 1.3. The
scripts that the derivative shares with them changed only where they now find
macro clock gates, which A, B, the grade and the compact derivative do not
have, and their layouts rebuild byte for byte. In a fresh clone of the commit,
placed beside the locked limits so that the lock check compares them, with an
empty home folder::

    make -k signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

rebuilt and signed off the A stepping, the B stepping, the grade and the
compact derivative as at release 1.3, and then the low-power derivative: its
patched sources and synthesis, its layout in A's outline with the enable
report at placement, the macro clock check of the twelve bench runs,
``make lp-routed-checks``, its views with their read-back, the reset
simulations of its RTL, synthesized and routed netlists, and its sign-off.
Each sign-off compared its figures with ``runs/signoff.csv`` and recorded
nothing. CI (``.ci/run``) ran beside it in another fresh clone with an empty
home folder, at this commit (45 passed, 0 failed, 19 minutes 55 seconds) and
at commit 956c8b7, which adds the test of the clock step's count of macro
clock pins (46 passed, 0 failed, 20 minutes 21 seconds).

The whole run took 3 hours 15 minutes 39 seconds on 8 threads, with CI beside
it for its first 20 minutes and the derivative's DRC draws 2 and 3 for about
45 minutes, and ended with exit 0. All five levels gave SIGNOFF PASS at
``--release``, each with its record check 17 of 17.

The rebuilt A DEF is byte for byte the DEF of run a9, the rebuilt B DEF that
of run b3, the rebuilt grade DEF that of run ``grade``, the rebuilt compact
derivative's DEF that of run c6, and the rebuilt low-power derivative's DEF
that of run lp. The A synthesis has SHA-256 ``df5732b5...a69e91`` as in
release 1.3, and the derivative's ``e01a3c1a...`` as in run lp.

A stepping::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  clocks       16 of 16 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 2050 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B stepping::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 280 s
    PASS  slack        36 of 36 items passed, 398 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 GHz speed grade::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Compact derivative::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  bench        16 of 16 items passed, 656 s
    PASS  clocks       16 of 16 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1494 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Low-power derivative::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 300 s
    PASS  bench        16 of 16 items passed, 545 s
    PASS  power        4 of 4 items passed, 946 s
    PASS  clocks       16 of 16 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1550 s
    PASS  mutants      2 of 2 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 1727 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before it, each change to a shared script was checked against A's layout on
its own: A's routed DEF from its placement with the clock step that finds
macro gates (run a_lp) and with the final tap buffers (run a_lp2), both byte
for byte that of run a9.

What was not run: the B stepping's ECO against the derivative (the
derivative keeps the hook nets and the ``step_enable`` reserve for it, but no
B stepping of the derivative is built), and DRC beyond three draws of 107
windows on each layout.

The derivative's project checks in the release passed: hook nets, spares
2.00% of the routed cells with every point within 19.6 um of each type, SLVT
4.07%, reserved M7 tracks empty, ``step_enable`` reserve kept over its 46
endpoints, 16 chains shift, the macro clock check in all twelve runs, views
42 passed, and reset simulations of 338, 338 and 258 checks.
