BODKIN-DEC specification
========================

BODKIN-DEC is one decoder slice of the neutral-atom array controller. It serves
16 logical patches with up to four rounds of each patch in flight. For every
patch-round it decodes the X and Z bases and returns a 256-bit correction per
basis with an uncorrectable flag. The block is closed flat in ASAP7 at 900 MHz
as the level ``bodkin_dec``, and at 1 GHz as a speed grade of the A stepping
(see `The 1 GHz speed grade`_). The A stepping carries spare cells. The B
stepping is a metal-only respin of the A database (see `The B stepping`_).

What you see at the ports and registers is specified in the BODKIN-DEC
interface document. This document gives the decode function, its
cycle budget, the memories, clocking, floorplan and power plan. The reference
model in ``model/`` implements the decode function bit for bit.

Decode pipeline
---------------

A patch-round passes through five stages. The X and Z bases each have their
own lane for growth and peeling, on their own matrix macros, so both lanes run
at the same time. Both bases then share one elimination array.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - Ingest
     - ``bodkin_ingest``
     - Parses the five-beat frame, forms the erasure map (loss OR leakage),
       writes syndromes and map into the round buffer, latches the patch's
       configuration and weight table, and paces ``rd_ready``.
   * - Grow, per lane
     - ``bodkin_grow``
     - Builds the cluster support from the lit checks and the erased qubits,
       and the set of checks it touches. Fetches the weights.
   * - Peel, per lane
     - ``bodkin_peel``
     - Resolves every support qubit that some check forces, checks the parity
       of every fully resolved check, and lists the checks that remain.
   * - Eliminate
     - ``bodkin_elim``
     - GF(2) Gauss-Jordan elimination on what both lanes leave, at most
       ``ELIM_ROWS`` rows and columns.
   * - Assemble
     - ``bodkin_assemble``
     - Merges peeled and eliminated bits, writes the correction macros, and
       streams four 64-bit beats per basis.

Notation
~~~~~~~~

For one basis, ``H`` is the 64 x 256 check matrix of the patch-round's
configuration. ``row(c)`` is the 256-bit word of check ``c`` in the row-form
macro, and ``col(q)`` the 64-bit word of qubit ``q`` in the column-form macro.
Software writes both forms of one matrix, so that ``row(c)[q] = col(q)[c]``.
The decoder reads each form where it is cheaper and never compares them. The
syndrome ``s`` has 64 bits, the erasure map ``e`` 256 bits (shared by both
bases), and ``w(q)`` is the 4-bit prior weight of qubit ``q`` from the
patch-round's weight table. A set of checks or qubits is a bit mask, and
"ascending" means in increasing index order.

Reweighting
~~~~~~~~~~~

An erased qubit has weight zero. The lane marks a qubit as cheap when it is
erased or its prior weight is at most the threshold ``CTRL.CHEAP_WEIGHT``::

    cheap(q) = e[q] OR (w(q) <= CHEAP_WEIGHT)

Only erased qubits extend growth, because the erasure map is known when the
lane starts. The cheap mask orders the array's columns, so that elimination
resolves cheap qubits first and sets the free, expensive ones to zero.

Growth
~~~~~~

Each lit check takes every qubit that it touches into the support ``Q``.
Growth then runs on through erased qubits at no cost: a check touched by an
erased support qubit has its erased qubits added too, until no new check is
reached. Every qubit that joins ``Q`` has its column read once, and the union
of those columns is the touched set ``T``.

.. code-block:: text

    Q = 0; T = 0; V = 0; F = s; round = 0
    while F != 0:
        new = 0
        for c in ascending(F):                     # row phase
            V |= {c}
            take = row(c) if round == 0 else row(c) & e
            new |= take & ~Q
            Q |= take
        next = 0
        for q in ascending(new):                   # column phase
            T |= col(q)
            if e[q]: next |= col(q)
        F = next & ~V
        round += 1

A lit check that touches no qubit stays outside ``T``, and the decode is
flagged (``s & ~T != 0``).

Peeling
~~~~~~~

Peeling resolves a qubit when a check has exactly one unresolved support qubit
left. The value is forced by that check's parity, so the order of visits
changes only the cycle count, never the result. ``X`` holds the resolved
qubits whose value is one. A check whose support is fully resolved is done,
and its residual parity must be zero.

.. code-block:: text

    X = 0; D = 0
    repeat:
        P = T & ~D
        if P == 0: stop                            # then Q is empty
        progress = false; rows = []
        for c in ascending(P):                     # one sweep
            U = row(c) & Q
            r = s[c] XOR parity(row(c) & X)
            if U == 0:
                D |= {c}
                if r: flag the decode (inconsistent)
            elif U has one bit:
                Q &= ~U
                if r: X |= U
                progress = true
            else:
                rows.append((c, r))
        if not progress: stop

The leftover qubits ``L = Q`` become array columns. The checks of the last
sweep, which made no progress, become array rows with their residual bit.
These are exactly the checks that a leftover qubit touches, so no touched check
can lack a row. A sweep visits only checks that are not done, and a check
stays done, because ``X`` changes only on support qubits.

Elimination
~~~~~~~~~~~

The two bases form independent blocks of one linear system, so one pass of the
array solves both. The array holds ``ELIM_ROWS`` rows of ``ELIM_ROWS``
coefficient bits plus a residual bit.

- Rows. The X lane's rows fill array rows 0, 1, 2 and up, in the order of its
  list. The Z lane's rows fill rows ``ELIM_ROWS-1``, ``ELIM_ROWS-2`` and down.
  Unused rows are all zero.
- Columns, in load order: the X lane's leftover cheap qubits ascending, its
  other leftover qubits ascending, then the same two groups of the Z lane.
  Column ``j`` has a one in row ``r`` when row ``r`` belongs to the column's
  basis and ``col(q_j)`` has a one at that row's check.
- Steps. Column by column, in load order, the lowest-index row that has not
  yet pivoted and has a one in the column becomes the pivot. It is XORed into
  every other row, pivoted or not, that has a one in the column. A column
  without such a row is free.
