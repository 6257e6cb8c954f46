BODKIN-DEC integration
======================

``bodkin_dec`` is delivered to the chip as a hardened block, 274.266 x
184.410 um, flat in ASAP7. Its signal pins lie on the west, east and south
edges on M4 and M5, its supply is the M8 and M9 mesh, and one M7 track in
every three is left free over the whole block for the top level's
imaging-data spine. The figures here come from the views of run a11, the A
layout of commit bb53532, which passed sign-off (runs/, A stepping clock
latency).

Views
-----

Each stepping's views are built from its final layout into
``build/views/<revision>/`` and are not committed. ``MANIFEST`` in the same
folder lists each file with its SHA-256 sum.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - ``bodkin_dec.gds``
     - The merged stream of the final layout, copied unchanged. Top cell
       ``bodkin_dec``, whose extent is the die. You merge it into the chip's
       stream.
   * - ``bodkin_dec.lef``
     - The abstract (``CLASS BLOCK``) for the top level's floorplan,
       placement and routing. See `Placing the block`_.
   * - ``bodkin_dec_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), library names ``bodkin_dec_ss`` and so on. See
       `Timing models`_.
   * - ``bodkin_dec.v``
     - The logical netlist, without fill, decap and tap cells and without
       supply connections, for simulation, timing and equivalence.
   * - ``bodkin_dec_physical.v``
     - The physical netlist, with every instance (189,320, of which 126,470
       are fill, decap and tap cells) and its ``VDD`` and ``VSS``
       connections, for LVS of the chip.
   * - ``bodkin_dec_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed block at each corner, for flat timing of the
       chip (``read_spef -path`` on the block's instance).
   * - ``bodkin_dec_func.sdc``, ``bodkin_dec_scan_shift.sdc``
     - The block's constraints in each mode as they stand after the clock
       tree, for timing the block in its own context.

Building the six levels
-----------------------

One make call rebuilds every level from the sources and signs it off::

    make -k -j2 signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

It runs two chains side by side, and each chain builds its levels in order:

- A, then B, then the compact derivative;
- the low-power derivative, then its B stepping, then the 1 GHz grade.

Each level's layout, proofs, checks, views and reset simulations are made
first, and then its whole sign-off. The sign-offs take a lock, so only one
runs at a time, for its memory. Each routed DEF is compared with its
released digest, and a respin's base is checked before the changes.

In release 1.8 (runs/, Release 1.8), on this machine's 15 cores with the
thread counts above, the run from a fresh clone took:

- 2 hours 26 minutes in all. The six sign-offs took 21 to 27 minutes each,
  one after another, and made up 2 hours 19 minutes of it (18 to 22 minutes
  each in release 1.7, 2 hours 6 minutes in all). DRC draws of another
  checkout ran beside its first half hour.
- Each level's layout took 3 to 4 minutes, and its checks before sign-off 3
  to 15 minutes; the respins take longest.
- 39.9 GB at the peak of the build folder, which only grows during the run.
  A and each derivative take 4.8 to 5.4 GB. B and the derivative's B stepping
  take 9.4 and 9.5 GB, since their ECO work keeps the base database and each
  stage. Each sign-off folder takes 2.1 to 2.6 GB.
- 23.7 GB of resident memory in the run's processes at the peak, during a
  sign-off (26.7 GB on the machine as a whole in release 1.6, with nothing
  else running).

Before any level starts, ``make signoff`` checks that the build folder's file
system has 47 GB free: the measured peak rounded up to 40 GB, and a 7 GB
margin. The margin is the 2.3 GB that the build folder grew at most between
two one-minute samples in release 1.6 (2.5 GB in release 1.7, 2.1 GB in
release 1.8), and a tenth of
the need for logs and scratch files that can differ on another machine. If
less is free, the check stops at once with the need and the free space.
``SIGNOFF_DISK_NEED_GB`` and ``SIGNOFF_DISK_MARGIN_GB`` set the figures.

The run needs about 26 to 27 GB of memory at its peak. It has run only on this
machine, which has 48 GiB, and no smaller one has been tried. A GB here is
10^9 bytes. Other jobs running beside it make it slower. With fewer cores,
lower ``FLOW_THREADS`` and the ``-j`` of ``SIGNOFF_ARGS`` together. Such a run
has not been measured.

Building and checking the views
-------------------------------

You build the A stepping's views from the final layout in
``build/flow/main`` with::

    make views

The B stepping is built the same way from its own final results folder,
which must hold ``6_final.odb``, ``6_final.def`` and ``6_final.gds``::

    make views VIEWS_REV=b VIEWS_RESULTS=build/flow/b/results/asap7/bodkin_dec/base

The router runs each step in a session of its own on two threads
(``VIEWS_THREADS``), and the whole build takes about a minute. The scripts
are in ``flow/views/`` and the targets in ``flow/views.mk``.

``make views-check``, with the same variables, reads every view back with
the tool that takes it and fails when a view is missing, does not read
without a warning, or does not match the layout. It takes under a minute.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Read back and checked
   * - Abstract and timing models
     - A top level with one ``bodkin_dec`` instance is linked in a session
       for each corner from the kit's technology and cell LEFs, the abstract
       and that corner's model. The block is placed, its pins are reported,
       and a path through each kind of arc is timed. The abstract's and the
       model's pins must agree, each pin must lie on its edge, layer and
       track in bit order, and the clock-to-output arcs and the clock
       insertion must fall from SS to TT to FF.
   * - Abstract against the layout
     - M1 to M6 are obstructed over the die, every M7 shape of the layout
       lies under an M7 strip, no strip comes within 0.048 um of a reserved
       track's centre, and every M8 and M9 shape lies inside a supply pin of
       its own net.
   * - Parasitics
     - Each corner's file is read against the logical netlist. Every net with
       a load must be annotated. The 1,917 drivers that stay unannotated are
       the unused outputs of spare cells and adders.
   * - Constraints
     - Each mode's file is read alone on the routed database. Both clocks
       must be propagated, and the worst setup and hold slack must equal
       those of the constraints that the file was written from.
   * - Stream
     - KLayout reads the file. It must hold the one top cell
       ``bodkin_dec``, whose extent equals the die, and equal the final
       layout's stream byte for byte.

On run a11's views, and on the B stepping's of run b5, all 42 checks pass. ``make views-check-faults`` runs
``views-check`` on six faulty copies (a timing model cut in half, no stream,
an obstruction on a reserved M7 track, the slow model delivered as the fast
one, a net missing from the parasitics, and a cell that the design lacks in
the constraints), and each fails with its own message.

Placing the block
-----------------

The pins sit at the die edge as 0.024 x 0.240 um shapes, with bus bits
ascending northwards on the side edges and eastwards on the south edge.
Positions are pin centres from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins, in order
     - Centres
   * - West
     - M4
     - ``rd_valid``, ``rd_ready``, ``rd_last``, ``rd_patch[3:0]``,
       ``rd_data[127:0]`` (135 pins)
     - y 72.924 to 111.516 um, 0.288 um apart
   * - East
     - M4
     - ``pf_valid``, ``pf_ready``, ``pf_last``, ``pf_flag``, ``pf_basis``,
       ``pf_patch[3:0]``, ``pf_data[63:0]`` (73 pins)
     - y 81.852 to 102.588 um, 0.288 um apart
   * - South
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]`` (120 pins)
     - x 143.676 to 160.812 um, 0.144 um apart

