Compact derivative floorplans
=============================

The compact derivative lays out the A stepping's synthesis, unchanged, in a
core of 245.43 x 163.62 um and a die of 249.75 x 167.94 um, 41,943.0 um2 (the
specification, The compact derivative). This record covers the band sum on
A's arrangement, the two floorplans that were placed and globally routed, and
the runs that were routed and signed off on the second (c3, c4 and c5). Every run used A's synthesis
of commit 8f4dc82's RTL, whose netlist ``build/synth/bodkin_dec.v`` has
SHA-256 ``df5732b5...a69e91``, the same bytes as release 1.2's A synthesis
(``make compact-netlist`` compares the run's copy with A's).

Band sum on A's arrangement (c0)
--------------------------------

Run c0 ran A's floorplan script (``flow/floorplan.tcl``) on the derivative's
outline with the derivative's other settings::

    make flow-floorplan FLOW_RUN=c0 FLOW_CONFIG=$PWD/compact/config.mk \
      MACRO_PLACEMENT_TCL=$PWD/flow/floorplan.tcl

It stopped before placing anything::

    Error: macro_place.tcl, 6 floorplan: the lane bands need 18.55 um more core width

A's band is 263.99 um wide (the floorplan guide, Macros) and the derivative's
core 245.43 um. This is the failing case of the band sum (review row C4).

The plan's first floorplan (c1)
-------------------------------

Run c1 (commit 8f4dc82, the script kept as
``runs/compact_trials/c1_floorplan.tcl``) took the plan's first arrangement:
the round buffer in two stacks of three west of the bands, the register port,
clock, reset and scan pins on the south edge below the round buffer, each
lane's weight macro between the macro rows west of the array region, back to
back with the other, and a 7 um gap between the row-form pair and the
column-form pair for their keep-outs and a column of spares. Its band sum
passed::

    Floorplan: the band needs 240.07 um of the core's 245.43 um: ingest 16.00, round buffer 31.29,
    keep-outs 4.00, row-form pair 88.15, gap 7.00, column-form pair 42.15, corner channel 12.83,
    correction macro 33.25, east strip 5.40
    Floorplan: weight macros 125.85 to 146.57 um between the macro rows (70.02 um apart)
    Floorplan: south pin window 25.17 to 42.45 um, west of the first south macro at 53.45 um

It placed (``make compact-place``), but global routing left 2,704 tracks of
overflow on 2,498 grid edges, 2,151 of them on M6, against 96 in A's run a9::

    [INFO GRT-9011] Tightest area (131.1, 61.6) (133.4, 63.8) um: 118% of what detailed routing can fill; 2.2% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 999442 um

Setup at SS after the tree and global routing was -121.1 ps (TNS
-16,908.5 ps) against A's +45.5 ps at the same stage. The overflow lay in a
column from x = 122 to 146 um over the whole height: over the two weight
macros and over the east row-form macros of both lanes. Of the 597 nets in
the overflowing grid cells south of the weights, most joined cells in the
row-form pair's channel (x near 106 um) to cells in the 9.7 um gap (x near
144 um), down to the south core edge, by wires across the row-form macro,
where M6 is the only horizontal layer. The lanes' logic had spread into the
deep gap and channel because the weight macros took 2 x 12.4 x 46 um of the
70 um between the rows, and the wires between the halves of each lane then
crossed the macros. The worst setup path (``u_lane_x.u_peel.peeled[4]`` to
``row_residual[11]``) drove 26 fF through an INVx1 at 415 ps slew across this
column.

Round buffer as three stacks of two (c3)
----------------------------------------

The round buffer's six register files leave the band and stand between the
macro rows as three stacks of two (56.1 um tall each) under the row-form pair,
the next candidate of the plan. That returns the 35.3 um of A's west zone, so
the bands keep A's arrangement: the pin window returns to the south edge
between the row-form pair and the column-form pair, and the weight macros
return to the macro rows beside the column-form pairs. The script is
``compact/floorplan.tcl``::

    Floorplan: the band needs 228.69 um of the core's 245.43 um: ingest 16.00, row-form pair 88.15,
    pin window 21.28, column-form group 50.51, corner channel 14.10, correction macro 33.25, east strip 5.40
    Floorplan: round buffer 18.16 to 58.29 um between the macro rows (70.02 um apart), lane bands from
    26.08 to 186.02 um, pin window 114.23 to 135.51 um
    Floorplan: corner channel 22.92 um, correction macros from 208.94 um, 5.40 um from the east core edge

