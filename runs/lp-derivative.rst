Low-power derivative: layout runs
=================================

The low-power derivative is the A stepping's RTL with a clock gate in front of
each of the 24 macro clock pins (``lp/01_macro_clock_gates.patch``), laid out in
A's outline with A's floorplan, macro placement, power grid and flow settings
(``lp/config.mk``). Every run below started from the same synthesis (49,870
cells, 24 more clock gates than A) and, from lp2 on, from run lp1's placement
(``make lp-from-place``), since only the clock-tree step changed. Figures are
the flow's own at SS unless a line says otherwise; sign-off's are in the
sign-off record at the end.

Enable paths at the first placement
-----------------------------------

``make lp-enables`` times every gate's enable on run lp1's placed database at
SS, with the ideal clocks moved to the arrivals that the tree is built to give:
registers at 0, macro pins at -50 ps and gates at -105 ps. Beside each enable it
gives the slack of the same signal at its macro pin, which is where A times it.

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable slack (ps)
     - At the macro pin (ps)
   * - Row-form matrices, four
     - +208.1 to +256.9
     - +263.1 to +314.8
   * - Column-form matrices, four
     - +227.4 to +241.0
     - +285.3 to +299.4
   * - Weights, two
     - +237.5, +237.9
     - +295.7, +296.2
   * - Corrections, two
     - +262.0, +442.3
     - +322.9, +494.5
   * - Register-file read clocks, six
     - +271.7 to +511.2
     - +345.2 to +568.6
   * - Register-file write clocks, six
     - +529.5 to +674.9
     - +587.4 to +733.5

