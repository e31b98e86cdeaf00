Design review
=============

The plan was reviewed before design work began by readers who had no part in
it. Each finding below was worked through the plan with a concrete case, and
the plan was then fixed. A second reading of the plan later added the cases
R15 to R19. The last column names the bench run (see doc/verification.rst) or
run record (runs/) that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Back-to-back bursts at full rate. A preamble beat claimed the multiplier one cycle after the north register, while rotator beats start their reads two cycles ahead, so they collided at every preamble start and the payload lag grew from burst to burst until the latency limit and the buffer failed.
     - Preamble beats are delayed by the rotator's issue depth (two cycles) and the training read is addressed from that delay line. The arbiter decides every slot from registered state and the rotator never loses a usable slot.
     - bench run ``workload`` (16 or more bursts back to back, valid low before every preamble start, same latency for every burst, occupancy check, both figures)
   * - R2
     - high
     - DC bin masked in both blocks with a delay of 70 to 100 samples. The step across the gap wrapped and the delay was off by 1.5 to 3 samples, with no flag.
     - Differences across a gap are taken against a prediction from the beat step, feed-forward. Commit records the widest gap and refuses gaps over 31 bins; the specification states the supported delay range.
     - bench run ``case gaps`` (DC masked at plus and minus 70 and 100 samples, three-bin notch at 40 samples); model check
   * - R3
     - high
     - A mask with fewer than two unmasked bins in a block gives a zero fit denominator.
     - Commit refuses such a mask, and bursts are then flagged as measured without a valid commit.
     - bench runs ``case commit_refused`` and ``commit``
   * - R4
     - high
     - A descriptor written a few cycles before its burst was not yet visible, so every later burst took the previous burst's descriptor. A dsp reset with descriptors queued, or a burst cut short, slipped the pairing the same way.
     - Pairing in order with a deadline at the last preamble beat, a stated lead time, aborted results for bursts cut short after taking a descriptor, a sticky error and a flush.
     - bench runs ``case late_descriptor`` and ``pairing`` (descriptors on the last edge before and the first after the deadline, preamble cut short, dsp reset with three descriptors queued, flush and resume)
   * - R5
     - high
     - Reset released or enable set during a payload block. Later blocks waited for a slope that never came, the buffer filled and the south port stopped.
     - Ingress starts at the next sob, and the rest of a burst whose first block was not taken is idle.
     - bench run ``resets`` (each reset alone and enable off and on inside preamble and payload, access in the first cycle after each)
   * - R6
     - medium
     - A commit written during a preamble competed with the correlator for the training macros.
     - Commit is served only while stopped, owns the training store until done, and enable is refused while it runs.
     - bench run ``commit`` (commit during a preamble, enable one cycle after commit)
   * - R7
     - medium
     - Two preambles with equal magnitudes, one on a line and one scrambled, reported the same quality.
     - Quality combines the mean magnitude with the fit's residual from sums of squared unwrapped phases.
     - bench run ``case quality``; model check (clean, collision-like, noise-only in falling order)
   * - R8
     - medium
     - A delay of 127.7 samples rounded to 128 and read back as -128.
     - The integer delay is the floor and the fraction the unsigned remainder.
     - bench run ``case delays`` (127.7, -127.5 and -0.3 samples; an exact -128 samples reads as +127.996, as the specification's Slope and delay section states)
   * - R9
     - high
     - Three dependent CORDIC iterations a stage needed about 1.0 ns at the slow corner.
     - At most two iterations a stage, seven stages.
     - placed timing at the slow corner, run place-8: the CORDIC pair stages end at -27.2 ps after the setup repair at placement (-183.7 ps before it, on x1 scan flops)
   * - R10
     - medium
     - The centre logic had no room of its own and reached 73% local density.
     - A centre column of about 54 um, lanes about 30 um.
     - density map and per-region utilization, run place-8: 50 to 56% in the lanes and the centre column, 31 to 47% at the ends
   * - R11
     - medium
     - The slope step with an intercept per block needed five cycles against three.
     - Commit computes the reciprocal and its products with each block's mean frequency, so the slope is one multiply-add tree.
     - placed timing of the slope stage, run place-8 (products -25.8 ps, beat -28.2 ps after the repair), and the latency figure of ``workload``
   * - R12
     - medium
     - A macro clock offset of -50 ps with its 25 ps tolerance left the 60 ps window, and an offset built from buffers shrinks at the fast corner.
     - Plan -35 ps, macro clock pins tapped early from the register tree, hold cells budgeted on macro inputs.
     - own schedule script on the routed database at SS and FF: run signoff-3 (worst pin 18.5 ps from plan, 53.5 ps from nominal at SS), missed in run signoff-4 (29.3 ps), met in runs signoff-5 (24.5 ps) and signoff-6 (14.4 ps from plan, 49.4 ps from nominal, with the tap wire gain of the tree step and the ECO's tap trim, runs/cts-5); the skew schedule page lists every pin
   * - R13
     - medium
     - scan_clk on the west edge added about 100 ps of shift-mode insertion.
     - scan_clk and test_mode enter at the north edge centre beside clk_dsp.
     - pin placement check in CI; own insertion script in shift mode on the routed database: run signoff-3 (333.0 ps at SS, with the scan clock buffered to the far root muxes, runs/cts-2), missed in runs signoff-4 (387.1 ps) and signoff-5 (350.7 ps), met in run signoff-6 (340.6 ps, with the overloaded branch nets split, runs/cts-5); the port register window is met in func in run signoff-6 (287.9 to 312.5 ps at SS, with the port register leaves delayed to a target of 328 ps)
   * - R14
     - medium
     - With COEF_WIDTH 8 an idle beat with I = 127 left as 126.
     - Zero-rotation beats pass around the multiplier into the south register.
     - bench run ``case extremes`` at COEF_WIDTH 8, also built at 10 and 12 by ``make bench-widths``
   * - R15
     - high
     - Bursts that pass while the block is disabled popped no descriptor, so after enable every burst took an older burst's tag, with no error.
     - Burst control pairs descriptors while disabled, and each such burst returns an aborted result.
     - bench run ``pairing`` (bursts while disabled)
   * - R16
     - high
     - A dsp reset discarded accepted descriptors without telling the MAC, and the plan both promised and denied an aborted result for a burst hit by the reset.
     - A dsp reset returns no aborted results. When it ends, one reset result (status 0011) is pushed, and the MAC discards its outstanding tags.
     - bench run ``pairing`` (dsp reset with three descriptors queued, then the reset result)
   * - R17
     - high
     - The reset synchronizer's output fell asynchronously into the data pins of synchronous-reset flops, also in running domains, and could make a FIFO pointer or a valid output metastable.
     - Both edges of every internal reset are synchronous, each pin is synchronized into every domain it clears, and a side clears its shared pointer only after the far side has entered reset.
     - bench run ``sweep`` (minimum lengths, alone and together, edge swept over transfers); four-state reset simulation (scripts/reset_x.sh)
   * - R18
     - medium
     - A gap prediction from one step multiplied the noise of that step and made whole-turn unwrap errors at zero delay.
     - The prediction uses the beat step, the mean of eight adjacent steps.
     - bench run ``case gaps`` (noisy bin before an eight-bin gap); model check
   * - R19
     - high
     - A preamble-only burst left a slope that the next burst's payload took.
     - Every buffered block carries a burst number, and a beat's slope is known only from its own burst's entry of the slope table.
     - bench runs ``case extremes`` and ``pairing`` (preamble-only burst followed by a payload burst)
   * - R20
     - medium
     - Every clean full-scale preamble read 65535, the saturation value of quality, so two clean preambles at full and at a quarter of full scale with equal delay returned the same quality, and ranging could not tell them apart.
     - The mean magnitude is scaled by 2^14 instead of 2^16. A bin magnitude is at most 3,372, so a clean preamble reads at most 53,952. Note that V is in (1/64 turn) squared against the constant 1024, so quality falls with the fit residual only for gross phase errors. Noise up to about half the signal level lowers it by less than 12% in the model.
     - bench run ``case quality_order`` (clean at full and at a quarter of full scale, and a noisy burst, with the order checked by the bench itself); model check
   * - R21
     - medium
     - The result FIFO's write pointer and the descriptor FIFO's read pointer cross from clk_dsp to clk_mac bounded only at the clk_mac period (3,215 ps). Bits of a Gray pointer that arrive more than one clk_dsp period apart can show two steps at the receiver.
     - The first stages of both pointer synchronizers are bounded at 888.889 ps, the FIFO words stay at the clk_mac period. The other multi-bit crossings into clk_dsp were already bounded at 888.889 ps, and those into clk_cfg carry only toggles, level flags and held data.
     - signoff timing in func at SS and FF (the path delay group), with the bound's reason in constraints/func.sdc

Functional ECO 1
----------------

The plan's section on functional ECO 1 (slope table numbers) was read against
the requirements, the specification and the RTL of ingress, payload buffer and
burst control. Each finding below names the run or record that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - A burst with payload followed by eight preamble-only bursts passes on release 1.2 as first planned, because a started block keeps its lane phase and never takes the reused entry's delay. The real failures are a wrong rotate bit, and a tail that waits for good when the reusing burst is aborted, after which the buffer overruns.
     - The reusing bursts take the opposite apply bit to the first burst's, and a variant aborts the eighth inside its preamble with idle blocks after it. The case joins an existing bench run.
     - runs/eco1-bench.rst (the case failing on the release 1.2 RTL and passing on the patched RTL); fault ``eco1_slot_test`` in signoff/bta_eco1.toml (the slot test disabled must fail the bench)
   * - E2
     - high
     - Rerunning the timing ECO's rule after the patch would re-time the unpatched final database and empty the timing ECO's folder, which holds the ECO's own start. No step would extract the patched database.
     - The ECO has its own rule (``make eco1``) and folder (build/eco1). After the incremental route it extracts parasitics, times both modes at both corners and runs the timing ECO's scripts on its own database, parasitics and folder.
     - runs/eco1.rst (start database checksum before and after, timing of each mode and corner before and after the timing steps)
   * - E3
     - medium
     - The committed views and the ``[[rebuilt]]`` entries serve one database, so committing release 1.3's views would fail release 1.2's configuration.
     - The ECO's views are written to build/eco1/views and kept in eco/views, with their own ``[[rebuilt]]`` entries in signoff/bta_eco1.toml. views/ and signoff/bta.toml stay release 1.2's.
     - the rebuilt check of each configuration: bta in runs signoff-7 and signoff-8, bta_eco1 in runs eco1-1 and signoff-8 and in release 1.3's release run (runs/eco1.rst, runs/signoff-8.rst, runs/release-1.3.rst), 3 of 3 each
   * - E4
     - high
     - New flops would need a clock tree leaf and a scan link that no step provides, and a flop copied by name would hang on the root net about 300 ps early.
     - The new number is the next-state logic of the existing burst number register, formed from existing registers, so the patch adds no flop. Every own check runs on both hand-off databases.
     - ``[frozen]`` clock_tree in signoff/bta_eco1.toml; own clock report, scan shift and cell shares on the ECO database (runs/eco1.rst)
   * - E5
     - medium
     - The released rows are filled, so with every other cell locked the new cells find no free site, removed fillers count as removed start cells, and refill adds new cells to the counts.
     - Only the fill cells on the sites that the new cells take are removed, and the change record lists them with their reason. The goals on cells added and removed are counted without fill.
     - ``[frozen]`` placement with the generated except list (signoff/bta_eco1.frozen.toml), which holds the 7 swept gates, since sign-off counts no fill cell as a change and fails on an except name that matches none; runs/eco1.rst (counts with and without fill)

Release 1.4
-----------

The plan's section on release 1.4 (spare cells in the base) was read against
the requirements, sign-off's own notes and the kit's cell views, without
running anything. It confirmed the group's size and content, the grid's reach
and the spare types' presence in the LVT views, and it raised the findings
below. Each one names the run or record that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - medium (not a fault)
     - The fill cells removed under the spares are cells of the start database, so the frozen placement check would fail unless they stand under except.
     - None. Sign-off's frozen check counts no fill cell, as run eco1-1 showed, and fails on an except name that matches no change. The except list names only ``spare_*``.
     - ``[frozen]`` in signoff/bta_spare.toml passes with 1,374 fill cells removed and none listed, and the spares' 72 clock tree changes under except (runs/spare-1.rst, runs/signoff-9.rst)
   * - S2
     - high (kept, confirmed)
     - Spare flops with their clock pin tied low could count as unclocked registers in the constrained check.
     - None. Sign-off skips a register clock pin that is held constant, so the tied clock stays.
     - ``signoff run signoff/bta_spare.toml --early`` on a trial database with five tied groups passed constrained (19 of 19) and the other early checks, and the whole run's constrained (19 of 19) and structure checks pass on the final database with every spare flop's clock tied (runs/spare-1.rst, runs/signoff-9.rst)
   * - S3
     - medium
     - A spare flop without scan pins could never join a chain in metal, so a fixed block would lose full scan.
     - The spare flops are ``SDFHx1``, the block's scan flop, with ``D``, ``SI``, ``SE`` and ``CLK`` tied low. Scan shift, the floorplan and scan check and the clock report name them apart as off the chains.
     - scan shift (72 spare flops off the chains), the floorplan and scan check (94 of 94) and the clock report on the spare database (runs/signoff-9.rst), and their failures on planted faults (doc/own_checks.rst, section Spare cells)
   * - S4
     - medium
     - The nearest leaf net of a domain can be gated (clocking only during table writes) or a scheduled macro tap 35 ps early, which a fix's flop would inherit.
     - The spare map gives, for each group and each nearby domain, the nearest leaf net that is neither gated nor scheduled, and its script fails on a group with none within reach.
     - the generated spare map in the integration notes (section Spare cells), and the map script's failures on a 1 um reach and on a database with renamed leaf buffers (runs/spare-1.rst)
   * - S5
     - medium
     - The three builds form a serial chain, so ``make signoff`` could near six hours before the spare database's own sign-off.
     - The spare step routes only its new nets in one session and reuses ECO 1's timing of the start database, each sign-off run starts as soon as its database and views exist, and a route never waits behind a sign-off run that started after it asked for the machine.
     - closed: run signoff-10, one ``make signoff THREADS=8`` of the three configurations from an empty build folder at 1eec8e2, took 316 min (07:26:54 to 12:42:42 UTC) against the 330 allowed; its stage table shows where the time goes, the largest wait being release 1.2's sign-off run ahead of ECO 1's first route session (runs/signoff-10.rst)
