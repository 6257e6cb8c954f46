A stepping spare share
======================

Runs a10 and b4 lay out the A stepping again, with spares for 2% of the
routed cells, and redo the B stepping's metal-only respin on the new layout.
Run a9's spares were 1.99% of its routed cells, and A's spare check passed
them, because its share band started at 1.9%.

Cause
-----

- ``scripts/spare_coverage.py`` defaulted ``--min-share`` to 1.9, and A's
  two calls of it (the routed check in ``make routed-checks`` and the CI step
  ``spares``) passed nothing. The other levels pass 2.0.
- The spare step sizes the spares for 2% of the placed cell area times a
  growth to routing, 1.065 by default (run a7's), and rounds to whole groups
  of extra gates. Run a9 grew by about 1.068, and the rounding lost part of
  a group: 178.6 um2 of spares against 8,958.8 um2 of routed cells.

The check's default is now 2.0 and A's routed call passes it. A new test
runs every call of the check in the make files and CI that holds a level to
the rule, on a layout with spares at 1.99% of the routed cells, placed or
routed, and expects each to fail, and on one at 2.01%, which must pass. On
the old script A's routed call passed the 1.99% layout, so the test failed
(commit 5d1af41).

A's flow now sizes its spares for a growth of 1.08 (``SPARE_ROUTED_GROWTH``
in ``flow/config.mk``): the measured 1.068 and about 1% for a change in the
buffers that the clock tree, repair and hold fixing add. The grade and the
low-power derivative include A's settings, so they set the 1.065 with which
they were laid out, and their layouts stay as released.

Run a10
-------

Run a10 is A's flow at commit 5d1af41, on 8 threads. The netlist is A's
synthesis, unchanged (51,540 cells). Global placement is the same as a9's,
since spares are added after it. The spare step placed::

    spare cells: 114 clusters (38 on the grid, 20 moved off macros, 56 for coverage) and
      27 extra groups, 181.7 um2, 2.16% of 8398 um2 of cells, 2.00% of the 9070 um2
      expected after routing

two groups more than a9 (9 each at the elimination array, the output stage
and the ``STATUS`` flops). Placement, the tree, routing and the GDS took
5 minutes. The routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - a9
     - a10
   * - Spares, share of routed cells
     - 178.6 um2, 1.99%
     - 181.7 um2, 2.02%
   * - Routed cells besides spares, taps and fill; growth from placement
     - 8,958.8 um2, about 1.068
     - 8,983.8 um2, 1.069 (8,405.2 um2 placed)
   * - Farthest point from a spare type (the check's bound)
     - 19.6 um on a 1 um grid
     - 19.82 um (``SDFHx1``), every point of the core
   * - Setup at SS, ``func`` / ``scan_shift`` (sign-off)
     - +75.8 / +726.8 ps
     - +107.3 / +739.7 ps
   * - Hold at FF (sign-off), hold buffers
     - +12.7 ps, 3,797
     - +10.6 ps, 4,266
   * - Port-register skew, clock slew at TT, mean latency (sign-off)
     - 32.4 ps, 37.6 ps, 273.5 ps
     - 31.0 ps, 40.8 ps, 264.4 ps
   * - Latest ``clk`` flops at SS (flow report)
     - 342 ps
     - 346.0 ps
   * - ``step_enable`` reserve at SS
     - +504.5 ps
     - +551.1 ps
   * - SLVT share
     - 0.70%
     - 1.06%
   * - Power, IR drop (sign-off)
     - 105.2 mW, 0.70%
     - 105.3 mW, 0.70%
   * - Wire length, cell area (sign-off)
     - 732,322 um, 9,117.1 um2
     - 733,813 um, 9,165.5 um2
   * - RTL match: compare points left to random cycles
     - 29 of 38,282
     - 593 of 38,279

The worst setup path at SS is now ``pf_ready`` into ``u_assemble.out_last``
(+107.3 ps), and the worst hold ``reg_wdata[17]`` into the register front
end (+10.6 ps at FF). The two extra groups change the detailed placement, and
the tree and repair give another result than a9's, with 469 more hold
buffers.

Checks of run a10, all passing:

- ``make routed-checks``: hook nets 4 of 4, spares (2.02%, every point within
  19.82 um of each type), SLVT 1.06% of 62,574 logic cells, no shape on the
  1,429 reserved M7 tracks, ``step_enable`` +551.1 ps over 46 endpoints, the
  clock reports, and 11,876 scan flops on 16 chains shifting.
- ``make reset-sim reset-sim-netlist`` (338 checks each), ``make views
  views-check`` (42 passed), ``make reset-sim-routed`` (258 checks).
- ``make equiv``: the placed netlist is equivalent to the RTL (exit 0).
- ``make flow-check``: the outline starts at 45.973% (46% within 0.034) with
  aspect 1.4990.

Over the low-power derivative's window of the workload (62 to 90 us),
``make lp-baseline`` gives 106.31 mW for the block and 100.04 mW in the
macros (a9: 106.21 and 100.04 mW).

Sign-off with ``--record``, from 14:38:53 to 15:02:47 UTC on 8 threads::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 927 s
    PASS  drc          3 of 3 items passed, 1425 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  rtl          7 of 7 items passed, 720 s
            note: not a full proof: 593 of 38279 compare points rest on 20000 random cycles
    figures: ... cell_area_um2=9165.5 wire_length_um=7.3381e+05 power_mw=105.26
      period_ns=1.111 setup_slack_ns=0.10734 hold_slack_ns=0.010591 ...
    SIGNOFF PASS bodkin_dec: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

DRC draws with ``--seed`` 2 and 3 (``signoff run signoff/bodkin_dec.toml
--only drc --seed N -j 2``) passed too, each on 107 of the 532 windows, in
1,964 s and 2,007 s::

    PASS  drc          3 of 3 items passed, 1964 s
    PASS  drc          3 of 3 items passed, 2007 s

Run b4
------

Run b4 is ``make b-rtl b-synth b-route`` on run a10's database, on 8
threads. The three changes took the same spares as in b3: 1 gate for the
stop term, 8 for the fallback flag, 4 for the identity. The search found the
same hooks and spares, but the spare flop's clock leaf and three of the nets
that the changes copy or tap have other names in the new layout, because the
tree and repair named their buffers differently (the copy of the core reset is ``net5623`` where b3 had
``net7800``, its inverted tap ``net9321``, and ``access_addr[4]`` low is
``_001036_`` where b3 had ``net8532``). ``eco/b4_found.txt`` is run b4's
list, and CI now compares the search with it; ``eco/b3_found.txt`` is run
b3's, which the search matches on run a9's layout, up to commit 267d7fe.

The B stepping's frozen check lists the reconnected nets whose VIA12 cuts
change. Run on b4 with b3's list (``signoff run signoff/bodkin_dec-b.toml
--only frozen``), it failed as it should::

    FAIL  frozen       7 of 9 items passed, 117 s
            fail layer/M1: 2 changes: _019059_ (VIA12 new at 140.751 60.975),
              net5623 (VIA12 new at 137.241 73.251)
            fail listed: 2 frozen.except names that match no change: _011451_, net7800