- Result. A pivot column's qubit takes its pivot row's final residual bit. A
  free column's qubit is zero. The decode is inconsistent, and flagged, when
  a row that never pivoted ends with its residual bit set.

The reduced row echelon form is unique for a given column order, so the result
does not depend on which row pivots. The column order is therefore the only
choice that the array makes, and the cheap-first order favours erased and
likely qubits.

Each step takes two cycles. The search cycle registers the one-hot pivot and a
copy of the pivot row. The XOR cycle updates every row and shifts the column
window by one, so that the next column is always at the window's head. The
next pivot search depends on the XOR, so this loop is not pipelined further.
The sequencer steps while ``step_enable`` is high, with ``step_enable`` =
active AND (step count below the loaded columns), and ends the pass whenever
``step_enable`` falls. Assembly takes the result on a done handshake, so a pass
of any length is accepted.

The register ``unpivoted_syndrome_zero`` is 1 when every row that has not
pivoted has a zero residual bit. It is held at 0 through the load. In a pass it
is updated at the end of every search cycle, from the rows as they stand at
the start of that step, and once more after the last XOR cycle, where it gives
the inconsistency flag. It is therefore never left over from the previous
pass, and between updates it can only lag by one step. The lag is safe for
the B stepping's stop term: once every unpivoted residual bit is zero, the
pivots that follow have a zero residual and leave the other residual bits
unchanged, so the register cannot fall again in that pass.

Flags and the correction
~~~~~~~~~~~~~~~~~~~~~~~~

The decode of a patch-round is flagged, on both bases, when any of these
holds:

.. list-table::
   :header-rows: 1

   * - Condition
     - Kind
   * - A lit check outside ``T``, in either lane
     - inconsistent
   * - A done check with its residual bit set, in either lane
     - inconsistent
   * - A lane whose cycle count passes ``GROW_CAP`` (see `Latency`_)
     - overflow
   * - More than ``ELIM_ROWS`` rows, or more than ``ELIM_ROWS`` columns, over
       both lanes
     - overflow
   * - The later lane's cycle count plus two cycles for every column over
       both lanes passes ``GROW_CAP``
     - overflow
   * - An unpivoted array row with its residual bit set
     - inconsistent

A flagged basis returns an all-zero correction with ``pf_flag`` set. An
unflagged basis returns ``X`` OR the array's solution for that basis, and its
correction reproduces its syndrome (``H * x = s``) by construction.
``fallback_used`` is 1 when the array ran a pass for the patch-round, that is
when no earlier condition flagged it and at least one column was left.

Lane cycle count
~~~~~~~~~~~~~~~~

Each phase reads one macro word a cycle and has a fixed overhead of three
cycles for the read latency and the hand-over. A lane's cycle count, from the
cycle in which it starts, is::

    cycles = 3                                      # syndrome and erasure read
           + sum over growth rounds of (|F| + 3)    # row phases
           + sum over non-empty column phases of (|new| + 3)
           + sum over sweeps of (|P| + 3)

When this count would exceed ``GROW_CAP``, the lane stops and the decode is
flagged as overflow. The RTL keeps this count exactly, so that the reference
model and the RTL agree on which decodes reach the cap. The weight fetch runs
beside growth (32 words in 35 cycles), so a lane delivers its result at the
later of its count and 35.

Choosing ``ELIM_ROWS``
~~~~~~~~~~~~~~~~~~~~~~

``ELIM_ROWS`` is the sizing parameter. The customer accepts 32 to 64 rows. It
bounds the rows and columns that a decode may leave for the array, and the
array's time comes out of the same cycle budget as the lanes' (see
`Latency`_). The design allows 32 to 52 rows, so that a decode that fills the
array still leaves the lanes at least 55 cycles (``GROW_CAP - 2N`` at 52
rows). The value is set once, after
the first synthesis, to the setting whose cell count comes nearest 50,000. The
first synthesis gave 49,182 cells at 32 rows and 51,013 at 36 (runs/, ELIM_ROWS
choice), so ``ELIM_ROWS`` is 32. At 32 rows the reference model flags 0.68% of
the patch-rounds at the workload's error rates (runs/, model rates).

Latency
-------

Latency counts from the cycle in which the last beat of a patch-round is
accepted to the first beat of each basis at ``pf_data``, with ``pf_ready``
held high. With ``N = ELIM_ROWS``, ``S = ceil(N/6)``, ``L`` the later lane's
cycle count and ``C`` the columns over both lanes:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Ingest, then grow and peel, both lanes in parallel
     - L
   * - Hand-over to the array
     - 1
   * - Load, shifted through the whole array, plus the read latency
     - N + 2
   * - Elimination, two cycles a column
     - 2C
   * - Final flag update and copy to assembly
     - 1
   * - Scatter of the solution, six rows a cycle
     - S
   * - Correction write, macro read and first beat
     - 4
   * - Z basis behind X
     - 4
   * - Total, Z basis
     - L + 2C + N + S + 12

A decode that runs no pass, because it is flagged before the array or leaves
no column, takes one skip cycle in place of the load, the steps and the final
update: X leaves ``L + S + 6`` cycles after beat 4 and Z ``L + S + 10``, with a
lane stopped at the cap counting ``GROW_CAP``.

The lane count starts at 3 in the cycle after ``lane_start``, so ``L``
already holds the three cycles from the last beat to the lane start. The
columns enter at the far end of the array and shift to the window's head,
so the load takes ``N + 2`` cycles whatever the column count, and a pass only
runs when at least one column is left. The lanes and the array share one
budget, ``GROW_CAP = 220 - N - S`` (182 at the chosen 32 rows). A lane stops when its
count passes ``GROW_CAP``, and a decode whose ``L + 2C`` passes it is flagged
as overflow before the array starts. The worst case therefore stays at 232
cycles, eight under the specification's 240, for every allowed setting. The
bench's dense run holds a decode with ``L + 2C`` at exactly ``GROW_CAP``, and
its largest ``FIGURE latency_cycles`` is 232. A decode that leaves few columns
gives the lanes most of the budget, and one that fills the array leaves them
``GROW_CAP - 2N``.

