Ingest job wait
===============

Ingest starts the lanes in the cycle after the last beat of a patch-round
(``frame_done``) when both lanes are idle. Otherwise it raises ``job_wait`` and
starts them later, reading all six slices of the round buffer at the job's
address. The erasure slices 2 and 3 (``u_erasure2``, ``u_erasure3``) are
written at every last beat (``wen = frame_done``) and read only on such a
delayed start (``ren = job_wait & lanes_free``). An immediate start takes
those two slices from the write data instead (``read_bypass``). These runs
settle whether ``job_wait`` can rise at all.

It cannot, for any sequence at the ports, as long as each lane goes idle
within ``221 - S`` cycles of its start. Ingest enforces the pacing itself,
because ``rd_ready`` stays low for a last beat until ``pace_count`` has run
out, so the proof needs no assumption on the readout input. The lanes go idle
within ``GROW_CAP`` cycles of their start (182 at 32 rows), ``N`` cycles
inside that limit. The slices 2 and 3 and their read path are therefore never
read, and a fault there is invisible at the ports.

Lane bound
----------

The specification, section Throughput and pacing, lets a patch-round hold its
lanes for ``223 - S`` cycles. Counted from the cycle after the last beat, that
ends ``220 - S`` cycles after the lane start, which comes three cycles after
the last beat. The next last beat is accepted ``224 - S`` cycles after the
previous one at the earliest, so its ``frame_done`` finds the lanes idle if
they were busy for at most ``221 - S`` cycles after the start.

The lane RTL keeps well inside this, as follows. The proof of the lane covers
the first step, the rest comes from reading the lane and array RTL.

- The lane count is 3 in the cycle after the start and stops at
  ``GROW_CAP - 1``, so the lane holds its result at most ``GROW_CAP - 2``
  cycles after the start. The count that the array's budget check reads is
  then the hold time plus two, or at most 35 for a lane that waits out the
  result floor.
- The array takes both results in the cycle in which the later one is held.
  The previous pass ends at most ``L + 2C + N + 2`` cycles after its own
  start, at most ``222 - S`` cycles, and the starts are at least ``224 - S``
  apart.
- Without a pass, the array releases both lanes a cycle after the hand-over
  and they are idle the cycle after that, at most ``GROW_CAP - 1`` cycles
  after the start.
- With a pass of ``C`` columns, the Z stream follows the X stream and the
  last release comes ``C + 3`` cycles after the hand-over. A lane is then busy
  for ``L + C + 1`` cycles, and the budget check keeps ``L + 2C`` within
  ``GROW_CAP``, so this is at most ``GROW_CAP`` cycles.

The last step rests on each lane streaming exactly ``res_columns`` columns,
which growth and peeling keep by construction. It was not proved.

Proofs
------

The proofs run SymbiYosys with ``abc pdr`` (traces replayed with Z3) on the
RTL as read by the Slang front end. The clock gates, the round buffer's
register files, and the lane's growth, peeling and macros are replaced by
free stand-ins whose outputs may take any value in any cycle. That takes in
every behaviour of the real units. In the ingest model none of the free
outputs reaches ``job_wait`` and all were removed from it. Each job starts
from a reset, and ``reset``, ``ctrl_enable``, ``scan_en`` and all readout,
release and configuration inputs are free in every later cycle.

.. list-table::
   :header-rows: 1

   * - Job and task
     - ELIM_ROWS
     - Assumed
     - Result
     - Time (s)
   * - ``job_wait_ingest proof``
     - 32
     - lanes busy at most ``220 - S`` (214) cycles after a start
     - ``job_wait`` never rises, proved
     - 55
   * - ``job_wait_ingest margin``
     - 32
     - at most ``221 - S`` (215) cycles
     - proved
     - 16
   * - ``job_wait_ingest proof52``
     - 52
     - at most ``220 - S`` (210) cycles
     - proved
     - 97
   * - ``job_wait_lane proof``
     - 32
     - ``lane_start`` only when idle, ``release`` and ``col_start`` only on a
       held result
     - result held within ``GROW_CAP - 2`` (180) cycles of the start, count
       as above, proved
     - 27

