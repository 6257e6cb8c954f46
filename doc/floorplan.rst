BODKIN-DEC floorplan
====================

``bodkin_dec`` is placed as one flat block on a 3:2 core, wider than tall, with
data flowing from west to east. Readout enters on the west edge, where ingest
and the round buffer sit. The X lane's macros line the north edge and the Z
lane's the south edge, with each lane's logic below or above its macros, at
the channel mouths. The elimination array sits on the horizontal mid-line east
of the lanes, and assembly sits between the two correction macros in the east
corners, next to the frame-tracker pins.

Outline
-------

The core is sized for 46% utilization of standard cells and macros together.
You do not set it by hand. The outline step reads the synthesized netlist,
sums the standard-cell area and the macro area, and writes the die and core
areas for the flow (``outline.mk`` in the run folder). Scan flops are inserted
after the floorplan, so every plain flop is counted at the area of its scan
twin (``DFFHQNx1`` as ``SDFHx1``, and so on). The core is then::

    core area = (cell area after scan + macro area) / 0.46
    width     = sqrt(1.5 * core area), in whole sites (0.054 um)
    height    = core area / width, in whole rows (0.27 um)

The die adds a margin of 2.16 um on every side, which holds the pins. The 18
macros take 14,252.3 um2. For the synthesized netlist of 51,540 cells the step
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after scan
     - 8,097.2 um2 (11,762 plain flops counted as scan flops)
   * - Macros
     - 14,252.3 um2
   * - Core
     - 269.946 x 180.090 um
   * - Die
     - 274.266 x 184.410 um
   * - Utilization at the start
     - 45.97%

These are the outline figures at RTL freeze. The RTL is frozen at commit
3122735, the RTL of every layout since run full1: the core is 269.946 x
180.090 um (48,614.6 um2) and the die 274.266 x 184.410 um (50,577.4 um2).
After the freeze, an RTL change needs a reason from a report, a review or a
failing test, given in its commit.

The A layout was frozen with run a9 and laid out once more, as run a10 at
commit 5d1af41, to bring its spares to 2% of the routed cells (runs/, A
stepping spare share), and again as run a11 at commit bb53532, to size up its
late clock gates (runs/, A stepping clock latency); the B stepping's respin
was redone on each. From then on the RTL, the A flow's scripts and settings
(``flow/``, ``tools/``, ``signoff/bodkin_dec.toml``, the constraints) and the
A testbench stay as they are, so that ``make route`` rebuilds the same A
database, which the B stepping's metal-only change starts from. The B
stepping's changes live in ``eco/`` and in its own sign-off configuration. A
change to the A sources after the freeze needs a reason from a report, a
review or a failing test, given in its commit.

Each floorplan run copies the netlist into its folder (``netlist.v``) and
remakes the outline when that copy is newer, so a synthesis that lands during
a run does not change it. ``outline.log`` in the run folder holds the figures.

Channels
--------

Every macro has its pins on M4 along one vertical edge, so macros keep R0 or a
mirror. Pairs are mirrored about a vertical axis, so that the pin edges of a
pair face one channel. A channel is sized from the pins that face it. Nets
leave a channel through its mouth on the vertical layers M3, M5 and M7, which
give 59 tracks per um once the reserved M7 tracks are taken out. The width is
the pins over that track density, plus a 2 um keep-out on each side:

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins
     - Width
   * - Row-form pair (2 x ``fakeram7_64x256``)
     - 1,042
     - 21.65 um
   * - Column-form pair (2 x ``fakeram_256x64``)
     - 278
     - 8.71 um
   * - Round buffer (6 x ``fakeregfile_64x64``), two mouths
     - 1,248, half at each mouth
     - 14.57 um
   * - Weights to correction macro, at each east corner
     - 75 + 521
     - 14.10 um (20.06 um as placed)

Every channel keeps its rows, even the column-form channel with 4.6 um of rows
between its keep-outs, because each row piece has a tap cell at both ends (see
`Keep-outs and taps`_). The rows give the spare cells a place in every channel.
The placer also puts logic there. A placement made when these rows were
added filled them as follows. The log of that measurement was not kept, and
the figures have not been measured again on a later layout.

