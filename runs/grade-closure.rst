1 GHz grade closure
===================

The grade is the A RTL synthesized with the grade's constraints and laid out
on its own in the A outline (the specification, The 1 GHz speed grade). This
record covers its first synthesis and placement, the layout trials from the
baseline (runs/, 1 GHz grade baseline) to run ``grade``, and what each trial
decided. The sign-off of run ``grade`` is at the end.

Synthesis and placement
-----------------------

``make grade-synth`` gives 49,850 cells, 11,762 of them registers (the A
synthesis at 1.111 ns gave 51,558). Its own estimate of the layout misses the
1.000 ns clock by 41 ps, and with ideal clocks and wires by fan-out alone its
worst path is -154.7 ps, in the lane's column bookkeeping
(``u_lane_z.column_pending``), before any repair.

Run g1 placed it with the A settings in the A outline (45.84% at the start,
``make grade-check`` passes). ``make grade-endpoints`` on the placed database
(ideal clocks, wires from placement) gives, for setup in the functional mode
at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under +100 ps
     - Worst slack (ps)
   * - Peel step
     - 315
     - +26.9
   * - Array, pivot search half
     - 13
     - +72.8
   * - Array, row select and XOR half
     - 1
     - +86.4
   * - Macro inputs
     - 22
     - +57.4
   * - Lane bookkeeping (``u_lane_x``)
     - 180
     - +66.5

Each half of the elimination step closes as a one-cycle path, and the
constraints hold no exception for it (review row G2). The ``pf_ready`` paths
are not among these at placement, because the clocks are still ideal.

Trials
------

Every trial after g1 reused g1's placement (``make grade-from-place``) and
changed the tree step that runs after clock tree synthesis
(``grade/post_cts.tcl``), except g8, which was placed again. The figures are
the flow's timer on the routed database with its own parasitics, read before
the constraints as sign-off reads them, setup at SS and hold at FF in the
functional mode (``make grade-endpoints``), and the port-register report at
SS (``make grade-port-clocks``). On g1 and run ``grade`` they lie within 3 ps
of sign-off's setup slack.

Each trial rebuilds from committed files. Run g1 is commit 6b119ee with the A
tree step, ``make grade-place grade-route GRADE_RUN=g1
POST_CTS_TCL=$PWD/flow/post_cts.tcl``. The trial scripts that the repository
no longer holds are patches on commit 6b119ee in ``runs/grade_trials/``: apply
one with ``git apply`` and run ``make grade-from-place GRADE_FROM=g1
GRADE_RUN=gN``. Run g6 is the g7 patch with the 10 ps condition left out
(``min($leaf_aim_ps, $now - 10.0)`` read as ``$leaf_aim_ps``). Run g8 is
commit 86c12ad, ``make grade-place grade-route GRADE_RUN=g8``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 9 9 17 16

   * - Run
     - Change
     - Setup (ps)
     - ``pf_`` worst (ps)
     - Hold FF (ps)
     - Port registers about the mean (ps)
     - Other flops over 300 ps (latest)
   * - g1
     - A settings, grade constraints and outline
     - +36.4
     - +36.4
     - +8.5
     - -15.6 to +39.9, 3 capture registers before the mean
     - 825 (321.5 ps)
   * - g2
     - port registers put on their side of the mean
       (``g2_ports_only.patch``)
     - +41.7
     - +66.3
     - +9.3
     - -15.9 to +38.3, none on the wrong side
     - 707 (322.8 ps)
   * - g3
     - g2, and late clock gates hung on earlier tree nets
       (``g3_gate_taps.patch``)
     - +29.5
     - +36.8
     - +9.8
     - -11.1 to +61.3
     - 3,305 (358.5 ps)
   * - g4
     - g2, and late clock gates sized up to ICGx3 or ICGx5
     - +58.8
     - +58.8
     - +9.5
     - -12.5 to +42.2, none on the wrong side
     - 183 (318.3 ps)
   * - g5
     - g4, and the first buffer of each late gated branch taken out
       (``g5_gate_bypass.patch``)
     - +21.8
     - +48.2
     - +11.5
     - -11.8 to +39.5
     - 47 (314.6 ps)
   * - g6
     - g4, and late flops and gates moved to earlier leaves; stopped
     - 
     - 
     - 
     - 
     - tree at 437.8 ps
   * - g7
     - g6 with a move allowed only to a leaf 10 ps earlier than the pin
       (``g7_late_flop_moves.patch``)
     - +76.6
     - +76.6
     - +9.2
     - -12.4 to +43.0
     - 262 (321.2 ps)
   * - g8
     - g4, and the output stage held in a region against the east pins
       (commit 86c12ad)
     - +24.2
     - +24.2
     - +7.7
     - -7.3 to +21.2
     - 1,773 (323.8 ps)
   * - grade
     - g4 from a clean build (commit 6b119ee)
     - +58.8
     - +58.8
     - +9.5
     - -12.5 to +42.2, none on the wrong side
     - 183 (318.3 ps)

No run failed setup or hold, and none left a router violation. Global routing
overflowed 96 to 186 gcell edges by one track, all with free tracks. Run
``grade`` is byte for byte the DEF of g4.

