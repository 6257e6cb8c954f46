Runs
====

One line for each layout run that decided something. Setup slack is the
placement stage's own estimate at SS 0.63 V 100 C with 5% derates, before
routing, unless the row names the routed flow or sign-off. The hold column
gives sign-off's worst hold slack where sign-off ran and the hold buffers that
repair added where they were counted. For r32cts it also gives the endpoints
that failed hold after the tree. The records beside this table say what each
run decided.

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
     - 204 tracks on 194 edges, none short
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
   * - cxA to cxD
     - 20f2a7e to b2da371
     - clock tree stage alone
     - not run
     - not run
     - 1,887 to 4,463 buffers in the tree stage
     - not run
     - not run
     - as full1
     - Clock tree design
   * - a3
     - 871b6e1
     - GDS; sign-off stopped for a3's successor
     - +78.8 (flow, SS, report not kept)
     - 0
     - 3,825 buffers
     - 162 tracks on 155 edges, none short
     - 212 router violations (pins off track, macro spacing)
     - 274.27 x 184.41 um
     - Clock tree design
   * - a5
     - 81330f0
     - GDS, whole sign-off
     - +55.9 (sign-off, SS)
     - 0
     - +11.3 ps at FF (sign-off), 3,483 buffers
     - 130 tracks on 127 edges, none short
     - 0
     - as a3, 48.4% routed
     - A-stepping sign-off
   * - a6
     - 2632a41
     - GDS, whole sign-off
     - +130.7 (sign-off, SS)
     - 0
     - +10.3 ps at FF (sign-off), 3,287 buffers
     - 91 tracks on 86 edges, none short
     - 0
     - as a3, 48.5% routed
     - A-stepping sign-off
   * - cxE, cxF
     - 2632a41 (trial settings)
     - GDS
     - +95.7, +196.2 (flow, SS)
     - 0
     - 3,858 and 3,545 buffers
     - not recorded
     - not run
     - as a3
     - Clock tree design
   * - a7
     - 6511798
     - GDS, whole sign-off, SIGNOFF PASS
     - +60.3 (sign-off, SS)
     - 0
     - +9.1 ps at FF (sign-off), 4,053 buffers
     - 107 tracks on 103 edges, none short
     - 0 (sampled windows), 0 router violations
     - as a3, 48.7% routed
     - A-stepping sign-off
   * - hold1
     - c2a8549
     - GDS, sign-off slack and electrical
     - +108.8 (sign-off, SS)
     - 0
     - +10.1 ps at FF (sign-off), 4,077 buffers
     - 125 tracks on 114 edges, none short
     - not run
     - as a7
     - A layout freeze
   * - a8
     - 38e0096
     - GDS, whole sign-off, all but the record passed
     - +126.4 (sign-off, SS)
     - 0
     - +10.2 ps at FF (sign-off), 3,983 buffers
     - not recorded
     - 0 (sampled windows), 0 router violations
     - 9,137.4 um2 of cells
     - A layout freeze
   * - lat1
     - 1bdc6ce
     - GDS, sign-off slack, electrical and clocks
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - 96 tracks on 88 edges, none short
     - not run
     - as a9
     - A layout freeze
   * - a9
     - 8c85845 (A layout frozen)
     - GDS, whole sign-off from a fresh clone, SIGNOFF PASS
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - 96 tracks on 88 edges, none short
     - 0 (sampled windows), 0 router violations
     - 9,117.1 um2 of cells, 48.5% routed
     - A layout freeze
   * - b1
     - 2e836d9 (B stepping)
     - metal-only ECO of a9 to GDS, whole sign-off, FAIL (frozen, electrical, goals)
     - +76.2 (sign-off, SS)
     - 0
     - +12.8 ps at FF (sign-off)
     - none (ECO route of 4 and 17 nets)
     - 0 (sampled windows), 0 router violations
     - as a9
     - B stepping
   * - b2q
     - 43084d3 (B stepping)
     - metal-only ECO of a9 to GDS, sign-off of frozen, electrical, slack, structure, goals
     - +76.2 (sign-off, SS)
     - 0
     - +12.8 ps at FF (sign-off)
     - none (ECO route of 4 and 18 nets)
     - not run
     - as a9
     - B stepping
   * - release A
     - 43084d3 (release 1.0)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - 96 tracks on 88 edges, none short
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.0
   * - release B
     - 43084d3 (release 1.0)
     - metal-only ECO of the rebuilt A to GDS, whole sign-off at --release, SIGNOFF PASS
     - +76.2 (sign-off, SS)
     - 0
     - +12.8 ps at FF (sign-off)
     - none (ECO route of 4 and 18 nets)
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.0
   * - b3
     - 24e6a02 (B stepping with its identity)
     - metal-only ECO of a9 (three changes) to GDS, whole sign-off with --record; FAIL on frozen alone
     - +76.2 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off)
     - none (ECO route of 4, 18 and 13 nets)
     - 0 (sampled windows), 0 router violations
     - as a9
     - B stepping identity
   * - b3f
     - 24e6a02 and the mended except list
     - frozen check alone on the layout of b3: PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - as a9
     - B stepping identity
   * - release A 1.1
     - b938657 (release 1.1)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to a9
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - as a9
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.1
   * - release B 1.1
     - b938657 (release 1.1)
     - three metal-only changes of the rebuilt A to GDS, whole sign-off at --release, SIGNOFF PASS; DEF identical to b3
     - +76.2 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off)
     - none (ECO route of 4, 18 and 13 nets)
     - 0 (sampled windows, three draws on b3), 0 router violations
     - as a9
     - Release 1.1
   * - grade-baseline
     - 86c12ad (grade constraints on a9)
     - a9's routed layout timed at 1.000 ns, sign-off slack and clocks
     - -35.2 (sign-off, SS)
     - -1,401 (272 endpoints)
     - +12.7 ps at FF (sign-off)
     - as a9
     - not run
     - as a9
     - 1 GHz grade baseline
   * - g1
     - 6b119ee, A tree step (POST_CTS_TCL=flow/post_cts.tcl)
     - GDS; sign-off slack, electrical, clocks
     - +37.7 (sign-off, SS); +36.4 (flow)
     - 0
     - +7.3 ps at FF (sign-off), 2,557 buffers
     - 105 edges by 109 tracks, none short
     - 0 router violations
     - A outline, 45.84% at the start
     - 1 GHz grade closure
   * - g2
     - 6b119ee with g2_ports_only.patch
     - GDS
     - +41.7 (flow)
     - 0
     - +9.3 ps at FF (flow), 2,420 buffers
     - 116 edges by 123 tracks, none short
     - 0 router violations
     - as g1
     - 1 GHz grade closure
   * - g3
     - 6b119ee with g3_gate_taps.patch
     - GDS
     - +29.5 (flow)
     - 0
     - +9.8 ps at FF (flow), 4,093 buffers
     - 96 edges by 101 tracks, none short
     - 0 router violations
     - as g1
     - 1 GHz grade closure
   * - g4
     - 6b119ee
     - GDS
     - +58.8 (flow)
     - 0
     - +9.5 ps at FF (flow), 2,523 buffers
     - 112 edges by 120 tracks, none short
     - 0 router violations
     - as g1
     - 1 GHz grade closure
   * - g5
     - 6b119ee with g5_gate_bypass.patch
     - GDS
     - +21.8 (flow)
     - 0
     - +11.5 ps at FF (flow), 2,443 buffers
     - 117 edges by 123 tracks, none short
     - 0 router violations
     - as g1
     - 1 GHz grade closure
   * - g6
     - 6b119ee with g7_late_flop_moves.patch, less its 10 ps condition
     - clock tree, stopped (tree at 437.8 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as g1
     - 1 GHz grade closure
   * - g7
     - 6b119ee with g7_late_flop_moves.patch
     - GDS
     - +76.6 (flow)
     - 0
     - +9.2 ps at FF (flow), 2,387 buffers
     - 112 edges by 117 tracks, none short
     - 0 router violations
     - as g1
     - 1 GHz grade closure
   * - g8
     - 86c12ad (output region)
     - GDS
     - +24.2 (flow)
     - 0
     - +7.7 ps at FF (flow), 1,621 buffers
     - 177 edges by 186 tracks, none short
     - 0 router violations
     - A outline, placed again
     - 1 GHz grade closure
   * - grade
     - 6b119ee (DEF identical to g4)
     - GDS, routed checks, views, whole sign-off with the record, SIGNOFF PASS
     - +61.1 (sign-off, SS); +58.8 (flow)
     - 0
     - +7.9 ps at FF (sign-off), 2,523 buffers
     - 112 edges by 120 tracks, none short
     - 0 (sampled windows), 0 router violations
     - 9,048.9 um2 of cells, 48.4% routed
     - 1 GHz grade closure
   * - release A 1.2
     - ff59cd5 (release 1.2)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to a9
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - as a9
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.2
   * - release B 1.2
     - ff59cd5 (release 1.2)
     - three metal-only changes of the rebuilt A to GDS, whole sign-off at --release, SIGNOFF PASS; DEF identical to b3
     - +76.2 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off)
     - none (ECO route)
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.2
   * - release grade 1.2
     - ff59cd5 (release 1.2)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to grade
     - +61.1 (sign-off, SS)
     - 0
     - +7.9 ps at FF (sign-off), 2,523 buffers
     - as grade
     - 0 (sampled windows, three draws on grade), 0 router violations
     - as grade
     - Release 1.2
   * - c0
     - 8f4dc82 (A's floorplan script)
     - floorplan: the band sum stops, 18.55 um short
     - not run
     - not run
     - not run
     - not run
     - not run
     - 249.75 x 167.94 um, 55.65%
     - Compact derivative floorplans
   * - c1
     - 8f4dc82 (plan's first floorplan)
     - global route
     - -121.1 (flow, after global route)
     - -16,908.5
     - 3,825 buffers through global route
     - 2,498 edges by 2,704 tracks, none short
     - not run
     - 249.75 x 167.94 um, 55.65%
     - Compact derivative floorplans
   * - c3
     - 8f4dc82 (round buffer between the rows)
     - GDS, sign-off's slack and electrical checks
     - +125.1 (sign-off, SS); +111.6 (flow)
     - 0
     - +11.5 ps (sign-off), 6,330 buffers
     - 152 edges by 155 tracks, none short
     - 0 router violations
     - 9,205.4 um2 of cells routed, spares 1.94%
     - Compact derivative floorplans
   * - c4
     - 3dafec2 (spares for the derivative's growth)
     - GDS, routed checks, views, whole sign-off, SIGNOFF FAIL on clocks
     - +141.3 (sign-off, SS); +121.5 (flow)
     - 0
     - +11.1 ps (sign-off), 4,219 buffers
     - 123 edges by 127 tracks, none short
     - 0 (sampled windows), 0 router violations
     - 9,010.4 um2 of cells routed, spares 2.05%
     - Compact derivative floorplans
   * - c5
     - 42e4022 (scan chain ends near the mean)
     - GDS from c4's placement, routed checks, whole sign-off, SIGNOFF PASS
     - +121.5 (sign-off, SS); +108.9 (flow)
     - 0
     - +11.0 ps at FF (sign-off), 4,414 buffers
     - as c4
     - 0 (sampled windows), 0 router violations
     - 9,017.4 um2 of cells routed, spares 2.05%
     - Compact derivative floorplans
   * - c6
     - c28aa51 (late clock gates sized up)
     - GDS from c4's placement, routed checks, whole sign-off with the record, SIGNOFF PASS; c7 rebuilt it byte for byte
     - +120.4 (sign-off, SS); +106.1 (flow)
     - 0
     - +11.0 ps at FF (sign-off), 3,490 buffers
     - as c4
     - 0 (sampled windows, three draws), 0 router violations
     - 9,137.4 um2 of cells, 58.7% routed, spares 2.06%
     - Compact derivative floorplans
   * - release A 1.3
     - 31c41c1 (release 1.3)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to a9
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - as a9
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.3
   * - release B 1.3
     - 31c41c1 (release 1.3)
     - metal-only changes of the rebuilt A, whole sign-off at --release, SIGNOFF PASS; DEF identical to b3
     - +76.2 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off)
     - none (ECO route)
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.3
   * - release grade 1.3
     - 31c41c1 (release 1.3)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to grade
     - +61.1 (sign-off, SS)
     - 0
     - +7.9 ps at FF (sign-off), 2,523 buffers
     - as grade
     - 0 (sampled windows), 0 router violations
     - as grade
     - Release 1.3
   * - release compact 1.3
     - 31c41c1 (release 1.3)
     - GDS from a fresh clone, routed checks, views, whole sign-off at --release, SIGNOFF PASS; DEF identical to c6
     - +120.4 (sign-off, SS)
     - 0
     - +11.0 ps at FF (sign-off), 3,490 buffers
     - as c4
     - 0 (sampled windows, three draws on c6), 0 router violations
     - as c6
     - Release 1.3
   * - lp1
     - before 9aeeca3; its placement is that of 4009418 byte for byte
     - placement, then global route
     - +86.8
     - 0
     - 3,678 cells added at the tree stage
     - 172 (global route)
     - not run
     - A's outline, 48.5%
     - Low-power derivative layout runs
   * - lp2
     - before 9aeeca3, from lp1's placement, gates on the tree at 0.5 ps/um
     - routed
     - +84.1 (flow, SS)
     - 0
     - 6,045 buffers
     - 155
     - not run
     - as lp1
     - Low-power derivative layout runs
   * - lp3
     - before 9aeeca3, from lp1's placement, gates at any pin of a tree net
     - routed
     - +119.3 (flow, SS)
     - 0
     - 4,591 buffers
     - 141
     - not run
     - as lp1
     - Low-power derivative layout runs
   * - lp4
     - before 9aeeca3, as lp3 aimed at FF
     - clock tree, stopped
     - not run
     - not run
     - 11,398 cells added at the tree stage
     - not run
     - not run
     - as lp1
     - Low-power derivative layout runs
   * - lp5
     - 4009418, from lp1's placement
     - routed
     - +77.0 (flow, SS)
     - 0
     - 3,467 buffers
     - 145
     - not run
     - as lp1
     - Low-power derivative layout runs
   * - lp
     - 4009418, from the sources; DEF identical to lp5
     - GDS, routed checks, views, whole sign-off with --record, SIGNOFF PASS
     - +119.1 (sign-off, SS)
     - 0
     - +11.3 ps at FF (sign-off), 3,467 buffers
     - 145
     - 0 (sampled windows), 0 router violations
     - as lp1
     - Low-power derivative layout runs
   * - release A 1.4
     - f29940b (release 1.4)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to a9
     - +75.8 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off), 3,797 buffers
     - as a9
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.4
   * - release B 1.4
     - f29940b (release 1.4)
     - metal-only changes of the rebuilt A, whole sign-off at --release, SIGNOFF PASS; DEF identical to b3
     - +76.2 (sign-off, SS)
     - 0
     - +12.7 ps at FF (sign-off)
     - none (ECO route)
     - 0 (sampled windows), 0 router violations
     - as a9
     - Release 1.4
   * - release grade 1.4
     - f29940b (release 1.4)
     - GDS from a fresh clone, whole sign-off at --release, SIGNOFF PASS; DEF identical to grade
     - +61.1 (sign-off, SS)
     - 0
     - +7.9 ps at FF (sign-off), 2,523 buffers
     - as grade
     - 0 (sampled windows), 0 router violations
     - as grade
     - Release 1.4
   * - release compact 1.4
     - f29940b (release 1.4)
     - GDS from a fresh clone, routed checks, views, whole sign-off at --release, SIGNOFF PASS; DEF identical to c6
     - +120.4 (sign-off, SS)
     - 0
     - +11.0 ps at FF (sign-off), 3,490 buffers
     - as c4
     - 0 (sampled windows, three draws on c6), 0 router violations
     - as c6
     - Release 1.4
   * - release lp 1.4
     - f29940b (release 1.4)
     - patched sources to GDS from a fresh clone, gating check, routed checks, views, whole sign-off at --release, SIGNOFF PASS; DEF identical to lp
     - +119.1 (sign-off, SS)
     - 0
     - +11.3 ps at FF (sign-off), 3,467 buffers
     - as lp
     - 0 (sampled windows, three draws on lp), 0 router violations
     - as lp1
     - Release 1.4
   * - lpb1
     - 200a016, B's changes on run lp's routed database
     - metal-only changes (1, 8 and 5 spare gates), checks, views, whole sign-off, SIGNOFF FAIL on the record alone before the level's row existed
     - +69.9 (sign-off, SS)
     - 0
     - +11.3 ps at FF (sign-off), 3,467 buffers as lp
     - none (ECO route)
     - 0 (sampled windows), 0 router violations
     - as lp1
     - B stepping of the low-power derivative
   * - release lpb1 1.5
     - 19bb2e7 (release 1.5)
     - B's changes on the rebuilt derivative, checks, views, whole sign-off at --release, SIGNOFF PASS; DEF identical to lpb1
     - +69.9 (sign-off, SS)
     - 0
     - +11.3 ps at FF (sign-off), 3,467 buffers as lp
     - none (ECO route)
     - 0 (sampled windows, three draws on lpb1), 0 router violations
     - as lp1
     - Release 1.5
   * - release A, B, lp, c6, grade 1.5
     - 19bb2e7 (release 1.5)
     - each level rebuilt from a fresh clone to its released DEF digest, whole sign-off at --release, SIGNOFF PASS (compact and grade run again after a full disk)
     - as their release 1.4 rows
     - 0
     - as their release 1.4 rows
     - as released
     - 0 (sampled windows), 0 router violations
     - as released
     - Release 1.5
   * - lp_digest_probe
     - 200a016, from lp's placement with hold margin 16 ps
     - routed; ``make signoff-lp-b`` stopped at the digest check
     - not read
     - not read
     - 188,401 components (lp 187,549)
     - not read
     - not run
     - as lp1
     - B stepping of the low-power derivative
   * - release 1.6, all six levels
     - 4e924bd (release 1.6)
     - one ``make -k -j2 signoff`` from a fresh clone, each level rebuilt to its released DEF digest, whole sign-off at --release, SIGNOFF PASS at all six levels in 3 h 7 min; build folder 39.8 GB, memory 26.7 GB at peak
     - as their release 1.4 and 1.5 rows
     - 0
     - as their release 1.4 and 1.5 rows
     - as released
     - 0 (sampled windows), 0 router violations
     - as released
     - Release 1.6
   * - a10
     - 5d1af41 (A's spares sized for a growth of 1.08)
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - +107.3 (sign-off, SS)
     - 0
     - +10.6 ps at FF (sign-off), 4,266 buffers
     - not read
     - 0 (sampled windows), 0 router violations
     - 9,165.5 um2 of cells, 48.6% routed, spares 2.02%
     - A stepping spare share
   * - b4
     - 5d1af41, with the frozen check's list of run b4
     - metal-only ECO of a10 (three changes) to GDS, whole sign-off with --record, SIGNOFF PASS
     - +107.5 (sign-off, SS)
     - 0
     - +10.6 ps at FF (sign-off)
     - none (ECO route of 4, 18 and 13 nets)
     - 0 (sampled windows), 0 router violations
     - as a10
     - A stepping spare share
   * - grade, c6, lp rebuilt
     - fafb38d
     - each routed again to its released DEF digest, mended checks passing
     - as released
     - 0
     - as released
     - as released
     - not run
     - as released
     - A stepping spare share
   * - release 1.7, all six levels
     - 428680a (release 1.7)
     - one ``make -k -j2 signoff`` from a fresh clone, each level rebuilt to its released DEF digest (A a10, B b4), whole sign-off at --release, SIGNOFF PASS at all six levels in 2 h 6 min; build folder 39.8 GB, 25.5 GB resident at peak
     - as their a10, b4 and release 1.6 rows
     - 0
     - as their a10, b4 and release 1.6 rows
     - as released
     - 0 (sampled windows), 0 router violations
     - as released
     - Release 1.7
   * - a11t
     - bb53532 in the working tree, on run a10's placement
     - clock tree to GDS with the late gates sized up, flow reports
     - +73.5 (routed flow, SS)
     - 0
     - +12.2 ps at FF (routed flow), 4,451 buffers
     - none short
     - not run
     - spares 2.02%; the DEF is run a11's byte for byte
     - A stepping clock latency
   * - a11
     - bb53532 (A's late clock gates sized up)
     - GDS, whole sign-off with --record, SIGNOFF PASS; latest clk flops 319.6 ps at SS
     - +94.9 (sign-off, SS)
     - 0
     - +13.4 ps at FF (sign-off), 4,451 buffers
     - none short (128 tracks on 121 edges over derated capacity)
     - 0 (sampled windows), 0 router violations
     - 9,191.1 um2 of cells, spares 2.02%
     - A stepping clock latency
   * - a11t6
     - bb53532, 6 threads
     - GDS, to compare with a11
     - as a11
     - 0
     - as a11
     - as a11
     - not run
     - the DEF is run a11's byte for byte
     - A stepping clock latency
   * - b5
     - bb53532, with the frozen check's list of run b5
     - metal-only ECO of a11 (three changes) to GDS, whole sign-off with --record, SIGNOFF PASS
     - +95.0 (sign-off, SS)
     - 0
     - +13.4 ps at FF (sign-off)
     - none (ECO route of 4, 18 and 13 nets)
     - 0 (sampled windows), 0 router violations
     - as a11
     - A stepping clock latency
   * - release 1.8, all six levels
     - 1fa3a5d (release 1.8)
     - one ``make -k -j2 signoff`` from a fresh clone, each level rebuilt to its released DEF digest (A a11, B b5), whole sign-off at --release, SIGNOFF PASS at all six levels in 2 h 26 min; build folder 39.9 GB, 23.7 GB resident at peak
     - as their a11, b5 and release 1.7 rows
     - 0
     - as their a11, b5 and release 1.7 rows
     - as released
     - 0 (sampled windows), 0 router violations
     - as released
     - Release 1.8

In the overflow column, "none short" means that every grid edge over the
router's derated capacity still had free tracks. The clock tree trials are in
Clock tree design, runs a5 to a7 in A-stepping sign-off, and runs hold1,
a8, lat1 and a9 in A layout freeze, the ECO trials in B-stepping ECO trial,
runs b1 and b2q in B stepping, runs b3 and b3f in B stepping identity, and
the release runs in Release 1.0, Release 1.1, Release 1.2, Release 1.3, Release 1.4, Release 1.5, Release 1.6, Release 1.7 and Release 1.8, runs a10 and b4 in A stepping spare share, and runs a11t, a11, a11t6 and b5 in A stepping clock latency. The 1 GHz grade's baseline
is in 1 GHz grade baseline and its runs g1 to g8 and grade in 1 GHz grade
closure. The compact derivative's runs c0 to c7 are in Compact derivative
floorplans, the low-power derivative's runs lp1 to lp5 and lp in
Low-power derivative layout runs, its B stepping's runs lpb1 and
lp_digest_probe in B stepping of the low-power derivative, with A's power over its window in
Low-power derivative power baseline. The grade's flow figures are the flow's timer on its own
parasitics, read before the constraints, setup at SS and hold at FF in the
functional mode.

The sign-off command's function checks are recorded in Function checks, the
choice of ``ELIM_ROWS`` in ELIM_ROWS choice and the decoder's flag rates in
Model flag and overflow rates.
