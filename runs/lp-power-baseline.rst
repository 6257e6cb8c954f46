Low-power derivative: the A stepping's power baseline
=====================================================

Before the macro clocks of the low-power derivative were gated, the A
stepping's routed layout (run a9) was measured over the derivative's power
window, 62,000 to 90,000 ns of the workload run. ``make lp-baseline`` runs
sign-off's power check with the derivative's limits on the A layout and the A
netlist (sign-off 1.6d, ``--only power``, commit of this record); the
whole-run figures are those of a9's own sign-off. Access duties come from
``make lp-duty``, the twelve bench runs on the A RTL with the gating checker
of the derivative in duty mode.

The window lies inside the traffic
----------------------------------

The bench log of the same power run (``build/lp_baseline/activity/run.log``)
places the traffic from about 58.4 us to 93.2 us::

  [bench] cycle 58928: 32 frames accepted, 62 bases delivered, 1 patch-rounds queued
  [bench] cycle 65904: 64 frames accepted, 126 bases delivered, 1 patch-rounds queued
  [bench] cycle 72880: 96 frames accepted, 190 bases delivered, 1 patch-rounds queued
  [bench] cycle 79856: 128 frames accepted, 254 bases delivered, 1 patch-rounds queued
  [bench] case workload entry 1444: drained at cycle 83505, 288 bases delivered
  [bench] throughput: 31263 cycles from the first beat 4 to the last Z pf_last, 288 bases

At 1.111 ns a cycle, the last frame-tracker beat is at cycle 83,865
(93.17 us) and the first readout beat 31,263 cycles before it, at cycle 52,602
(58.44 us). The window, cycles 55,806 to 81,008, starts 3.6 us after the
first beat and ends 3.2 us before the last, and 32 frames are accepted every
6,976 cycles through it. Sign-off notes ``activity is counted from 62000 to
90000 ns of the run's 93229``.

Power by part
-------------

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Window, 62 to 90 us
     - Whole run, 0 to 93.2 us (a9)
   * - Block (``power_mw``)
     - 106.21
     - 105.20
   * - Macros (``macro_power_mw``)
     - 100.04
     - 100.03
   * - Clock tree
     - 2.84
     - 2.50
   * - Sequential
     - 3.14
     - 2.58
   * - Combinational
     - 0.20
     - 0.09
   * - Leakage, all parts
     - 2.37
     - 2.37
   * - Internal, all parts
     - 62.30
     - 61.59
   * - Switching, all parts
     - 1.94
     - 1.63

The macros' 100.04 mW is 39.60 mW of the specification's stated power (six
fakeram7_64x256 and four fakeram_256x64 at 3.0 mW, two fakeram7_256x32 and
six fakeregfile_64x64 at 1.2 mW), 2.32 mW of leakage (0.129 mW each) and
58.11 mW of internal power at the 24 clock pins, 2.421 mW each, the same in
the window as over the whole run because A clocks them on every cycle. The
macros' data pins switch 0.004 mW. Outside the macros the block draws 6.17 mW
in the window against 5.17 mW over the whole run: the register set-up before
the traffic lowers the average, as the plan expects.

Per instance (window, ``power/instances.tsv``): every single-port macro
2.550 to 2.552 mW, every register file 4.971 to 4.972 mW, before the stated
power.

Access duty of each macro clock pin
-----------------------------------

Workload run, A RTL. The window holds 25,202 cycles and the run 83,914.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Accesses in the window
     - Duty in the window
     - Duty over the run
   * - ``u_lane_x.u_weight_ram``, ``u_lane_z.u_weight_ram``
     - 3,712 each
     - 14.73%
     - 5.52%
   * - ``u_lane_x.g_bank[0].u_row_ram``
     - 2,427
     - 9.63%
     - 3.58%
   * - ``u_lane_z.g_bank[0].u_row_ram``
     - 2,440
     - 9.68%
     - 3.65%
   * - ``u_lane_x.g_bank[0].u_column_ram``
     - 1,099
     - 4.36%
     - 1.76%
   * - ``u_lane_z.g_bank[0].u_column_ram``
     - 1,143
     - 4.54%
     - 1.81%
   * - the four ``g_bank[1]`` matrices
     - 0
     - 0
     - 0
   * - ``u_assemble.u_correction_x``, ``u_correction_z``
     - 230 each
     - 0.91%
     - 0.34%
   * - write clocks of the six register files, read clocks of
       ``u_syndrome_x``, ``u_syndrome_z``, ``u_erasure0``, ``u_erasure1``
     - 116 each
     - 0.46%
     - 0.17%
   * - read clocks of ``u_erasure2``, ``u_erasure3``
     - 0
     - 0
     - 0

No enable is held high across idle cycles, so the patch narrows none. The
weight reads are ``lane_start | fetch_busy``, exactly 32 words a lane start
(116 starts give 3,712 reads), each word feeding the growth step. Row and
column reads follow ``row_read`` and ``column_read``, one a pending item, in
the bank that the configuration selects, so the workload's configuration
leaves bank 1 idle. Each register file is written once a frame and read once a
patch-round; slices 2 and 3 are read only for a job that waits for the lanes,
which the workload never makes.

Against the plan's bound
------------------------

With the measured duty, the gated clock pins would draw 2.421 mW times their
duty:

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pins
     - A, mW
     - Plan's bound, mW
     - At the measured duty, mW
   * - Row- and column-form matrices
     - 8
     - 19.37
     - 9.7
     - 0.68
   * - Weights
     - 2
     - 4.84
     - 4.8
     - 0.71
   * - Round buffer (register files)
     - 12
     - 29.05
     - 0.9
     - 0.11
   * - Corrections
     - 2
     - 4.84
     - 0.3
     - 0.04
   * - Macros with stated power and leakage
     -
     - 100.04
     - 57.6
     - 43.5

The bound holds at every pin with room, and the expected macro power of about
43.5 mW is under the 58 mW goal. The gates' own clock pins, the tree above
them and the rest of the block are not in this estimate; the derivative's
sign-off measures them.

What was not run
----------------

The stalled, burst and other runs were simulated for duty but are not part of
the power figure, which uses the workload alone. Glitch power is left out, as
sign-off notes, because the activity comes from a run without cell delays.
