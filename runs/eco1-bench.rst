Functional ECO 1 bench: burst number reuse
==========================================

Release 1.2 gives each taken burst the next 3-bit burst number, counting up.
At the full input rate the rotator's backlog of about 20 beats waits through
every preamble that follows, so after a burst with payload and eight
preamble-only bursts back to back, the eighth reuses the first burst's number
and clears its slope table entry while the tail still waits. The tail then
leaves with the rotate bit of the burst that reused the number. If that burst
is aborted inside its preamble, its entry is never set, the tail waits for
good, and the blocks behind it overrun the four buffer slots. The patched RTL
gives a taken burst the next number that no occupied buffer slot carries
(specification, section Slope table). This record shows the bench case for
the fix failing on the release 1.2 RTL and passing on the patched RTL.

Cases
-----

Two generated cases cover the fault. Both run at the full input rate, with
every descriptor's apply bit chosen per burst.

.. list-table::
   :header-rows: 1

   * - case
     - traffic
     - size
   * - number_reuse
     - A burst with payload followed by 8, 9 and 16 preamble-only bursts and
       one idle block, each group once with apply high and once with apply
       low on the first burst. The eighth and sixteenth followers take the
       other apply bit. Then twice a burst with two payload blocks, seven
       preamble-only bursts, an eighth aborted after its first preamble block
       and five idle blocks, and last a burst with payload.
     - 91 bursts, 6,720 north beats, 960 south beats, 330 register writes
   * - number_reuse_abort
     - The aborted variant alone, without a commit, so that the case needs no
       training and every payload block leaves unrotated.
     - 10 bursts, 896 north beats, 288 south beats, 1 register write

The nine bursts with payload in number_reuse have delays of 40, -56, 104,
-24, 72, -88, -120, 8 and 120 samples, and the generator keeps only
preambles that measure them exactly. Each is an odd multiple of 8 samples,
so a block rotated by it reads table words 0, 32, 64 and so on up to 224,
and the case loads only those eight. A tail that leaves unrotated, or
rotated where its burst applies no rotation, differs from the model in
almost every bin. The preamble-only bursts have their own delays, drawn
between -120 and 120 samples.

The reference model needed no change. It rotates each payload block when the
block ends, with the entry of its own burst, and stops with an error if that
entry belongs to another burst, so it states the fixed behaviour. The
existing cases came out of ``make cases`` unchanged, and ``make
check-model`` ended with ``MODEL CHECK PASS``.

Bench change
------------

The testbench change is eco/tb.patch, applied to a copy of tb/:

* An optional seventh word of a case's meta.hex sets its rate of valid-low
  gaps in per mille. Without it the rate stays 60, as before.
* A case at the full input rate is held to the workload's backlog rule, so
  the run fails when the south port falls more than 32 beats behind the
  north port. ``+backlog_check=0`` turns the rule off, to let the south
  beats themselves show a fault.
* South beats in messages are counted from the start of each case.

The cases join two existing runs in eco/design.json, so the bench keeps
twelve runs: ``+test=case +case=quality,number_reuse_abort +seed=3`` and
``+test=case +case=late_descriptor,number_reuse +seed=6``.

Commands
--------

::

    make cases
    make check-model
    make bench-eco1 THREADS=2
    make bench-eco1-release THREADS=2

``make bench-eco1-release`` copies rtl/ as release 1.2 froze it and tb/ with
eco/tb.patch into build/eco1/release_src, writes a design file for that copy,
adds each run that holds a number reuse case once more with
``+backlog_check=0``, and runs those four runs. The rule fails if any of
them passes.

Release 1.2 RTL
---------------

::

    run_bench: built in 547 s
        BENCH FAIL case: south port 33 beats behind the north port in cycle 48735, more than one block
    run_bench: FAIL +test=case +case=quality,number_reuse_abort +seed=3 (3.2 s)
        BENCH FAIL case: south port 33 beats behind the north port in cycle 76077, more than one block
    run_bench: FAIL +test=case +case=late_descriptor,number_reuse +seed=6 (4.3 s)
        BENCH FAIL case: south beat 62 in cycle 48809: first/burst/sob expected 010 got 000
    run_bench: FAIL +test=case +case=quality,number_reuse_abort +seed=3 +backlog_check=0 (2.6 s)
        BENCH FAIL case: south beat 8 in cycle 76099: first/burst/sob expected 110 got 110, lane 0 expected 7e03 got 7f03, lane 1 expected 0481 got 6cbc, lane 2 expected 82fc got 348c, lane 3 expected 82fe got 7dea, lane 4 expected 81fd got 585c, lane 5 expected 7e04 got 1c84, lane 6 expected 0281 got d289, lane 7 expected fd7f got b768
    run_bench: FAIL +test=case +case=late_descriptor,number_reuse +seed=6 +backlog_check=0 (4.4 s)
    0 passed, 4 failed
    bench-eco1-release: every number reuse run fails on the release 1.2 RTL

