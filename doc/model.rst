Reference model
===============

The reference model (model/bta_model.py) computes what ``bta`` gives at its
ports, bit for bit, from what it is given. It follows section Arithmetic of
the specification step by step in integers, and the rules of sections Block
stream and Burst control for the order of blocks, descriptors and results. It
is transaction-level: it gives the south beats and the results in the order
in which the ports show them, but not the cycles in which they appear. The
RTL must equal it in every output word.

You need Python 3.11 and nothing beyond its standard library.

Running it
----------

From the repository root::

    python3 model/check_model.py
    python3 model/gen_cases.py
    python3 model/edge_range.py

``edge_range.py`` measures clean 8-bit preambles near the ends of the delay
range with the model and prints the range in which none misses, for QPSK
training bins, for random training phases at a magnitude of 127, and for
random phases with a gap of 31 bins in each block. The specification's
section Slope and delay quotes its figures.

``check_model.py`` checks the model's signal processing against the ideal
values and prints one line for each check. It ends with ``MODEL CHECK PASS``,
or with ``MODEL CHECK FAIL`` and exit status 1 on a miss. The checks are:

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - CORDIC phase and magnitude gain, products of magnitude 4000 and above
     - 1.1 LSB of phase, 0.5% gain
   * - commit constants, gap 31 accepted, gap 32 and a single bin refused
     - exact
   * - integer and fraction codes, clamp
     - exact
   * - idle beats at ``COEF_WIDTH`` 8, 10 and 12
     - bit-exact
   * - measured delay of clean preambles, -127 to +127 samples, eight masks
     - 1/64 sample
   * - delays of +127.7, -127.5 and -0.3 samples and their codes
     - 1/64 sample
   * - noisy preamble with an 8-bin gap after a bin 25 degrees off, delay 0
     - 0.25 sample
   * - rotated payload against the undelayed bins, ``COEF_WIDTH`` 8, 10 and 12
     - 2 LSB
   * - quality of clean, collision-like and noise-only preambles
     - strictly falling

``gen_cases.py`` writes the test cases into tests/cases/ and prints one line
for each case. Every case is built from fixed seeds, so a second run writes
the same files. With no arguments it writes every case at ``COEF_WIDTH`` 8,
the width that the package sets, and the extremes case also at 10 and 12. To write some cases at another width,
name them and give the width (``python3 model/gen_cases.py extremes
--coef-width 12``), which adds ``_cw12`` to the case name.

Step functions
--------------

Each step of the arithmetic is a function of its own, so that a unit's
testbench can compute its expected values directly. Phases and bins are plain
integers, and ``index`` is ``f + 128``.

.. list-table::
   :header-rows: 1

   * - function
     - returns
   * - ``correlate(xi, xq, ti, tq)``
     - the correlator product ``(pi, pq)``
   * - ``cordic(pi, pq, angles=CORDIC_ANGLES)``
     - ``(theta, mag)``
   * - ``unwrap_block(thetas, mask)``
     - 256 unwrapped phases ``u``, ``None`` for masked bins
   * - ``commit_constants(mask0, mask1)``
     - a dict with ``N``, ``F``, ``Q``, ``gap``, ``info`` and ``refused``, and for an accepted mask ``W``, ``Dn``, ``P``, ``E``, ``CR``, ``CG``, ``RN``, ``RN2``, ``DQ``
   * - ``fit_sums(u_blocks, mag_blocks, masks)``
     - a dict with ``Su``, ``Sfu``, ``Sv``, ``Svv``, ``Sm``
   * - ``fit(sums, constants)``
     - ``Dc``
   * - ``quality(sums, constants, dc)``
     - the 16-bit quality
   * - ``delay_code(dc)``, ``applied_delay(dc, delay_limit)``
     - ``(int, frac)`` and ``(Da, clamped)``
   * - ``measure(blocks, training, constants, angles)``
     - every step above for one preamble
   * - ``rotator_phase(f, da)``
     - the rounded 10-bit phase ``a``
   * - ``coefficient(a, table_word, coef_width)``
     - the folded ``(c, s)``
   * - ``rotate_bin(xi, xq, c, s, coef_width)``, ``rotate_beat(data, beat, da, tables, coef_width)``
     - the rounded, saturated output of one bin or one 128-bit beat
   * - ``expected_table()``
     - the 256 cos/sin words that software loads
   * - ``training_words(bins, masks)``
     - register writes for both training blocks

