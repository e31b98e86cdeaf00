Burst timing aligner specification
==================================

The burst timing aligner (``bta``) measures the arrival time of each upstream
burst on its preamble and removes that delay from the burst's payload in the
frequency domain. One instance serves one polarization of one block pipe of a
coherent PON OLT receiver. It takes 256-bin overlap-save FFT blocks from the
north at 8 bins per ``clk_dsp`` cycle and gives corrected blocks to the IFFT in
the south at the same rate. The chip holds eight copies.

The block is hardened flat in ASAP7 at 1.125 GHz. It holds about 50,000
standard cells and 15 SRAM macros. Ports and registers are listed in the
interface description (doc/interface.rst). This document gives the function,
every width, the pipeline, the clocks and resets, and the floorplan.

The RTL that this document describes is frozen. A change to it needs a reason
from a report, a review or a failing test, and is recorded with that reason.

Block stream
------------

A block is 32 beats. Beat ``b`` of a block carries eight bins, and the bin in
lane ``j`` has the frequency index ``f = 8b + j - 128`` (from -128 to +127).
Lane ``j`` uses data bits ``[16j+15:16j]``. The low byte is I and the high byte
is Q, both two's complement.

The flags ``sob``, ``burst`` and ``first`` are valid with ``valid``. ``sob``
marks beat 0 of a block. ``burst`` and ``first`` are held for a whole block.
``valid`` can be low in any cycle, also inside a block. A block always has
exactly 32 valid beats. Beats that arrive after beat 31 and before the next
``sob`` are dropped.

Block classes
~~~~~~~~~~~~~

Ingress classifies each block at its ``sob``.

.. list-table::
   :header-rows: 1

   * - class
     - condition at sob
     - what leaves the south port
   * - preamble 0
     - ``burst`` and ``first`` high, datapath enabled
     - nothing (consumed by the correlator)
   * - preamble 1
     - the block after preamble 0 of a burst that is still running, with ``burst`` high and ``first`` low
     - nothing
   * - payload
     - ``burst`` high, ``first`` low, after preamble 1 of a running burst
     - the block rotated by the burst's applied delay, or unrotated when the burst's apply bit is low or it has no valid commit
   * - idle
     - ``burst`` low, or a burst block whose burst is not running
     - the block unrotated

A burst stops running when a block arrives with ``burst`` low, when a new block
with ``first`` high arrives, when the datapath is disabled, or at a reset. A
burst that stops inside its preamble is aborted. A burst that stops after its
preamble is complete, whatever its payload length (zero payload blocks is
legal).

Unrotated beats leave bit for bit equal to the input, at every ``COEF_WIDTH``.
They pass around the multiplier into the south register.

On the south port, ``ifft_sob`` marks beat 0 of each block, ``ifft_burst`` is
the block's ``fft_burst`` as received, and ``ifft_first`` is high for the first
payload block of a running burst. Block order is kept.

Enable and stop
~~~~~~~~~~~~~~~