.. list-table::
   :header-rows: 1

   * - Rows
     - Width between keep-outs
     - Logic
   * - Ingest strip, west of the round buffer
     - 14.0 um
     - 4.6%
   * - Round-buffer channel
     - 10.5 um
     - 23.6%
   * - Column-form channel, north and south
     - 4.6 um
     - 6.5% and 6.1%
   * - Row-form channel, north and south
     - 17.7 um
     - 10.6% and 42.3%

Macros
------

The placement script finds each macro by its master and its hierarchy
(``u_ingest``, ``u_lane_x``, ``u_lane_z``, ``u_assemble``), so instance names
may change without any edit. Within a role, macros are taken in name order.

.. list-table::
   :header-rows: 1

   * - Role
     - Master
     - Orientation
     - Place
   * - Round buffer
     - 6 x ``fakeregfile_64x64``
     - MY (west stack), R0 (east stack)
     - two stacks of three, centred on the mid-line, 16 um from the west
       core edge, pins facing the shared channel, the macros of a stack
       0.08 um apart
   * - X lane, row form
     - 2 x ``fakeram7_64x256``
     - MY, R0
     - north edge, around the row-form channel
   * - X lane, column form and weights
     - 2 x ``fakeram_256x64``, ``fakeram7_256x32``
     - MY, R0, MY
     - north edge east of the pin window, weights back to back with the pair
   * - Z lane
     - as the X lane
     - as the X lane
     - south edge, at the same x positions
   * - Corrections
     - 2 x ``fakeram7_64x256``
     - R0
     - north-east and south-east corners, 5.4 um from the east core edge, pins
       facing assembly

Band macros are flush with the core edge, which leaves no short rows above or
below them. The correction macros are flush with the north or south edge, but
stand their keep-out and 3.4 um of rows away from the east edge. Flush with
the east edge as well, a correction macro's outer corner would lie 35 um from
the nearest row, which no spare cell can bring within the specification's
20 um (see `Spare cells`_). The stacked register files step by 28.032 um,
the macro height rounded up to whole M4 tracks, because placing a macro moves
it onto the M4 track grid. A macro that the snap pushes past the core edge is
stepped back by whole tracks.

The lanes' bands hold, from west to east, the row-form pair, the pin window,
the column-form pair and the weight macro. The window is centred on the south
edge where the round buffer and the corner channel leave room, otherwise as
close to the middle as they allow. On the present netlist it spans 141.60 to
162.88 um, and its centre lies 15 um east of the middle. The bands need this
core width:

.. list-table::
   :header-rows: 1

   * - Part
     - Width
   * - Ingest strip, west of the round buffer (14 um of rows and a keep-out)
     - 16.00 um
   * - Round buffer and its channel
     - 31.29 um
   * - Keep-out between the round buffer and the bands
     - 4.00 um
   * - Row-form pair and channel
     - 88.15 um
   * - Pin window
     - 21.28 um
   * - Column-form pair, channel and weights
     - 50.52 um
   * - Corner channel
     - 14.10 um
   * - Correction macro
     - 33.25 um
   * - East strip (keep-out and 3.4 um of rows)
     - 5.40 um
   * - Total
     - 263.99 um

At 3:2 and 46% that width needs at least 7,120 um2 of standard cells after
scan. With a smaller netlist the script stops and says how much width is
missing.

The elimination array is placed in a square region on the mid-line, centred
between the pin window's east edge and the corner channel, and sized for the
array's cells at a density of 0.6. The region holds the ``u_elim`` registers
and the unnamed logic that feeds them, traced back to registers, ports and
macros, because synthesis keeps hierarchical names on registers only. On the
present netlist that is 2,582 registers and 7,477 other cells, 1,654 um2, in
a region 52.5 um on a side. Other cells stay out of it. The region was
chosen in trials on the 48-row netlist of the first placement. Without the
region the placer spread the array's registers over 130 um, with their centre
23 um north of the mid-line. With it they lay within 30 um of the mid-line,
the worst setup slack after placement was the same, and the wire length grew
by 5%. A region over the whole free width between the window and the corner
channel cost 220 ps of slack on a port path, because it pushed assembly's
logic away from the east pins.

