Placement with per-module mapping and the split fit
====================================================

Run place-5 took the RTL with the slope fit split into five stage modules
(beat sums, block sums, sum of squares, slope products and the parent) through
synthesis, floorplan and placement, with ``SYNTH_HIERARCHICAL = 1`` and
``SYNTH_MINIMUM_KEEP_SIZE = 0``, and with scan stitching after global
placement. It ran in the working tree at 8 threads.

Cause
-----

In place-4 every module missed by about the same amount, a 28-bit add by
-169 ps as much as the fit's products by -306 ps. The worst paths ended in
chains of ripple-carry cells. ABC maps a flat netlist for delay and then
recovers area on every path up to the longest one, so one deep stage in the
fit set the depth of the lanes and the unwrap too. Two steps were taken:

* synthesis maps each module on its own, so that a module's paths relax only
  toward its own longest path (a trial on the place-4 RTL alone took the lanes
  from -269 ps to -38 ps and the TNS from -300 ns to -32 ns)
* the fit was split so that no stage module holds a deep operator beside
  shallow ones. The slope products multiply registered operands only (one
  cycle more), and the sum of squares, which serves only the quality, runs
  three cycles behind the sums with its magnitude, square and beat sum in
  stages of their own

Latency is now 30 cycles of the 32 allowed.

.. list-table::
   :header-rows: 1

   * - item
     - place-4
     - place-5
   * - standard cells at synthesis
     - 102,538
     - 130,770
   * - cell area at synthesis (um2)
     - 
     - 19,531
   * - core (um)
     - 363.906 x 90.720
     - 395.604 x 98.550
   * - scan chains
     - not stitched
     - 16 (14 clk_dsp of 674 or 675, clk_mac 210, clk_cfg 195)
   * - WNS at SS, ideal clocks, no setup repair (ps)
     - -305.8
     - -136.3
   * - TNS (ns)
     - -300.0
     - -11.4

Worst groups of endpoints at placement (module, failing endpoints, worst
slack in ps)::

    u_slope_fit/u_unwrap     90  -136.3
    u_slope_fit/u_product    46   -90.2
    u_slope_fit/u_squares    79   -62.0
    g_lane                  263   -58.2
    u_slope_fit/u_beat       10   -43.4

The worst path now runs from the transport registers of the top level into
the unwrap's prediction stage (``predict_mag_sum``, ``predict_carry_product``).
Its cells are weak RVT gates on long wires, which the setup repair after the
clock tree resizes. A repair trial on this placement took the worst endpoint
from -136 ps to -59 ps in 200 passes. The aim of -44 ps at placement, before
any repair, is still missed, so the item stays open with this figure.

Cells rose by 28%, since per-module mapping shares no logic across module
boundaries and keeps equal registers of different lanes apart. The density
map stays even (lanes 51 to 60%, the east end of lane 7 35%).
