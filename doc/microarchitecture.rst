BODKIN-DEC microarchitecture
============================

This document splits the block into modules and fixes the signals between
them. The decode function is in the BODKIN-DEC specification and the ports
in the BODKIN-DEC interface document. ``N`` is ``ELIM_ROWS``.

Modules
-------

One module per file, in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``bodkin_dec``
     - top level: reset synchronizers, unit instances, port gating
   * - ``bodkin_ingest``
     - frame parser, erasure merge, round buffer (six register files), round
       and slot counters, pacing, configuration latch, lane start
   * - ``bodkin_lane``
     - one per basis: matrix macros of both configurations, weight macro,
       weight fetch, macro arbitration, column stream to the array
   * - ``bodkin_grow``
     - growth phases of one lane (``Q``, ``T``, frontier, visited)
   * - ``bodkin_peel``
     - peeling sweeps of one lane (``X``, done set, row list, flags)
   * - ``bodkin_elim``
     - the array, its load and step sequencer, ``unpivoted_syndrome_zero``
   * - ``bodkin_assemble``
     - scatter of the solution, correction macros, output queue, ``pf_``
       stream, slot release, decode counters with ``fallback_used``
   * - ``bodkin_regs``
     - core registers, staging registers, macro windows, in-flight counts,
       refusal
   * - ``bodkin_reg_front``
     - ``reg_clk`` front end of the four-phase port
   * - ``bodkin_sync``
     - two-flop synchronizer wrapper
   * - ``bodkin_clock_gate``
     - integrated clock gate wrapper, test enable on ``scan_en``
   * - ``bodkin_ram_64x256``, ``bodkin_ram_256x64``, ``bodkin_ram_256x32``,
       ``bodkin_regfile_64x64``
     - macro wrappers

The project's behavioural models of the four masters are in ``rtl/macros/``.
Every flop has a synchronous reset or none (data that a valid bit qualifies).

Macro wrappers
--------------

The single-port wrappers have ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. A read with ``ce`` high and ``we`` low at edge ``t`` gives ``rdata``
after that edge, held until the next read. The user registers ``rdata`` at the
channel mouth, so read data is used two cycles after its address. The register
file wrapper has a write port (``wen``, ``waddr``, ``wdata``) and a read port
(``ren``, ``raddr``, ``rdata``) on the same clock, with all mask bits set.

Lane start
----------

``bodkin_ingest`` starts both lanes in one cycle, when both show ``idle``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_start``
     - 1
     - one-cycle pulse
   * - ``start_syndrome_x``, ``start_syndrome_z``
     - 64 each
     - the lane's syndrome ``s``
   * - ``start_erasure``
     - 256
     - the erasure map ``e``
   * - ``start_cfg``
     - 1
     - configuration
   * - ``start_table``
     - 3
     - weight table
   * - ``start_cheap_weight``
     - 4
     - ``CTRL.CHEAP_WEIGHT`` at the start
   * - ``start_slot``, ``start_patch``
     - 2, 4
     - carried to assembly

The lane's cycle count starts at 3 in the cycle after ``lane_start``, which
accounts for the round-buffer read that ingest has already made.

Lane result
-----------

A lane holds its result from ``res_valid`` until ``bodkin_elim`` pulses
``release``. It then returns to ``idle``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - result ready, held
   * - ``res_flag``
     - 1
     - lit check outside ``T``, done check with residual, or cap reached
   * - ``res_columns``
     - 9
     - ``popcount(L)``
   * - ``res_cycles``
     - 8
     - the lane's cycle count, at most ``GROW_CAP``
   * - ``res_rows``
     - 7
     - rows listed, up to 64
   * - ``res_row_check``
     - N x 6
     - check of row list entry ``i`` (entries past ``res_rows`` are zero)
   * - ``res_row_residual``
     - N
     - residual bit of row list entry ``i``
   * - ``res_peeled``
     - 256
     - ``X``
   * - ``res_cfg``, ``res_table``, ``res_slot``, ``res_patch``
     - 1, 3, 2, 4
     - as at the start

When the list would pass ``N`` entries, the lane keeps counting in
``res_rows`` and drops the extra entries. The array flags that case as
overflow. At the hand-over the array also flags a decode whose later
``res_cycles`` plus twice the columns of both lanes passes
``GROW_CAP``.