Place the block in R0 at an x offset that is a multiple of 0.192 um and a
y offset that is a multiple of 0.048 um. The pins then stay on your M4 and M5
tracks, and the block's reserved M7 tracks, at x = 0.016 + 0.192 m um from
its west edge, fall on your M7 tracks (floorplan guide, Reserved M7 tracks).
``views-check`` places the block at (19.2, 21.6) um.

Route your spine over the block on the reserved tracks only. The abstract
obstructs M1 to M6 over the whole die and, on M7, each of the block's own
tracks with a strip one wire wide (0.032 um), so a wire on a reserved track
keeps the minimum spacing to both neighbours. The block's own obstructions of
the reserved tracks are not in the abstract.

The supply pins ``VDD`` and ``VSS`` are the block's whole M8 and M9 mesh,
1.6 um straps with a ``VDD`` and ``VSS`` pair every 5.4 um. The abstract has
no obstruction on M8 and M9, because these pins hold every shape that the
block has there. You connect your supply to them. The block uses no layer
above M9.

Clocks and resets
-----------------

Both clocks enter on the south edge and reach their sinks through the
block's own trees. The insertion below runs from the clock pin to the
earliest and the latest sink, at zero input transition, with the block's
on-chip variation derates. It is the models' clock tree path of run a11. The
mean arrival at the registers, which the port budgets count from, is that of
sign-off of run a11.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
     - Mean arrival SS, TT, FF (ps)
   * - ``clk``
     - 1,111 ps (900 MHz)
     - 178.9 to 293.5
     - 137.2 to 228.4
     - 114.1 to 192.9
     - 259, 197, 162
   * - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 53.1 to 59.5
     - 40.4 to 45.7
     - 32.4 to 38.3
     - 66, 49, 40

