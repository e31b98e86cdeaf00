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

Sign-off
--------

::

    SIGNOFF FAIL bta (not signed off): 27 passed; failed: clocks, faults; open: slack;
    not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff-3
     - signoff-4
   * - setup at SS, func
     - -21.7 ps, 137 endpoints, TNS -0.99 ns
     - -18.4 ps, 44 endpoints, TNS -0.26 ns
   * - hold, func
     - -6.4 ps at SS, 1 endpoint
     - pass
   * - hold, shift
     - -12.6 ps at SS, 1 endpoint
     - -61.0 ps at FF (24 endpoints), -24.6 ps at SS (9); output hold -15.0 ps at FF (82 ports)
   * - clocks
     - pass
     - one clk_dsp port register (``u_ingress/north_data[122]``) 47.0 ps from the mean, against 44.4 ps
   * - faults
     - not run
     - 4 of 5; macro_clock cannot run, since the clock report fails on the clean design
   * - coverage, mutants
     - 99.7/99.1%, 93.3% and 100%
     - 99.7/99.0%, 100% (30 of 30) and 100% (20 of 20)
   * - rtl
     - pass
     - pass, 219 of 219 outputs and 10,887 of 10,963 register next states proved
   * - ir
     - 2.48%
     - 2.48% (17.4 mV on VSS), estimate
   * - drc, lvs, routing, gatesim, crossings, equiv, electrical, rebuilt, goals, size
     - pass
     - pass

The worst setup paths are CORDIC pair stages and the unwrap step::

    -0.0184  g_lane[5].u_lane/u_cordic/g_pair[2].x[5]  to g_lane[5].u_lane/u_cordic/g_pair[3].x[16]
    -0.0138  g_lane[5].u_lane/u_cordic/g_pair[2].y[10] to g_lane[5].u_lane/u_cordic/g_pair[3].y[18]
    -0.0126  pv_theta[49]                              to u_slope_fit/u_unwrap/u_step/step[13]
    -0.0121  g_lane[2].u_lane/u_cordic/g_pair[4].x[8]  to g_lane[2].u_lane/u_cordic/g_pair[5].x[11]

The slope-fit sums, the worst class of signoff-3, no longer appear among the
failing endpoints except three slope product bits (``product_d``, -10.9 ps
at worst). The worst hold paths in shift run from the descriptor FIFO's
memory to its read data::

    -0.0610  u_mac_port/u_descriptor_fifo/memory[4][9]  to u_mac_port/u_descriptor_fifo/r_data[9]
    -0.0603  u_mac_port/u_descriptor_fifo/memory[4][12] to u_mac_port/u_descriptor_fifo/r_data[12]

In shift mode the memory flops hang on the clk_mac tree and ``r_data`` on the
clk_dsp tree, whose insertion differs by about 150 ps. The D pins of
``r_data`` also end the functional path from the bridge flush, which has
little setup slack, so the hold repairs of the flow gave up on them
(RSZ-0064) and the ECO's delay cells at the D pins cost setup (runs/eco-2).
A delay on the memory's read mux alone, ahead of the gate that merges the
flush, would serve both, and is the next fix.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset_x
     - pass, no unknown control output after reset
   * - hold cell area
     - pass, 1.48%
   * - SLVT share
     - pass, 25.00%
   * - insertion
     - fail, 387.1 ps in shift, 344.5 ps in func, SS (350 ps)
   * - port register window
     - fail, north 277.5 to 341.1 ps, south 279.8 to 322.9 ps (func, SS)
   * - skew
     - fail, 99.6 ps (80 ps)
   * - schedule
     - fail, worst 29.3 ps from plan, 64.3 ps from nominal (289.3 ps)
   * - scan shift
     - pass, 16 chains, 10,363 stages
   * - views
     - pass, largest difference 3.18 ps (5 ps)

The clk_dsp registers range from 244.9 to 344.5 ps at SS in func. The 555
registers past 330 ps are the result FIFO's memory, the burst control's
table delay and queue tags, some lane CORDIC and multiplier registers and
the descriptor FIFO's read data, at the east end and in the lanes farthest
from the tree's root. In signoff-3 the same tree scripts gave 59.6 ps of
skew. The cause in the tree was not traced in this session; the tree stage
would have to run again, and with it the route.

Die 402.740 x 103.685 um (41,758 um2), core 398.682 x 99.360 um, 143,404
standard cells placed without taps and fill, 18,086 um2 of cells, 608 mm of
wire, power 106.0 mW in the workload (estimate, typical SRAM views). The
layout picture is doc/images/layout.png.