Keep-outs and taps
------------------

Rows are cut 2 um from every macro edge, which is the macros' keep-out. Tap
cells are placed every 25 um along the rows, under the 30 um that sign-off
allows, and the end cap of every row piece is a tap cell too. A piece between
two macros therefore has a tap at each end, however narrow it is, and only
pieces under 3 um, too short for a spare cell, are dropped. The early sign-off
run finds every placed cell within reach of a tap. Placement runs at a target
density of 0.55. Every channel is filled below that density after placement
(see `Channels`_), so no placement blockage is set in them.

Spare cells
-----------

Spare cells are added after global placement and before the scan chains are
stitched, so that every spare scan flop joins a chain. A cluster holds a low
tie cell and one each of ``INVx1``, ``BUFx2``, ``NAND2xp5``, ``NOR2xp33``,
``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``AOI21xp5``, ``OAI21xp5``, ``AO22x1`` and
``SDFHx1``, all of the L flavour. ``AO22x1`` with the cluster's inverter forms
the multiplexer. Each cell of a cluster goes on the free site nearest the
cluster's point, widest cell first, and is fixed (FIRM) there, so that
legalization and the later steps keep the coverage that was measured when it
was placed. A spare cell lies either wholly inside the array region, and is
then a member of it, or wholly outside.

Clusters first go on a staggered grid. A square grid reaches r times the
square root of 2 from its sites, 28.3 um for the specification's 20 um. The
earlier 26 um pitch reached 18.38 um, and the remaining 1.62 um took up
legalization and the spread of a cluster's own cells. The staggered grid keeps
that radius. Its sites stand 1.732 x 18.38 = 31.84 um apart along a row and
its rows 1.5 x 18.38 = 27.58 um apart, every other row shifted by half a
spacing. The outer rows stand a third of the row pitch inside the core, so the
core edges stay within the radius. Spread evenly over the present core this
gives 7 rows 27.01 um apart with sites 29.99 um apart, 66 sites against the 77
of the square grid. A site on a macro or its keep-out is not dropped. Its
cluster goes to the nearest free row spot, usually against the keep-out.

Clusters are then added one at a time for the point farthest from every
cluster. The script measures a 0.5 um grid over the core and takes, for each
point, the farthest cell of the nearest cluster, and adds clusters until every
point is within 19.64 um, the specification's 20 um less half the grid's
diagonal. Each added cluster is aimed at the middle of the uncovered points
within half the reach, or at the point itself where the cluster would
otherwise miss it. Last, every cluster whose points all lie within reach of
another cluster is removed, the clusters that cover fewest points first.

The spares take at least 2% of the routed layout's standard-cell area, not
counting spares, taps and fill; the tie cells of clusters and groups count as
spares. The clock tree, repair and hold buffers come after placement and add
about 7% (7.2% in run a11), so the A stepping's script aims at 2% of 1.08
times the cell area after global placement (``SPARE_ROUTED_GROWTH``), and
rounds to whole groups. Coverage needs less area than that. Groups of extra
gates make up the rest where the B stepping's changes land: at the cells on
``u_elim.step_enable`` and ``u_elim.unpivoted_syndrome_zero``, at the cells on
``u_assemble.fallback_used``, and at the flops of the ``STATUS`` register. A
group holds a low tie cell and four each of ``NAND2xp5``, ``NOR2xp33``,
``INVx1``, ``AOI21xp5``, ``OAI21xp5`` and ``BUFx2``. The groups are spread on
a spiral about 5 um apart around the cell nearest the others of each place.

You check a placed or routed run with::

    python3 scripts/spare_coverage.py --def build/flow/RUN/placed.def

