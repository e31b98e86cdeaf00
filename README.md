# bta: burst timing aligner

`bta` is the burst-mode frequency-domain timing aligner of a coherent PON OLT
receiver. It takes 256-bin FFT blocks of one polarization from the north at 8
bins per cycle, measures each upstream burst's arrival time on its two
preamble blocks (correlator, vectoring CORDIC, phase unwrap and a
least-squares slope fit), and gives the burst's payload to the IFFT in the
south rotated by that delay. Measured delay and quality go back to the MAC per
burst. The block is written in SystemVerilog for ASAP7 at 1.125 GHz, with 15
SRAM macros, placed flat with OpenROAD-flow-scripts driven by the project's
own Tcl.

![Hand-off layout of run signoff-6, standard cells coloured by unit, macros outlined, wires left out](doc/images/layout.png)

The picture is the hand-off database of run signoff-6, the ECO's output
(`make layout-picture`, scripts/layout_picture.tcl and
scripts/layout_picture.py); synthesis and placement repeated those of runs
signoff-4 and signoff-5 exactly. Each
standard cell takes the colour of its unit, as the legend shows: each lane
in its own light tone with its CORDIC darker, the fit stages, the centre and
port units, and the port buffers. The clock tree and the repair and hold
buffers lie in light grey under the units, and wires, tap and fill cells are
left out. The white outlines are the macros: the eight cos/sin tables against
the south edge, the two payload buffers beside the tables of lanes 2 and 5,
and the five training macros in a row in the north half. The fit takes the
centre column and most of the columns of lanes 3 and 4, so the logic of
lanes 1 to 6 lies about one column outward from its own, away from its table,
while lanes 0 and 7 keep their columns (doc/floorplan.rst).
runs/cells-by-unit.rst counts the cells of each unit.

**Status: release 1.3 is signed off and released; release 1.2 stays signed
off.** Release 1.3 is functional ECO 1 on release 1.2's hand-off database
(section Release 1.3). One `make signoff THREADS=8` from an empty build
folder in a clean checkout of commit 1c5943b (run signoff-8) built both
databases and gave `SIGNOFF PASS bta: 30 passed; not applicable: frozen,
antenna, levels, record` and `SIGNOFF PASS bta_eco1: 31 passed; not
applicable: antenna, levels, record`, with every own check passing on both
databases; the release run of signoff/bta_eco1.toml at that commit gave
`SIGNOFF PASS bta_eco1: 32 passed; not applicable: antenna, levels`
(runs/signoff-8, runs/release-1.3). Run signoff-8 rebuilt release 1.2's
hand-off database of runs signoff-6 and signoff-7 and the ECO database of
run eco1-1 bit for bit. The RTL of release 1.2 is frozen from commit 831fc20
and locked; release 1.3's RTL change is the patch in eco/, and every RTL
change names the report line or review finding that asked for it
(runs/README.rst). signoff/pending is empty.

## Targets and results

