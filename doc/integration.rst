Integration notes
=================

This page is for you if you place ``bta`` in the receiver. The chip holds
eight copies, two polarizations times four block pipes, each between its FFT
and IFFT neighbours. Ports and registers are given in the interface
description, and the function in the specification.

Placement and pins
------------------

The block is a 4:1 strip with its long edges north and south. The north edge
carries the FFT input (``fft_*``) and, at its centre, ``clk_dsp``,
``rst_dsp_n``, ``scan_clk`` and ``test_mode``. The south edge carries the
IFFT output (``ifft_*``). Lane ``j``'s 16 data bits lie over its own column on
both edges, in lane order from west to east, so the FFT and IFFT blocks can
abut with straight wiring. The MAC port (``clk_mac``, ``rst_mac_n``,
``mac_*``) is on the east edge, and the register port (``clk_cfg``,
``rst_cfg_n``, ``cfg_*``) with the scan ports (``scan_en``, ``scan_in``,
``scan_out``) on the west edge. The outline of the current floorplan is given
in doc/floorplan.rst. It is not frozen yet.

Signals use M1 to M7. M8 and M9 carry only power, and the block is fed over
its M9 straps, so your grid must drop onto them.

Clocks
------

``clk_dsp`` must be synchronous with both neighbours. Port budgets count from
the mean clock arrival at the block's registers (360 ps in and out on the
north and south ports, 1.45 ns on the MAC port, 5.5 ns on the register port).
``clk_mac`` and ``clk_cfg`` may be asynchronous to ``clk_dsp`` and to each
other. Every clock must run while its reset is held.

Bring-up sequence
-----------------

1. Hold each reset for at least its minimum length (80 ns for ``rst_dsp_n``
   and ``rst_cfg_n``, 20 ns for ``rst_mac_n``) with all clocks running.
2. Write the cos/sin table, normally with TABLE_ALL writes of the table that
   the specification's Rotator section gives.
3. Write the 64 training words of each of the five training macros.
4. Write CTRL with the commit bit, and poll STATUS until commit busy is low.
   Check that STATUS.commit_valid is set and commit_refused is clear, and
   read COMMIT_INFO.
5. Set CTRL.enable. Ingress starts at the next block start.

To change a table or the training store later, clear CTRL.enable, wait for
STATUS.stopped, write, commit again, then enable.

MAC interface
-------------

Hand over each burst's descriptor at least 8 ns before the burst's 64th
preamble beat reaches the north port. Results return in burst order. A result
with status 0011 is the reset result after ``rst_dsp_n``: discard every tag
that you handed over and have not had back, and send the next descriptor
only after the preamble of the burst in progress has ended. A result with
status bit 0 took no descriptor and carries tag 0. After such an error, you
can flush the descriptor FIFO with CTRL bit 2.

Scan
----

Scan is full scan with 16 chains on ``scan_in`` and ``scan_out``, each within
one clock domain. In shift mode set ``test_mode`` and ``scan_en`` high and
clock ``scan_clk``. The chains are not stitched yet, so ``scan_out`` is tied
low in this release.

Hand-off views
--------------

``make views`` writes the views from the final routed database into
build/views. An ECO stage can point ``HANDOFF_ODB`` and ``HANDOFF_GDS`` at its
own database and GDS. The LEF abstract and both timing models are also kept
in views/, where ``make update-views`` copies them after a run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - bta.gds
     - the final GDS
   * - bta.lef
     - abstract with the outline, every signal pin on its layer and place,
       the VDD and VSS pins on the M9 straps, and obstructions on M1 to M9
       (on M9 only between the supply pins)
   * - bta.v, bta_physical.v
     - final netlist, without and with the fill, decap and tap cells (the
       second with supply pins)
   * - bta_ss.lib, bta_ff.lib
     - timing models at SS and FF in functional mode
   * - bta_ss.spef, bta_ff.spef
     - parasitics of the final database, extracted with the platform's rules
   * - bta_func.sdc, bta_shift.sdc
     - the constraints of both modes as plain SDC commands, with every
       comment and exception reason kept

Each model is written in a session with only its corner loaded, so the fast
model has fast clock-to-output times. It gives setup and hold at every
input, the clock-to-output time of every output, and the clock latency of
the port registers (``min_clock_tree_path`` and ``max_clock_tree_path``).
The model already carries the block's 5% OCV derates and the 10% derate on
the SRAMs, so you must not derate the ``bta`` instance again at the top.

A few things are not in the models:

* An arc has one delay table, taken from the latest path. The earliest
  clock-to-output time is 40 to 120 ps shorter on some outputs, so judge
  hold at the receivers of ``bta``'s outputs on the netlist with its SPEF.
* The reset pins are bounded by ``set_max_delay -ignore_clock_latency``,
  which a Liberty arc cannot express. Their arcs include the clock latency
  of the reset synchronizers.
* The tables of the scan outputs come out 10 to 19 ps early at a 4 fF load,
  and are flatter than the netlist's over load. These pins carry no data in
  functional mode.
* There is no model of scan shift mode. Time shift on the netlist with
  bta_shift.sdc.

The SDC files are in ps and fF. Read a Liberty in ps, such as the standard
cells or a ``bta`` model, before the macros' Liberty, which is in ns,
because the first library read sets the units of the constraints. The port
budgets in the SDC count from a register of the block (``-reference_pin``),
which only a session with the netlist can resolve.