It prints, for each type, the farthest point found and a bound on the
distance from every point of the core, and the area share. It exits with 1
when some point lies beyond 20 um of a type or the share of routed cells lies
outside 2.0% to 2.1% (``--min-share``, ``--max-share``). On a DEF without
routing the share is taken of 1.065 times the placed cell area, or of the
factor that ``--growth`` gives. The bound holds for every point, not only
sampled ones: the core is cut into 1 um squares (``--step``), clipped at the
far edges, and a square whose centre lies d from the nearest cell of a type
holds no point farther than d plus half its diagonal. Squares whose bound
passes 20 um, or the farthest centre so far by more than 0.01 um, are split in
four until they no longer do, a centre lies beyond 20 um, or they are smaller
than 0.5 nm, which fails as undecided. Each uncovered area is then listed with
its bounds, the macros that it lies in, its worst point and that point's
distance from the nearest row, in die coordinates.

Run a11 places 114 clusters (38 on the grid, 20 moved off macros, 56 for
coverage, 12 pruned) and 27 groups of extra gates (9 each at the elimination
array, the output stage and the ``STATUS`` flops), 181.7 um2 in all. That is
2.16% of the 8,405.2 um2 of cells at placement and 2.02% of the 9,009.3 um2 of
routed cells. The bounds on the routed layout are:

.. list-table::
   :header-rows: 1

   * - Types
     - Cells
     - Every point within (um)
   * - ``INVx1``, ``NOR2xp33``, ``OAI21xp5``
     - 222 each
     - 19.56, 19.50, 19.47
   * - ``BUFx2``, ``NAND2xp5``, ``AOI21xp5``
     - 222 each
     - 19.42, 19.35, 19.31
   * - ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``AO22x1``
     - 114 each
     - 19.39, 19.31, 19.41, 19.38
   * - ``SDFHx1``
     - 114
     - 19.82

The farthest points lie on the centre lines of the six ``fakeram7_64x256``
macros (33.25 um wide), 18.6 um from the rows on either side. The spare-cell map in doc/ lists every spare with its place,
tie net and, for the flops, clock leaf and chain position
(``scripts/spare_map.py`` writes it from the routed DEF).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Pitch
   * - ``rd_valid``, ``rd_ready``, ``rd_last``, ``rd_patch``, ``rd_data``
     - west, centred at mid-height
     - M4
     - 0.288 um
   * - ``pf_valid``, ``pf_ready``, ``pf_last``, ``pf_flag``, ``pf_basis``,
       ``pf_patch``, ``pf_data``
     - east, centred at mid-height
     - M4
     - 0.288 um
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south window, between the Z lane's row-form and column-form pairs
     - M5
     - 0.144 um

Pins are placed in the order listed, with bus bits ascending northwards on the
side edges and eastwards on the south edge. Each group starts on a track of
its layer (M4 on the sides, M5 on the south edge), since a pin off its track
leaves the router only wrong-way access, which it reported as 208
violations before the pins were snapped. Every pin is fixed in the
floorplan, so placement does not move them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Use
   * - M1, M2
     - 0.018 um
     - every row
     - rails
   * - M5
     - 0.12 um
     - 2.7 um
     - core straps
   * - M5
     - 0.408 um
     - 2.16 um
     - on each macro, over its M4 supply pins
   * - M6
     - 0.544 um
     - 5.4 um
     - under the M8 lines, in the core and on each macro
   * - M7
     - 0.032 um
     - 3.84 um
     - one track each, on the two free tracks between reserved ones
   * - M8
     - 1.6 um
     - 5.4 um
     - mesh, the block's supply pins
   * - M9
     - 1.6 um
     - 5.4 um
     - mesh, the block's supply pins

The macros' supply pins are M4 stripes under an M1 to M4 obstruction, so each
macro gets a grid of its own. Its M5 straps are 2.16 um apart, which puts four
pairs even on an 8.36 um macro, and its M6 straps lie at the heights of the M8
lines. Every M6 strap lies under an M8 line of its net, so each stack from M6
through M7 to M8 lands. Vias from M6 to M7 use a cut pitch of 0.34 x 0.08 um,
because the generator's default spacing breaks the V6 rule, and vias from M8
to M9 use 0.114 um. M7 carries supply only in its straps, so the stacks land on
free tracks alone. The M7 straps run to the die edge. Trimmed to the outer M8
lines, as the generator leaves them, their end vias lacked M7 enclosure on
two opposite sides (deck rule V7.M7.EN.1). The generator then adds M7 shapes
to the supply pins at the die edge, which the step after the grid removes, so
the block's supply pins stay on M8 and M9.