Ingress takes a block only if the datapath is enabled (``br_enable`` as it
stands after the ``clk_dsp`` edge that samples the block's ``fft_sob``).
Blocks that are not taken are dropped and nothing leaves for them.
After ``CTRL.enable`` is cleared, the block in progress finishes, and
``STATUS.stopped`` is set once the payload buffer is empty, the fit has ended
and no beat is in the pipeline. Results that wait to be pushed do not hold
``STATUS.stopped`` low, because bursts seen while disabled queue results too.
While the datapath is disabled, burst control still pairs descriptors: each block with ``burst`` and ``first`` high takes a
descriptor under the rules of section Descriptor pairing and returns an
aborted result. After enable is set, ingress starts at the next ``sob``; the
remaining blocks of a burst whose first block was not taken are idle.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - function
   * - ingress
     - bta_ingress.sv
     - north registers, beat and block counters, block class, payload buffer write
   * - payload buffer
     - bta_payload_buffer.sv
     - four block slots in two two-port 128x64 register files, pointers, occupancy, per-slot class and burst number
   * - training store
     - bta_training_store.sv
     - five single-port 64x28 macros, preamble reads, commit reads, register-port access
   * - lane (x8)
     - bta_lane.sv
     - operand select, complex multiplier, CORDIC, rotator phase, cos/sin table, quarter-wave fold, output rounding
   * - complex multiplier
     - bta_complex_multiplier.sv
     - 8-bit data times a ``COEF_WIDTH``-bit coefficient, two stages
   * - CORDIC
     - bta_cordic.sv
     - vectoring, 12-bit phase and magnitude, seven stages
   * - unwrap
     - bta_unwrap.sv
     - wrapped differences with gap prediction, in-beat prefix sums, unwrap accumulator
   * - slope fit
     - bta_slope_fit.sv
     - regression sums, slope, delay, quality
   * - commit
     - bta_commit.sv
     - mask sums and fit constants, computed from the training store
   * - burst control
     - bta_burst_control.sv
     - burst sequence, descriptor pop, multiplier arbitration, slope table, result push
   * - MAC port
     - bta_mac_port.sv
     - ``clk_mac`` side of the descriptor and result FIFOs
   * - async FIFO
     - bta_async_fifo.sv
     - Gray-pointer FIFO, eight words
   * - register port
     - bta_register_port.sv
     - ``clk_cfg`` register file and request/acknowledge handshake
   * - table bridge
     - bta_table_bridge.sv
     - ``clk_cfg`` to ``clk_dsp`` handshake for table, training and commit access
   * - wrappers
     - bta_sync.sv, bta_reset_sync.sv, bta_clock_gate.sv, bta_clock_mux.sv,
       bta_ram_2p_128x64.sv, bta_ram_1p_64x28.sv, bta_ram_1p_256x32.sv
     - every kit macro, clock gate, clock mux and synchronizer

The package ``bta_pkg.sv`` holds ``COEF_WIDTH`` (8 to 12).

Shared multipliers
~~~~~~~~~~~~~~~~~~

Each lane has one complex multiplier. In a cycle it serves either the
correlator, on a preamble beat and its training word, or the rotator, on a
payload or idle beat from the payload buffer and its cos/sin coefficient. The
correlator always wins. A rotator beat starts its buffer and table reads two
cycles before it reaches the operand register, so preamble beats are delayed by
two cycles between the north register and operand select, and the training
read is addressed from that delay line. The arbiter decides every slot from
registered state: the rotator reads the buffer in every cycle in which no
registered preamble beat claims the slot, the buffer holds a beat, and that
beat's slope is known. At the full input rate the rotator has exactly as many
free slots as payload and idle beats, so it must never lose a usable slot.

With bursts back to back, the rotator pauses for the next burst's 64 preamble
beats, finishes the previous burst's backlog (about 20 beats) and then starts
the new payload. The buffer then holds less than one block.

Slope table
~~~~~~~~~~~

Each burst that ingress takes gets a 3-bit burst number. Every buffered block
carries the number of its burst. The slope table has eight entries, one for
each number, each holding a valid bit, the applied delay and a rotate bit
(apply and a valid commit). A taken burst clears its own entry at its first
beat, and sets it when its fit ends. A payload beat's slope is known only when
the entry of its burst number is valid. Idle beats need no slope. A burst that
ends without payload leaves an entry that no beat reads, and an aborted burst
never sets its entry (it has no payload beats, since abortion happens inside
the preamble).

A taken burst gets the next number, counting up from the last burst's number,
that no occupied buffer slot carries. A slot is occupied from the first
written beat of its block until the last beat of that block is issued. At most
four slots hold numbers, so one of the seven numbers after the last is always
free. The burst being measured and a fit that has not yet written its slope
both carry the last number, which the count reaches last, so they need no test
of their own. Numbers therefore do not follow each other, and nothing depends
on their order, since results leave in burst order through their queue.

At the full input rate the rotator's backlog of about 20 beats waits through
every preamble that follows, so payload can wait in the buffer across many
preamble-only bursts. The slot test keeps its entry until its last beat has
left, however many bursts pass in the meantime.

Release 1.2 counted the numbers up without the slot test. Its limit with eight
or more preamble-only bursts after a burst with payload is described in the
integration notes (section Known limits of the function).

Latency budget
~~~~~~~~~~~~~~

The last preamble beat is sampled at the north register in cycle 0. The first
corrected payload beat must be at the south port by cycle 32.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - preamble delay line, training read and operand register
     - 3
   * - complex multiply
     - 2
   * - CORDIC, quadrant step and 12 iterations, at most 2 iterations a stage
     - 7
   * - lane to centre transport
     - 1
   * - wrapped differences, gap prediction and in-beat prefix
     - 2
   * - unwrap accumulate and regression products
     - 2
   * - regression tree and final sums
     - 2
   * - slope operand hold, carry-save multiply-add in two halves, final add, round, clamp
     - 5
   * - slope table and start delay broadcast, lane start phase
     - 2
   * - table read, fold and coefficient mux
     - 2
   * - complex multiply
     - 2
   * - round, saturate, south register
     - 1
   * - total
     - 31

The spare cycle is the margin. The bench's workload run measures 31. A CORDIC iteration at the slow corner is
a 19-bit add whose sign steers the next, about 300 ps, so no stage holds more
than two.

A new slope takes two cycles to reach the first table read. In the first,
burst control clamps it, writes the slope table and registers the applied
delay of the next block to start, which it sends to all eight lanes. In the
second, each lane forms that block's start phase in the register that
addresses its cos/sin table. The address therefore never comes from an adder
or from the broadcast across the strip, and a payload beat can be issued
from the cycle after its slope table entry is set.

Arithmetic
----------

All quantities below are integers. ``>>>`` is an arithmetic shift right
(floor division by a power of two), ``round(x)`` is ``floor(x + 1/2)``, and
``sat_n(x)`` clamps to the ``n``-bit signed range. The reference model in
model/ computes exactly these steps, and the RTL must equal it bit for bit.

Correlator product
~~~~~~~~~~~~~~~~~~

Training word lane ``j`` holds the conjugate training bin ``(ti, tq)`` and the
mask bit ``m`` (1 excludes the bin from the fit). With the input bin
``(xi, xq)``::

    pi = xi*ti - xq*tq        (17-bit signed)
    pq = xi*tq + xq*ti

The training value enters the multiplier as its coefficient, sign-extended to
``COEF_WIDTH`` bits.

CORDIC
~~~~~~

Vectoring on ``(pi, pq)``, with 19-bit signed ``x`` and ``y`` and a 16-bit
angle ``z`` in units of 2^-16 turn (modulo 2^16).

Quadrant step: if ``pi < 0`` then ``x = -pi``, ``y = -pq``, ``z = 32768``;
otherwise ``x = pi``, ``y = pq``, ``z = 0``.

Iterations ``i = 0`` to ``11``, with
``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]``
(``round(atan(2^-i) / 2pi * 65536)``)::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

