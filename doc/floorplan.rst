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
macros take 14,252.3 um2. For the synthesized netlist of 58,533 cells the step
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after scan
     - 9,555.1 um2 (14,007 plain flops counted as scan flops)
   * - Macros
     - 14,252.3 um2
   * - Core
     - 278.640 x 185.760 um
   * - Die
     - 282.960 x 190.080 um
   * - Utilization at the start
     - 46.00%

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
     - 14.10 um

Rows narrower than 14 um get no tap cell, so rows in the column-form,
round-buffer and corner channels are removed and those channels carry wires
only. The row-form channels keep their rows, and the lanes' registers at the
macro outputs can sit in them.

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
       core edge, pins facing the shared channel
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
     - north-east and south-east corners, pins facing assembly

Band macros and corner macros are flush with the core edge, which leaves no
short rows above or below them. The stacked register files step by 28.032 um,
the macro height rounded up to whole M4 tracks, because placing a macro moves
it onto the M4 track grid. A macro that the snap pushes past the core edge is
stepped back by whole tracks.

The lanes' bands hold, from west to east, the row-form pair, the pin window,
the column-form pair and the weight macro. The window is centred on the south
edge where the round buffer and the corner channel leave room, otherwise as
close to the middle as they allow. On the present netlist it spans 141.60 to
162.88 um, and its centre lies 11 um east of the middle. The bands need this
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
   * - Total
     - 258.59 um

At 3:2 and 46% that width needs at least 6,250 um2 of standard cells after
scan. With a smaller netlist the script stops and says how much width is
missing.

The elimination array is placed in a square region on the mid-line, centred
between the pin window's east edge and the corner channel, and sized for the
array's cells at a density of 0.6. The region holds the ``u_elim`` registers
and the unnamed logic that feeds them, traced back to registers, ports and
macros, because synthesis keeps hierarchical names on registers only. On the
present netlist that is 4,358 registers and 12,307 other cells, 2,860 um2, in
a region 69 um on a side. Other cells stay out of it. Without the region the
placer spreads the array's registers over 130 um, with their centre 23 um
north of the mid-line. With it they lie within 30 um of the mid-line, the
worst setup slack after placement is the same, and the wire length grows by
5%. A region over the whole free width between the window and the corner
channel cost 220 ps of slack on a port path, because it pushed assembly's
logic away from the east pins.

Keep-outs and taps
------------------

Rows are cut 2 um from every macro edge, which is the macros' keep-out, and
row pieces under 14 um are dropped. Tap cells are placed every 25 um along the
rows, under the 30 um that sign-off allows. Placement runs at a target density
of 0.55. After placement the row-form channels are filled to 8% (north) and
38% (south), below that density, so no placement blockage is set in them.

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
side edges and eastwards on the south edge. Every pin is fixed in the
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
free tracks alone.

The pitches come from the drop. With the stock 5.4 um core straps and a mesh
every 10.8 um, a static analysis of the placed block (typical corner, 10%
input activity, 118 mW, the mesh fed along all its M9 straps) found 4.6% at the
register files and 2.8% under a strong buffer between two straps. The same
analysis of the present placement (112 mW) gives 1.5% on VDD and 1.4% on VSS. The denser grid takes 14% of the M5
and M6 routing resources. Global routing of the placed block used 26% of the
tracks, and 236 grid edges, 0.2% of the die, went past the derated capacity
with free tracks left on every one.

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
     - the outline starts at 46% within 0.5 points, the core's aspect is 1.5,
       and the DEF's die and macro area match the outline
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

``tests/scripts/test_check_floorplan.py`` builds a small placed DEF, shows that
it passes, and shows that each fault (a rotated macro, a pin on the wrong edge,
a strap on a reserved track, a plain flop, a cell in a keep-out, a signal on
M8, an outline off 46%) fails its own check and no other.
