Functional ECO 1: run eco1-1
============================

Release 1.2 numbered bursts by counting up, so eight or more preamble-only
bursts after a burst with payload could reuse the number of payload that
still waited in the buffer (specification, section Slope table). The fix
gives a taken burst the next number that no occupied buffer slot carries. It
changes only the next-state logic of the burst number register
(``u_ingress.burst_number``), formed from registers that exist (the number
itself and the payload buffer's slot numbers, pointers and occupancy), so it
adds no flop, clock or scan link. This record covers run eco1-1, which
applied the change to release 1.2's hand-off database (build/eco/bta_eco.odb
of run signoff-7) with the rules of flow/eco1.mk, and its sign-off with
signoff/bta_eco1.toml.

How it was run
--------------

Run eco1-1 ran on the build folder of run signoff-7 (release 1.2's hand-off
database, SHA-1 ``c69ecd68a3f68d87a91ffcf3cf4d57c5dfd5cafc``), 8 threads, on
2026-12-27: synthesis from 12:53, the ECO's database and GDS by 16:08, the
views by 16:26 and the sign-off run from 16:56 to 17:22 UTC. The steps of
``make eco1`` were run one at a time with the rule's own commands, because
the rule changed during the run: the route's DRT-1231 handling moved to a
new session, the placement target left out the far loads of outside nets,
and the hold target's slack bound was first given in seconds where OpenSTA
reads ps, so the first pass of the timing steps repaired nothing below 5 ps.
Each of those steps was run again with the committed script. The whole
``make eco1`` then ran inside ``make signoff`` from an empty build folder at
commit 1c5943b (run signoff-8) and wrote this database again bit for bit.

The start database's SHA-1 was the same before the run and after it, and
build/eco, the timing ECO's folder, was only read.

Synthesis of the patched RTL
----------------------------

``make eco1-synth`` synthesizes the patched copy (build/eco1/src) with
release 1.2's settings (flow/config.mk, constraints/func.sdc) in 8.1 min.
The register names are unchanged: both netlists hold the same 10,499 flops
under the same names, and 135,733 cells against release 1.2's 135,736.

.. list-table::
   :header-rows: 1

   * - module
     - release 1.2 cells
     - patched cells
   * - ``bta_ingress``
     - 967
     - 1,081
   * - ``bta_payload_buffer``
     - 391
     - 480
   * - ``bta_complex_multiplier``, each of 8
     - 1,877
     - 1,820
   * - ``bta_unwrap_step``
     - 1,365
     - 1,615

The multipliers and the unwrap step are mapped differently although their
RTL did not change. Synthesizing the unpatched RTL in a scratch folder with
the same command gave release 1.2's netlist byte for byte, so the change
comes from the patch itself: Yosys numbers its internal names across the
whole design, and ABC's mapping follows the order of those names. The first
synthesis of the patched copy, from build/eco1/src/rtl paths, gave the same
counts, so the source paths play no part; the rule still synthesizes from
the copy's own root under the release's relative paths. Only the burst
number register's cone is copied into the database, so the other modules
keep release 1.2's gates. Sign-off's equivalence check proves them against
the patched netlist (equiv passed in 86 s on the patched database before
routing, and in the sign-off run below).

Cone and placement
------------------

flow/scripts/eco1_cone.tcl links the patched netlist and walks back from
the D pins of the three ``u_ingress/burst_number[*]`` registers to registers.
The cone has 241 cells and 33 nets from outside it: the QN outputs of the
number register itself, of ``north_valid``, ``north_sob``, ``north_burst``
and ``north_first``, of ``br_enable`` and the dsp reset synchronizer, and of
the payload buffer's 12 slot number, 4 pointer and 8 occupancy registers.

flow/scripts/eco1_apply.tcl then works on a copy of the start database:

* It connects each outside net to the same register pin in the database.
  Where the database has buffered that register since synthesis (the reset,
  the enable), the new cells join the buffered net whose driver lies
  nearest the changed registers (4 of the 33).
* It creates the 241 cells and their nets, moves the three D pins to the
  new cone, and sweeps the gates that then drive nothing: 7 gates of the old
  cone (``u_ingress/_0968_`` to ``_0972_``, ``_1014_``, ``_1015_``).
* It places each new cell on the free sites nearest the mean of its
  drivers and its neighbours, taking out only the fill cells (fillers and
  decaps) that stand there. No other cell moves. 231 of the 241 cells lie
  between x = 290 and 305 um, beside the burst number and slot registers;
  the buffers that the cone copies from the reset and enable nets lie
  between those drivers and the cone, out to x = 237 um.
