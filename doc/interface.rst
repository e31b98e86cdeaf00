Interface
=========

This page lists what you see at the ports and registers of ``bta``. The
function behind them is given in the specification (doc/specification.rst).
All ports are synchronous to the clock named in their row and sampled on its
rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_dsp
     - in
     - 1
     - 
     - north
     - datapath clock, 1.125 GHz
   * - rst_dsp_n
     - in
     - 1
     - async
     - north
     - datapath reset, active low
   * - scan_clk
     - in
     - 1
     - 
     - north
     - scan shift clock
   * - test_mode
     - in
     - 1
     - static
     - north
     - selects ``scan_clk`` at every clock root
   * - fft_valid
     - in
     - 1
     - clk_dsp
     - north
     - a beat is present
   * - fft_sob
     - in
     - 1
     - clk_dsp
     - north
     - beat 0 of a block
   * - fft_burst
     - in
     - 1
     - clk_dsp
     - north
     - the block belongs to a burst
   * - fft_first
     - in
     - 1
     - clk_dsp
     - north
     - the block is the first of a burst
   * - fft_data
     - in
     - 128
     - clk_dsp
     - north
     - eight bins, lane ``j`` in ``[16j+15:16j]``, I low byte, Q high byte
   * - ifft_valid, ifft_sob, ifft_burst, ifft_first
     - out
     - 1 each
     - clk_dsp
     - south
     - as on the north port, for the output stream
   * - ifft_data
     - out
     - 128
     - clk_dsp
     - south
     - eight corrected bins
   * - clk_mac
     - in
     - 1
     - 
     - east
     - MAC clock, 311.04 MHz
   * - rst_mac_n
     - in
     - 1
     - async
     - east
     - MAC-side reset, active low
   * - mac_desc_valid, mac_desc_ready
     - in, out
     - 1 each
     - clk_mac
     - east
     - descriptor handshake
   * - mac_desc_tag
     - in
     - 16
     - clk_mac
     - east
     - burst tag, returned in the result
   * - mac_desc_apply
     - in
     - 1
     - clk_mac
     - east
     - 1 rotates the payload by the measured delay
   * - mac_res_valid, mac_res_ready
     - out, in
     - 1 each
     - clk_mac
     - east
     - result handshake
   * - mac_res_tag
     - out
     - 16
     - clk_mac
     - east
     - the descriptor's tag, or 0
   * - mac_res_int, mac_res_frac
     - out
     - 8 each
     - clk_mac
     - east
     - integer delay (signed, floor) and fraction (unsigned, 1/256 sample)
   * - mac_res_quality
     - out
     - 16
     - clk_mac
     - east
     - measurement quality
   * - mac_res_status
     - out
     - 4
     - clk_mac
     - east
     - no descriptor, aborted, no valid commit, dropped before (bits 0 to 3)
   * - clk_cfg
     - in
     - 1
     - 
     - west
     - management clock, 100 MHz
   * - rst_cfg_n
     - in
     - 1
     - async
     - west
     - register reset, active low
   * - cfg_req, cfg_we
     - in
     - 1 each
     - clk_cfg
     - west
     - request and write enable
   * - cfg_addr
     - in
     - 12
     - clk_cfg
     - west
     - word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - west
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - west
     - acknowledge, one cycle
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - west
     - read data, valid with ``cfg_ack``
   * - scan_en
     - in
     - 1
     - scan_clk
     - west
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - west
     - scan chain ends

Handshakes
----------

North and south
~~~~~~~~~~~~~~~

The north port has no back-pressure. A beat is taken in every cycle in which
``fft_valid`` is high. The south port likewise has no ready: ``ifft_valid``
marks each output beat, and it can be low in any cycle, also inside a block.

Descriptors and results
~~~~~~~~~~~~~~~~~~~~~~~

Both use valid/ready on ``clk_mac``. A word moves on a rising edge where valid
and ready are both high. ``mac_desc_ready`` is high when the descriptor FIFO
has room and neither side of it is in reset. ``mac_res_valid`` is high when the
result FIFO holds a word and neither side is in reset. Valid may not depend on
ready. Both FIFOs hold eight words.

Register port
~~~~~~~~~~~~~

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds them until it sees ``cfg_ack``. The request completes on the rising
edge where ``cfg_req`` and ``cfg_ack`` are both high, and ``cfg_rdata`` is
valid in that cycle. ``cfg_ack`` is high for exactly one cycle for each
request. The host may present its next request in the cycle after the ack, so
``cfg_req`` can stay high across back-to-back requests. A register access is
acknowledged in the second cycle of the request. Every address outside
TRAINING, TABLE_ALL and TABLE is a register access. A table or training access
crosses to ``clk_dsp`` and is acknowledged within 12 ``clk_cfg`` cycles. Every
request is acknowledged, unmapped ones too.

