Timing ECO by threshold voltage, trial on the final database of signoff-4
=========================================================================

The repair by sizing and hold buffers (runs/eco-2) needs a route of every
change, which took the whole router's time and memory, and its delay cells
on shared D pins cost setup. A path of the worst class in signoff-4 showed
where the remaining setup lay: in lane 5's CORDIC pair 3, an ``INVx1`` RVT
cell drove 12.4 fF with a 143.8 ps slew, and the ``AO32x1`` RVT cell after it
took 93.9 ps. Swapped for its SLVT twin in a session with the flow's SPEF,
that one inverter moved the path from -18.4 to -4.7 ps. The kit's L, R and
SL cells of one function and size share their layout, so such a swap needs
no new placement or routing.

``ECO_REPAIR = vt`` (flow/scripts/eco_vt.tcl) does this for every path within
5 ps of missing setup, with the SLVT share held at 27% of the logic cells
(the specification allows 28%; the final report's recovery leaves 25%), and
undoes any swap that takes a path through the cell below the 10 ps hold
margin or slows the cell's own setup slack.

The trial ran ``make eco`` (4 threads) on a copy of the final database and
SPEF of run signoff-4, with the scripts of the commit that adds this record. Its
report (build/eco/report.txt), each line timed in a session of its own with
one corner and one mode loaded:

::

    mode   corner check       worst      after      total      after  failing    after
    func   fast  setup       329.7      336.5        0.0        0.0        0        0
    func   fast  hold          3.6        3.6        0.0        0.0        0        0
    func   slow  setup       -18.4       -2.6     -264.7       -6.0       44        3
    func   slow  hold         19.3       19.3        0.0        0.0        0        0
    shift  fast  setup      6236.4     6236.4        0.0        0.0        0        0
    shift  fast  hold        -61.0      -61.0    -1490.9    -1507.2      140      140
    shift  slow  setup      5814.4     5815.4        0.0        0.0        0        0
    shift  slow  hold        -24.6      -24.6     -184.8     -173.8       24       21

622 cells were swapped (324 LVT and 298 RVT to SLVT, 118 of them flops),
20 more were undone for hold, the SLVT share went from 25.00% to 25.43%, and
the router did not run (no cell added, no wire lost). Setup rounds: 102 paths
and 536 swaps, then 20 paths and 55, 10 and 21, 7 and 8, 6 and 2, with WNS
-7.1, -3.5, -3.1, -2.6 and -2.6 ps. The three paths left consist of SLVT
cells only, so threshold voltage alone cannot close them.

The func slacks of the ECO's own session equalled those of the separate
timing sessions. In signoff-4 the sign-off timing of the same database gave
the same -18.4 ps, so the flow's extraction serves the ECO's judgement.

The trial repaired hold in func only, where nothing missed. The shift-mode
misses of signoff-4 come mostly from the clock roots (runs/cts-4) and stayed.
The hold step now also takes each shift-mode miss whose data path starts or
ends at a port: that path is the func hold path to the same pin, so the
session tracks the miss by the shift slack plus the func slack gained. In a
second session on the same database (the repair alone, not timed again in
separate sessions), the setup rounds repeated the figures above, and the
hold step then slowed 237 cells on 123 such paths by one threshold step,
after which 79 still missed by its estimate and had no cell left with setup
to spare. Crossings that only shift mode times, such as the descriptor
FIFO's memory into its read data, are left to the clock roots.

In a first version the setup round reverted each hold-breaking swap while it
still read the other swaps' slacks, and one round then read -727.7 ps, which
the check at the end caught and undid every swap. The repair now reads all
slacks before it reverts anything, and undoes a whole round that loses setup.
