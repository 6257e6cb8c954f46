A layout freeze
===============

Run a7 passed the whole sign-off, but a reading of it found four things that
the A stepping had to mend before its layout could be frozen for the
metal-only respin: the B stepping's hook nets were gone from the routed
netlist, hold buffers sat on the worst setup path, the spare cells took 2.54%
of the cells against the specification's 2%, and the flops behind the
elimination rows' clock gates saw up to 335 ps of clock latency at SS. Runs
hold1, a8 and lat1 tried the fixes one at a time, and run a9 is the frozen A
layout that carries them all.

Hook nets
---------

``scripts/check_hook_nets.py`` passed on the synthesized netlist but fails on
run a7's ``6_final.v``::

    hook nets: u_elim.unpivoted_syndrome_zero is not in the netlist
    hook nets: u_regs.status_reserved_bit is not in the netlist
    hook nets: FAIL, 2 of 4 missing

The stock floorplan step removes dead logic, and in A nothing reads
``unpivoted_syndrome_zero`` outside its own register loop, so the register,
its inverter and its update gate went ("Removed 4 unused instances"). The tie
repair of the same step replaced the kept tie of the reserved ``STATUS`` bit.
A pre-floorplan step (``flow/keep_hooks.tcl``) now marks the four hook nets
``dont_touch``, and ``make routed-checks`` runs the hook-net check on the
routed netlist. It passes on runs a8 and a9 (all 4 found).

Hold buffers on the worst setup path
------------------------------------

In run a7 the worst setup path at SS (+60.3 ps) ran from the X lane's peel
rows to the Z lane's ``streaming`` flop and ended in three hold buffers
(96 ps). Its short branch came from ``u_elim.release_z``, on a clock leaf
37 ps earlier at FF than the capture flop's. Repair added the buffers after
the two paths had met, at the endpoint, because hold repair walks back from
the endpoint and stops at the first driver whose setup slack allows a buffer,
and its setup margin was 0. With them the endpoint had +59.4 ps of hold at FF
after routing, so about 45 ps of that delay was not needed.

The repair now runs in three calls (``flow/repair_timing.tcl``, after the
tree and after global routing): setup first, then hold with a setup margin of
100 ps, which moves the hold cells onto the short branches wherever the late
path has less than that, then hold again with no setup margin for the ends
that the second call could not mend. A metal-only respin can resize nothing,
so the A stepping should not give its setup slack to hold cells. On a7's
placement (run hold1) sign-off gave +108.8 ps setup at SS and +10.1 ps hold at
FF, with 4,077 hold buffers against 4,053.

Ten worst setup paths at SS (sign-off, ``func``), with the hold cells on each
path as the routed database's own timer finds them:

.. list-table::
   :header-rows: 1

   * - Run a7 endpoint
     - Slack (ps)
     - Hold cells
     - Run a9 endpoint
     - Slack (ps)
     - Hold cells
   * - ``u_lane_z.streaming/D``
     - +60.3
     - 3 (96 ps)
     - ``u_assemble.out_beat[0]/D``
     - +75.8
     - 0
   * - ``u_assemble.u_output_gate.u_icg/ENA``
     - +72.1
     - 0
     - ``u_assemble.out_valid/D``
     - +77.9
     - 0
   * - ``u_assemble.out_valid/D``
     - +76.7
     - 0
     - ``u_assemble.out_beat[1]/D``
     - +78.3
     - 0
   * - ``u_assemble.out_beat[0]/D``
     - +81.9
     - 0
     - ``u_assemble.out_last/D``
     - +85.8
     - 0
   * - ``u_assemble.out_beat[1]/D``
     - +85.1
     - 0
     - ``u_lane_x.column_pending[126]/D``
     - +86.4
     - 0
   * - ``u_elim.pass_done/D``
     - +88.9
     - 2 (74 ps)
     - ``u_assemble.u_output_gate.u_icg/ENA``
     - +90.6
     - 0
   * - ``u_lane_z.g_bank[1].u_column_ram`` ``addr_in[7]``
     - +89.9
     - 0
     - ``u_lane_z.u_peel.peeled[194]/D``
     - +99.6
     - 0
   * - ``u_assemble.out_last/D``
     - +93.1
     - 0
     - ``u_lane_z.u_peel.peeled[35]/D``
     - +99.9
     - 0
   * - ``u_lane_x.u_peel.row_residual[25]/D``
     - +95.5
     - 0
     - ``u_lane_z.u_peel.row_residual[30]/D``
     - +100.0
     - 0
   * - ``u_lane_z.g_bank[1].u_row_ram`` ``ce_in``
     - +101.3
     - 0
     - ``u_lane_x.g_bank[0].u_column_ram`` ``addr_in[2]``
     - +100.8
     - 0