Outputs: the phase ``theta = ((z + 8) >>> 4) mod 4096``, a 12-bit fraction of a
turn, and the magnitude ``mag = x >>> 4`` (13 bits, the CORDIC gain of about
1.647 included).

Unwrap with gap prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unwrap runs over the bins of one preamble block in ascending ``f`` and
restarts at each block. Only unmasked bins take part. The state is
``have_last`` (false at block start), ``theta_last`` (12 bits), the beat step
``p`` (15-bit signed, in units of 2^-15 turn, 0 at block start) and the
unwrapped phase ``u_last`` (20-bit signed). ``wrap12(x) = ((x + 2048) mod 4096) - 2048``.

For an unmasked bin ``f`` with phase ``theta``:

* Without ``have_last``: ``d = theta - 4096 if theta >= 2048 else theta``, and ``u = d``.
* Otherwise: ``g`` is the number of masked bins between the last unmasked bin
  and ``f`` (the gap, 0 for adjacent bins), ``q = (g*p + 4) >>> 3``,
  ``d = wrap12(theta - theta_last - q) + q``, and ``u = u_last + d``,
  wrapped to 20-bit signed.

``u_last``, ``theta_last`` and ``have_last`` then take the bin's values.

At the end of beat ``b``, if ``b > 0`` and the beat's eight bins and bin
``8b - 1`` are all unmasked, ``p`` becomes the sum of the beat's eight ``d``
values (sat_15). Otherwise ``p`` keeps its value. These are all gap-0
differences, so ``p`` is the mean step of that beat with three fraction bits.
Bins within beat ``b`` use ``p`` from the end of beat ``b - 1``.