Global routing left 155 tracks of overflow on 152 edges, the tightest area at
107%, and setup at SS was +84.8 ps with no failing endpoint. Run c3 was then
routed with no router violation. The whole sign-off's slack and electrical
checks passed on it (setup +125.1 ps at SS, hold +11.5 ps), but the project's
spare check failed: the spares were 1.94% of the routed cells. c3's cells
grew from 8,388 um2 at global placement to 9,205.4 um2 routed, a growth of
1.097 against the 1.065 that the spare script assumes from A. The
derivative's settings now give the spare script its own growth
(``SPARE_ROUTED_GROWTH = 1.105``).

Run c4
------

Run c4 (commit 3dafec2) is c3's floorplan with the spares sized for that
growth: 25 extra groups became 29, 184.9 um2 of spares. It was placed,
globally routed (127 tracks of overflow on 123 edges, tightest area 105%,
setup +96.4 ps at SS) and routed with no router violation. The project's
routed checks passed (spares 2.05% of 9,010.4 um2 of routed cells, every point
within 19.5 um of each type; SLVT 2.68%; reserved M7 tracks empty;
``step_enable`` reserve kept; 16 chains shift). Its whole sign-off passed 27
checks and failed one::

    FAIL  clocks       15 of 16 items passed, 835 s
            fail port_skew/func/SS/clk: 0.060071 ns (at most 0.05555), u_elim.g_row[22].u_row.coefficients[30]$_DFF_P_/CLK at 0.3138, mean 0.2538; 1 of 449 port registers over
    SIGNOFF FAIL bodkin_dec-compact (not signed off): 27 passed; failed: clocks

That register is the last flop of scan chain 7 and drives ``scan_out[7]``, a
port of ``clk`` in the ``func`` mode, so sign-off holds its clock arrival
within 5% of the period of the mean. The chain regrouping after the tree keeps
each leaf's flops together and had ended chain 7 on a leaf of the array's
clock gates, 60.1 ps after the mean. The other 31 chain ends lay between -28.7
and +20.7 ps. A's chain ends lie inside the window (port-register skew
32.4 ps in run a9), but the regrouping did not hold them there.

Run c5
------

The regrouping now takes a window from the level's settings
(``SCAN_END_WINDOW_PS``, 20 ps for the derivative, unset for A and the grade,
commit 42e4022). Where a core-clock chain's first or last leaf arrives
further from the mean, the chain's leaf nearest the mean moves to that end.
Run c5 restarted from c4's placement (``make compact-from-place``) and
changed four ends::

    scan restitch: chain 0 last leaf clknet_leaf_70_clk at -29.6 ps, replaced by clknet_0__014014_ at -2.2 ps
    scan restitch: chain 1 first leaf clknet_leaf_67_clk at -29.0 ps, replaced by clknet_0__014009_ at +0.4 ps
    scan restitch: chain 7 last leaf clknet_leaf_0__014106_ at +63.4 ps, replaced by clknet_leaf_17__014018_ at +0.3 ps
    scan restitch: chain 7 first leaf clknet_leaf_2__014003_ at -27.1 ps, replaced by clknet_leaf_30__014006_ at -0.6 ps

Its routed checks passed, and its whole sign-off (``--record``) gave
``SIGNOFF PASS bodkin_dec-compact: 28 passed``, with the scan ports' registers
within 33.1 ps of the mean. Setup was +121.5 ps at SS, hold +11.0 ps at FF.

The tree itself was 13 ps later than A's: the latest flops, behind the
array's clock gates, came out at 355.3 ps at SS (A 342.1 ps), with 114.6 ps
of skew (A 70.8 ps) and 4,414 hold buffers (A 3,797), in ``make
flow-clock-report``.

Run c6
------

Run c6 (commit c28aa51) adds the 1 GHz grade's tree step that sizes up each
clock gate whose flops come out later than 280 ps at SS, and restarted from
c4's placement::

    gate clocks: 38 clock gates with flops later than 280 ps, the latest at 317.8 ps
    gate clocks: 38 gates sized to ICGx3_ASAP7_75t_L, 16 still over the aim
    gate clocks: 16 gates sized to ICGx5_ASAP7_75t_L, 15 still over the aim
    gate clocks: 54 sizings; latest gated flop at 301.9 ps, was 317.8

Run c7 rebuilt c6 byte for byte from the committed settings, with the step
moved to ``flow/gate_clocks.tcl`` and asked for by the derivative's settings.

.. list-table:: Routed trees and timing, flow reports at SS
   :header-rows: 1

   * - Figure
     - A (a9)
     - c5
     - c6
   * - Latest ``clk`` flop
     - 342.1 ps
     - 355.3 ps
     - 334.8 ps
   * - Mean and skew at the ``clk`` flops
     - 299.0 ps, 70.8 ps
     - 279.1 ps, 114.6 ps
     - 273.9 ps, 91.7 ps
   * - Port registers' late spread
     - 59.3 ps
     - 57.0 ps
     - 44.7 ps
   * - Hold buffers
     - 3,797
     - 4,414
     - 3,490
   * - Setup at SS, routed (flow)
     - +69.9 ps
     - +108.9 ps
     - +106.1 ps
   * - Routed wire length
     - 732,321 um
     - 706,258 um
     - 704,758 um

