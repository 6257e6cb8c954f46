Release 1.5
===========

Release 1.5 is commit 19bb2e7: release 1.4 with the B stepping of the
low-power derivative, ``bodkin_dec-lp-b`` (runs/, B stepping of the low-power
derivative), the digests of the released layouts, the ECO search step and the
ingest job wait proof. The A RTL, its synthesis and testbench, and every
released level's scripts and settings are as at release 1.4, except B's ECO
scripts, which changed in the rule of the ``ID`` change and in what they
write, and rebuild run b3 byte for byte.

The run
-------

In a fresh clone of the commit beside the locked limits, with the build folder
empty::

    make -k -j2 signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

ran the two chains side by side: A, then B, then the compact derivative, and
the low-power derivative, then its B stepping, then the grade. The sign-off
runs took the lock in turn, so one whole sign-off ran at a time.

The run started at 23:42 and gave SIGNOFF PASS at ``--release`` for four
levels, each with its record check 17 of 17 and every project check before
it passing:

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuilt DEF
     - Sign-off
     - Report written
   * - ``bodkin_dec``
     - digest of run a9
     - SIGNOFF PASS, 29 passed
     - 00:25
   * - ``bodkin_dec-lp``
     - digest of run lp
     - SIGNOFF PASS, 29 passed
     - 00:59
   * - ``bodkin_dec-b``
     - digest of run b3 (its base checked as a9 before the changes)
     - SIGNOFF PASS, 30 passed
     - 01:29
   * - ``bodkin_dec-lp-b``
     - digest of run lpb1 (its base checked as lp before the changes)
     - SIGNOFF PASS, 30 passed
     - 02:03

The level's own steps in the release passed: the patches with no offset or
fuzz, its synthesis, the macro clock check of its twelve bench runs (12
passed), the three changes with 1, 8 and 5 spare gates, the three proofs and
both refused cases, the reserved M7 tracks, the timing of each change, the
``step_enable`` reserve, the scan shift simulation, the layout XOR through M1,
SLVT, the clock report, the spare coverage of the derivative and of the
spares left free, the views (42 passed) and the reset simulations of its
RTL, synthesized and routed netlists (338, 338 and 258 checks).

The full disk
-------------

At about 02:10 the disk filled. The fresh clone's build, the CI clone of the
same session (14 GB) and the level's DRC draws with seeds 2 and 3 had taken
the space left. The compact derivative's sign-off, then in its timing
groups, stopped with errors (``OSError: [Errno 28] No space left on device``),
and the grade's chain stopped while writing its views::

    ERROR parasitics   0 of 1 items passed, 399 s
            error run: openroad exited with 1: no output; see .../bodkin_dec-compact/timing/scan_shift/TT/sta.log
    make: *** [Makefile:85: signoff-chain-lp] Error 1

Both levels had rebuilt their released layouts before it (digests of runs c6
and grade). After the CI clone and old build folders were deleted, the two
levels were run again in the same clone at the same commit, each with its own
make call and the same options.

The second run (``make -k signoff-compact`` and ``make -k signoff-1ghz``
beside each other, with the options above) rebuilt both layouts again to
their digests (runs c6 and grade) and gave, with every project check before
each sign-off passing::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1 hour 9 minutes 11 seconds. All six levels therefore gave SIGNOFF
PASS at ``--release`` on commit 19bb2e7, each compared with
``runs/signoff.csv``. The first run took 2 hours 28 minutes to the full disk,
by which time four levels had passed and the other two had rebuilt their
layouts, and the two runs together 3 hours 37 minutes. No single run of all
six levels to its end was made, so the time of one, under four hours, is not
shown.

The level's sign-off in the release::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 311 s
    PASS  slack        36 of 36 items passed, 328 s
    PASS  power        4 of 4 items passed, 1707 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-lp-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run lpb1's: setup +69.9 ps at SS, hold +11.3 ps at FF,
49.57 mW for the block and 43.48 mW for the macros over 62 to 90 us.

CI (``.ci/run``) in a fresh clone of commit 200a016 with an empty home folder
gave 55 passed, 0 failed, in 20 minutes 19 seconds, beside the level's
recorded sign-off. Commit 19bb2e7 adds only the recorded figures and record
text to it.

What was not run: DRC beyond three draws of 107 windows on each layout; a
single uninterrupted run of all six levels.
