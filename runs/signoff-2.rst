Second whole run: routed, GDS and the first whole sign-off
==========================================================

Run signoff-2 is ``make signoff`` on the clean checkout of the second
attempt in runs/signoff-1, with 10 flow threads and 10 sign-off threads. It
is the first run that reached a routed database, a GDS, a whole ``signoff
run`` and the own checks on the final database. Synthesis, floorplan and
placement are those of commit 6833e5d (the RTL freeze with the floorplan
fixes). The stages from the clock tree to the final report were rebuilt at
commit 7022d11, and the final report, GDS, sign-off and own checks once more
at commit 253005d, each time only because the inputs of those stages had
changed. The stamps left every earlier stage in place.

First finish attempt
--------------------

The global-routed database of the second attempt (commit 6833e5d, whose
flow files equal those of commit cb05572) went on to detailed routing, which
converged in 44 minutes with 38.5 GB at its peak::

    iteration      0       1      2   ...  7 (stubborn tiles)
    violations  34,419   3,316  1,754       0

The antenna check that ORFS runs after detailed routing then ran for over an
hour on one thread, inside ``ant::AntennaChecker::Impl::saveGates`` for a
single net. That net was ``scan_en``, with 9,946 pins: the constraints hold it
at 0, so neither the port buffering nor the design repair at placement had
buffered it. The run was stopped, since an unbuffered scan enable would also
break the slew limits in shift mode.

Changes before the clock tree was rebuilt
-----------------------------------------

* ``scan_en`` is freed for a design repair before the tree (131 buffers in
  one net), and stays free for the repairs after the tree, so that the scan
  paths into SI get hold repair (flow/scripts/cts_pre.tcl and cts_post.tcl).
* The scan clock is buffered to the far root muxes (runs/cts-2).
* The scan flops may be sized by the repairs from the tree on, and those
  repairs take the worst tenth of the failing endpoints (runs/cts-3).
* SLVT cells with slack to spare are swapped for LVT before the final report
  (flow/scripts/vt_recover.tcl).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - placement
     - 
     - -183.7
     - not judged
     - second attempt of signoff-1, ideal clocks, no setup repair
   * - clock tree and repair
     - 8
     - -33.1
     - -26.7
     - 18 setup buffers, 3,794 cells resized (182 up, 3,612 Vt swaps), 1,297 hold buffers, RSZ-0064
   * - global route and repair
     - 14
     - -39.7
     - +10.0
     - no overflow (M2 37.6%, M3 29.0%, M4 17.2%), 56 setup and 865 hold buffers
   * - detailed route
     - 38
     - 
     - 
     - 0 violations after iteration 7 (33,663, 3,250, 1,912, 73, 3, ... 0), 39.5 GB peak
   * - fill and final report
     - 8
     - -29.0
     - -5.4
     - extracted; SLVT share 31.99% to 25.00% (9,754 swaps, no slack lost)

Slacks after the tree and after global routing come from the repair's own
table with placement and global-route parasitics. The final figures are
sign-off's.

Sign-off
--------

The first ``signoff run`` (commit 7022d11) ended with routing open on 31,718
M2 min-area faults, DRC open on 28,982 V1.M2.EN.2 enclosure faults and 22
wires missing from the GDS, the grid open on 34 supply pins of the macro
clock taps, and gatesim failing every run from a random start. The routing
check noted that no wire had a patch: the SLVT recovery had extracted
parasitics before ORFS wrote 6_final.odb and the DEF, and extraction drops
the router's patch wires. The recovery now estimates parasitics, the final
report hook ties dont-touch cells to the supplies, and the bench's monitors
start after the first reset (commits a9d06d5 and 253005d). The final report,
GDS and ``signoff run`` were then made again, and this is their verdict::

    SIGNOFF FAIL bta (not signed off): 8 passed; failed: gatesim, equiv, structure,
    placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics,
    clocks, sdc, constrained, exceptions, record; open: rtl, ir, slack, electrical