This table is release 1.2's database; section Release 1.3 gives the ECO
database's. Figures come from run signoff-7: one `make signoff` from an
empty build folder in a clean checkout of commit 5e48f5a (runs/signoff-7),
except where the run column names another run. Run signoff-8 (commit
1c5943b) rebuilt the same database and its sign-off report holds the same
figures, apart from the RTL simulation's run time. Run signoff-6 (flow stages at 08737be, the
ECO at d57267c, `make signoff` at 52c6c76, runs/signoff-6) built the same
hand-off database (same SHA-1), and its sign-off report holds the same 96
figures and check items, apart from run times and folder names. SS is
0.63 V and 100 C.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | signoff-7 bench (`workload`) and goals | met |
| last preamble beat to first payload beat | 32 cycles | 31 | signoff-7 bench | met |
| line and branch coverage | 90% each | 99.7% lines (1,384 of 1,388), 99.0% branches (579 of 585) | signoff-7 coverage | met |
| mutants caught | 85% of all, 70% of control | 100% (30 of 30) and 100% (20 of 20) | signoff-7 mutants | met |
| standard cells | about 50,000 (estimate); signoff ceiling 150,000 | 135,736 at synthesis, 142,817 logic cells placed and routed | signoff-7 size and record, own cell shares | over the estimate, within the ceiling; see runs/coef_width.rst and runs/cells-by-unit.rst |
| setup at SS, placed, func | no worse than -44 ps at placement | -5.9 ps after the setup repair at placement (-77.3 ps before it) | signoff-7 | met |
| setup at SS, func, routed | 0 ps | +4.3 ps after the ECO (-13.7 ps before it, 51 endpoints) | signoff-7 slack | met |
| hold, func and shift, every corner | 0 ps | +3.5 ps (func FF), +0.7 ps (shift FF), +16.6 ps (shift SS) | signoff-7 slack | met |
| port skew | 5% of the period | within the limit on all clk_dsp port registers | signoff-7 clocks | met |
| netlist against RTL and synthesis | match | equiv and rtl pass (scan_en and test_mode at 0; 73 of 32,983 compare points on 20,000 random cycles) | signoff-7 equiv, rtl | met |
| routing, DRC, LVS, GDS | clean | 0 router violations, DRC pass (91 of 451 windows), LVS clean | signoff-7 routing, drc, lvs | met |
| gate-level simulation | the bench on both netlists | pass, 24 of 24 items | signoff-7 gatesim | met |
| insertion delay | 350 ps | 340.6 ps in shift (routed, SS) | signoff-7 own clock report | met |
| north and south port registers | 280 to 350 ps | north 287.9 to 312.5 ps, south 289.8 to 311.7 ps (func, SS) | signoff-7 own clock report | met |
| skew among unscheduled flops | 80 ps | 65.0 ps | signoff-7 own clock report | met |
| scheduled offsets (macro clock pins -35 ps) | within 25 ps of plan, 60 ps of nominal | worst 14.4 ps from plan, 49.4 ps from nominal | signoff-7 own clock report | met |
| hold buffers and delay cells | under 10% of cell area | 1.22% (3,018 cells, 220.0 of 18,044.1 um2) | signoff-7 own cell shares | met |
| SLVT share | at most 28% of cells | 25.47% (36,373 of 142,817) | signoff-7 own cell shares | met |
| slew, capacitance, port buffers | 320 ps slew, a buffer at every port | pass | signoff-7 electrical | met |
| static IR drop | 3% per rail | 2.44% VDD (17.1 mV), 2.48% VSS (17.4 mV) (estimate: stated macro power, typical SRAM views) | signoff-7 ir | met |
| power | none set | 105.9 mW in the workload (estimate, typical SRAM views) | signoff-7 power | reported |
| outline | die 41,750 to 41,760 um2 (frozen) | 402.740 x 103.685 um, 41,758 um2; 54.3% at the floorplan | signoff-7 goals | met |
| scan | 16 chains, one domain each | 16 chains, 10,363 stages, shift simulation passes | signoff-7 own scan shift | met |
| hand-off views | models within 5 ps of the netlist | 3.21 ps largest difference | signoff-7 own views check | met |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | signoff-7 | met |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `make signoff` signs the design off. It also needs
Verilator, Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Icarus Verilog and Python 3.

## Test command

    make test

This runs the model check, `signoff run signoff/bta.toml --only
lock,design,bench,coverage,mutants` on release 1.2's RTL, the same groups of
`signoff run signoff/bta_eco1.toml` on the patched RTL of functional ECO 1,
the flow through placement, `signoff run --early` on the placed database,
and scripts/check_floorplan.tcl. CI calls it from .ci/run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL of release 1.2, one module per file; design.json lists them in order |
| tb/ | the self-checking testbench of release 1.2 and the macro models |
| eco/ | functional ECO 1: the RTL and bench patches, the patched design's description (eco/design.json) and the views of its database (eco/views) |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated test cases (with their generator) and small test inputs |
| tests/faults/ | deliberate faults that the own checks must catch, named in signoff/bta.toml |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings by stage and the flow's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (bta.toml for release 1.2, bta_eco1.toml for functional ECO 1), locked limits, the ECO's generated frozen table and the pending list |
| views/ | the LEF abstract and timing models that `make views` wrote from the hand-off database of run signoff-6 |
| doc/ | specification, interface, floorplan, clocks and resets, integration notes, skew schedule, verification, design review; doc/generated holds the tables that scripts/integration_tables.py writes |
| runs/ | the table of runs and a record of each run that decided something |

