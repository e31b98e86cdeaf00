Clock tree of run signoff-4: the east half, the macro taps and the scan roots
===========================================================================

Run signoff-4 failed the own clock report where signoff-3, with the same
scripts, had met it: clk_dsp registers from 244.9 to 344.5 ps at SS in func
(skew 99.6 ps against 80), 387.1 ps of insertion in shift (limit 350), and
one north port register 47.0 ps from the port mean in sign-off's clocks
check (limit 44.4 ps). Sign-off also found 24 hold misses in shift at FF,
worst -61.0 ps, from the descriptor FIFO's memory (clk_mac root) into its
read data (clk_dsp root), and output hold misses in shift on ``cfg_rdata``
and ``scan_out``, worst -15.0 ps.

What was read
-------------

The clock tree of the final database of signoff-4 and of signoff-3 was
walked from the ``clk_dsp`` pin with the slow libraries, the func
constraints and the placement estimate on each run's ``4_cts.odb`` (the
script stands outside the repository). Mean arrival of the clk_dsp
registers by 50 um column, ps, SS:

.. list-table::
   :header-rows: 1

   * - x (um)
     - signoff-3
     - signoff-4
   * - 0 to 50
     - 307.8
     - 315.0
   * - 100 to 150
     - 285.9
     - 293.3
   * - 200 to 250
     - 286.2
     - 309.6
   * - 250 to 300
     - 289.9
     - 332.9
   * - 300 to 350
     - 301.3
     - 348.7
   * - 350 to 400
     - 307.7
     - 363.0

The tree's levels are alike in both runs (depth 9 on average in every
column). The east half of signoff-4 loses its time between the first and
the third level: ``clkbuf_1_1_1_clk_regs`` sees a slew of 72.8 ps at its
input against 23.6 ps at its west twin, and the second-level buffers below
it 53 ps against 25 ps. The cause is the macro clock taps. cts_post.tcl hung
each macro clock pin on a buffer beside its macro and fed that buffer from
the tree net whose arrival fitted the plan of nominal minus 35 ps; its cost
counted 0.3 ps per um of wire to the tap and re-measured the tap's delay,
wire included, after each of four passes. In signoff-4 the second-level
nets arrived 12 ps later than in signoff-3 (nominal 300.8 ps against
285.1 ps, 9,988 registers against 9,486), so the passes moved the east
taps one level up: six taps hung on the net of ``clkbuf_1_1_1`` and one on
that of ``clkbuf_1_1_0``, with 11 to 115 um of wire each. Their wire and
pins loaded the east half's first-level trunk, which clocks about 5,000
registers.

The shift-mode figures follow from the roots. In shift, scan_clk reaches
the clk_dsp root through the pin's port buffer (19 ps), the AND2, which
stayed by the pin (31 ps), and the AO21 (38 ps): 42.6 ps more than the
functional clock at the root output at SS. The clk_mac and clk_cfg trees hold about 230
registers each, so in shift their registers clocked at 222 to 230 ps while
the clk_dsp registers clocked at 300 to 387 ps. At FF the descriptor FIFO's
memory flops clocked at 128 ps and its read data flops at 269 ps, and the
flow's hold repair could not add the 61 ps on the read data's D pins, which
also end the tight functional flush path (RSZ-0064).

Changes
-------

- Macro taps (flow/scripts/cts_post.tcl): each tap is tried on the eight
  tree nets that rank best by arrival plus 55 ps plus 0.6 ps per um of wire
  to its macro, all taps at once, one estimate per trial, and keeps the net
  that measured nearest its target. The tap stands beside its net's nearest
  pin and drives the wire to the macro itself. Nets that clock more than
  55% of the pins below the root (the root's own nets) and nets more than
  120 um from the macro pin are not taken.
- The AND2 of a root mux moves beside its AO21 when the AO21 lies within
  120 um of the scan_clk pin (60 um before). In signoff-4 the clk_dsp AO21
  stood at (202.4, 51.6) um, 61 um from the pin at (211.6, 103.6) um, so its
  AND2 stayed by the pin. The scan path to the clk_dsp root then ran through
  the port buffer (19 ps), the AND2 (31 ps, output slew 42 ps over the wire)
  and the AO21 (37.5 ps), 42.6 ps after the functional clock at the root
  output at SS; in signoff-3, where the AND2 had moved, 13.8 ps.
- The scan inputs of the clk_mac and clk_cfg root muxes get BUFx2 delay
  buffers beside the mux until the mean scan arrival at each far domain's
  registers lies within 10 ps of the clk_dsp registers' mean (SS, placement
  estimate). Only the scan branch of each mux changes.

