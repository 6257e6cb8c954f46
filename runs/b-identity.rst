B stepping identity
===================

The third metal-only change of the B stepping makes ``ID`` read 0xB0DC0B01
(the specification, Stepping identity; review row F1). This record covers the
ECO's trials, its checks, the proofs and the layout XOR. The sign-off of the
result and the release run are in Release 1.1.

The change
----------

``eco/03_block_id.patch`` changes the B RTL's ``BLOCK_ID``, the B bench's
``ID`` checks, the model's ``ID`` under its B option and the B cases. On the
patched copy (``make b-rtl``) the bench's twelve runs pass, the ``registers``
run and the register sweeps reading 0xB0DC0B01, and the model's tests give
144 passed. The A sources are unchanged, and the A bench still checks
0xB0DC0A01.

``eco/block_id.tcl`` (``make eco-block-id``, part of ``make b-route``) adds
one term to the next state of ``u_regs.rdata_core[8]``::

    next = next_A OR (access_addr == 0 AND NOT lane_wait AND live AND NOT reset)

with three spare AND2 gates and one spare AO22 (``count_spare_gates.py``:
4 taken, no cell added, removed, moved or resized). It finds its inputs by
query on the database after change 2:

- The read data register and its next-state net by the register's name.
- Three decode nets by the truth table that each computes over the flops that
  it reads, searched among the 1,164 nets in front of the read data
  registers of the bits that are set in A's ``ID``: the register window with
  no lane or correction request (``_019361_``, over ``access_addr[15:5]`` and
  the three request flops), ``access_addr[3:0]`` zero (``_019755_``) and the
  live access (``_019059_``, over ``decode_cycle`` and ``request``). One net
  each computes them.
- ``access_addr[4]`` and the core reset as flop outputs, each tapped at the
  copy in its buffer and inverter tree that has the most setup slack at SS.

``make eco-query-test`` runs the search on the database after change 2: it
finds ``access_addr[3:0]`` zero and address 5 on one net each, and a function
that no net computes alone (``access_addr[0]`` low with ``corr_req`` low)
stops it. A copy of the test that expects that function to be found fails
(exit 2).

Trials
------