Registers
---------

Word addresses. Unlisted addresses read 0 and ignore writes, without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable. [1] commit: writing 1 starts a commit (reads as commit busy). [2] flush: writing 1 empties the descriptor FIFO (reads 0)
   * - 0x001
     - STATUS
     - RO
     - 1
     - [0] stopped, [1] commit busy, [2] commit valid, [3] commit refused. Commit valid and commit refused carry no result while commit busy is 1
   * - 0x002
     - ERROR
     - W1C
     - 0
     - [0] access refused, [1] no descriptor, [2] result dropped, [3] burst without valid commit, [4] delay clamped, [5] enable refused while committing
   * - 0x003
     - DELAY_LIMIT
     - RW
     - 0x7FFF
     - [15:0] clamp of the applied delay, in 1/256 sample
   * - 0x004
     - DROP_COUNT
     - RW
     - 0
     - [15:0] results dropped, saturating at 0xFFFF; any write clears it
   * - 0x005
     - COMMIT_INFO
     - RO
     - 0
     - [8:0] unmasked bins of block 0, [17:9] of block 1, [23:18] widest gap (saturating at 63), valid after a commit
   * - 0x006
     - ID
     - RO
     - 0x42544101
     - block identifier
   * - 0x400 to 0x53F
     - TRAINING
     - RW
     - 
     - macro ``(addr - 0x400) >> 6``, word ``addr[5:0]``, data [27:0]
   * - 0x700 to 0x7FF
     - TABLE_ALL
     - WO
     - 
     - writes word ``addr[7:0]`` of all eight tables; reads 0
   * - 0x800 to 0xFFF
     - TABLE
     - RW
     - 
     - lane ``addr[10:8]``, word ``addr[7:0]``, data [31:0]

STATUS.stopped is 1 after reset, since the datapath starts disabled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - TABLE, TABLE_ALL or TRAINING access while STATUS.stopped is 0
     - acknowledged, no effect, reads 0, sets ERROR.access_refused
   * - TRAINING access or commit request while a commit runs
     - acknowledged, no effect, reads 0, sets ERROR.access_refused
   * - commit request while STATUS.stopped is 0
     - no commit runs; CTRL.commit and STATUS.commit_busy read 1 until the refusal returns, within the table access latency, and ERROR.access_refused is then set
   * - enable set while a commit runs
     - CTRL.enable stays 0, sets ERROR.enable_refused
   * - training write
     - clears STATUS.commit_valid; bursts measured afterwards carry status bit 2 until the next successful commit
   * - write of CTRL with enable and commit both 1
     - the commit starts if allowed, and enable is refused. CTRL.enable then reads 0, whatever it was
   * - burst start with the descriptor FIFO empty
     - the burst takes the first descriptor that becomes visible before its 64th beat; none gives status bit 0 and tag 0
   * - burst start with a descriptor arriving in the same cycle as the 64th beat
     - taken if it is visible in ``clk_dsp`` at the 64th beat, otherwise the burst has none and the descriptor waits for the next burst
   * - result with the result FIFO full
     - dropped and counted; the next pushed result has status bit 3
   * - flush while a burst waits for its descriptor
     - the FIFO is emptied; the burst then takes a descriptor only if one arrives before its 64th beat
   * - payload buffer read and write on one address in one cycle
     - never happens: the rotator reads only beats written in an earlier cycle
   * - training read by the correlator and by commit
     - never together: commit runs only while stopped, and enable is refused while it runs
   * - rst_dsp_n during a descriptor or result transfer
     - descriptors queued or in flight are lost, ``mac_desc_ready`` and ``mac_res_valid`` drop within three ``clk_mac`` cycles, and one reset result follows
   * - rst_mac_n during a transfer
     - queued descriptors and results are lost; bursts that then find no descriptor return tag 0
   * - rst_cfg_n during a register or table access
     - the access is not acknowledged, and a table or training write may or may not have been done; registers return to their defaults, which stops the datapath at the next block boundary
   * - rst_dsp_n during a table access or commit request
     - the access or commit waits and is launched once the bridge's ``clk_cfg`` copy of ``rst_dsp_n`` is inactive, so its acknowledge comes later than usual; an access that had reached ``clk_dsp`` is carried out again
   * - valid low inside a block
     - the beat count holds; the block is complete after its 32nd valid beat
   * - valid low across a burst boundary
     - no effect on the result; the next block's class is set at its sob
