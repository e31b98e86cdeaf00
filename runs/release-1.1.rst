Release 1.1
===========

Release 1.1 hands off the ECO database of run signoff-6 (runs/signoff-6).
Its record run gave ``SIGNOFF PASS``, and every own check passes on it.

How it was built
----------------

#. ``make final THREADS=8`` from an empty build folder at commit 08737be:
   synthesis 5 min, floorplan and placement 15, clock tree 20, global route
   13, detailed route 49 (40.7 GB), final report and GDS 9; 120 min in all.
#. ``make eco`` at d57267c (12 min), after four ECO attempts on the same
   final database (runs/signoff-6).
#. ``make views`` and ``make update-views`` at d57267c; views and the
   emptied pending list committed as 52c6c76.
#. ``make signoff THREADS=8`` at 52c6c76 (54 min): the views' check,
   ``signoff run signoff/bta.toml -j 8 --record`` and the own checks; the
   content stamps kept every flow stage, the ECO and the views. Its record is
   committed in a1e3924.
#. ``make integration-tables RUN=signoff-6 RUN_COMMIT=d57267c`` (commit
   d86d00a).
#. ``signoff run signoff/bta.toml --release -j 7`` at a1e3924 (commits after
   it change only README, doc/ and runs/).

None of the flow stages' inputs changed between 08737be and a1e3924, so the
content stamps kept the database of step 1 throughout; the ECO's scripts did
change, and the ECO ran again at d57267c on that database. The build folder
was therefore not empty at the release commit itself, and no second run
from an empty folder was made at it.

Record run
----------

::

    SIGNOFF PASS bta: 30 passed; not applicable: frozen, antenna, levels, record

Release run
-----------

``signoff run signoff/bta.toml --release -j 7`` at a1e3924, 47 min::

    SIGNOFF PASS bta: 31 passed; not applicable: frozen, antenna, levels

A release admits no pending row, and signoff/pending is empty. The record
check compares the run's figures with runs/signoff.csv and passes (17 of
17). Every fault of the own checks ran and was caught (5 of 5).

Own checks
----------

On the hand-off database (``make signoff``'s own checks): reset_x (0
unknown samples), hold cell area 1.22%, SLVT share 25.47%, clock insertion
340.6 ps, port registers 287.9 to 312.5 ps, skew 65.0 ps, schedule 14.4 ps
from plan and 49.4 ps from nominal, clock tree slew 191.8 ps at most, scan
shift through 16 chains (10,363 stages), and the views' check (3.21 ps).

Views
-----

``make views`` writes build/views: bta.gds, bta.lef, bta.v, bta_physical.v,
bta_ss.lib, bta_ff.lib, bta_ss.spef, bta_ff.spef, bta_func.sdc and
bta_shift.sdc. views/ holds the LEF and both models of run signoff-6, and
the rebuilt check of sign-off compares them with those just built (3 of 3
pass). doc/integration.rst gives their use, with tables generated from this
run.
