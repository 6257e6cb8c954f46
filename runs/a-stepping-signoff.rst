A-stepping sign-off
===================

Run a7 (commit 6511798) is the first layout of the A stepping that the
sign-off command passes whole, in both modes at SS, TT and FF::

    make place && make flow-finish && make flow-gds      # about 3 minutes, 8 threads
    signoff run signoff/bodkin_dec.toml -j 8 --out build/signoff/a7 --record

The sign-off run took 24 minutes on 8 cores.

From the last whole run to this one
-----------------------------------

Each run below is the whole flow from the floorplan, then the whole sign-off
command. Run a3 was stopped and is kept in the table of runs. Run a4, a
trial route without sign-off, is in neither table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Sign-off verdict
   * - full2
     - cebdb3e
     - stock clock tree
     - FAIL: drc (6 markers of V7.M7.EN.1)
   * - a5
     - 81330f0
     - M7 straps to the die edge, designed clock tree, scan chains regrouped
       by clock leaf, pins on their tracks, register files spaced
     - FAIL: clocks (14 flops at up to 64.5 ps of clock slew at TT, over
       60), electrical (20 scan enable pins at up to 361 ps of slew at SS,
       over 320), and the stale pending row of the fixed DRC rule
   * - a6
     - 2632a41
     - slew bound of 50 ps at the flops for the tree builder, ``scan_en``
       left free in the flow
     - FAIL: electrical (``pf_ready`` without a port buffer), and the stale
       pending row read at the run's start
   * - a7
     - 6511798
     - a buffer on every switching input, port buffers kept from repair
     - PASS

Verdict of run a7
-----------------

::

    PASS  lock, placement, size, structure, design, grid, equiv, crossings,
          bench, coverage, lvs, parasitics, electrical, slack (36 of 36),
          corners, rtl, power, constrained, clocks, exceptions, sdc, macros,
          ir, routing, gatesim, mutants, drc, goals
    PASS  drc          3 of 3 items passed
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
            note: 119970 markers lie in 13 rules that stock blocks break too,
            and are not judged
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bodkin_dec: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full2 (stock tree)
     - a7
   * - Setup slack, func, SS / TT / FF
     - +120.2 ps at SS
     - +60.3 / +205.6 / +276.8 ps
   * - Setup slack, scan_shift, SS
     - +669.5 ps
     - +725.6 ps
   * - Hold slack, func, SS / TT / FF
     - +11.2 ps at FF
     - +30.3 / +18.2 / +9.1 ps
   * - ``clk`` latency (mean at SS) and skew
     - 326 ps, 86 ps
     - 267 ps, 64 ps
   * - Skew of the port registers
     - 28 ps
     - 18 ps
   * - Clock slew at the flops (TT)
     - 34 ps
     - 39.6 ps
   * - Hold buffers added by repair
     - 10,216
     - 4,053
   * - Static IR drop
     - 0.70% (4.9 mV)
     - 0.70% (4.9 mV)
   * - Power, workload
     - 105.2 mW
     - 105.2 mW, of which macros 100.0 mW, clock 2.5 mW, leakage 2.4 mW
   * - Router violations, DRC markers
     - 0, 6
     - 0, 0
   * - Cells placed, utilization after routing
     - 49.5%
     - 62,918 cells, 48.7%
   * - Wire length
     - 760.6 mm
     - 738.7 mm

The setup slack at SS fell from +131 ps in run a6 to +60 ps in run a7. The
worst path runs from the X lane's peel rows through a carry chain to the Z
lane's ``streaming`` flop, and ends in three hold buffers (96 ps) that repair
added for the 15 ps hold margin, so a smaller hold margin there would give
setup slack back. The ``step_enable`` paths keep +450 ps by the project's
check.

Checks of the project's own
---------------------------

``make routed-checks`` on the same layout: SLVT 403 of 62,918 logic cells
(0.64%, at most 28%), no shape on the 1,429 reserved M7 tracks, 45
``step_enable`` endpoints with at least +450 ps at SS (at least 100), and all
16 scan chains shifting a random pattern (33 passed). ``make reset-sim`` and
``make reset-sim-netlist`` passed (338 checks each) on the same RTL and on an
earlier synthesis, whose netlist is identical to the one that run a7 was laid
out from. They were not run again for a7. The clock tree figures are in Clock
tree design.

Not checked
-----------

The DRC deck runs on 107 of the die's 532 windows, drawn by the command.
Three more draws on the same layout passed as well, without a marker::

    signoff run signoff/bodkin_dec.toml --only drc --seed N -j 6 --out build/signoff/a7_drcN
    N = 2, 3, 4: PASS  drc  3 of 3 items passed

The draws may overlap, so some windows are still unchecked. The
macros are black boxes whose figures come from typical views and the stated
macro powers, so their timing, power and IR drop are estimates. The scan
shift simulation is zero-delay, with the project's own cell models. The B
stepping is not built.