With those two names replaced by these two it passed (9 of 9).

Checks of run b4, all passing: spare gates 1, 8 and 4 taken, no cell added,
moved or resized (``make b-route``); the three changes proved against the RTL
with their patches and both bad cases refused (``make eco-equiv``); no shape
on the reserved M7 tracks after each change, setup at SS +97.1 ps and hold
at FF +8.2 ps with every spare gate's worst path (change 2's gates +332.3 ps,
the ``STATUS`` read path +596.6 ps, ``rdata_core[8]`` +140.7 ps),
``step_enable`` +520.5 ps through the stop term, 16 chains shifting, and the
layout XOR of each change and of B against A identical through M1
(``make b-checks``); SLVT share, views (42 passed) and the routed reset
simulation.

Sign-off with ``--record``, from 15:02:47, when A's left the lock, to 15:27:38 UTC on 8
threads::

    PASS  frozen       9 of 9 items passed, 233 s
    PASS  slack        36 of 36 items passed
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_cycles_per_basis=109 bench_latency_cycles=190 ... power_mw=105.25
      period_ns=1.111 setup_slack_ns=0.10754 hold_slack_ns=0.010591 ...
    SIGNOFF PASS bodkin_dec-b: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

Setup at SS is +107.5 ps (b3 +76.2 ps) and hold at FF +10.6 ps, on the same
paths as A's; the goals hold no cell added, removed, moved or resized, 109
cycles a basis and a largest latency of 229 cycles.

DRC draws with ``--seed`` 2 and 3 on B passed, in 1,811 s and 1,777 s on 2
threads.

The other levels
----------------

The grade, the compact and the low-power derivatives were rebuilt here from
their sources, each to its released DEF digest (runs grade, c6 and lp), with
the settings that this change adds. Their checks, mended in the same change
(commit fafb38d), pass on those layouts:

- spares within reach of every core point: grade 19.82 um, compact 19.75 um,
  low-power 19.82 um (each ``SDFHx1``);
- outline: the compact derivative starts at 55.655% (55.7% within 0.046),
  aspect 1.5000; the grade and the low-power derivative keep A's outline and
  start there at 45.842% and 45.853%;
- the grade's port registers: every capture register at or after the mean,
  by +2.3 ps at SS and +0.1 ps at FF, and the launch register before it.

Their sign-offs were not run again; their layouts and sign-off inputs are
those of release 1.6.

Release 1.7 (commit 428680a) rebuilt runs a10 and b4 byte for byte from a
fresh clone, with the four other levels, and signed all six off at
``--release`` (runs/, Release 1.7).
