Clock tree and scan
===================

The block has two clock trees. ``clk`` reaches 11,848 flops, 132 clock gates
and, through 18 buffers of their own, the 24 clock pins of the 18 macros.
``reg_clk`` reaches the 88 flops of the register-port front end. Both trees
are built in the flow's clock tree stage by ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``, and timing is repaired in the same stage once the tree
stands.

Building the trees
------------------

The tree builder takes LVT buffers only (``CTS_BUFFERS`` in
``flow/config.mk``), a skew bound of 30 ps, a slew bound of 50 ps at the
flops and no skew spent on data paths (``-useful_skew 0``). Without the slew
bound, a leaf behind an elimination row's clock gate drove 43 flops over
124 um and reached 64 ps at TT, over sign-off's 60 ps. With RVT buffers the
same tree came out over 100 ps later. Clock wires are priced as M5, since
the platform's clock wire resistance is about 2.7 times M5's (and its RC about
2.2 times). The router's estimate prices the trunk by the layers that it will
be routed on, so the M5 values serve the leaf wires, which run mostly on M4
and M5.

The builder balances the branches behind the 132 clock gates against the
free branches, so each gate's clock pin sits ahead of the flops by the delay
of the gate and its own branch (140 to 245 ps at SS in run a11, against 250 to
320 ps at the flops).

The macros' clock pins are taken off the clock nets before the tree is built.
Left on, they get a tree of their own that the builder balances coarsely
against the registers. After the tree, ``flow/hang_macro_clocks.tcl`` gives
each macro a BUFx8 buffer beside its clock pins, and taps the tree at the
point whose arrival puts the macro's clock about 50 ps ahead of the mean
arrival at the registers that drive the macro's inputs. This is the fakeram
hold time, and the lead spares the hold buffers that the macro inputs would
otherwise need (review finding R11). The tap is corrected over up to three
rounds by the measured arrival at the pin, and the buffers are then marked
so that repair leaves them. Note that hanging macro pins directly on the
tree slowed a whole branch by 300 ps, which is why each macro has its own
buffer.

``scan_en`` gets a buffer tree from the flow's design repair (522 buffers,
largest fanout 64, run a7). The functional constraints hold ``scan_en`` low,
and the flow's timer then takes the net as constant and leaves its slew
unrepaired: sign-off of run a5 found 20 scan enable pins over the 320 ps
limit. The flow therefore sets ``BODKIN_SCAN_EN_FREE``, which leaves
``scan_en`` free and times it at ``clk`` alone. Sign-off and synthesis still
hold it low.

Scan chains
-----------

Every flop is a mux-scan flop (``SDFHx1``, whose only output is ``QN``, so
each flop inverts the chain). The scan flops, spare flops included (11,876 in
run a11), sit on 16 chains, one clock domain to a chain. Chains 0 to 14 hold
the ``clk`` flops, 785 or 786 each in run a11, and chain 15 holds the 88
``reg_clk`` flops.
Shift runs at 100 MHz in mode ``scan_shift``, with ``scan_en`` high.

The chains are stitched twice:

1. After the first global placement (``flow/dft/scan_stitch.tcl``), each
   domain's flops are ordered in a serpentine of horizontal bands, one band
   to a chain, so that each link is short.
2. After the clock tree (``flow/dft/scan_restitch.tcl``), each chain keeps
   its flops and their order, but takes all flops of one clock leaf together
   where the leaf first appears. In run a7 this cut the links that cross
   from one leaf to another from 6,769 to 1,010, so that most links see only
   the skew within a leaf. The stock tree with the first order needed 8,337
   hold buffers in the tree stage, mostly on scan links. This tree with the
   second order needed 2,520.

A synchronizer's first stage never ends a chain. The table below is
generated from the routed layout of run a7 by
``scripts/scan_shift_sim.py --table``. The link cells are the buffers and
inverters that repair put on the scan links.

.. include:: scan_chains.inc

``make scan-check`` traces every chain in the routed layout and shifts a
random pattern through all of them in simulation. It fails on a cut,
misordered, merged or looped chain, a chain that mixes clocks, or a flop on no
chain. Its test shows it failing on a cut chain, a misordered chain, a loop, a
flop off its chain and a scan enable tied low.

Results
-------