The prediction ``q`` keeps a difference across a gap of ``g`` masked bins from
aliasing: the wrap only sees the deviation from ``g`` mean steps. Because
``p`` is a mean over eight steps, one noisy bin before a gap moves ``q`` by
only ``g/8`` of its phase error. Rounding to 8 bits still leaves every bin a
phase error of a few LSB, which ``q`` carries into the gap scaled by ``g/8``,
so long gaps narrow the delay range near ±128 samples. With a fully unmasked
beat before each gap, clean 8-bit preambles with random training phases at a
magnitude of 127 and one gap of 31 bins in each block measure correctly from
-126.3 to +126.2 samples (section Slope and delay gives the source of the
figure). A gap that no full beat precedes is predicted with ``p = 0``, and
then supports delays below ``128 / (g + 1)`` samples. The widest gap of a
valid mask is 31 bins.

Fit
~~~

For each block ``k`` (0, 1) the fit accumulates, over unmasked bins, with
``v = u >>> 6``:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
     - width
   * - ``Su[k]``
     - sum of ``u``
     - 28-bit signed
   * - ``Sfu[k]``
     - sum of ``f*u``
     - 36-bit signed
   * - ``Sv[k]``
     - sum of ``v``
     - 22-bit signed
   * - ``Svv``
     - sum of ``v*v`` over both blocks
     - 36-bit unsigned
   * - ``Sm``
     - sum of ``mag`` over both blocks
     - 22-bit unsigned

The least-squares line has one slope and one intercept for each block. With the
mask sums ``N[k]`` (count), ``F[k]`` (sum of ``f``) and ``Q[k]`` (sum of
``f*f``), the slope in units of 2^-12 turn per bin is
``num / D``, where ``num = sum_k (Sfu[k] - F[k]*Su[k]/N[k])`` and
``D = sum_k (Q[k] - F[k]^2/N[k])``. The delay in units of 1/256 sample is
``-256 * 256 * slope / 4096 = -16 num / D``.

Commit constants
~~~~~~~~~~~~~~~~

Commit computes from the mask, for ``k`` in 0 and 1::

    W[k] = N[k]*Q[k] - F[k]^2
    Dn   = W[0]*N[1] + W[1]*N[0]         (40 bits)
    P    = N[0]*N[1]
    E    = the largest integer in 0..63 with 16*P*2^E < 2^17 * Dn
    CR   = round(16 * P * 2^E / Dn)                    (18-bit unsigned)
    CG[k]= round(16 * F[k] * N[1-k] * 2^E / Dn)        (26-bit signed)
    RN[k]= round(2^24 / N[k])
    RN2  = round(2^24 / (N[0] + N[1]))
    DQ   = round(Dn / P)

``CR`` is ``16/D`` and ``CG[k]`` is ``16 F[k] / (N[k] D)``, both scaled by
``2^E``. A commit is refused, and leaves no valid commit, if ``N[0] < 2`` or
``N[1] < 2`` or a block has a gap of more than 31 masked bins between two
unmasked bins. Masked bins before the first or after the last unmasked bin of
a block are no gap. ``COMMIT_INFO`` reports ``N[0]``, ``N[1]`` and the widest
gap, and every commit writes it, a refused one too. For every mask that commit
accepts, ``D`` is at least 1 and ``E`` is at least 12.

