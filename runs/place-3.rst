Placement with the pipelined fit (CI run)
=========================================

A clean clone of commit afdd4f6 was run through ``bash .ci/run``, which
calls ``make test``: the model check, ``signoff --only
lock,design,bench,mutants``, synthesis, floorplan and placement (no setup
repair), ``signoff --early`` and the floorplan check. The whole run took
about 35 minutes and passed. The fit had been pipelined into nine stages
for the slope; the lane was unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at synthesis
     - 102,514
   * - core
     - 363.582 x 90.720 um; lane columns 38.66 um, centre column 54.27 um
   * - cell area after placement
     - 19,151 um2, 58% of the core
   * - setup at SS, ideal clocks, no repair
     - WNS -362.2 ps, TNS -464.5 ns
   * - signoff --early
     - lock, placement (taps), constrained, exceptions and sdc pass
   * - mutants
     - pass (26 of 30 and 16 of 20 needed), with 8 survivors; the bench was improved afterwards

Worst endpoints::

    u_slope_fit.product_d[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  835.03 1197.25 -362.21
    u_slope_fit.product_u[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  843.34 1201.13 -357.79

Diagnosis
---------

The slope products now run on one half-size array over two stages, but each
stage is still a 28 by 13 bit multiply plus accumulation, about 1.2 ns at SS.
Splitting them once more (four partial-product stages) is the next step; the
latency budget has four spare cycles. The cell count fell by 5,600 because
Sfu is formed from lane weights without per-lane multipliers.

Density by column was 51 to 62% in the lanes and the centre, 40% in the
register port's column north half and 43 to 51% in the MAC port's column.
