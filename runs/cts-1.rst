Clock tree trials
=================

The clock tree stage (flow/scripts/cts_pre.tcl and cts_post.tcl) was first
built on a copy of the place-4 database, with the timing repair after the
tree bounded so that the trial ended. The tree used BUFx12 LVT buffers and
clock wires estimated on M5. scripts/clock_report.tcl read the result with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - insertion (ps)
     - skew (ps)
     - port registers (ps)
   * - func SS
     - 437.2
     - 72.0
     - 384.5 to 437.2
   * - func FF
     - 259.3
     - 57.7
     - 215.6 to 259.3
   * - shift SS
     - 683.5
     - 57.6
     - 630.8 to 683.5

Nominal (the mean clk_dsp register arrival) was 400.8 ps against a plan near
310 ps, so insertion and the port window missed. The 17 macro clock pins
landed from -21.9 to -55.7 ps of nominal, within 25 ps of their plan. In
shift mode the scan clock reached the three root muxes over about 380 um of
unbuffered wire, since the flow's constraints hold scan_clk at 0 and nothing
buffers that net.

On the place-5 database two tree buffers were tried, each with the repair
bounded to one pass:

.. list-table::
   :header-rows: 1

   * - buffers
     - nominal at SS (ps)
   * - BUFx12_ASAP7_75t_L (place-4 trial)
     - 400.8
   * - BUFx12f_ASAP7_75t_SL
     - 285.6
   * - BUFx16f_ASAP7_75t_SL, clusters of 24 within 60 um
     - 295.2

The flow now builds the tree from BUFx12f SLVT buffers. The shift-mode path
of the scan clock is not yet buffered, and the clock report of these two
trials was not run, so insertion and skew with SLVT buffers come from the
first full run.

A trial on the placement of commit 0f2c115 gave the scan clock a clock of
its own while the tree was built, so that the tree builder buffered its net
to the three root muxes. Shift insertion rose to 389.3 ps (func 324.1 ps),
since the builder balanced the near clk_dsp mux against the far clk_mac and
clk_cfg muxes, and the worst pin in shift mode is a clk_dsp register. The
highest slew fell from 289.7 to 217.9 ps. The change was not adopted. A
buffer chain to the far muxes alone, leaving the clk_dsp mux on the short
wire, is the next step.