The first plan gave the lanes a fixed cap of ``220 - 3N - S`` (68 cycles at 48
rows) and kept the full array time in reserve. The reference model showed that
this cap flagged 33% of the patch-rounds at the workload's error rates, while
no decode came near the array's size (runs/, model rates). The shared budget
spends the array's unused time on the lanes.

Throughput and pacing
---------------------

A patch-round holds its lanes for at most ``L + N + 3`` cycles (the lanes, the
hand-over and the load that reads their column macros), which the budget keeps
within ``223 - S``, and the array for at most ``3N + 4``. Ingest therefore
accepts the last beat of a patch-round only when at least ``224 - S`` cycles
(218 at 32 rows) have passed since the last beat that it accepted before, so no
patch-round waits for the lanes or the array after its last beat.

Ingest therefore never holds a patch-round for its lanes, and its
``job_wait`` register never rises, whatever the readout input does. A lane
holds its result within ``GROW_CAP - 2`` cycles of its start, and the budget
keeps ``L + 2C`` within ``GROW_CAP``, so each lane is idle again within
``GROW_CAP`` cycles (182 at 32 rows). Ingest holds ``rd_ready`` low for a last
beat until ``224 - S`` cycles have passed, which covers lanes busy for up to
``221 - S`` cycles after their start. A formal proof covers ingest with the
lanes bounded in this way, and the lane's time to its result, and a checker
bound into the testbench sees ``job_wait`` low in all twelve runs (runs/,
ingest job wait). The erasure slices 2 and 3 of the round buffer
(``u_erasure2``, ``u_erasure3``) are written at every last beat, because a
start that had to wait for the lanes would read all six slices at the job's
address. Their reads (``ren = job_wait & lanes_free``) therefore never happen,
and an immediate start takes the two slices from the write data. Their
contents, read clocks and read address cannot be observed at the ports, so no
test can find a fault there. The RTL keeps the delayed-start path as
released.

The specification's throughput is one basis per 128 cycles. With the paced
input the block sustains one patch-round, two bases, per ``224 - S`` cycles:
one basis per 109 cycles at 32 rows. The sustained workload run of the
testbench measures it as ``FIGURE cycles_per_basis``.

The round buffer and the correction macros hold four rounds of 16 patches.
Ingest accepts a last beat only when the correction slot {round slot, patch}
that the round will use has been released by the ``pf_last`` of the Z basis of
the round four earlier, so a stalled output can hold every slot without loss.

Memories
--------

All 18 macros run on ``clk``. The kit's fakeram views are typical-only, so
every timing figure that rests on them is an estimate. Each macro sits behind
a wrapper, and the project has its own behavioural model of each master
(``rtl/macros/``).

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Master
     - Word
     - Address
   * - Row-form check matrix, per configuration and basis
     - 4
     - fakeram7_64x256
     - ``row(c)``, 256 qubits
     - check
   * - Column-form check matrix, per configuration and basis
     - 4
     - fakeram_256x64
     - ``col(q)``, 64 checks
     - qubit
   * - Prior weights, per basis
     - 2
     - fakeram7_256x32
     - eight 4-bit weights, qubit ``8i+k`` in bits ``4k+3:4k``
     - {table[2:0], word[4:0]}
   * - Round buffer: erasure slices 0 to 3, X syndrome, Z syndrome
     - 6
     - fakeregfile_64x64
     - 64 sites or checks
     - {round slot[1:0], patch[3:0]}
   * - Corrections, per basis
     - 2
     - fakeram7_64x256
     - one 256-bit correction
     - {round slot[1:0], patch[3:0]}

The single-port macros have no write mask. A register write to a matrix is
collected in a full-width staging register beside its macro group and written
in one cycle that the decode does not use. A write to a configuration or weight
table that a patch-round in flight uses is refused, and a write accepted while
it was idle lands long before any later patch-round that uses it reads the
macro, so the decode never reads a word that is being changed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - every unit and all 18 macros
   * - ``reg_clk``
     - 10.0 ns, asynchronous to ``clk``
     - register-port front end only

In the ``func`` mode both clocks run as above and ``scan_en`` is 0. In the
``scan_shift`` mode ``scan_en`` is 1 and both clocks shift at 10.0 ns. Every
flop is a mux-scan flop with a synchronous reset, because the kit has no scan
flop with an asynchronous reset. Every clock gate is an integrated clock gate
whose test enable is ``scan_en``, so every flop shifts. Scan is inserted after
the floorplan: 16 chains, stitched by location, one clock domain a chain.

Each reset input passes a two-flop synchronizer in its own domain. The
register port crosses between the clocks in exactly one place, a four-phase
handshake with two-flop synchronizers on the request and the acknowledge.
Address, write data and read data are held stable while the request or
acknowledge that qualifies them is high. What each reset does, and its minimum
length, is in the interface document.

Timing plan
-----------

The port budgets are the specification's. Readout inputs arrive 445 ps after
the clock and ``rd_ready`` must leave 445 ps before the next edge. Frame-tracker
outputs leave 555 ps before the edge and ``pf_ready`` arrives 555 ps after it.
Register-port signals have 4.0 ns each way at ``reg_clk``. Every port meets a
flop within two gates. Uncertainty is 35 ps for setup and 8 ps for hold. Every
path carries 5% OCV, and the typical-only macros 10%. Setup is signed off at
SS 0.63 V 100 C, hold at SS and FF.

The hardest loops are the elimination step (pivot search, then the XOR into
every row) and the peel visit (one-bit test of ``row(c) & Q`` and the parity
of ``row(c) & X``, written back to ``Q`` and ``X`` in the same cycle). Every
macro read is registered at the channel mouth before it is used. Flops and
clock buffers are LVT, and SLVT is spent on critical paths only, at most 28%
of the cells.