The ingest proof also proves the unit's own assertion that no last beat
meets ``job_wait`` or ``read_stage``. Run the four with::

    make job-wait-proof

which printed::

    job_wait_ingest proof: PASS
    job_wait_ingest margin: PASS
    job_wait_ingest proof52: PASS
    job_wait_lane proof: PASS

in 3 min 18 s. Logs and work folders are in ``build/job_wait/formal/``.

Bench check
-----------

The checker in ``tests/job_wait/`` is bound into the ingest unit of the
locked testbench and run on the twelve runs of its list. From the first reset
on it counts every cycle in which ``job_wait`` is not 0, measures the gap
between last beats (at least ``224 - S``) and the longest time a lane stays
busy (at most ``220 - S``), and prints one line a run. Run it with ``make
job-wait-bench``. All twelve passed in 10 s, with ``job_wait`` low throughout:

.. list-table::
   :header-rows: 1

   * - Run
     - Last beats
     - Smallest gap
     - Longest lane busy
   * - workload
     - 144
     - 218
     - 138
   * - burst
     - 48
     - 218
     - 138
   * - stall
     - 153
     - 218
     - 93
   * - array
     - 25
     - 218
     - 181
   * - dense
     - 129
     - 218
     - 160
   * - config
     - 131
     - 218
     - 128
   * - malformed
     - 36
     - 218
     - 140
   * - registers
     - 9
     - 218
     - 39
   * - backpressure, seed 2
     - 144
     - 218
     - 138
   * - reset_core, seed 1
     - 170
     - 218
     - 138
   * - reset_reg, seed 2
     - 144
     - 218
     - 138
   * - reset_both, seed 3
     - 146
     - 218
     - 138

Seen to fail
------------

``make job-wait-proof-fault`` runs the same properties on bad inputs, and
passes only if each fails on its own assertion. It took 3 min 4 s::

    failed assertion bodkin_ingest.\u_job_wait_check.job_wait_low at job_wait_ingest_check.sv:57.7-57.40 step 445
    job_wait_ingest fault: caught, job_wait_low fails
    failed assertion bodkin_lane.\u_job_wait_check.result_in_time at job_wait_lane_check.sv:65.7-65.67 step 180
    job_wait_lane fault: caught, result_in_time fails

The ingest fault lets the lanes stay busy for ``222 - S`` cycles, one more
than ingest allows, and the lane fault asks for the result a cycle sooner
than the cap gives it.

``make job-wait-bench-fault`` applies ``every_job_waits.patch`` to a copy of
the RTL, which makes every start wait one cycle and take the delayed path.
The checker failed all twelve runs (``job-wait-bench-fault: caught
every_job_waits.patch, 12 of 12 runs``). The testbench itself passed all
twelve on that copy, so the delayed path, the slices 2 and 3 included, gives
the right corrections in these runs.

Two more patches in ``tests/job_wait/faults/`` show the blind spot. With the
read enable of ``u_erasure2`` tied low, every run passed and the checker saw
nothing. With the same patch and every start delayed, eleven runs failed on
unknown flags and wrong corrections, and only the registers run passed::

    tools/job_wait_bench.sh --fault tests/job_wait/faults/erasure2_read_off.patch --out build/job_wait/read_off
    tools/job_wait_bench.sh --fault tests/job_wait/faults/erasure2_read_off_every_job_waits.patch --out build/job_wait/read_off_every

Not checked
-----------

No proof was run on the whole block. That ``job_wait`` stays low on the whole
block rests on the ingest proof, the lane proof of the result time, and the
reading above of the hand-over and the column stream, which the bench
confirms in its runs only. The lane proof ran at 32 rows alone. Gate-level
simulation was not run.
