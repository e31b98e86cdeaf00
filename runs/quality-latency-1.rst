Run quality-latency-1
=====================

Purpose
-------

Measure when a complete burst's quality is known, counted from the burst's
last preamble beat at the ``fft`` port, for the specification's section
Results.

What was run
------------

``python3 scripts/measure/quality_latency.py`` (``make quality-latency``) at
the RTL and bench of commit 3be5d30, 4 Verilator threads. The script builds
the bench of design.json with the monitor scripts/measure/quality_latency.sv
bound into ``bta`` and runs the twelve bench entries of design.json. The
monitor prints, in cycles of the datapath clock, each last preamble beat at
the port (the 32nd valid beat of the block after a first block, when that
block has ``fft_burst`` high and ``fft_first`` low), each complete burst
that burst control queues to await its fit, each quality that it takes, and
each datapath reset. The build took about 30 minutes beside other runs; the
measurement was then run again with ``--reuse`` on the same build after the
script learned to fail on a complete burst left without a quality at the end
of a run, and both gave the figures below.

::

    quality_latency: last preamble beat to complete: 2 to 2 cycles over 438 bursts
    quality_latency: complete to quality: 75 to 75 cycles over 438 bursts
    quality_latency: last preamble beat to quality: 77 to 77 cycles over 438 bursts
    quality_latency: PASS

The complete bursts per run: workload 40, gaps 12, delays 10,
quality and number_reuse_abort 3, quality_order 3, commit_refused 1,
extremes 5, late_descriptor and number_reuse 96, pairing 33, the run of
resets, result_order, stopped_disabled, access_after_reset and event_pairs
41, commit 4, sweep 190. No complete burst was ended by a reset before its
quality, and every bench run passed.

Failing input
-------------

``--check`` measures a file of monitor lines in place of the bench. On a
file with an unparsed line (``QL quality x``) and two complete bursts with
no quality, it printed the three faults and ``quality_latency: FAIL`` and
returned 1.

Result
------

Every complete burst of the bench had its quality 77 cycles after its last
preamble beat: 2 cycles to burst control's 64th beat and 75 through the
slope fit and the quality unit. The specification states at most 77 cycles.
Which of the bursts had payload, gaps or a silence after the preamble was
not counted separately; that the figure holds for every input rests on this
measurement and on the fixed step counts of the quality unit, not on a
proof.