The ``step_enable`` paths keep a setup reserve of 100 ps at SS for the gates
that the B stepping adds (see `The B stepping`_). The project's timing script
reports the slack at every endpoint that ``step_enable`` reaches.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 46% utilization of
standard cells and macros together. Data flows from west to east.

- West, mid-height: readout pins and ingest, with the six round-buffer
  register files in two stacks of three beside ingest.
- North band: the X lane's matrix macros (two row-form, two column-form) and
  its weight macro along the north edge, in pairs mirrored about a vertical
  axis so that the pin edges of a pair face one shared channel. The X lane
  logic sits below them, at the channel mouths.
- South band: the Z lane, mirrored about the horizontal mid-line. The register
  port, clocks, resets and scan pins take a window in the middle of the south
  edge between two Z macro pairs.
- Centre, east of the lanes: the elimination array as one compact block on the
  horizontal mid-line, equally far from both lanes.
- East: the two correction macros at the north-east and south-east corners,
  with assembly between them and the frame-tracker pins at mid-height.

Macros keep R0 or a mirror only, because their pins are on M4 along one
vertical edge. A channel is sized from the pins of the edges that face it
(over 1,000 for a row-form pair, about 20 um). Register writes travel on a
32-bit bus and are staged beside each macro group, so no 256-bit write bus
crosses the die. The fakeram hold time is 50 ps plus derate at every corner, so
each macro's clock pin is placed about 50 ps ahead of the registers that drive
it, which the write and address paths can afford.

Signal routing uses M2 to M7. One M7 track in every three, across the whole
block, is reserved for the top level's imaging-data spine and carries no shape
of the block.

Power
-----

The block's supply uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9
mesh that is the block's supply pin. The macros' supply pins are M4 stripes
under a full M1 to M4 obstruction, so each macro gets its own M5 and M6 grid,
fine enough that no 8.36 um macro falls between straps, with the M6 straps
under the M8 lines so that the via stacks land. Vias from M6 to M8 land only on
the M7 tracks that the block may use. Static IR drop stays within 2% of the
supply on each rail, with 3.0 mW on each 64x256 or 256x64 macro and 1.2 mW on
each other macro.

The drop budget is 2% of the 0.7 V typical supply, 14 mV on each rail, at the
stated macro powers (10 x 3.0 mW plus 8 x 1.2 mW, 39.6 mW) and the workload's
cell power. It is shared out as about 4 mV in the M8 and M9 mesh from the
block's pins, 5 mV in the M5 and M6 straps and the macro grids, and 5 mV in the
M1 and M2 rails. The flow's drop analysis of the routed layout of run a7, at
the slow corner with 109 mW in all, gives 1.21% on VDD and 1.54% on VSS. That
is the flow's estimate, not sign-off, which uses the workload's activity and
the block's real pins.

Clock tree
----------

``clk`` reaches about 12,000 clock pins: the 11,848 scan flops, spares
included, the 132 clock gates and the 24 clock pins of the 18 macros.
``reg_clk`` reaches the 88 flops of the register-port front end. The tree is
built for these targets:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - Skew among flops on port paths
     - 30 ps or 5% of the period
     - sign-off's rule for ASAP7 port registers
   * - Slew at every clock pin
     - 60 ps at the typical corner
     - sign-off's ASAP7 clock-pin limit
   * - Macro clock pins
     - about 50 ps ahead of the flops that drive the macro's inputs
     - the fakeram hold time of 50 ps plus derate (review finding R11)
   * - Clock wires
     - M5, with the flow's clock wire RC set for that layer
     - the platform's default clock wire resistance is about 2.7 times M5's
   * - Insertion delay
     - under 300 ps
     - the stock tree reached 305 to 414 ps with 109 ps of skew

Clock gates are balanced with the free branches, and ``scan_en`` gets a buffer
tree of its own. The stock tree needed 9,018 hold buffers in its trial and
10,216 in the first routed layout, most of them on scan links between
neighbouring flops (runs/, clock tree trial and first whole sign-off), so the
designed tree must keep skew between chain neighbours low.

Spare cells
-----------

Spare cells take 2% of the standard-cell area, in clusters on a grid no
coarser than 28 um, plus a cluster at the midpoint of every macro edge over
40 um long and a column of clusters down every channel narrower than 28 um, so
that every point of the core lies within 20 um of each spare type. A cluster
holds an inverter, a buffer, NAND2, NOR2, AND2, OR2, XOR2, AOI21, OAI21, a
two-input multiplexer and a scan flop. Spare inputs are tied through M2 or
above, so that a later change never touches M1. The spare scan flops are
clocked from the nearest ungated clock leaf and sit on a scan chain from the A
stepping on.

The B stepping
--------------

The B stepping changes the A database in metal only, with at most 30 spare
gates for each change. The A stepping already holds the hook nets that each
change needs, and a check in CI finds them by name in the synthesized A
netlist. The B RTL is the A RTL with the patches in ``eco/`` applied in order,
and ``make b-rtl`` builds that copy in ``build/b``. B makes three changes:
the stop term, the fallback flag and its own identity.

Stop term
~~~~~~~~~

B adds one term to the sequencer's step enable::

    step_enable = active AND columns_pending AND NOT unpivoted_syndrome_zero

``unpivoted_syndrome_zero`` is 0 from the hand-over through the load, so the
first search always runs. At the end of every search cycle the register is
loaded from the rows as they stand at the start of that step. When it turns 1
there, every row that has not pivoted before this step has a zero residual
bit, and this step is the settled step. ``step_enable`` then falls in the
settled step's XOR cycle. The XOR is not made, the row and window clocks stay
off, and that cycle ends the pass. It makes the register's final update and
hands the result to assembly, as the cycle after the last XOR does in A. The
pivot that the settled step's search registered is dropped. In every other
search cycle the register is still 0, because a 1 would have ended the pass in
the XOR cycle before, so a pass never ends in a search cycle.