The quality and late_descriptor cases passed in all four runs, and each run
failed in its number reuse case:

* number_reuse, beat 8: the first beat of the first group's tail, which
  should be rotated by 40 samples, left equal to its input (``7f03`` and so
  on, as in north.hex). The eighth follower's apply bit was low, so the tail
  took that burst's rotate bit. This is the wrong rotate bit.
* number_reuse, backlog: in the same group the tail waited for the entry
  that the eighth follower sets when its fit ends, while the idle block
  behind it arrived, so the south port fell 33 beats behind 22 cycles before
  the wrong beat left.
* number_reuse_abort, backlog: the tail waited after the aborted eighth
  follower while the idle blocks arrived. This is the stalled tail.
* number_reuse_abort, beat 62: 62 beats matched. Beat 62 (beat 30 of the
  first burst's second payload block) then left with its own data but with
  ``ifft_burst`` low and not at a block start, which are an idle block's
  flags. The slot that held the waiting tail had taken an idle block, which
  is the overrun.

Patched RTL
-----------

::

    run_bench: built in 568 s
        FIGURE cycles_per_block 32.000
        FIGURE latency_cycles 31
    run_bench: PASS +test=workload (3.8 s)
    run_bench: PASS +test=case +case=gaps +seed=1 (3.5 s)
    run_bench: PASS +test=case +case=delays +seed=2 (3.3 s)
    run_bench: PASS +test=case +case=quality,number_reuse_abort +seed=3 (3.1 s)
    run_bench: PASS +test=case +case=quality_order +seed=11 (2.4 s)
    run_bench: PASS +test=case +case=commit_refused +seed=4 (4.5 s)
    run_bench: PASS +test=case +case=extremes +seed=5 (3.1 s)
    run_bench: PASS +test=case +case=late_descriptor,number_reuse +seed=6 (5.6 s)
    run_bench: PASS +test=pairing +seed=7 (2.9 s)
    run_bench: PASS +test=resets +seed=8 (2.8 s)
    run_bench: PASS +test=commit +seed=9 (5.4 s)
    run_bench: PASS +test=sweep +seed=10 (13.6 s)
    12 passed, 0 failed

The two runs that hold the new cases print:

::

    bench: number_reuse_abort at the full input rate, worst backlog 8 beats
    bench: 384 south beats and 15 results checked
    bench: number_reuse at the full input rate, worst backlog 30 beats
    bench: 1216 south beats and 100 results checked

The worst backlog of number_reuse equals that of the workload's first pass
(30 beats). Without a commit the first burst's payload leaves sooner, so in
number_reuse_abort only a short tail waits, which is enough to show the
stall on release 1.2.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - patched RTL
   * - quality, number_reuse_abort
     - fails at a backlog of 33 beats, and without the backlog rule at beat 62, which has an idle block's flags
     - passes, worst backlog 8 beats
   * - late_descriptor, number_reuse
     - fails at a backlog of 33 beats, and without the backlog rule at beat 8, which is unrotated
     - passes, worst backlog 30 beats
   * - the other ten runs
     - not run
     - pass

Slot test disabled
------------------

The patched RTL with its slot test disabled (tests/faults/eco1_slot_test.patch
applied to build/eco1/src) was built with the patched bench and run by hand.
Both runs fail with the same lines as on release 1.2, with the backlog rule
and without it (beat 62 of number_reuse_abort and beat 8 of number_reuse).

Run time
--------

The runs share the machine with other jobs, so wall times vary by a third
from one pass to the next. The simulated time does not vary. Both sets of
runs were timed one after the other on the patched bench:

.. list-table::
   :header-rows: 1

   * - runs
     - simulated time (us)
     - wall time (s)
   * - release 1.2's twelve runs
     - 695
     - 55.2
   * - the twelve runs with the new cases
     - 727
     - 53.9

The new cases add 4.6% of simulated time, 30 us of it in number_reuse, and
most of that is its 320 training writes, which any case with a commit needs.
The release 1.2 sign-off report gives 35.1 s of RTL simulation for its
twelve runs, so the runs with the new cases should take about 36.7 s there,
under the 40 s that the bench is allowed but with little room left.

Not run
-------

The cases ran on the RTL alone. Gate-level runs, coverage and the mutant
draw of the patched design, the new cases with valid-low gaps, and the
coefficient widths 10 and 12 were not run. On release 1.2 and with the slot
test disabled, only the runs that hold the new cases were run.