The port budgets count from the mean arrival. They are 445 ps for the ``rd_``
ports, 555 ps for the ``pf_`` ports, 4.0 ns for the ``reg_`` ports and 444 ps
for the scan ports of ``clk`` (4.0 ns in ``scan_shift`` and for chain 15 on
``reg_clk``). In the written constraints each port delay refers to the clock
pin of one register near the mean arrival (``-reference_pin``), so the files
need no script of the block's own. The 1 GHz speed grade runs ``clk`` at
1,000 ps with the same port budgets and its scan ports of ``clk`` at 400 ps
(see `1 GHz speed grade`_).

Each reset input has its own two-flop synchronizer and acts while its clock
runs. ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``reg_rst_n``
for at least 4 ``reg_clk`` cycles. At power-up, keep ``rst_n`` low until
``reg_rst_n`` has been low for its 4 ``reg_clk`` cycles. Until its own reset
has acted, the register front end can present an arbitrary request, which a
core already out of reset takes as a register access that can write
``CTRL`` (interface document, Resets).

Timing models
-------------

Each model is written in a session that holds only its own corner's
libraries, because with several corners loaded every model takes the slow
clock-to-output and hides hold at the top level. The fast model therefore has
the fast arcs:

.. list-table::
   :header-rows: 1

   * - Arc ``clk`` to ``pf_valid``, no load
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Early
     - 484.1
     - 351.3
     - 270.3
   * - Late
     - 540.7
     - 378.7
     - 294.9

The models are written from the functional constraints with the tree built
and ``scan_en`` free, as the layout is timed, so the scan ports keep their
arcs. The input drivers are dropped first, since the model writer would count
the clock pin's driver into every arc. Note these points when you time the
chip with the models:

- The arcs include the block's derates (0.95 early and 1.05 late, 0.90 and
  1.10 on the macros). Set your own derate on the block's cell to 1.0 to
  avoid counting them twice.
- The writer leaves out exceptions with ``-to``, so the models carry setup
  and hold checks on ``rst_n`` and ``reg_rst_n``, which the block bounds by
  1,111 ps without a hold check, and checks of ``scan_en`` against
  ``reg_clk``, which the functional mode does not time. Constrain these pins
  at the top level as the block's constraints do.
- The area in the models is the cell area (23,111.3 um2). The outline is in
  the abstract.

Parasitics and constraints
--------------------------

The flow extracts with one set of rules for every corner on this kit, so the
three parasitics files hold the same resistance and capacitance. Each is
extracted in its own corner's session and they differ only in rounding.
Sign-off of run a11 likewise finds 129.4 pF of wire at SS, TT and FF.

The constraint files are written after the mode's constraints are read on
the routed database with the tree marked as built. The clocks are
propagated, ``scan_en`` is held at 0 in ``func`` and at 1 in ``scan_shift``
(shift at 100 MHz on both clocks), and the drivers, loads, derates and the
exceptions of the register-port and reset crossings are included.

Macro models
------------