The correction and the flag are those of A. Every pivot after the settled step
would come from a row with a zero residual bit, so its XOR changes no residual
bit. The rows that have pivoted keep their residual bits, the columns that
would pivot later take zero, and the unpivoted rows end with zero residual
bits, so the decode is not flagged. A pass that settles only after its last
step, or never because it is inconsistent, runs every step as in A. The cycle
budget still charges two cycles for every column, so the same decodes are
flagged as overflow.

With ``C`` columns and the settled step ``s`` (the number of steps made before
it), a pass takes these cycles from its first search to the result:

.. list-table::
   :header-rows: 1

   * - Pass
     - A
     - B
   * - Settles before its last step (``s < C``)
     - ``2C + 1``
     - ``2s + 2``
   * - Settles after its last step, or is inconsistent
     - ``2C + 1``
     - ``2C + 1``

B therefore saves ``2(C - s) - 1`` cycles on a pass that settles early. The
saving is one cycle less than two for each step not made, because the settled
step's search cycle still runs. Both bases of the patch-round leave that much
sooner. Pacing is fixed at ``224 - S`` cycles, so the throughput does not
change. The reference model takes the stepping as an option (``stepping="B"``)
and its tests show, on every decode of its generators and test cases, that B's
corrections, flags and fallback use equal A's and that the latency falls by
exactly this saving.

Latency profile
~~~~~~~~~~~~~~~

The reference model computed the latency of every basis of the workload case
(``tests/cases/workload``, 144 patch-rounds at ``ELIM_ROWS`` = 32, generated
with seed 1), counted as in `Latency`_ and with ``pf_ready`` high, with
``python3 model/latency_profile.py --elim-rows 32``. Of the 144 patch-rounds,
90 use the array, and every one of those passes settles early. B saves 1 to 17
cycles on them, 3.8 on average.

.. list-table::
   :header-rows: 1

   * - Point of 288 bases
     - A (cycles)
     - B (cycles)
   * - Minimum
     - 47
     - 47
   * - 10%
     - 51
     - 51
   * - 25%
     - 60
     - 60
   * - Median
     - 95
     - 93
   * - 75%
     - 122
     - 118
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

.. list-table::
   :header-rows: 1

   * - Latency (cycles)
     - Bases, A
     - Bases, B
   * - 40 to 59
     - 55
     - 55
   * - 60 to 79
     - 24
     - 24
   * - 80 to 99
     - 74
     - 77
   * - 100 to 119
     - 50
     - 65
   * - 120 to 139
     - 39
     - 30
   * - 140 to 159
     - 26
     - 22
   * - 160 to 179
     - 13
     - 12
   * - 180 to 199
     - 5
     - 3
   * - 200 to 219
     - 2
     - 0

The worst case is unchanged, because a decode that spends the whole budget
and settles only at its last step takes every step in both steppings.

The testbench on the B RTL checks the first beat of every basis that is not
stalled against these model latencies, and all twelve runs pass
(``FIGURE latency_cycles 190`` on the workload, 229 largest, in run b1 and at
release 1.0).

Fallback flag
~~~~~~~~~~~~~

A carries ``fallback_used`` with every decode to the output stage, where the
``FALLBACKS`` and ``FLAGGED`` counters take it, and reads ``STATUS`` bit 2 as
0 from a kept tie net (``status_reserved_bit``). B makes that bit the sticky
``FALLBACK_FLAGGED`` flag, held in a spare scan flop.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on ``FALLBACK_FLAGGED``
   * - Delivery of a patch-round that is flagged and used the array
     - set
   * - Delivery of a flagged patch-round that did not use the array, or of an
       unflagged one that did
     - unchanged
   * - ``STATUS`` write with bit 2 at 1
     - cleared
   * - Both of the above in one ``clk`` cycle
     - set
   * - Core reset (``rst_n``)
     - cleared
   * - Register-port reset (``reg_rst_n``) alone
     - unchanged

The set event is ``slot_release AND release_flag AND fallback_used`` in
assembly, which is the strobe and the copies that the ``FALLBACKS`` and
``FLAGGED`` counters count, taken at the Z basis's last beat. The bit is
therefore set at the same edge at which both counters count the patch-round.
The clear is the write-one-to-clear strobe of bits 0 and 1, and as for them
the event wins over a clear in the same cycle. Because ``fallback_used`` is 1
only when no earlier condition flagged the decode (see `Flags and the
correction`_), the bit is set exactly by a decode that the array finds
inconsistent. The spare flop has no reset pin, so the core reset clears it
through gates, synchronously as every core flop is reset.

Stepping identity
~~~~~~~~~~~~~~~~~

A and B both read ``ID`` as 0xB0DC0A01 until this change, so software had no
way to tell whether ``FALLBACK_FLAGGED`` and the shorter fallback latency are
there. B reads ``ID`` as 0xB0DC0B01: bits 15:8 name the stepping (0x0A, 0x0B),
bits 31:16 the block and bits 7:0 the revision (the interface document,
Registers). Of the one-bit changes that the encoding allows, this one takes
the fewest spare gates, because bit 8 is 0 at address 0 in A, so the change
only adds a term to one read data register, and the stepping code moves on by
one.

The read data register of bit 8, ``rdata_core[8]``, loads the read value when
an access is done and clears when the request is withdrawn. B adds one term
to its next state::

    next = next_A OR (access_addr == 0 AND NOT lane_wait AND access_live
                      AND NOT reset)

At address 0, in the register window, with no lane or correction request
held, an access is done exactly when it is live and the core is not in reset,
and a live access is not withdrawn; A reads bit 8 there as 0. So the term is 1
exactly in the cycles in which B loads a 1 where A loads a 0, and every other
address and every other bit reads as in A. The term takes four spare gates.
Its inputs are existing nets: the register window with no lane request
(``access_addr[15:5]`` zero and ``lane_wait`` low), ``access_addr[3:0]``
zero, ``access_addr[4]``, the live access and the core reset; the ECO finds
the decode nets by the function that they compute.

