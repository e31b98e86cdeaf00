Clocks and resets
=================

``bta`` runs in three functional clock domains that are asynchronous to each
other. Every signal that passes between them does so in four modules at the
ends of the strip: the MAC port and its two FIFOs at the east end, and the
register port and table bridge at the west end. This page lists those
crossings, what each reset clears in each domain, and why each reset must be
held as long as the specification requires (section Resets).

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - clk_dsp
     - 888.889 ps
     - datapath and memories, the dsp sides of both FIFOs and of the bridge
   * - clk_mac
     - 3215.02 ps
     - the mac sides of both FIFOs
   * - clk_cfg
     - 10 ns
     - register port and the cfg side of the bridge

Each clock enters through a ``bta_clock_mux`` at its root, which selects
``scan_clk`` while ``test_mode`` is high. Every clock gate is a
``bta_clock_gate`` (one ``ICGx1_ASAP7_75t_L``) with ``scan_en`` on its test
enable. In functional mode you hold ``test_mode`` and ``scan_en`` at 0, so both
are static. There is no crossing between ``clk_mac`` and ``clk_cfg``.

Crossings
---------

Every synchronizer is a ``bta_sync`` of two flops. Its first stage
(``first_stage``) feeds only its second stage (``q``), and only the second
stage reaches logic. A toggle carries one event each time it changes, and a
Gray-coded count carries one event for each step. A
qualified crossing moves held data, which the sender keeps stable from before
its toggle or pointer changes until the receiver has answered, and the
receiver loads it on a register enable that follows from the synchronized
toggle or pointer.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - instance
   * - rst_dsp_n, rst_mac_n, rst_cfg_n
     - pin into every domain that it clears
     - reset synchronizer
     - ``bta_reset_sync``, seven instances in the top
   * - descriptor FIFO write pointer
     - clk_mac to clk_dsp
     - synchronizer, 4-bit Gray pointer
     - ``bta_async_fifo`` ``u_write_pointer_sync``
   * - descriptor FIFO read pointer
     - clk_dsp to clk_mac
     - synchronizer, 4-bit Gray pointer
     - ``bta_async_fifo`` ``u_read_pointer_sync``
   * - descriptor words
     - clk_mac to clk_dsp
     - Gray-pointer FIFO, loaded into ``r_data`` when the synchronized write pointer shows them
     - ``bta_async_fifo`` ``memory``
   * - result FIFO pointers and words
     - clk_dsp to clk_mac and back
     - as for descriptors
     - ``bta_async_fifo`` in ``u_result_fifo``
   * - bridge request toggle
     - clk_cfg to clk_dsp
     - synchronizer, toggle
     - ``bta_table_bridge`` ``u_request_sync``
   * - bridge request (command, address, write data)
     - clk_cfg to clk_dsp
     - qualified by the request toggle
     - ``request_*`` loaded into ``captured_*``
   * - bridge answer toggle
     - clk_dsp to clk_cfg
     - synchronizer, toggle
     - ``bta_table_bridge`` ``u_ack_sync``
   * - bridge answer (read data, refusal)
     - clk_dsp to clk_cfg
     - qualified by the answer toggle
     - ``held_rdata``, ``held_refused``
   * - flush
     - clk_cfg to clk_dsp
     - synchronizer, toggle
     - ``bta_table_bridge`` ``u_flush_sync``
   * - DELAY_LIMIT
     - clk_cfg to clk_dsp
     - qualified by its own toggle (``u_limit_sync``)
     - register port ``delay_limit`` loaded into ``br_delay_limit``
   * - CTRL.enable
     - clk_cfg to clk_dsp
     - synchronizer, level
     - ``bta_table_bridge`` ``u_enable_sync``
   * - stopped, commit busy, commit valid, commit refused
     - clk_dsp to clk_cfg
     - synchronizer, four independent levels
     - ``bta_table_bridge`` ``u_status_sync``
   * - COMMIT_INFO
     - clk_dsp to clk_cfg
     - qualified by the synchronized commit busy level and the pending commit request
     - ``held_info`` loaded into ``status_commit_info``
   * - error events (no descriptor, dropped, no commit, clamped)
     - clk_dsp to clk_cfg
     - synchronizer, a 4-bit Gray count each
     - ``bta_table_bridge`` ``u_event_sync``
   * - test_mode, scan_en
     - pins
     - static in functional mode
     - clock muxes and clock gates

