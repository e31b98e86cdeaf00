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
figures below are from the clock tree database (4_cts.odb), with parasitics
estimated from the placement, and not from the routed database, which has not
been built yet. Nominal was 400.8 ps at SS and 226.6 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - clock pin
     - planned (ps)
     - SS, after CTS (ps)
     - FF, after CTS (ps)
   * - ``g_lane[0].u_lane.u_table.u_macro/clk``
     - -35.0
     - -21.9
     - -13.0
   * - ``g_lane[1].u_lane.u_table.u_macro/clk``
     - -35.0
     - -27.5
     - -18.5
   * - ``g_lane[2].u_lane.u_table.u_macro/clk``
     - -35.0
     - -31.7
     - -22.4
   * - ``g_lane[3].u_lane.u_table.u_macro/clk``
     - -35.0
     - -36.5
     - -25.2
   * - ``g_lane[4].u_lane.u_table.u_macro/clk``
     - -35.0
     - -36.6
     - -27.3
   * - ``g_lane[5].u_lane.u_table.u_macro/clk``
     - -35.0
     - -32.7
     - -23.0
   * - ``g_lane[6].u_lane.u_table.u_macro/clk``
     - -35.0
     - -55.7
     - -37.1
   * - ``g_lane[7].u_lane.u_table.u_macro/clk``
     - -35.0
     - -47.8
     - -29.1
   * - ``u_payload_buffer.u_lanes_high.u_macro/wclk``
     - -35.0
     - -30.3
     - -20.9
   * - ``u_payload_buffer.u_lanes_high.u_macro/rclk``
     - -35.0
     - -30.6
     - -21.1
   * - ``u_payload_buffer.u_lanes_low.u_macro/wclk``
     - -35.0
     - -28.0
     - -19.0
   * - ``u_payload_buffer.u_lanes_low.u_macro/rclk``
     - -35.0
     - -28.1
     - -19.2
   * - ``u_training_store.g_macro[0].u_ram.u_macro/clk``
     - -35.0
     - -27.1
     - -18.1
   * - ``u_training_store.g_macro[1].u_ram.u_macro/clk``
     - -35.0
     - -31.4
     - -22.1
   * - ``u_training_store.g_macro[2].u_ram.u_macro/clk``
     - -35.0
     - -41.8
     - -29.4
   * - ``u_training_store.g_macro[3].u_ram.u_macro/clk``
     - -35.0
     - -34.8
     - -25.6
   * - ``u_training_store.g_macro[4].u_ram.u_macro/clk``
     - -35.0
     - -49.2
     - -30.5

At this stage every pin is within 25 ps of its plan at SS (the worst is lane 6's
table at -55.7 ps, 20.7 ps from plan). The register tree itself misses its
targets. Nominal is 400.8 ps against the planned 310, the clk_dsp registers
arrive from 365.2 to 437.2 ps, and the port registers from 384.5 to 437.2 ps,
above the 350 ps window. In the shift mode the insertion is 683.5 ps. The AND2 of
scan_clk and test_mode drives all three root muxes over about 380 um of
unbuffered wire (560 ps of slew at the clk_mac mux), because the flow's
constraints hold scan_clk at 0 and no step buffers that net. These are open items of the clock tree.