The 1 GHz speed grade
---------------------

The speed grade is the A stepping's function, register map and ``ID`` at a
1.000 ns core clock. It is synthesized from the A RTL in ``rtl/`` unchanged and
placed and routed as a layout of its own in the A outline (274.266 x
184.410 um). The pin sides, the layers, the reserved M7 tracks, the power
limits, the spare rules and the B stepping's hook nets are those of A. The
grade is signed off as the level ``bodkin_dec-1ghz``, with its limits in
``signoff/bodkin_dec-1ghz.limits.toml``, and the locked testbench runs its
twelve runs on it at 1.000 ns. The A and B steppings still build as released.

Only the core period changes. ``reg_clk`` and scan shift stay at 100 MHz.
Uncertainty stays at 35 ps for setup and 8 ps for hold, every path carries 5%
OCV and the typical-only macros 10%, and setup is signed off at SS 0.63 V
100 C and hold at SS and FF.

Timing budget
~~~~~~~~~~~~~

The port budgets are delays outside the block, in the readout processor and
across the die, so they do not scale with the clock. They stay absolute, and
the block's share of each port path falls by the full 111 ps. Each share below
is the period less the port budget and the setup uncertainty. The shares are
derived against the mean clock arrival at the registers, from which sign-off
counts the port budgets.

.. list-table::
   :header-rows: 1

   * - Path
     - 900 MHz
     - 1 GHz
   * - Readout inputs (``rd_valid``, ``rd_last``, ``rd_patch``,
       ``rd_data``) to their capture registers
     - 1.111 - 0.445 - 0.035 = 631 ps
     - 1.000 - 0.445 - 0.035 = 520 ps
   * - Launch register to ``rd_ready``
     - 631 ps
     - 520 ps
   * - ``pf_ready`` to its capture registers
     - 1.111 - 0.555 - 0.035 = 521 ps
     - 1.000 - 0.555 - 0.035 = 410 ps
   * - Launch registers to the ``pf_`` outputs
     - 521 ps
     - 410 ps
   * - Register port, at ``reg_clk``
     - 4.0 ns
     - 4.0 ns
   * - Register-port crossings, bounded by one core period
     - 1.111 ns
     - 1.000 ns
   * - Each half of the elimination step (the pivot search, or the row select
       and XOR), one cycle
     - 1.111 - 0.035 = 1.076 ns
     - 1.000 - 0.035 = 965 ps
   * - Peel step, one cycle
     - 1.076 ns
     - 965 ps
   * - Scan ports of ``clk`` in the ``func`` mode, 40% of the period
     - 444 ps
     - 400 ps

The internal figures are before skew and derate. Each half of the elimination
step, and the peel step, is timed as a single-cycle path, and the constraints
hold no multicycle path or other exception for them. The scan ports keep
4.0 ns in the ``scan_shift`` mode and on chain 15, which shifts on
``reg_clk``.

Because sign-off counts the port budgets from the mean arrival, a capture
register clocked before the mean, or a launch register clocked after it, loses
the difference from its share. The 5% derates also come out of the share.

Port-register clocks
~~~~~~~~~~~~~~~~~~~~

The clock tree places each port register's arrival on the side of the mean
that keeps its full share:

- The capture registers of the ``rd_`` inputs and of ``pf_ready`` are clocked
  at or after the mean clock arrival.
- The launch registers of ``rd_ready`` and of the ``pf_`` outputs are clocked
  at or before it.
- A register that both captures and launches is held to the capture side,
  because its output is a register-to-pin path while its input comes through
  the ``pf_ready`` logic.

All of these arrivals stay within sign-off's port-register window of 5% of the
period (50 ps). The clock latency aim of 300 ps (see `Clock tree`_) applies to
the other flops. A late capture register pulled inside that aim would lose
the difference on its port path.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The elimination step stays at two cycles and the peel step at one. The
requirements fix the first, and the latency limit leaves 8 cycles over the
worst case (232 of 240), so neither loop is split and their paths are closed
by cells and placement. Throughput and latency therefore stay in core cycles,
at most 128 cycles a basis and 240 cycles of latency. The bench gives 109
cycles a basis and a largest latency of 232 cycles, equal to the A stepping's.
In time the grade is 10% faster: one basis every 109 ns instead of 121.1 ns,
and a worst case of 232 ns instead of 257.8 ns.

Reserve, spares and power
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``step_enable`` paths keep their setup reserve of 100 ps at SS for the
gates of the B stop term (see `Timing plan`_). The project's reserve script
(``scripts/check_step_enable.py``) measures it on the grade's layout at
1.000 ns, as one of the grade's checks. A path that keeps its reserve at
1.111 ns loses 111 ps of it at 1.000 ns, and sign-off alone would still pass
it at any slack of 0 or more.

The B stepping's hook nets are kept. The spare cells follow the rules of
`Spare cells`_, with their area taken from the grade's own routed cell area,
at least 2.00% of it, and every point of the core within 20 um of each spare
type. The grade can therefore take the B changes by metal later.

For the IR-drop limit the macros' stated power scales with the clock and is
rounded up: 3.34 mW on each ``fakeram7_64x256`` and ``fakeram_256x64``, and
1.34 mW on each ``fakeram7_256x32`` and ``fakeregfile_64x64``. The 18 macros
then take 10 x 3.34 + 8 x 1.34 = 44.12 mW, against 39.6 mW at 900 MHz, and the
drop limit stays at 2% of the supply on each rail. SLVT stays at most 28% of
the cells and is spent on critical paths only.

Clock tree and the pf_ready paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's tree is built as the A stepping's, with two more steps:

- Before the macros' clock pins are hung on the tree, each clock gate whose
  flops come out later than 280 ps at SS is sized up to ICGx3, and to ICGx5
  where that is not enough.
- After them, each port register on the wrong side of the mean is moved to a
  leaf within 30 um whose flops arrive on its side, and a capture register
  with no such leaf gets a BUFx2 on its clock pin.