The figures are from ``make flow-clock-report`` on the routed database of
run a11, the A layout, one corner at a time with the flow's parasitics
and the SDC's 5% derates. Sign-off's own figures for the same layout are a
mean latency of 259.2 ps, 62.0 ps of skew, 26.5 ps of port-register skew and
39.9 ps of clock slew at TT (runs/, A stepping clock latency).

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - SS
     - FF
   * - ``clk`` latency at the flops
     - under 300 ps
     - 250 to 320 ps, mean 283 (not met)
     - 153 to 208 ps, mean 175
   * - ``clk`` skew at the flops
     - 
     - 69 ps
     - 55 ps
   * - Skew among registers on port paths
     - 30 ps, or 5% of the period (sign-off's measure)
     - 26.5 ps (sign-off); 45 ps late spread in this report
     - 33 ps late spread
   * - ``reg_clk`` latency and skew
     - 
     - 70 to 74 ps, 4 ps
     - 41 to 46 ps, 5 ps
   * - Macro clock lead over their registers
     - about 50 ps
     - 44 to 78 ps
     - 
   * - Latest capture after launch on a scan link
     - 
     - 12.8 ps
     - 9.1 ps
   * - Clock slew at the flops
     - 60 ps at TT
     - 48 ps (41 ps at TT)
     - 
   * - Hold buffers
     - 
     - 4,451
     - 

The buffers behind the 132 clock gates are sized up to BUFx12f after the tree
is built (``flow/size_gated_clocks.tcl``). The tree builder gives each gated
branch BUFx4 buffers that take about 60 ps a stage, and before the change the
flops behind the elimination rows' gates came out at up to 363 ps (run a8).

Each clock gate whose flops the tree step estimates later than 280 ps at SS is
then sized up to ICGx3, and to ICGx5 where that is not enough
(``flow/gate_clocks.tcl``, set by ``CTS_SIZE_LATE_GATES``). An ICGx1 drives the
first buffer of its branch with a slow edge, so without the step the gated
flops of the elimination rows set the latest arrival. Run a11 sizes 34 gates,
21 of them to ICGx5, and its latest flops come out at 319.6 ps.

The latency target is met by the mean and missed by the latest flops at SS
with the late derate, at up to 320 ps, behind the clock gates of the
elimination rows (``signoff/pending`` lists it, and ``make routed-checks``
fails when the latest flop passes the listed figure). The gates sit on the tree's leaves, so each gated branch
adds the gate and its own buffers to the path of a free leaf, and the builder
then balances the free branches to the gated ones. Bringing every flop under
300 ps would need the gates moved towards the root, one gate for a group of
rows, which the frozen RTL does not allow. It stands because the latency
reaches the top level only through the port budgets, which count from the
mean arrival, and because the spread that matters for hold (skew 69 ps at
SS, 55 ps at FF) is mended by repair with hold slack of +13.4 ps at FF
left.

The macro taps are chosen from the placement's estimates and corrected over
three rounds, but routing and repair move the registers' arrivals after that.
The register files come out with less than the planned 50 ps lead:
``u_ingest.u_syndrome_z`` leads by 44 ps and ``u_ingest.u_syndrome_x`` by
46 ps, the four others by 52 to 64 ps. The lead serves hold at the macro's
data inputs, and the hold buffers that repair adds there make up the
difference; sign-off's worst hold in the whole design is +13.4 ps at FF, so
the shorter lead costs hold buffers and no margin.

Repair added 4,451 hold buffers in all (2,066 in the tree stage and 2,385
after global routing), against 3,797 in run a9, 4,053 in run a7 and 10,216
with the stock tree in run full1. Hold repair keeps 100 ps of setup slack
where it can (runs/, A layout freeze).

Compact derivative
------------------

The compact derivative builds its trees with A's settings and steps, the late
gates' sizing included (without it, run c5's latest flops came out at
355.3 ps at SS and the skew at 114.6 ps). One more is set in
``compact/config.mk``: each chain of ``clk`` starts and ends on a clock leaf
whose flops arrive within 20 ps of the mean (``SCAN_END_WINDOW_PS``). The end
registers drive or take the scan ports, which sign-off holds within 5% of the
period of the mean. Run c4 ended chain 7 on an array leaf 60.1 ps after the
mean and failed that check.

Its tree in run c6, from ``make flow-clock-report``, beside run a11's:

.. list-table::
   :header-rows: 1

   * - Item at SS
     - A stepping (a11)
     - Compact derivative (c6)
   * - ``clk`` latency at the flops
     - 250 to 320 ps, mean 283
     - 243 to 335 ps, mean 274
   * - ``clk`` skew at the flops, SS and FF
     - 69 ps and 55 ps
     - 92 ps and 75 ps
   * - Late spread of the registers on port paths
     - 45 ps
     - 45 ps
   * - Macro clock lead over their registers
     - 44 to 78 ps
     - 42 to 78 ps
   * - Latest capture after launch on a scan link
     - 12.8 ps
     - 23.3 ps
   * - Clock slew at the flops, TT
     - 41 ps
     - 37 ps
   * - Hold buffers
     - 4,451
     - 3,490

The clock enters in the south window, as in A, and the smaller core shortens
the trunk, so the free leaves come out earlier (243 ps against 250 ps), while
the gated branches behind the array's rows come out longer than A's. The
latest flops still miss the 300 ps aim, as in A.

