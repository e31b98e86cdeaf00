Coefficient width
=================

``COEF_WIDTH`` is the rotator coefficient width and the block's main area
parameter, accepted from 8 to 12. The whole design was synthesized at 8, 10
and 12 with the flow's synthesis settings (flow/config.mk, yosys with
``-noabc`` and no adder map, LVT, RVT and SLVT), and the mapped cells counted
from the synthesis statistics.

.. list-table::
   :header-rows: 1

   * - COEF_WIDTH
     - standard cells
     - cell area (um2)
   * - 8
     - 107,997
     - 17,100
   * - 10
     - 114,929
     - 17,821
   * - 12
     - 116,491
     - 18,100

Width 8 comes nearest the planned 50,000 cells, so ``COEF_WIDTH`` is 8. The
design is still more than twice the estimate at that width. One lane maps to
about 7,400 cells (4,700 of them in the CORDIC), so the eight lanes take about
60,000. The slope fit, with its per-lane regression products, its 36 by 18 bit
slope multiply-add and the commit and quality arithmetic, takes most of the
rest. No function was cut or added to move the count. The ceiling of the
limits (``cells = 100000``, with synthesis allowed 1.5 times that) holds.

Zero-rotation beats pass around the multiplier, so width 8 leaves idle and
unrotated beats bit-exact (bench run ``extremes``, also built at 10 and 12).
Rotated payload at width 8 lies within 2 LSB of the undelayed bins in the
model check, against 1 LSB at 10 and 12.
