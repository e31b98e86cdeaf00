First whole run, stopped in detailed routing
============================================

Run signoff-1 is ``make signoff`` on a clean checkout of the RTL freeze
(commit 831fc20), with 10 flow threads and 8 sign-off threads. It reached
detailed routing and stopped there, so no final database, GDS or sign-off
report came out of it. The placement is run place-6.

The timing repair after the clock tree did not converge. The worst slack
held at -62.2 ps from pass 600 to pass 1670, with 830 endpoints failing, at
about 130 passes a minute. The run was stopped, the repair was bounded
(``BTA_REPAIR_LIMIT`` in flow/finish.mk, commits 7603bbc and 3df70fa, which
change only that file and the comments of the repair hooks), and the same
checkout, pulled to commit 3df70fa, went on from the clock tree stage.
Synthesis, floorplan and placement were not redone, since their inputs had
not changed. ``-max_passes`` turned out to bound the passes on each endpoint,
so the second try used ``-max_iterations``, which did not stop the repair
early either but moved it through the endpoints faster.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS at SS (ps)
     - TNS (ns)
     - hold WNS at FF (ps)
     - notes
   * - placement (place-6)
     - 20
     - -80.0
     - -9.6
     - not judged
     - ideal clocks, no setup repair
   * - clock tree and repair
     - 15
     - -65.1
     - -7.5
     - -33.2
     - 339 setup and 1,570 hold buffers, RSZ-0064 (hold not repaired everywhere)
   * - global route and repair
     - 46
     - -81.7
     - -18.5
     - +9.6
     - no overflow (M2 37%, M3 29%, M4 17%), 392 setup and 753 hold buffers, no antenna violation
   * - detailed route
     - 8
     - 
     - 
     - 
     - stopped in iteration 0, DRT-0255

Slacks after the clock tree come from the hook's own report with placement
parasitics, and after global routing from the flow's metrics with global
route parasitics. The stock report of the clock tree stage shows the slack
from before the hook and is not used.

Clock tree
----------

scripts/clock_report.tcl read the clock tree database with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - insertion, func, SS
     - 333.7 ps
     - pass (350)
   * - insertion, shift, SS
     - 375.3 ps
     - fail (350)
   * - north and south port registers, func, SS
     - 281.2 to 324.1 ps and 285.9 to 320.7 ps
     - pass (280 to 350)
   * - skew among unscheduled clk_dsp registers, func, SS
     - 68.4 ps
     - pass (80)
   * - macro clock pins against the plan of -35 ps
     - worst 17.8 ps from plan, 52.8 ps from nominal (297.3 ps)
     - pass (25 and 60)
   * - highest clock-tree slew
     - 289.7 ps, shift, SS, at the clk_mac root mux
     - no limit in the SDC

The SLVT tree buffers brought nominal from 400.8 ps (LVT, runs/cts-1) to
297.3 ps. In shift mode the scan clock still reaches the clk_mac and
clk_cfg root muxes over long unbuffered wire from the north edge, since the
flow's constraints hold scan_clk at 0 and no step buffers that net. That
costs the 25 ps of insertion over the limit and the 290 ps slew.

Detailed routing
----------------

The router stopped with::

    [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_14 in
    worker of routeBox ( 191520 63840 ) ( 195510 67830 ).

Global routing had already warned 325 times, for instance::

    [WARNING DRT-0418] Term u_training_store/g_macro\[0\].u_ram/u_macro/rd_out[0]
    has no pins on routing grid

The training macros stood at y = 61.56 um, a whole number of rows but not of
M4 tracks (pitch 0.048 um, offset 0.012 um), so every M4 pin of the five
training macros lay between two tracks. The lane tables and the payload
macros stand at y = 2.16 um, which is on both grids. The floorplan now steps
macro positions by 2.16 um, a multiple of both (commit 0f2c115), which puts
the training row at 60.48 um.

Antenna repair took 14 of the 46 minutes of global routing and found
nothing to repair, since the kit has no antenna diode. It is skipped from
commit 6833e5d on, and signoff's antenna check judges the routed layout.

Second attempt
--------------

The same checkout, pulled to commit 6833e5d (the floorplan fix and the
skipped antenna repair), went on from the floorplan. Placement came out at
-183.7 ps, on lane 2's CORDIC stage 1, which is placement variance after the
training row moved down by 1.08 um. The clock tree stage took 10 minutes
(setup -89.5 ps, hold -27.0 ps) and global routing 23 minutes (setup
-105.9 ps, hold +10.0 ps, no overflow, 387 setup and 838 hold buffers). No
off-grid pin was reported. Detailed routing ended its first iteration with
34,419 violations after 13 minutes and used 38 GB of the machine's 48 in the
second. It was stopped there at the end of the working session, so this
attempt also gave no routed database.

Not run
-------

Fill, the final report, GDS, ``signoff run`` on the whole design and the
own checks on the final database (hold and SLVT shares, clock report on the
routed database, scan shift on the final netlist) did not run, because the
run stopped in detailed routing. The four-state reset simulation passed on
the frozen RTL when run alone (0 unknown samples).
