Clock tree design
=================

The stock tree of run full1 needed 8,337 hold buffers in the tree stage and
1,879 more after global routing, most of them on scan links between
neighbouring flops. Its ``clk`` latency was 315 to 397 ps with 82 ps of skew,
and it gave the macros a branch of their own. The trials below each ran the
flow's clock tree stage alone, on 4 threads, from the placed database of run
full1 (commit 20f2a7e with the tree scripts of commit b2da371 as they stood at
the time). Latency and skew are the tree builder's own report (CTS-0901, slow
corner, no derate). Hold buffers are those that repair added in the tree
stage with the 15 ps margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latency (ps)
     - Skew (ps)
     - Hold buffers
     - Finding
   * - full1
     - stock tree, RVT buffers
     - 315 to 397
     - 82
     - 8,337
     - the reference
   * - cxA, first
     - skew bound 30 ps, no useful skew, macros hung on tree nets directly
     - 316 to 399
     - 84
     - not run
     - eight register-file clock pins on one branch net slowed it by over
       300 ps (flops up to 803 ps)
   * - cxA, second
     - each macro through a BUFx4 of its own, scan chains regrouped by leaf
     - 316 to 399
     - 84
     - 4,463
     - leaf changes on the chains fell from 6,861 to 911; macro leads were
       -28 to +9 ps, since the buffer's delay was twice the 25 ps allowed
   * - cxA, LVT
     - LVT buffers, BUFx8 at the macros, a second try at each macro's tap
     - 243 to 312
     - 69
     - 3,032
     - over 100 ps earlier than with RVT buffers; macros near the die edges
       still 30 to 100 ps late, since only late tree nets lay within 60 um
   * - cxB
     - as cxA, LVT, but RVT buffers
     - 365 to 428
     - 63
     - not run
     - RVT tree rejected
   * - cxC
     - skew bound 15 ps
     - 267 to 337
     - 71
     - 2,578
     - 25 ps later with 2 ps more skew (71 ps against 69); the bound of 30 ps
       was kept
   * - cxB, taps
     - taps at any pin of a tree cell within 80 um, three rounds of
       correction
     - 242 to 312
     - 69
     - 1,887
     - macro leads 48 to 77 ps
   * - cxD
     - run a3's placed database and settings, with clock gates allowed
       to be copied
     - 262 to 326
     - 65
     - 2,386
     - no gate was copied; no change

The logs of cxA and cxB now hold later reruns. The first two cxA rows, the
hold buffers of cxA with LVT buffers and the RVT row of cxB therefore rest on
this record alone.

Run a3 (commit 871b6e1) then took the whole flow from the floorplan to GDS
with the tree of trial cxB, taps: the tree builder reported 262 to 326 ps and
65 ps of skew, the scan links that change leaf fell from 6,940 to 942, and
repair added 2,386 hold buffers in the tree stage and 1,439 after global
routing, 3,825 in all against 10,216 in run full1. Run a5 (commit 81330f0)
is a3 with the side pins on their tracks and the stacked register files one
track further apart, which left the router with no violation: 249 to 319 ps,
70 ps of skew, 860 leaf changes, and 2,199 plus 1,284 hold buffers.

Sign-off of run a5 then failed the clock slew limit at TT (14 flops at up to
64.5 ps, all under one leaf behind the clock gate of elimination row 21,
which drove 43 flops over 124 um), and the slew limit at SS on 20 scan
enable pins, which the flow's timer had taken as a constant net. Two trials
from run a5's placed database, on 3 threads, bounded the slew at the flops:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew bound
     - Latency at SS (mean)
     - Skew at SS
     - Largest slew at TT
     - Hold buffers
     - Flow setup slack
   * - a5
     - none
     - 260 to 332 ps (283)
     - 72 ps
     - 65.8 ps, 18 pins over 60
     - 3,483
     - +45.6 ps
   * - cxE
     - 50 ps
     - 258 to 332 ps (286)
     - 74 ps
     - 35.9 ps
     - 3,858
     - +95.7 ps
   * - cxF
     - 40 ps
     - 280 to 369 ps (306)
     - 89 ps
     - 37.5 ps
     - 3,545
     - +196.2 ps

No routed clock report of run a5 was kept, so the a5 row rests on this record
alone, apart from its hold buffers. The bound of 50 ps was taken, since 40 ps
put the mean latency over 300 ps.
Run a6 (commit 2632a41) adds it, and leaves ``scan_en`` free in the flow, so
that design repair sees the scan enable tree.

Sign-off of run a6 passed the clock slew and the electrical slews, and
failed only on a port without a buffer (``pf_ready``, whose buffer
timing-driven placement had removed) and on the stale pending row of the
fixed DRC rule. Run a7 (commit 6511798) gives every such input a buffer and
keeps the port buffers from repair. Its tree builder reported 249 to 309 ps
and 61 ps of skew, the leaf changes on the chains fell from 6,769 to 1,010,
and repair added 2,520 plus 1,533 hold buffers.

Routed tree of run a7
---------------------

From ``make flow-clock-report``, one corner at a time, with the flow's
parasitics, sign-off's functional constraints and the SDC's 5% derates::

    SS  clk flops, late: 11848 pins, 266.7 to 335.0 ps, mean 293.2, skew 68.3
    SS  clk flops, slew: largest 44.3 ps, 0 pins over 60 ps
    SS  clk port registers, late: 447 pins, 273.7 to 310.9 ps, mean 278.5, skew 37.2
    SS  reg_clk flops, late: 88 pins, 95.6 to 99.5 ps, mean 97.6, skew 3.9
    SS  scan links: 10875 direct, capture latest after launch by 21.4 ps
    TT  clk flops, slew: largest 40.5 ps, 0 pins over 60 ps
    FF  clk flops, late: 11848 pins, 158.5 to 192.1 ps, mean 173.1, skew 33.7
    FF  clk port registers, late: 447 pins, 160.7 to 181.3 ps, mean 166.1, skew 20.6
    scan_en tree: 522 buffers, largest fanout 64
    hold buffers: 4053

The macros' clocks lead the registers that drive them by 24 to 82 ps at SS;
the register files of ingest come out lowest. The latency target of 300 ps
is met by the mean at SS and missed by the latest flops, which sit behind
the clock gates of the elimination rows: the tree is balanced to them.