Slope and delay
~~~~~~~~~~~~~~~

The slope is one multiply-add of the data sums with the constants::

    Y  = -(Sfu[0] + Sfu[1])*CR + Su[0]*CG[0] + Su[1]*CG[1]
    Dc = sat_16((Y + 2^(E-1)) >>> E)

``Dc`` is the measured delay in 1/256 sample, from -128 to just under 128
samples. The integer delay is ``Dc >>> 8`` (floor, -128 to 127) and the
fractional delay ``Dc mod 256`` (unsigned), so every delay has one code.
The applied delay is ``Da = clamp(Dc, -L, L)`` with
``L = min(DELAY_LIMIT, 32767)``. Every complete burst with a valid commit whose
``Dc`` lies outside ``-L`` to ``L`` sets ``ERROR.clamped``, whatever its apply
bit.

Since ``wrap12`` of half a turn is -2048, a delay of exactly 128 samples in
either direction reads as +128 and saturates to ``Dc = 32767``. Near that
limit the adjacent-bin steps are within a few LSB of half a turn, so
quantization noise alone can wrap a step. How far the 8-bit rounding moves a
step depends on the training spectrum. A preamble measures correctly when
``Dc`` is within 1/64 sample of its delay. With QPSK training bins at ±90 in I
and Q, clean 8-bit preambles still measure correctly at -127.5 and +127.7
samples, and those at -127.7 do not. The rounding error of a QPSK bin
repeats every quarter turn of its phase, so it largely cancels in a step of
half a turn. With training bins of random phase at a magnitude of 127, clean
8-bit preambles without a mask measure correctly from -127.5 to +127.5
samples.

These figures come from ``python3 model/edge_range.py`` (about 5 minutes on 3
cores). It measures 200 preambles at every 0.1 sample from ±120 to ±128
samples and every 5 samples between. It then measures 5,000 other preambles
at each end of the range that has no miss, and moves that end inwards by 0.1
sample until none of them misses.

Quality
~~~~~~~

Quality falls when the signal is weak and when the phases leave the fitted
line. It is computed after the slope, off the latency path::

    A[k] = (Sv[k]^2 * RN[k]) >>> 24
    X    = (Dc^2 * DQ) >>> 20
    RSS  = max(0, Svv - A[0] - A[1] - X)
    V    = (RSS * RN2) >>> 24
    M    = (Sm * RN2) >>> 24
    quality = min(65535, floor(M * 2^14 / (1024 + V)))

``X`` is the part of the phase energy that the line explains, since
``num^2 / D = Dc^2 D / 256`` in ``u`` units and ``v`` is ``u / 64``.

Quality rises with the mean magnitude ``M`` and falls with the residual
spread ``V``, so it orders bursts by level and by fit residual. A correlator
product has a magnitude of at most 2^15, which the CORDIC gain and the final
shift by four make a bin magnitude of at most 3,372, so a clean preamble
(``V`` near 0) reads at most 16 times that, 53,952, and never saturates.
A clean preamble at a quarter of the level reads about a quarter of the
quality of one at full level. ``V`` is in units of (1/64 turn)^2, so quality
halves only at an rms phase residual of half a turn. It reacts to gross phase
errors (collisions, unwrap slips, noise near the signal level) far more than
to moderate noise.

Rotator
~~~~~~~

Lane ``j`` of a payload beat with applied delay ``Da`` has the rotator phase
``phi = (f * Da * 16) mod 2^20`` in units of 2^-20 turn. Its top ten bits,
rounded, give ``a = ((phi + 512) >> 10) mod 1024``, the quadrant ``a[9:8]``
and the table address ``a[7:0]``. The lane's table word holds the cosine in
``[15:0]`` and the sine in ``[31:16]``, unsigned. With ``cm = C >> (17 - COEF_WIDTH)``
and ``sm = S >> (17 - COEF_WIDTH)``, the fold gives the coefficient:

.. list-table::
   :header-rows: 1

   * - quadrant
     - c
     - s
   * - 0
     - cm
     - sm
   * - 1
     - -sm
     - cm
   * - 2
     - -cm
     - -sm
   * - 3
     - sm
     - -cm

The output is::

    yi = xi*c - xq*s
    yq = xi*s + xq*c
    out_i = sat_8((yi + 2^(COEF_WIDTH-2)) >>> (COEF_WIDTH-1))
    out_q = sat_8((yq + 2^(COEF_WIDTH-2)) >>> (COEF_WIDTH-1))

The rotation ``exp(+j 2 pi f Da / 65536)`` cancels the delay's phase ramp. The
table that software is expected to load is
``C = round(65535 cos(2 pi k / 1024))`` and ``S = round(65535 sin(2 pi k / 1024))``
for ``k = 0..255``. The block uses whatever is loaded.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - word
   * - payload buffer
     - fakeregfile_128x64
     - 2
     - four bins of one beat, lanes 0 to 3 in macro 0 and lanes 4 to 7 in macro 1, at address ``slot*32 + beat``, mask all ones
   * - training and mask
     - fakeram7_64x28
     - 5
     - one 140-bit beat across the five macros at address ``block*32 + beat``
   * - quarter-wave cos/sin
     - fakeram7_256x32
     - 8
     - cosine in ``[15:0]``, sine in ``[31:16]``, one table for each lane

The 140-bit training beat holds lane ``j`` in bits ``[17j+16:17j]``: ``ti`` in
``[17j+7:17j]``, ``tq`` in ``[17j+15:17j+8]`` and the mask bit at ``17j+16``.
Bits ``[139:136]`` are unused and read as written. Macro ``m`` holds bits
``[28m+27:28m]``. Every macro reads 218 ps after its clock (typical-only view,
240 ps with the 10% derate). None of them is accessed from the register port
while the datapath runs.

Burst control
-------------

Descriptor pairing
~~~~~~~~~~~~~~~~~~

Descriptors pair with bursts in order. A burst is any block with ``burst`` and
``first`` high at its ``sob``, whether the datapath takes it or not. At that
``sob`` the burst pops the descriptor FIFO if it holds a word. Otherwise it pops
the first word that becomes visible before its last preamble beat (the 64th
beat counted from its first). A descriptor accepted at the MAC port (the
``clk_mac`` edge with ``mac_desc_valid`` and ``mac_desc_ready`` high) is
visible in ``clk_dsp`` within one ``clk_mac`` cycle plus three ``clk_dsp``
cycles, so the MAC must hand it over at least 8 ns before the burst's 64th
beat. With no descriptor by then, the burst is measured and rotated, its result
has tag 0 and status ``no_descriptor``, and ``ERROR.no_descriptor`` is set.

A burst that stops inside its preamble after taking its descriptor returns an
aborted result with the descriptor's tag. A burst that stops inside its
preamble without a descriptor returns nothing and pops nothing, and sets no
error. ``ERROR.no_descriptor`` is set only by a burst that the datapath took
and that reaches its 64th beat without a descriptor. Bursts seen while the
datapath is disabled follow the same rule: each takes a descriptor (at its
first block or before its 64th beat) and returns an aborted result, and one
that finds none returns nothing. Such a burst pushes its result when it takes
its descriptor, and it stops waiting at the next block with ``first`` high or
``burst`` low. With ``mac_desc_apply`` low the burst is measured and its
payload leaves unrotated.

Results
~~~~~~~