The class ``Bta`` holds the registers, the training store, the tables, the
descriptor FIFO, the slope table and the burst sequence. Its methods
``write``, ``read``, ``add_descriptor`` and ``beat`` take the traffic in
order, and ``south`` and ``results`` keep what leaves.

Test cases
----------

.. list-table::
   :header-rows: 1

   * - case
     - content
     - bursts
     - north beats
   * - workload
     - 20 bursts at full rate, 0 to 6 payload blocks, idle blocks between five of them, four with apply low, delays from -120 to +120 samples, DC bin masked
     - 20
     - 3040
   * - gaps
     - DC bin masked at ±70 and ±100 samples, a three-bin notch at ±40 and 100.5 samples, an 8-bin gap with 5 degrees of phase noise and the bin before it 25 degrees off at 0 and 60 samples, with valid low before beat 22 of each preamble block at 60 samples, and a 15-bin gap (bins 33 to 47) at 40.75 and 12.75 samples with bin 48 just above the lower wrap edge of its prediction
     - 12
     - 1152
   * - delays
     - +127.7, -127.5, -0.3 and -128 samples with ``DELAY_LIMIT`` at 0xFFFF, then 60.25, -45.5 and 10 samples with a limit of 20 samples, then 5.502, -11.248 and 17.377 samples with the DC bin masked and the fit at most 512 below a step of ``Dc``
     - 10
     - 960
   * - quality
     - clean, collision-like (same magnitudes, random phases) and noise-only preambles
     - 3
     - 288
   * - quality_order
     - a clean preamble at full scale, the same at a quarter of full scale, and the full-scale one with Gaussian noise of standard deviation 100 in I and Q
     - 3
     - 288
   * - commit_refused
     - one unmasked bin in block 1, then a 32-bin gap, each refused and followed by a burst, then a valid commit and a burst
     - 3
     - 320
   * - extremes
     - idle and apply-low blocks at 127 and -128, a preamble-only burst followed at once by a burst with full-scale payload, an orphan burst block, an aborted burst with a descriptor, one without a descriptor, and an aborted burst without one
     - 7
     - 736
   * - extremes_cw10, extremes_cw12
     - the extremes case at ``COEF_WIDTH`` 10 and 12
     - 7
     - 736
   * - late_descriptor
     - descriptors released after a burst's deadline, which pair with the next burst, and one released inside a preamble
     - 7
     - 704

The generator checks the intent of every case against the model before it
writes it: the measured delay of each clean burst is within 1/64 sample of
the delay applied, the noisy ones within 0.25 sample, and each case asserts
its own pairing, codes, clamps, quality order and bit-exact beats. The delay
of exactly -128 samples is a half-turn step on every bin and reads as +128, so
its result is ``Dc = 32767``.

Two cases place values at the edges of the arithmetic, where a single wrong
carry or prediction shows at the ports:

* In the gaps case, bin 48 is lane 0 of beat 22 and follows a 15-bin gap
  that starts in beat 20, so the whole gap is carried from earlier beats. Its
  received value is chosen so that its unwrap residual
  ``wrap12(theta - theta_last - q)`` lies less than 8 times the carried gap
  above -2048, with bit 6 of the step clear. A prediction that grows by 8 per
  carried bin then wraps the residual by a turn, and every later bin of the
  block with it. The delay must be positive, so that the phase falls from bin to bin,
  because the next bin's raw difference is the slope minus that residual and
  must stay within half a turn.
* In the delays case, six received bins of the last three preambles are moved
  by up to three steps in I and Q, so that the fit ``y`` lies 1 to 512 below
  a step of ``Dc``, that is, ``2^E - ((y + 2^(E-1)) mod 2^E)`` is 1 to 512.
  The moves are found by matching the fit changes of two halves of the bins.
  The DC mask is committed first, because with no bin masked ``CG = -CR / 2``
  and every fit is a multiple of ``CG``, which cannot be brought that close.