Every enable fits, and loses 52 to 82 ps against its macro pin: the gate's
earlier clock and the ICG's setup. The worst is the X lane's bank-0 row-form
``ce`` (+208.1 ps), the path that A's review named. No access needed to be
decoded a cycle earlier. After routing, sign-off times every enable with the
built tree (sign-off record below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Clock-tree change
     - Leads at SS (ps)
     - Flops at SS, mean / latest (ps)
     - Setup (ps)
     - Hold buffers
   * - lp1
     - gates hung on the tree directly, aimed at SS, taps at the tree's
       buffers with the wire at 0.2 ps/um
     - -2.2 to +66.9 (global route)
     - 282.7 / 367.5
     - +86.8 (placement)
     - 3,678 cells added by repair at the tree stage
   * - lp2
     - wire at 0.5 ps/um
     - +35.8 to +111.7 (tree stage)
     - 304.1 / 363.2
     - +84.1 (routed)
     - 6,045
   * - lp3
     - taps at any pin of a tree net, wire at 0.3 ps/um
     - +38.8 to +96.1 (tree stage)
     - 286.2 / 353.3
     - +119.3 (routed)
     - 4,591
   * - lp4
     - as lp3, aimed at FF
     - +63.0 to +231.0 (tree stage)
     - 374.2 / 472.6
     - stopped
     - 11,398 cells added by repair at the tree stage
   * - lp5
     - a buffer of each macro's own at its tap, aimed at FF
     - +70.3 to +140.6 (routed); +37.4 to +92.5 at FF
     - 302.3 / 342.1 (routed)
     - +77.0 (routed)
     - 3,467
   * - A (a9)
     - buffer at the macro pin, aimed at SS
     - +24 to +82 (routed)
     - 300.0 / 342.1
     - +75.8 (sign-off)
     - 3,797

lp1. The first tree failed in the hang step: the gate of
``u_ingest.u_syndrome_z`` found no tap. The step's mean of the registers that
drive a macro took the gate's own, unconnected clock pin among them, since the
macro's clock pin is still connected behind its gate, and the mean came out
infinite. The clock pins are now left out by name. The run then built, but four
of the twelve register-file pins led by less than 10 ps and two trailed by
2 ps. The gates were tapped 58 to 113 um from their leaf drivers, and those
loaded wires took 43 to 65 ps against the 0.2 ps/um of the tap choice; the ICG
itself took 43 to 49 ps.

lp2 and lp3. Pricing the wire at 0.5 ps/um sent eleven gates to the tree's
second level and slowed the flops by 21 ps on average. Taking any pin of a tree
net as a tap, with 0.3 ps/um, met the leads at SS, but a report of the hold
buffers by group (below) showed 1,358 of them at macro inputs against A's 760.
The path to ``u_correction_x``'s write data in lp3 at FF shows why: its macro
pin came 7 ps after the launching flop. The tap wire's delay does not scale
with the corner as the cells' do, so a lead met at SS shrinks at FF, where the
fakeram's 50 ps hold time is checked.

lp4. Aiming at FF with the gates still on the tree moved them to the upper
nets, whose long branches slowed every flop by 88 ps on average; the run was
stopped at the tree stage.

lp5. Each macro now gets a BUFx12f at its tap (the register files' two gates
share one), which drives the wire to its gates, so the tree net sees one buffer
pin whatever the distance. Aimed at FF, the flops came out as in A, the leads
are 37.4 to 92.5 ps at FF, and the hold buffers fell below A's. The gates are
ICGx6p67DC, the smallest that keeps the slew at the macro pins within the
flow's 50 ps at SS (38.0 to 41.8 ps).

Hold buffers by group
---------------------

``make flow-hold-report`` follows each chain of hold buffers to the endpoint
that it pads and groups the endpoints by the cells of their worst hold path at
FF. Skew is the mean early clock arrival at capture less that at launch.

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - A (a9)
     - lp3
     - lp5
     - lp5 skew (ps)
   * - ``u_ingest`` -> register files
     - 580
     - 626
     - 58
     - -42.6
   * - ``u_assemble`` -> correction macros
     - 77
     - 451
     - 69
     - -33.2
   * - ``u_regs`` row pieces -> row-form matrices
     - 103
     - 281
     - 14
     - -42.6
   * - ``u_lane_x.u_peel`` -> ``u_elim``
     - 577
     - 50
     - 2
     - +6.6
   * - ``u_assemble`` -> ``u_assemble``
     - 367
     - 787
     - 577
     - +3.5
   * - ``u_elim`` -> ``u_assemble``
     - 13
     - 168
     - 409
     - +2.7
   * - ``u_elim`` rows -> ``u_elim`` rows
     - 389
     - 321
     - 305
     - +2.0
   * - all
     - 3,797
     - 4,591
     - 3,467
     -

At the macro inputs the cause was the derivative's tree: with too little lead
at FF, every short path from a register to a macro needed padding against the
fakeram's 50 ps hold. The tap buffers aimed at FF remove almost all of it. The
register-to-register groups move between runs with the leaf grouping of the
tree, as in A and the compact derivative (c3 and c4 differed by 2,111), and
their skews are a few picoseconds; their hold buffers pad short paths, not a
skew that the tree could remove.

Sign-off of run lp
------------------

Run lp rebuilt the derivative from its sources (``make lp-place lp-route``,
eight threads) and gave run lp5's routed DEF byte for byte; its placement is
lp1's byte for byte. Its routed checks passed (``make lp-routed-checks``: hook
nets, spares 2.00% of 8,921.0 um2 with every point within 19.6 um, SLVT
4.07%, reserved M7 tracks empty, ``step_enable`` reserve +521.6 ps over 46
endpoints, 16 chains shift), the gating check passed in all twelve runs and
caught both bad inputs (``make lp-gate-check lp-gate-faults``), the placed
netlist was proved equal to the derivative's RTL (``make lp-equiv``), the views
read back (42 passed) and the reset simulations passed (338, 338 and 258
checks). Its whole sign-off, with ``--record``, passed::

    PASS  slack        36 of 36 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 1081 s
    PASS  power        4 of 4 items passed, 1399 s
    PASS  ir           2 of 2 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 1746 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=49.601 period_ns=1.111 setup_slack_ns=0.11915 hold_slack_ns=0.011302 ...
    SIGNOFF PASS bodkin_dec-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of run lp, beside run a9's
   :header-rows: 1

   * - Figure
     - A (a9)
     - Low-power (lp)
   * - Power over 62 to 90 us, block and macros
     - 106.21 mW, 100.04 mW (``make lp-baseline``)
     - 49.60 mW, 43.48 mW (goals 70 and 58)
   * - Macro clock pins, internal power over the window
     - 58.11 mW
     - 1.56 mW
   * - Clock tree, sequential, combinational, leakage
     - 2.84, 3.14, 0.20, 2.37 mW
     - 2.75, 3.14, 0.23, 2.41 mW
   * - Hold buffers, and their power over the window
     - 3,797, 0.005 mW
     - 3,467, 0.005 mW
   * - Macro gates and tap buffers, power over the window
     - none
     - 0.03 mW and 0.26 mW
   * - Setup at SS, ``func`` and ``scan_shift``
     - +75.8 ps, +726.8 ps
     - +119.1 ps, +699.3 ps
   * - Hold at FF and SS
     - +12.7 ps, not recorded
     - +11.3 ps, +23.3 ps
   * - Port-register skew, clock slew at TT
     - 32.4 ps, 37.6 ps
     - 17.4 ps, 37.4 ps
   * - Mean clock arrival at SS (sign-off)
     - 273.5 ps
     - 274.8 ps
   * - IR drop
     - 0.70%
     - 0.30%
   * - Wire length
     - 732,322 um
     - 737,466 um
   * - RTL match left to random cycles
     - 29 of 38,282 points
     - 31 of 38,301 points

