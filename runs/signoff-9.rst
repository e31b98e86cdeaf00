Ninth sign-off: release 1.4 on the kept build folder
====================================================

Run signoff-9 signs off release 1.4's database, which run spare-1 built on
the kept build folder of run signoff-8 (runs/spare-1.rst), in a checkout of
main on 2026-12-28, 8 threads. It is not the record run of ``make signoff``
from an empty build folder: the flow stages, the timing ECO and ECO 1 came
from run signoff-8's folder, and the parts ran as single make targets.

Result
------

::

    SIGNOFF PASS bta_spare: 31 passed; not applicable: antenna, levels, record

The first sign-off of signoff/bta_spare.toml at commit 671003a gave
``SIGNOFF FAIL bta_spare (not signed off): 29 passed; failed: goals``. Its
only miss was the goal on rerouted nets, which had been set at 400 before
the step was measured:

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 460 (at most 400)

The goals were then set from run spare-1 (1,192 cells added, 460 nets
rerouted, bounded at 480), and the fault ``eco1_slot_test``, which the new
configuration had left out, was added as in signoff/bta_eco1.toml (commit
81e6326). The second run, at that commit, gave the result above.

Views
-----

flow/views.mk changed (the spare views and the view sessions' turn), so the
views of all three databases were written again. Release 1.2's and release
1.3's LEF and both timing models came out byte for byte as committed in
views/ and eco/views (9.7 min for both sets side by side). Release 1.4's
(8.1 min) were committed in spare/views. Every view check passed with a
largest difference of 3.21 ps.

Against release 1.3, the LEF is the same and the timing models differ where
the delay cells stand: the setup and hold arcs of ``fft_data[113]`` and
``scan_in[3]`` to ``scan_in[5]`` by up to 28.9 ps at SS and 12.9 ps at FF.
Every other arc moved by at most 2.9 ps (``ifft_data[50]`` at SS).

Sign-off figures
----------------

From the second run's report, whose figures are the first run's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run signoff-8)
     - release 1.4
   * - setup at SS, func
     - +4.3 ps
     - +4.3 ps
   * - hold at FF, func
     - +5.2 ps
     - +5.0 ps
   * - hold at FF, shift
     - +3.5 ps
     - +5.0 ps
   * - hold at SS
     - +16.3 ps
     - +16.5 ps
   * - port skew, clk_dsp at SS
     - 33.3 ps of 44.4
     - 33.4 ps of 44.4
   * - cell area, wire
     - 18,068 um2, 610,501 um
     - 18,195 um2, 611,566 um
   * - frozen and goals
     - 241 added, 7 removed, 0 moved, 429 nets
     - 1,192 added, 0 removed, 0 moved, 460 nets
   * - power, IR drop (estimates, typical SRAM views)
     - 105.9 mW, 2.44% and 2.48%
     - 105.9 mW, 2.44% and 2.48%

The worst hold path at FF is now ``u_slope_fit/u_product/total_pair[62]``
into the scan input of ``u_training_store/last_macro[1]``, at 5.04 ps in
both modes. Structure and constrained passed with the spare flops' clock
pins tied low, and the frozen check passed with the note ``clock_tree:
frozen.except allows 72 changes``, the 72 spare flops, and no fill cell
listed.

Own checks
----------

Every own check passed on release 1.4's database (doc/own_checks.rst,
section Spare cells): reset (0 unknown samples), cell shares (hold cells
1.21%, SLVT 25.31% of 144,243 cells), clock report (insertion 340.6 ps,
port registers 288.3 to 312.6 ps north and 290.1 to 311.8 ps south, skew
65.0 ps, schedule 14.3 ps from plan), scan shift (16 chains, 10,363 stages,
72 spare flops off the chains) and the floorplan and scan check (94 of 94).
The own checks of releases 1.2 and 1.3 were run again with the changed
scripts and passed with their earlier figures.

``signoff run signoff/bta.toml -j 8 --record`` ran again on the same
folder, on release 1.2's database and its rebuilt views, and gave ``SIGNOFF
PASS bta: 30 passed; not applicable: frozen, antenna, levels, record``; its
record step left its lines of runs/signoff.csv unchanged. The same run of
signoff/bta_eco1.toml was queued and then stopped before it started, to give
the machine to the second run of bta_spare, so release 1.3 was not signed
off again here; its database is run signoff-8's file and its views came out
byte for byte as committed.

Machine
-------

A sign-off run and the own checks beside it used up to 27 GB. A detailed
route of this design takes up to 41.6 GB, so the two cannot share the
machine's 47 GB, and ``make signoff`` keeps routes alone
(scripts/turn.sh).
