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

The port registers are the registers in the fan-out of the ``fft_*`` inputs
and the fan-in of the ``ifft_*`` outputs. The balanced tree puts them at
nominal, which lay below 280 ps once routed in run signoff-2, so
flow/scripts/cts_post.tcl delays their leaves before the constraints are read
again. Each leaf net that clocks port registers gets a buffer
(``port_clock_delay_N``) in front of them, and a second one where the first
leaves them more than 8 ps early. The cell is tried from the
``BTA_PORT_CLOCK_BUFFERS`` list and the one that lands their mean arrival
nearest ``BTA_PORT_CLOCK_TARGET`` (320 ps at the placement estimate) with at
most ``BTA_PORT_CLOCK_SLEW`` (55 ps) at the registers is kept. The target
sits above the window's middle, because the routed tree arrived 17 to 33 ps
earlier than its placement estimate in run signoff-2.

Changing the offset is a matter of ``BTA_MACRO_CLOCK_OFFSET`` in
flow/finish.mk (in ps). The tree's levels lie 10 to 35 ps apart, so the
achieved offsets spread around the plan by up to about 20 ps.

Achieved offsets
----------------

scripts/clock_report.tcl measures the offsets (see the Own sign-off checks
page) and writes them to build/checks/clock_report/skew_schedule.tsv. The
figures below are from the routed database of run signoff-3, with the
extracted SPEF at both corners. Nominal was 284.7 ps at SS. At SS the worst
pin is 18.5 ps from its plan and 53.5 ps ahead of nominal, within the limits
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
     - -33.6
     - -25.7
   * - ``g_lane[1].u_lane/u_table/u_macro/clk``
     - -35.0
     - -38.2
     - -30.0
   * - ``g_lane[2].u_lane/u_table/u_macro/clk``
     - -35.0
     - -51.2
     - -42.5
   * - ``g_lane[3].u_lane/u_table/u_macro/clk``
     - -35.0
     - -40.4
     - -32.2
   * - ``g_lane[4].u_lane/u_table/u_macro/clk``
     - -35.0
     - -49.8
     - -42.2
   * - ``g_lane[5].u_lane/u_table/u_macro/clk``
     - -35.0
     - -53.5
     - -45.7
   * - ``g_lane[6].u_lane/u_table/u_macro/clk``
     - -35.0
     - -42.5
     - -34.7
   * - ``g_lane[7].u_lane/u_table/u_macro/clk``
     - -35.0
     - -38.8
     - -31.1
   * - ``u_payload_buffer/u_lanes_high/u_macro/wclk``
     - -35.0
     - -46.7
     - -39.0
   * - ``u_payload_buffer/u_lanes_high/u_macro/rclk``
     - -35.0
     - -46.5
     - -38.8
   * - ``u_payload_buffer/u_lanes_low/u_macro/wclk``
     - -35.0
     - -43.9
     - -35.6
   * - ``u_payload_buffer/u_lanes_low/u_macro/rclk``
     - -35.0
     - -44.1
     - -35.8
   * - ``u_training_store/g_macro[0].u_ram/u_macro/clk``
     - -35.0
     - -41.8
     - -33.6
   * - ``u_training_store/g_macro[1].u_ram/u_macro/clk``
     - -35.0
     - -45.8
     - -37.9
   * - ``u_training_store/g_macro[2].u_ram/u_macro/clk``
     - -35.0
     - -41.1
     - -35.1
   * - ``u_training_store/g_macro[3].u_ram/u_macro/clk``
     - -35.0
     - -31.9
     - -28.7
   * - ``u_training_store/g_macro[4].u_ram/u_macro/clk``
     - -35.0
     - -42.0
     - -32.7

On the routed database the tree meets insertion and skew in both modes:
333.0 ps in shift and 319.2 ps in func at SS, and 59.6 ps of skew among the
clk_dsp registers. The north port registers arrive from 296.7 to 319.2 ps
and the south ones from 291.0 to 317.0 ps in func at SS, inside the window of
280 to 350 ps. The delayed leaves landed 310.6 to 331.7 ps at the placement
estimate of the tree step, so the routed tree again came in earlier than
that estimate, by 12 to 20 ps at the ends of the range (run signoff-3).