The pitches come from the drop. With the stock 5.4 um core straps and a mesh
every 10.8 um, an early static analysis of the placed block (typical corner,
10% input activity, 118 mW, the mesh fed along all its M9 straps) found 4.6%
at the register files and 2.8% under a strong buffer between two straps, and
the denser grid took 14% of the M5 and M6 routing resources. The logs of
those trials were not kept. The flow's drop analysis of the routed layout of
run a7 (slow corner, 109 mW) gives 1.21% on VDD and 1.54% on VSS, and sign-off
gives 0.70% and 0.59%. Global routing of run a7 used 24% of the tracks, and
103 grid edges went past the derated capacity by 107 tracks, with free tracks
left on every one.

After the grid is built, a check confirms that every M6 strap lies under an M8
line and that no M7 supply shape reaches a reserved track, and the floorplan
stops if either fails. Strap offsets count to the centre of the first strap,
which is VSS, and a macro grid counts from the macro's lower edge, so the
check is what tells you when a generator works otherwise.

The platform gives M8 and M9 no resistance, which stops the flow's drop
analysis. The final report's hook sets them to 8.4e-3 and 8.9e-3 kohm per um.

Reserved M7 tracks
------------------

One M7 track in every three, across the whole die, is kept free for the top
level's imaging-data spine. The M7 tracks lie at x = 0.016 + 0.064 k um from
the die's west edge, and the reserved ones are those with k a multiple of 3, so
x = 0.016 + 0.192 m um. Each carries a routing obstruction over the die's
height, 0.024 um wide, or three quarters of a wire. A wire on the reserved
track would still overlap it, and wires on the tracks beside it keep more than
the minimum spacing. An obstruction as wide as a wire leaves the tracks beside
it at exactly the minimum spacing, and the grid generator then drops its straps
there.

The top level must place the block at an x offset that is a multiple of
0.192 um, so that its spine tracks line up with the reserved ones. The
obstructions keep the block's own router off those tracks. They must not go
into the abstract that the top level reads, or the top level could not route
its spine over the block.

Running the flow
----------------

The floorplan and placement run the stock flow on the synthesized netlist
``build/synth/bodkin_dec.v``, with its own synthesis skipped, into
``build/flow/RUN/`` (``FLOW_RUN``, default ``main``), with the thread count
pinned by ``FLOW_THREADS`` (default 8). Each stage's database stays in the
run's ``results`` folder.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``flow-floorplan``
     - outline, macros, pins, taps and power grid (``2_floorplan.odb``)
   * - ``flow-place``
     - scan chains, spare cells and placement (``3_place.odb``)
   * - ``flow-placed-def``
     - ``placed.def``, for ``signoff run --early`` and the checks
   * - ``flow-placed-timing``
     - ``placed_timing.rpt``: setup WNS, TNS and the worst paths at the slow
       corner
   * - ``flow-placed-image``
     - ``placed.png``, the placed layout without the rails and the grid above M5
   * - ``flow-check``
     - the floorplan checks below
   * - ``flow-early``
     - the early sign-off run on ``placed.def``, with its logs in ``early/``
   * - ``flow-placed``
     - all of the above but the early run, in order
   * - ``flow-finish``
     - clock tree with timing repair, global and detailed routing, fill and
       the final database (``6_final.odb``, ``.def``, ``.spef``)
   * - ``flow-gds``
     - the merged GDS (``6_final.gds``)
   * - ``flow-routed-image``
     - ``routed.png``, drawn like the placed picture
   * - ``flow-clock-report``
     - ``clock_tree_slow.rpt`` and ``clock_tree_fast.rpt`` (see Clock tree
       and scan)
   * - ``flow-step-enable``
     - ``step_enable.rpt`` and its check against the 100 ps reserve
   * - ``scan-check``
     - the scan chains traced and shifted in simulation

