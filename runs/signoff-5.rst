Fifth whole run: the clock tree repaired and the ECO by threshold voltage
========================================================================

Run signoff-5 is ``make signoff THREADS=8`` started in an empty build
folder at commit 0b87c94: the flow to GDS with 8 flow threads, the timing
ECO (``make eco``), the hand-off views, ``signoff run signoff/bta.toml -j 8
--record`` and the own checks. While the flow went on, commits 3188d90 and
70028cd changed flow/scripts/eco_vt.tcl (the hold step also takes shift
misses at ports) and the faults' comments and notes. A first start of the
run at commit 986b465 was stopped in the tree stage, because its clk_dsp
scan arrival read 54.5 ps after the functional one (runs/cts-4), and the
build folder was emptied before the start at 0b87c94.

The first sign-off of this run, on the ECO's database, failed equiv and rtl
on one macro input: the tree step had hung the clock tap of
``u_training_store/g_macro[2]`` on ``u_slope_fit/u_beat/clk_beat``, the
output of the beat sums' clock gate, so that SRAM would see only the gated
clock. Slack and clocks passed there, and rebuilt failed on the models
committed from signoff-4. That sign-off was stopped in its layout checks.
The ECO then gained its clock tap check (commits ea176cb and 488e734), and
``make signoff THREADS=8`` ran again at 488e734 on the same build folder:
the content stamps kept every flow stage up to the final report, and the
ECO, the views, sign-off and the own checks ran again. The tree step itself
leaves nets below a clock gate out from the commit after this run on, which
would make a new tree; this run's tree is the one that the ECO corrected.

Changes since signoff-4
-----------------------

* Clock tree (runs/cts-4): the macro clock taps are chosen by trial, stand
  beside their tree net and never hang on the root's own nets; the AND gate
  of the clk_dsp root mux moves beside the mux again; the scan inputs of the
  clk_mac and clk_cfg root muxes get delay buffers until their registers'
  mean scan arrival meets the clk_dsp registers'.
