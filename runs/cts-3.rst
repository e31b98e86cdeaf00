Scan flop sizes in the repair after the clock tree
==================================================

The repair after the clock tree stopped short in both whole runs (-65.1 ps
in signoff-1, -89.5 ps in the second attempt, with 830 to 871 failing
endpoints). Its worst paths start at scan flops: the scan swap turns every
flop into SDFHx1, and the dont-use list of the flow carried ``SDF*`` into
every stage, so the repair could not size a flop up. The list needs
``SDF*`` only in synthesis, where it keeps yosys from mapping scan flops of
its own.

A path of lane 6 after the tree, from the placement of commit 6833e5d
(placement parasitics, SS, before repair)::

    296.8 ^ g_lane[6].u_lane/operand_x[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    405.4 v g_lane[6].u_lane/operand_x[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   fanout 3, 108.6 ps
    509.6 ^ g_lane[6].u_lane/_0914_/Y (INVx2_ASAP7_75t_R)                     fanout 16, 104.3 ps

A trial built the tree on the same placement with ``SDF*`` left out of the
list from the tree on, 4 threads, and the full repair of the flow at the time
(every failing endpoint, ``-max_iterations 800``). The repair table::

    Iter |  Resized | Inserted |   WNS    |   StTNS
       0 |        0 |        0 | -202.755 | -27087.8
     818 |      745 |       20 |  -33.042 | -17237.2
    1000 |      881 |       25 |  -32.966 | -15887.0
    1380 |     1127 |       30 |  -32.457 | -12568.0

Worst slack settled near -33 ps within the first 818 moves, against -89.5 ps
at the end of the repair in the second attempt on this placement. The rest of
the trial went into total slack, and it was stopped about 20 minutes into the
repair, so no database or clock report was written.

The flow now drops ``SDF*`` from the dont-use list for the stages from the
clock tree on (``BTA_LATE_STAGES`` in flow/finish.mk, passed by
flow/route.mk), and repairs the worst tenth of the failing endpoints there
(``TNS_END_PERCENT = 10``) to bound the run time. The whole run signoff-2
uses both.
