Skew schedule
=============

Every register of ``clk_dsp`` is clocked at nominal, the mean arrival of the
unscheduled ``clk_dsp`` registers in the functional mode, except for one
scheduled group. That group is the clock pins of the 15 SRAM macros (17 pins,
since each register file has a read and a write clock), which are clocked
35 ps ahead of nominal. The north and south port registers are unscheduled,
but they must also arrive between 280 and 350 ps to match the neighbouring
blocks. The limits are those of the specification, section Clock tree and
skew schedule.

Planned offsets
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - group
     - offset from nominal (ps)
     - reason
   * - unscheduled registers
     - 0
     - they share one balanced tree, so that a path between two of them sees only the tree's own skew (80 ps at most)
   * - SRAM clock pins (``fakeram7_*`` ``clk``, ``fakeregfile_128x64`` ``rclk`` and ``wclk``)
     - -35
     - every table and training read carries 218 ps of access time into the rotators and the correlator, so an earlier clock gives those read paths 35 ps more. The macro inputs need about 50 ps of hold, and the earlier capture edge covers most of it without delay buffers on each address and data pin
   * - north and south port registers
     - 0, inside an absolute window of 280 to 350 ps
     - the FFT and IFFT blocks time their ports against this latency

Each SRAM clock pin must land within 25 ps of its plan after routing, and
within 60 ps of nominal.

How the schedule is built
-------------------------

The clock tree builder would put the macros on a tree of their own, apart
from the registers. flow/scripts/cts_pre.tcl therefore takes the 17 macro
clock pins off their net before the tree is built, and
flow/scripts/cts_post.tcl hangs them back on the register tree once it
exists. Each pin gets a buffer of its own (``macro_clock_tap_N``, a
``BTA_MACRO_CLOCK_BUFFER`` cell placed just outside the macro's halo), and
that buffer is fed from the tree net whose arrival, plus the buffer's own
delay, lands nearest nominal minus 35 ps. Wire to the tap costs 0.3 ps per
micron in that choice. The script measures every pin, moves each tap that
misses by more than 10 ps, and repeats this up to four times. The taps are
then marked don't-touch, so that timing repair leaves them alone.

Changing the offset is a matter of ``BTA_MACRO_CLOCK_OFFSET`` in
flow/finish.mk (in ps). The tree's levels lie 10 to 35 ps apart, so the
achieved offsets spread around the plan by up to about 20 ps.

Achieved offsets
----------------

scripts/clock_report.tcl measures the offsets (see the Own sign-off checks
page) and writes them to build/checks/clock_report/skew_schedule.tsv. The
figures below are from the routed database of run signoff-2, with the
extracted SPEF at both corners. Nominal was 269.0 ps at SS. At SS the worst
pin is 12.7 ps from its plan and 47.7 ps ahead of nominal, within the limits
of 25 and 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - clock pin
     - planned (ps)
     - SS, routed (ps)
     - FF, routed (ps)
   * - ``g_lane[0].u_lane/u_table/u_macro/clk``
     - -35.0
     - -28.6
     - -20.7
   * - ``g_lane[1].u_lane/u_table/u_macro/clk``
     - -35.0
     - -33.1
     - -25.0
   * - ``g_lane[2].u_lane/u_table/u_macro/clk``
     - -35.0
     - -43.2
     - -35.2
   * - ``g_lane[3].u_lane/u_table/u_macro/clk``
     - -35.0
     - -41.7
     - -33.5
   * - ``g_lane[4].u_lane/u_table/u_macro/clk``
     - -35.0
     - -44.0
     - -36.0
   * - ``g_lane[5].u_lane/u_table/u_macro/clk``
     - -35.0
     - -47.7
     - -39.8
   * - ``g_lane[6].u_lane/u_table/u_macro/clk``
     - -35.0
     - -35.3
     - -27.4
   * - ``g_lane[7].u_lane/u_table/u_macro/clk``
     - -35.0
     - -31.4
     - -23.7
   * - ``u_payload_buffer/u_lanes_high/u_macro/wclk``
     - -35.0
     - -40.5
     - -32.4
   * - ``u_payload_buffer/u_lanes_high/u_macro/rclk``
     - -35.0
     - -40.5
     - -32.3
   * - ``u_payload_buffer/u_lanes_low/u_macro/wclk``
     - -35.0
     - -37.7
     - -29.4
   * - ``u_payload_buffer/u_lanes_low/u_macro/rclk``
     - -35.0
     - -38.2
     - -30.0
   * - ``u_training_store/g_macro[0].u_ram/u_macro/clk``
     - -35.0
     - -40.5
     - -30.4
   * - ``u_training_store/g_macro[1].u_ram/u_macro/clk``
     - -35.0
     - -46.4
     - -36.0
   * - ``u_training_store/g_macro[2].u_ram/u_macro/clk``
     - -35.0
     - -37.9
     - -31.8
   * - ``u_training_store/g_macro[3].u_ram/u_macro/clk``
     - -35.0
     - -26.8
     - -22.2
   * - ``u_training_store/g_macro[4].u_ram/u_macro/clk``
     - -35.0
     - -26.7
     - -22.4

On the routed database the tree meets insertion and skew in both modes:
297.3 ps in func and 321.2 ps in shift at SS, and 55.4 ps of skew among the
unscheduled clk_dsp registers. The scan clock reaches the far root muxes
through buffer chains (runs/cts-2), so the clk_mac and clk_cfg registers
arrive by 278.2 ps in shift. The port registers miss their window: the north
ones arrive from 256.5 to 285.6 ps and the south ones from 263.2 to 285.6 ps
in func at SS, against 280 to 350 ps. The routed tree is 15 ps faster than
the placement estimate of the tree step (nominal 269.0 ps against 284.0 ps in
the same run), and no step yet delays the port registers' leaves. This is an
open item of the clock tree.
