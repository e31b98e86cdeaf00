Seventh whole run: signoff-6 again, from an empty build folder at one commit
===========================================================================

Run signoff-7 is one uninterrupted ``make signoff THREADS=8`` in a clean
checkout of commit 5e48f5a with an empty build folder: synthesis, the flow
stages to GDS, the ECO, the views with their check, ``signoff run
signoff/bta.toml -j 8 --record`` and the own checks, with no stage kept from
an earlier build. Nothing in the RTL, the constraints or the flow changed
since run signoff-6; the run was made to show that the hand-off database
comes from committed files in one pass (runs/signoff-6 built its flow stages
at 08737be and its ECO at d57267c).

Result
------

::

    SIGNOFF PASS bta: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff`` ended with exit status 0 after 241 min (01:59 to 06:01
UTC). The record step rewrote
runs/signoff.csv with the same 15 figures, so the checkout stayed clean.

Repeatability
-------------

The flow writes the first 20 hex digits of each stage database's SHA-1 in
its log. Every stage of signoff-7 gives the same digits as signoff-6, from
synthesis (``5b62e1c159455ffc7332``) through detailed route
(``bd64fdff98b422af94b0``) and fill (``33894e36ac19e87b2730``). The ECO's
hand-off database ``build/eco/bta_eco.odb`` has the same SHA-1 in both runs
(``c69ecd68a3f68d87a91ffcf3cf4d57c5dfd5cafc``), so every figure of
runs/signoff-6 that was measured on the hand-off database holds for
signoff-7. The ECO's log repeats signoff-6's steps line for line: the macro
tap trim, the skew steps on ``clkbuf_leaf_291_clk_regs`` and
``clkbuf_5_17_0_clk_regs``, setup -13.7 to +4.3 ps at SS and SLVT 25.47%.

The views of both runs were compared file by file: the LEF, both Liberty
models, both netlists and both SDC files are byte for byte the same; the
two SPEF files differ only in their ``*DATE`` line, and the GDS differs in
2,128 bytes, all inside its 266 BGNLIB and BGNSTR records (the library's and
each structure's time stamps).

Stages
------

Times from the stage databases' file times in the build folder. The full CI
run (``bash .ci/run`` on a clean clone of 5e48f5a, 8 threads) ran beside
the views and the sign-off run, from 04:58 to 05:39.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - figures
   * - synthesis
     - 7.3
     - 135,736 cells
   * - floorplan and placement
     - 22.2
     - setup -77.3 ps before the repair at placement, -5.9 ps after it
   * - clock tree and repair
     - 26.5
     - setup -9.6 ps, hold -33.8 ps (flow's view)
   * - global route and repair
     - 18.4
     - no overflow
   * - detailed route
     - 64.7
     - 0 violations, 40.2 GB peak
   * - fill, final report and GDS
     - 7.4
     - setup -13.7 ps at SS in the ECO's session
   * - ECO
     - 17
     - setup +4.3 ps at SS, hold +3.5 ps (func, FF) and +5.9 ps (shift, FF) in the ECO's timing
   * - views and their check
     - 22
     - largest difference 3.21 ps (ff, ``ifft_data[46]`` output max), limit 5 ps
   * - ``signoff run --record``
     - 45
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 10
     - all pass (below)

The flow stages took 145 min in all against 120 min in signoff-6 with the
same thread count; detailed route alone took 64.7 min against 49.3 min.
The databases are the same, so the difference is the machine's load or
speed, not the work.

Sign-off figures
----------------

The same as signoff-6 (runs/signoff.csv, unchanged): setup +4.3 ps at SS;
hold +0.7 ps, the worst of both modes and corners (shift mode at FF,
``fft_data[78]`` into ``north_data[78]``); power 105.9 mW (estimate, typical
SRAM views); 142,817 logic cells in 18,044.1 um2; 608,738 um of wire;
mutants, faults (5 of 5) and the rebuilt views (3 of 3) pass.

Own checks
----------

The own checks' lines from ``make signoff``, on the hand-off database with its
SPEF::

    CHECK views PASS largest difference 3.21 ps (ff, ifft_data[46] output_max), limit 5 ps
    CHECK reset_x PASS 0 unknown samples
    CHECK hold_cell_area PASS 1.22% (3018 cells, 220.0 of 18044.1 um2, limit under 10%)
    CHECK slvt_cell_share PASS 25.47% (36373 of 142817 cells, limit 28%)
    CHECK clock_insertion PASS 340.6 ps (shift, slow, u_ingress/north_data[72]$_DFF_P_/CLK, limit 350)
    CHECK clock_port_window PASS north 287.9 to 312.5 ps, south 289.8 to 311.7 ps (func, slow, window 280.0 to 350.0)
    CHECK clock_skew PASS 65.0 ps (clk_dsp, func, slow, limit 80)
    CHECK clock_schedule PASS 17 macro pins, worst 14.4 ps from plan and 49.4 ps from nominal 276.6 (slow, limits 25 and 60)
    CHECK clock_tree_slew PASS no -clock_path limit in the SDC, highest 191.8 ps (func, slow, u_training_store/g_macro[3].u_ram/u_macro/clk)
    CHECK scan_shift PASS 16 chains, 10363 stages
