ECO on run signoff-4, stopped before the route
==============================================

Run eco-2 is ``make eco`` with 8 threads on the final database of run
signoff-4, at the commit that records this run. It timed the database, ran
the repair and was stopped at the start of the detailed route, because the
repair had made setup worse.

Timing before the ECO
---------------------

Each session loads one corner, the flow's SPEF of the final database and the
mode's constraints.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup worst (ps)
     - setup endpoints
     - hold worst (ps)
     - hold endpoints
   * - func
     - slow
     - -18.4 (TNS -264.7)
     - 44
     - +19.3
     - 0
   * - func
     - fast
     - +329.7
     - 0
     - +3.6
     - 0
   * - shift
     - slow
     - +5,814.4
     - 0
     - -24.6
     - 24
   * - shift
     - fast
     - +6,236.4
     - 0
     - -61.0
     - 140

The setup misses are the CORDIC pair stages of lanes 2, 4, 5 and 6, the
unwrap step and the slope products (``product_d``). The shift hold misses
are 90 port paths into ``u_ingress/north_data``, the 17 bits of the
descriptor FIFO's read data ``u_mac_port/u_descriptor_fifo/r_data``, 16
``cfg_rdata`` outputs, ``scan_out[14]`` and a few SI pins. The read data
path is new in this run. In shift mode the FIFO memory is clocked from the
clk_mac root and ``r_data`` from the clk_dsp root, about 150 ps later, so
the memory's read mux is a short path into ``r_data``. The same D pin ends
the functional path from the bridge flush, which has little setup slack, and
the hold repair after the clock tree and after global route stopped on it
(RSZ-0064, -101.2 ps and -72.7 ps in the flow's view).

What the repair did
-------------------

::

    eco: loaded, setup -18.4 ps (slow), hold 19.3 ps (slow), 3.6 ps (fast)
    eco: setup repaired, setup -7.6 ps (slow), hold 19.4 ps (slow), 3.2 ps (fast)
    eco: hold repaired, setup -7.6 ps (slow), hold 20.8 ps (slow), 10.0 ps (fast)
    eco: 266 delay cells, setup -65.7 ps (slow), hold 20.8 ps (slow), 10.0 ps (fast)
    eco: 402 cells added, 200 resized, 0 removed

The sizing repair (209 cells, 159 of them Vt swaps) and the hold repair (104
buffers) behaved as intended, on the repair's own estimate for the 899 nets
that lost their wires. The delay-cell step then went wrong. It tracks each
shift miss by the gain of its functional hold slack, and the functional hold
slack of ``r_data`` hardly moves, so it put three rounds of delay cells in
front of the same D pins. Those cells also delay the functional path from
the bridge flush, and setup fell to -65.7 ps.

Fix and what was not done
-------------------------

A delay for a shift miss belongs on the branch that only the short path
uses (here the output of the memory's read mux, ahead of the gate that
merges the flush), and a cell must not be inserted where the functional
setup slack through its pin is smaller than its delay. Neither rule is in
flow/scripts/eco.tcl yet. The route, the timing after the ECO, the GDS and
sign-off of an ECO database were not run, so make signoff hands off the
final database of run signoff-4 and runs the ECO stage only on request.
