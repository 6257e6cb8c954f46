B stepping
==========

The B stepping is the frozen A layout (run a9, commit 8c85845) with the two
changes of the specification made in metal by ``make b-route``: the stop term
on ``step_enable`` (1 spare gate) and the sticky ``FALLBACK_FLAGGED`` status
bit (8 spare gates, a spare scan flop and a buffer among them). The ECO, its
trial and the choice of routing are in B-stepping ECO trial. This record
covers B's sign-off.

B has its own sign-off configuration, ``signoff/bodkin_dec-b.toml``, with the
same locked limits as A, a ``[frozen]`` table that starts from A's routed DEF,
and goals of no added, removed, moved or resized cell.

First sign-off, run b1
----------------------

Run b1 signed off the first B layout whole, at commit 2e836d9 with the
patched sources and their synthesis (``make b-rtl``, ``make b-synth``), and
failed on three checks::

    FAIL  frozen       7 of 8 items passed
            fail layer/M1: 21 changes: _001218_ (VIA12 new at 120.069 51.111), ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst spare_22_4_NOR2xp33/B 0.7833 ns (at most 0.32)
    FAIL  goals        6 of 7 items passed
            fail cells_removed: 1 (at most 0)
    SIGNOFF FAIL bodkin_dec-b (not signed off): 26 passed; failed: frozen, electrical, goals

Every other check passed, with setup +76.2 ps at SS and hold +12.8 ps at FF,
the bench's twelve runs on the B RTL and on both B netlists, equivalence with
the synthesis of the B RTL, and DRC and LVS.

- Slew. The clear of the new bit comes from the ``STATUS`` write logic near
  (120, 51) um and ends at the hold gate beside the flop at (227, 65) um. The
  spare NOR2xp33 that made it drove the whole 120 um wire. A spare BUFx2
  beside that gate now drives the wire, and the new gates keep 384.8 ps or
  more of setup slack at SS in the flow's timing.
- Removed cell. The change took the reserved bit's tie off its net and left
  it unconnected, so the netlist counted it as removed although it stands in
  the layout. The tie now keeps a net of its own with nothing on it.
- M1. The reconnected nets reach their spare and hook pins through new VIA12
  cuts, whose M1 enclosures lie within the cells' M1 pins, and the frozen
  check counts each such cut as an M1 change. The 22 nets that the two
  changes reconnect are listed under ``except`` in ``signoff/bodkin_dec-b.toml``,
  with that reason, so that the check still holds every other net's M1. The
  layout XOR of ``make b-checks`` shows M1 and every layer below it
  unchanged.

A sign-off of frozen, electrical, slack, structure and goals on the new B
layout (run b2q, commit 43084d3) passed::

    PASS  frozen       9 of 9 items passed
            note: layer/M1: frozen.except allows 22 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

The B layout's own checks
-------------------------

``make b-checks`` on the B layout of commit 43084d3:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spare gates (``scripts/count_spare_gates.py``)
     - change 1 takes 1, change 2 takes 8; every other cell in place and in
       size
   * - Equivalence (``make eco-equiv``)
     - change 1 against the RTL with patch 1, and change 2 against the RTL
       with both patches, proved (exit 0); the netlist after change 1 against
       the A RTL refused
   * - Layout XOR (``scripts/layout_xor.py``)
     - each change against the layout before it, and B against A: 20 base
       layers through M1 identical; M2 to M7 and V1 to V6 changed
   * - Reserved M7 tracks
     - no shape on the 1,429 reserved tracks after either change
   * - ``step_enable`` reserve at SS
     - +473.6 ps over 46 endpoints, through the spare AND2 (A: +514.7 ps)
   * - Scan shift
     - 33 passed through the 16 chains, the spare flop included
   * - Four-state reset simulation of the B netlist
     - 258 checks pass (``make reset-sim-routed``; scan_out left out on a
       stitched netlist)
   * - SLVT share
     - 0.70%, as A

The layout XOR of B against A, excerpt::

    Base layers through M1 (must match)
     18/0     V0 drawing           both           0.000000           0      0  same
     19/0     M1 drawing           both           0.000000           0      0  same
    Layers above M1
     20/0     M2 drawing           both           0.913950         108      0  changed
     21/0     V1 drawing           both           0.039852         123      0  changed
     70/0     M7 drawing           both           0.088192           6      0  changed
    PASS layout XOR through M1: 20 base layers identical

Not checked
-----------

The B stepping reads the A stepping's block identity (``ID``), since neither
change touches it. The ECO's choice of the ``STATUS`` write strobe rests on a
structural rule (the first net that the next states of bits 0 and 1 share),
which the equivalence proof of change 2 confirms for this netlist only.