The ``pf_ready`` paths have the smallest port share, 410 ps. The output stage
keeps the A stepping's placement about 30 um from the east pins, with
``pf_ready`` buffered at its pin. Held against the pins in a region of its
own, the stage's shorter paths into registers clocked after the mean needed
hold buffers on the ``pf_ready`` trunk, which cost more setup than the wire
saved. The planned fallback, a two-entry skid buffer that registers
``pf_ready`` ahead of its fanout, was not needed, so the grade has no RTL
change.

The compact derivative
----------------------

The compact derivative is the A stepping's synthesized netlist, unchanged,
laid out in a smaller outline, so that a controller can place its slices in
less area. It is signed off as the level ``bodkin_dec-compact``, with its
limits in ``signoff/bodkin_dec-compact.limits.toml``: every limit of A and a
die of at most 42,000 um2, 17% under A's 50,577.4 um2. Because the netlist is
A's, the function, register map, ``ID`` and the behaviour at every port are
A's cycle for cycle, and the locked testbench's twelve runs cover it. The A and
B steppings and the 1 GHz grade still build as released.

The clocks, the constraints (A's SDC files, read unchanged), the modes, the
port budgets, the pin edges, the layers and reserved M7 tracks, the macros'
stated power, the IR-drop and SLVT limits, the spare rules and the B
stepping's hook nets are A's. The outline is the derivative's own, and its
starting utilization is a departure from A's 46% by design:

.. list-table::
   :header-rows: 1

   * - Target
     - A stepping
     - Compact derivative
   * - Core, 3:2 in whole sites and rows
     - 269.946 x 180.090 um
     - 245.430 x 163.620 um (4,545 sites by 606 rows)
   * - Die, 2.16 um outside the core on every side
     - 274.266 x 184.410 um, 50,577.4 um2
     - 249.750 x 167.940 um, 41,943.0 um2, at most 42,000 um2
   * - Standard cells after scan and macros over the core, at the start
     - 46% within 0.5 points
     - 55.7% within 0.5 points
   * - Register port, clocks, resets and scan
     - south window between two south macros
     - south window between two south macros

The core is the largest 3:2 rectangle of whole sites and rows whose die stays
within the goal. A core of h um takes a die of (1.5 h + 4.32) x (h + 4.32) um2,
and 606 rows (163.62 um) give 245.43 um, exactly 4,545 sites. The next row
would need a die of about 42,070 um2. With A's 8,097.2 um2 of standard cells
after scan and 14,252.3 um2 of macros, the core starts at 55.7%, and the placed
cells outside the macros fill 34% of the free core in run c6.

The floorplan keeps A's arrangement of the lanes, the elimination array on the
mid-line and the correction macros in the east corners. A's band of macros and
channels needs 264.0 um of core width against the derivative's 245.4 um, so
the six round-buffer register files leave the band and stand between the
macro rows as three stacks of two, each 56.1 um tall in the 70.0 um between
the rows. The band then needs 228.7 um and the corner channel takes the rest.
The floorplan guide (Compact derivative) gives the band, the pins and the
first arrangement that was tried and dropped. The clock enters in the south
window, as in A.

The placement and global route were judged against A's (overflow, wire length,
the congestion map by region and setup at SS) before routing. The spares follow
A's measured rule, at least 2.00% of the derivative's own routed cell area with
every point of the core within 20 um of each type, and the ``step_enable``
paths keep their 100 ps setup reserve at SS, so that the derivative can take
the B changes by metal. Its IR drop is held to 2% of the supply with A's macro
power (3.0 mW on each 64x256 or 256x64 macro and 1.2 mW on each other macro),
although the cells' power density outside the macros rises by about a third
(25,905 um2 of free core against A's 34,362 um2). A path that cells and
placement can't close would need an RTL change as a patch on a copy of the A
RTL, as for the speed grade. The derivative needed none.

The low-power derivative
------------------------

The low-power derivative is the A stepping with the clock of every macro
gated by its own access, so that a slice that decodes at the sustained rate
draws about half of A's power. It is signed off as the level
``bodkin_dec-lp``, with its limits in ``signoff/bodkin_dec-lp.limits.toml``:
every limit of A, A's outline, and two goals over the sustained traffic of the
workload run, from 62 to 90 us, at most 70 mW for the block and at most 58 mW
for the macros. The A and B steppings, the 1 GHz grade and the compact
derivative build as released.

Gating rule
~~~~~~~~~~~

Each macro clock pin gets a ``bodkin_clock_gate`` in its wrapper, enabled by
that pin's access:

.. list-table::
   :header-rows: 1

   * - Macros
     - Pin
     - Gate enable
     - Asserted in
   * - Row- and column-form matrices, weights, corrections (12)
     - ``clk``
     - ``ce``
     - a cycle that reads or writes the macro
   * - Round-buffer register files (6)
     - ``wclk``
     - ``wen``
     - a cycle that writes the file
   * - Round-buffer register files (6)
     - ``rclk``
     - ``ren``
     - a cycle that reads the file

The macro models change neither memory nor output in a cycle whose access is
low, so the derivative matches A cycle for cycle at every port, and the locked
testbench's twelve runs cover it unchanged (109 cycles a basis, 207 cycles of
latency on the workload, 232 at most). Every access is a one-cycle pulse or a
real read, so no enable is narrowed. The RTL is a patch on a copy of the A
RTL (``lp/01_macro_clock_gates.patch``, applied by ``make lp-rtl``), and the
derivative reads A's constraint files unchanged, since the gated clocks are
propagated from ``clk``.

The test enables of these gates are tied low. The macros are not on the scan
chains, so in scan shift a macro is clocked only in a cycle in which the
chains happen to hold its access high, as its access is decoded from flops
that shift. A clocks every macro on every shift cycle with whatever access
the chains hold, and neither changes what the chains shift. The derivative's
chains are stitched by location on its own placement, so their order is its
own.

Power budget
~~~~~~~~~~~~