In run a9 the ``streaming`` flops and ``pass_done`` have +120 to +176 ps. The
worst paths are now the ``pf_ready`` port paths into the output stage, whose
budget (555 ps) counts from the mean clock arrival, and which carry no hold
cell.

Ten worst hold paths at FF (sign-off, ``func``):

.. list-table::
   :header-rows: 1

   * - Run a7 endpoint
     - Slack (ps)
     - Run a9 endpoint
     - Slack (ps)
   * - ``u_elim.g_row[5].u_row.residual/SI``
     - +9.1
     - ``u_ingest.start_erasure_low[18]/SI``
     - +12.7
   * - ``u_lane_z.u_peel.peeled[214]/SI``
     - +10.4
     - ``u_reg_front.wdata_async[3]/D``
     - +12.8
   * - ``u_lane_z.u_peel.peeled[208]/SI``
     - +11.2
     - ``u_elim.g_row[1].u_row.coefficients[1]/SI``
     - +12.9
   * - ``u_lane_x.cheap[169]/SI``
     - +11.9
     - ``u_ingest.loss_hold[204]/SI``
     - +13.0
   * - ``u_elim.asm_peeled_z[66]/SI``
     - +12.2
     - ``u_elim.g_row[31].u_row.qubit[3]/SI``
     - +13.4
   * - ``u_elim.g_row[4].u_row.coefficients[3]/SI``
     - +12.2
     - ``u_elim.asm_peeled_z[8]/SI``
     - +13.7
   * - ``u_elim.g_row[7].u_row.residual/SI``
     - +12.6
     - ``u_elim.asm_peeled_z[7]/SI``
     - +13.7
   * - ``u_ingest.in_data[126]/SI``
     - +12.9
     - ``u_reg_front.wdata_async[2]/D``
     - +13.8
   * - ``u_lane_z.u_peel.peeled[14]/SI``
     - +13.4
     - ``u_assemble.cap_peeled_x[143]/SI``
     - +13.9
   * - ``u_elim.asm_peeled_z[43]/SI``
     - +13.5
     - ``u_elim.asm_peeled_x[145]/SI``
     - +14.1

The flop names leave out the ``$_DFF`` suffixes. Both tables come from
sign-off's own slack lists of runs a7 and a9. The hold cells were counted by
``runs/hold_cells_on_paths.tcl``, which walks the worst setup path to each
endpoint in the routed database at SS alone with sign-off's functional
constraints.

Spare cells
-----------

Run a8 put the spare clusters on a staggered grid with the square grid's
reach, moved grid sites off the macros instead of dropping them, pruned
clusters that others already covered and made up the area with groups of
extra gates at the hook nets (the floorplan guide, Spare cells, derives the
pitch). It placed 114 clusters and 25 groups for 178.6 um2, 1.99% of the
8,958.8 um2 of routed cells, against a7's 175 clusters and 2.39% of its routed
cells (2.54% of its placed cells). Every point of the core stays within
19.6 um of each type. Run a8 passed every sign-off check but the record
(setup +126.4 ps against a7's +60.3 ps, more than the record's 2% of the
period).

Clock latency
-------------

In run a8 the latest flops at SS sat at 363 ps with the late derate, against a
298 ps mean, all behind the clock gates of the elimination rows. The tree
builder had given each gated branch BUFx4 buffers that took about 60 ps a
stage. ``flow/size_gated_clocks.tcl`` now sizes the 207 buffers behind the 132
gates up to BUFx12f before the macros are hung on the tree. On a8's placement
(run lat1, whose DEF run a9 repeats byte for byte):