The flow is set up in ``flow/config.mk``. Its corners are slow and fast, with
the macros' typical views in both. Scan flops replace plain flops after the
floorplan, and the SDC is then read again, because replacing a flop drops the
exceptions that name it. Scan chains and spare cells are added after global
placement. ``FLOW_DFT=0`` leaves these steps out, for experiments only. After
the clock tree, the SDC is read again with the tree marked as built, and setup
and hold are repaired in the tree's hook, with a hold margin of 15 ps.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the run's ``outline.mk``
and the targets in ``flow/config.mk``, prints each check with PASS or FAIL, and
exits with 1 when any fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - utilization
     - the outline starts at 46% and the core's aspect is 1.5, each within
       what rounding the core to whole sites across and whole rows up can
       cause (0.034 points and 0.0014 on A's core), and the DEF's die and
       macro area match the outline. The 1 GHz grade and the low-power
       derivative keep A's outline (``--kept-outline``): their start is
       printed, and their die is held to A's
   * - macro orientation
     - every macro is R0, MY or MX
   * - macro keep-out
     - no cell lies within 2 um of a macro, and macros lie inside the core
       without overlap
   * - pin sides
     - ``rd_`` pins are on the west edge and ``pf_`` pins on the east edge at
       mid-height, the rest in a south window between two macros, and buses in
       bit order
   * - routing layers
     - no signal pin or wire lies above M7, and M8 and M9 carry only supply
   * - reserved M7 tracks
     - every reserved track is obstructed over the die, and no M7 shape of the
       block reaches one
   * - scan flops
     - the design has scan flops and no plain flop or latch

The targets are each level's own. The check reads ``FLOOR_UTILIZATION``,
``FLOOR_ASPECT``, ``MACRO_ROWS_HALO_X`` and ``FLOOR_PIN_WINDOW`` (``between``
two south macros, or ``west`` of every south macro) from the level's settings,
so the compact derivative is held to 55.7% and A to 46% (see `Compact
derivative`_).

``tests/scripts/test_check_floorplan.py`` builds a small placed DEF, shows that
it passes, and shows that each fault (a rotated macro, a pin on the wrong edge,
a strap on a reserved track, a plain flop, a cell in a keep-out, a signal on
M8, an outline off 46%) fails its own check and no other.
and that a window west of every south macro passes the ``west`` target and
fails the ``between`` one, while the test block's window between two macros
fails the ``west`` target.

Compact derivative
------------------

The compact derivative (``bodkin_dec-compact``) lays out the A stepping's
synthesized netlist, unchanged, in a smaller outline. Its settings are
``compact/config.mk``, which includes the A settings and changes the outline,
the floorplan script (``compact/floorplan.tcl``), the floorplan targets, the
spares' growth, and two steps of the clock tree: the late clock gates are
sized up as in the 1 GHz grade, and each scan chain starts and ends on a clock
leaf within 20 ps of the mean arrival (see Clock tree and scan). The power
grid, taps, reserved M7 tracks, scan, spare placement, clock tree and repair
are otherwise the A scripts, which find their objects by query and take the
core from the database.

Outline
~~~~~~~

The derivative's die must stay within 42,000 um2. As in A, the core is a 3:2
rectangle in whole sites (0.054 um) and rows (0.270 um), and the die adds
2.16 um on every side, so a core of height h takes a die of
(1.5 h + 4.32) x (h + 4.32) um2. The largest core within the goal is 606 rows
by 4,545 sites:

.. list-table::
   :header-rows: 1

   * - Figure
     - A stepping
     - Compact derivative
   * - Core
     - 269.946 x 180.090 um
     - 245.430 x 163.620 um (4,545 sites, 606 rows)
   * - Die
     - 274.266 x 184.410 um, 50,577.4 um2
     - 249.750 x 167.940 um, 41,943.0 um2
   * - Standard cells after scan and macros over the core, at the start
     - 45.97%
     - 55.65%
   * - Height between the north and south macro rows
     - 86.49 um
     - 70.02 um

A core of 607 rows would be 163.89 um tall and, at 3:2, 245.835 um wide,
which is not a whole number of sites; rounded to 4,553 sites it needs a die of
about 42,070 um2. The outline is fixed in ``compact/outline.mk``, and the
floorplan check holds the derivative to a start of 55.7% within 0.5 points.

Bands
~~~~~

A's band of macros and channels needs 263.99 um of core width (see
`Macros`_), 18.55 um more than the derivative's core. A's floorplan script
stops on the derivative's outline with exactly that shortfall. The macros and
the channels, which are sized from their pins, cannot shrink, so the
derivative takes the round buffer off the band instead. Its six register files
stand as three stacks of two between the macro rows at mid-height, under the
row-form pair, in the ingest strip's reach. A stack of two is 56.1 um tall
and fits the 70.0 um between the rows with its keep-outs. The west stack has
its pins facing ingest, back to back with the middle stack, and the middle and
east stacks face a shared channel sized, as in A, from their pins.