## Make targets

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make check-model` | checks the model's signal processing |
| `make lint` | Verilator lint of the RTL |
| `make bench` | builds and runs the testbench |
| `make bench-widths` | the extremes case at COEF_WIDTH 10 and 12 |
| `make synth`, `make floorplan`, `make place` | flow stages; each redoes itself when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan settings check |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with fill, and the final database, netlist, SPEF and GDS |
| `make eco` | timing ECO on the final database: times both modes at both corners, moves any macro clock tap that hangs behind a clock gate (and routes its nets), gives a macro clock tap far from its plan the threshold twin nearest the plan, swaps cells on paths that miss setup for faster threshold twins and on hold misses for slower ones (same layout), slows the capturing clock buffer of a path that still fails by one threshold step (useful skew), and writes build/eco (database, GDS, netlist, SPEF, report.txt and changes.tsv); its output is the hand-off database |
| `make reset-x` | four-state reset simulation in Icarus |
| `make cell-shares`, `make clock-report`, `make scan-shift` | own checks on the hand-off database: hold and SLVT shares, clock tree and skew schedule, scan shift through every chain |
| `make views` | hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) and their check against the netlist |
| `make update-views` | copies the LEF and both models into views/ |
| `make layout-picture` | the layout picture by unit in doc/images |
| `make cells-by-unit` | cells, registers and area by unit on the synthesized netlist and the final database, as an rst table in build/checks |
| `make port-report` | pins, supply straps, port budgets and slack on the final database (scripts/port_report.tcl) |
| `make integration-tables RUN=... RUN_COMMIT=...` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a finished run |
| `make eco1-sources` | copies rtl/ and tb/ into build/eco1/src and applies eco/rtl.patch and eco/tb.patch |
| `make bench-eco1` | the bench of the patched design (eco/design.json) |
| `make bench-eco1-release` | the two runs with the number reuse cases on the release 1.2 RTL, with and without the backlog rule; fails unless every one fails |
| `make eco1-synth` | synthesis of the patched RTL with release 1.2's settings, in build/eco1/synth |
| `make eco1` | functional ECO 1 on the hand-off database: copies the burst number register's cone from the patched netlist, sweeps the old cone, places the new cells on free or fill sites, routes the touched nets, times both modes at both corners, runs the timing ECO's scripts in build/eco1/timing, and writes its database, GDS, netlist, SPEF and report.txt |
| `make eco1-frozen` | regenerates signoff/bta_eco1.frozen.toml from the ECO's change record |
| `make views-eco1`, `make update-views-eco1` | the ECO database's views in build/eco1/views and their check, and the copy into eco/views |
| `make reset-x-eco1`, `make cell-shares-eco1`, `make clock-report-eco1`, `make scan-shift-eco1` | the own checks on the patched RTL and the ECO database |
| `make integration-tables-eco1 RUN=... RUN_COMMIT=...` | the generated tables of the ECO database into doc/generated; `make integration-tables` now writes release 1.2's into doc/generated/release-1.2 |
| `make signoff` | both configurations: the flow to GDS, the timing ECO, functional ECO 1, the views of both databases, `signoff run` with `--record` on bta.toml and bta_eco1.toml, and every own check on both databases; fails where any of them fails |

## Release 1.3: functional ECO 1

Release 1.3 hands off the database of functional ECO 1
(build/eco1/timing/bta_eco.odb, SHA-1 `3b3f2bbd1eb4092acce05277a70848741e5bc8b1`),
built by run signoff-8 in one `make signoff THREADS=8` from an empty build
folder at commit 1c5943b, and signed off there with
`SIGNOFF PASS bta_eco1: 31 passed` and by the release run at the same
commit: `signoff run signoff/bta_eco1.toml --release` gave `SIGNOFF PASS
bta_eco1: 32 passed; not applicable: antenna, levels` (runs/release-1.3).
The commits after 1c5943b change only README.md, runs/ and run names in
doc/ and doc/generated.

Figures of the ECO database come from run signoff-8 at commit 1c5943b: its
sign-off run and release run of signoff/bta_eco1.toml and its own checks
(runs/signoff-8, runs/release-1.3). The database is run eco1-1's bit for
bit, so runs/eco1 details the same figures. The limits are the block's
(signoff/bta_eco1.limits.toml).

The layout picture at the top is release 1.2's database. Release 1.3 adds
241 cells, 231 of them between x = 290 and 305 um beside the burst number
and slot registers of ingress, on sites that were fill, and moves none, so
the picture of its database would differ only there (runs/eco1, section
Cone and placement); no picture of it was drawn.

| target | limit | measured | state |
|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | met |
| last preamble beat to first payload beat | 32 cycles | 31 | met |
| line and branch coverage | 90% each | 99.7% lines (1,394 of 1,398), 99.0% branches (583 of 589) | met |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30) and 100% (20 of 20); both survivors change only which free number a burst takes (runs/eco1) | met |
| slot test disabled (fault eco1_slot_test) | bench fails | caught by the bench | met |
| standard cells | signoff ceiling 150,000 | 135,733 at synthesis, 143,051 logic cells placed and routed | within the ceiling |
| setup at SS, func, routed | 0 ps | +4.3 ps | met |
| hold, func and shift, every corner | 0 ps | +5.2 ps (func FF), +3.5 ps (shift FF), +16.3 ps (SS) | met; shift FF short of the ECO's own 5 ps target |
| port skew | 5% of the period | within the limit on all port registers (33.3 ps of 44.4 at SS) | met |
| netlist against RTL and synthesis | match | equiv and rtl pass (scan_en and test_mode at 0; 80 of 32,983 compare points on 20,000 random cycles) | met |
| frozen against release 1.2 | ports, pins, pin order, outline, placement, clock tree | unchanged; 241 cells added, 7 removed, 70 resized, 0 moved, 429 nets rerouted | met |
| routing, DRC, LVS, GDS | clean | 0 router violations, DRC pass (91 of 451 windows), LVS clean | met |
| gate-level simulation | the bench on both netlists | pass, 24 of 24 items | met |
| insertion delay | 350 ps | 340.5 ps in shift (routed, SS) | met |
| north and south port registers | 280 to 350 ps | north 288.1 to 312.4 ps, south 289.9 to 311.6 ps (func, SS) | met |
| skew among unscheduled flops | 80 ps | 64.8 ps | met |
| scheduled offsets | within 25 ps of plan, 60 ps of nominal | 14.4 ps from plan, 49.4 ps from nominal | met |
| hold buffers and delay cells | under 10% of cell area | 1.22% (3,018 cells, 220.0 of 18,068.0 um2) | met |
| SLVT share | at most 28% of cells | 25.52% (36,508 of 143,051) | met |
| static IR drop | 3% per rail | 2.44% VDD, 2.48% VSS (estimate, typical SRAM views) | met |
| power | none set | 105.9 mW in the workload (estimate, typical SRAM views) | reported |
| scan | 16 chains | 16 chains, 10,363 stages, shift simulation passes | met |
| hand-off views | models within 5 ps of the netlist | 3.21 ps largest difference | met |

What changed for the integrator:

* Function. A taken burst gets the next burst number, counting up from the
  last, that no occupied payload buffer slot carries (specification, section
  Slope table). Release 1.2's limit, in which eight or more preamble-only
  bursts after a burst with payload at the full input rate could break that
  burst's last payload block, no longer applies. Rate (32 cycles a block)
  and latency (31 cycles) are unchanged, and so are the register map,
  results and every other behaviour at the ports.
* Pins. None changed: the ports, pin shapes, pin order, outline and clock
  tree are release 1.2's, as sign-off's frozen check compares them.
* Timing. Setup at SS is +4.3 ps as in release 1.2. Hold at FF is +5.2 ps
  in func (+3.5 ps before) and +3.5 ps in shift (+0.7 ps before), since the
  ECO's timing steps now time the port budgets as sign-off does and aim hold
  at 5 ps. The clock tree, its insertion and the port registers' arrivals
  are unchanged within 0.2 ps.
* Views. The ECO database's LEF and timing models are kept in eco/views and
  built into build/eco1/views; views/ stays release 1.2's. The LEF is byte
  for byte release 1.2's. The timing models differ on the north inputs
  whose hold paths the ECO slowed: the setup arcs of `fft_sob` and some
  `fft_data` bits by up to 22.3 ps at SS and 9.4 ps at FF, their hold arcs
  by up to 18.8 ps and 8.8 ps; every other arc moved by at most 0.4 ps.
  doc/integration.rst gives both releases' tables where they differ.

How to build each release:

* Release 1.2: `make views` builds its views from build/eco/bta_eco.odb,
  the timing ECO's output; `signoff run signoff/bta.toml` signs it off. rtl/
  and tb/ are release 1.2's and locked, so make rebuilds that database.
* Release 1.3: `make eco1` builds the ECO database from release 1.2's
  hand-off database in build/eco1 (build/eco1/timing/bta_eco.odb with its
  GDS, netlist and SPEF), `make views-eco1` its views, and `signoff run
  signoff/bta_eco1.toml` signs it off. The patched RTL and bench are the
  copies that `make eco1-sources` writes into build/eco1/src.
* `make signoff` does both, and runs every own check on both databases.

## Release 1.2

Release 1.2 hands off the hand-off database of run signoff-7 and is signed
off. From a clean checkout of commit 5e48f5a with an empty build folder,
`make signoff THREADS=8` ran the whole flow, the ECO, the views, sign-off
and the own checks in one pass (241 min) and gave `SIGNOFF PASS bta: 30
passed; not applicable: frozen, antenna, levels, record`; then `make views`
and `signoff run signoff/bta.toml --release` at the same commit gave
`SIGNOFF PASS bta: 31 passed; not applicable: frozen, antenna, levels` (runs/release-1.2.rst). The commits after 5e48f5a change only
README.md and runs/.

The database is the one of release 1.1 (run signoff-6, runs/release-1.1.rst),
rebuilt bit for bit, so release 1.2 closes no further check. It meets the
condition that the whole sign-off runs from an empty build folder at the
release commit itself, which release 1.1 did not (its flow stages came from
08737be and its ECO from d57267c). Closed in release 1.1 against release
1.0: setup (-18.4 to +4.3 ps at SS), shift hold (-61.0 to +0.7 ps at FF),
port skew, the own clock report (insertion, port window, skew and schedule)
and the macro_clock fault, which can now run against a clean clock report.
Nothing is open in signoff/pending.

The views are built by `make views` into build/views from the hand-off
database, the ECO's output: the GDS, the LEF abstract, Liberty timing models
at SS and FF, the netlists with and without the physical cells, SPEF at SS
and FF, and the SDC of both modes. The LEF and both models committed in
views/ (`make update-views`) were written in run signoff-6; run signoff-7
rebuilt them byte for byte, and sign-off compares them with the ones just
built (rebuilt: 3 of 3). doc/integration.rst tells the chip team how to
place, clock, feed and test the block. Release 1.2's measured tables and view
list there come from run signoff-8 (doc/generated/release-1.2), and release
1.3's from the same run (doc/generated); they differ from the tables of
runs signoff-7 and eco1-1 only in run names and the GDS and SPEF checksums.

Release 1.1 (commit a1e3924, database of run signoff-6) was signed off
(runs/release-1.1). Release 1.0 (commit 83916fb, database of run signoff-4)
was not signed off (runs/release-1.0).

## Open items and known limits

* The SRAM timing views are typical only, so every path through a macro,
  the power and the IR drop are estimates (sign-off's notes).
* Equivalence and the RTL check compare with scan_en and test_mode at 0,
  and 73 of 32,983 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
* DRC ran on 91 of the die's 451 windows, as sign-off draws them.
* Release 1.2: hold at FF in shift mode has 0.7 ps of margin in sign-off's
  timing (a north port input, fft_data[78]). The timing ECO's own timing
  read that path 16.5 ps higher, because its port budgets counted from
  another reference register; its sessions now time them as sign-off does
  (runs/eco1, section Shift hold at FF on the north ports).
* Release 1.3 keeps 3.5 ps of hold at FF in shift mode on the north
  ports (sign-off's limit is 0 ps), short of the ECO's own 5 ps target. Four paths have no cell with a
  slower threshold twin and setup to spare; delay cells would need a route.
* The ECO's route stops once on DRT-1231 at a register that it did not touch
  (u_slope_fit/u_product/total_pair[97]), and a second router session
  routes clean, so the route takes about 64 min instead of 28.
* Synthesis of the patched RTL maps eight multipliers and the unwrap step
  differently from release 1.2, although their RTL did not change, because
  Yosys numbers its internal names across the design. Only the burst number
  register's cone is copied, and equivalence proves the rest, but the RTL
  check of the ECO database rests on random cycles for 80 compare points
  (73 for release 1.2).
* Two mutants in the new slot test survive (a stuck occupancy bit and a
  stuck held-number bit). Each only changes which free number a burst
  takes, which no port shows, so no bench case can catch them.
* The bench's twelve runs take about 36.7 s with the two new cases, close
  to the 40 s budget.
* The tree step split the gated net ``u_slope_fit/u_commit/clk_work`` three
  times without lowering its slew, whose worst load is one far wire
  (runs/cts-5); the three clones cost nothing logically.
* Placement leans on its setup repair (-77.3 ps before it, -5.9 ps after),
  and the routed database needs the ECO (-13.7 ps before it). The last path
  that the threshold swaps could not close was a CORDIC pair stage of lane
  4, closed by useful skew on its capturing clock (runs/signoff-6).