Case files
----------

A case is a folder tests/cases/NAME/ with seven files. Every file starts with
the line ``// generated by model/gen_cases.py, do not edit`` and then holds one
hexadecimal word a line, to be read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - content
   * - meta.hex
     - 32 bits
     - the number of words in north, desc, config, south, results and expect, in that order
   * - config.hex
     - 44 bits, ``{addr[11:0], data[31:0]}``
     - register writes and pause marks, in order
   * - north.hex
     - 132 bits, ``{1'b0, first, burst, sob, data[127:0]}``
     - the valid north beats, in order
   * - desc.hex
     - 32 bits, ``{release[14:0], apply, tag[15:0]}``
     - descriptors, in order
   * - south.hex
     - 132 bits, as north.hex
     - the expected south beats, in order
   * - results.hex
     - 52 bits, ``{tag[15:0], int[7:0], frac[7:0], quality[15:0], status[3:0]}``
     - the expected results, in order
   * - expect.hex
     - 44 bits, ``{addr[11:0], data[31:0]}``
     - register reads after all traffic has left, with their expected data

The testbench chooses the cycles. It can hold ``fft_valid`` low anywhere, and
it must take every result that ``mac_res_valid`` offers, since the model
assumes that the result FIFO never fills.

Configuration
~~~~~~~~~~~~~

The testbench applies the writes of config.hex in order before the first
north beat. After a write to ``CTRL`` it polls ``STATUS`` before it goes on:

.. list-table::
   :header-rows: 1

   * - write to CTRL
     - poll STATUS until
   * - bit 1 set (commit)
     - bit 1 (commit busy) is 0
   * - bit 0 set (enable)
     - bit 0 (stopped) is 0, so that the next ``sob`` is taken
   * - bit 0 clear
     - bit 0 (stopped) is 1, so that the training store can be written

A case never sets enable and commit in one write. A word with address 0x3FF
is a pause mark, not a write. Its data gives a north beat count: the testbench
sends north beats until it has sent that many, holds ``fft_valid`` low for at
least one cycle, and then applies the writes that follow the mark. A mark that
no write follows is therefore a valid-low gap before a chosen beat, also inside
a block. Enable is set whenever north beats are sent. Address
0x3FF is unmapped, so a testbench that wrote the mark as a register would
apply every write before any traffic, and the case would fail.

Descriptors
~~~~~~~~~~~

Descriptor ``k`` may be offered at the MAC port once ``release`` north beats
have been sent, and not before descriptor ``k - 1`` has been taken. Release 0
means from the start. The model takes a descriptor offered at beat ``r`` as
visible in ``clk_dsp`` somewhere from beat ``r`` to beat ``r + 16``, and one
that waits behind others of the same release as offered 4 beats after the one
before it. The generator runs the model with the earliest and with the
latest visibility (``r + 24``) and requires the same output, so no burst's
64th beat, and no sob that aborts a burst waiting for its descriptor, lies
near a release. It also checks that the descriptor FIFO never holds eight
words when the next one is offered.

Results and registers
~~~~~~~~~~~~~~~~~~~~~

The first result of every case is the reset result (tag 0, status ``0011``),
which follows the reset at the start of the test. Results then follow their
bursts in order. expect.hex reads ``CTRL``, ``STATUS``, ``ERROR``,
``DELAY_LIMIT``, ``DROP_COUNT``, ``COMMIT_INFO`` and ``ID`` once the last
south beat and result have left. Enable is still set then, so
``STATUS.stopped`` reads 0.

What the model leaves out
-------------------------

The model gives no cycle timing, so latency and throughput are measured by the
testbench alone. It takes register writes only at block boundaries, and it does
not model a reset or a flush during traffic. Result drops are modelled when you
create ``Bta(hold_results=True)``, which lets no result leave, and none of the
cases uses that.