The clk_dsp copy of the commit summary (``held_info``) is frozen while a commit
runs and while the bridge is in reset. The clk_cfg copy is loaded only while
no commit is pending or busy, so it never samples a summary that is changing.

Each kind of error event is counted in ``clk_dsp`` in a 4-bit Gray count
(``event_count_gray``), which can step on every ``clk_dsp`` edge (results are
dropped one a cycle). The cfg side compares the synchronized count with the
last one that it saw, sets the ERROR bit on any difference and adds the
difference of the dropped count to DROP_COUNT. Between two ``clk_cfg`` samples
a count steps at most 13 times (11.25 ``clk_dsp`` cycles in a ``clk_cfg``
period plus the one-period path bound), below the 16 at which it would wrap.

Constraining the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks form asynchronous groups, but every crossing path still needs a
bound without clock skew. A Gray pointer or toggle must reach its first
synchronizer stage within one period of its own clock, so that two of its
changes never overlap at the receiver. Held data must reach its capture
register within one period of the capturing clock, which is the earliest that
the synchronized qualifier can enable the capture. One ``clk_dsp`` period
(888.889 ps) meets both for every crossing, and constraints/func.sdc bounds
every crossing path at it.

The four STATUS levels cross independently. Commit busy falls one ``clk_dsp``
cycle after commit valid or commit refused rises, so within this bound the
result reaches its first stage before the fall of busy. A poll that reads
commit busy low therefore also reads the commit's result.

Transfer latencies
------------------

Edges are counted from the edge that launches the change. The second figure
applies when the first synchronizer stage resolves late.

.. list-table::
   :header-rows: 1

   * - transfer
     - when it is seen
   * - descriptor accepted at the MAC port
     - ``desc_valid`` rises on the 3rd (4th) ``clk_dsp`` edge, at most 3.6 ns after the ``clk_mac`` edge
   * - result pushed (``res_push`` with ``res_ready``)
     - ``mac_res_valid`` rises on the 3rd (4th) ``clk_mac`` edge
   * - word taken at one side of a FIFO
     - its slot is free at the other side from the 2nd (3rd) edge of that side's clock
   * - register access
     - ``cfg_ack`` in the second cycle of the request
   * - table or training access
     - ``cfg_ack`` in the 6th cycle of the request, or the 7th when a commit request is still in flight
   * - CTRL.enable, DELAY_LIMIT or flush written
     - ``br_enable``, ``br_delay_limit`` or a ``br_flush`` pulse on the 3rd (4th) ``clk_dsp`` edge after the ``clk_cfg`` edge that first samples the request (one cycle before the edge that completes it)
   * - datapath status changes
     - STATUS follows on the 2nd (3rd) ``clk_cfg`` edge
   * - error event (its count steps)
     - ERROR and DROP_COUNT take it on the 4th (5th) ``clk_cfg`` edge

The table access latency holds at the ``clk_dsp`` period, because the whole
``clk_dsp`` part of the round trip (8 cycles at most, 7.1 ns) fits in one
``clk_cfg`` period.

A flush empties the words that the read side can see on the ``clk_dsp`` edge
that takes the ``br_flush`` pulse. The read pointer then steps over them one
word a cycle, with ``desc_valid`` low, for at most ten cycles. Stepping keeps
every change of the Gray pointer to one bit, which a jump over several words
would not. Words that become visible later are kept.

Resets
------

Each reset pin is synchronized into every domain that it clears by its own
``bta_reset_sync``. The top shares these copies, so that all the logic of one
domain leaves a reset on the same edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clk_dsp
     - clk_mac
     - clk_cfg
   * - rst_dsp_n
     - the datapath, slope table and commit state, the dsp sides of both FIFOs and the dsp side of the bridge
     - the mac sides of both FIFOs, so queued descriptors and results are lost
     - the cfg side of the bridge. A table or training access or a commit request that is offered or in flight waits, and is launched once the bridge's ``clk_cfg`` copy of the reset is inactive. A flush written meanwhile waits too. COMMIT_INFO reads 0
   * - rst_mac_n
     - the dsp sides of both FIFOs
     - the mac sides of both FIFOs (the whole MAC port)
     - nothing
   * - rst_cfg_n
     - the dsp side of the bridge. ``br_enable`` falls at once, ``br_delay_limit`` returns to 0x7FFF, and the datapath stops at the next block boundary
     - nothing
     - the registers to their defaults and the cfg side of the bridge. No acknowledge is given during the reset. COMMIT_INFO reads 0 during the reset and in the first cycle after it, and the last commit's summary from the next cycle on

