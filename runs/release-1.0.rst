Release 1.0
===========

Release 1.0 hands off the final database of run signoff-4. It is not signed
off: slack, clocks and one fault of the own checks are open, and the own
clock report fails (runs/signoff-4, signoff/pending).

How it was built
----------------

#. ``make final THREADS=8`` from an empty build folder at commit 3249dc3:
   synthesis 5 min, floorplan and placement 17, clock tree 15, global route
   18, detailed route 53 (41.0 GB), final report and GDS 11.
#. ``make eco`` at commit 05b636b was stopped before its route (runs/eco-2),
   and make signoff hands off the final database.
#. ``make views`` and ``make update-views`` at commit 51e2a7c, which commits
   the LEF and both timing models of this database. The views' check passed
   with 3.18 ps as its largest difference.
#. The own checks (``make signoff`` with ``SIGNOFF_FLAGS=--release``, whose
   signoff run stopped because a release cannot write the record) and
   ``signoff run signoff/bta.toml -j 8 --record`` at commit 51e2a7c, whose
   record is committed in 83916fb.
#. ``signoff run signoff/bta.toml --release -j 8`` at commit 83916fb.

None of the flow stages' inputs changed between 3249dc3 and 83916fb, so the
content stamps kept the database of step 1 throughout. The build folder was
therefore not empty at the release commit itself, and no second flow run
from an empty folder was made at it.

Release run
-----------

::

    SIGNOFF FAIL bta (not signed off): 28 passed; failed: slack, clocks, faults;
    not applicable: frozen, antenna, levels

A release admits no pending row, so slack fails here where the record run
showed it open. The record check compares the figures with runs/signoff.csv
and passes (17 of 17). The failures are those of run signoff-4: setup -18.4
ps at SS in func, shift hold -61.0 ps at FF, one port register 2.6 ps over
the port skew limit, and the macro_clock fault, which cannot run while the
own clock report fails on the clean design.

Views
-----

``make views`` writes build/views: bta.gds, bta.lef, bta.v, bta_physical.v,
bta_ss.lib, bta_ff.lib, bta_ss.spef, bta_ff.spef, bta_func.sdc and
bta_shift.sdc. views/ holds the LEF and both models, and the rebuilt check
of signoff compares them with those just built (3 of 3 pass).
doc/integration.rst gives their use, with tables generated from this run.
