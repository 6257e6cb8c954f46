Release 1.3
===========

Release 1.3 is commit 31c41c1: release 1.2 with the compact derivative of the
A stepping, ``bodkin_dec-compact`` (runs/, compact derivative floorplans). The
A stepping's RTL, synthesis and testbench, the B stepping's patches and ECO,
and the 1 GHz grade build as at release 1.2. The scripts that the derivative
shares with them were changed only behind settings that A, B and the grade do
not set, or moved without a change of commands, and their layouts rebuild byte
for byte. In a fresh clone of the commit, placed beside the locked limits so
that the lock check compares them, with an empty home folder::

    make -k signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

rebuilt and signed off the A stepping, the B stepping and the grade as at
release 1.2, and then the derivative: its layout of A's synthesis in its own
outline (with the check that the run's netlist and constraints are A's, byte
for byte), ``make compact-routed-checks``, its views with their read-back, the
reset simulations of A's synthesized netlist and the derivative's routed one,
and its sign-off. Each sign-off compared its figures with ``runs/signoff.csv``
and recorded nothing. CI (``.ci/run``) ran beside it in another fresh clone of
the same commit with an empty home folder and gave 33 passed, 0 failed, in
24 minutes 27 seconds.

The whole run took 2 hours 20 minutes 7 seconds on 8 threads, with CI beside
it for its first 24 minutes, and ended with exit 0.

The rebuilt A DEF is byte for byte the DEF of run a9, the rebuilt B DEF that
of run b3, the rebuilt grade DEF that of run ``grade``, and the rebuilt
derivative's DEF that of run c6. The A synthesis has SHA-256
``df5732b5...a69e91`` as in release 1.2.

A stepping::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  clocks       16 of 16 items passed, 881 s
    PASS  drc          3 of 3 items passed, 1591 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B stepping::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 280 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 GHz speed grade::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1517 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Compact derivative::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  bench        16 of 16 items passed, 423 s
    PASS  clocks       16 of 16 items passed, 897 s
    PASS  ir           2 of 2 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1346 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before it, each change to a shared script was checked against A's layout on
its own: A's placed DEF after the floorplan procedures moved to a shared file
(run a_lib) and after the lanes' macro placement became one procedure (run
a_lib2), and A's routed DEF with the spare and chain-end settings in place
(run a_check), all byte for byte those of run a9.

The derivative's project checks in the release passed: hook nets, spares
2.06% of the routed cells with every point within 19.5 um of each type, SLVT
1.41%, reserved M7 tracks empty, ``step_enable`` reserve, clock reports at
each corner, 16 chains shifted (33 checks), views read back (42 passed), and
the reset simulations (338 checks on A's synthesized netlist, 258 on the
derivative's routed one). Its figures are those of run c6: setup +120.4 ps at
SS, hold +11.0 ps at FF, 105.0 mW with 2.38 mW of leakage, IR drop 0.75%,
die 41,943.0 um2 against at most 42,000 um2.