The bands then keep A's arrangement: the row-form pair, the pin window, the
column-form pair with the weight macro, the corner channel and the correction
macros. The floorplan script sums this band before it places anything and
stops with the missing width when it does not fit:

.. list-table::
   :header-rows: 1

   * - Part
     - Width
   * - Ingest strip (14 um of rows and a keep-out)
     - 16.00 um
   * - Row-form pair and channel
     - 88.15 um
   * - Pin window
     - 21.28 um
   * - Column-form pair, channel and weights
     - 50.51 um
   * - Corner channel, at least
     - 14.10 um
   * - Correction macro
     - 33.25 um
   * - East strip (keep-out and 3.4 um of rows)
     - 5.40 um
   * - Total
     - 228.69 um of 245.43 um

The window is centred on the core's middle, as far as the ingest strip allows,
and the corner channel takes the rest of the width, 22.92 um. The round
buffer spans 18.16 to 58.29 um, the bands 26.08 to 186.02 um, and the window
114.23 to 135.51 um. The elimination array's region is placed as in A, centred
between the window's east edge and the corner channel, 52.5 um on a side.

The plan's first arrangement of the derivative kept the round buffer in two
stacks of three west of the bands, moved the pin window to the south edge
below the round buffer, and stood the lanes' weight macros between the macro
rows west of the array. Its band fitted with 5.36 um to spare, but it did not
route: the weight macros and the deep gap between the row-form and
column-form pairs sent the lanes' wires across the east row-form macros on
M6, and global routing left 2,704 tracks of overflow against 127 to 155 with
the present floorplan (runs c3 and c4). The trial and its congestion map are in the run record
(runs/, compact derivative floorplans).

Pins
~~~~

The pins keep A's edges, order and pitches. Only their positions move with
the outline:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position in the derivative
   * - ``rd_`` pins
     - west, M4, 0.288 um pitch
     - centred at mid-height, y = 83.97 um
   * - ``pf_`` pins
     - east, M4, 0.288 um pitch
     - centred at mid-height, y = 83.97 um
   * - register port, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south, M5, 0.144 um pitch
     - window 114.23 to 135.51 um, between the Z lane's row-form and
       column-form pairs

Power grid
~~~~~~~~~~

The derivative's grid is built by A's script on its own core, with A's
pitches: the M8 and M9 mesh, 5.4 um for each net, is the block's supply pin,
the M6 straps lie under the M8 lines so that the stacks land, the M7 straps
use the two free tracks after each reserved one, and each macro has its own
M5 and M6 grid. The grid check after the floorplan finds an M8 line over every
M6 strap and no supply shape on a reserved M7 track. In run c6 it counts 4,964
M6, 3,868 M7 and 3,300 M8 shapes of ``VDD``, and 1,301 of the 3,902 M7 tracks
are reserved across the die. Sign-off's grid check passes, and the static IR
drop is 0.75% of the supply with A's macro power (A 0.70%).

Running the derivative
~~~~~~~~~~~~~~~~~~~~~~

``make compact-place`` runs the floorplan and placement of the derivative into
``build/flow/compact/`` (``COMPACT_RUN``) on the A stepping's synthesis, and
checks that the run's netlist and constraints are A's, byte for byte
(``compact-netlist``). ``make compact-route`` builds the clock tree and routes,
``make compact-grt`` stops after global routing, to judge a floorplan, and
``make compact-check`` runs the floorplan checks with the derivative's targets.
``scripts/congestion_map.py`` draws a global route's congestion from the
router's guides (``route.guide``), tile by tile, and gives the demand over the
capacity of named regions.