Column stream
-------------

After ``col_start`` (a pulse from ``bodkin_elim``), the lane reads the
column-form word of every leftover qubit, cheap ones first, each group
ascending, one a cycle. Two cycles after each read it presents:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``col_valid``
     - 1
     - a column this cycle
   * - ``col_qubit``
     - 8
     - its qubit
   * - ``col_word``
     - 64
     - ``col(qubit)`` of the round's configuration
   * - ``col_end``
     - 1
     - with the last column, or alone in the cycle after ``col_start`` plus
       two when there is no column

Elimination to assembly
-----------------------

At the end of a pass (or when it is skipped) ``bodkin_elim`` presents one
cycle of ``asm_valid`` with:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``asm_flag``
     - 1
     - the decode is flagged
   * - ``asm_fallback``
     - 1
     - ``fallback_used``
   * - ``asm_peeled_x``, ``asm_peeled_z``
     - 256 each
     - ``X`` of each lane
   * - ``asm_hit``
     - N
     - row ``r`` pivoted and its final residual is 1
   * - ``asm_qubit``
     - N x 9
     - {basis, qubit} of row ``r``'s pivot column
   * - ``asm_slot``, ``asm_patch``
     - 2, 4
     - destination entry

Assembly registers these in the same cycle. It scatters six rows a cycle into
the two corrections, clears both when ``asm_flag`` is set, and writes both
correction macros at {slot, patch} in one cycle.

``bodkin_elim`` also pulses ``pass_done`` with ``pass_cfg`` and ``pass_table``
when the round's matrix reads are over, which ends the round's in-flight
count in ``bodkin_regs``.

Register access to the lanes
----------------------------

``bodkin_regs`` reaches each lane's macros through one request port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``mem_req``
     - 1
     - held until ``mem_ack``
   * - ``mem_write``
     - 1
     - 1 for a write
   * - ``mem_select``
     - 2
     - 0 row form, 1 column form, 2 weights
   * - ``mem_cfg``
     - 1
     - configuration (matrices)
   * - ``mem_addr``
     - 8
     - check, qubit, or {table, word}
   * - ``mem_wdata``
     - 256
     - row form uses all, column form 63:0, weights 31:0
   * - ``mem_ack``
     - 1
     - one-cycle pulse when done
   * - ``mem_rdata``
     - 256
     - read word, valid with ``mem_ack``

The lane grants the request in the first cycle in which neither growth,
peeling, the weight fetch nor the column stream uses the addressed macro, and
acknowledges exactly two cycles after the grant. ``bodkin_regs`` may withdraw a
request before it is granted, when the register port's request falls; an
acknowledge that follows a grant in the cycle of the withdrawal is ignored.

The correction window uses the same kind of port on ``bodkin_assemble``
(``corr_req``, ``corr_basis``, ``corr_addr`` = {slot, patch}, ``corr_ack``,
``corr_rdata``), read-only. Assembly's own writes come first, then the output
reads, then the register port.

In-flight counts and refusal
----------------------------

``bodkin_ingest`` pulses ``inflight_add`` with the latched ``cfg`` and
``table`` when it accepts beat 0, and ``inflight_drop`` when it drops a frame.
``pass_done`` ends the count. ``bodkin_regs`` keeps a count per configuration
and per table and refuses a write whose target count is not zero.

Output and slots
----------------

``bodkin_assemble`` pulses ``slot_release`` with {slot, patch} when the Z
basis's ``pf_last`` transfers, and ``bodkin_ingest`` keeps the 64 slot-busy
bits. ``bodkin_assemble`` counts delivered, fallback and flagged decodes at the
same transfer and presents the counts to ``bodkin_regs``.

Reset and clocks
----------------

``bodkin_dec`` synchronizes ``rst_n`` into ``core_reset`` (active high) and
``reg_rst_n`` into ``front_reset`` with ``bodkin_sync``. ``rd_ready`` and
``pf_valid`` are ANDed with NOT ``core_reset`` at the ports, and ``reg_ack``
with NOT ``front_reset``. Clock gates take ``scan_en`` as their test enable.