Its routed checks passed: hook nets kept, spares 2.06% of 8,952.6 um2 of
routed cells with every point within 19.5 um of each type, SLVT 1.41%,
reserved M7 tracks empty, ``step_enable`` reserve +452.3 ps over 46
endpoints, 16 chains shift. Its whole sign-off with ``--record`` passed::

    PASS  slack        36 of 36 items passed, 278 s
    PASS  clocks       16 of 16 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1348 s
    SIGNOFF PASS bodkin_dec-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC with ``--seed 2`` and ``--seed 3`` (``signoff run
signoff/bodkin_dec-compact.toml --only drc --seed N``) passed on the same
layout. Each draw checks 85 of the die's 425 windows, so at most 255 have
been checked over the three draws.

.. list-table:: Sign-off of run c6, beside run a9's
   :header-rows: 1

   * - Figure
     - A (a9)
     - Compact (c6)
   * - Die
     - 50,577.4 um2
     - 41,943.0 um2
   * - Setup at SS, ``func`` and ``scan_shift``
     - +75.8 ps, +726.8 ps
     - +120.4 ps, +750.7 ps
   * - Hold at FF and SS
     - +12.7 ps, +24.7 ps
     - +11.0 ps, +30.3 ps
   * - Hold buffers
     - 3,797
     - 3,490
   * - Mean clock latency and skew (sign-off)
     - 273.5 ps, 65.4 ps
     - 248.6 ps, 86.2 ps
   * - Port-register skew (at most 55.6 ps)
     - 32.4 ps
     - 28.7 ps
   * - Clock slew at TT
     - 37.6 ps
     - 36.3 ps
   * - Power and leakage
     - 105.2 mW, 2.37 mW
     - 105.0 mW, 2.38 mW
   * - IR drop
     - 0.70%
     - 0.75%
   * - Routed wire length
     - 732,322 um
     - 704,758 um
   * - Placed cells, cell area
     - 62,099, 9,117.1 um2
     - 62,718, 9,137.4 um2
   * - Compare points left to random cycles by sign-off's RTL match
     - 29 of 38,282
     - 20 of 38,297

The derivative's cells draw the same power as A's in 17% less area. Its IR
drop rises from 0.70% to 0.75% of the supply, well within 2%. The
equivalence proof of its placed netlist (``make compact-equiv``) is complete
(exit 0), and both reset simulations pass (338 checks on the synthesized
netlist, 258 on the routed one).

No ECO stage and no RTL change were needed. The one violation of the routed
layouts, c4's scan port register, came from a choice that the tree step makes,
so it was fixed in that step and the layout was rerun from its placement
(eight minutes) rather than rewired on the routed database. Run c6 left no
violation. Release 1.3 rebuilt c6 byte for byte from a fresh clone and signed
it off at ``--release`` (runs/, Release 1.3).

.. list-table:: Global route and routing, against A's run a9
   :header-rows: 1

   * - Figure
     - A (a9)
     - c1
     - c3
     - c4
   * - Die
     - 50,577.4 um2
     - 41,943.0 um2
     - 41,943.0 um2
     - 41,943.0 um2
   * - Width left over by the band sum
     - 6.0 um
     - 5.4 um
     - 16.7 um
     - 16.7 um
   * - Global route overflow, tracks on edges
     - 96 on 88
     - 2,704 on 2,498
     - 155 on 152
     - 127 on 123
   * - Share of the die over 100%
     - 0.4%
     - 2.2%
     - 0.2%
     - 0.1%
   * - Global route wire length
     - 876,656 um
     - 999,442 um
     - 855,538 um
     - 850,583 um
   * - Setup at SS after global routing (flow)
     - +45.5 ps
     - -121.1 ps
     - +84.8 ps
     - +96.4 ps
   * - Routed wire length
     - 732,321 um
     - not routed
     - 711,539 um
     - 706,024 um
   * - Setup at SS, routed (flow)
     - +69.9 ps
     - not routed
     - +111.6 ps
     - +121.5 ps
   * - Hold buffers in the final database
     - 3,797
     - not routed
     - 6,330
     - 4,219

The flow's figures are its own timer after each stage. The hold buffers of c3
and c4 differ by 2,111 for the same floorplan, because the four
extra spare groups moved the placement and the hold repair after the tree
starts from different paths. Sign-off's hold slack of both passes.

