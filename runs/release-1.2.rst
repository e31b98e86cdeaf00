Release 1.2
===========

Release 1.2 hands off the ECO database of run signoff-7, built in one pass
from an empty build folder at the release commit 5e48f5a. It is the
database of release 1.1 (run signoff-6) rebuilt bit for bit.

How it was built
----------------

#. A clean clone of main at 5e48f5a, with ``build`` linked to an empty
   folder.
#. ``make signoff THREADS=8`` (01:59 to 06:01 UTC, 241 min): synthesis, the
   flow stages to GDS, the ECO, the views and their check, ``signoff run
   signoff/bta.toml -j 8 --record`` and the own checks (runs/signoff-7). It
   gave ``SIGNOFF PASS bta: 30 passed; not applicable: frozen, antenna,
   levels, record``, exit status 0. The record step wrote the same 15
   figures into runs/signoff.csv, so the checkout stayed clean.
#. ``make views THREADS=8`` in the same checkout: every view was up to date
   by its content stamp, and the views' check ran again (largest difference
   3.21 ps, 4.4 min).
#. ``signoff run signoff/bta.toml --release -j 8 --out build/signoff/release``
   in the same checkout (06:05 to 06:55 UTC, 49 min). ``git status``
   listed no change before ``make views`` and after the release run.

Release run
-----------

::

    SIGNOFF PASS bta: 31 passed; not applicable: frozen, antenna, levels

A release admits no pending row, and signoff/pending is empty. The record
check compares the run's figures with runs/signoff.csv and passes (17 of
17); the rebuilt check finds the committed LEF and models equal to those
just built (3 of 3); every fault of the own checks ran and was caught (5 of
5). The exit status was 0.

Own checks
----------

The own checks of ``make signoff`` on the hand-off database all pass
(runs/signoff-7): reset_x (0 unknown samples), hold cell area 1.22%, SLVT
share 25.47%, clock insertion 340.6 ps, port registers 287.9 to 312.5 ps
(north) and 289.8 to 311.7 ps (south), skew 65.0 ps, schedule 14.4 ps from
plan and 49.4 ps from nominal, clock tree slew 191.8 ps at most, scan shift
through 16 chains (10,363 stages), and the views' check (3.21 ps).

Views
-----

``make views`` writes build/views: bta.gds, bta.lef, bta.v, bta_physical.v,
bta_ss.lib, bta_ff.lib, bta_ss.spef, bta_ff.spef, bta_func.sdc and
bta_shift.sdc. The LEF and both models in views/ are byte for byte those
that run signoff-7 built, and sign-off's rebuilt check compares them (3 of
3 pass). The netlists and SDC files match run signoff-6's byte for byte;
the SPEF files differ only in their date line and the GDS only in its time
stamps (runs/signoff-7).

Continuous integration
----------------------

``bash .ci/run`` with an empty HOME on a clean clone of 5e48f5a passed in
41.8 min (04:58 to 05:39 UTC, beside this run's views and sign-off).
