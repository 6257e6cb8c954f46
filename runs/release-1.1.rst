Release 1.1
===========

Release 1.1 is commit b938657: release 1.0 with the B stepping's third
metal-only change, its own ``ID`` (runs/, B stepping identity). The A stepping,
its RTL, scripts, settings and testbench are those of release 1.0. In a fresh
clone of the commit, placed beside the locked limits so that the lock check
compares them, with an empty home folder::

    make -k signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

rebuilt the A stepping from the RTL to GDS, ran ``make routed-checks``, both
reset simulations, the hand-off views with their read-back and the reset
simulation of the routed netlist, and signed A off. It then built the B
stepping: the sources with the three patches and their synthesis, the three
metal-only changes of A's routed database (``make b-route``), the proofs and
the two refused cases (``make eco-equiv``), the checks of ``make b-checks``
(extraction, timing in both modes at SS and FF, ``step_enable`` reserve, scan
shift, reserved M7 tracks, the layout XOR of each change and of B against A),
the SLVT share, B's views and the reset simulation of B's netlist, and signed
B off. Both runs compared their figures with ``runs/signoff.csv`` and
recorded nothing. The whole run took 86 minutes 47 seconds on 8 threads,
with the DRC draws and CI running beside it for part of that time.

The rebuilt A DEF is byte for byte the DEF of the frozen A layout (run a9), and
the rebuilt B DEF is byte for byte that of run b3, on which the two extra DRC
draws of B ran.

A stepping::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  slack        36 of 36 items passed, 421 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  power        4 of 4 items passed, 1070 s
    PASS  gatesim      24 of 24 items passed, 1684 s
    PASS  mutants      2 of 2 items passed, 1985 s
    PASS  drc          3 of 3 items passed, 1991 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B stepping::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 230 s
            note: layer/M1: frozen.except allows 31 changes
    PASS  electrical   13 of 13 items passed, 243 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 406 s
    PASS  bench        16 of 16 items passed, 575 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  mutants      2 of 2 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1512 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks in the same run:

- A: hook nets 4 of 4, spare coverage passes, SLVT 0.70%, reserved M7 tracks
  empty, ``step_enable`` reserve passes over 46 endpoints, scan shift 33
  passed, views 42 checks.
- B: spare gates 1, 8 and 4; the three changes proved equivalent to their
  patched RTL (exit 0 each); change 1 against the A RTL and change 3 against
  the RTL of changes 1 and 2 refused with no answer (exit 2; for change 3 the
  checker leaves only ``rdata_core[8]`` undecided); layout XOR through M1
  identical for each change and for B against A; ``step_enable`` reserve
  passes on every state; scan shift 33 passed; reserved M7 tracks empty; SLVT
  0.70%; views 42 checks; reset simulation of the routed netlist 258 checks.

CI (``.ci/run``) in a fresh clone of the same commit, with an empty home
folder and beside the release run: 25 passed, 0 failed in 27 minutes 27
seconds, the test of the ECO's function search among them.

Not checked
-----------

The DRC deck samples 107 of the die's 532 windows a draw: the release drew
once for each stepping, and B had two more draws on the same layout (runs/, B
stepping identity). The macros' views are typical only, so their timing,
power and drop are estimates. The equivalence checker gives no difference
with waves for either bad case, only no answer.