.. list-table:: Macro clock pins by role, internal power over the window (``power/instances.tsv``)
   :header-rows: 1

   * - Macros
     - Clock pins
     - A, mW
     - Plan's bound, mW
     - Run lp, mW
   * - Row- and column-form matrices
     - 8
     - 19.37
     - 9.7
     - 0.68 (bank 1 none)
   * - Weights
     - 2
     - 4.84
     - 4.8
     - 0.71
   * - Round buffer (register files)
     - 12
     - 29.05
     - 0.9
     - 0.11
   * - Corrections
     - 2
     - 4.84
     - 0.3
     - 0.04
   * - All
     - 24
     - 58.11
     - 15.7
     - 1.56

The macros' clock pins draw 1.56 mW against the 15.7 mW of the plan's bound,
which is the workload's access duty (runs/, low-power derivative power
baseline) times 2.421 mW a pin. The IR drop falls with the cell power,
although sign-off still puts A's stated power on every macro. DRC with
``--seed 2`` and ``--seed 3`` (``signoff run signoff/bodkin_dec-lp.toml --only
drc --seed N``) passed on the same layout. Each draw checks 107 of the die's
532 windows, so at most 321 have been checked over the three draws. No ECO
stage was needed: the routed layout had no violation left to fix.

.. image:: ../doc/images/lp_routed.png
   :width: 480
   :alt: Routed layout of the low-power derivative, run lp

The picture shows run lp after routing, drawn from its DEF (``make
flow-routed-image`` with the run's folder and the derivative's settings,
scaled to 960 pixels and 128 colours). The floorplan is A's; the macro gates
sit beside the macro clock pins, and their tap buffers stand in the core.

Whole-run power
---------------

The derivative's limits fix the power window, so ``make lp-whole-power`` runs
sign-off's power check with the B stepping's configuration, whose limits are
A's and set no window, on the derivative's sources and layout. Over the whole
workload run, register set-up included, it gives:

.. list-table::
   :header-rows: 1

   * - Part, mW
     - A (a9), whole run
     - Low-power (lp), whole run
     - Low-power (lp), window
   * - Block
     - 105.20
     - 47.62
     - 49.60
   * - Macros
     - 100.03
     - 42.51
     - 43.48
   * - Clock tree
     - 2.50
     - 2.41
     - 2.75
   * - Sequential
     - 2.58
     - 2.58
     - 3.14
   * - Combinational
     - 0.09
     - 0.12
     - 0.23
   * - Leakage, all parts
     - 2.37
     - 2.41
     - 2.41

The whole-run figure is lower than the window's because the macros are
hardly clocked while the registers are set up, so an average over the whole
run would hide an access enabled too often during traffic, which is why the
goals are judged over the window.
