ELIM_ROWS choice
================

The first synthesis of the full RTL was repeated at every fourth setting of
``ELIM_ROWS`` from 32 to 52, with the top's parameter changed in a copy only.
The synthesis script is the project's own at the slow corner, on 8 threads, at
commit 86293d1 with the later assertion guard (which adds no cell). You can
repeat it with ``tools/elim_rows_sweep.sh``, which takes about a minute.

Results
-------

Logic leaves out buffers and tie cells. Flops are before the scan swap.

=====  ======  ======  ======  ==========
Rows   Cells   Logic   Flops   Area (um2)
=====  ======  ======  ======  ==========
32     49,182  49,115  11,743  21,042
36     51,013  50,949  12,231  21,328
40     53,101  53,031  12,811  21,664
44     56,541  56,460  13,423  22,094
48     58,551  58,468  14,007  22,454
52     60,685  60,610  14,683  22,843
=====  ======  ======  ======  ==========

Each added row costs about 460 cells, 120 flops and 72 um2 from 32 to 36 rows,
and about 590 cells, 140 flops and 88 um2 a row from 32 to 48 (the table's
differences over 4 and 16 rows): a row of the array with its pivot record, and
the row lists of both lanes.

Decision
--------

32 rows give 49,182 cells, 818 under 50,000, and 36 rows give 51,013, 1,013
over. ``ELIM_ROWS`` is therefore 32. At that setting the cycle budget is 182
cycles and the pacing interval 218 (one basis per 109 cycles), and the model
flags 0.68% of the patch-rounds at the workload's error rates (runs/, model
rates). The test cases were generated again for 32 rows, and all eleven
testbench runs pass: ``FIGURE cycles_per_basis 109``, largest
``FIGURE latency_cycles 232`` (array run).

Not checked
-----------

The sweep synthesizes only; none of the other settings was placed. The counts
move with every RTL change, so the figure at 32 rows is the one that the
flow's later runs report, not this table.