* Timing ECO by threshold voltage (runs/eco-3), run by ``make signoff``; the
  hand-off database, GDS, netlist and SPEF are the ECO's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - notes
   * - synthesis
     - 6
     -
     -
     - as in signoff-4
   * - floorplan and placement
     - 19
     - -5.9
     - not judged
     - -77.3 before the setup repair (TNS -4.84 ns), as in signoff-4
   * - clock tree and repair
     - 25
     - -21.2
     - -45.2 (flow's view)
     - 2,248 hold buffers, 22 setup buffers, 3,256 cells resized, RSZ-0064 on a north port register, 4.5 GB
   * - global route and repair
     - 20
     - -0.1 (scaled capacitance)
     - +10.0 (flow's view, margin met)
     - no overflow, 820 mm of global routes, 1,059 hold buffers, 5.4 GB
   * - detailed route
     - 55
     -
     -
     - 0 violations after 5 iterations (34,579, 3,580, 2,022, 34, 0), 41.0 GB peak
   * - final report and GDS
     - 10
     - -19.0 (ECO's session, SS)
     - +3.4 (func, FF), +5.4 (shift, FF)
     - 143,081 standard cells without taps and fill, SLVT share 28.48% cut to 25.00%, 8.2 GB
   * - ECO
     - 17
     - +3.1
     - +3.4 (func, FF), +1.9 (shift, FF)
     - 700 cells swapped to SLVT (366 LVT, 334 RVT, 124 of them flops), 20 undone for hold, SLVT 25.49%, no route

The ECO's report (build/eco/report.txt), each line timed in a session of its
own with one mode and one corner loaded::

    mode   corner check       worst      after      total      after  failing    after
    func   fast  setup       339.7      339.4        0.0        0.0        0        0
    func   fast  hold          3.4        3.4        0.0        0.0        0        0
    func   slow  setup       -19.0        3.1     -256.4        0.0       49        0
    func   slow  hold         17.1       17.1        0.0        0.0        0        0
    shift  fast  setup      6253.7     6261.9        0.0        0.0        0        0
    shift  fast  hold          5.4        1.9        0.0        0.0        0        0
    shift  slow  setup      5892.1     5892.1        0.0        0.0        0        0
    shift  slow  hold          9.7        9.7        0.0        0.0        0        0

The setup rounds took 104, 18, 9, 7, 6 and 5 paths and kept 538, 81, 32,
23, 19 and 7 swaps, with WNS -5.7, -1.6, -1.0, +2.0, +2.1 and +3.1 ps. The
hold step found no path that missed hold.

Setup lost 19 ps between the global route's estimate and the routed
extraction, as in signoff-4 (runs/grt-loss); the ECO recovers it.

Sign-off
--------

The first sign-off (``signoff run signoff/bta.toml -j 8 --record``, on the
ECO database written at commit 70028cd) was stopped after 22 checks, once
equiv and rtl had shown the gated macro clock. Its results::

    PASS lock, size, placement, structure, design, grid, bench, coverage,
         crossings, lvs, parasitics, electrical, corners, macros,
         constrained, sdc, exceptions
    FAIL rebuilt  the models in views/ are signoff-4's (1,105 and 1,139 entries differ)
    FAIL equiv    1 of 821 macro inputs differ: u_training_store.g_macro[2].u_ram.u_macro/clk
    FAIL rtl      the same macro input
    FAIL slack    36 of 37 items; the one failure: nothing fails under the pending row bta:slack
    FAIL clocks   16 of 17 items; the one failure: nothing fails under the pending row bta:clocks
    not run: drc, routing, gatesim, activity, power, ir, mutants, faults, goals, record

Slack and clocks failed only because their pending rows of signoff-4 were
no longer needed. Worst slack over the path groups of sign-off's timing of
that database, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +3.1
     - +17.1
   * - func
     - TT
     - +227.0
     - +9.4
   * - func
     - FF
     - +339.4
     - +3.4
   * - shift
     - SS
     - +5,893.6
     - +7.7
   * - shift
     - TT
     - +6,132.9
     - +4.2
   * - shift
     - FF
     - +6,259.1
     - +3.4

Against signoff-4: setup from -18.4 ps (44 endpoints) to +3.1 ps, shift hold
from -61.0 ps to +3.4 ps, and the port skew of clocks met.

The second ``make signoff`` at 488e734 stopped in the ECO: with the tap
moved, the route session routed the two clock nets with the fillers still in
place, and the detailed router stayed at 103 and then 101 metal spacing
faults (23 on M1, 78 on M2), then stopped on DRT-1231 and began again. It was
stopped, the fillers now come out before such a route (ad02380), and
``make eco`` ran again (see the end of this record).

Own checks
----------

The clock report ran on the final database before the ECO (the ECO changes
no clock cell but the moved tap), with the flow's SPEF at both corners:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-4
     - signoff-5
   * - insertion (350 ps)
     - fail, 387.1 ps in shift
     - fail, 350.7 ps in shift (result FIFO memory, SS)
   * - port register window (280 to 350 ps)
     - fail, north from 277.5 ps
     - fail, south from 276.9 ps (lane 0's ``rot_data``), north 280.6 to 317.6 ps
   * - skew (80 ps)
     - fail, 99.6 ps
     - pass, 75.5 ps
   * - schedule (25 ps from plan, 60 ps from nominal)
     - fail, 29.3 and 64.3 ps
     - pass, 24.5 and 59.5 ps (nominal 279.2 ps)
   * - clock tree slew
     - pass
     - pass, 186.8 ps at most

On the same final database, ``scripts/cell_shares.tcl`` gave 1.33% of the
cell area in hold cells (3,307 cells, 241.1 of 18,066.1 um2) and an SLVT
share of 25.00% (35,770 of 143,081 cells), and ``scripts/scan_shift.sh`` on
its netlist shifted all 16 chains (10,363 stages, 100 s). The views' own
check passed on the first ECO database (largest difference 3.21 ps, ifft_data
output delay at FF). reset_x did not run in this run; its RTL is that of
signoff-4.

The ECO with the tap move
-------------------------

``make eco`` ran again at commit ad02380, with the fillers taken out before
the route. The clock tap check moved ``macro_clock_tap_14`` from
``u_slope_fit/u_beat/clk_beat`` to ``clknet_leaf_4_clk``, the clock input of
the beat sums' gate, and destroyed the wires of those two nets; the
threshold swaps gave setup +3.1 ps and hold +3.4 ps (FF) by the session's
estimate, as before. The detailed router then ended its first iteration with
103 violations again, as in the attempt with the fillers in place (metal
spacing, 23 on M1 and 78 on M2 in that attempt), while the flow's own route
of the same design ended with none. The route was stopped at that point in
this session. Its arguments equal the flow's but for the iteration limit
(``-droute_end_iter 64`` in the flow), so the cause lies elsewhere, for
example in what the database written after the final report keeps of the
router's patch wires; it was not traced. The hand-off database of this run
therefore does not exist in a corrected form: the committed flow builds the
tree without gated taps from commit 4531470 on, and the next whole run
starts from the tree stage.
