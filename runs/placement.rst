Placement at 1.111 ns
=====================

The full RTL was synthesized at the slow corner and taken through the
floorplan, the scan swap, global placement with the spare clusters and the
chain stitching, and detailed placement, with the clock at its final period.
Each run is ``make flow-placed FLOW_RUN=<run>`` on 8 threads; the CI run is
``make place`` in a fresh clone.

Runs
----

The first run (main) placed the 48-row netlist of 58,533 cells and met the
clock with +228 ps of setup slack at SS, so the long paths of the RTL needed
no change at this stage. Run r32a placed the 32-row netlist after
``ELIM_ROWS`` was chosen: +245 ps, with the outline at 274.27 x 184.41 um and
45.97% starting utilization.

r32a failed the spare coverage, with core points up to 45 um from a spare
cell (``scripts/spare_coverage.py``)::

    spare coverage: INVx1      184 cells, farthest point (2.2, 92.2) at 45.0 um  FAIL
    spare coverage: spare area 225.3 um2, 2.68% of 8420.2 um2 of cells  ok

The causes were row pieces under 14 um dropped by the tap step (the strip west
of the round buffer and every narrow channel had no rows), spare cells moved
out of the array region by the legalizer, and the outer corners of the
correction macros, flush in the die's corners, 34 um from the nearest row.
Runs sc1 to sc6 fixed these one at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Farthest point (um)
   * - r32a
     - before
     - +245.4
     - 45.0
   * - sc1
     - row pieces down to 3 um keep their end taps
     - +204.6
     - 36.9
   * - sc2
     - spare cells fixed on the nearest free site, members of the array
       region where they fall in it
     - +202.7
     - 35.2
   * - sc3
     - grid pitch 26 um, clusters added at the worst point
     - +223.4
     - 35.3
   * - sc5
     - correction macros 5.4 um off the east edge
     - +207.7
     - 19.8
   * - sc6
     - coverage measured on a 0.5 um grid with a margin
     - +227.1
     - 19.6

On sc6 every core point lies within 19.6 um of each spare type, with 175
clusters and 2.55% of the cell area in spares. The floorplan check passes (7
of 7) and the early sign-off of the placed DEF passes its lock, taps, SDC,
constraints and exceptions in both modes. SLVT cells are 3.8% of the placed
cells. The CI run of ``make place`` in a fresh clone of the same commit
placed the same 58,157 cells from the same netlist of 51,540 cells and 18
macros. The log of that CI run was not kept.

Not checked
-----------

Nothing after placement ran on these runs except r32cts (see the record Clock tree trial) and full1 (First whole
sign-off).
Global routing was not run, so the channel fill of the new rows in the
round-buffer channel (23.6% logic, by a measurement whose log was not kept)
is not known to route. The setup figures are the placement stage's
estimates, not sign-off.
