First timing ECO on the routed database
=======================================

Run eco-1 is the new ECO stage (``make eco``, flow/eco.mk) on a copy of the
flow results of run signoff-3, with 4 threads. The stage times the final
database in each mode at each corner, repairs it in one session, routes the
changes in a second one and times the result again. The sessions were
started one by one with the stage's own settings while the scripts were
being finished, in the order that the make rule runs them.

Timing before the ECO
---------------------

Each session loads one corner, the flow's SPEF of the final database and the
mode's constraints, as sign-off does.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup worst (ps)
     - setup total (ps)
     - setup endpoints
     - hold worst (ps)
     - hold total (ps)
     - hold endpoints
   * - func
     - slow
     - -21.7
     - -987.3
     - 137
     - -22.1
     - -26.3
     - 2
   * - func
     - fast
     - +186.6
     - 0
     - 0
     - -18.7
     - -496.4
     - 105
   * - shift
     - slow
     - +5,916.2
     - 0
     - 0
     - -21.3
     - -24.7
     - 2
   * - shift
     - fast
     - +6,243.0
     - 0
     - 0
     - -2.1
     - -15.6
     - 20

Setup is exactly sign-off's (-21.7 ps, 137 endpoints). Hold on the port paths
reads worse than sign-off's, which found only the ``scan_in[2]`` path short
(-6.4 ps in func and -12.6 ps in shift, both at SS). The port delays are
taken at the mean clock arrival, and the register that stands for it differs
between the two views. In shift at SS the stage's session takes
``g_lane[2].u_lane/u_cordic/z_stage[37]`` at 241.8 ps where sign-off took
``g_lane[5].u_lane/u_multiplier/sum_i[12]`` at 250.5 ps, so every input port
reads 8.7 ps shorter::

    0.0  241.8 v input external delay
   25.4  269.4 v port_buffer_scan_in_2/Y (BUFx4f_ASAP7_75t_L)
   28.6  298.0 v g_lane[3].u_lane/operand_x[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        -21.3   slack (VIOLATED)

At the fast corner this leaves the 99 north data registers, four north flag
registers and two scan ports below zero (-11.7 ps at worst), and in shift 20
MAC result outputs. Sign-off reads its own extraction and its own copies of
the sequential Liberty, and which of the two moves the mean was not traced.
The stage repairs to its own view, which is the more pessimistic one here.

Repair
------

One session loads both corners, the func constraints and the SPEF. Shift is
not loaded there, so each shift miss is followed by the change of its func
hold slack, which comes from the same data path.

.. list-table::
   :header-rows: 1

   * - step
     - setting
     - result
   * - setup, sizing only
     - 5 ps margin, 200 iterations
     - 1,627 resizes (95 up, 1,532 threshold voltage swaps), -21.7 to -18.6 ps at SS (RSZ-0062)
   * - hold
     - 10 ps margin, 200 iterations
     - 255 endpoints, 292 hold buffers, worst +7.9 ps at FF, +16.6 ps at SS (RSZ-0064)
   * - delay cells for shift
     - BUFx2_ASAP7_75t_R, up to 3 rounds
     - 21 cells before 20 MAC result outputs, 2 rounds
   * - legalization
     - 143,048 unchanged cells locked
     - 313 cells added and 1,596 resized, 3.2 um largest move
   * - wires
     - every net whose pins changed
     - 4,709 nets touched, 140,507 of 145,223 nets keep their wires

The func hold repair also settled the two shift misses that fail in func
(``scan_in[2]`` to the SI pin of ``g_lane[3].u_lane/operand_x[3]``, and
``fft_sob`` to ``u_ingress/north_sob``). Their shift slack, estimated from
the func gain, reached the 10 ps margin, so no delay cell went there. The
resizer's own line counts 196 hold buffers (RSZ-0032), and the database
holds 292 cells named ``hold``, of which 8 carry a hierarchical name.

The first attempt at setup repair used the resizer's full move list and
stopped at once in rebuffering (RSZ-0074, "Failed to build tree from global
routes ... found route to 1 pins, expected 2"), so setup is repaired by
sizing alone. The stage destroys the wires of every touched net, but the
nets had already lost them (0 destroyed). That the incremental global route
removes them as the repair changes a net is likely, and was not checked.

The session ran in 4 min 50 s with a peak of 5.2 GB, and a repeat gave the
same figures to the cell.

Route
-----

The first attempt routed in the repair session. It began with 29.7 GB
available and was stopped by hand at 20% of the router's first iteration,
with 34 GB in use and 9 GB left on the shared machine. Track assignment had
taken all 1,188,597 guides, as many as the whole route of signoff-3
(1,187,309), so the router works through the whole design and not only the
touched nets. The route then moved to a session of its own, which reads only
the repaired database, without Liberty, SPEF or constraints.

The second attempt began at 05:59 UTC with 43.6 GB available and no other
route on the machine. Pin access and track assignment took 10 minutes, and
the router peaked at 37.2 GB in its first iteration, against 38.1 GB in the
same iteration of the whole route of signoff-3 with 8 threads. It ended that
iteration with 6,132 violations, where the whole route had 33,512::

    [INFO DRT-0199]   Number of violations = 6132.
    [INFO DRT-0267] cpu time = 01:26:37, elapsed time = 00:22:31, memory = 36365.75 (MB), peak = 37177.78 (MB)

The second iteration left 430 violations, against 3,397. In the third
iteration, at 80% and 273 violations, the router stopped on a pin without an
access point, on a scan flop and net that the ECO had not touched
(``pv_theta[73]``, its SE net ``net51508`` still with its wires)::

    [ERROR DRT-1231] Pin pv_theta\[73\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0961] eco_route: DRT-1231 names no pin with a net: DRT-1231

The session was to destroy that net's wires and route again, but the error
that ``detailed_route`` raises carries only its code, so it found no pin and
stopped. The route session ran 57 minutes with a peak of 38.7 GB. The script
now reads the pins from its own log, and on the repaired database that finds
``pv_theta\[73\]$_DFF_P_/SE`` and its net. The retry itself has not run.

Hold in the flow's reports
--------------------------

The final report already reads the SPEF into each corner. flow/scripts/
final_pre.tcl wraps ``read_spef``, so the stock report's one call reads the
file with ``-corner`` for slow and for fast, as the report log of signoff-3
shows::

    final_pre: reading build/flow/results/asap7/bta/base/6_final.spef for the slow corner
    final_pre: reading build/flow/results/asap7/bta/base/6_final.spef for the fast corner

With ``SKIP_REPORT_METRICS = 1`` that report prints no slack, and the hold
figures that the Vt recovery prints before it come from parasitics estimated
on the global route. The ECO stage reports hold from the extracted SPEF, one
corner a session, so nothing changed in the final report.

Not run or not checked
----------------------

No ECO database, GDS, netlist or SPEF was written, so the timing after the
ECO, the stage's report, the GDS stream from the ECO's DEF and sign-off on
the ECO output were not run. The figures after the repair above are the
repair session's own, with the SPEF on unchanged nets and no parasitics on
the 4,709 changed ones. They show the ``scan_in[2]`` hold miss settled and
setup at -18.6 ps at SS, which the routed result has yet to confirm.

The whole ``make eco`` rule did not run from end to end. Its sessions ran by
hand with the rule's settings after the scripts changed between attempts,
and the router's report check, which now fails when the report is missing,
was added after the route session had started. The check that fails the
stage on router violations has not yet been seen to fail.

The route needs the machine alone. It held 37 to 38.7 GB from its first
iteration on, and at one point only 4 GB of the 47 GB were left while
another flow ran its clock tree beside it. The whole ECO route takes about as
long as the whole route of signoff-3 (about 22 minutes a full iteration at 4
threads), because the router works on every net.