A's routed layout, measured by sign-off over the same window, draws
106.30 mW, of which 100.04 mW is in the macros (run a11, runs/, A stepping
clock latency; run a9 drew 106.21 mW, runs/, low-power derivative power
baseline):

.. list-table::
   :header-rows: 1

   * - Part
     - A, mW
     - Derivative, bound, mW
     - Derivative, run lp, mW
   * - Stated macro power (10 x 3.0 + 8 x 1.2)
     - 39.60
     - 39.60
     - 39.60
   * - Macro leakage (18 x 0.129)
     - 2.32
     - 2.32
     - 2.32
   * - Macro clock pins (24 x 2.421 mW at every edge)
     - 58.11
     - 15.7
     - 1.56
   * - Macros
     - 100.04
     - 57.6
     - 43.48
   * - Clock tree, sequential, combinational, cell leakage
     - 6.26
     - 12.4
     - 6.12
   * - Block
     - 106.30
     - 70.0
     - 49.60

The bound on the macro clock pins follows from what each access can do in a
cycle at the sustained rate: at most one read of each form in each lane (the
bank that the patch-round's configuration selects), so half of the eight
matrix pins (9.7 mW); at most one weight read in each lane (4.8 mW); one write
and one read of each register file a patch-round (0.9 mW); and a write and a
read of each correction macro a patch-round (0.3 mW). The workload's duties in
the window are far below that: 14.7% on the weights, 9.6% and 4.4% on bank 0's
row and column forms, none on bank 1, 0.91% on the corrections and 0.46% on
the register files, about 1.55 mW in all. Two cases outside the workload
exceed a row of the table without reaching the macro bound: back-to-back
two-beat (malformed) frames write both syndrome files every other cycle
(about 2.4 mW), and a register write to the idle configuration can clock both
row-form matrices of a lane in one cycle. The 70 mW block goal leaves the rest
of the block 12.4 mW over the macro bound, against 6.26 mW in A.

Enable timing
~~~~~~~~~~~~~

A gate samples its enable before the rising edge at its own clock pin, which
comes earlier than the macro's clock pin by the gate's delay. The enable
therefore loses that delay and the gate's setup against the same signal's
path to the macro pin in A: 52 to 82 ps at the first placement, where the
worst enable, the X lane's bank-0 row-form ``ce``, keeps +208.1 ps at SS with
the tree's intended arrivals (runs/, low-power derivative layout runs). Had an
enable not fitted, its access would have been decoded a cycle earlier and
registered within the patch; none needed it.

Macro clock lead
~~~~~~~~~~~~~~~~

Each macro clock pin stays ahead of the registers that drive the macro, which
the fakeram's 50 ps hold time needs. The clock tree is built without the macro
gates. Each macro then gets a BUFx12f of its own on the tree net whose early
arrival leaves its clock pins about 50 ps ahead at FF, placed at the tap so
that the tree net sees one buffer pin, and the buffer drives the wire to the
macro's gates. A register file's two gates share the buffer. The gates are
placed beside their macro pins and sized for the 25 fF pin, so that the slew
there stays within 50 ps at SS (ICGx6p67DC, 38 to 42 ps). The flow stops when
it finds fewer than 24 macro clock pins, bare or behind their gates.

Everything else is A's: the outline, pin edges, floorplan and macro
placement, power grid, layers and reserved M7 tracks, constraints, the spare
rule (at least 2.00% of the derivative's own routed cell area, every point
within 20 um of each type), the B stepping's hook nets and the ``step_enable``
reserve of 100 ps at SS, so that the derivative can take the B changes in
metal. Its IR drop is judged with A's stated macro power.

The B stepping of the low-power derivative
------------------------------------------

The B stepping of the low-power derivative makes B's three changes in metal
on the derivative's routed layout, for a customer that takes B's latency
profile at the derivative's power. It is signed off as ``bodkin_dec-lp-b``,
whose configuration includes the derivative's locked limits, so it is held to
every target of A and to the derivative's two power goals over the same
window. Its ``[frozen]`` table starts from the derivative's routed DEF and
allows no cell to be added, removed, moved or resized, and the layout XOR
against that layout shows M1 and every layer below it unchanged.

Its RTL is B's three patches applied after the derivative's patch to a copy of
the A RTL, bench, model and cases (``make lp-b-rtl`` builds ``build/lp-b``).
The derivative's patch changes only the four macro wrappers and B's patches
none of them, so each applies with no offset or fuzz. The level behaves as B
cycle for cycle at every port and register, so it reads B's identity,
0xB0DC0B01, and gives B's latency: 190 cycles on the workload (A 207) and at
most 229 in any run. The derivative's macro clock check runs on its twelve
bench runs too.

The changes are made by B's scripts in ``eco/`` (``make lp-b-route``), which
find every net, register, spare and clock leaf by name of the kept hook nets
and registers, by function and by position, so that the same scripts serve A
and the derivative. One rule was widened for the derivative. Its synthesis
decodes the four low address bits of the ``ID`` read in two parts, each a
product of two bits, where A's has one net for all four. The rule now takes
the single net where one exists, and otherwise the product of the two halves,
each found as a net or as the complement of its inverse. On A it still finds
the single net, as B's respin of run b5 shows. Each change is proved
equal to the RTL with the patches up to it and refused against the RTL without
it (``make lp-b-equiv``).

The spare rule is a target of the layout that carries the spares, the
derivative's, and it is measured there (2.00% of its routed cell area, every
point within 20 um of each type). The respin reports the spare gates that each
change takes against its 30 and the map of free spares that it leaves. A hold
miss on a new route would be fixed by rerouting or with spare cells within its
change's 30 gates, never by moving or adding a cell.

Every released layout has the SHA-256 of its routed DEF in
``runs/released_layouts.sha256``. ``make signoff`` stops before a respin's
changes when its rebuilt base differs from its digest, and after them when
the respin's DEF differs from its own, so that a respin is never signed off
against a base that no mask set holds. The released levels are checked the
same way after their own routing.

