Design review
=============

These cases were worked through the plan before design work. Each finding
below held for the plan, which was then changed. The last column names the
test or run that covers it and says whether it has run yet.

Findings R1 to R12
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two patch-rounds whose last beats are 5 cycles apart both need the
       array. The second waits 148 cycles for it, and a 16-patch burst reaches
       about 2,400 cycles of latency.
     - high
     - Beat 4 is accepted only after a pacing interval (218 cycles at the chosen 32 rows, see
       D1), so the lanes and the array are always free in time. Latency is
       stated with ``pf_ready`` high.
     - Bench runs ``burst`` and ``workload`` pass, largest
       ``FIGURE latency_cycles`` 232 over all runs (sign-off run a7)
   * - R2
     - With the output stalled and four rounds in flight, round r+4 of a patch
       maps to the slot of round r's undelivered correction and overwrites it.
     - high
     - Beat 4 waits until its slot was released by the earlier Z basis
       ``pf_last``.
     - Bench run ``stall`` passes (sign-off run a7)
   * - R3
     - Sizing ``ELIM_ROWS`` by cell count alone can pick 63 or 64 rows, where
       the grow and peel cap is shorter than the weight fetch.
     - high
     - ``ELIM_ROWS`` is limited to 32 to 52, and the cycle budget
       ``GROW_CAP`` is derived from it so that the worst case stays under 240
       cycles.
     - Model rate sweep (runs/, model rates); 32 rows chosen (runs/,
       ELIM_ROWS choice); bench latency at most 232 at that setting
   * - R4
     - Columns of erased qubits only: a cycle c1-q1-c2-q2-c3-q3 with q1 erased
       and a fault on q2 is flagged, and a capped growth that omits checks
       touched by q1 sends a correction that lights them, unflagged.
     - high
     - Columns are every leftover support qubit; rows are every check that
       they touch; every done check's parity is checked.
     - Model tests pass, and bench run ``array`` passes with the syndrome
       check on every unflagged correction (sign-off run a7)
   * - R5
     - A patch switched between configurations while its rounds are in
       flight is peeled with one matrix and eliminated with the other.
     - high
     - Configuration and weight table are latched at beat 0. A write to a
       configuration or table in use is refused with a sticky bit.
     - Bench run ``config`` passes (sign-off run a7)
   * - R6
     - B's stop term on a fixed-count sequencer hangs or runs on, and stale
       pivot records give wrong corrections.
     - high
     - The sequencer ends the pass whenever ``step_enable`` falls, pivot
       records clear at load, the solution is read by the row's recorded
       pivot, and assembly takes a done handshake.
     - Bench run ``array`` passes, with a pass that has nothing left after
       its first pivot. On the B RTL (``make b-rtl``) the ``stop_term`` case
       of the ``array`` run passes, with every first beat exact against the
       model's B latency, and all twelve runs pass (sign-off of
       ``bodkin_dec-b``, bench only); a stale or unregistered stop register,
       or no stop term, fails the bench
   * - R7
     - ``fallback_used`` has no load in A, so synthesis removes its storage.
     - high
     - A counts fallback and flagged decodes at the output stage, and a CI
       check finds the hook nets in the netlist.
     - Hook-net check in CI passes, and its test sees it fail on a netlist
       without ``unpivoted_syndrome_zero``
   * - R8
     - A core reset in the cycle after the core acknowledged a register access
       clears the read data, so the host sees a clean acknowledge with zero.
     - high
     - The core's acknowledge and read-data flops are cleared only while the
       synchronized request is low.
     - Bench runs ``reset_core`` and ``reset_both`` pass, with the core reset
       in each cycle of a register transfer
   * - R9
     - Ports stay open for two or three edges after a reset input falls.
     - medium
     - ``rd_ready``, ``pf_valid`` and ``reg_ack`` are gated by the
       synchronized reset of their domain. The interface document states
       what happens to a beat in the synchronizer window.
     - Bench runs ``reset_core``, ``reset_reg`` and ``reset_both`` pass,
       mid-traffic, at minimum length, with an access in the first cycle
       after each
   * - R10
     - With spare clusters at the corners only, the middle of a 20 um channel
       between row-form macros is 23.4 um from every cluster.
     - high
     - A cluster at the midpoint of every macro edge over 40 um and a column
       down every channel under 28 um; a script measures the coverage.
     - Spare coverage script passes on run sc6 (farthest point 19.6 um), and
       its test sees it fail on a thinned placement
   * - R11
     - Hold into the fakeram inputs at FF needs thousands of hold buffers in
       the pin channels, and the outline came out at 47%.
     - medium
     - Macro clock pins are placed about 50 ps ahead of their driving
       registers, and the outline is sized from the first synthesis with the
       hold buffers budgeted.
     - Each macro is clocked through a buffer of its own, 24 to 82 ps ahead
       of its registers at SS in run a7 (Clock tree and scan). Repair added
       4,053 hold buffers against 10,216 with the stock tree, and sign-off
       of run a7 passes hold at every corner (+9.1 ps at FF, runs/, A-stepping
       sign-off)
   * - R12
     - Sparse M5 straps cannot reach 8.36 um macros whose supply pins lie
       under an M1 to M4 obstruction, and three straps over a 64x256 macro
       drop about 32 mV.
     - medium
     - Each macro gets its own M5 and M6 grid, with M6 under the M8 lines.
     - Sign-off's static IR drop is 0.70% (4.9 mV) on run a7, with 100.0 mW
       on the macros, within 2%, and its grid check passes. The
       floorplan's grid check (every M6 strap under an M8 line) passes on
       every run

