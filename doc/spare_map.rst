Spare-cell map
==============

The A stepping carries 2,043 spare cells for metal-only changes: 114 clusters
of one tie cell and one each of eleven types, placed for coverage, and 27
groups of a tie cell and 24 extra gates at the places where the B stepping's
changes land (see the floorplan guide, Spare cells). Every spare input is tied
low through its cluster's tie net, each spare cell is fixed where it was
placed, and every spare scan flop is clocked from a clock leaf and sits on a
scan chain, so that a change can use it without touching the clock tree or
the chains.

The tables below list every spare of the frozen A layout with its type, place
and tie net, and for the flops the clock net, the buffer that drives it and
the position on its scan chain. Positions count from the chain's scan input,
starting at 0. You regenerate the map from a routed DEF with::

    python3 scripts/spare_map.py --def build/flow/main/results/asap7/bodkin_dec/base/6_final.def \
      --source "run NAME at commit HASH" --out doc/spare_map_a.inc --work build/spare_map

The script fails, and writes nothing, when a spare is off its tie net, when a
spare flop is on no intact chain, or when a spare flop's clock does not reach
a port or passes a clock gate. For the B stepping it takes the database after
each change (``--change NAME=DEF``) and marks the spares that the change took.

A stepping
----------

.. include:: spare_map_a.inc

B stepping
----------

The B stepping's metal-only change (``make b-route``) takes 1 spare gate for
the stop term (``stop-term``), 8 for the fallback flag (``status-bit``), a
spare scan flop and a buffer among them, and 4 for the stepping identity
(``block-id``). The
map below is the A map with the spares that each change took marked in its
last column. The tie net of a taken spare is the one that held it in A.

.. include:: spare_map_b.inc

1 GHz speed grade
-----------------

The grade places its spares by the same script on its own placement, sized
from its own cell area, and carries 2,018 spare cells in 140 clusters and
groups, 114 of them scan flops on its chains. They are 2.03% of the grade's
routed cell area (the specification, The 1 GHz speed grade), so the grade can
take the B stepping's changes by metal as A does. The map is regenerated with
``--def build/flow/grade/results/asap7/bodkin_dec/base/6_final.def --out
doc/spare_map_1ghz.inc``.

.. include:: spare_map_1ghz.inc

Compact derivative
------------------

The compact derivative places its spares by the same script on its own
placement, sized from its own growth from placement to routing, and carries
2,093 spare cells in 143 clusters and groups, 114 of them scan flops on its
chains. They are 2.06% of the derivative's routed cell area (the
specification, The compact derivative), with every point of the core within
19.75 um of each type, so the derivative can take the B stepping's changes by
metal as A does. The map is regenerated with ``--def
build/flow/compact/results/asap7/bodkin_dec/base/6_final.def --out
doc/spare_map_compact.inc``.

.. include:: spare_map_compact.inc

Low-power derivative
--------------------

The low-power derivative places its spares by the same script on its own
placement, in A's outline and with A's growth from placement to routing, and
carries 1,993 spare cells in 139 clusters and groups, 114 of them scan flops
on its chains. They are 2.00% of the derivative's routed cell area (178.6 of
8,921.0 um2, the specification, The low-power derivative), with every point of
the core within 19.82 um of each type, so the derivative can take the B
stepping's changes by metal as A does. The map is regenerated with ``--def
build/flow/lp/results/asap7/bodkin_dec/base/6_final.def --out
doc/spare_map_lp.inc``.

.. include:: spare_map_lp.inc

B stepping of the low-power derivative
--------------------------------------

The level's metal-only changes (``make lp-b-route``, run lpb1) take 1 spare
gate for the stop term, 8 for the fallback flag, a spare scan flop and a
buffer among them, and 5 for the stepping identity, one more than on A,
because the derivative decodes the four low address bits in two parts. The
map below is the low-power derivative's map with the spares that each change
took marked in its last column. The spares left free are 1.99% of the routed
cell area (177.2 of 8,922.5 um2), and every point of the core lies within
39.7 um of a free AND2x2, 30.1 um of a free AO22x1, 30.0 um of a free SDFHx1
and 20.4 um of every other type (``make lp-b-routed-checks``). The spare rule
is the derivative's and is met there, before the changes.

.. include:: spare_map_lp_b.inc

