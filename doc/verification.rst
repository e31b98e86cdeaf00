Verification
============

The top-level testbench ``bta_tb`` checks ``bta`` at its ports against the
specification and the interface description. It instantiates the design once
as ``dut``, drives ``clk_dsp`` (888.889 ps), ``clk_mac`` (3215.02 ps),
``clk_cfg`` (10 ns) and ``scan_clk`` (10 ns) with unrelated phases, and holds
``test_mode`` and ``scan_en`` low. It reads no internal signal, uses no DPI,
writes no file and overrides no parameter. Every run ends with ``BENCH PASS``
or with ``BENCH FAIL`` and the reason, and a watchdog on simulated time ends a
run that hangs.

The expected outputs come from two sources. The generated cases in
tests/cases are written by the reference model in model/, which computes the
arithmetic of the specification bit for bit. The directed runs derive their
expectations in the bench itself from the rules of the interface description,
so they do not depend on the model.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - tb/bta_tb.sv
     - the bench top: clocks, port drivers and monitors, assertions, the bench's model of the port rules, and the runs
   * - tb/bta_tb_pkg.sv
     - the arithmetic that the directed runs need: the CORDIC, the zero-delay rotation and the mask summary
   * - tb/macros/\*.sv
     - simulation models of the kit macros and the clock gate cell

Running the bench
-----------------

``make bench`` builds the bench with Verilator and runs every entry of the
``plusargs`` list in design.json. You can also build it by hand from the
repository root. The RTL files are those of design.json, in their order:

.. code-block:: sh

   verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps \
     --top-module bta_tb -Mdir build/bench -o bta_bench \
     rtl/bta_pkg.sv <the other files of design.json> \
     tb/macros/*.sv tb/bta_tb_pkg.sv tb/bta_tb.sv
   build/bench/bta_bench +test=workload +period_ns=0.88889

Run the binary from the repository root, because the cases are read from
tests/cases by relative path. The build takes about three minutes on three
threads, and all runs together take about 30 seconds.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - ``workload``, ``case``, ``pairing``, ``resets``, ``commit`` or ``sweep``
   * - ``+case=NAME[,NAME]``
     - the generated cases of a ``case`` run, each after a reset of every domain
   * - ``+seed=N``
     - the clock phases, the valid-low gaps, the result ready pattern and the traffic phase of the sweeps
   * - ``+period_ns=T``
     - the ``clk_dsp`` period, 0.888889 ns when it is absent
   * - ``+sweep_step=N``
     - the step in ``clk_dsp`` cycles of the reset sweep over a table access, 2 by default

The generated cases hold the default ``COEF_WIDTH`` (8). To test another
width, build with ``+define+BTA_COEF_WIDTH=10`` (or 12) and run
``+test=case +case=extremes_cw10`` (or ``extremes_cw12``), as ``make
bench-widths`` does. The directed runs pass at every width without change.

Runs
----

design.json lists these runs. The last column names the finding of the
design review that each run answers.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run covers
     - review finding
   * - ``+test=workload``
     - The workload case twice, without a reset between the passes and with a flush of the descriptor FIFO before the second. Pass 1 has ``fft_valid`` high in every cycle from the first beat to the last and gives both figures. Pass 2 has ``fft_valid`` low once before each burst, 0 beats ahead of its first block for the first burst, 1 for the second and so on. Both passes check every south beat and result, the same latency for every burst, and that the south port never falls more than one block behind. This run gives the activity for power.
     - R1, R11
   * - ``+test=case +case=gaps +seed=1``
     - DC bin masked in both blocks, a three-bin notch, an eight-bin gap after a noisy bin with ``fft_valid`` low after the masked beat, and a 15-bin gap across a beat boundary whose next bin lies at the wrap edge of its prediction, with recommits in the stream
     - R2
   * - ``+test=case +case=delays +seed=2``
     - delays near both ends of the range, the fraction and the floor of the integer delay, the clamp, and three fits that end at most 512 below a step of ``Dc``
     - R8
   * - ``+test=case +case=quality +seed=3``
     - clean, collision-like and noise-only preambles
     - R7
   * - ``+test=case +case=quality_order +seed=11``
     - a clean preamble at full scale, the same at a quarter of full scale, and the full-scale one with Gaussian noise of about its own power, all at -37.6 samples. Besides matching results.hex, the bench checks that the three qualities fall in that order and that neither clean one reads 65535
     - R7
   * - ``+test=case +case=commit_refused +seed=4``
     - a mask with one unmasked bin in a block, a mask with a 32-bin gap, then a valid commit
     - R3
   * - ``+test=case +case=extremes +seed=5``
     - full-scale I and Q with apply low and on idle blocks, a preamble-only burst, an orphan burst block, aborts with and without a descriptor
     - R14, R5
   * - ``+test=case +case=late_descriptor +seed=6``
     - descriptors released inside the preamble and after the deadline
     - R4
   * - ``+test=pairing +seed=7``
     - apply high and low, the descriptor FIFO filled to eight words from a read pointer away from zero with a ninth word held off, 40 beats past the end of a payload block and of an idle block, a descriptor on the latest ``clk_mac`` edge that is visible by the deadline and one on the first edge after it, preambles cut short by an idle block and by a new burst, a preamble-only burst into a payload burst, bursts while disabled, the ninth result dropped with the result FIFO full, ``rst_dsp_n`` with three descriptors queued and the reset result, flush, and flush while a burst waits
     - R4
   * - ``+test=resets +seed=8``
     - each reset alone in preamble block 0, preamble block 1 and a payload block, with traffic going on; a transfer in the first cycle after each reset; a block start on the fourth ``clk_dsp`` edge after ``rst_dsp_n``; enable off and on inside preamble block 0; disable inside preamble block 1; enable off and on inside payload blocks, with ``STATUS.stopped`` read low while the north stream pauses inside the block
     - R5
   * - ``+test=commit +seed=9``
     - the register map, table and training access while running, commit written during a preamble, enable and commit in one write while a payload block is in progress, enable in the cycle after a commit request, enable and commit in one write while stopped, training access during a commit, back-to-back table and training accesses, a word of every training macro read back, a training write that clears the commit, and a refused commit
     - R6, R3
   * - ``+test=sweep +seed=10``
     - every reset at its minimum length, alone and all together, with its falling edge swept over each ``clk_dsp`` cycle of a descriptor transfer (9 positions), of a result transfer (18 positions) and, every second cycle, of a table access (about 35 positions), from a traffic phase set by the seed. Each swept table access follows a read of another word, so that a stale answer differs from every allowed one
     - R4, R5

Release 1.3, the functional ECO on release 1.2's database, adds two cases
to two of these runs in eco/design.json, so its bench also keeps twelve runs.
Its bench is tb/ with eco/tb.patch applied, which lets a case set its own
rate of valid-low gaps and holds a case at the full input rate to the
workload's backlog rule (``+backlog_check=0`` turns the rule off).

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the added case covers
     - review finding
   * - ``+test=case +case=quality,number_reuse_abort +seed=3``
     - a burst with two payload blocks, seven preamble-only bursts and an eighth aborted after its first preamble block, five idle blocks, and a burst with payload, at the full input rate and without a commit
     - E1
   * - ``+test=case +case=late_descriptor,number_reuse +seed=6``
     - a burst with payload followed by 8, 9 and 16 preamble-only bursts back to back at the full input rate, each group with apply high and low on the first burst and the opposite apply bit on the eighth and sixteenth follower, then the aborted variant twice, with every south beat checked against the model
     - E1

``make bench-eco1-release`` runs these two runs on the release 1.2 RTL, with
and without the backlog rule, and fails unless every one of them fails
(runs/eco1-bench.rst).

Every run also checks these assertions at the ports:

* ``ifft_sob`` is high only with ``ifft_valid``.
* ``ifft_valid`` is low from the fourth ``clk_dsp`` edge of ``rst_dsp_n``.
* ``mac_desc_ready`` and ``mac_res_valid`` are low from the third ``clk_mac`` edge of ``rst_mac_n`` or ``rst_dsp_n``.
* ``cfg_ack`` is high for one cycle, only with ``cfg_req``, and low from the third ``clk_cfg`` edge of ``rst_cfg_n``.
* A result that is not taken stays valid and unchanged.
* No control output is unknown after the first reset.

How the bench drives and samples
--------------------------------

Every input changes on the falling edge of its clock and every output is
sampled on the falling edge, so neither side races the rising edge. A north
beat counts in the cycle of the rising edge that samples it, and a south beat
in the cycle of the rising edge that loads it into the south register.

The south and result monitors start once each domain has been in reset for
three or four cycles of its own clock. Until the first reset reaches the
registers, which takes up to three cycles after the pin falls, the outputs
are undefined, and a gate-level netlist from a random start shows that
(signoff gatesim, runs signoff-2 and signoff-3).

The ``pairing``, ``resets`` and ``commit`` runs drive the north port with a
hold model. Each beat is driven a tenth of a ``clk_dsp`` period after the
falling edge and held a tenth of a period past the rising edge, and every
north input carries noise in between. A design that samples the north port on
the falling edge then takes only noise. The other runs keep the plain timing,
because the two extra time steps in every cycle make the simulation about
40% slower.

While ``fft_valid`` is low the bench drives random data and flags. In the
``case``, ``pairing`` and ``commit`` runs it adds valid-low gaps of one to
three cycles at random, also inside blocks, except where a directed step
needs exact timing. A descriptor is held until it is taken. In ``case`` runs
``mac_res_ready`` is low in about one cycle in four.

The register host holds each request until ``cfg_ack``. When a further
request is already queued, the host presents it in the cycle after the
acknowledge, with ``cfg_req`` kept high. Otherwise one idle cycle passes. The
host checks that a register access (0x000 to 0x006) is acknowledged in the
second cycle of the request and that every other access is acknowledged
within 12 cycles.

A generated case is run as follows. The bench resets every domain, takes the
reset result, and applies ``config.hex``. After a write of ``CTRL`` with the
commit bit it polls ``STATUS`` until the commit ends, after a write that clears
enable it polls until ``STATUS.stopped`` is set, and after a write that sets
enable it waits six ``clk_dsp`` cycles. A write to the unmapped address 0x3FF
is a pause mark: the writes after it are applied when as many north beats as
its data have been sent, with the north stream held meanwhile. The bench
holds ``fft_valid`` low for at least one cycle at every mark, so a mark that
no write follows is a valid-low gap before an exact beat. Descriptor
``k`` is offered once its release count of north beats has been sent. The
first entry of ``results.hex`` is the reset result of the case's power-up
reset, which the bench has already checked. When the traffic has drained the
bench watches for 600 cycles more and then compares the registers of
``expect.hex``.

Directed expectations
~~~~~~~~~~~~~~~~~~~~~

The directed runs load a training spectrum equal to the conjugate of the
preamble, with every bin at ``|x|^2`` of 1100 or more. Every correlator
product is then real and positive, its CORDIC phase is exactly 0, the fit sums
vanish, and every complete burst with a valid commit reports a delay of 0 and
a quality of ``16 * ((Sm * RN2) >> 24)``, where ``Sm`` is the sum of the
magnitudes of the unmasked bins. The mask removes the bins with ``|f| >= 120``
and DC in both blocks and bins 40 to 42 in block 1, which gives
``COMMIT_INFO`` with 238 and 235 unmasked bins and a widest gap of 3. Word 0 of
each lane's table holds cosine and sine values that are multiples of 512, so a
payload rotated by a delay of 0 leaves the same at every ``COEF_WIDTH``.

The bench's model of the port rules classifies each block at its ``sob``,
pairs descriptors with bursts, and expects the result of each burst in order.
It uses these bounds, each taken from the specification with the margin
shown:

.. list-table::
   :header-rows: 1

   * - rule
     - bound used by the bench
   * - a descriptor is visible in ``clk_dsp``
     - one ``clk_mac`` cycle and four ``clk_dsp`` cycles (6.8 ns) after the edge that takes it, one ``clk_dsp`` cycle more than the specification for edge alignment
   * - a change of ``CTRL.enable`` reaches ingress
     - six ``clk_dsp`` cycles after the acknowledge
   * - a flush empties the descriptor FIFO
     - 40 ``clk_dsp`` cycles after the acknowledge
   * - ``rst_cfg_n`` clears the enable at ingress
     - four ``clk_dsp`` cycles after the pin falls
   * - a block start after ``rst_dsp_n`` is taken
     - from the fourth ``clk_dsp`` edge after the pin rises; the bench starts no block on the three edges before
   * - a descriptor offered through ``rst_mac_n`` or ``rst_dsp_n`` is taken
     - within eight ``clk_mac`` cycles of the release
   * - a register read held through ``rst_cfg_n`` completes
     - within five ``clk_cfg`` cycles of the release

The directed runs let every descriptor become visible before the next burst
starts, so that the burst takes it at its first beat. A directed step that
would place a descriptor, a block start or an enable
change inside one of these windows stops the run as a bench error, so the
outcome that a run checks is never open. Where a reset meets a transfer in
the sweep, the bench accepts each outcome that the specification allows: a
result in flight arrives whole or not at all, a table read returns the stored
word or, with ``rst_dsp_n``, 0, a table write takes effect or not, and every
port works normally afterwards.

Figures
-------

The workload run prints two figures, both measured at the ports in pass 1.

.. list-table::
   :header-rows: 1

   * - line
     - definition
     - limit
   * - ``FIGURE cycles_per_block``
     - the largest, over consecutive bursts with payload, of the cycles between their first payload beats at the south port, divided by the number of blocks sent at the north port from the first block of the earlier burst to the first block of the later one
     - 32
   * - ``FIGURE latency_cycles``
     - the largest, over bursts, of the cycles from the rising edge that samples the last preamble beat at the north port to the rising edge that loads the first payload beat into the south register
     - 32

The figures become ``bench_cycles_per_block`` and ``bench_latency_cycles`` of
the sign-off report. The run also prints the latency of every burst and the
largest lag of the south port behind the north port, in beats.

Coverage
--------

Line and branch coverage is measured by the ``coverage`` check of
``signoff``, over every run of the bench in design.json. CI runs it with the
bench and the mutants::

    signoff run signoff/bta.toml --only coverage --out build/signoff/coverage

The check counts both arms of every ``if`` and ``?:`` and every ``case`` item,
and counts the instances of a module once. Constant functions (the CORDIC's
``angle`` table) are not counted. The bar is 90% of lines and 90% of
branches. No exclusion is listed.

On the RTL of run signoff-4 the check measured 1384 of 1388 lines (99.7%)
and 579 of 585 branches (99.0%). The points that no run reaches are these:

.. list-table::
   :header-rows: 1

   * - point
     - why it is not reached
   * - ``default`` items of the commit and line state machines (bta_commit.sv, bta_quality.sv)
     - The state registers hold one of six codes from reset on, so the two unused codes never occur.
   * - scan clock arm of the root clock mux (bta_clock_mux.sv)
     - The functional bench holds ``test_mode`` low. The scan shift simulation on the final netlist drives this path.
   * - ``CG[1]`` division with a block 1 frequency sum of 0 or more (bta_commit.sv)
     - Every committed mask in the cases leaves a negative block 1 sum. Committing the mirrored notch (bins -42 to -40 in block 1) would reach it.
   * - negative saturation of ``Dc`` at -32768 (bta_fit_product.sv)
     - It needs a fitted slope below -128 samples, which no generated case has.
   * - saturation of quality at 65535 (bta_quality.sv)
     - A bin magnitude is at most 3,372, so quality is at most 53,952 and the saturating arm is unreachable from any input.

Mutants
-------

The ``mutants`` check of ``signoff`` runs the bench on mutants of the RTL,
each one bit of an operator, condition, constant or register inverted or
stuck. You can run it alone::

    signoff run signoff/bta.toml --only mutants -j 3 --out build/signoff/mutants

Random traffic seldom reaches the three mutants below, so the cases build the
inputs that show them on purpose.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - what shows it at the ports
   * - bit 6 of ``step_now`` stuck at 1 in the carried gap product (bta_unwrap_gap.sv)
     - Whenever bit 6 of the step is clear, the prediction of a bin whose previous unmasked bin lies in an earlier beat grows by 8 for every carried bin.
     - gaps case, 15-bin gap: the residual of bin 48 lies less than 8 times its carried gap (15) above -2048. The mutant wraps it by a turn, which moves every later bin of the block and then ``Dc``.
   * - test enable of the clock gate of the unwrap predict stage inverted (bta_clock_gate.sv)
     - The predict registers load in every cycle, also while ``pv_valid`` is low.
     - gaps case, eight-bin gap at 60 samples: ``fft_valid`` is low for a cycle after the masked beat 21 of each preamble block. The correlator then repeats that beat, and the carried gap grows by 8 bins too many. That moves the prediction of bin 48 by one step (about -7680), and the bin is unwrapped two turns low.
   * - bit 8 of a carry word of the partial product sum stuck at 1 (bta_fit_product.sv)
     - The fit grows by 512 in each block in which that carry bit is 0.
     - delays case, last three bursts: each fit ends 1 to 512 below a step of ``Dc``, so ``Dc`` and the rotated payload change.

What the bench does not check
-----------------------------

* Scan. ``test_mode`` and ``scan_en`` stay low, and ``scan_out`` is not read.
* Unknown values. Verilator simulates two states, so the assertion on unknown
  control outputs only has force in a four-state simulator.
* The fit arithmetic in the directed runs, whose delays are all 0. Nonzero
  delays, rotation at other table words, the clamp and the quality of
  noisy preambles are checked only against the generated cases.
* The exact ``clk_dsp`` cycle in which a descriptor becomes visible, the
  exact cycle in which an enable change or a reset takes effect, and
  outcomes inside the windows of the table above.
* ``CTRL.enable`` after a write of enable and commit together while the
  datapath runs. The interface description says that the enable is refused
  but not whether the bit then reads 0 or keeps its 1, so the bench prints it
  and writes the enable again before the next block starts.
* The order in which the two sides of the table bridge clear their pointers
  (``CLEAR_DELAY``). It matters only when the far side's reset synchronizer
  resolves on its third edge. In a two-state simulation every synchronizer
  resolves on its first edge, so the far side always enters reset no later
  than it could see a pointer cleared early, and nothing differs at the
  ports.
* Status bit 2 of an aborted result while no commit is valid, and status
  bit 3 of the first result after a result has met ``rst_mac_n`` alone, which
  the bench masks. The specification does not say whether such a result
  counts as dropped.
* Result order beyond burst order. The bench expects results in the order of
  their bursts.
* Timing, power and anything that a gate-level netlist adds.