Second review
-------------

A second reading of the plan found four more cases. Each held for the plan
as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lit check a and an unlit check b share qubit q. Growth stops with
       the cluster {a, q, b}, peeling sets q and lights b, and b has no array
       row, so the correction leaves unflagged with the wrong syndrome. A lit
       check that growth never reached gives an unflagged zero correction.
     - high
     - Peeling checks the parity of every check whose support is fully
       resolved, and a lit check outside the touched set flags the decode.
     - Model tests and bench run ``array`` pass
   * - S2
     - ``unpivoted_syndrome_zero`` keeps the previous pass's value in the first
       step, or is registered between a pivot's selection and its XOR, so
       B's stop term ends the pass early with a wrong solution.
     - high
     - The register is held at 0 through the load and updated at the end of
       each search cycle from the rows at the start of that step, so it can
       only lag, which is safe.
     - Array unit test (the register is 0 when the steps begin and never
       falls in a pass) and bench run ``array`` pass. On the B RTL the
       ``stop_term`` case passes, and a copy whose register is not cleared at
       load fails all twelve runs
   * - S3
     - A single fault on a boundary qubit that touches one check lights that
       check alone. Growth that stops only on even clusters runs to its cap,
       and the decode is flagged.
     - high
     - A lit check takes every qubit it touches at once, and peeling resolves
       the boundary qubit.
     - Model tests and bench run ``array`` pass
   * - S4
     - A keeps no setup reserve on ``step_enable``, so the gates that B adds
       through spare cells up to 20 um away break 900 MHz at SS.
     - medium
     - The ``step_enable`` paths keep a 100 ps reserve at SS, reported by the
       project's timing script.
     - The project's ``step_enable`` check passes on run a7: 45 endpoints,
       worst +450 ps at SS (Clock tree and scan, Checks after routing). Its
       tests see it fail on an endpoint at 80 ps, and the layout of run full1
       timed at a 711 ps period fails it at 19 endpoints. On the A layout of
       run a11 it is +553.0 ps over 46 endpoints, and on the B stepping of
       run b5, through the spare gate of the stop term, +516.4 ps
       (``make routed-checks`` and ``make b-checks``)

