Eighth whole run: both configurations from an empty build folder at one commit
==============================================================================

Run signoff-8 is one uninterrupted ``make signoff THREADS=8`` in a clean
clone of commit 1c5943b with ``build`` linked to an empty folder: synthesis,
the flow stages to GDS, the timing ECO (release 1.2's hand-off database),
functional ECO 1 on that database (``make eco1``), the views of both
databases with their checks, ``signoff run -j 8 --record`` on
signoff/bta.toml and on signoff/bta_eco1.toml, and every own check on both
databases. No stage was kept from an earlier build. It is the first whole
run of ``make signoff`` in its two-configuration form, and the first whole
``make eco1`` (run eco1-1 ran that rule's steps one at a time,
runs/eco1.rst).

Result
------

::

    SIGNOFF PASS bta: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS bta_eco1: 31 passed; not applicable: antenna, levels, record

``make signoff`` ran from 18:42 to 23:21 UTC on 2026-12-27 (279 min) and
stopped with no failed target; the only error line in its log is the first
route session's planned stop on DRT-1231 (section Functional ECO 1). Both
record steps rewrote runs/signoff.csv with the same figures, so ``git
status`` listed no change after the run. Every own check passed on both
databases (section Own checks).

Repeatability
-------------

* Release 1.2's hand-off database, ``build/eco/bta_eco.odb``, has SHA-1
  ``c69ecd68a3f68d87a91ffcf3cf4d57c5dfd5cafc``, the same as in runs
  signoff-6 and signoff-7.
* Functional ECO 1's database, ``build/eco1/timing/bta_eco.odb``, has SHA-1
  ``3b3f2bbd1eb4092acce05277a70848741e5bc8b1``, the same as run eco1-1's,
  and so has the patched database before the route
  (``build/eco1/patch/eco_repaired.odb``,
  ``a831499a330457a591b28e420e3f327d89072f91``). The ECO's netlist and its
  views (LEF, both Liberty models, both netlists, both SDC files) are byte
  for byte run eco1-1's. Every figure of runs/eco1.rst measured on the ECO
  database therefore holds for this run.
* The figures in both sign-off reports are those of runs signoff-7 (bta)
  and eco1-1 (bta_eco1), apart from the RTL simulation's run time.
* After the run, ``make views views-eco1 THREADS=8`` in the same checkout
  took 2.9 s and printed ``views: no view in build/views changed since the
  check passed`` and the same for build/eco1/views: the views' check is
  stamped by content and did not run again.

Stages
------

Times from the stage databases' and logs' file times. Two parts run side by
side after the timing ECO; the detailed route, the views' model sessions
and the sign-off runs take turns on one lock (Makefile, HEAVY_TURN).

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - figures
   * - synthesis
     - 18:42 to 18:48
     - 135,736 cells
   * - floorplan and placement
     - 18:48 to 19:06
     - 
   * - clock tree and repair
     - 19:06 to 19:27
     - 
   * - global route and repair
     - 19:27 to 19:40
     - no overflow
   * - detailed route
     - 19:40 to 20:29 (49 min)
     - 0 violations
   * - fill, final report and GDS
     - 20:29 to 20:39
     - 
   * - timing ECO
     - 20:39 to 20:51
     - release 1.2's database, SHA-1 as above
   * - release 1.2's views and their check
     - 20:51 to 21:06
     - largest difference 3.21 ps
   * - patched synthesis (eco1-synth)
     - 20:57 to 21:03
     - 135,733 cells
   * - cone and patch (eco1)
     - 21:03 to 21:05
     - 241 cells added, 7 swept, 278 nets without wires
   * - eco1 route, first session
     - 21:05 to 21:33
     - DRT-1231 in iteration 2, 1 net recorded
   * - ``signoff run signoff/bta.toml --record``
     - 21:33 to 22:04
     - SIGNOFF PASS, 30 passed
   * - eco1 route, second session
     - 22:04 to 22:34
     - 0 violations, router's peak 41.0 GB
   * - eco1 timing steps
     - 22:34 to 22:45
     - 20 setup and 50 hold swaps
   * - ECO 1's views and their check
     - 22:45 to 22:59
     - largest difference 3.21 ps
   * - ``signoff run signoff/bta_eco1.toml --record``
     - 22:56 to 23:21
     - SIGNOFF PASS, 31 passed

The own checks of each database ran beside that side's other parts (their
times are not kept apart in the log). The flow stages took 117 min
against 145 min in run signoff-7 with the same databases, so the difference
is the machine's load. The lock let release 1.2's sign-off run in between
the two route sessions of ECO 1, which delayed the second one by 31 min.

Functional ECO 1
----------------

The route of ``make eco1`` stopped in its first session, as in run eco1-1,
and the rule's loop started a second one:

::

    [ERROR DRT-1231] Pin u_slope_fit/u_product/total_pair\[97\]$_DFF_P_/D does not have access point
    [ERROR FLW-0961] eco_route: DRT-1231 after 1 sessions, 1 nets recorded in build/eco1/patch/route_blocked.txt for the next session
    eco: the route stopped on DRT-1231, so a new session routes again
    eco_route: destroying the wires of 1 nets that stopped an earlier route: u_slope_fit/u_product/total_next\[97\]

The router's counts per iteration (``Completing 100% with N violations``)
were those of run eco1-1: 674 and 281 in the first session, 674, 286, 271,
2 and 0 in the second. The ECO's report (build/eco1/report.txt) gives the
same changes and slacks as run eco1-1: setup +4.3 ps at SS, hold +5.2 ps
(func, FF), +3.5 ps (shift, FF) and +16.3 ps at SS; 241 cells added, 7
removed, 70 resized, 0 moved.

Sign-off figures
----------------

From runs/signoff.csv, which both record steps left unchanged:

* bta (release 1.2): setup +4.3 ps at SS, hold +0.7 ps (shift, FF), 142,817
  logic cells in 18,044.1 um2, power 105.9 mW (estimate, typical SRAM
  views), faults 5 of 5, rebuilt 3 of 3.
* bta_eco1: setup +4.3 ps at SS, hold +3.5 ps (shift, FF), 143,051 logic
  cells in 18,068 um2, 610,500 um of wire, power 105.9 mW (estimate,
  typical SRAM views), frozen 7 of 7, goals 8 of 8, faults 1 of 1, rebuilt
  3 of 3. Mutants 28 of 30 and 20 of 20 in control logic, with the two
  survivors of run eco1-1 in the new slot logic.

Own checks
----------

Release 1.2's hand-off database::

    CHECK reset_x PASS 0 unknown samples
    CHECK hold_cell_area PASS 1.22% (3018 cells, 220.0 of 18044.1 um2, limit under 10%)
    CHECK slvt_cell_share PASS 25.47% (36373 of 142817 cells, limit 28%)
    CHECK scan_shift PASS 16 chains, 10363 stages
    CHECK clock_insertion PASS 340.6 ps (shift, slow, u_ingress/north_data[72]$_DFF_P_/CLK, limit 350)
    CHECK clock_port_window PASS north 287.9 to 312.5 ps, south 289.8 to 311.7 ps (func, slow, window 280.0 to 350.0)
    CHECK clock_skew PASS 65.0 ps (clk_dsp, func, slow, limit 80)
    CHECK clock_schedule PASS 17 macro pins, worst 14.4 ps from plan and 49.4 ps from nominal 276.6 (slow, limits 25 and 60)
    CHECK clock_tree_slew PASS no -clock_path limit in the SDC, highest 191.8 ps (func, slow, u_training_store/g_macro[3].u_ram/u_macro/clk)
    CHECK views PASS largest difference 3.21 ps (ff, ifft_data[46] output_max), limit 5 ps

Functional ECO 1's database (the reset simulation on the patched RTL)::

    CHECK reset_x PASS 0 unknown samples
    CHECK hold_cell_area PASS 1.22% (3018 cells, 220.0 of 18068.0 um2, limit under 10%)
    CHECK slvt_cell_share PASS 25.52% (36508 of 143051 cells, limit 28%)
    CHECK scan_shift PASS 16 chains, 10363 stages
    CHECK clock_insertion PASS 340.5 ps (shift, slow, u_ingress/north_data[72]$_DFF_P_/CLK, limit 350)
    CHECK clock_port_window PASS north 288.1 to 312.4 ps, south 289.9 to 311.6 ps (func, slow, window 280.0 to 350.0)
    CHECK clock_skew PASS 64.8 ps (clk_dsp, func, slow, limit 80)
    CHECK clock_schedule PASS 17 macro pins, worst 14.4 ps from plan and 49.4 ps from nominal 276.7 (slow, limits 25 and 60)
    CHECK clock_tree_slew PASS no -clock_path limit in the SDC, highest 191.8 ps (func, slow, u_training_store/g_macro[3].u_ram/u_macro/clk)
    CHECK views PASS largest difference 3.21 ps (ff, ifft_data[46] output_max), limit 5 ps

Generated tables
----------------

``make integration-tables RUN=signoff-8 RUN_COMMIT=1c5943b`` and ``make
integration-tables-eco1`` with the same arguments, run in the same checkout
after the run, wrote doc/generated/release-1.2 and doc/generated. Against
the tables of runs signoff-7 and eco1-1 only the run names and the
checksums of the GDS and SPEF files changed (their time stamps and date
lines).

Not run
-------

* The continuous integration script on this commit beside the run; it
  passed on a clean clone of 1c5943b in the session before (about 35 min).