The 18 SRAM and register-file macros inside the block have typical views
only. Their cells carry twice the usual derate in the block's constraints,
and the block's timing, its power (105.2 mW in sign-off of run a11, 100.0 mW
of it in the macros at their stated powers) and its static drop (0.70%, or
4.9 mV) are estimates. The models, the parasitics and the constraints of
both steppings inherit this status.

B stepping latency profile
--------------------------

The B stepping has the same pins, clocks, resets, supply and views as the A
stepping, and ``make b-route`` changes only metal above M1. What you see at
the ports differs in three ways: ``ID`` reads 0xB0DC0B01 instead of
0xB0DC0A01, ``STATUS`` bit 2 (``FALLBACK_FLAGGED``) reads as specified in the
interface document, and a decode whose elimination pass settles early returns
sooner. The worst case stays 232 cycles, and the throughput one basis per 109
cycles.

Software tells the steppings apart by ``ID`` bits 15:8: 0x0A is A and 0x0B is
B. Read ``ID`` once after the register port is out of reset and before you
rely on ``FALLBACK_FLAGGED``; in A, ``STATUS`` bit 2 always reads 0. Bits
31:16 (0xB0DC, the block) and bits 7:0 (0x01, the revision) are the same in
both.

On the workload (``tests/cases/workload``, 288 bases) the reference model
gives these latencies, which the bench's runs on the B RTL match exactly for
every first beat (the specification, Latency profile):

.. list-table::
   :header-rows: 1

   * - Point
     - A (cycles)
     - B (cycles)
   * - Median
     - 95
     - 93
   * - 90%
     - 151
     - 144
   * - 99%
     - 192
     - 181
   * - Maximum
     - 207
     - 190
   * - Mean
     - 99.9
     - 97.5

Over all twelve bench runs, the largest latency is 232 cycles in A and 229 in
B (dense run), and ``FIGURE latency_cycles`` of the workload run is 207 in A
and 190 in B.

1 GHz speed grade
-----------------

The 1 GHz speed grade is the A stepping at a core clock period of 1.000 ns
instead of 1.111 ns, in a layout of its own. The pins, their order, the
footprint, the supply, the register map and ``ID`` (0xB0DC0A01) are those of
the A stepping, so you place, route over and connect the grade as described
above, and software cannot tell it from A by ``ID``. At every port it behaves
as A does, cycle for cycle. Throughput and latency are the A stepping's in
core cycles (109 cycles a basis, at most 232 cycles of latency), so in time
each takes 10% less.

Its views are built the same way as the steppings', from the grade's final
layout in ``build/flow/grade``, and checked with the same read-back as
``views-check``::

    make grade-views
    make grade-views-check

They go to ``build/views/1ghz/`` with the same file names and top cell as the
A stepping's, so the chip takes them in place of the A views.

The port budgets are delays outside the block and stay as they are. Only the
core period and the figures that follow it change:

.. list-table::
   :header-rows: 1

   * - Item
     - A stepping
     - 1 GHz speed grade
   * - ``clk`` period
     - 1,111 ps (900 MHz)
     - 1,000 ps (1 GHz)
   * - ``rd_`` and ``pf_`` port budgets
     - 445 ps and 555 ps
     - 445 ps and 555 ps
   * - Scan ports of ``clk``, 40% of the period
     - 444 ps
     - 400 ps
   * - Bound on the register-port and reset crossings, one core period
     - 1,111 ps
     - 1,000 ps
   * - ``reg_clk`` period, ``reg_`` port budget, scan shift
     - 10 ns, 4.0 ns, 100 MHz
     - 10 ns, 4.0 ns, 100 MHz
   * - Stated power for the drop limit, of each 64x256 or 256x64 macro and of
       each other macro
     - 3.0 mW and 1.2 mW
     - 3.34 mW and 1.34 mW

The insertion delays, the mean arrival from which the port budgets count, the
clock-to-output arcs, the cell area and the parasitics are those of the
grade's own layout and differ from run a11's figures above. Take them from the
grade's views. The notes on the models under `Timing models`_ and on the macro
models under `Macro models`_ apply to the grade as they stand.

Compact derivative
------------------

