Tenth whole run: three configurations from an empty build folder at one commit
==============================================================================

Run signoff-10 is one uninterrupted ``make signoff THREADS=8`` in a clean
clone of commit 1eec8e2 with ``build`` linked to an empty folder: synthesis,
the flow stages to GDS, the timing ECO (release 1.2's hand-off database),
functional ECO 1 (release 1.3), the spare step (release 1.4), the views of
the three databases with their checks, ``signoff run -j 8 --record`` on
signoff/bta.toml, signoff/bta_eco1.toml and signoff/bta_spare.toml, and
every own check on the three databases. No stage was kept from an earlier
build. It is the first whole run of ``make signoff`` in its
three-configuration form, and the record run of release 1.4.

Result
------

::

    SIGNOFF PASS bta: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS bta_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS bta_spare: 31 passed; not applicable: antenna, levels, record

``make signoff`` ran from 07:26:54 to 12:42:42 UTC on 2026-12-28 (5 h 15 min
48 s by ``/usr/bin/time``, 315.8 min) and exited 0, within the five and a
half hours that the design review allows the chain (S5). The largest
resident set of any one process was 42.7 GB (a detailed route), and the
machine's used memory, sampled every 30 s, peaked at 42.4 GB. The record
steps wrote the same figures into runs/signoff.csv, so ``git status``
listed no change after the run. Every own check passed on the three
databases (section Own checks).

Repeatability
-------------

* Release 1.2's hand-off database, ``build/eco/bta_eco.odb``, has SHA-1
  ``c69ecd68a3f68d87a91ffcf3cf4d57c5dfd5cafc``, as in runs signoff-6 to
  signoff-8.
* Release 1.3's, ``build/eco1/timing/bta_eco.odb``, has SHA-1
  ``3b3f2bbd1eb4092acce05277a70848741e5bc8b1``, and its patched database
  before the route ``a831499a330457a591b28e420e3f327d89072f91``, as in runs
  eco1-1 and signoff-8. The spare step read it and left it unchanged (its
  checksum before and after the step is the same).
* Release 1.4's, ``build/spare/timing/bta_spare.odb``, has SHA-1
  ``65c7c08a4d8bbb2d77217e768d4b19f2b5a558d7``, the database of run spare-1
  bit for bit. Its route took one session again: 25.1 min of detailed route
  (``elapsed time = 00:25:07``), router peak 41,691 MB, 0 violations.
  Every figure of runs/spare-1.rst measured on that database therefore
  holds for this run.
* ECO 1's route stopped once on DRT-1231 at
  ``u_slope_fit/u_product/total_pair[97]`` and routed clean in its second
  session, as in run signoff-8; release 1.3's rule is unchanged so that its
  database rebuilds bit for bit.

Stages
------

Times from the stage databases' and logs' file times. After the timing ECO
two or three parts run side by side; a detailed route takes the machine
alone, and sign-off runs take turns with each other and never run beside a
route (scripts/turn.sh).

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - figures
   * - synthesis
     - 07:27 to 07:32
     - 
   * - floorplan and placement
     - 07:32 to 07:50
     - 
   * - clock tree and repair
     - 07:50 to 08:10
     - 
   * - global route and repair
     - 08:10 to 08:24
     - no overflow
   * - detailed route
     - 08:24 to 09:13 (48 min)
     - 0 violations, peak 40.6 GB
   * - fill, final report and GDS
     - 09:13 to 09:24
     - 
   * - timing ECO
     - 09:24 to 09:33
     - release 1.2's database, SHA-1 as above
   * - release 1.2's views and their check
     - 09:33 to 09:41
     - largest difference 3.21 ps
   * - patched synthesis, cone and patch (eco1-synth, eco1)
     - 09:33 to 09:42
     - 
   * - ``signoff run signoff/bta.toml --record``
     - 09:38 to 10:08
     - SIGNOFF PASS, 30 passed
   * - eco1 route, two sessions
     - 10:08 to 11:05
     - DRT-1231 in the first session, 0 violations in the second
   * - eco1 timing steps
     - 11:05 to 11:17
     - release 1.3's database, SHA-1 as above
   * - spare placement (spare_apply)
     - 11:17 to 11:18
     - 
   * - spare route, one session
     - 11:18 to 11:51
     - 0 violations, router peak 41.7 GB
   * - spare timing, access check and GDS
     - 11:51 to 12:00
     - no check missed, 3,816 of 3,816 spare pins with an access point
   * - ECO 1's views and their check
     - 11:17 to 11:59
     - largest difference 3.21 ps (its model sessions waited for the spare route)
   * - release 1.4's views and their check
     - 12:00 to 12:09
     - largest difference 3.21 ps
   * - ``signoff run signoff/bta_eco1.toml --record``
     - 11:52 to 12:19
     - SIGNOFF PASS, 31 passed
   * - ``signoff run signoff/bta_spare.toml --record``
     - 12:19 to 12:42
     - SIGNOFF PASS, 31 passed

The own checks of each database ran beside that side's other parts (their
times are not kept apart in the log). The flow stages took 117 min, as in
run signoff-8.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The chain from synthesis to release 1.4's sign-off is 316 min. Its largest
wait is release 1.2's sign-off run (09:38 to 10:08): it started while ECO 1
was still synthesizing its patch, before any route had asked for the
machine, so ECO 1's first route session waited behind it for about 26 min.
The spare route asked for the machine at 11:18 and took it at once, ahead of
ECO 1's sign-off run and between the model sessions of ECO 1's views, as
scripts/turn.sh intends. Release 1.4's sign-off run then waited for ECO 1's
(11:52 to 12:19), since sign-off runs take turns. Starting release 1.2's
sign-off after ECO 1's route would save the first wait but not the second,
since the routes and the three sign-off runs (about 30 + 27 + 23 min) cannot
overlap; the chain fits its limit, so it was left as it is.

