Release 1.0
===========

Release 1.0 is commit 43084d3. In a fresh clone of it, placed beside the
locked limits so that the lock check compares them, with an empty home
folder::

    make -k signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

rebuilt the A stepping from the RTL (synthesis, floorplan, placement, clock
tree, routing, GDS), ran ``make routed-checks``, both reset simulations, the
hand-off views with their read-back and the reset simulation of the routed
netlist, and signed A off. It then built the B stepping: the patched sources
and their synthesis, the metal-only change of A's routed database
(``make b-route``), the proofs of both changes (``make eco-equiv``), the
checks of ``make b-checks`` (extraction, timing, ``step_enable`` reserve,
scan shift, reserved M7 tracks, the layout XOR of each change and of B
against A), the SLVT share, B's views and the reset simulation of B's
netlist, and signed B off. Neither run recorded: each compared its figures
with ``runs/signoff.csv``. The whole run took 69 minutes 56 seconds on 8 threads.

A stepping::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 285 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  rtl          7 of 7 items passed, 711 s
    PASS  clocks       16 of 16 items passed, 885 s
    PASS  bench        16 of 16 items passed, 1097 s
    PASS  gatesim      24 of 24 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1485 s
    PASS  mutants      2 of 2 items passed, 1499 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B stepping::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 202 s
            note: layer/M1: frozen.except allows 22 changes
    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  bench        16 of 16 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  clocks       16 of 16 items passed, 728 s
    PASS  rtl          7 of 7 items passed, 798 s
    PASS  gatesim      24 of 24 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1473 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks in the same run:

- A: hook nets 4 of 4, spare coverage 1.99% and 19.6 um, SLVT 0.70%,
  reserved M7 tracks empty, ``step_enable`` +504.5 ps, scan shift 33 passed,
  reset simulation 338 checks (RTL and synthesized netlist) and 258 (routed
  netlist), views 42 checks.
- B: spare gates 1 and 8, both changes proved equivalent and the bad case
  refused, layout XOR through M1 identical for each change and for B against
  A, ``step_enable`` +473.6 ps, scan shift 33 passed, reserved M7 tracks
  empty, SLVT 0.70%, views 42 checks, reset simulation of the routed netlist
  258 checks.

Not checked
-----------

The DRC deck samples 107 of the die's 532 windows a draw, and the release
made one draw for each stepping. The macros' views are typical only, so
their timing, power and drop are estimates.
