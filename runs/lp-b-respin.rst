B stepping of the low-power derivative
======================================

The level ``bodkin_dec-lp-b`` is the low-power derivative's routed layout
(run lp, commit 4009418) with B's three changes made in metal by B's own
scripts (``make lp-b-route``). Run lpb1 is that respin, made at commit
200a016 with 8 threads, and its DEF has SHA-256 ``6cd59e1f...aa5dfe24``; a
second run of ``make lp-b-route`` from the same database gave all four DEFs
byte for byte. This record covers the sources, the one rule that failed on the
derivative, each change, the checks and the sign-off.

Sources and bench
-----------------

``make lp-b-rtl`` copies the A RTL, bench, model and cases to ``build/lp-b``
and applies ``lp/01_macro_clock_gates.patch`` and then ``eco/01_stop_term.patch``,
``eco/02_status_bit.patch`` and ``eco/03_block_id.patch``. Each applied with
no offset and no fuzz, so no patch needed a copy of its own. ``make
lp-b-gate-check`` runs the twelve bench runs of the patched bench with the
derivative's macro clock checker bound to the four wrappers::

    PASS    test=workload        2.48 s  FIGURE cycles_per_basis 109 FIGURE latency_cycles 190
    PASS    test=dense           2.93 s  FIGURE latency_cycles 229
    12 passed, 0 failed

These are B's figures (A 207 and 232). The sign-off bench of run lpb1 gives
the same, and ``ID`` reads 0xB0DC0B01 in the register runs of the patched
bench.

The rule that failed on the derivative
--------------------------------------

The first respin stopped in change 3::

    ECO: the register window with no lane or correction request: 1 nets of 1189 candidates (_019551_)
    ECO: access_addr[3:0] zero: 0 nets of 1189 candidates ()
    Error: block_id.tcl, 52 ECO: no net computes access_addr[3:0] zero

The ``ID`` change needs the decode of the four low address bits at 0. A's
synthesis has one net for it (``_019755_``, an AND2 of two pair decodes). The
derivative's synthesis keeps the two pairs apart: bits 2 and 3 as an AND2
(``_019545_``) and bits 0 and 1 only as a NAND2 (``net5684``) with an
inverter behind it (``net5685``) outside the read logic that the rule
searches. The rule now takes the single net where one exists, and otherwise
the product of the two halves, each found as a net or as the complement of
its inverse; the derivative takes one more AND2 for it. On A the rule still
finds ``_019755_``: ``make b-route`` with the changed scripts rebuilt all three
of B's DEFs byte for byte as run b3, B's proofs gave the same netlists and exit
codes (0, 0, 0, and 2 and 2 for the two cases that must be refused), and the
search step on A's routed layout gives the list of run b3
(``eco/b3_found.txt``) line for line.

The changes
-----------

``make lp-b-report`` gives the spares, the farthest pin of each of their nets
and the wiring of each rerouted net. No cell was added, removed, moved or
resized (``count_spare_gates.py``, and the frozen check).