Port registers (g2)
~~~~~~~~~~~~~~~~~~~

In g1 three capture registers of ``pf_ready`` (``release_patch``,
``slot_release``) were clocked 2 ps before the mean, so the grade's rule fails
on g1, as it must (``make grade-port-clocks GRADE_RUN=g1``, exit 2,
"3 registers on the wrong side of the mean at the slow corner"). The new step
(``grade/port_clocks.tcl``) found no leaf within 30 um that arrives at or
after the mean for the nine capture registers before it, and gave each a
BUFx2 on its clock pin. The ``pf_ready`` paths gained 30 ps (+36.4 to
+66.3 ps), and no register is on the wrong side at SS or FF.

Clock gates (g3 to g5)
~~~~~~~~~~~~~~~~~~~~~~

The flops behind the clock gates of the elimination rows came out at up to
324 ps at SS. Each gate is an ICGx1 hung on a leaf at about 170 ps, and its
branch of up to two buffer levels takes another 140 ps.

- g3 moved each late gate to an earlier net of the free tree. Up to 17 gates
  landed on one leaf, which slowed that leaf and the tree above it: the mean
  rose from 279 to 295 ps, 3,305 flops passed 300 ps, and the port registers
  reached +61.3 ps, past the 50 ps window. Not kept.
- g4 sizes each late gate up to ICGx3, then ICGx5 (81 sizings on 53 gates).
  The latest gated flop at the tree stage fell from 313.9 to 303.1 ps, flops
  over 300 ps fell from 707 to 183, and setup rose to +58.8 ps (the array
  paths from +41.7 to +83.7 ps). Kept.
- g5 also took the first buffer out of 20 gated branches, which brought them
  to 290.9 ps at the tree stage but cost 43 ps of setup (+21.8 ps, from the
  X lane into ``u_elim.columns_pending``, and +31.1 ps into a column RAM's
  address). Not kept.

Late flops (g6, g7)
~~~~~~~~~~~~~~~~~~~

g6 moved each other flop and gate over 295 ps to the nearest leaf whose flops
arrive by 280 ps. The gates of the elimination rows hang above the leaves, so
each move made them later, and the tree reached 437.8 ps at the tree stage.
The run was stopped there. g7 allowed only moves to a leaf 10 ps earlier than
the pin: 30 flops moved, but 262 flops were over 300 ps after routing against
183 without the moves. The cause was not traced. Setup came out 18 ps better
than in g4 (+76.6 ps), which the moves were not aimed at and which the grade
does not need. Not kept, because the moves missed their aim.

Output region (g8)
~~~~~~~~~~~~~~~~~~

g8 placed the output stage (270 registers, its clock gate and the 291 cells
between ``pf_ready`` and them) in a 16 um wide region against the east pins,
and was placed again. The ``pf_ready`` paths fell from +58.8 to +24.2 ps. On the worst of them,
``pf_ready`` to ``u_assemble.out_flag``, the port's trunk carries a 31 ps hold
buffer and the register's input two more (63 ps), because the shorter paths
into registers clocked after the mean now need hold delay at FF. The region
was dropped (commit 6b119ee), and the output stage keeps the A placement,
about 30 um from the pins. ``pf_ready`` is buffered at the pin in every run
(``input469``, a BUFx3 3.7 um from the pin).

The final layout
----------------

.. image:: ../doc/images/grade_routed.png
   :width: 480
   :alt: Routed layout of the 1 GHz grade, run grade