* It destroys the wires of the 278 nets whose pins changed (241 new nets,
  the outside nets with new loads and the nets that lost a swept load) and
  leaves the global route incremental, for the timing ECO's route script.

Route
-----

The timing ECO's route script (flow/scripts/eco_route.tcl, 8 threads) runs
the detailed router on the whole database, which routes the nets without
wires and repairs what it disturbs. Its first session stopped at the start of
the third iteration, 36 min in, on a net that the ECO had not touched:

::

    [ERROR DRT-1231] Pin u_slope_fit/u_product/total_pair\[97\]$_DFF_P_/D does not have access point
    [ERROR FLW-0961] eco_route: DRT-1231 after 1 sessions, 1 nets recorded in build/eco1/patch/route_blocked.txt for the next session

The register lies at x = 228 um, 9 um west of the nearest new cell. A first
try that retried inside the same session (the script's earlier behaviour)
went from 674 to over 12,600 violations in its first iteration and was
stopped, so the script now records the net and fails, and the make rule
starts a new session, which destroys that net's wires too before it routes.
The second session routed clean in 28 min:

.. list-table::
   :header-rows: 1

   * - iteration
     - first session
     - second session
   * - 0
     - 674 violations
     - 674
   * - 1
     - 281
     - 286
   * - 2
     - DRT-1231
     - 271
   * - 3
     - 
     - 2
   * - 4 (guides tiles)
     - 
     - 0

Peak memory was 42.2 GB (45.9 GB available before the route), and the
routed wire length 610,500 um. The script then filled the empty sites and
extracted parasitics, and the patched database timed as below.


Timing
------

Both modes at both corners were timed on the patched database (before the
timing steps) and on the ECO's output (after them), one session each, with
flow/scripts/eco_timing.tcl as changed in section Shift hold at FF on the
north ports. Slacks in ps, from build/eco1/report.txt:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - release 1.2 (sign-off)
     - patched
     - after the timing steps
   * - func
     - SS
     - setup
     - +4.3
     - +3.6
     - +4.3
   * - func
     - FF
     - hold
     - +3.5
     - +3.9
     - +5.2
   * - func
     - SS
     - hold
     - 
     - +16.3
     - +16.3
   * - shift
     - FF
     - hold
     - +0.7
     - +0.6
     - +3.5
   * - shift
     - SS
     - hold
     - +16.6
     - +16.3
     - +16.3

No endpoint failed in any session. The timing steps (the timing ECO's
scripts with ``ECO_PORT_TIMING = signoff`` and ``ECO_HOLD_TARGET = 5``, in
build/eco1/timing) moved no clock tap, swapped 20 cells to faster twins for
the three paths within 5 ps of setup (one more stayed within it with no
cell left to swap), and swapped 50 cells to slower twins on the 28 hold
paths below 5 ps. Four paths stayed below 5 ps, because none of their cells
had a slower twin with setup to spare. The SLVT share went from 25.47% to
25.52%. Nothing was routed again, since a threshold twin keeps the
footprint and pins.


Counts
------

Cells and nets of the ECO database against the start database. The frozen
check of the sign-off run counts no fill cell, so its figures are those
without fill; the counts with fill come from both databases.

.. list-table::
   :header-rows: 1

   * - change
     - without fill
     - with fill
   * - cells added
     - 241 (the cone)
     - 365 (124 fill cells put back into the gaps)
   * - cells removed
     - 7 (dead gates of the old cone)
     - 242 (235 fill cells under the new cells)
   * - cells resized
     - 70 (threshold twins: 20 for setup, 50 for hold)
     - 70
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 429 (sign-off's figure; the patch step left 278 nets without wires, those whose pins changed)
     - 429
   * - router violations
     - 0
     - 

The database holds 315,280 instances against 315,157, of which 166,981 are
fill cells against 167,092. signoff/bta_eco1.toml bounds the figures
without fill at 241 cells added, 7 removed, none moved and 450 nets
rerouted. Its frozen table (signoff/bta_eco1.frozen.toml, generated by
scripts/eco1_frozen.py from the change record) lists the 7 removed gates
under ``except``. A first sign-off run that listed the 235 fill cells there
too failed the frozen check, because an except name that matches no change
fails it, and fill is not counted as a change.


Spare-cell budget
-----------------

A metal-only version of this change would have needed these spare cells
near ingress, by function and drive (the patched netlist's 241 cells,
threshold voltages merged):

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - AND4x1, AND3x1, AND2x2, AND2x4
     - 29, 10, 4, 2
   * - OR4x1, OR5x1, OR3x1, OR2x2
     - 12, 1, 2, 5
   * - NAND2x1, NAND2x2, NAND3x1, NOR2x1, NOR3x1
     - 12, 1, 1, 9, 2
   * - OA211x2, OA21x2, OAI21x1
     - 20, 10, 8
   * - AO21x1, AO211x2, AO22x1, AO221x1, AO31x2, AO32x1
     - 17, 3, 1, 1, 5, 1
   * - AOI21x1, AOI211x1, AOI22x1, AOI221x1
     - 5, 5, 2, 2
   * - XOR2x2, XNOR2x1, XNOR2x2
     - 3, 1, 2
   * - INVx1, INVx2, INVx3, INVx4
     - 27, 4, 2, 1
   * - BUFx2, BUFx3, BUFx4f, BUFx6f, BUFx12f
     - 16, 8, 3, 2, 2

A netlist mapped for spares would be smaller, since about 60 of the cells
are buffers and inverters that ABC adds for fanout and polarity, and the
priority search over seven numbers maps well onto AND4 and OR4 gates. A
derivative that wants metal-only changes in this area should place a spare
group of about 60 gates (a mix of AND4, OR4, OA211, AO21, NAND2, NOR2 and
inverters, with a few buffers) beside the burst control and payload buffer
registers, at x = 285 to 305 um in the north half, where the slot, pointer
and number registers sit, and smaller groups in each unit's region. No
spares are added in this job.

Shift hold at FF on the north ports
-----------------------------------

Release 1.2's sign-off reads hold at FF in shift mode at +0.7 ps on
``fft_data[78]`` into ``u_ingress/north_data[78]``, and the timing ECO's own
timing read +5.9 ps as its worst shift hold. The two figures belong to
different paths: +5.9 ps is a scan path in lane 4's CORDIC
(``z_stage[78]`` into ``z_stage[77]/SI``), which sign-off also reads at
+5.90 ps, while the ECO's timing read the port path at +17.2 ps, 16.5 ps
more than sign-off. Timing the database again in sessions that reproduce
each figure, one factor at a time, gave the cause.

The port budgets of constraints/shift.sdc count from the clock pin of the
register whose arrival is nearest the mean (``at_mean_arrival``), and the
two sessions picked different registers: sign-off
``u_slope_fit/u_product/total_pair[28]`` (171.06 ps), the timing ECO
``u_burst_control/pair_tag[13]`` (187.53 ps). Data path, capture clock, port
driver, derates, uncertainty and parasitics agree to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - factor changed in the ECO's session
     - slack (ps)
     - change (ps)
   * - none
     - +17.22
     - 0
   * - sign-off's SPEF, or sign-off's exported database
     - +17.22
     - 0.00
   * - SEQ Liberty with the clock gates' ``when`` conditions removed, as in sign-off's copy
     - +5.09
     - -12.13
   * - SPEF read before and after the SDC, as sign-off reads it
     - +3.27
     - -13.95
   * - both
     - +0.75
     - -16.47

With the kit's Liberty, a clock gate whose SE is held at 1 passes no clock
edge in OpenSTA, so in shift mode every gated register drops out of the mean
and cannot be picked. With the SDC read before the SPEF, the registers are
ranked on pin loads alone. All 299 north port endpoints that the ECO timed
read 16.46 to 16.47 ps more than sign-off, and 44 more endpoints behind clock
gates (the descriptor FIFO memory and the table bridge's request registers)
were not timed by the ECO at all. The worst four at sign-off were
``fft_data[78]`` +0.75, ``fft_data[71]`` +1.32, ``fft_data[87]`` +2.09 and
``fft_sob`` +2.88 ps. The timing ECO's func session (flow/scripts/eco.tcl)
reads the SDC before the SPEF too, and reads port hold at FF about 10 ps
above sign-off (+14.19 against +4.24 ps).

The fix has two parts:

* flow/scripts/eco_timing.tcl, which times each mode and corner before and
  after the timing ECO, now reads a copy of the SEQ Liberty without the
  clock gates' ``when`` conditions and reads the SPEF before and after the
  SDC, as sign-off does. On release 1.2's database it reads the port path at
  +0.7 ps, sign-off's figure. Its failing-endpoint lists were empty before
  and stay empty, and the timing ECO reads nothing else from these sessions.
* flow/scripts/eco.tcl and flow/scripts/eco_vt.tcl take two settings that
  release 1.2's rule leaves at their old values (flow/eco.mk):
  ``ECO_PORT_TIMING = signoff`` gives the repair session the same Liberty
  copy and read order, and ``ECO_HOLD_TARGET`` (ps) is the hold slack that
  the repair aims at, in func and for the shift endpoints that the timing
  sessions list below it. The functional ECO sets signoff and 5 ps, the
  margin that hold inside a block loses in flat timing at a top (4 to 6 ps),
  so that the north and south ports keep it in both modes.

Release 1.2's timing ECO was run again with the changed scripts and its
own settings, into a folder of its own (``make eco
ECO_DIR=build/eco-check``, 8 threads). It wrote the same hand-off database,
SHA-1 ``c69ecd68a3f68d87a91ffcf3cf4d57c5dfd5cafc``, with the same 674 swaps
and the same change list, so release 1.2 still rebuilds. Its timing sessions
now read shift hold at FF +0.7 ps and func hold at FF +3.5 ps after the ECO,
sign-off's figures, where they read +5.9 and +3.5 ps before.

On the functional ECO's database the timing steps raised shift hold at FF
from +0.6 to +3.5 ps and func hold at FF from +3.9 to +5.2 ps (section
Timing). The north ports in shift mode keep 3.5 ps, short of the 5 ps
target: the four paths left below it have no cell with a slower twin and
setup to spare, and a delay cell on each would need a route of its own.
That margin is listed as open in the README.

Own checks
----------

Every own check ran on the ECO database (``make own-checks-eco1``, with the
patched RTL for the reset simulation) and passed. The clock report beside
release 1.2's (run signoff-7), at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO database
   * - insertion delay (shift)
     - 340.6 ps
     - 340.5 ps
   * - north port registers (func)
     - 287.9 to 312.5 ps
     - 288.1 to 312.4 ps
   * - south port registers (func)
     - 289.8 to 311.7 ps
     - 289.9 to 311.6 ps
   * - skew among unscheduled flops
     - 65.0 ps
     - 64.8 ps
   * - schedule, worst from plan and from nominal
     - 14.4 and 49.4 ps
     - 14.4 and 49.4 ps
   * - clock tree slew
     - 191.8 ps
     - 191.8 ps

The clock tree is release 1.2's cell for cell (frozen check), and the small
changes come from the new wires' coupling in the extraction. The other own
checks gave 0 unknown samples after reset, hold cells 1.22% of cell area
(3,018 cells, 220.0 of 18,068.0 um2), SLVT 25.52% (36,508 of 143,051 logic
cells), and scan shift through 16 chains (10,363 stages). The views' check
gave 3.21 ps, as for release 1.2.

Sign-off
--------

``signoff run signoff/bta_eco1.toml -j 8 --record --out
build/signoff/bta_eco1`` (16:56 to 17:22 UTC):

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS bta_eco1: 31 passed; not applicable: antenna, levels, record

The fault ``eco1_slot_test`` (the slot test disabled, so that numbers count
up as in release 1.2) was caught by the run ``quality,number_reuse_abort``
(``south port 33 beats behind the north port``). Mutants caught 28 of 30 and
20 of 20 in control logic. The two survivors lie in the new logic: a stuck
occupancy bit in ``slots_full`` and a stuck bit of ``numbers_held[0]``. Each
removes a number from the free ones, and at most four of the seven numbers
after the last are held, so a free number is always left and no port shows
the change. They are listed as open in the README. Coverage was 99.7% of
lines and 99.0% of branches. Equivalence passed, and the RTL check proved
all but 80 of 32,983 compare points (73 for release 1.2), which passed 64
random runs of 20,000 cycles. The earlier run of the same configuration
failed only its frozen check, on the fill cells under ``except`` (section
Counts). The record step wrote 15 figures of bta_eco1 into
runs/signoff.csv.

Not run
-------

* A whole ``make eco1`` and a whole ``make signoff`` of both configurations
  from an empty build folder, and the release run, in this run; they ran
  later in run signoff-8 and for release 1.3 (runs/signoff-8.rst,
  runs/release-1.3.rst).
* A delay cell on the four north port paths that stay below the 5 ps hold
  target in shift mode.
* The two new cases with valid-low gaps, and at coefficient widths 10 and
  12.
