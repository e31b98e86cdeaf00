Scan clock to the root muxes
============================

In the first whole run (runs/signoff-1) shift-mode insertion was 375.3 ps at
SS against a limit of 350 ps. Each root mux is an AO21 fed by an AND2 of
``scan_clk`` and ``test_mode``. Placement puts the three AND2 cells by the
``scan_clk`` pin in the middle of the north edge, and the tree step then
moves each AO21 toward its own tree. After the tree the AND2 outputs ran
unbuffered over 147 um to the clk_cfg mux, 182 um to the clk_mac mux and
49 um down to the clk_dsp mux. The flow's constraints hold ``scan_clk`` at 0,
so no step buffered these wires.

flow/scripts/cts_post.tcl now edits the scan clock once the tree is built.
An AND2 whose mux lies within 60 um of the ``scan_clk`` pin moves beside the
mux, so that the scan clock covers that distance on the port's own net, as
the functional clock does. Every other AND2 stays by the pin, and its wire to
the mux gets a chain of BUFx12f SLVT buffers, one every 60 um or less.

Three trials ran on the placed database of the second whole run (commit
6833e5d), each with the timing repair after the tree bounded to one pass and
4 threads. scripts/clock_report.tcl read each result with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - shift SS clk_dsp (ps)
     - shift SS clk_mac (ps)
     - shift SS clk_cfg (ps)
     - func SS insertion (ps)
   * - chains on the AND2 outputs only
     - 295.9 to 352.0
     - 275.2 to 280.8
     - 259.3 to 275.2
     - 313.9
   * - every AND2 beside its mux, chains on the port net
     - 387.6 to 443.7
     - 346.5 to 352.1
     - 349.1 to 364.9
     - 314.2
   * - adopted: near AND2 moved, far AND2 outputs chained
     - 286.3 to 342.4
     - 289.7 to 295.3
     - 275.6 to 291.5
     - 313.9

Moving every gate left the port's weak driver with three long wires and the
first buffers of two chains, which cost 90 ps. With the adopted edit the
clk_mac and clk_cfg registers arrive by 295.3 ps in shift, and the clk_dsp
registers, which now set shift insertion, arrive 28.5 ps after their func
arrival instead of 38 ps. The clock report of the
adopted trial::

    CHECK clock_insertion PASS 342.4 ps (shift, slow, g_lane[6].u_lane/u_multiplier/sum_i[6]$_DFF_P_/CLK, limit 350)
    CHECK clock_port_window FAIL north 277.6 to 306.0 ps, south 287.8 to 307.5 ps (func, slow, window 280.0 to 350.0)
    CHECK clock_skew PASS 56.1 ps (clk_dsp, func, slow, limit 80)
    CHECK clock_schedule PASS 17 macro pins, worst 16.1 ps from plan and 51.1 ps from nominal 289.5 (slow, limits 25 and 60)

Shift insertion now depends on func insertion staying under about 320 ps.
Func insertion was 333.7 ps in signoff-1 and 313.9 ps here, from the same
RTL, so the margin rests on the placement. The north port registers start
2.4 ps under the window on this placement (281.2 ps in signoff-1). Neither
figure has been measured on a routed database with the edit, because the
whole run in progress was started before it.
