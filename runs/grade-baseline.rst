1 GHz grade baseline
====================

Before the grade was laid out, the frozen A layout (run a9) was timed at
1.000 ns with the grade's constraints, in both modes at SS and FF. This is the
baseline that the grade's layout was designed from (the specification, The
1 GHz speed grade).

The constraints
---------------

The grade's constraints are the A stepping's with three changes, shown here
as ``diff flow/sdc/bodkin_dec.sdc flow/sdc/bodkin_dec_1ghz.sdc`` prints them
(comments aside)::

    < create_clock -name clk -period 1111 [get_ports clk]
    > create_clock -name clk -period 1000 [get_ports clk]
    < set_input_delay {*}$core_edge -max 444 $core_scan_inputs
    > set_input_delay {*}$core_edge -max 400 $core_scan_inputs
    < set_output_delay {*}$core_edge -max 444 $core_scan_outputs
    > set_output_delay {*}$core_edge -max 400 $core_scan_outputs
    < set crossing_bound 1111
    > set crossing_bound 1000

The scan shift constraints differ only in the crossing bound (1000). The
grade's sign-off settings differ from the steppings' in the two constraint
files and the scan ports of ``clk`` in the functional mode (0.400 ns). The A
build still reads ``flow/sdc/bodkin_dec.sdc``.

Sign-off's timing
-----------------

``signoff run signoff/bodkin_dec-1ghz.toml --only slack,clocks -D
layout=build/flow/main/results/asap7/bodkin_dec/base`` (commit 86c12ad's
configuration) on the frozen A layout::

    FAIL  slack        35 of 36 items passed, 351 s
            fail setup/func/SS: -0.035166 ns (at least 0), pf_ready to u_assemble.out_beat[0]$_DFFE_PP_/D;
                 272 of 26162 endpoints miss, by 1.401 ns in all
    PASS  clocks       16 of 16 items passed, 768 s
    figures: setup_slack_ns=-0.035166 hold_slack_ns=0.012723

Hold is met at SS (+24.7 ps) and FF (+12.7 ps), setup in ``scan_shift`` at
SS (+615.8 ps), and the port registers of ``clk`` lie within 32.4 ps of the
mean arrival (273.5 ps at SS) against the 50 ps window.

Failing endpoints by class
--------------------------

``make grade-baseline`` times the same layout with the flow's timer, one
corner in a session, with sign-off's SS parasitics, and sorts the endpoints by
class (``flow/report_endpoints.tcl``). It reads the parasitics before the
constraints, as sign-off does, and gives sign-off's worst slack, -35.2 ps,
with 274 failing endpoints against sign-off's 272. Read the other way round,
the input delays counted from a reference register picked before the
parasitics were read, and the worst path came out at -52.2 ps. Setup in the
functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
   * - Port paths, ``pf_ready`` into the output stage
     - 44
     - -35.2
   * - Port paths, ``rd_``
     - 0
     - +90.5
   * - Peel step (``u_lane_[xz].u_peel``)
     - 225
     - -13.4
   * - Array, pivot search half (``u_elim.u_pivot``)
     - 0
     - +59.2
   * - Array, row select and XOR half (``u_elim.g_row``)
     - 0
     - +68.6
   * - Rest of the elimination unit
     - 0
     - +4.5
   * - Macro inputs
     - 4
     - -10.7
   * - Lane column bookkeeping (``u_lane_x.column_pending``)
     - 1
     - -25.1
   * - Register-port and reset crossings
     - 0
     - above +100
   * - Through ``u_elim.step_enable``
     - 0
     - above +100

Hold at SS and FF, and setup and hold in ``scan_shift``, have no failing
endpoint. The worst path is ``pf_ready`` through its port buffer and eight
gates, one of them an inverter with 47 loads, into
``u_assemble.out_beat[0]``. That register's clock, timed early, arrives 46 ps
before the late arrival of the reference register that the input delay counts
from (250.2 against 296.0 ps). Of the 40 worst endpoints, 5 start at
``pf_ready`` and 33 at two flops of the Z lane's row buffer
(``u_lane_z.row_mouth[197]`` and ``[100]``) into the peel step.

Port registers
--------------

``make grade-baseline`` also lists the clock arrivals of the port registers
against the mean (``flow/report_port_clocks.tcl``), midway between early and
late as sign-off takes the mean. At SS the capture registers of ``pf_ready``
and ``rd_`` lie from -20.7 to +13.6 ps about the 273.5 ps mean, and 396 of
419 are on the wrong side of it for the grade's rule, so the check fails on
this layout, as it must. 5,048 other flops are later than the 300 ps latency
aim, the latest at 338.9 ps in an elimination row.

What the grade's layout takes from this
---------------------------------------

- The ``pf_ready`` paths need their capture registers at or after the mean,
  not 20 to 65 ps before it.
- The peel, macro-input and column paths miss by 10 to 25 ps, so setup repair
  at 1.000 ns and SLVT on those paths should close them without an RTL change.
- Neither array half, no crossing and no ``step_enable`` path fails.
