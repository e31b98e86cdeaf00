Runs
====

Every run that decided something is listed here, failed ones too. Slacks are
at the slow corner (SS, 0.63 V, 100 C) in func mode, in ps. Area is the
standard-cell area without the macros. A record of each run stands beside
this table. runs/signoff.csv holds the main figures of the last whole run,
as ``signoff run --record`` (``make signoff``) writes them.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - width-sweep
     - synthesis at COEF_WIDTH 8, 10 and 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 107,997 / 114,929 / 116,491
     - 17,100 / 17,821 / 18,100
     - coef_width.rst
   * - place-1
     - commit 98cc07c RTL, COEF_WIDTH 10, no setup repair at placement
     - detailed placement
     - -341.1
     - -404,043
     - not judged
     - not run
     - not run
     - 114,527
     - 20,998 (59% of the core)
     - place-1.rst
   * - place-2
     - commit b9421b5, COEF_WIDTH 8, setup repair after placement
     - detailed placement
     - -376.6
     - -521,814
     - not judged
     - not run
     - not run
     - 108,149
     - 20,125 (59% of the core)
     - place-2.rst
   * - place-3
     - commit afdd4f6, pipelined fit, CI run
     - detailed placement
     - -362.2
     - -464,518
     - not judged
     - not run
     - not run
     - 102,514
     - 19,151 (58% of the core)
     - place-3.rst
   * - place-4
     - reworked lane and issue paths, CI run
     - detailed placement
     - -305.8
     - -300,028
     - not judged
     - not run
     - not run
     - 102,538
     - 19,153 (58% of the core)
     - place-4.rst
   * - place-5
     - split fit, per-module synthesis, scan stitched, working tree before the RTL freeze
     - detailed placement
     - -136.3
     - -11,445
     - not judged
     - not run
     - not run
     - 130,770
     - 21,046 (54% of the core)
     - place-5.rst
   * - place-6
     - commit 831fc20 (RTL freeze), make signoff from a clean checkout
     - detailed placement
     - -80.0
     - -9,590
     - not judged
     - not run
     - not run
     - 131,238
     - 20,939 (54% of the core)
     - place-6.rst
   * - signoff-1
     - commits 831fc20 to 3df70fa, make signoff from a clean checkout
     - detailed route, stopped (DRT-0255)
     - -81.7 (global route)
     - -18,488
     - +9.6
     - 0
     - not reached
     - 145,367
     - 21,438 (55% of the core)
     - signoff-1.rst
   * - cts-2
     - scan clock buffered to the far root muxes, on the placement of 6833e5d, repair bounded to one pass
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 
     - 
     - cts-2.rst
   * - cts-3
     - scan flops free to grow after the tree, on the placement of 6833e5d, stopped in the repair
     - clock tree repair
     - -32.5
     - -12,568
     - not judged
     - not run
     - not run
     - 
     - 
     - cts-3.rst
   * - place-7
     - edc8995 with scan flops free to grow from the floorplan, 4 threads, not adopted
     - detailed placement
     - -154.6
     - -18,757
     - not judged
     - not run
     - not run
     - 
     - 
     - place-7.rst
   * - signoff-2
     - placement of 6833e5d, clock tree to final report at 7022d11, final report and sign-off again at 253005d, make signoff from a clean checkout
     - GDS, whole signoff run, own checks
     - -29.0
     - -1,419
     - -4.3 (func), -33.3 (shift)
     - 0
     - 0
     - 139,614
     - 17,479 (54.8% of the core)
     - signoff-2.rst
   * - place-8
     - commit a1142af, setup repair at placement, make place from an empty build folder
     - detailed placement
     - -28.2
     - -1,907
     - not judged
     - not run
     - not run
     - 136,018
     - 20,981 (54% of the core) before the repair, which added under 0.1%
     - place-8.rst
   * - signoff-3
     - synthesis at 47fc17a, placement at 2623b74, clock tree to sign-off at ea5ae40, make signoff from an empty build folder
     - GDS, whole signoff run, own checks
     - -21.7
     - -987
     - -6.4 (func, SS), -12.6 (shift, SS), one endpoint
     - 0
     - 0
     - 144,644
     - 17,995 (55.4% of the core)
     - signoff-3.rst
   * - cells-by-unit
     - synthesis at 2 threads of 9307645 flat and per module, 831fc20, and 47fc17a flat, beside the signoff-3 netlist
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 102,523 / 127,699 / 131,223 / 102,539
     - 12,736 / 15,460 / 15,878 / 12,834
     - cells-by-unit.rst
   * - grt-loss
     - clock tree database of signoff-3, global route again at the commit that records this run, timing repair with the wire capacitance of M2 to M7 at 0.75
     - global route
     - -20.5 (scaled capacitance), -82.1 (platform values)
     - -414 (scaled capacitance)
     - +10.0 at the repair's margin
     - 0
     - not run
     - 144,492
     - not measured
     - grt-loss.rst
   * - fit-sums
     - slope-fit sums restructured, in the outline of signoff-3, 4 threads
     - detailed placement
     - -5.0
     - -58
     - not judged
     - not run
     - not run
     - 138,172 and 5,233 tap cells
     - 17,465 (standard cells without tap cells)
     - fit-sums.rst
   * - scan-order
     - synthesis of signoff-3, chains ordered from their ports, ports of chain 14 on the east edge, 4 threads
     - detailed placement
     - -29.9
     - -2,433
     - not judged
     - not run
     - not run
     - 139,365 without taps
     - 17,345 without taps
     - scan-order.rst
   * - views-1
     - hand-off views of the signoff-3 database, scripts of commit 4ba7714
     - views and their check
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 
     - 
     - views-1.rst
   * - eco-1
     - ECO stage on a copy of the signoff-3 results, 4 threads
     - ECO detailed route, stopped in its third iteration (DRT-1231)
     - -18.6 (repair estimate)
     - 
     - +7.9 (func, FF, repair estimate)
     - 
     - 273 at the stop
     - 144,957 (313 added, 1,596 resized)
     - 
     - eco-1.rst
   * - eco-2
     - ECO stage on the final database of signoff-4, 8 threads
     - ECO repair, stopped before the detailed route
     - -18.4 before, -65.7 after the delay cells (repair estimate)
     - -264.7 before
     - -61.0 (shift, FF) before
     - 
     - not run
     - 402 added, 200 resized
     - 
     - eco-2.rst
   * - signoff-4
     - make final at 3249dc3 from an empty build folder, views and signoff run --record at 51e2a7c, 8 threads
     - sign-off
     - -18.4
     - -264.7
     - -61.0 (shift, FF), 24 endpoints
     - 0
     - 0
     - 143,404
     - 18,086 (54.3% at the floorplan)
     - signoff-4.rst
   * - cts-4 A to F
     - tree stage alone on the placement of signoff-4, trials of the macro taps and the scan roots, 4 to 8 threads
     - clock tree, before its repair
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - cts-4.rst
   * - eco-3
     - make eco by threshold voltage on a copy of the final database of signoff-4, 4 threads
     - ECO, no route needed
     - -18.4 before, -2.6 after
     - -264.7 before, -6.0 after
     - -61.0 (shift, FF), unchanged
     - 
     - not run
     - 622 swapped
     - 
     - eco-3.rst
   * - signoff-5
     - make signoff at 0b87c94 from an empty build folder; ECO again at 488e734 and ad02380, 8 threads
     - first sign-off stopped after 22 checks; the ECO with the tap move did not finish its route
     - +3.1 after the ECO (-19.0 before it)
     - 0 after the ECO
     - +1.9 (shift, FF)
     - 0
     - 0
     - 143,081
     - 18,066
     - signoff-5.rst
   * - cts-5 A to E
     - tree stage alone on the placement of signoff-5: branch net splits, port target 328 ps, tap wire gain; 7 or 8 threads
     - clock tree with its repair
     - -21.2 (signoff-5's tree) to -9.6 (E)
     - -989 to -137
     - -45.2 to -31.0 (flow view)
     - 
     - 
     - 
     - 
     - cts-5.rst
   * - signoff-6
     - make final at 08737be from an empty build folder; ECO at d57267c; views at 52c6c76; make signoff at 52c6c76, 8 threads
     - sign-off
     - +4.3 after the ECO (-13.7 before it)
     - 0 after the ECO
     - +0.7 (shift, FF, sign-off's timing)
     - 0
     - 0
     - 142,817 logic cells
     - 18,044
     - signoff-6.rst
   * - release-1.1
     - signoff run --release at a1e3924 on the build folder of signoff-6, 7 threads
     - sign-off, SIGNOFF PASS (31 passed)
     - +4.3
     - 0
     - +0.7 (shift, FF)
     - 0
     - 0
     - 142,817 logic cells
     - 18,044
     - release-1.1.rst
   * - signoff-7
     - make signoff at 5e48f5a in a clean checkout from an empty build folder, 8 threads; same files as signoff-6
     - sign-off, SIGNOFF PASS (30 passed)
     - +4.3 after the ECO (-13.7 before it)
     - 0 after the ECO
     - +0.7 (shift, FF, sign-off's timing)
     - 0
     - 0
     - 142,817 logic cells
     - 18,044
     - signoff-7.rst
   * - release-1.2
     - make views and signoff run --release at 5e48f5a on the build folder of signoff-7, 8 threads
     - sign-off, SIGNOFF PASS (31 passed)
     - +4.3
     - 0
     - +0.7 (shift, FF)
     - 0
     - 0
     - 142,817 logic cells
     - 18,044
     - release-1.2.rst
   * - eco1-bench
     - the number reuse cases on the release 1.2 RTL and on the patched RTL (eco/tb.patch, eco/rtl.patch)
     - bench: 4 of 4 runs fail on release 1.2, 12 of 12 pass on the patched RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - eco1-bench.rst
   * - eco1-1
     - functional ECO 1 on signoff-7's hand-off database, steps of make eco1 by hand, 8 threads
     - sign-off, SIGNOFF PASS bta_eco1 (31 passed)
     - +4.3
     - 0
     - +3.5 (shift, FF)
     - 0
     - 0
     - 143,051 logic cells
     - 18,068
     - eco1.rst
   * - signoff-8
     - make signoff at 1c5943b in a clean clone from an empty build folder, 8 threads: both configurations, make eco1 whole for the first time
     - sign-off, SIGNOFF PASS bta (30 passed) and bta_eco1 (31 passed)
     - +4.3 (both databases)
     - 0
     - +0.7 (bta), +3.5 (bta_eco1), shift, FF
     - 0
     - 0
     - 142,817 and 143,051 logic cells
     - 18,044 and 18,068
     - signoff-8.rst
   * - release-1.3
     - signoff run signoff/bta_eco1.toml --release at 1c5943b on the build folder of signoff-8, 7 threads
     - sign-off, SIGNOFF PASS bta_eco1 (32 passed)
     - +4.3
     - 0
     - +3.5 (shift, FF)
     - 0
     - 0
     - 143,051 logic cells
     - 18,068
     - release-1.3.rst
   * - spare-1
     - make spare at 7f6e8d4 on the kept build folder of signoff-8 (release 1.3's database), 8 threads: 36 spare groups and 4 delay cells, one route session
     - routed spare database, GDS, access check
     - +4.3
     - 0
     - +5.0 (func and shift, FF)
     - 0
     - 0 router violations
     - 144,243 logic cells
     - 18,195
     - spare-1.rst
   * - signoff-9
     - views of the three databases and signoff run of bta_spare at 671003a (goals failed) and 81e6326, on the folder of spare-1; own checks of the three databases
     - sign-off, SIGNOFF PASS bta_spare (31 passed) at 81e6326, SIGNOFF PASS bta (30 passed)
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 144,243 logic cells
     - 18,195
     - signoff-9.rst
   * - signoff-10
     - make signoff THREADS=8 at 1eec8e2 from an empty build folder: flow, timing ECO, ECO 1, spare step, views, sign-off and own checks of the three configurations (316 min)
     - SIGNOFF PASS bta (30), bta_eco1 (31) and bta_spare (31); releases 1.2, 1.3 and 1.4 databases bit for bit those of signoff-8 and spare-1
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 144,243 logic cells
     - 18,195
     - signoff-10.rst
   * - release-1.4
     - signoff run signoff/bta_spare.toml --release -j 8 at 1eec8e2 in the checkout of signoff-10
     - SIGNOFF PASS bta_spare (32 passed)
     - +4.3
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 144,243 logic cells
     - 18,195
     - release-1.4.rst
   * - signoff-11
     - make signoff THREADS=8 from an empty build folder at 2fb2a6f (port repairs, clk_dsp to clk_cfg bound at 888.889 ps), signed off at 3d55fa5 (twelve bench runs, new spare views, fault needs)
     - SIGNOFF FAIL bta_spare (29 passed; electrical and goals failed, both in signoff/pending)
     - +0.7
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 144,812 logic cells
     - 18,285
     - signoff-11.rst
   * - signoff-12
     - make signoff THREADS=8 at e6ff130 on the folder of signoff-11 (timing ECO with slew buffers onward), signed off again at 86214dd (new spare views, empty pending list)
     - SIGNOFF PASS bta_spare (31 passed), every own check passing
     - +0.7
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 144,816 logic cells
     - 18,286
     - signoff-12.rst
   * - quality-latency-1
     - make quality-latency at 3be5d30: the bench's twelve runs with a monitor bound into bta
     - measurement: a complete burst's quality 77 cycles after its last preamble beat in all 438 complete bursts
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - quality-latency-1.rst
   * - signoff-13
     - make signoff THREADS=8 at 23e9633 from an empty build folder, stopped in the spare step at the session's landing time
     - every stage to the timing ECO's routed database bit for bit signoff-12's; no sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff-13.rst