A table or training write that reached ``clk_dsp`` before ``rst_dsp_n`` took
effect there is written again when it is launched after the reset, and its
acknowledge then carries the result of that second access.
A commit that is running when ``rst_cfg_n`` arrives runs to its end, and STATUS
shows it busy until then.

The ``clk_dsp`` copy of DELAY_LIMIT may be reset while the register keeps its
value, so the cfg side sends DELAY_LIMIT again each time the bridge leaves
reset.

Reset sequence of the shared pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared pointers are the four Gray pointers of the FIFOs, the toggles of
the bridge (request, answer, flush and limit) and its four event counts. Both sides of
each pointer are cleared by both of the resets that meet there, and each side
goes through the same steps in its own clock.

#. As soon as its copy of either reset is active, the side freezes its
   pointer, drops its ready or valid, and stops using the far pointer.
#. After its copy has been active for ``CLEAR_DELAY`` cycles, the side clears
   its pointer (and the last value it saw of a far toggle or count) to 0 and holds it
   there.
#. When both copies are inactive, the side runs again. The far pointer that it
   now reads is also 0.

``CLEAR_DELAY`` must outlast the time that the far side needs to enter the
same reset, so that no running side ever sees a pointer jump.

.. list-table::
   :header-rows: 1

   * - side
     - CLEAR_DELAY
     - far side enters reset within
   * - dsp side of a FIFO
     - 16 ``clk_dsp`` cycles (14.2 ns)
     - 3 ``clk_mac`` cycles (9.7 ns)
   * - mac side of a FIFO
     - 2 ``clk_mac`` cycles (6.4 ns)
     - 3 ``clk_dsp`` cycles (2.7 ns)
   * - dsp side of the bridge
     - 40 ``clk_dsp`` cycles (35.6 ns)
     - 3 ``clk_cfg`` cycles (30 ns)
   * - cfg side of the bridge
     - 2 ``clk_cfg`` cycles (20 ns)
     - 3 ``clk_dsp`` cycles (2.7 ns)

The delay is counted by a register of ``CLEAR_DELAY - 1`` flops that fills
with ones while the side is in reset. Unlike a counter, which could only be
cleared outside reset, it is defined after the first reset also in four-state
simulation.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A pin that falls at time 0 and rises at time ``L`` gives each domain of period
``P`` an internal reset from between ``P`` and ``3P`` until between ``L + P``
and ``L + 3P``. A side therefore clears its pointers at most
``(3 + CLEAR_DELAY) P`` after the pin falls. The far side leaves reset no
earlier than its second edge after the pin rises, and its synchronizer sampled
the pointer on the first of those edges, so every clear must come before the
pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - sides it clears
     - latest clear
   * - rst_dsp_n
     - both sides of the bridge and of both FIFOs
     - cfg side of the bridge, (3 + 2) x 10 ns = 50 ns
   * - rst_mac_n
     - both sides of both FIFOs
     - dsp side of a FIFO, (3 + 16) x 0.889 ns = 16.9 ns
   * - rst_cfg_n
     - both sides of the bridge
     - cfg side of the bridge, 50 ns

The minimum low times in the specification round these up with margin. The
same lengths also let every side reach its ``CLEAR_DELAY``, since each copy is
then active for at least ``L - 2P``.

After a reset, you can use each port in the first cycle of its own clock in
which its internal reset is inactive. In that cycle ``mac_desc_ready`` is high
at the mac side and ``res_ready`` at the dsp side, because both FIFOs are
empty, and a register access is accepted and acknowledged in its second cycle.
A transfer offered earlier waits, so a request that is held across the end of
a reset is acknowledged later than usual.

Scan
----

Reset synchronizer flops are kept out of the scan chains, and no chain ends on
the first stage of a ``bta_sync``. In shift mode every clock root carries
``scan_clk``, so the synchronizers shift like any other register.