A result is pushed when the quality of a complete burst is known, or when a
burst with a descriptor is aborted. Results are pushed in the order of their
bursts. The quality unit works serially, so a complete burst's quality is
known at most 77 cycles after its last preamble beat at the ``fft`` port,
whatever its payload, and the results of later bursts wait behind it. The
result is queued two cycles after that beat, whether or not the burst has
ended, so it can be pushed while the burst's payload is still arriving.
Bursts start at least one block (32 cycles) apart, so at most three results
can be queued behind a waiting complete burst, and burst control holds four
in order. Any quality latency below 96 cycles fits that depth. A burst that
found no valid commit at its first block has status bit 2 in its result,
also when it is aborted, and each such result sets ``ERROR.no_commit``. If
the result FIFO is full the result is dropped, ``DROP_COUNT`` counts it,
``ERROR.dropped`` is set, and the next result that is pushed has status bit
``dropped``. A result pushed while the result FIFO is in reset is dropped
and counted as with a full FIFO.

The figure of 77 cycles is measured by ``make quality-latency``
(scripts/measure/quality_latency.py), which binds a monitor into the block
on the bench's twelve runs: in run quality-latency-1 every one of 438
complete bursts had its quality 77 cycles after its last preamble beat
(2 cycles to burst control, 75 from there). The quality unit's serial
multipliers and divider step fixed counts from the preamble's block ends and
the slope, so gaps and payload do not move it; that the slope comes a fixed
number of cycles after the last preamble beat rests on the measurement, not
on a proof.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - tag
     - the descriptor's tag, or 0
   * - int, frac
     - ``Dc >>> 8`` and ``Dc mod 256``; 0 when aborted or without a valid commit
   * - quality
     - as above; 0 when aborted or without a valid commit
   * - status[0]
     - no descriptor
   * - status[1]
     - aborted
   * - status[2]
     - no valid commit (payload then leaves unrotated)
   * - status[3]
     - one or more earlier results were dropped

The status code ``0011`` (no descriptor and aborted) never occurs for a burst.
It marks the reset result: when ``rst_dsp_n`` ends, one reset result (tag 0,
other fields 0) is pushed into the emptied result FIFO, or, if ``rst_mac_n``
is still active then, once the result FIFO has left reset. The MAC then discards every tag that it
has handed over and not had back, and sends its next descriptor only after
the preamble of the burst in progress has ended.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_dsp
     - chip PLL, north edge centre
     - 888.889 ps
     - datapath, memories, dsp sides of the FIFOs and the bridge
   * - clk_mac
     - OLT MAC, east edge
     - 3215.02 ps
     - MAC port, mac sides of the FIFOs
   * - clk_cfg
     - management, west edge
     - 10 ns
     - register port, cfg side of the bridge
   * - scan_clk
     - tester, north edge centre
     - 10 ns
     - every register in shift

``clk_mac`` and ``clk_cfg`` are asynchronous to ``clk_dsp`` and to each other.
There are two modes, func and shift. Each functional clock passes a clock mux
at its root that selects ``scan_clk`` when ``test_mode`` is high. Clock gates
take ``scan_en`` on their test enable. Scan is full scan, with 16 chains, each
within one clock domain, none ending on a synchronizer's first stage. Reset
synchronizer flops are kept out of the chains.

Resets
------

Each domain has its own reset pin (``rst_dsp_n``, ``rst_mac_n``,
``rst_cfg_n``), active low. Each pin is sampled by a two-stage synchronizer in
every domain that it clears, so both edges of every internal reset are
synchronous to the clock that uses it and no reset reaches a data pin between
edges. Clocks must run while a reset is held. No register has an asynchronous
reset. Each internal copy asserts on the second rising edge of its clock after
the pin falls and releases on the second edge after the pin rises, or on the
third when the first stage resolves late.

.. list-table::
   :header-rows: 1

   * - reset
     - clears in its own domain
     - clears in other domains
   * - rst_dsp_n
     - the whole datapath, bursts in flight without results, the slope table, commit state
     - the mac sides of both FIFOs, the cfg side of the bridge (a pending table access is acknowledged with read data 0)
   * - rst_mac_n
     - the MAC port
     - the dsp sides of both FIFOs
   * - rst_cfg_n
     - all registers to their defaults (enable low)
     - the dsp side of the bridge; the datapath then stops at the next block boundary

