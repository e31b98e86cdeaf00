Placement with the reworked lane (CI run)
=========================================

A clean clone of commit 9307645 was run through ``bash .ci/run``. It passed:
lock, design, bench (17 of 17) and mutants in signoff, then synthesis,
floorplan and placement, ``signoff --early`` (lock, placement, constrained,
sdc, exceptions) and the floorplan check (72 of 72). The lane now holds each
beat's table phase in a register fed one cycle ahead, registers its table
read data, reduces all partial products in the multiplier's first stage and
folds the CORDIC's quadrant step into iteration 0. Latency is 29 cycles.

.. list-table::
   :header-rows: 1

   * - item
     - place-3
     - place-4
   * - standard cells at synthesis
     - 102,514
     - 102,538
   * - core (um)
     - 363.582 x 90.720
     - 363.906 x 90.720
   * - WNS at SS, ideal clocks, no repair (ps)
     - -362.2
     - -305.8
   * - TNS (ns)
     - -464.5
     - -300.0

Worst endpoints::

    u_slope_fit.product_d[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  834.98 1140.76 -305.79
    u_slope_fit.partial[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  835.01 1134.80 -299.79

The lane's paths left the top of the list, and the slope products of the fit
set the worst slack. Unit runs of the lane alone put its CORDIC stages within
a few ps of zero and its other paths at +25 ps or better. In a flat ABC
mapping every path is slowed toward the design's longest one, so the lane's
figures in the full design follow the fit's until the slope products are split
further or synthesis maps per module.
