Clock tree of run signoff-5: overloaded branch nets, port target and tap wires
=============================================================================

Run signoff-5's routed tree missed the own clock report twice: insertion
350.7 ps at SS in shift on the result FIFO memory (limit 350), and lane 0's
south port registers at 276.9 ps (window 280 to 350 ps). Its schedule
passed with 24.5 ps from plan on training macro 1 (limit 25), and its skew
with 75.5 ps (limit 80).

What was read
-------------

The final database of signoff-5 was timed with its SPEF, the slow
libraries and each mode's constraints, and its ``4_cts.odb`` with the
placement estimate (clock wires on M5, as the tree step estimates them);
the clock report (scripts/clock_report.tcl) was run on both, and each
clock buffer's input slew, input arrival and fanout were listed by a probe
that stands outside the repository.

- The estimate after the tree ranks the registers as routing does: over the
  9,988 clk_dsp registers the correlation of estimated and routed arrival
  in func at SS is 0.94; the routed arrival is 26.1 ps earlier on average
  (standard deviation 5.2 ps, 10.8 to 48.9 ps).
- The latest registers sit below a few east-side branch nets of the tree's
  fifth level, each of which drives many leaf buffers over 40 um:

  .. list-table::
     :header-rows: 1

     * - net
       - leaf buffers
       - worst load slew, estimate (ps)
       - worst load slew, routed (ps)
       - latest leaf output, routed (ps)
     * - clknet_5_27_0
       - 16
       - 159
       - 177
       - 316.8
     * - clknet_5_31_0
       - 21
       - 151
       - 160
       - 318.3
     * - clknet_5_21_0
       - 13
       - 193
       - 134
       - 301.9
     * - clknet_5_28_0
       - 18
       - 107
       - 109
       - 305.4

  Most other branch nets stay under 90 ps. ``clknet_5_31_0`` feeds the
  result FIFO's leaves at the east edge: its driver's output at 262.1 ps
  reached the farthest leaf input at 313.2 ps. Upsizing that driver or the
  leaf buffer moved the FIFO's flops by -0.9 and +3.8 ps (probe, routed
  parasitics held).
- In shift, scan_clk reaches the clk_dsp root's AO21 at 54.5 ps against
  20.0 ps for clk_dsp (port buffer 19.5 ps, wire 8.2 ps, AND2 18.9 ps), and
  every clk_dsp register clocks about 28 ps later than in func. An AND2x4
  in place of the AND2x2 gained 1.1 ps and an AND2x6 lost 3.3 ps (probe), so
  the roots stay as they are.
- Lane 0's south port registers hang directly on ``clknet_leaf_338``,
  whose estimate (313.4 ps) was within 8 ps of the port target of 320 ps,
  so they got no delay buffer; routed they clocked 36.5 ps under the
  estimate.
- The macro taps' routed offsets from nominal against their estimate grow
  earlier with the tap's wire: -35.7 ps at 115 um, -23.6 ps at 102 um,
  -19.4 ps at 97 um, -2.7 to +0.7 ps below 40 um. A least-squares line over
  16 macro pins gives 3.8 ps minus 0.276 ps per um (residual 5.4 ps).

Changes
-------

- Branch net split (flow/scripts/cts_post.tcl, before the macro taps): a
  tree net whose loads are all buffers (or the tree's dummy-load inverters)
  and whose worst load slew in the estimate passes BTA_CLOCK_SPLIT_SLEW
  (90 ps) gets a clone of its driver on the driver's input net; the clone
  stands halfway to the farther group of loads (two-means on the load
  positions) and takes that group. Up to three passes.
- Port register clock target 328 ps (was 320 ps): leaves whose port
  registers' mean estimate lies more than 8 ps under the target get a
  delay buffer.
- Macro tap trials count 0.28 ps per um of tap wire off the estimated
  arrival before they compare it with the target (BTA_MACRO_TAP_WIRE_GAIN).

Trials
------

Each trial built the tree and ran the tree step's repair on the placement
of signoff-5 (its ``3_place.odb``, which the next whole run repeated) with
seven or eight threads. The figures are the clock report on the trial's
``4_cts.odb`` with the placement estimate at SS, and the tree step's own
slack report at its end. None of the trials was routed. The first row is
signoff-5's own tree, read the same way.

.. list-table::
   :header-rows: 1

   * - trial
     - split slew, passes; port target; tap wire gain
     - insertion (shift)
     - port registers (func)
     - skew
     - schedule from plan
     - setup WNS / TNS after the tree step
   * - signoff-5
     - none; 320 ps; none
     - 372.6
     - 310.6 to 345.0
     - 75.5
     - 21.9
     - -21.2 / -989
   * - A
     - 100 ps, one pass; 328 ps; none
     - 364.1
     - 319.9 to 336.3
     - 65.3
     - 22.0
     - -13.6 / -384
   * - B
     - 80 ps, one pass; 328 ps; none
     - 364.1
     - 320.6 to 338.6
     - 75.8
     - 23.5
     - -13.5 / -392
   * - C
     - 100 ps, three passes; 328 ps; none
     - 359.5
     - 320.9 to 336.7
     - 62.5
     - 24.4
     - -13.9 / -287
   * - D
     - 90 ps, three passes, dummy loads allowed; 328 ps; none
     - 357.5
     - 320.1 to 335.6
     - 59.9
     - 24.7
     - -18.2 / -341
   * - E
     - as D; tap wire gain 0.28 ps/um
     - 358.1
     - 316.9 to 336.2
     - 62.7
     - 26.7 (estimate; see below)
     - -9.6 / -137

A and B split only nets whose loads were all buffers. The tree builder
hangs an inverter as a dummy load on some branch nets, and those nets
(``clknet_5_28_0``, whose leaves held the latest registers of A to C) were
skipped until D. In A and C, ``clknet_5_21_0`` gave only two of its 13
loads to the clone on the first pass, since one or two of its loads lie far
from the rest; C and D split it again until its slew fell to 51 ps. In D
the gated net ``u_slope_fit/u_commit/clk_work`` passed 90 ps and was split
three times without a gain (90.7 ps throughout): its worst slew is one far
load's wire. The split keeps such a clone; it changes nothing logically,
but it is three buffers spent for nothing.

Routed figures were projected from the estimate by taking each register's
own difference between estimate and routed arrival in signoff-5, bounded to
8 ps around the median. For D: func latest 311.8 ps, shift latest 339.6 ps,
port registers 289.7 to 311.8 ps, skew about 62 ps. The same projection for
the macro offsets put training macro 1 at 26.3 ps from its plan in D (its
tap took a net 116 um away); that led to the tap wire gain.

E is the flow's setting (commit 08737be). With the tap wire gain the trials
took longer tap wires where the net fitted (five taps of 108 to 117 um),
and the estimate's schedule reads 26.7 ps from plan, since the estimate
puts long taps late. With the line above (3.8 ps minus 0.276 ps per um on
each macro's estimated offset) the projected routed offsets lie from -45.6
to -27.9 ps, 10.6 ps from plan at worst; the line's residual on signoff-5
was 5.4 ps, at most 11.6 ps. The projected routed figures of the registers
in E: func latest 310.8 ps, shift latest 338.3 ps, port registers 289.1 to
310.8 ps, skew about 63 ps.