Changes after the first model runs
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's fixed lane cap (68 cycles at 48 rows) flagged 33% of the
       patch-rounds at the workload's error rates. Two separated faults in one
       basis take about 70 lane cycles, while no decode came near the array's
       48 columns.
     - high
     - The lanes and the array share one budget: a decode is flagged when the
       later lane's cycles plus two per column pass ``220 - N - ceil(N/6)``
       (182 at the chosen 32 rows). The pacing interval grows to
       ``224 - ceil(N/6)`` (109 cycles a basis at 32 rows,
       within the specification's 128).
     - Model rate run before and after (runs/, model rates); bench run
       ``workload`` gives 109 cycles a basis

Review of the changed plan
--------------------------

The plan with the shared cycle budget was reviewed again in the same way, from
the requirements, the specification and the interface document alone. The
decode function, the budget, the latency table, the pacing and the B stop term
held when worked through. These cases failed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A refused last piece left earlier pieces staged. The next word written
       sparsely picked them up, and a later decode gave an unflagged
       correction that missed its syndrome. A last piece withdrawn by a
       register-port reset did the same.
     - medium
     - Each form's staging register holds the word of its pieces. A piece for
       another word, a refusal or either reset clears it.
     - Register unit test cases for staging (fail on the old RTL, pass now)
   * - E2
     - A macro access waiting for a free macro cycle outlived a register-port reset, so the access after the reset could be
       delayed behind it or a withdrawn write could land.
     - medium
     - The core acts only while the synchronized request is high, and drops
       an access whose request falls.
     - Register unit test cases for withdrawn accesses (fail on the old RTL,
       pass now)
   * - E3
     - The interface left open a ``PATCH_CFG`` write and a matrix write that
       meet a beat 0 in the same cycle, and the plan claimed that a table in
       use is never written although a write accepted while it was idle can
       land after a frame that uses it has started.
     - low
     - The interface states that both orders are free, and the plan's rule
       is worded as it holds.
     - Documents only
   * - E4
     - Spare clusters on a grid, at edge midpoints and in channels leave
       points near macro corners over 20 um from a cluster.
     - low
     - Grid points that fall on a macro move beside it, and the coverage
       script measures every core point.
     - Spare coverage script on the placed design (see the floorplan guide, Spare cells)
   * - E5
     - The column-form master is named without the 7 of the others.
     - none
     - None: the kit's master is named ``fakeram_256x64``.
     - Floorplan queries find all 18 macros (floorplan check)

After release 1.0
-----------------

Release 1.0 was read against what software needs from a respin. This case
failed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The B stepping read ``ID`` as 0xB0DC0A01, as A does, so software could
       not tell whether ``FALLBACK_FLAGGED`` and the shorter fallback latency
       were there, short of waiting for a flagged decode after fallback.
     - medium
     - ``ID`` bits 15:8 name the stepping, and B reads 0xB0DC0B01 (the
       interface document, Registers), by a third metal-only change of four
       spare gates on ``rdata_core[8]`` (the specification, Stepping
       identity).
     - The B bench's ``registers`` run and the model's stepping test check
       0xB0DC0B01, the A bench still checks 0xB0DC0A01, and ``make eco-equiv``
       proves the change against the patched RTL (run b3, runs/, B stepping
       identity)

Findings G1 to G5
-----------------

These cases concern the 1 GHz speed grade (the specification, The 1 GHz speed
grade). Each would break the grade's plan without the fix given for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - No check at 1.000 ns holds the ``step_enable`` reserve. A path at
       +150 ps in A lands at +39 ps on the grade, sign-off still passes it at
       any slack of 0 or more, and the B stop term would then miss by about
       60 ps on the grade.
     - high
     - The reserve script runs on the grade at 1.000 ns as one of the grade's
       checks.
     - ``make grade-routed-checks``, part of ``make signoff``: the reserve
       script gives +385.7 ps at 1.000 ns over the ``step_enable``
       endpoints (run grade, commit 6b119ee; runs/, 1 GHz grade closure)
   * - G2
     - A budget of 2.000 ns for the whole elimination step invites a
       multicycle exception, which would pass a half that needs 1.5 ns.
       Splitting the loop instead gives 264 cycles of latency against the
       limit of 240.
     - medium
     - Each half is budgeted as one cycle (965 ps before skew and derate)
       with no exception, and the loop is not split.
     - The grade's first synthesis and placement (run g1) list both halves
       and the peel step, all met at placement as one-cycle paths; the
       grade's constraints hold no multicycle path, and sign-off's slack check
       passes on run grade (runs/, 1 GHz grade closure)
   * - G3
     - The port shares assumed an ideal clock. ``pf_ready`` into a register
       clocked 29 ps before the mean leaves about 350 ps, not 410 ps, and
       pulling a late capture register inside the 300 ps latency aim makes
       this worse.
     - medium
     - Capture registers are clocked at or after the mean and launch
       registers at or before it, within the 50 ps port-register window. The
       latency aim applies to the other flops.
     - Sign-off's slack passes on the port paths at 1.000 ns (run grade);
       ``make grade-port-clocks`` finds no port register on the wrong side of
       the mean (-12.5 to +42.2 ps at SS) and fails on run g1, which had
       three (runs/, 1 GHz grade closure)
   * - G4
     - A's spares were 1.99% of its routed cell area (run a9), so a spare grid copied
       from A falls under 2% as soon as the grade adds a cell.
     - low
     - The spares are sized from the grade's routed cell area, at least
       2.00% of it.
     - The spare coverage script on the grade's routed layout: 180.2 um2,
       2.03% of the routed cells, every point within 19.82 um of each type
       (run grade)
   * - G5
     - The locked testbench cannot grow beyond its twelve runs, so a port
       behaviour that the grade changed would go untested.
     - low
     - The grade behaves as A does at every port, cycle for cycle. Any RTL
       change is a patch applied to a copy of the A RTL.
     - The twelve locked runs pass on the A RTL at 1.000 ns and on the
       grade's netlists, with ``FIGURE cycles_per_basis 109`` and
       ``FIGURE latency_cycles 207``, largest 232, as in A (sign-off of run
       grade); the grade has no RTL change

Findings C1 to C5
-----------------

These cases concern the compact derivative (the specification, The compact
derivative). Each would break the derivative's plan without the fix given for
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The derivative starts at 55.7%, not A's 46%, and its plan moved the
       register port, clock, reset and scan pins off the south centre. A
       floorplan check that holds every level to A's targets fails the
       derivative, or is loosened for A.
     - high
     - The derivative's outline and pin window are its own targets, a stated
       departure from A's outline. The floorplan check reads each level's
       targets from its settings, and A's stay as released.
     - ``make compact-check`` in CI: the derivative's placement passes with
       its own targets (55.65% against 55.7%, the placement of runs c4 to
       c6, commit 3dafec2). Run by hand with A's settings, the check fails
       that placement on utilization. ``make flow-check``
       holds A to 46% in CI. Run c1's placement, with its window west of
       every south macro, passes with the ``west`` target, and the checker's
       tests show each window target failing the other's layout (runs/,
       compact derivative floorplans)
   * - C2
     - A 3:2 die (core 1.513) and a 3:2 core (die 1.487) can't both hold, so
       one outline check fails.
     - medium
     - The core is 3:2, as in A: 245.43 x 163.62 um, in a die of 249.75 x
       167.94 um (41,943 um2).
     - The floorplan check's aspect (1.500) on run c6's placement, and
       sign-off's die-area goal (41,943.0 um2 against at most 42,000 um2,
       run c6)
   * - C3
     - A 28 um spare grid with its points on macros dropped leaves the middle
       of a 33.25 um macro edge 21.1 um or more from any spare.
     - medium
     - Grid points on a macro move to the nearest free row, and clusters are
       added at the farthest points until the measured coverage holds.
     - The spare coverage script on run c6's placed and routed DEF: every
       point within 19.75 um of each type, 18 clusters moved off macros and
       63 added for coverage, 2.06% of the routed cells (runs/, compact
       derivative floorplans)
   * - C4
     - Without the pin window the row-form pair and the column-form group
       still need a gap for their keep-outs and a row of spares, and the band
       overflows the core.
     - medium
     - The floorplan script sums the band and stops when it does not fit. The
       round buffer restacked as three stacks of two between the macro rows
       is the next candidate.
     - Run c0: A's script stops on the derivative's outline, 18.55 um short.
       Run c1, the plan's first floorplan, fitted with 5.36 um to spare but
       left 2,704 tracks of global route overflow. Runs c3 to c6 use the
       three stacks of two, with 16.74 um to spare and 127 tracks of
       overflow in c4 (runs/, compact derivative floorplans)
   * - C5
     - The plan's spare cluster named a two-input multiplexer, which the
       library does not have, so that type's coverage can't be measured.
     - low
     - The multiplexer type is an AO22x1 with the cluster's inverter, as in
       A's script.
     - The spare coverage script lists AO22x1 among its eleven types on run
       c6, every point within 19.34 um