.. list-table::
   :header-rows: 1

   * - Figure (flow's clock report, SS)
     - a7
     - a8
     - a9
   * - ``clk`` latency at the flops
     - 267 to 335 ps, mean 293
     - 273 to 363 ps, mean 298
     - 271 to 342 ps, mean 299
   * - Skew at the flops
     - 68 ps
     - 90 ps
     - 71 ps
   * - Port registers
     - 37 ps
     - 71 ps
     - 59 ps
   * - Hold buffers
     - 4,053
     - 3,983
     - 3,797

Sign-off's own figures for a9 are a mean latency of 273.5 ps, 65.4 ps of skew
and 32.4 ps of port-register skew, and its clocks check passes. The latency
aim of 300 ps is met by the mean and missed by the latest flops, which the
clock guide explains.

Run a9 and the freeze
---------------------

Run a9 is the A flow at commit 8c85845, which declares the A layout frozen.
``make signoff`` in a fresh clone of that commit rebuilt the layout from the
RTL (synthesis, floorplan, placement, tree, routing, GDS), ran the routed-layout
checks and both reset simulations, and then the sign-off command with
``--record``, in 24 minutes 43 seconds on 8 threads::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... cell_area_um2=9117.1 ... power_mw=105.2 period_ns=1.111
      setup_slack_ns=0.075834 hold_slack_ns=0.012723 ...
    SIGNOFF PASS bodkin_dec: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record

The lock check reads N/A there, because the fresh clone stands where no
locked copy of the limits can be compared; the same configuration's lock
check passes in the project's own checkout. The routed DEF of the clone is
byte for byte the one in the project's checkout. The record's figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - a7
     - a9
   * - Setup at SS, ``func`` / ``scan_shift``
     - +60.3 / +725.6 ps
     - +75.8 / +726.8 ps
   * - Hold at FF
     - +9.1 ps
     - +12.7 ps
   * - Placed cells, cell area
     - 62,918, 9,186.1 um2
     - 62,099, 9,117.1 um2
   * - Power, IR drop
     - 105.2 mW, 0.70%
     - 105.2 mW, 0.70%
   * - Clock latency, skew, port skew, slew
     - 267, 64, 18 ps, 39.6 ps
     - 274, 65, 32 ps, 37.6 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0

The DRC deck samples 107 of the die's 532 windows a draw. Besides the whole
run's draw, draws with ``--seed`` 2 and 3 ran on the frozen layout
(``signoff run signoff/bodkin_dec.toml --only drc --seed N``, about 17
minutes each on 4 threads), and both passed::

    PASS  drc          3 of 3 items passed, 1034 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others

That is three draws of 107 windows. They may overlap, so at most 321 of the
532 windows have been checked, and the whole die has not.

Further figures of run a9
-------------------------

The sign-off report and the project's checks of run a9 also give these
figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Run a9
   * - Constraint checks (sdc, constrained, exceptions, crossings, slack)
     - pass in both modes, with ``reg_clk`` at 100 MHz asynchronous to
       ``clk`` and an uncertainty of 35 ps for setup and 8 ps for hold
   * - Die area
     - 50,577 um2, the locked goal (at most 50,578 um2)
   * - SLVT share (``scripts/check_slvt_share.py``)
     - 435 of 62,099 logic cells, 0.70%
   * - Static IR drop
     - 0.70% (4.9 mV), with 100.0 mW on the macros, their Liberty power plus
       the stated 3.0 or 1.2 mW each
   * - Scan chains (``make scan-check``)
     - 11,876 scan flops, spares included, on 16 chains, and a random
       pattern shifts through every chain (33 passed)
   * - Syndrome check
     - every unflagged correction of the twelve bench runs reproduces its
       syndrome, on the RTL and on both netlists, and in the model's tests
   * - Equivalence and RTL match
     - the routed netlist is proved equal to the synthesized one, and the RTL
       match is proved for all but 29 of 38,282 compare points, which rest on
       20,000 random cycles. Both hold ``scan_en`` at 0 and leave the scan
       outputs out.

Not checked
-----------

The scan shift and reset simulations are zero-delay. The latest flops still
exceed the 300 ps latency aim, and the ``STATUS`` read path that the B
stepping makes live is untimed in A, because the reserved bit is a constant
there (the B stepping's ECO record times it).
