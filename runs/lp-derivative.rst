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
