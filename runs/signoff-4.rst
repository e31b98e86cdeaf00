Fourth whole run: the closure changes and the release
=====================================================

Run signoff-4 is the flow to GDS with 8 flow threads, started in an empty
build folder at commit 3249dc3 (``make final THREADS=8``), followed by
``make views``, ``make update-views``, the own checks and ``signoff run
signoff/bta.toml -j 8 --record`` at commit 51e2a7c. None of the flow
stages' inputs changed between the two commits, so their content stamps
kept every stage. ``make signoff`` with ``SIGNOFF_FLAGS=--release`` was
tried first and stopped at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the record and
the release are separate signoff runs. The ECO stage was run on this
database and stopped before its route (runs/eco-2), so the hand-off database
is the final one.

Changes since signoff-3
-----------------------

Each answers a miss of signoff-3 or a review finding:

* The slope-fit sums in carry-save form with one more stage, latency 31 of
  32 cycles (signoff slack: -21.7 ps on the fit sums; runs/fit-sums).
* The timing repair at global route sees the wire capacitance of M2 to M7
  at 0.75 of the platform's values (runs/grt-loss).
* Every scan chain starts and ends beside its ports, and the clk_mac chain's
  ports are on the east edge (the scan_in[2] hold miss; runs/scan-order).
* Quality scaled by 2^14 (review finding R20), the Gray pointers into
  clk_mac bounded at the clk_dsp period (R21).
* The outline frozen in the flow (DIE_AREA and CORE_AREA).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - notes
   * - synthesis
     - 5
     -
     -
     - 135,751 cells with the macros, 20,172 um2
   * - floorplan and placement
     - 17
     - -5.9
     - not judged
     - -77.3 before the setup repair (TNS -4.84 ns), TNS -0.10 ns after it; 54.3% at the floorplan
   * - clock tree and repair
     - 15
     - -18.5
     - -101.2 (flow's view)
     - 2,322 hold buffers, 34 setup buffers, 3,618 cells resized, RSZ-0064, 4.6 GB
   * - global route and repair
     - 18
     - -11.6 (scaled capacitance)
     - -72.7 (flow's view)
     - no overflow, 819 mm of global routes, 1,348 hold buffers, RSZ-0064, 5.4 GB
   * - detailed route
     - 53
     -
     -
     - 0 violations after 7 iterations (34,370, 3,530, 2,028, 42, 2, 2, 0), 41.0 GB peak
   * - final report and GDS
     - 11
     - -18.4 (sign-off)
     - -61.0 (sign-off, shift, FF)
     - 143,404 standard cells without taps and fill, 8.2 GB

The hold figures of the flow's view come from the repairs after the tree,
which time shift paths with ``test_mode`` and ``scan_en`` free. Their worst
endpoints are the synchronizer first stages of the result FIFO's read
pointer and the descriptor FIFO's read data, whose short paths run from the
clk_mac root to the clk_dsp root on scan_clk. The repair stopped on the read
data (RSZ-0064), because the same D pins end the functional path from the
bridge flush.
