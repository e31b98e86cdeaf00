Placement at COEF_WIDTH 8 with a setup repair
=============================================

The RTL of commit b9421b5 (COEF_WIDTH 8, the fit before its pipelining) was
taken through placement with a setup repair added after detailed placement
(``repair_timing -setup -repair_tns 100``), to see how much of the miss of
place-1 sizing and threshold swaps recover.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at synthesis
     - 108,149
   * - core
     - 370.872 x 92.340 um; lane columns 39.58 um, centre column 54.22 um
   * - cell area after placement
     - 20,125 um2, 59% of the core
   * - setup at SS before the repair
     - WNS -418.5 ps, 3,067 endpoints
   * - after the repair (20 minutes, 4,733 cells resized, 212 buffers)
     - WNS -376.6 ps, TNS -521.8 ns, 2,990 endpoints

The repair's own log line::

    final |  7 |  4733 |  212 |  33 |  396 |  +0.2% | -372.848 | -510068.1 | -513278.4 |  2990 | u_slope_fit.product_u[51]

Worst endpoints after it::

    u_slope_fit.product_u[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  843.56 1220.16 -376.59
    g_lane[4].u_lane.u_cordic.x_stage[1][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  835.10 1187.95 -352.86

Diagnosis
---------

The repair recovered 42 ps. The slope products and the CORDIC's
two-iteration stages are over the period by about 40% even with SLVT cells
on the path, so they are structural and need more pipeline stages or faster
adders, not sizing. The repair step was taken out of the flow again, since it
costs 20 minutes of every CI run for little. The fit was then pipelined
(commit "Fit pipelined for the period"), and the lane's CORDIC and issue paths are
being reworked.

Density by column (cells over the free area) was within 56 to 63% in the
lanes and the centre, 40% in the register port's column and 41 to 53% in the
MAC port's column, much as in place-1.