The compact derivative is the A stepping's netlist in a smaller outline. Its
function, register map, ``ID`` (0xB0DC0A01), clocks, constraints, port
budgets, supply and pin order are those of the A stepping, so you connect and
constrain it as described above, and it behaves as A does at every port, cycle
for cycle. What changes for you is the footprint, where the pins lie along
their edges, and the figures of its own layout.

Its views are built from the derivative's final layout in
``build/flow/compact`` and checked with the same read-back as ``views-check``::

    make compact-views
    make compact-views-check

They go to ``build/views/compact/`` with the same file names and top cell as
the A stepping's.

.. list-table::
   :header-rows: 1

   * - Item
     - A stepping
     - Compact derivative
   * - Die
     - 274.266 x 184.410 um (50,577.4 um2)
     - 249.750 x 167.940 um (41,943.0 um2)
   * - ``rd_`` pins, west edge, ``rd_valid`` to ``rd_data[127]``
     - y = 72.924 to 111.516 um
     - y = 64.668 to 103.260 um
   * - ``pf_`` pins, east edge, ``pf_valid`` to ``pf_data[63]``
     - y = 81.852 to 102.588 um
     - y = 73.596 to 94.332 um
   * - South window, ``reg_clk`` to ``scan_out[15]``
     - x = 143.676 to 160.812 um
     - x = 116.316 to 133.452 um
   * - ``clk`` pin, south edge
     - x = 155.916 um
     - x = 128.556 um
   * - Mean late clock arrival at the ``clk`` flops, SS
     - 283.1 ps (run a11)
     - 273.9 ps (run c6)

The pins keep their layers (M4 on the side edges, M5 on the south edge), their
pitches and their order, and every pin stays on the same edge as in A. The
clock still enters in the south window, so the tree's trunk runs north from
the middle of the south edge as in A. The insertion delays, the mean arrival
from which the port budgets count, the clock-to-output arcs, the cell area and
the parasitics are those of the derivative's own layout. Take them from its
views. The notes under `Timing models`_ and `Macro models`_ apply as they
stand.

Low-power derivative
--------------------

The low-power derivative is the A stepping with each macro's clock gated by
that macro's access, laid out in A's outline with A's pins. Its function,
register map, ``ID`` (0xB0DC0A01), clocks, constraints, port budgets, supply,
pin edges and pin order are A's, and it behaves as A does at every port, cycle
for cycle, so you connect and constrain it as described above. What changes
for you is its power and the figures of its own layout.

Its views are built from the derivative's final layout in ``build/flow/lp``
and checked with the same read-back as ``views-check``::

    make lp-views
    make lp-views-check

They go to ``build/views/lp/`` with the same file names and top cell as the A
stepping's. Over the sustained traffic of the workload (62 to 90 us), sign-off
gives:

.. list-table::
   :header-rows: 1

   * - Part, mW
     - A stepping (a11)
     - Low-power derivative (lp)
   * - Block
     - 106.30
     - 49.60
   * - Macros, with the stated 39.6 mW and their leakage
     - 100.04
     - 43.48
   * - Clock tree
     - 2.93
     - 2.75
   * - Sequential
     - 3.14
     - 3.14
   * - Combinational
     - 0.20
     - 0.23
   * - Leakage, all parts
     - 2.37
     - 2.41

Over the whole workload run, register set-up included, the derivative draws
47.62 mW, against A's 105.25 mW in sign-off of run a11 (``make lp-whole-power``). A controller that keeps its slices idle
draws less again, because an idle macro is not clocked at all. The stated macro
power of 3.0 mW and 1.2 mW a macro still holds for IR-drop analysis, as for A.
The mean late clock arrival at the ``clk`` flops at SS is 302.3 ps (A
283.1 ps), and the macro clock pins lead their registers by 37 to 93 ps at FF.
Take the insertion delays, the clock-to-output arcs and the parasitics from the
derivative's own views.

B stepping of the low-power derivative
--------------------------------------

The B stepping of the low-power derivative (``bodkin_dec-lp-b``) is the
low-power derivative's layout with B's three changes made in metal, so it
behaves as the B stepping at every port and register and draws the
derivative's power. You connect, constrain and place it as the derivative,
whose outline, pins, clocks and supply it keeps. Its views come from its final
layout in ``build/flow/lp-b`` and are read back in the same way::

    make lp-b-views
    make lp-b-views-check