Each trial ran change 3 on the database after change 2 of the run-a9 copy,
then extraction and the ECO's timing at SS and FF (functional mode). The
figures to keep were the ``step_enable`` reserve (+473.6 ps) and the
``STATUS`` read path through change 2's inverter (+495.8 ps); the ECO's timing
of the database after change 2 gave a worst setup slack of +54.1 ps at SS,
+74.7 ps at ``rdata_core[2]``, and +376.4 ps through change 2's gates.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - What changed
     - Result at SS
   * - t0
     - first script: gates placed between their inputs' drivers,
       ``access_addr[4]`` taken at its flop's output
     - worst slack +47.1 ps (from +54.1): the flop output's new wire slowed
       ``access_addr[4]`` into ``rdata_core[2]`` by 27 ps
   * - t1
     - ``access_addr[4]`` from a buffered copy (a hold buffer's output)
     - worst +54.1, ``rdata_core[2]`` +74.4; ``STATUS`` read path +495.4: the
       rerouted ``_019755_`` ran 64 nm beside that path's ``net3532`` on M6
       (+0.1 fF)
   * - t2
     - every gate beside the flop
     - ``STATUS`` read path +495.8, ``step_enable`` +473.6; change 2's gates
       +367.7: the live access net ran 27 um to its gate, and its driver's
       load rose to 8.7 fF
   * - t3
     - the read data load enable in place of the live access, found as the
       net that the next states of bits 8 and 0 share nearest
     - stopped: the two bits are mapped differently and share no net within
       two gates, so the rule was dropped
   * - t5
     - taps chosen by setup slack at SS (the ECO extracts the database first),
       the live access's gate beside its driver, the others beside the flop
     - kept: worst +54.1, ``STATUS`` read path +495.9, ``step_enable``
       +473.6, change 2's gates +375.5, ``rdata_core[8]`` +209.2

Trial t4 was t5 without the extraction, so that the taps were ranked on
unloaded wires; it chose the same taps.

Timing of the change (t5, ``make b-checks``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - SS, setup
     - FF, hold
   * - New gates, functional mode (worst path through each)
     - +209.2 ps (AO22 into ``rdata_core[8]``) to +717.0 ps
     - +48.4 ps (AO22) to +124.0 ps
   * - New gates, scan-shift mode
     - +9098.2 ps or more (shift clock)
     - +48.4 ps or more
   * - ``rdata_core[8]``, A database against B
     - +260.6 ps, now +209.2 ps
     - +40.9 ps, now +48.4 ps
   * - Other read data bits
     - +195.5 ps or more (up to 17.4 ps less than before, bit 4)
     - unchanged within 0.4 ps
   * - ``STATUS`` read path (change 2's inverter)
     - +495.9 ps (before: +495.8)
     - +183.4 ps
   * - ``step_enable`` reserve
     - +473.6 ps over 46 endpoints (before: +473.6)
     -
   * - Design, ECO timing
     - +54.1 ps (unchanged)
     - +12.5 ps (unchanged)

Proofs
------

``make eco-equiv`` proved change 1 against the RTL with patch 1, changes 1
and 2 against the RTL with both patches, and all three against the RTL with
all three (exit 0 each), and refused change 1 against the A RTL (exit 2).

Change 3 against the RTL of changes 1 and 2 is refused with no answer
(exit 2), and the checker writes no waves. Its report names why: with the
synthesis stages as hints, one compare point is left undecided,
``_32566_[8]@1``, which is bit 8 of ``u_regs.rdata_core`` in the reference,
the register that the change alters; and "runs made paired registers differ,
but no port showed it". A read of ``ID`` reaches ``reg_rdata`` only after the
request crosses from ``reg_clk`` to ``clk`` and the data crosses back, and the
checker's search finds no such run within its budget. Three further jobs
were tried on the same netlist:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Job
     - Verdict
   * - as ``make eco-equiv``, with the resets named (``rst_n``,
       ``reg_rst_n`` low for 2 ticks), 1,200 s
     - no answer (exit 2): budget exhausted; "the designs differ if the
       clocks do not tick in step at first"
   * - registers paired by name
     - no answer (exit 2): the 114 spare flops have no partner
   * - resets named with ``settle_on: two_clocks`` and 1 reset tick, 1,200 s
     - no answer (exit 2): the wall budget ran out

So ``make eco-equiv`` counts exit 1 and exit 2 as refused for this case, as
for the other bad case.

Layout XOR and other checks
---------------------------

``make b-checks`` on the result: the layout XOR of change 3 against change 2
and of B against A keeps the 20 base layers through M1 identical (M2 to M7
and V1 to V6 changed); the reserved M7 tracks hold no shape; the
``step_enable`` reserve passes on every state; the scan shift passes through
the 16 chains (33 passed). Change 3 reconnects 13 nets, 11 of them not
reconnected before, which are added under ``[frozen] except`` in the B
sign-off configuration: the two decode nets, the live access, the old next
state of ``rdata_core[8]``, the hold-buffer copy of ``access_addr[4]``, two
tie nets and the four new nets. The reset copy that it taps (``net7800``,
which change 2 also taps) and the third tie net were listed already.

The XOR of change 3 against change 2, excerpt::

    Base layers through M1 (must match)
     18/0     V0 drawing           both           0.000000           0      0  same
     19/0     M1 drawing           both           0.000000           0      0  same
    Layers above M1
     20/0     M2 drawing           both           1.016028          82      0  changed
     21/0     V1 drawing           both           0.014256          44      0  changed
     70/0     M7 drawing           both           0.059200           7      0  changed
    12 layers above M1 changed, 10.804130 um2 of XOR in all:
    PASS layout XOR through M1: 20 base layers identical

and of B against A: 20 base layers identical, 12 layers above M1 changed,
20.29 um2 of XOR in all.

Sign-off
--------

Run b3 (commit 24e6a02) ran ``make signoff-b`` with
``SIGNOFF_ARGS="-j 8 --record"``: the patched sources with all three patches,
their synthesis, ``make b-route`` (the same four spare gates and 13 nets as
trial t5), ``make eco-equiv``, ``make b-checks``, the SLVT share (0.70%), B's
views and their read-back (42 passed), the reset simulation of B's routed
netlist (258 checks), and the whole sign-off, which wrote B's figures to
``runs/signoff.csv`` (setup slack 0.076185 ns, hold 0.012732 ns, wire length
733,057 um, 49,240 cells in the synthesis of the B RTL, which was 49,950 with
two patches; power unchanged at 105.187 mW). It failed one check::

    FAIL  frozen       8 of 9 items passed, 273 s
            fail listed: 2 frozen.except names that match no change: _019059_, net8532
            note: layer/M1: frozen.except allows 31 changes
    PASS  slack        36 of 36 items passed, 298 s
    PASS  bench        16 of 16 items passed, 706 s
    PASS  gatesim      24 of 24 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 1760 s
    PASS  drc          3 of 3 items passed, 1763 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bodkin_dec-b (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The live access net and the copy of ``access_addr[4]`` reach their new spare
pins through VIA12 cuts that stand where the spares' tie nets had theirs, so
their M1 and cut shapes are unchanged and the check found no change to allow.
The mutants drawn on the B RTL were all caught, 30 of 30 and 20 of 20. With
the two names taken off the list (and the reason saying which nets it holds),
the frozen check alone passed on the same layout (run b3f)::

    PASS  frozen       9 of 9 items passed, 162 s
            note: layer/M1: frozen.except allows 31 changes

DRC draws
---------

The DRC deck checks 107 of the die's 532 windows a draw. Besides the draw of
run b3, two more draws ran on B's final layout, the layout of run b3, each
alone (``signoff run signoff/bodkin_dec-b.toml --only drc --seed N``)::

    seed 2:  PASS  drc          3 of 3 items passed, 1481 s
    seed 3:  PASS  drc          3 of 3 items passed, 1533 s

Each noted about 123,000 to 125,000 markers in the 12 rules that stock blocks
break too, which are not judged. With the draw of run b3, at most 321 of the
532 windows have been checked on B; the draws may overlap, and the report
does not list which windows it took.