Trials
------

Each trial built the tree on the placement of signoff-4 (its
``3_place.odb``, commit 3249dc3 RTL), six or eight threads; the figures are
cts_post.tcl's own report lines, at SS with the placement estimate, right
after the taps (before the port register delays and the repair). Nominal is
the clk_dsp registers' mean before the taps, 300.8 ps in every trial.

.. list-table::
   :header-rows: 1

   * - trial
     - taps
     - registers' mean after the taps
     - latest register
     - macro pins off plan by more than 10 ps
     - macro offsets from nominal
   * - A
     - beside the macro, four passes, no net above 30% of the pins, 70 um
     - 308.6
     - 364.7
     - 6
     - -74.0 to +11.9
   * - B
     - as A, tap beside its net
     - 303.4
     - 346.4
     - 5
     - -49.4 to +25.3
   * - C
     - as B, 120 um, scan_clk without its port buffer
     - 305.2
     - 346.4
     - 7
     - -72.5 to +25.8
   * - D
     - six trials per tap, no net above 30%
     - 303.6
     - 345.9
     - 4
     - -41.1 to +26.6
   * - E
     - six trials per tap, no net above 55%
     - 304.7
     - 350.6
     - 3
     - -41.1 to -8.4

In D, lane 7's macro (at the east edge) found no net early enough below the
30% limit and stayed 61.6 ps off its plan. E let it reach the east
first-level nets: every macro then lay within 26.6 ps of the plan, and the
registers' mean moved 1.1 ps against D. The flow takes E's limits with
eight trials per tap.

Trial A also balanced the scan roots: the mean scan arrival of the clk_mac
registers went from 254.1 to 349.5 ps and that of the clk_cfg registers from
253.4 to 350.1 ps, with five BUFx2 each, against 352.0 ps for clk_dsp.

Trial C left scan_clk without its port buffer. In the first start of the
next whole run, with E's taps and the same change, the mean scan arrival at
the clk_dsp registers read 359.4 ps (placement estimate, SS), 54.5 ps after
their functional mean, against 43.4 ps in trial A with the buffer. The
buffer stays, and that start was stopped in the tree stage for the AND2
rule above.

Trial F ran the flow's final settings (E's taps with eight trials, the
scan_clk port buffer, the AND2 reach of 120 um): the clk_dsp AND2 moved
beside its AO21, and the mean scan arrival at the clk_dsp registers read
327.0 ps, 22 ps after their functional mean. The clk_mac scan mean went
from 258.2 to 335.1 ps with four BUFx2 and the clk_cfg one from 258.7 to
318.3 ps with three.

The repair after the tree was not carried to its end in these trials, and
none of them was routed. The routed figures are those of the next whole run.

Gated nets
----------

From trial A on, the search for tap nets also passed through the clock
gates (to count the pins below each net), and so offered nets below a gate
as taps. Training macros took such nets: ``g_macro[1]`` and ``g_macro[2]``
in trials A and B (the commit stage's and the beat sums' or the squares'
gated clocks), ``g_macro[2]`` in C (the squares' half clock) and, from D on
and in run signoff-5, ``g_macro[2]`` on ``u_slope_fit/u_beat/clk_beat``. A
macro there is clocked only while its gate is open; sign-off's equivalence
check of signoff-5 failed on that clock pin. From commit 4531470 the search
counts the pins below a gate but never offers its nets. The offsets of
the trials and of signoff-5 therefore include one or two taps that a tree
built now cannot take.