The final layout
----------------

.. image:: ../doc/images/compact_routed.png
   :width: 480
   :alt: Routed layout of the compact derivative, run c6

The picture shows run c6 after routing, drawn from its DEF (``make
flow-routed-image`` with the run's folder and the derivative's settings,
scaled to 960 pixels). The round buffer stands in three stacks of two between
the macro rows in the west, the register port's window lies on the south edge
between the Z lane's row-form and column-form pairs, and the array's region
sits on the mid-line west of the correction macros.

Congestion by region
--------------------

``scripts/congestion_map.py`` reads each run's global route guides and gives
the demand over the capacity of named regions, in tracks of M2 to M7 less the
router's 25% reserve, with M2 to M4 closed over macros and a third of M7
reserved. A tile is hot over 0.9. The regions are the west zone (ingest, and
in A and c1 the round buffer), the row-form pair's channel over the whole
height, the height between the macro rows over the bands, the corner channel
and assembly's strip east of it::

    python3 scripts/congestion_map.py --guide build/flow/c6/results/asap7/bodkin_dec/base/route.guide \
      --def build/flow/c6/placed.def --out doc/images/congestion_compact.png --title compact \
      --region west_zone=2.16,2.16,26.08,165.78 --region row_channel=59.33,2.16,80.98,165.78 \
      --region between_rows=26.08,48.96,208.94,118.98 --region corner_channel=186.02,2.16,208.94,165.78 \
      --region assembly=208.94,2.16,247.59,165.78

A's map takes ``--guide`` and ``--def`` of run main (a9) with ``--title main
--region west_zone=2.16,2.16,53.45,182.25 --region
row_channel=86.70,2.16,108.35,182.25 --region
between_rows=53.45,48.96,233.46,135.41 --region
corner_channel=213.39,2.16,233.46,182.25 --region
assembly=233.46,2.16,272.106,182.25``, and c1's those of run c1 with
``--title c1`` and the same regions cut to its core (``west_zone`` and
``row_channel`` to 165.78 um, ``between_rows=53.45,48.96,208.94,118.98``,
``corner_channel=193.43,2.16,208.94,165.78``,
``assembly=208.94,2.16,247.59,165.78``). Run c1 was rebuilt for the redrawn
picture from committed files up to global route (``compact/config.mk`` of
commit 8f4dc82 with ``runs/compact_trials/c1_floorplan.tcl``, four threads),
and gave the recorded placed DEF, route guides and overflow byte for byte.

.. list-table:: Mean of horizontal and vertical demand over capacity, and the share of hot tiles
   :header-rows: 1

   * - Region
     - A (a9)
     - c1
     - c4
     - c6
   * - West zone
     - 0.07 / 0.06, 0.0%
     - 0.17 / 0.20, 0.6%
     - 0.07 / 0.05, 0.0%
     - 0.07 / 0.05, 0.0%
   * - Row-form channel
     - 0.50 / 0.55, 14.1%
     - 0.62 / 0.68, 27.3%
     - 0.53 / 0.61, 14.4%
     - 0.53 / 0.61, 15.9%
   * - Between the macro rows
     - 0.53 / 0.49, 11.9%
     - 0.66 / 0.69, 28.8%
     - 0.61 / 0.51, 7.5%
     - 0.61 / 0.51, 6.8%
   * - Corner channel
     - 0.30 / 0.45, 19.6%
     - 0.41 / 0.59, 32.3%
     - 0.34 / 0.40, 12.1%
     - 0.33 / 0.39, 9.7%
   * - Assembly strip
     - 0.17 / 0.26, 10.4%
     - 0.29 / 0.33, 7.6%
     - 0.27 / 0.33, 8.0%
     - 0.27 / 0.33, 8.7%
   * - Whole core
     - 0.30 / 0.27, 5.2%
     - 0.42 / 0.42, 11.2%
     - 0.38 / 0.32, 4.8%
     - 0.38 / 0.32, 4.5%

A's guides are those of run a9's global route. The maps are
``doc/images/congestion_a.png``, ``congestion_c1.png`` and
``congestion_compact.png``, the last from run c6 (blue 0, green 0.5, yellow
0.8, red 1.0 and above, with the scale printed under the colour bar; macros
outlined in white; each die drawn 800 pixels wide). Run c4's folder is gone,
so its column stands as recorded. In runs c4 and c6 the hot tiles lie in the
row-form channel, the corner channel and assembly's strip, as in A; c1's hot
column over the weight macros is gone.

.. image:: ../doc/images/congestion_a.png
   :width: 45%

.. image:: ../doc/images/congestion_compact.png
   :width: 41%
