Sixth whole run: the split tree, the tap wire gain and the clock ECO
====================================================================

Run signoff-6 is ``make final THREADS=8`` started in an empty build folder
at commit 08737be, then the ECO, the views, sign-off and the own checks on
that build folder:

#. ``make final THREADS=8`` at 08737be (flow stages with 8 threads, 120 min).
#. ``make eco`` at 08737be gave setup -6.3 ps on one path; the ECO was then
   changed four times on the same final database (see ECO below), and
   ``make eco`` at d57267c wrote the hand-off database.
#. ``make views`` and ``make update-views`` at d57267c; the views and the
   emptied pending list are commit 52c6c76.
#. ``make signoff THREADS=8`` at 52c6c76 (pinned to 8 cores), which found
   every flow stage, the ECO and the views up to date by their content
   stamps and ran the views' check, ``signoff run signoff/bta.toml -j 8
   --record`` and the own checks.

The flow stages' inputs are the same at 08737be and 52c6c76 (the commits
between change runs/, the ECO scripts, views/ and signoff/pending), so the
database is the one that a run from an empty folder at 52c6c76 would build,
but the build folder was not empty at 52c6c76 itself. A first start at
2c4d97d (the split tree without the tap wire gain) was stopped in its tree
stage, once trial D of runs/cts-5 projected training macro 1 to 26.3 ps from
its plan, and the build folder was emptied before the start at 08737be.

Changes since signoff-5
-----------------------

* Tree step (runs/cts-5): branch nets whose worst load slew passes 90 ps in
  the placement estimate get a clone of their driver for the farther group
  of loads; the port register clock target is 328 ps (was 320 ps); the tap
  trials count 0.28 ps per um of tap wire off the estimate; nets below a
  clock gate are never offered to a tap (from commit 4531470).
* ECO (flow/scripts/eco_clock_vt.tcl and eco_vt.tcl): macro clock taps more
  than 15 ps from their plan take the threshold twin nearest the plan, and
  paths still failing after the data-path swaps get useful skew from a
  slower twin of the capturing leaf buffer or the buffer above it.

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
     - 5.4
     -
     -
     - as in signoff-5
   * - floorplan and placement
     - 15
     - -5.9
     - not judged
     - -77.3 before the setup repair (TNS -4.84 ns), as in signoff-4 and signoff-5
   * - clock tree and repair
     - 19.8
     - -9.6 (TNS -137)
     - -33.8 (flow's view)
     - 12 branch nets split, port registers 316.9 to 335.7 ps and latest register 335.2 ps in the estimate; 2,023 hold buffers, 34 setup buffers, 3,006 cells resized; 4.5 GB
   * - global route and repair
     - 13.0
     - +0.1 (scaled capacitance)
     - +10.0 (flow's view, margin met)
     - no overflow, 820 mm of global routes, 995 hold buffers, 5.3 GB
   * - detailed route
     - 49.3
     -
     -
     - 0 violations after 7 iterations (34,356, 3,692, 2,156, 69, 1, 1, 0), 40.7 GB peak
   * - final report and GDS
     - 8.9
     - -13.7 (ECO's session, SS)
     - +3.5 (func, FF), +5.9 (shift, FF)
     - 51 endpoints under 0 at SS, TNS -0.18 ns
   * - ECO
     - 12
     - +4.3
     - +3.5 (func, FF), +5.9 (shift, FF)
     - 674 cells swapped (671 data-path cells, 2 clock buffers, 1 macro clock tap), SLVT 25.47%, no route

ECO
---

The ECO ran five times on this run's final database; each run times the
final database and the ECO's output in one session per mode and corner.

.. list-table::
   :header-rows: 1

   * - ECO at
     - change
     - setup WNS at SS after it (ps)
   * - 08737be
     - data-path swaps only (as in signoff-5)
     - -6.3, one path: lane 4's CORDIC pair stage, every cell SLVT, captured 49 ps before it was launched
   * - working tree
     - macro tap trim; useful skew on the capturing leaf with a 10 ps hold margin
     - -6.3: the leaf's step (to -1.3 ps) left 8.6 ps of hold at its registers and was refused
   * - working tree
     - skew hold margin 5 ps, the buffer above the leaf as a second candidate
     - stopped: after the step on ``clkbuf_5_17_0``, incremental timing read -718.4 ps and kept -712.6 ps once the step was undone; a new session timed that step at -13.0 ps against -13.7 ps
   * - working tree
     - full timing update before and after each skew step
     - -1.3: the leaf to LVT (-6.3 to -1.3 ps); the buffer above it to LVT moved the worst path to -1.7 ps and was undone
   * - d57267c
     - a step that moves the worst path keeps the VT swaps on the new path if they gain, or is undone with them
     - +4.3: ``clkbuf_leaf_291`` and ``clkbuf_5_17_0`` to LVT, 54 more data-path swaps

The ECO's report (build/eco/report.txt) of the hand-off database::

    mode   corner check       worst      after      total      after  failing    after
    func   fast  setup       348.0      348.4        0.0        0.0        0        0
    func   fast  hold          3.5        3.5        0.0        0.0        0        0
    func   slow  setup       -13.7        4.3     -184.6        0.0       51        0
    func   slow  hold         16.3       15.5        0.0        0.0        0        0
    shift  fast  setup      6241.0     6241.0        0.0        0.0        0        0
    shift  fast  hold          5.9        5.9        0.0        0.0        0        0
    shift  slow  setup      5877.4     5888.9        0.0        0.0        0        0
    shift  slow  hold         23.9       21.1        0.0        0.0        0        0

The macro tap of lane 0's table lay 62.4 ps before nominal once routed (its
tree-step estimate, with the tap wire gain, was -35.5 ps; its tap wire is
117 um); as RVT it lies at -49.3 ps.

Own checks
----------

On the ECO's database, with its SPEF at both corners (``make clock-report``,
``make cell-shares``, ``make scan-shift`` before the sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - signoff-5
     - signoff-6
   * - insertion (350 ps)
     - fail, 350.7 ps in shift
     - pass, 340.6 ps in shift (``u_ingress/north_data[72]``, SS)
   * - port register window (280 to 350 ps)
     - fail, south from 276.9 ps
     - pass, north 287.9 to 312.5 ps, south 289.8 to 311.7 ps
   * - skew (80 ps)
     - pass, 75.5 ps
     - pass, 65.0 ps
   * - schedule (25 ps from plan, 60 ps from nominal)
     - pass, 24.5 and 59.5 ps
     - pass, 14.4 and 49.4 ps (nominal 276.6 ps)
   * - clock tree slew
     - pass, 186.8 ps
     - pass, 191.8 ps at most
   * - hold cells (under 10% of cell area)
     - 1.33%
     - 1.22% (3,018 cells, 220.0 of 18,044.1 um2)
   * - SLVT share (28%)
     - 25.00% before the ECO
     - 25.47% (36,373 of 142,817 cells)
   * - scan shift
     - pass
     - pass, 16 chains, 10,363 stages

Against the projection of runs/cts-5 for the tree (func latest 310.8 ps,
shift latest 338.3 ps, port registers 289.1 to 310.8 ps), the routed tree
gave 312.5, 340.6 and 287.9 to 312.5 ps. The macro offsets missed the
projection by up to 25 ps on lane 0's table, the longest tap wire.

The views' check passed with 3.21 ps as its largest difference (ff,
``ifft_data[46]`` output max), limit 5 ps.