They go to ``build/views/lp-b/`` with the same file names and top cell.
Over the sustained traffic of the workload (62 to 90 us), sign-off gives
49.57 mW for the block and 43.48 mW for the macros (run lpb1), against
49.60 mW and 43.48 mW for the derivative, since the stop term only ends
elimination passes sooner.

Software tells every level apart by ``ID`` alone:

.. list-table::
   :header-rows: 1

   * - Level
     - ``ID``
     - Power over 62 to 90 us, mW
   * - A stepping, ``bodkin_dec``
     - 0xB0DC0A01
     - 106.30 (a11, measured for comparison)
   * - B stepping, ``bodkin_dec-b``
     - 0xB0DC0B01
     - not measured
   * - 1 GHz speed grade, ``bodkin_dec-1ghz``
     - 0xB0DC0A01
     - not measured
   * - Compact derivative, ``bodkin_dec-compact``
     - 0xB0DC0A01
     - not measured
   * - Low-power derivative, ``bodkin_dec-lp``
     - 0xB0DC0A01
     - 49.60 (lp)
   * - B stepping of the low-power derivative, ``bodkin_dec-lp-b``
     - 0xB0DC0B01
     - 49.57 (lpb1)

Known weaknesses
----------------

Each level has the known weaknesses below. None of them is a failed check,
but you should take them into account when you rely on a level's figures.
These hold for every level:

- The DRC deck checks 107 of the die's 532 windows a draw, and 85 of 425 on
  the compact derivative's die. Three draws passed on each layout, so at most
  321 windows of A's die (255 of the compact derivative's) have been checked.
- The macros are black boxes with typical views, so their timing, power and
  IR drop are estimates (see `Macro models`_).
- The scan shift and reset simulations are zero-delay, and the reset
  simulation of a routed netlist leaves ``scan_out`` out.
- At power-up you must keep ``rst_n`` low until ``reg_rst_n`` has acted
  (interface document, Resets). The gate-level reset simulation fails in the
  other order.
- Ingest's delayed-start path cannot be reached from the ports, since
  ``job_wait`` never rises under the pacing that ingest enforces (runs/,
  ingest job wait). The contents and read path of the round buffer's erasure
  slices 2 and 3 (``u_erasure2``, ``u_erasure3``) and the job side of the
  read address are therefore untested in every level, a fault there can't be
  seen at the ports, and a mutant drawn there would survive. The two files
  are still written at every last beat, which costs power in A, B, the grade
  and the compact derivative.

Weaknesses of the A stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The latest flops, behind the clock gates of the elimination rows, see
  320 ps of clock latency at SS with derates, over the specification's
  300 ps (Clock tree). ``signoff/pending`` lists it.
- Two register files lead their registers by 44 and 46 ps instead of about
  50 ps; hold buffers at their inputs make up the difference.
- The ``STATUS`` read path that B makes live is untimed in A, because the
  reserved bit is a constant there. In B it has +580.8 ps.
- Sign-off's RTL match leaves 31 of 38,279 compare points to random cycles
  (29 in run a9). The project's proof of the placed netlist against the RTL
  (``make equiv``) is complete.
- The spares are 2.02% of the routed cells as the project counts them
  (181.7 of 9,009.3 um2), with the 141 tie cells counted as spares and the
  spares left out of the total. Without the tie cells they are 1.95%, and
  1.91% of all standard cells, spares included. The other levels count the
  same way (grade 2.03%, compact 2.06%, low-power 2.00%; without ties and
  over all cells 1.92%, 1.96% and 1.90%).

Weaknesses of the B stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The equivalence checker refuses the two bad cases of ``make eco-equiv``
  with no answer (exit 2), not with a difference and its waves. On the
  identity change it narrows the difference to ``rdata_core[8]`` but finds
  no run from the ports that shows it (runs/, B stepping identity).
- The ECO finds the ``STATUS`` write strobe by a structural rule, which the
  equivalence proof confirms for this netlist only. If you apply the ECO to
  another netlist, the rule is unproved there.