A port accepts nothing while the logic behind it is in reset: ``mac_desc_ready``
is low and ``mac_res_valid`` is low while either side of the FIFO is in reset,
and ``cfg_ack`` stays low while the ``clk_cfg`` copy of ``rst_cfg_n`` is
active. The north port takes no block until ``rst_dsp_n`` has ended and the
next ``sob`` arrives.

Shared pointers are cleared in a fixed order, so that the far side never sees a
pointer jump while it runs. A side freezes its pointer as soon as its copy of
either reset is active, and clears it only after its copy has been active for
``CLEAR_DELAY`` cycles of its own clock: 16 on ``clk_dsp`` (the mac side of a
FIFO enters reset within three ``clk_mac`` cycles, 9.7 ns), 40 on ``clk_dsp``
for the bridge (the cfg side enters within three ``clk_cfg`` cycles, 30 ns),
and 2 on ``clk_mac`` and ``clk_cfg``. While in reset a side ignores the far
pointer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must be held until every side that it clears has cleared its
pointers, because the far synchronizers sample the cleared pointers on their
first edge after the pin rises. A side clears at most ``3 + CLEAR_DELAY``
cycles of its own clock after the pin falls. The minimum low times round the
longest of these up with margin.

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain
     - minimum low time
   * - rst_dsp_n
     - cfg side of the bridge, 3 + 2 cfg cycles (50 ns); dsp side of the bridge, 3 + 40 dsp cycles (38.2 ns)
     - 80 ns (8 cfg cycles)
   * - rst_mac_n
     - dsp sides of the FIFOs, 3 + 16 dsp cycles (16.9 ns); mac sides, 3 + 2 mac cycles (16.1 ns)
     - 20 ns
   * - rst_cfg_n
     - cfg side of the bridge, 3 + 2 cfg cycles (50 ns); dsp side of the bridge, 3 + 40 dsp cycles (38.2 ns)
     - 80 ns

After a reset ends, every port can be used in the first cycle of its own
clock in which its internal reset is inactive. A transfer offered earlier is
not accepted (ready or acknowledge stays low).

Floorplan
---------

The die is a 4:1 strip with its long edges north and south, between the FFT
and IFFT blocks. The core is sized as
``(standard-cell area + macro area) / 0.52``. The centre column, about 54 um
wide, holds the unwrap, fit, commit and burst control. Lanes take columns of
about 30 um, four on each side, each under its 16 north input bits and over its
16 south output bits. Each lane's cos/sin table stands in its column against
the south edge, pins facing the lane's logic. The five training macros sit in a
row in the north half, each over the lanes that its bits feed. The two payload
macros stand beside the tables of lanes 1 and 2 and of lanes 5 and 6. The MAC
port and its FIFOs are at the east end, the register port and table bridge at
the west end.

Signals route on M1 to M7. M8 and M9 carry only power, and the block is fed
over its M9 straps. Static IR drop is at most 3% on each rail, with the macros
counted at 2.0 mW per 256x32, 1.0 mW per 64x28 and 3.5 mW per 128x64 (estimates).
Registers and the clock tree use LVT, and SLVT is used only where a path needs
it, at most 28% of cells.

Clock tree and skew schedule
----------------------------

Insertion delay is at most 350 ps for every register, in both modes. North and
south port registers arrive between 280 and 350 ps, and unscheduled registers
within 80 ps of each other. Nominal is the mean arrival of the unscheduled
``clk_dsp`` registers, planned near 310 ps. The clock pins of all 15 macros (17
pins) are scheduled 35 ps early, tapped from the register tree, to cut the hold
cells on their inputs and lengthen the read paths. Each must land within 25 ps
of its plan after routing. The offsets are listed and measured in
doc/skew_schedule.rst.