Low-power derivative
--------------------

The low-power derivative builds its trees with A's settings and steps, except
for the late gates' sizing, which it leaves out (``CTS_SIZE_LATE_GATES = 0``
in ``lp/config.mk``), and for the macro clocks, whose gates sit between the
tree and the macro pins.
Before the tree is built, the clock step takes the 24 macro gates off the
clock nets, as A takes its bare macro pins, and stops if it finds fewer than
24 macro clock pins, bare or behind a gate. After the tree, each macro gets a
BUFx12f of its own on the tree net whose early arrival, with the buffer's and
the gate's delay, leaves the macro's clock pins about 50 ps ahead of the
registers that drive the macro at FF, where the fakeram's 50 ps hold time is
checked. The buffer is placed at its tap and drives the wire to the macro's
gates, so that the tree net sees one buffer pin however far the macro is. The
two gates of a register file share the buffer. Each gate is placed beside its
macro pin and takes the smallest ICG that keeps the slew there within 50 ps at
SS (ICGx6p67DC on all 24). Three rounds then move each buffer to the tap that
corrects its lead (``flow/hang_macro_clocks.tcl``).

A's own step, a buffer at the macro pin hung on the tap that gives the lead at
SS, did not carry over. Hung on the tree directly, the gates either fell short
of the lead, because the loaded tap wires took 43 to 65 ps (run lp1), or lost
it at FF, where the wires' delay does not shrink as the cells' does (run lp3,
1,358 hold buffers at macro inputs against run a9's 760), or slowed the flops by up
to 88 ps through the upper nets (runs lp2 and lp4). runs/, low-power
derivative layout runs, gives each.

Its tree in run lp, from ``make lp-routed-checks``, beside run a11's:

.. list-table::
   :header-rows: 1

   * - Item
     - A stepping (a11)
     - Low-power derivative (lp)
   * - ``clk`` latency at the flops, SS
     - 250 to 320 ps, mean 283
     - 282 to 342 ps, mean 302
   * - ``clk`` skew at the flops, SS and FF
     - 69 ps and 55 ps
     - 60 ps and 44 ps
   * - Late spread of the registers on port paths, SS
     - 45 ps
     - 37 ps
   * - Macro clock lead over their registers, SS
     - 44 to 78 ps
     - 70 to 141 ps
   * - Macro clock lead over their registers, FF
     - not reported
     - 37 to 93 ps
   * - Latest capture after launch on a scan link, SS
     - 12.8 ps
     - 30.2 ps
   * - Clock slew at the flops, TT
     - 41 ps
     - 39 ps
   * - Hold buffers
     - 4,451
     - 3,467

Aimed at FF, the leads come out larger at SS, where the buffer and the gate
are slower. The macro inputs' setup at SS pays for it and still meets (the
specification, The low-power derivative). ``make flow-hold-report`` lists the
hold buffers by launch and capture group: 141 of them stand at macro inputs
(A 406), and the rest pad short register-to-register paths whose skew is a few
picoseconds, in groups that move between runs with the tree's leaf grouping.
The latest flops still miss the 300 ps aim, as in A.

Checks after routing
--------------------

``make routed-checks`` runs the project's checks of the routed layout that
sign-off does not make. Each fails with exit code 1 and says why, and each
has a test in ``tests/scripts`` that shows it failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Passes when
     - Run a7
   * - SLVT share
     - ``scripts/check_slvt_share.py``
     - SLVT cells are at most 28% of the logic cells (taps, fill, decaps and
       macros aside)
     - 403 of 62,918, 0.64%
   * - Reserved M7 tracks
     - ``scripts/check_m7_reserve.py``
     - no signal or supply shape on M7 reaches a reserved track
     - 0 of 40,606 M7 shapes on the 1,429 reserved tracks
   * - ``step_enable`` reserve
     - ``flow/report_step_enable.tcl``, ``scripts/check_step_enable.py``
     - every path through ``u_elim.step_enable`` keeps 100 ps of setup slack
       at SS
     - 45 endpoints, worst +450 ps
   * - Scan shift
     - ``scripts/scan_shift_sim.py``
     - every chain shifts a random pattern intact
     - 16 chains, 33 checks passed
   * - ``clk`` latency
     - ``flow/report_clock_tree.tcl``, ``scripts/check_clock_latency.py``
     - the latest ``clk`` flop at SS, and for the 1 GHz grade the count of
       flops over 300 ps, are within the figures that ``signoff/pending``
       lists for the level's miss of the latency aim
     - not run; 319.6 ps against 319.6 ps on run a11

The ``step_enable`` report reads the flow's own parasitics and the stock
libraries. On the earlier layout of run full1 its slacks were 6 to 19 ps below
sign-off's at every endpoint.