Every check under "failed" failed only on its stale pending row ("nothing
fails under the pending row"), which the signoff-1 list still held; the
rows are gone now. The real misses are the four open checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 0 violations in the router's database
   * - drc
     - 0 violations (88 of 440 windows, as the check draws them)
   * - lvs
     - clean (the kit has no LVS deck, so metal was traced to the cells' pins)
   * - gatesim
     - the bench passes on the synthesized and final netlists from three random starts and from all ones
   * - crossings, coverage, mutants, goals, size
     - pass (mutants 93.3%, control 100%; 131,223 synthesized cells)
   * - slack
     - setup -29.0 ps at SS in func, 207 endpoints, TNS -1.42 ns; hold -4.3 ps at FF in func on 2 endpoints (``scan_in[2]`` to SI); hold -33.3 ps at FF in shift on 64 endpoints
   * - electrical
     - 136 pins over the 320 ps slew limit at SS, 132 at TT and 228 at FF; 5 ports meet logic with no buffer (``scan_clk``, ``scan_out[0]``, ``[1]``, ``[5]``, ``[15]``)
   * - ir
     - 3.46% on VDD and 3.47% on VSS at the training macros, limit 3% (estimate)
   * - rtl
     - 188 of 10,466 registers differ and 1,229 are undecided

The worst setup path is a CORDIC pair stage of lane 5, from a scan flop of
the first stage to the second, 22 cells deep::

    0.2778 ^ g_lane[5].u_lane/u_cordic/x_stage[1][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3893 ^ g_lane[5].u_lane/u_cordic/x_stage[1][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1.1118 ^ g_lane[5].u_lane/u_cordic/x_stage[2][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -0.0290 slack (VIOLATED)

The next ones are lane 5's CORDIC (-26.7 and -23.9 ps), the sum of squares
(-19.6 ps) and the weighted beat sum (-19.2 ps). The hold misses in shift
are on the first stages of synchronizers, fed by the bridge toggles and the
FIFO Gray pointers. The func constraints give those paths only a
set_max_delay with false_path -hold, so no repair in the flow saw them. The
slew misses are the test_mode inverters that drive the clk_mac and clk_cfg
root muxes (439 ps) and the scan_en tree at the clock gates' SE pins. Both
nets are held constant in the flow's constraints. The register mismatches
all name elements of unpacked arrays (``u_squares.magnitude``,
``u_unwrap.difference``, ``lead``, ``turn``), which the final netlist names
as one vector each (``magnitude[0][0]`` to ``magnitude[0][111]``), so the
check pairs the wrong registers. This reading was not proved.

The run's figures are in runs/signoff.csv (``--record``): 41,196 um2 of die,
17,479 um2 of cells at 54.8% utilization, 583 mm of wire, 105.5 mW in the
workload, of which 81.4 mW is the macros' stated power (an estimate).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset_x
     - pass, 0 unknown samples
   * - hold_cell_area
     - pass, 0.88% (2,119 cells)
   * - slvt_cell_share
     - pass, 25.00% (34,903 of 139,614 cells)
   * - clock_insertion
     - pass, 321.2 ps in shift at SS (297.3 ps in func)
   * - clock_port_window
     - fail, north 256.5 to 285.6 ps and south 263.2 to 285.6 ps in func at SS, window 280 to 350 ps
   * - clock_skew
     - pass, 55.4 ps
   * - clock_schedule
     - pass, worst macro pin 12.7 ps from plan and 47.7 ps from nominal (269.0 ps)
   * - clock_tree_slew
     - pass, no clock-path limit in the SDC, highest 212.5 ps (a scan clock chain buffer in shift)
   * - scan_shift
     - pass, 16 chains, 9,924 stages, on the final netlist

Layout
------

doc/images/route.png shows the routed database without the supply straps
(``make layout-picture``).

Not run
-------

The SLVT recovery judged its swaps with global-route parasitics (setup WNS
-41.0 ps there). Sign-off after it read -29.0 ps, as in the first sign-off
pass, where the recovery had used extracted parasitics. Placement was not
redone, so the placed slack is that of the second attempt of signoff-1
(-183.7 ps). The port register window and the hold and slew misses have no
fix in the flow yet.
