Release 1.4
===========

Release 1.4 hands off release 1.3's database with 36 groups of spare cells
and four delay cells (the spare step, ``make spare``), as run signoff-10
built it in one pass from an empty build folder at the release commit
1eec8e2. It is the database of run spare-1 bit for bit. Releases 1.2 and
1.3 stay buildable and signed off at the same commit, and their databases
rebuilt bit for bit in the same run.

How it was built
----------------

#. A clean clone of main at 1eec8e2, with ``build`` linked to an empty
   folder.
#. ``make signoff THREADS=8`` (07:26:54 to 12:42:42 UTC on 2026-12-28, 316
   min): the flow stages to GDS, the timing ECO (release 1.2's database),
   functional ECO 1 (release 1.3's), the spare step (release 1.4's), the
   views of the three databases and their checks, ``signoff run -j 8
   --record`` on signoff/bta.toml, signoff/bta_eco1.toml and
   signoff/bta_spare.toml, and the own checks on the three databases
   (runs/signoff-10). It gave ``SIGNOFF PASS`` on all three, and every own
   check passed. The record steps wrote the same figures into
   runs/signoff.csv, so the checkout stayed clean.
#. ``signoff run signoff/bta_spare.toml --release -j 8 --out
   build/signoff/release-spare`` in the same checkout after the record run
   (14:17:53 to 14:41:42 UTC, 24 min), beside the port report of the integration tables. ``git status`` listed no change before it and after it.

Release run
-----------

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 227 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 126 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bta_spare: 32 passed; not applicable: antenna, levels

A release admits no pending row, and signoff/pending is empty. The record
check compares the run's figures with runs/signoff.csv; the rebuilt check
finds the LEF and both models in spare/views equal to those just built; the
frozen check finds ports, pins, pin order, outline, placement, clock tree
and logic those of release 1.3's hand-off database, with the spares, their
ties and the four delay cells under its except list and no fill cell
listed; the fault of the slot test was caught. Antenna is not applicable
because the kit has no antenna rules, and levels because no macro is a
hardened block.

Figures
-------

From the record run and the own checks of run signoff-10 on release 1.4's
database, and run signoff-8 on release 1.3's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - database SHA-1
     - 3b3f2bbd1eb4092acce05277a70848741e5bc8b1
     - 65c7c08a4d8bbb2d77217e768d4b19f2b5a558d7
   * - setup at SS, func
     - +4.3 ps
     - +4.3 ps
   * - hold at FF, func and shift
     - +5.2 ps, +3.5 ps
     - +5.0 ps, +5.0 ps (sign-off's worst 5.04 ps)
   * - logic cells, area
     - 143,051, 18,068.0 um2
     - 144,243, 18,195.4 um2
   * - cells added, removed, moved (without fill)
     - 241, 7, 0 against release 1.2
     - 1,192, 0, 0 against release 1.3
   * - nets rerouted
     - 429
     - 460
   * - spare groups, spares, farthest register
     - 
     - 36, 1,188 (1,044 logic, 144 ties), 34.5 um
   * - spare area and leakage
     - 
     - 127.0 um2 (0.70%), 1.3 uW of 431 uW at TT
   * - clock insertion (shift, SS)
     - 340.5 ps
     - 340.6 ps
   * - port registers, north and south (func, SS)
     - 288.1 to 312.4, 289.9 to 311.6 ps
     - 288.3 to 312.6, 290.1 to 311.8 ps
   * - skew among unscheduled flops
     - 64.8 ps
     - 65.0 ps
   * - SLVT share
     - 25.52%
     - 25.31%
   * - power in the workload (estimate, typical SRAM views)
     - 105.9 mW
     - 105.9 mW
   * - views' largest difference
     - 3.21 ps
     - 3.21 ps

Spare groups, access, leakage and the route's figures are in
runs/spare-1.rst; stages and times in runs/signoff-10.rst.

What changes for the integrator
-------------------------------

* Pins and function: none. The LEF in spare/views is byte for byte release
  1.3's.
* Timing views: spare/views. The arcs of ``fft_data[113]`` and
  ``scan_in[3]`` to ``scan_in[5]`` moved by up to 28.9 ps at SS and 12.9 ps
  at FF, since each passes a delay cell; every other arc by at most 2.9 ps.
* Spares: the integration notes, section Spare cells, give the map and how a
  metal-only fix uses them.

Open at this release
--------------------

* The SRAM views are typical-only, so the IR and power figures are
  estimates.
* Two mutants survive in ECO 1's slot logic (runs/eco1.rst).
* ECO 1's route still stops once on DRT-1231 and needs a second router
  session, because release 1.3's rule must rebuild its database bit for bit.
* The router's pin access ignores obstructions and judges one
  representative per unique instance; the spare access check adds its own
  obstruction test, and wires of other nets over a spare pin are not
  judged.