- The identity change finds its decode nets by their functions and its taps
  by setup slack. It cost the fallback flag's gates 55.6 ps at SS in the
  ECO's timing.

Weaknesses of the 1 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The grade misses the 300 ps latency aim. 200 flops come out later at SS
  with derates, the latest at 318.3 ps (runs/, 1 GHz grade closure, which
  records three attempts at it).
- Sign-off's RTL match of the grade leaves 592 of 38,281 compare points to
  random cycles (31 on A). The project's proof of the grade's placed netlist
  against the RTL is complete.
- At FF the earliest capture register of a port is clocked 0.1 ps after
  the mean arrival (+2.3 ps at SS), which the side rule allows with nothing
  to spare (``make grade-port-clocks``).
- CI checks the grade's spares at placement with a growth of 1.048 to
  routing, taken from run grade. The routed check in
  ``make grade-routed-checks`` is the one that holds the 2.00%.

Weaknesses of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The latest flops still miss the 300 ps latency aim, at 334.8 ps at SS
  with derates behind the array's clock gates (A 319.6 ps), with the late
  clock gates sized up as in the grade (runs/, compact derivative
  floorplans).
- Sign-off's RTL match leaves 20 of 38,297 compare points to random cycles.
  The project's proof of the derivative's placed netlist is complete.
- CI checks the derivative's spares at placement with a growth of 1.073 to
  routing, taken from run c4. The routed check in
  ``make compact-routed-checks`` holds the 2.00%. The spare step sizes for a
  growth of 1.105, measured on run c3, and gives 2.06%.
- The congestion maps and their region figures are the project's estimate
  from the router's guides, not the router's own capacity model.
- Runs c3 and c4, with the same floorplan, differed by 2,111 hold buffers,
  because a few more spare cells moved the placement. Do not take the hold
  buffer count as a stable figure of the floorplan.

Weaknesses of the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The latest flops see 342 ps of clock latency at SS with derates (A 320 ps),
  over the specification's 300 ps.
- The macro clock pins lead their registers by 37 to 93 ps at FF, where the
  tree aims them at 50 ps, and by 70 to 141 ps at SS, which the macro inputs'
  setup pays for.
- The read gates of register files ``u_erasure2`` and ``u_erasure3`` never
  open, in the twelve runs or for any input, because ingest's ``job_wait``
  never rises (runs/, ingest job wait). The gating check shows only that they
  never pulse, and a gate stuck closed there would pass it.
- The gating check compares each macro clock with its wrapper's access, so an
  access wider than needed would pass it. The access duties (runs/,
  low-power derivative power baseline) are the check on that.
- The plan's bound holds for the workload's traffic. If your traffic has
  back-to-back two-beat frames or register writes to the idle configuration,
  it can exceed a row of the bound, though not the macros' total (the
  specification, The low-power derivative).
- The spares are 2.00% of the routed cells (178.6 of 8,921.0 um2), at the
  bar. CI projects them from placement with a growth of 1.062, from run lp.
- The 18 tap buffers toggle every cycle and draw 0.26 mW of the 6.12 mW
  outside the macros.
- Sign-off's RTL match leaves 31 of 38,301 compare points to random cycles.
  The project's proof of the placed netlist against the derivative's RTL is
  complete.

Weaknesses of the B stepping of the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spares that the changes leave free are 1.99% of the routed cell area,
  and the nearest free AND2x2 can be 39.7 um away (AO22x1 30.1 um, SDFHx1
  30.0 um). A further metal-only change on this level has less reach than on
  the derivative. The spare rule is the derivative's and is met there.
- Setup at SS falls from +119.1 ps to +69.9 ps, because the live
  ``STATUS`` bit 2 lets the timer time an address decode that the
  derivative's tie held constant.
- The ECO rule for the ``ID`` change's address decode was widened for the
  derivative's synthesis. It is shown on the two netlists that exist, A's and
  the derivative's, each by its own proof. A future netlist could decode the
  bits in a way that neither form finds, and the search then stops.
- The derivative's weaknesses stand, the ``erasure2`` and ``erasure3`` read
  path and register contents among them, which cannot be reached from the
  ports (the specification, Throughput and pacing).
