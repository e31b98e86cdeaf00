Release 1.3
===========

Release 1.3 hands off the database of functional ECO 1 (specification,
section Slope table: the burst number rule) as run signoff-8 built it in
one pass from an empty build folder at the release commit 1c5943b. It is
release 1.2's hand-off database with the burst number register's cone
replaced, and it is the database of run eco1-1 rebuilt bit for bit. Release
1.2 stays buildable and signed off at the same commit.

How it was built
----------------

#. A clean clone of main at 1c5943b, with ``build`` linked to an empty
   folder.
#. ``make signoff THREADS=8`` (18:42 to 23:21 UTC on 2026-12-27, 279 min):
   the flow stages to GDS, the timing ECO (release 1.2's hand-off
   database), functional ECO 1, the views of both databases and their
   checks, ``signoff run -j 8 --record`` on signoff/bta.toml and
   signoff/bta_eco1.toml, and the own checks on both databases
   (runs/signoff-8). It gave ``SIGNOFF PASS bta: 30 passed`` and ``SIGNOFF
   PASS bta_eco1: 31 passed``, and every own check passed on both
   databases. The record steps wrote the same figures into
   runs/signoff.csv, so the checkout stayed clean.
#. ``signoff run signoff/bta_eco1.toml --release -j 7 --out
   build/signoff/release-eco1`` in the same checkout (23:02 to 23:28 UTC,
   26 min). It started when ECO 1's views and their check were done, beside
   the last 19 min of the record run of the same configuration, at 7
   threads so that the two runs kept to the machine's 15 cores. ``git
   status`` listed no change before it and after it.
#. ``make views views-eco1 THREADS=8`` in the same checkout after
   ``make signoff``: both views' checks were up to date by their content
   stamps and did not run again (2.9 s).

Release run
-----------

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS bta_eco1: 32 passed; not applicable: antenna, levels

A release admits no pending row, and signoff/pending is empty. The record
check compares the run's figures with runs/signoff.csv and passes (17 of
17); the rebuilt check finds the LEF and both models in eco/views equal to
those just built (3 of 3); the frozen check finds ports, pins, pin order,
outline, placement and clock tree those of release 1.2's hand-off database,
with the 7 swept gates as its only removals; the fault of the slot test was
caught. The exit status was 0. Antenna is not applicable because the kit
has no antenna rules, and levels because no macro is a hardened block.

Figures
-------

From the release run and the own checks of run signoff-8, on the ECO
database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func
     - +4.3 ps
     - +4.3 ps
   * - hold at FF, func
     - +3.5 ps
     - +5.2 ps
   * - hold at FF, shift
     - +0.7 ps
     - +3.5 ps
   * - logic cells, area
     - 142,817, 18,044.1 um2
     - 143,051, 18,068.0 um2
   * - cells added, removed, moved, resized (without fill)
     - 
     - 241, 7, 0, 70
   * - nets rerouted
     - 
     - 429
   * - clock insertion (shift, SS)
     - 340.6 ps
     - 340.5 ps
   * - port registers, north and south (func, SS)
     - 287.9 to 312.5, 289.8 to 311.7 ps
     - 288.1 to 312.4, 289.9 to 311.6 ps
   * - skew among unscheduled flops
     - 65.0 ps
     - 64.8 ps
   * - SLVT share
     - 25.47%
     - 25.52%
   * - power in the workload (estimate, typical SRAM views)
     - 105.9 mW
     - 105.9 mW
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - views' largest difference
     - 3.21 ps
     - 3.21 ps

Stages and times are in runs/signoff-8.rst, and the ECO's steps, counts,
spare-cell budget and the shift hold finding in runs/eco1.rst.

Open at this release
--------------------

* Hold at FF in shift mode on four north port paths is +3.5 ps, short of
  the ECO's own target of 5 ps; sign-off's limit is 0 ps and passes. None
  of their cells has a slower threshold twin with setup to spare, and a
  delay cell on each would need a route of its own (runs/eco1.rst, section
  Shift hold at FF on the north ports).
* Two mutants survive in the new slot logic; each removes one number from
  the free ones, and a free number is always left, so no port shows them.
* The route of the ECO stops once on DRT-1231 at an untouched register and
  needs a second router session, which the rule starts itself.
* The SRAM views are typical-only, so the IR and power figures are
  estimates.

Continuous integration
----------------------

``bash .ci/run`` with an empty HOME on a clean clone of 1c5943b passed in
about 35 min, before this run, in the session before.