The picture shows run ``grade`` after routing, drawn from its DEF
(``make flow-routed-image`` with the grade's run folder). The floorplan is
the A stepping's, and the output stage sits between the two correction
macros in the east, as in A.


Run ``grade`` (commit 6b119ee, ``make grade-place grade-route``):

- Setup +58.8 ps at SS, the ``pf_ready`` paths into the output words the
  worst 242 endpoints under +100 ps; the array halves +83.7 ps and more, the
  peel step +88.0 ps, macro inputs +80.5 ps. Hold +9.5 ps at FF and +31.4 ps
  at SS. In ``scan_shift`` +581.7 ps setup at SS (flow's timer).
- 2,523 hold buffers, against 2,557 in g1 with the A tree steps and 3,797
  in A at 1.111 ns. Most sit before flop data pins (1,688) and scan inputs
  (521), and 82 before macro inputs (A: 1,639, 1,304 and 388).
- Port registers -12.5 to +42.2 ps about the mean at SS (254.3 ps, midway
  between early and late; the one launch register, ``u_core_reset_sync.q``
  for ``rd_ready``, at -12.5), -9.6 to +23.9 ps about 155.1 ps at FF, none on
  the wrong side.
- 183 other flops over the 300 ps aim at SS, the latest 318.3 ps: a spare
  scan flop on the late leaf of the output registers, the eight tokens of one
  queue entry behind a gate on a late leaf, and flops of the elimination
  rows at up to 310 ps. The aim is not met; it was 5,048 flops on the A
  layout.
- ``make grade-routed-checks`` passes: hook nets 4 of 4; spares 180.2 um2,
  2.03% of 8,868.8 um2 of routed cells, every point within 19.6 um of each
  type (``scripts/spare_coverage.py --min-share 2.0``); SLVT 1,648 of 61,204
  logic cells (2.69%); no shape on the 1,429 reserved M7 tracks; the
  ``step_enable`` reserve +385.7 ps at 1.000 ns (``u_elim.columns_left[5]``),
  against 100 ps; 11,876 scan flops shift on 16 chains.
- ``make grade-views grade-views-check``: 42 passed. The reset simulations
  pass on the grade's synthesized netlist (338 checks) and its routed netlist
  (258 checks).

No setup or hold violation was left for an ECO stage to fix, and the grade
needed no RTL change: the ``pf_ready`` skid buffer of the plan was not built.

Worst paths before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline's worst setup endpoints at SS, on the frozen A layout and on run
``grade``, by the flow's timer (sign-off's parasitics for the A layout):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - A layout at 1.000 ns (ps)
     - Run grade (ps)
   * - ``u_assemble.out_beat[0]``
     - ``pf_ready``
     - -35.2
     - +71.7
   * - ``u_assemble.out_valid``
     - ``pf_ready``
     - -33.2
     - +79.8
   * - ``u_assemble.out_beat[1]``
     - ``pf_ready``
     - -32.8
     - +62.7
   * - ``u_lane_x.column_pending[126]``
     - ``u_lane_x.column_pending[136]``
     - -25.1
     - +134.5
   * - ``u_assemble.out_last``
     - ``pf_ready``
     - -24.9
     - +87.2
   * - ``u_assemble.u_output_gate.u_icg/ENA``
     - ``pf_ready``
     - -20.1
     - +95.7
   * - ``u_lane_z.u_peel.peeled[194]``
     - ``u_lane_z.row_mouth[197]``
     - -13.4
     - +136.7
   * - ``u_assemble.out_word[167]`` (the grade's worst)
     - ``pf_ready``
     - +16.1
     - +58.8

Sign-off
--------

``signoff run signoff/bodkin_dec-1ghz.toml -j 8 --record`` on run ``grade``,
at commit 16c4b72 (23 minutes)::

    SIGNOFF PASS bodkin_dec-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Grade (run grade)
     - A stepping (run a9, at 1.111 ns)
   * - Setup at SS, ``func``
     - +61.1 ps, ``pf_ready`` to ``u_assemble.out_word[167]``
     - +75.8 ps, ``pf_ready`` to ``u_assemble.out_beat[0]``
   * - Setup at SS, ``scan_shift``
     - +592.5 ps
     - +726.8 ps
   * - Hold at SS and FF
     - +29.9 ps and +7.9 ps (a spare scan flop's link into
       ``correction_x[41]``)
     - +24.7 ps and +12.7 ps
   * - Port registers about the mean, clock latency, skew, slew
     - 40.4 ps of 50; mean 251.1 ps; skew 66.4 ps; 34.1 ps at TT
     - 32.4 ps of 55.6; mean 273.5 ps; skew 65.4 ps; 37.6 ps at TT
   * - Power on the workload at TT, of it leakage
     - 116.5 mW, 2.37 mW (111.0 mW on the macros with their stated 3.34 and
       1.34 mW)
     - 105.2 mW, 2.37 mW (100.0 mW on the macros)
   * - Static IR drop
     - 0.78% (5.43 mV) on VDD, 0.65% on VSS
     - 0.70%
   * - Cells
     - 49,832 synthesized, 61,204 placed, 9,048.9 um2
     - 51,540 synthesized, 62,099 placed, 9,117.1 um2
   * - Die, against the locked goal of at most 50,578 um2
     - 50,577.4 um2, the A outline
     - the same
   * - DRC, LVS, routing
     - no marker in the 107 sampled windows; LVS and routing pass
     - the same
   * - Bench, gate-level, mutants, coverage
     - 12 runs on the RTL at 1.000 ns and on both netlists, 109 cycles a
       basis, latency 207 (largest 232); mutants 30 of 30 and 20 of 20;
       lines 99.3%, branches 98.8%
     - the same figures at 1.111 ns
   * - Equivalence and RTL match
     - proved with the synthesized netlist; the RTL match rests on 20,000
       random cycles for 592 of 38,281 compare points; the project's proof
       of the placed netlist against the RTL (``make grade-equiv``) ends
       equivalent (exit 0)
     - 29 of 38,282 compare points on random cycles

Two more DRC draws on the same layout, ``signoff run
signoff/bodkin_dec-1ghz.toml --only drc --seed 2`` and ``--seed 3`` (18
minutes each), pass too, 107 windows each, so at most 321 of the die's 532
windows have been checked on the grade, as on each stepping.

The record added the grade's rows to ``runs/signoff.csv``. The RTL match
leaves more compare points to random cycles than on A (592 against 30, in the
X lane's column bookkeeping and streaming registers among others). The
project's own proof of the grade's placed netlist against the RTL
(``make grade-equiv``, with ``scan_en`` held at 0) ends equivalent, exit 0.
