Third whole run: from an empty build folder
===========================================

Run signoff-3 is ``make signoff THREADS=8`` with 8 flow threads, started in
an empty build folder. Synthesis ran at commit 47fc17a, floorplan and
placement at commit 2623b74 and the stages from the clock tree on at commit
ea5ae40. The content stamps kept each earlier stage, since none of its inputs
changed between those commits, and the flow files of ea5ae40 are those of
the commit that records this run.

Changes since signoff-2
-----------------------

Each one answers a miss of signoff-2:

* Setup repair at placement (runs/place-8).
* The lane arrays of the sum of squares and the unwrap and the CORDIC's
  stage registers are packed, and the CORDIC angle carries only its
  turn-dependent part (signoff rtl: 188 registers paired wrongly).
* M7 straps at 10.8 um and M8 straps at 5.4 um (signoff ir: 3.46%).
* After the tree, test_mode and scan_clk are freed for the repairs, the
  slew margin is 25%, every port that meets logic gets a buffer, and the
  leaves of the port registers are delayed toward 320 ps (signoff slack in
  shift, signoff electrical, own check of the port register window).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - synthesis
     - 6
     -
     -
     - 133,605 cells
   * - placement
     - 18
     - -32.9
     - not judged
     - -82.8 before the setup repair, TNS -2.65 ns after it
   * - clock tree and repair
     - 24
     - -25.5
     - -40.2
     - 81 port clock buffers, 29 setup and 1,850 hold buffers, 3,719 cells resized, RSZ-0064
   * - global route and repair
     - 24
     - -45.1
     - +3.8
     - no overflow (M2 38.0%, M3 29.4%, M4 17.2%), 43 slew buffers, 1,372 hold buffers
   * - detailed route
     - 52
     -
     -
     - 0 violations after 7 iterations (33,512, 3,397, 2,085, ... 0), 40.9 GB peak
   * - final report and GDS
     - 11
     - -21.7
     - -1.0
     - SLVT share 32.75% to 25.00% by slack; final figures are sign-off's

Sign-off
--------

::

    SIGNOFF FAIL bta (not signed off): 24 passed; failed: rtl, ir, electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl, ir and electrical failed only on their pending rows ("nothing fails
under the pending row"), which signoff-2 had left. Those rows are gone, so
slack is the one open check.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2
     - signoff-3
   * - setup at SS, func
     - -29.0 ps, 207 endpoints, TNS -1.42 ns
     - -21.7 ps, 137 endpoints, TNS -0.99 ns
   * - hold, func
     - -4.3 ps at FF, 2 endpoints
     - -6.4 ps at SS, 1 endpoint
   * - hold, shift
     - -33.3 ps at FF, 64 endpoints
     - -12.6 ps at SS, 1 endpoint
   * - electrical
     - 136 pins over 320 ps at SS, 5 ports without a buffer
     - pass
   * - ir
     - 3.46% VDD, 3.47% VSS
     - pass, 2.48% (17.4 mV), estimate
   * - rtl
     - 188 registers differ, 1,229 undecided
     - pass, 104 of 31,444 points rest on random cycles
   * - drc, lvs, routing, gatesim, crossings, coverage, mutants, goals, size
     - pass
     - pass

The worst setup paths::

    -0.0217  u_slope_fit/u_unwrap/uw_phase[121]        to u_slope_fit/u_beat/beat_weighted[22]
    -0.0212  u_slope_fit/u_squares/magnitude[72]       to u_slope_fit/u_squares/square[158]
    -0.0206  u_slope_fit/u_product/product_d_high[0]   to u_slope_fit/u_product/partial[54]
    -0.0197  u_slope_fit/u_product/product_u_low[15]   to u_slope_fit/u_product/partial[53]
    -0.0185  u_slope_fit/u_squares/square[81]          to u_slope_fit/u_squares/square_total[29]

They are the five-operand sums of the slope stage and the sum of squares,
mapped up to 28 cells deep. The one hold miss is the path from the
``scan_in[2]`` port through its new port buffer to the SI pin of
``g_lane[3].u_lane/operand_x[3]``. The hold repair at global route ended
at +3.8 ps against its margin of 10 ps (RSZ-0064), with the flow's own
estimate, and no ECO was run on the routed database.

At global route the setup slack was 18 ps worse than in the run before these
changes on the old RTL (-26.7 ps in a trial at commit a1142af), and a trial of
the tree-stage changes alone on the signoff-2 placement was 14 ps worse at
global route than signoff-2 (-53.4 against -39.7 ps). Timing the global-routed
database of this run with constraints/func.sdc instead of the stage's own
constraints gave the same -45.7 ps, so the freed test_mode does not cost
slack in the timing itself. The cause lies in what the repairs did, and was
not found.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset_x
     - pass, no unknown control output after reset
   * - hold cell area
     - pass, 1.04%
   * - SLVT share
     - pass, 25.00%
   * - insertion
     - pass, 333.0 ps in shift, 319.2 ps in func, SS
   * - port register window
     - pass, north 296.7 to 319.2 ps, south 291.0 to 317.0 ps (func, SS)
   * - skew
     - pass, 59.6 ps
   * - schedule
     - pass, worst 18.5 ps from plan, 53.5 ps from nominal (284.7 ps)
   * - scan shift
     - pass, 16 chains, 9,861 stages

Die 402.740 x 103.685 um (41,758 um2), core 398.682 x 99.360 um, 144,644
cells placed, 17,995 um2 of standard cells (55.4% of the core with the
macros), 596 mm of wire, power 105.8 mW of which 81.4 mW is the macros
(estimate). The layout picture is doc/images/layout.png, with the cells
coloured by unit (runs/cells-by-unit.rst counts them).