Findings L1 to L3 and P1 to P14
-------------------------------

Rows L1 to L3 concern the low-power derivative's plan (the specification, The
low-power derivative). Rows P1 to P14 come from an independent review of its RTL
patch (``lp/01_macro_clock_gates.patch``). The review compared the derivative
with A port by port in simulation, on the locked runs, from random initial
states and with 900,000 cycles of random stimulus with resets and ``scan_en``
phases, and found no case in which the gates change a value at a port. Rows
with severity none record what was read and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The clock gate wrapper is an ICGx1. Driving a 25 fF fakeram clock pin
       alone, it gives about 187 ps of slew at TT (limit 60 ps) and about
       144 ps of delay at SS, so the row-form ``ce`` path at +101 ps in A comes
       to about -35 ps. The flow's gate sizing reads only the flops behind a
       gate and would leave it at x1.
     - high
     - Each macro gate is sized in the clock step for the slew at its macro
       pins (the smallest ICG within 50 ps at SS, ICGx6p67DC on all 24) and
       placed beside its pin by query. The enable loss is stated.
     - Run lp's clock report: 38.0 to 41.8 ps at the macro pins at SS;
       sign-off's clock and electrical checks (pass at all 24 pins, clock slew 37.4 ps at TT, sign-off of run lp); enable setup at the
       first placement, +208.1 ps worst at SS (runs/, low-power derivative
       layout runs)
   * - L2
     - The pre-tree step finds macro clock pins only on the clock ports'
       nets, so with gates in front it finds none, the tree balances the macro
       pins to the flops, and about 2,800 macro inputs need hold buffers at FF.
     - high
     - The gates are taken off the clock nets before the tree, the step stops
       below 24 macro clock pins, and each macro's gates hang behind a buffer
       of its own at the tap that leaves the pins about 50 ps ahead at FF; a
       register file's two gates share it.
     - ``make lp-clock-count-test`` in CI: the step finds 24 pins on run lp's
       placement and stops with one cut. Run lp's clock report of all 24
       leads: 70 to 141 ps at SS, 37 to 93 ps at FF; 3,467 hold buffers against A's 3,797, 141 of them at macro
       inputs (A 760 in run a9); sign-off hold (+11.3 ps at FF, sign-off of run lp)
   * - L3
     - Power averaged over the whole workload run, 58 of whose 93 us set up
       registers, would let a build whose gates stay open in traffic pass.
     - high
     - Power is judged over 62 to 90 us, inside the traffic, with goals of
       70 mW for the block and 58 mW for the macros; A is measured over the
       same window.
     - A over the window: 106.21 mW on run a9 and 106.30 mW on run a11, the bench log placing the window inside
       58.4 to 93.2 us (runs/, low-power derivative power baseline);
       sign-off of run lp (49.60 mW for the block and 43.48 mW for the macros over the window, SIGNOFF PASS)
   * - P1
     - Checked: with its access low at a clock edge, none of the four macro
       models changes memory or output, a write leaves the output unchanged,
       and an unknown access takes no branch.
     - none
     - None needed.
     - The gating check, ``make lp-gate-check``: twelve runs with A's figures
   * - P2
     - The kit's own Verilog macro models set the output unknown on a clocked
       edge with the access low. A relies on the output holding across idle
       clocked cycles at the output stage; with such a model A fails
       ``registers``, while the derivative, whose macros see no idle edge,
       passes.
     - none
     - Nothing in the patch; the wrapper comment says the macro keeps its
       output while its access is low, which the project's models do.
     - A and the derivative pass the twelve runs with the project's models
   * - P3
     - Checked: every consumer of a macro output takes it only after an edge
       with the access high, and no access is held high across idle cycles.
     - none
     - None needed.
     - ``make lp-duty``: the access duties in the power baseline
   * - P4
     - Checked: the workload's duties put the gated macro clock pins at about
       1.55 mW against the plan's 15.7 mW, the macros near 43 mW.
     - none
     - None needed.
     - Sign-off power of run lp (L3 above)
   * - P5
     - The bound "at any traffic" fails row by row: back-to-back two-beat
       frames write both syndrome files every other cycle (about 2.4 mW
       against the round buffer's 0.9 mW), and a register write to the idle
       configuration can clock both row-form matrices of a lane in one cycle.
       The macro total stays under the goal.
     - low
     - The specification states both cases beside the bound. No RTL change.
     - Sign-off power on the workload window; the two cases are not measured
   * - P6
     - Checked: after reset no gate enable or gated clock is unknown; they are
       unknown only in the first three cycles, before reset reaches them, as
       A's accesses are.
     - none
     - None needed.
     - ``make lp-reset-sims``: 338, 338 and 258 checks on the RTL, the
       synthesized and the routed netlist
   * - P7
     - Checked: the ICG model matches the Liberty, and no access comes
       straight from an input pin, so zero-delay simulation has no race at
       the edge.
     - none
     - None needed.
     - The gating check and the locked runs on both netlists in sign-off
   * - P8
     - Checked: an enable changes only after its flops' edge, which comes
       after the gate's own edge, while the latch is closed, so no glitch
       reaches a macro.
     - none
     - None needed.
     - Sign-off hold at FF in both modes
   * - P9
     - The derivative's chains are stitched on its own placement, so their
       order differs from A's, and nothing said why these gates, unlike the
       others, tie the test enable low.
     - low
     - The patch comments give the reason (the macros are not on the
       chains), and the specification says the chains are the derivative's
       own.
     - ``make lp-routed-checks``: the scan shift simulation on run lp
   * - P10
     - Checked: the ICG's enable setup (46 to 60 ps at SS) and delay put the
       enable loss at about 55 to 65 ps against the macro pin.
     - none
     - None needed.
     - The enable report at the first placement, sign-off setup at SS
   * - P11
     - Checked: an ICGx5 meets the 60 ps slew at TT (43 to 46 ps), so sizing
       at SS picks a larger gate, which the lead rounds absorb.
     - none
     - None needed.
     - Run lp's clock report at each corner
   * - P12
     - Checked: if a register file's two gates came out different, their
       leads would differ by 10 to 15 ps, which matters only for a read and a
       write of one address in one cycle, which never occurs.
     - none
     - None needed; both are ICGx6p67DC on one buffer.
     - Run lp's clock report (equal ``wclk`` and ``rclk`` leads)
   * - P13
     - Checked: the synthesized netlist has 24 gates, each driving one macro
       clock pin, each enabled by the net at its macro's access pin.
     - none
     - None needed.
     - ``make lp-equiv`` on the placed netlist; the flow's count of 24
   * - P14
     - The patch comments joined clauses with semicolons and stated the hold
       of the output without its condition.
     - low
     - Reworded.
     - None

Findings M1 to M4
-----------------

These cases concern the B stepping of the low-power derivative (the
specification, The B stepping of the low-power derivative). An independent
reviewer found sound how the patches compose, the stop term against the
derivative's ``step_enable`` reserve, the status bit's clock and clear strobe
(both on ``clk``), scan shift with the macro gates' test enable tied low, the
power window and the identity values. The plan was changed for M1 to M3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The level includes the derivative's limits, whose spares are exactly
       2.00% of its cells. The changes turn about 1 um2 of spares into logic,
       so the free spares fall below 2.00% and a cluster that gives up its
       scan flop leaves its site farther than 20 um from the next. A respin
       held to the spare rule cannot pass, and no cell may be added.
     - medium
     - The spare rule is a target of the layout that carries the spares, the
       derivative's, and is measured there. The respin reports the gates that
       each change takes against its 30 and the free spares left by type and
       distance.
     - ``make lp-b-routed-checks`` on run lpb1: the derivative has 2.00% and
       19.82 um; the changes take 1, 8 and 5 gates (``make lp-b-report``), and
       the free spares are 1.99%, within 39.7 um for AND2x2 and 30.0 um for
       SDFHx1 (the spare map of the level)
   * - M2
     - A later landing changes a shared script or a tool, and the rebuilt
       derivative differs by one spare cluster. The frozen table, the XOR and
       the proofs compare the respin with the base rebuilt in the same run, so
       all pass on metal that matches no mask set. The same holds for B
       against a rebuilt A.
     - high
     - Each released layout has the digest of its routed DEF committed, and
       ``make signoff`` fails before a respin's changes when its rebuilt base
       differs, and after them when the respin's DEF differs from its own.
     - ``runs/released_layouts.sha256`` (a11, b5, grade, c6, lp, lpb1);
       ``make signoff-lp-b`` on the derivative rebuilt with a hold margin of
       16 ps stops at the digest check before ``lp-b-route`` (runs/, B
       stepping of the low-power derivative)
   * - M3
     - A rule of the shared ECO scripts, corrected for the derivative, picks
       another copy of a net on A. The proof passes, B's routes differ from
       b3, and nothing fails. The new level also has no database in CI for
       its early sign-off.
     - medium
     - CI runs the search step on A's routed layout against the committed list
       of B's released run and on the derivative's placed database, and the level's
       early sign-off on that database with the changes applied.
     - CI steps ``b_search`` (equal to ``eco/b5_found.txt``, run b5's list),
       ``b_search_fault`` (a changed reset-copy rule is caught),
       ``lp_b_search`` and ``lp_b_early``; B's DEFs rebuilt byte for byte
       with the changed scripts
   * - M4
     - The macro gates were sized from a TT slew, and SS cells are 1.4 to 1.7
       times slower, so an SS slew over 60 ps would fail the respin with no
       metal fix.
     - low
     - None. The constraints set no clock-path transition limit, the
       derivative's clock checks passed, and the respin keeps its tree.
     - Sign-off clocks check of run lpb1 (16 of 16), on the tree of run lp
       unchanged (frozen ``clock_tree`` check); the level's clock report gives
       at most 40.0 ps at the ``clk`` flops at SS and 33.5 ps at TT

