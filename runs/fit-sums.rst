Slope-fit sums in fewer levels
==============================

Run fit-sums answers the setup miss of signoff-3 at SS in func mode
(-21.7 ps, 137 endpoints, TNS -0.99 ns), which lay on the multi-operand sums
of the slope stage. The RTL of this record was synthesized and placed with
``make place THREADS=4 FLOW_THREADS=4`` in the frozen outline of signoff-3
(die 402.740 x 103.685 um, given on the command line as ``DIE_AREA`` and
``CORE_AREA`` with ``CORE_UTILIZATION`` empty). The clock tree and the route
were not run.

Cause
-----

Timing the routed database of signoff-3 with its slow-corner SPEF and
constraints/func.sdc gives 135 failing endpoints, and 54 of them are on the
sums of the slope fit. Grouped by register, each of these stages ended in a
carry chain behind a wide add or a multiplier array:

.. list-table::
   :header-rows: 1

   * - stage (launching register to capturing register)
     - what it adds
     - cells on the worst path
     - slack (ps)
   * - ``uw_phase`` to ``beat_weighted``
     - eight lane phases, weighted by the lane index
     - 23
     - -23.8
   * - ``pv_mask`` to ``predict_mag_sum``
     - eight masked magnitudes, from the lanes
     - 16
     - -24.1
   * - ``part_cg`` to ``product_u_low``, ``product_u_high``
     - 28 x 7 bit array
     - 26, 27
     - -19.5, -18.2
   * - ``part_cr`` to ``product_d_low``, ``product_d_high``
     - 36 x 5 bit array
     - 27, 26
     - -14.2, -4.6
   * - ``product_*`` to ``partial``
     - five 56-bit terms
     - 27
     - -14.8
   * - ``product_*`` to ``total``
     - five 56-bit terms
     - 28
     - -2.8
   * - ``magnitude`` to ``square``
     - 14 x 14 bit array
     - 25
     - -25.3
   * - ``square`` to ``square_total``
     - eight 27-bit squares
     - 25
     - -11.4

The other failing endpoints were in the lanes' CORDIC pair stages (72
endpoints, -17.7 ps, 20 to 24 cells) and in the unwrap (9 endpoints of
``difference``, ``u_step/step`` and ``predict_carry_product``).

Fix
---

Every stage now ends in an add of at most four operands, a multiplier array
of a few rows or a carry-save row, and the slope takes one more cycle:

* The beat stage registers four sums of four lanes (the phases of lanes 0 to
  3 and of lanes 4 to 7, and of the lanes whose index has bit 1 or bit 0
  set). The block sums keep ``D`` in two accumulators, ``sum_d_lanes`` and
  ``sum_d_running``, which the slope products add as they hold the block.
* The unwrap registers the masked magnitudes as two half-beat sums and adds
  them in its turn stage.
* The slope products split each factor into four parts of two to four bits,
  so that each array is a few rows deep. The partial and total sums are held
  in carry-save form, with the +1 of each subtracted term at bit 0 of a
  carry word, and a new stage resolves the total with one 56-bit add.
* The sum of squares forms the square of each signed coarse phase in two
  halves, ``v v[6:0]`` and ``v v[13:7]``, without taking its magnitude,
  since the sign drops out. The square stage joins the halves of two lanes,
  and the total stage adds the four pairs.

The beat, block sums, unwrap and squares keep their cycle timing. The slope
products take five cycles instead of four, so the latency of the workload
run is 31 cycles of the 32 that the specification allows. Every wide
register group stays behind a ``bta_clock_gate``, the resolved total behind
a gate of its own, and the new lane and part registers are packed arrays.

Results
-------

Placed, SS, func, as the flow's place report prints it:

.. list-table::
   :header-rows: 1

   * - 
     - signoff-3
     - fit-sums
   * - worst setup slack before the repair (ps)
     - -82.8
     - -61.2
   * - total negative slack before the repair (ns)
     - -10.4
     - -4.14
   * - endpoints the repair found failing
     - 426
     - 321
   * - worst setup slack after the repair (ps)
     - -32.9
     - -5.0
   * - total negative slack after the repair (ns)
     - -2.65
     - -0.06
   * - cells resized (to a faster Vt) and buffers inserted by the repair
     - 2,806 (2,738) and 20
     - 983 (928) and 10
   * - standard-cell area at synthesis (um2)
     - 19,846
     - 20,178