Own checks
----------

Release 1.4's database (the reset simulation on release 1.3's patched RTL,
which the spare step leaves unchanged)::

    CHECK hold_cell_area PASS 1.21% (3022 cells, 220.3 of 18195.4 um2, limit under 10%)
    CHECK slvt_cell_share PASS 25.31% (36508 of 144243 cells, limit 28%)
    CHECK scan_shift PASS 16 chains, 10363 stages, 72 spare flops (spare_*) off the chains
    CHECK clock_insertion PASS 340.6 ps (shift, slow, u_ingress/north_data[72]$_DFF_P_/CLK, limit 350), 72 spare flops (spare_*) with a tied clock left out
    CHECK clock_port_window PASS north 288.3 to 312.6 ps, south 290.1 to 311.8 ps (func, slow, window 280.0 to 350.0)
    CHECK clock_skew PASS 65.0 ps (clk_dsp, func, slow, limit 80)
    CHECK clock_schedule PASS 17 macro pins, worst 14.3 ps from plan and 49.3 ps from nominal 276.8 (slow, limits 25 and 60)
    CHECK clock_tree_slew PASS no -clock_path limit in the SDC, highest 191.8 ps (func, slow, u_training_store/g_macro[3].u_ram/u_macro/clk)
    CHECK views PASS largest difference 3.21 ps (ff, ifft_data[46] output_max), limit 5 ps

The reset simulation and the floorplan and scan check passed on it too (the
make exited 0 with every target of the three sides built). The figures of
release 1.2's and release 1.3's databases are those of run signoff-8
(release 1.3: clock insertion 340.5 ps, port window north 288.1 to 312.4
ps, skew 64.8 ps, hold cells 1.22%, SLVT 25.52%).

Sign-off figures
----------------

From runs/signoff.csv, which the three record steps left unchanged:
release 1.4 (bta_spare) setup +4.3 ps at SS, hold +5.04 ps (FF), 18,195.4
um2 of cells, 611,566 um of wire, power 105.9 mW (estimate, typical SRAM
views), frozen, goals 8 of 8, faults 1 of 1. Release 1.2's and 1.3's are
those of run signoff-8.

Generated tables
----------------

After the run, the port report on release 1.4's database (the commands of
``make port-report-spare``) and scripts/integration_tables.py with the
arguments of ``make integration-tables-spare RUN=signoff-10
RUN_COMMIT=1eec8e2`` wrote doc/generated; release 1.3's tables moved to
doc/generated/release-1.3 as run signoff-8 wrote them. The pin and scan
tables equal release 1.3's apart from the run's name. The script's header
lines now name the folders that it read (they named release 1.2's folders
for every database before).

Not run
-------

* The continuous integration script beside the run; it passed on a clean
  clone of 1eec8e2 in the session before (31.3 min).
