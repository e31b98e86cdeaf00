Run signoff-13
==============

Purpose
-------

Rebuild the hand-off database of run signoff-12 in one ``make signoff`` from
an empty build folder at one commit, since signoff-12's database was built in
two make runs on one folder (flow stages at 2fb2a6f, the timing ECO onward
at e6ff130).

What was run
------------

``make signoff THREADS=8`` in a clean clone of 23e9633 with build/ linked to
an empty folder, started at 16:39 UTC. The run was stopped at the session's
landing time, before its sign-off; what it reached is below. Each database
was compared by SHA-1 with that of signoff-12's folder.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - against signoff-12
   * - synthesis
     - 16:47
     - 1_synth.odb identical
   * - floorplan
     - 16:49
     - 2_floorplan.odb identical
   * - placement
     - 17:14
     - 3_place.odb identical
   * - clock tree and repair
     - 17:42
     - 4_cts.odb identical
   * - global route
     - 18:03
     - 5_1_grt.odb identical
   * - detailed route, fill
     - 19:06
     - 5_route.odb identical
   * - final report
     - 19:12
     - 6_final.odb identical
   * - timing ECO: repair and slew buffers
     - 19:28
     - changes.tsv identical
   * - timing ECO: route and timing
     - 20:14
     - bta_eco.odb and summary.tsv identical
   * - spare step
     - started 20:17, not finished when this record was written
     - 


Result
------

From the RTL at 23e9633 and an empty build folder, every stage up to the
timing ECO's routed database gave the same database, bit for bit, as the
folder of run signoff-12: the flow stages built at 2fb2a6f and the timing
ECO run at e6ff130 are those that one make at the current commit builds.
The spare step, the views, the sign-off and the own checks of this run were
not reached before the stop, so no sign-off verdict comes from this run, and
the spare database was not compared.