.. list-table::
   :header-rows: 1

   * - Change
     - Spare gates (of 30)
     - Farthest pin of a spare's net (um)
     - Nets rerouted
     - Wire by layer (um)
   * - 1 stop term
     - 1: AND2x2 in cluster 30
     - 13.9 (``_011762_``)
     - 4
     - M2 6.0, M3 17.7, M4 11.1, M5 7.3
   * - 2 status bit
     - 8: SDFHx1, INVx1, AO22x1 and NOR2xp33 in cluster 20, NOR2xp33 and BUFx2
       in cluster 10, NOR2xp33 in cluster 115, AND2x2 in cluster 29
     - 60.0 (the flop's ``SE``, unchanged); 58.9 for the clear's data bit,
       57.1 for the buffered clear
     - 30, 12 of them held nets released in the second round
     - M2 126.0, M3 129.0, M4 234.0, M5 144.7, M6 194.4, M7 57.2
   * - 3 block ID
     - 5: AND2x2 and AO22x1 in cluster 19, AND2x2 in clusters 20, 11 and 108
     - 87.9 (the inverted core reset, ``net3095``)
     - 16
     - M2 64.0, M3 75.7, M4 144.2, M5 149.8, M6 54.0, M7 30.2

.. image:: ../doc/images/lp_b_changes.png
   :width: 600px
   :alt: B's changes on the low-power derivative's layout

The picture (``make lp-b-image``) draws the die, the macros and the
elimination array's region as outlines, the nets rerouted by change 1 in
green, by change 2 in cyan and by change 3 in magenta, and the 14 spares
taken as yellow squares labelled by cluster and type in the color of their
change. A took 1, 8 and 4 gates (run b3). Each rerouted net also starts with its
VIA12 cuts on M1 (0.0 um of M1 wire). The status bit's flop is
``spare_20_11_SDFHx1``, clocked by the ungated leaf ``clknet_leaf_132_clk`` of
``clk`` and on its scan chain as placed. Its set path (``flagged AND
fallback_used``) and clear path (``STATUS`` write AND write data bit 2) are
both start and end in ``clk`` and are timed by the functional constraints at
1.111 ns, with no exception, as in B.

The frozen check found 35 nets with a VIA12 cut where the derivative has
none, or without one that no other net has there. They are the ``except``
list of ``signoff/bodkin_dec-lp-b.toml``, found by comparing the cuts of the
49 rerouted nets in the two DEFs with every cut of the derivative. The same
comparison on A and b3 gives B's 31 nets exactly. The layout XOR of each
change against the one before, and of the level against the derivative
(``make lp-b-checks``), shows M1 and every layer below it unchanged.

Timing of each change
---------------------

``make lp-b-checks`` extracts each state and times it with the worst path
through every spare gate in use:

.. list-table::
   :header-rows: 1

   * - State
     - Setup at SS, func (ps)
     - Setup at SS, scan_shift (ps)
     - Hold at FF (ps)
     - ``step_enable`` at SS (ps)
   * - Derivative, read back
     - +112.2
     - +697.7
     - +10.0
     - +536.4
   * - 1 stop term
     - +112.2
     - +697.7
     - +10.0
     - +497.3
   * - 2 status bit
     - +44.6
     - +697.7
     - +10.1
     - +497.2
   * - 3 block ID
     - +40.5
     - +696.9
     - +10.0
     - +497.2

The stop term keeps +497.2 ps through ``step_enable`` at SS, so 397.2 ps of
the 100 ps reserve is left (A's B: +473.6 ps). Every spare gate keeps at
least +43.9 ps of hold at FF (``spare_20_10_AO22x1`` into the flop), so no
hold miss needed a reroute or a spare.

The setup loss of change 2 is the read path of ``STATUS`` bit 2. In the
derivative, the tie on ``u_regs.status_reserved_bit`` holds one input of the
NAND2 ``_057817_`` at 0, and the timer propagates that constant and does not
time the address decode through it. With the bit live, the path from
``access_addr`` through that NAND2, its 13.7 fF wire and the read
multiplexer to ``rdata_core[2]`` is timed. It is the only path below the
derivative's +112.2 ps in the flow's ten worst at SS (``make lp-b-paths``)::

      1     40.5    349.1    280.4     0      0.0  u_regs.rdata_core[2]$_DFFE_PP_/D <- u_regs.access_addr[10]$_DFFE_PP_/QN
      2    112.2    395.0    174.7     0      0.0  u_lane_x.g_bank[0].u_column_ram.u_macro/addr_in[0] <- u_lane_x.column_pending[217]$_DFFE_PP_/QN

Sign-off times it at +69.9 ps. On A, B's setup at SS is +76.2 ps against A's
+75.8 ps.

Sign-off
--------

Run lpb1 signed off the level whole (``signoff run
signoff/bodkin_dec-lp-b.toml -j 8``, 30 min 32 s). Every check passed but the
record, which needs the level's row in ``runs/signoff.csv``::

    PASS  frozen       9 of 9 items passed, 317 s
            note: layer/M1: frozen.except allows 35 changes
    PASS  slack        36 of 36 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 948 s
    PASS  power        4 of 4 items passed, 1231 s
            note: activity is counted from 62000 to 90000 ns of the run's 93229
    PASS  ir           2 of 2 items passed, 1646 s
    PASS  drc          3 of 3 items passed, 1821 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bodkin_dec-lp-b: run once with --record, and commit it
    SIGNOFF FAIL bodkin_dec-lp-b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A second whole run with ``--record`` (32 min 37 s, beside CI) wrote the
level's figures to ``runs/signoff.csv``, equal to run lpb1's, and passed::

    PASS  drc          3 of 3 items passed, 1927 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS bodkin_dec-lp-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (run lp)
     - Level (run lpb1)
   * - Setup at SS, func and scan_shift (ps)
     - +119.1, +699.3
     - +69.9, +697.1
   * - Hold at FF (ps)
     - +11.3
     - +11.3
   * - Port-register skew (ps)
     - 17.4
     - 17.5
   * - Clock slew at TT (ps)
     - 37.4
     - 37.4
   * - IR drop
     - 0.30%
     - 0.30%
   * - Power over 62 to 90 us, block and macros (mW)
     - 49.60, 43.48
     - 49.57, 43.48
   * - Wire length (um)
     - 737,466
     - 738,079
   * - Bench: cycles a basis, latency on the workload, largest
     - 109, 207, 232
     - 109, 190, 229

The bench log of the same power run places the window inside the traffic, as
for the derivative: the last frame-tracker beat is at cycle 83,865 (93.17 us)
and the first readout beat 31,263 cycles before it (58.44 us)::

    [bench] cycle 58928: 32 frames accepted, 62 bases delivered, 1 patch-rounds queued
    [bench] case workload end: drained at cycle 83865, 288 bases delivered
    [bench] throughput: 31263 cycles from the first beat 4 to the last Z pf_last, 288 bases
    [bench] workload: 90 array passes timed, 90 ended before their last step, 0 unflagged ran every step, A would take 340 cycles more

The level's own checks
----------------------

- Proofs (``make lp-b-equiv``): each change is equivalent to the RTL with the
  derivative's patch and B's patches up to it (exit 0, 0 and 0); change 1
  against the derivative's RTL and change 3 against the RTL of changes 1 and
  2 are refused with no answer (exit 2 and 2).
- ``make lp-b-checks``: the reserved M7 tracks are empty after each change,
  the scan shift simulation shifts every one of the 16 chains, the status
  flop's included (33 passed), and the XOR shows the 20 base layers through
  M1 identical.
- ``make lp-b-routed-checks``: SLVT 4.07% of logic cells, the clock report
  at each corner (at most 40.0 ps of slew at the ``clk`` flops at SS, macro
  clock pins leading their registers by 37.9 to 87.7 ps at FF and 69.7 to
  135.6 ps at SS on this extraction), the derivative's spares at 2.00% and
  19.6 um, and the spares left free at 1.99% of the routed cell area (177.2
  of 8,922.5 um2), within 39.7 um for AND2x2, 30.1 um for AO22x1, 30.0 um for
  SDFHx1 and 20.4 um for the other types. The spare map of the level marks
  each spare taken.
- ``make lp-b-views lp-b-views-check``: 42 passed. ``make lp-b-reset-sims``:
  338, 338 and 258 checks pass on the RTL, the synthesized netlist and the
  routed netlist.
- CI's search step on the derivative's placed database finds one net for
  every rule (121 lines), and the level's early sign-off on that database
  with the changes applied passes its five groups.

Released layout digests
-----------------------

``runs/released_layouts.sha256`` holds the digest of the routed DEF of runs
a9, b3, grade, c6, lp and lpb1. Each was taken from a rebuild that gave the
released DEF byte for byte (release 1.4 for the first five). To see the check
fail, the derivative was rebuilt from its placement with one setting changed
(``make lp-from-place LP_FROM=lp LP_RUN=lp_digest_probe HOLD_SLACK_MARGIN=16``,
188,401 components against 187,549), and ``make signoff-lp-b
LP_RUN=lp_digest_probe`` stopped before the respin's changes::

    layout digest: FAIL, bodkin_dec-lp differs from its released layout (run lp, f453889cc51bd6c3779795911f94f2201ca7e27969c65c90ebfea789dafbc09b)
    make: *** [Makefile:164: signoff-lp-b] Error 1

What was not checked
--------------------

- DRC runs on 107 of the die's 532 windows a draw. Besides the draws of runs
  lpb1 and its record run, ``signoff run signoff/bodkin_dec-lp-b.toml --only
  drc --seed 2`` and ``--seed 3`` passed on the level's final layout (24 and
  28 minutes at 4 threads, beside other runs), so at most 321 windows were
  checked over three seeds::

      PASS  drc          3 of 3 items passed, 1464 s
      PASS  drc          3 of 3 items passed, 1679 s
- Power and IR drop rest on the macros' stated power and on typical-only
  macro views, so they are estimates, as for every level.
