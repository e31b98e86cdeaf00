Run signoff-12: slew repair in the timing ECO
=============================================

Run signoff-11 left slew over 0.32 ns on 24 to 30 scan enable pins of the
commit unit's divider, and 491 nets rerouted by the spare step against a
bound of 480 that had been derived on release 1.3's layout. This run adds a
slew repair to the timing ECO (flow/scripts/eco_slew.tcl, commit e6ff130),
derives the spare step's bound again, and lays out again from the timing
ECO on.

Cause of the slew misses
------------------------

The flow's final database of signoff-11 was timed at SS with its extracted
parasitics. All 24 pins over the limit are loads of one net, net44232: a
BUFx24 (wire44233) drives 83 loads, 80 of them SE pins of the divider's
remainder, divisor and dividend flops and of the commit unit's p and dn
flops, within 21 by 14 um. The driver's own output slew is 66 ps; the far
loads reach 350 ps at SS and 370 ps at FF once routed. The flow's repair had
met its 240 ps target on the placement estimate of this net. The timing
ECO's threshold swaps and the spare step do not touch it: the same pins
missed by the same amount on the flow's final database, the ECO's database
and the spare database.

The repair
----------

After the threshold-voltage repair, the timing ECO lists every pin over the
kit's 320 ps limit at both corners from the timer's check report (a line it
cannot parse stops the stage). On each such net, the loads over 240 ps (the
flow's 25% margin) are grouped worst first, at most 16 within 10 um, and
each group moves behind a BUFx4f_ASAP7_75t_R at its centre. Only the new
buffers are legalized, the wires of the touched nets are destroyed within
an incremental global route, and the ECO's route session routes them.

On this database the step put 4 buffers before 62 of the 83 loads::

    eco: slew: 30 pins over 320 ps before the repair, worst 369.7 ps
    eco: slew: net net44232, 62 of 83 loads over 240 ps
    eco: slew: 4 buffers drive 62 loads, 1 wires destroyed on 5 nets

The ECO's timing after its route, with the new extraction::

    eco_timing: func  slow slew  0 pins over their limit, worst slack 51.1 ps
    eco_timing: func  fast slew  0 pins over their limit, worst slack 44.7 ps

The chain
---------

The clone of run signoff-11 (build folder of that run) was moved to e6ff130
and ``make signoff THREADS=8`` was run in it. The stamps of synthesis,
floorplan, placement, clock tree, global and detailed route and final
report were unchanged, so make started at the timing ECO (``flow: eco inputs
changed``). The flow stages of this database are therefore those of
signoff-11, built from an empty folder at 2fb2a6f.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - figures
   * - timing ECO: timing before, repair
     - 05:39 to 05:51
     - SS setup -17.1 to +0.7 ps (626 swaps, 658 cells swapped in all), 4 slew buffers
   * - timing ECO: route
     - 05:51 to 06:33
     - two router sessions: the first stopped on DRT-1231 at a pin of net44116, which was not touched; the second destroyed that net's wires and routed with 0 violations
   * - timing ECO: timing after
     - 06:33 to 06:37
     - SS setup +0.7 ps, FF hold +5.5 ps (func), FF shift hold -0.1 ps (one endpoint, repaired by the spare step's delay cell), 0 slew misses
   * - spare step
     - 06:37 to 07:24
     - 1,188 spares and 1 delay cell, 146 nets whose pins changed and 49 split nets, 0 router violations, FF shift hold +5.6 ps
   * - views and their check
     - 07:24 to 07:30
     - largest difference 2.78 ps (limit 5)
   * - first sign-off and own checks
     - 07:30 to 08:17
     - SIGNOFF FAIL, 28 passed (see below)

First sign-off
--------------

``signoff run signoff/bta_spare.toml -j 8 --record`` at e6ff130 failed on
three groups, all from the commit and not the layout: rebuilt (the
committed spare views were signoff-11's: five Liberty entries at SS and one
at FF differ, such as the capacitance of fft_data[88], 1.3326 against
1.3038 fF), and electrical and goals, whose only failing items were the two
rows of signoff/pending, which no longer failed (slew met at every corner,
486 nets rerouted against the bound of 540). Commit 86214dd takes the new
views (the LEF is unchanged) and empties the pending list.

Rerouted-net bound
------------------

The bound is derived from the spare step's change record and the frozen
check: the nets whose pins changed, the nets whose wires the route
destroys for a cut on a pin, and the neighbours that the router redraws.
Run spare-1 on release 1.3's layout gave 460 (152 and 64 of the first two
kinds) and signoff-11 on the port repairs' layout 491 (146 and 50); the
neighbours went from 244 to 295. The bound is now 540, a tenth over the
current layout's figure; this run rerouted 486 (146 and 49).

Final sign-off
--------------

The clone was moved to 86214dd (the new views, the empty pending list) and
``make signoff THREADS=8`` was run again, from 08:20 to 08:56 UTC. No stage
was redone; make ran the views check (``views: no view in build/spare/views
changed since the check passed``), ``signoff run signoff/bta_spare.toml -j 8
--record`` and the own checks side by side.

::

    SIGNOFF PASS bta_spare: 31 passed; not applicable: antenna, levels, record

Every own check passed: reset_x (0 unknown samples), scan_shift (16 chains,
10,437 stages, 72 spare flops off the chains), check_floorplan (94 checks,
0 failed), hold_cell_area 1.16% (2,911 cells, 212.2 of 18,285.8 um2),
slvt_cell_share 25.22% (36,529 of 144,816 cells, limit 28%), clock_insertion
336.9 ps (limit 350), clock_port_window north 297.3 to 313.5 ps and south
293.6 to 304.0 ps (window 280 to 350), clock_skew 66.2 ps (limit 80),
clock_schedule worst 14.3 ps from plan (limit 25), clock_tree_slew highest
183.5 ps.

Figures of the record (report of the sign-off run). The run wrote its
fifteen recorded figures to runs/signoff.csv in the clone, whose working
tree was lost before that file was copied; the bta_spare rows of
runs/signoff.csv here were written from the same run's report
(build/signoff/bta_spare/report.json), in the record's six significant
digits.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +0.732 ps
   * - hold slack, FF (func and shift)
     - +5.648 ps
   * - setup slack, func TT / FF
     - +230.5 / +329.4 ps
   * - placed cells
     - 144,816
   * - cells added by the spare step, nets rerouted
     - 1,189 (bound 1,192), 486 (bound 540)
   * - standard-cell area, utilisation
     - 18,285.8 um2, 56.2%
   * - wire length, vias
     - 613,644 um, 1,366,392
   * - power (workload), IR drop
     - 106.0 mW, 2.48% (17.4 mV)
   * - clock skew, port skew, clock latency
     - 63.2 ps, 37.2 ps, 275.1 ps
   * - DRC, router violations
     - 0, 0
   * - line and branch coverage
     - 99.72%, 98.99%
   * - mutants killed (all, control)
     - 93.3%, 95.0%

The database is build/spare/timing/bta_spare.odb, SHA-1
661b55686fc99b7e12c219cf84b7a226043d10d0. It was built in two make runs on
one folder (flow stages of signoff-11 at 2fb2a6f, the rest at e6ff130), not
from an empty build folder at one commit; a release record run from an empty
folder at the current commit was not made.