The table below gives, for each capturing register group, the cells on the
worst path and its slack in ps, with the routed figures of signoff-3 for
reference. The placed figures are after the repair, with placement
parasitics and the libraries of sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-3, routed
     - signoff-3, placed
     - fit-sums, placed
   * - beat, weighted sum (``beat_weighted``)
     - 23, -23.8
     - 24, -24.3
     - 
   * - beat, phase sum (``beat_phase``)
     - 15, +19.4
     - 24, -7.9
     - 
   * - beat, four-lane sums (``beat_phase_low`` and the other three)
     - 
     - 
     - 18, +97.7
   * - block sums (``sum_u``, ``sum_d``)
     - 15, +94.9 and 16, +67.5
     - 15, +125.8 and 16, +95.2
     - 18, +112.6 and 18, +89.7 (``sum_d_lanes``)
   * - hold (``hold_d``)
     - 1, +669.6
     - 1, +687.5
     - 20, +77.2
   * - CR products (``product_d_low``, ``product_d_high``)
     - 27, -14.2
     - 27, -31.4
     - 20, +24.2 (``product_d``)
   * - CG products (``product_u_low``, ``product_u_high``)
     - 26, -19.5
     - 25, -28.5
     - 20, +36.9 (``product_u``)
   * - partial sum (``partial``)
     - 27, -14.8
     - 26, -32.9
     - 9, +156.5
   * - total (``total``, now ``total_pair`` and ``total``)
     - 28, -2.8
     - 26, -24.5
     - 10, +140.0 and 19, +113.2
   * - shift and clamp (``slope_dc``)
     - 21, +43.2
     - 21, +48.7
     - 17, +6.6
   * - squares (``square``, now ``square_low`` and ``square_high``)
     - 25, -25.3
     - 26, -29.1
     - 26, -0.4 and 24, -3.8
   * - square pairs (``square``)
     - 
     - 
     - 23, +2.9
   * - beat's sum of squares (``square_total``)
     - 25, -11.4
     - 24, -26.8
     - 25, +1.3
   * - sum of squares (``sum_vv``)
     - 24, -0.1
     - 25, -0.9
     - 25, +17.1
   * - masked magnitudes (``predict_mag_sum``, now ``predict_mag_halves``)
     - 16, -24.1
     - 19, +74.1
     - 18, +84.6

Failing endpoints after the placed repair, by part of the design:

.. list-table::
   :header-rows: 1

   * - part
     - signoff-3
     - fit-sums
   * - slope fit sums
     - 93, -32.9 ps
     - 10, -3.8 ps
   * - lane CORDIC pair stages
     - 136, -24.5 ps
     - 21, -5.0 ps
   * - unwrap (``u_step/step``, ``prefix``, ``difference``)
     - 26, -19.1 ps
     - 2, -4.0 ps

The products, the partial and total sums and the beat sums are 5 to 18 cells
shallower. The shift and clamp into ``slope_dc`` kept positive slack but lost
42 ps against signoff-3's placement, which was not looked into. The squares
are not shallower. Each half of the split square still maps to 24 to 26
cells, because synthesis maps every path of a module toward that module's
longest one, and the square stages gain their slack from the narrower arrays
rather than from depth. The masked magnitudes met at placement in signoff-3
as well and missed only after the route, so a placement cannot show a gain
for them.

After the repair the worst placed paths are::

    g_lane[5].u_lane/u_cordic/g_pair[3].x[17]$_DFF_P_/D  required 839.07  actual 844.05  slack -4.98
    g_lane[6].u_lane/u_cordic/g_pair[2].y[17]$_DFF_P_/D  required 831.54  actual 836.26  slack -4.73
    u_slope_fit/u_unwrap/u_step/step[13]$_SDFFCE_PN0P_/D  required 827.52  actual 831.52  slack -4.00
    u_slope_fit/u_squares/square_high[81]$_DFF_P_/D      required 838.67  actual 842.51  slack -3.84
    g_lane[6].u_lane/u_cordic/g_pair[3].y[18]$_DFF_P_/D  required 829.58  actual 832.46  slack -2.88

A first placement of the same change, before the masked magnitudes were
split and with the ``product_u`` flops named after another wire, gave
-71.9 ps before the repair and -8.5 ps after it (TNS -0.07 ns).

Checks
------

* ``make lint`` passes.
* ``make bench`` passes 11 of 11 runs. The workload run measures 32 cycles
  a block and a latency of 31 cycles.
* ``make bench-widths`` passes both runs (``COEF_WIDTH`` 10 and 12).
* ``signoff run signoff/bta.toml --only design,bench`` passes both groups,
  with ``bench_latency_cycles`` = 31.
* The arithmetic identities were checked with yosys and ABC on copies of
  the new and old expressions, outside the repository. The split square
  equals the square of the magnitude for every 14-bit value (proven, and a
  copy with the high half shifted by 6 gave a counterexample). The
  four-part products, the carry-save partial and total sums, and the
  regrouped beat and block sums were undecided after 10 minutes each, so
  for them the bench is the only check.

Not checked
-----------

* The clock tree, route and sign-off timing were not run, so the figures
  above are placed figures only. Placements of the same RTL have differed by
  up to 100 ps before the repair (runs/place-7), so the slack before the
  repair is a weak comparison. The depth of each stage is the firmer one.
* No equivalence check of the RTL against signoff-3's RTL was run. The
  beat, block sums and squares keep their cycle timing at their ports but
  change their registers, and the slope products gain a stage, so the bench
  is the check of the whole.
* The signoff rtl check, which pairs netlist registers with the RTL by name,
  needs the final netlist and was not run. The synthesized netlist holds
  every new register under its RTL name. A first synthesis of this change
  named the ``product_u`` flops after a wire that only shifted them, and the
  terms now go to the compressors without such a wire.
* The CORDIC pair stages were not changed and are now the worst placed
  class. One add a stage would take five more cycles, and the latency has
  one spare. Forming the second iteration of a pair from the registered
  ``x`` and ``y`` in carry-save form is exact only while ``x`` stays below
  2^18 minus the shifted ``y``, which holds in use but not in every register
  state, so it would need its own proof.
