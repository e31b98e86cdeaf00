First full-size placement
=========================

The first synthesis of the complete RTL, at ``COEF_WIDTH`` 10, was taken
through floorplan, global and detailed placement with the flow of flow/ on 8
threads (29 minutes from scratch: synthesis 7:00, floorplan 6:43, placement
12:40). A second run after a comment-only change gave a bit-identical
netlist and placed database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at synthesis
     - 114,527 (9,545 flops, 17% SLVT)
   * - core
     - 378.162 x 94.230 um, 53.5% at the floorplan, 59% after placement
   * - lane columns, centre column
     - 40.50 um, 54.16 um
   * - setup at SS, ideal clocks, before setup repair
     - WNS -341.1 ps, TNS -404 ns, 2,887 endpoints
   * - static IR estimate (20% activity, macros at the specified power)
     - 9.2 mV on VDD and 10.9 mV on VSS, 1.6% (estimate)

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack (ps)
   * - commit constant ``cr`` to the slope product (one-stage 36 by 18 multiply)
     - 77
     - -341
   * - issue delay to the beat-0 table address of lane 5, across the strip
     - 23
     - -313
   * - unwrap outputs to the regression squares and phases
     - 135
     - -298
   * - CORDIC stage to stage (two iterations a stage, finding R9)
     - 1,365
     - -277
   * - quality arithmetic
     - 150
     - -277
   * - complex multiplier to the CORDIC's first stage
     - 249
     - -252
   * - table read data through the read-back mux into the bridge
     - 32
     - -222

The CORDIC's two-iteration stages miss by up to 277 ps before any sizing or
threshold swap. Unit runs of the lane alone closed them only with SLVT on
the path (204 cells), so R9's budget of two iterations a stage holds only with
SLVT at the slow corner. The slope stage (R11) misses because its
multiply-add was written in one stage, not because the budget is short: the
latency budget keeps five spare cycles.

Density (R10)
-------------

The placement density by column and half, cells over the free area, from
flow/scripts/place_report.tcl:

.. list-table::
   :header-rows: 1

   * - column
     - south
     - north
   * - 0
     - 55.7%
     - 34.9%
   * - 1
     - 64.1%
     - 58.9%
   * - 2
     - 59.6%
     - 59.8%
   * - 3
     - 62.7%
     - 62.6%
   * - centre
     - 62.4%
     - 61.8%
   * - 4
     - 61.1%
     - 61.8%
   * - 5
     - 58.9%
     - 60.1%
   * - 6
     - 53.7%
     - 61.0%
   * - 7
     - 47.9%
     - 49.3%

The centre column holds the fit at the same density as the lanes, so the
54 um column of R10 serves. The ends are light: the register port's column
north half is at 35%.

Fix that followed
-----------------

``COEF_WIDTH`` was set to 8 (runs/coef_width.rst), and a setup repair step
was tried after detailed placement. That run is place-2. The fit and the
lane's issue, CORDIC and read-back paths were then reworked in the RTL.

Not run: clock tree, routing, hold, shift-mode timing.
