B-stepping ECO trial
====================

The B stepping's two changes were made by metal alone on a copy of a routed A
database, with ``eco/stop_term.tcl`` and ``eco/status_bit.tcl`` in order
(``make -f eco/eco_flow.mk eco-trial``), and the result was routed, counted,
timed and compared layer by layer. The trial first ran on copies of run a7
and of a7k, a rerun of a7 with the hook nets kept, and then on the frozen A
layout, run a9 (trial ``eco_b``, 11 minutes on 4 threads). The trial
databases are not deliverables.

Run a7 could not take the changes
---------------------------------

On a copy of run a7 both change scripts stop at their first query::

    ECO: hook net u_elim.unpivoted_syndrome_zero is not in the database, so this change cannot be made by metal alone
    ECO: hook net u_regs.status_reserved_bit is not in the database, so this change cannot be made by metal alone

The stock floorplan step had removed the register as dead logic and replaced
the kept tie (runs/, A layout freeze). Run a7k, the A flow with the hook nets
marked ``dont_touch`` before the floorplan, took both changes, and the A flow
has kept them since.

The changes
-----------

Change 1 moves the driver of ``u_elim.step_enable`` to a new net
``u_elim.step_request`` and drives ``u_elim.step_enable`` from a spare AND2 of
``u_elim.step_request`` and the register's inverted output (``_011762_``, the
input of the hook net's own inverter). The net keeps its name and its five
loads, so every use of ``step_enable`` takes the stop term, and the project's
``step_enable`` report measures through the new gate.

Change 2 builds the sticky bit from a spare scan flop that is already on a
clock leaf and a scan chain. The event is ``slot_release AND release_flag AND
fallback_used``, made from the inverted outputs of the two release registers
and the hook net. The clear is the ``STATUS`` write strobe (``_051737_``, the
one net that the next states of bits 0 and 1 share first, found by
structure) with write data bit 2. An AO22 lets the event win over the clear
and the core reset over both, and a spare inverter drives the reserved net in
place of its tie. The flop's D input, and its output on its scan link, are
the only flop pins that change, so its clock and its chain position stay.

Spare gates taken on run a9 (``scripts/count_spare_gates.py`` finds every
other cell in place and in size):

.. list-table::
   :header-rows: 1

   * - Change
     - Gate
     - Place (um)
     - Drives
   * - 1
     - ``spare_30_5_AND2x2``
     - 182.52, 92.47
     - ``u_elim.step_enable``
   * - 2
     - ``spare_22_11_SDFHx1``
     - 227.10, 65.20
     - the bit, on ``clknet_leaf_137_clk``
   * - 2
     - ``spare_115_2_NOR2xp33``
     - 131.33, 77.36
     - ``u_assemble.flagged_release``
   * - 2
     - ``spare_19_5_AND2x2``
     - 136.73, 64.94
     - ``u_assemble.flagged_fallback_delivered``
   * - 2
     - ``spare_10_4_NOR2xp33``
     - 120.04, 51.16
     - ``u_regs.fallback_flagged_clear``
   * - 2
     - ``spare_22_4_NOR2xp33``
     - 227.34, 64.67
     - ``u_regs.fallback_flagged_hold``
   * - 2
     - ``spare_22_10_AO22x1``
     - 227.10, 65.47
     - ``u_regs.fallback_flagged_next``
   * - 2
     - ``spare_22_1_INVx1``
     - 226.94, 65.75
     - ``u_regs.status_reserved_bit``

That is 1 gate for change 1 and 7 for change 2, against the limit of 30 for
each.

Routing
-------

A plain incremental route (``global_route -start_incremental``, the
reconnections, ``dbWire_destroy`` on the touched nets, ``-end_incremental``,
``detailed_route``) of change 2 on a7k moved the wiring of six nets that the
change does not touch, among them the clock leaf ``clknet_leaf_5__014116_``,
one of whose pin-access vias moved by 0.11 um. The change scripts therefore
route the touched nets in a second session from a DEF in which every other
routed net is a special net, and splice their wiring back
(``scripts/hold_wiring.py``, ``eco/route_held.tcl``). Where violations
remain, the held nets nearest them are released, 0.1 um at a time. Neither
change needed that on a7k or a9: change 1 routed 4 nets and change 2 routed
17, each in one round with no violation and no held net released.
``scripts/check_m7_reserve.py`` passes on both DEFs (no shape on the 1,429
reserved tracks).

Layers through M1
-----------------

A's routed DEF has no wire or patch on M1 in its nets, only ``VIA12`` pin
accesses, and the spare ties are routed on M2 and above. The changes draw no
M1 wire or patch either. They remove and add pin-access vias on the pins that
they reconnect, and each new via's M1 lies within its pin, so reconnecting a
spare input or splitting a hook net changes nothing on M1 or below, and A's
routing needed no change for it. The merged GDS of each change, made by the
flow's own merge, matches the GDS before it on every layer through M1 (V0,
M1, the local interconnect, gate, fin, active, wells and implants), by a
layer-by-layer comparison of the two GDS files; only M2 to M7 and V1 to V6
differ. ``make b-checks`` now makes that comparison with the layout XOR
(``scripts/layout_xor.py``) for each change and for B against A.

Timing
------

Parasitics were extracted anew after each route with the platform's rules,
as the stock flow's final report does, and each corner was loaded alone with
the functional constraints. The A column reads the A database back from its
DEF too, as the changed databases are.

.. list-table:: Timing on run a9 (flow's extraction, ps)
   :header-rows: 1

   * - Figure
     - A
     - After change 1
     - After change 2
   * - Worst setup slack at SS
     - +54.1
     - +54.1
     - +54.1
   * - Worst hold slack at FF
     - +12.5
     - +12.5
     - +12.5
   * - ``step_enable`` reserve at SS, 46 endpoints
     - +514.7
     - +473.6
     - +473.6
   * - Worst setup through a new gate at SS
     - 
     - +473.6
     - +85.2
   * - ``STATUS`` bit 2 read path (``u_regs.rdata_core[2]``) at SS
     - untimed (constant)
     - untimed (constant)
     - +495.0 through the new inverter

The specification's 100 ps reserve on the ``step_enable`` paths holds with the
spare gate and its wiring in (review finding S4). On a7k the ``STATUS`` read
path that change 2 makes live came out at +6.5 ps, because the reserved bit is
a constant in A and no repair worked on that path; on run a9 its worst path
has +495 ps, and the worst path through a new gate is the sticky flop's own
input at +85.2 ps.

What failed or went unchecked
-----------------------------

- Both changes fail on run a7, as described above.
- The equivalence tool first gave no answer (exit 2) for the netlist after
  change 1 against the RTL with the first patch, on a7k, also with the reset
  named and without the synthesis hints. The job took A's synthesis stages as
  hints, which describe other logic than the patched RTL, and the new status
  flop kept its spare name. ``make eco-equiv`` now synthesizes each patched
  copy for its own hints and renames the flop from the net on its D pin, and
  proves both changes (exit 0); runs/, B stepping gives its figures. A
  gate-level run of the bench on the netlists after each change (cell models,
  no delays) had stood in: after change 1 all 12 runs pass with the B RTL's
  latencies, and after change 2 the runs that read ``STATUS`` bit 2 fail
  exactly as the B RTL does under the A bench.
- No full-chip DRC or sign-off ran on the trial databases.
