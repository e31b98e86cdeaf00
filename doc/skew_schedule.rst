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
figures below are from the clock tree database of run signoff-1 (4_cts.odb
of the RTL freeze, SLVT tree buffers), with parasitics estimated from the
placement. That run stopped in detailed routing, so no offsets have been
measured on a routed database yet. Nominal was 297.3 ps at SS and 189.2 ps
at FF. At SS the worst pin is 17.8 ps from its plan and 52.8 ps ahead of
nominal, within the limits of 25 and 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - clock pin
     - planned (ps)
     - SS, after CTS (ps)
     - FF, after CTS (ps)
   * - ``g_lane[0].u_lane/u_table/u_macro/clk``
     - -35.0
     - -27.1
     - -19.5
   * - ``g_lane[1].u_lane/u_table/u_macro/clk``
     - -35.0
     - -31.3
     - -23.4
   * - ``g_lane[2].u_lane/u_table/u_macro/clk``
     - -35.0
     - -47.8
     - -39.2
   * - ``g_lane[3].u_lane/u_table/u_macro/clk``
     - -35.0
     - -46.4
     - -37.6
   * - ``g_lane[4].u_lane/u_table/u_macro/clk``
     - -35.0
     - -47.7
     - -39.9
   * - ``g_lane[5].u_lane/u_table/u_macro/clk``
     - -35.0
     - -51.7
     - -44.0
   * - ``g_lane[6].u_lane/u_table/u_macro/clk``
     - -35.0
     - -35.3
     - -27.9
   * - ``g_lane[7].u_lane/u_table/u_macro/clk``
     - -35.0
     - -30.9
     - -24.0
   * - ``u_payload_buffer/u_lanes_high/u_macro/wclk``
     - -35.0
     - -41.1
     - -33.3
   * - ``u_payload_buffer/u_lanes_high/u_macro/rclk``
     - -35.0
     - -41.3
     - -33.5
   * - ``u_payload_buffer/u_lanes_low/u_macro/wclk``
     - -35.0
     - -37.4
     - -28.8
   * - ``u_payload_buffer/u_lanes_low/u_macro/rclk``
     - -35.0
     - -37.6
     - -29.0
   * - ``u_training_store/g_macro[0].u_ram/u_macro/clk``
     - -35.0
     - -45.4
     - -34.6
   * - ``u_training_store/g_macro[1].u_ram/u_macro/clk``
     - -35.0
     - -52.8
     - -41.6
   * - ``u_training_store/g_macro[2].u_ram/u_macro/clk``
     - -35.0
     - -39.1
     - -32.6
   * - ``u_training_store/g_macro[3].u_ram/u_macro/clk``
     - -35.0
     - -43.6
     - -35.3
   * - ``u_training_store/g_macro[4].u_ram/u_macro/clk``
     - -35.0
     - -42.5
     - -32.3

The register tree meets its own targets in func mode at this stage:
insertion 333.7 ps, port registers from 281.2 to 324.1 ps, and 68.4 ps of
skew among the unscheduled clk_dsp registers. In shift mode the insertion
is 375.3 ps, 25 ps over the limit, because the scan clock reaches the
clk_mac and clk_cfg root muxes over long unbuffered wire from the north
edge (290 ps of slew at the clk_mac mux). The flow's constraints hold
scan_clk at 0, so no step buffers that net. This is an open item of the
clock tree.
