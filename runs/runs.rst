Runs
====

One line for each layout run that decided something. Setup slack is the
placement stage's own estimate at SS 0.63 V 100 C with 5% derates, before
routing; hold is at the fast corner after the clock tree. The records beside
this table say what each run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - main
     - 86293d1 (48 rows)
     - global placement
     - +228
     - 0
     - not run
     - 0.0997 (placer)
     - not run
     - 282.96 x 190.08 um, 46.00%
     - Placement at 1.111 ns
   * - r32a
     - 8b7e203 (32 rows)
     - global placement
     - +245
     - 0
     - not run
     - 0.0978
     - not run
     - 274.27 x 184.41 um, 45.97%
     - Placement at 1.111 ns
   * - r32cts
     - 8b7e203
     - clock tree
     - +192
     - 0
     - 6,077 endpoints, 9,018 buffers
     - not run
     - not run
     - as r32a
     - Clock tree trial
   * - sc6
     - cebdb3e
     - global placement
     - +227
     - 0
     - not run
     - 0.0992
     - not run
     - 274.27 x 184.41 um, 45.97%
     - Placement at 1.111 ns
   * - full1
     - cebdb3e
     - GDS, whole sign-off
     - +120 (sign-off, SS)
     - 0
     - +11.2 ps at FF (sign-off)
     - 213 tracks on 196 edges, none short
     - 6 (one rule, sampled)
     - 274.27 x 184.41 um, 49.5% routed
     - First whole sign-off
   * - full2
     - cebdb3e
     - whole sign-off again, with the record
     - +120 (sign-off, SS)
     - 0
     - +11.2 ps at FF (sign-off)
     - as full1
     - 6 (one rule, sampled)
     - as full1
     - First whole sign-off

The sign-off command's function checks are recorded in Function checks, the
choice of ``ELIM_ROWS`` in ELIM_ROWS choice and the decoder's flag rates in
Model flag and overflow rates.
