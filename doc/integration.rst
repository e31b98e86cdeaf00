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
``mac_*``) is on the east edge with the ports of scan chain 14
(``scan_in[14]``, ``scan_out[14]``), and the register port (``clk_cfg``,
``rst_cfg_n``, ``cfg_*``) with the other scan ports (``scan_en``,
``scan_in``, ``scan_out``) on the west edge. The outline of the current
floorplan is given in doc/floorplan.rst. It is not frozen yet.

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

The routed database, GDS, LEF, Liberty, netlist and SPEF are not produced
yet, because the flow ends at placement. The constraints for both modes are
in constraints/.
