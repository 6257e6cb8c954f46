First whole sign-off
====================

Run full1 took the placed database of run sc6 (commit cebdb3e) through the
flow's clock tree, global and detailed routing, fill and the GDS merge, with
the flow's settings of that commit and the fake register files allowed empty
in the GDS. These stages are now ``make flow-finish`` and ``make flow-gds``.
They took about three minutes on 8 threads. The sign-off command then ran
whole, in both modes at SS, TT and FF::

    signoff run signoff/bodkin_dec.toml -j 6 --out build/signoff/full1

It took 50 minutes and at most about 15 GB.

Verdict
-------

::

    PASS  placement, size, design, structure, grid, equiv, crossings, lvs,
          parasitics, electrical, slack (36 of 36), corners, coverage, rtl,
          bench, routing, exceptions, constrained, clocks, sdc, power,
          macros, ir, gatesim, mutants, goals
    FAIL  drc          3 of 4 items passed
            fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least
            two opposite sides : 11nm' at (233.81, 6.08) in bodkin_dec, (229.97,
            6.08) in bodkin_dec, (233.74, 3.38) in bodkin_dec and 3 more; stock
            blocks have none
            note: the deck ran on 107 of the die's 532 windows
    ERROR record       0 of 1 items passed (no runs/signoff.csv yet)
    SIGNOFF FAIL bodkin_dec (not signed off): 27 passed; failed: drc, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +120.2 ps
   * - Setup slack, scan_shift, SS
     - +669.5 ps
   * - Hold slack, worst (func, FF)
     - +11.2 ps
   * - Clock latency and skew (``clk``)
     - 326 ps, 86 ps
   * - Clock slew at the registers (typical)
     - 34 ps
   * - Skew of the port registers
     - 28 ps
   * - Static IR drop
     - 0.70% (4.9 mV), fed over the 50 M9 pin shapes of each rail
   * - Power, workload
     - 105.2 mW, of which macros 100.0 mW and leakage 2.4 mW
   * - Router violations
     - 0
   * - DRC markers (sampled windows)
     - 6, one rule
   * - Utilization after routing
     - 49.5%
   * - Wire length
     - 760.6 mm

Every check of timing, power, grid, routing, LVS, equivalence, crossings and
function passed on this first routed database, with the stock clock tree and
its 10,216 hold buffers (8,337 in the tree stage and 1,879 after global
routing). The 6 DRC markers lie where the supply's via stacks from M6 to M8
stand just west of the south-east correction macro, at 3 to 6 um above the
die's lower edge; the cause is not yet traced. The deck ran on a fifth of the
windows, so more markers of the same rule may stand elsewhere.

Record run
----------

Run full2 repeated the whole sign-off on the same layout with ``--record``,
which wrote runs/signoff.csv. It gave the same verdicts (27 passed, DRC failed
on the same 6 markers), so the record check now has its reference::

    SIGNOFF FAIL bodkin_dec (not signed off): 27 passed; failed: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's scan-shift simulation (``make scan-check``) traced all 16
chains on the routed netlist (15 of 789 to 790 flops on ``clk``, one of 88 on
``reg_clk``, 11,936 scan flops including the spares) and shifted a random
pattern through them: 33 passed, 0 failed. The log of this scan check was
not kept. Its test sees it fail on a cut chain, a misordered chain, a loop and
a tied scan enable.

Not checked
-----------

The clock tree is the flow's stock tree, not the designed tree that the
specification asks for. The project's own scripts for the ``step_enable``
reserve, the SLVT share and the four-state reset simulation do not exist
yet, and the B stepping is not built. The figures of
the typical-only macros are estimates.
