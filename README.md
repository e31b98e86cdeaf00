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

![Release 1.4's database (run spare-1), standard cells coloured by unit, macros outlined, spare groups boxed with their numbers, wires left out](doc/images/layout.png)

The picture is release 1.4's database from run spare-1 (`make
layout-picture-spare`, scripts/layout_picture.tcl and
scripts/layout_picture.py). Each standard cell takes the colour of its
unit, as the legend shows: each lane in its own light tone with its CORDIC
darker, the fit stages, the centre and port units, and the port buffers.
The clock tree and the repair and hold buffers lie in light grey under the
units, and wires, tap and fill cells are left out. The white outlines are
the macros: the eight cos/sin tables against the south edge, the two
payload buffers beside the tables of lanes 2 and 5, and the five training
macros in a row in the north half. The numbered boxes are the 36 spare
groups: 33 on a grid of three bands, and 34 to 36 beside ingress, the
register port and the MAC port (doc/floorplan.rst, doc/integration.rst).

**Status: release 1.4 is the current release, signed off and released.**
Release 1.4 is release 1.3's database with 36 groups of spare cells on
sites that were fill, for fixes in metal alone, and with four delay cells
that bring shift hold at FF to 5 ps. Run signoff-10 built all three
configurations in one `make signoff THREADS=8` from an empty build folder
at commit 1eec8e2 in 316 min, within the 5.5 h that the design review
allows (runs/signoff-10.rst): `SIGNOFF PASS bta: 30 passed`, `SIGNOFF PASS
bta_eco1: 31 passed` and `SIGNOFF PASS bta_spare: 31 passed`, every own
check passing on the three databases, and releases 1.2 and 1.3 rebuilt bit
for bit. The release run at the same commit gave `SIGNOFF PASS bta_spare:
32 passed; not applicable: antenna, levels` (runs/release-1.4.rst).
The RTL of release 1.2 is frozen from commit 831fc20 and locked, release
1.3's RTL change is the patch in eco/, and release 1.4 changes no RTL.
signoff/pending is empty.

## Targets and results

The table is release 1.4's database (SHA-1
`65c7c08a4d8bbb2d77217e768d4b19f2b5a558d7`). Figures come from run
signoff-10 at commit 1eec8e2 (runs/signoff-10.rst): `signoff run
signoff/bta_spare.toml --record` and the own checks on the database that it
built, which is run spare-1's bit for bit (runs/spare-1.rst). The RTL and
bench are release 1.3's, so the bench, coverage and mutant figures are
those of release 1.3's patched RTL. SS is 0.63 V and 100 C. The limits are
the block's (signoff/bta_spare.limits.toml).

| target | limit | measured | state |
|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | met |
| last preamble beat to first payload beat | 32 cycles | 31 | met |
| line and branch coverage | 90% each | 99.7% lines (1,394 of 1,398), 99.0% branches (583 of 589) | met |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30) and 100% (20 of 20); both survivors change only which free number a burst takes (runs/eco1.rst) | met |
| standard cells | signoff ceiling 150,000 | 135,733 at synthesis, 144,243 logic cells placed and routed, 1,188 of them spares | within the ceiling |
| setup at SS, func, routed | 0 ps | +4.3 ps | met |
| hold, func and shift, every corner | 0 ps; 5 ps at FF as the ECOs' own target | +5.0 ps at FF in func and in shift (release 1.3: +5.2 and +3.5 ps), +16.5 ps at SS | met |
| port skew | 5% of the period | within the limit on all port registers (33.4 ps of 44.4 at SS) | met |
| netlist against RTL and synthesis | match | equiv and rtl pass (scan_en and test_mode at 0; 80 of 10,963 register next states of the RTL check on 64 random runs of 20,000 cycles) | met |
| frozen against release 1.3 | ports, pins, pin order, outline, placement, clock tree, logic | unchanged; 1,192 cells added, 0 removed, 0 resized, 0 moved, 460 nets rerouted | met |
| routing, DRC, LVS, GDS | clean | 0 router violations, DRC pass (91 of 451 windows), LVS clean | met |
| gate-level simulation | the bench on both netlists | pass, 24 of 24 items | met |
| spare groups | every register within 40 um of a group | 36 groups, farthest register 34.5 um; 1,044 free logic cells and 144 ties, 127.0 um2 (0.70% of the standard-cell area) | met |
| spare pin access | an access point on every spare pin | 3,816 of 3,816 pins, none under an obstruction | met |
| insertion delay | 350 ps | 340.6 ps in shift (routed, SS); the 72 tied spare flops are no sinks | met |
| north and south port registers | 280 to 350 ps | north 288.3 to 312.6 ps, south 290.1 to 311.8 ps (func, SS) | met |
| skew among unscheduled flops | 80 ps | 65.0 ps | met |
| scheduled offsets | within 25 ps of plan, 60 ps of nominal | 14.3 ps from plan, 49.3 ps from nominal | met |
| hold buffers and delay cells | under 10% of cell area | 1.21% (3,022 cells, 220.3 of 18,195.4 um2) | met |
| SLVT share | at most 28% of cells | 25.31% (36,508 of 144,243) | met |
| static IR drop | 3% per rail | 2.44% VDD, 2.48% VSS (estimate, typical SRAM views) | met |
| power | none set | 105.9 mW in the workload (estimate, typical SRAM views); the spares leak 1.3 uW of the block's 431 uW at TT | reported |
| scan | 16 chains | 16 chains, 10,363 stages, shift simulation passes; 72 spare flops off the chains | met |
| hand-off views | models within 5 ps of the netlist | 3.21 ps largest difference | met |

What release 1.4 changes for the integrator:

* Pins and function. None changed: ports, pin shapes, pin order, outline,
  clock tree and logic are release 1.3's, as the frozen check compares
  them, and the LEF in spare/views is byte for byte release 1.3's.
* Timing views. spare/views holds the models of the spare database. The
  setup and hold arcs of `fft_data[113]` and `scan_in[3]` to `scan_in[5]`
  moved by up to 28.9 ps at SS and 12.9 ps at FF, since each now passes a
  delay cell. Every other arc moved by at most 2.9 ps (`ifft_data[50]` at
  SS, from rerouted neighbours).
* Spares. The integration notes (section Spare cells) give the spare map:
  each group's centre, cells by type and free count, and for each nearby
  clock domain the leaf net that a spare flop must take. They also say how
  a metal-only fix uses the spares and which checks run again.

How to build each release:

* Release 1.2: `make views` builds its views from build/eco/bta_eco.odb,
  the timing ECO's output, and `signoff run signoff/bta.toml` signs it off.
* Release 1.3: `make eco1` builds build/eco1/timing/bta_eco.odb from
  release 1.2's database, `make views-eco1` its views, and `signoff run
  signoff/bta_eco1.toml` signs it off.
* Release 1.4: `make spare` builds build/spare/timing/bta_spare.odb from
  release 1.3's database, `make views-spare` its views, `make
  own-checks-spare` its own checks, and `signoff run
  signoff/bta_spare.toml` signs it off.
* `make signoff` builds all three from an empty build folder, signs each
  off with `--record` as soon as its database and views exist, and runs
  every own check on the three databases (316 min at 8 threads in run
  signoff-10).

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
the lock check of signoff/bta_spare.toml (release 1.4 signs off the same
RTL), the flow through placement, `signoff run --early` on the placed database,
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
| spare/ | the views of release 1.4's database (spare/views) |
| signoff/ | sign-off configurations (bta.toml for release 1.2, bta_eco1.toml for release 1.3, bta_spare.toml for release 1.4), locked limits, ECO 1's generated frozen table and the pending list |
| views/ | the LEF abstract and timing models that `make views` wrote from the hand-off database of run signoff-6 |
| doc/ | specification, interface, floorplan, clocks and resets, integration notes, skew schedule, own checks, verification, design review; doc/generated holds the tables that scripts/integration_tables.py and scripts/spare_map.py write |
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
| `make integration-tables-eco1 RUN=... RUN_COMMIT=...` | the generated tables of the ECO database (release 1.3) into doc/generated/release-1.3; `make integration-tables` writes release 1.2's into doc/generated/release-1.2 |
| `make spare` | the spare step on release 1.3's database in build/spare: places the 36 spare groups and their tie cells on fill sites with every other cell in place, puts a delay cell ahead of each hold endpoint under 5 ps, routes the new nets in one router session, times both modes at both corners, runs the timing ECO's steps only where a check misses, checks an access point on every spare pin, and writes its database, GDS, netlist, SPEF and report.txt |
| `make spare-access ODB=... OUT=...` | the spare pin access check on any database with spares |
| `make views-spare`, `make update-views-spare` | the spare database's views in build/spare/views and their check, and the copy into spare/views |
| `make own-checks-spare` | reset, cell shares, clock report, scan shift and the floorplan and scan check on the spare database |
| `make spare-map RUN=... RUN_COMMIT=...` | the spare map and totals into doc/generated |
| `make integration-tables-spare RUN=... RUN_COMMIT=...` | the generated tables of the spare database (release 1.4) into doc/generated |
| `make spare-leakage` | the spares' leakage at TT against the block's |
| `make layout-picture-spare` | the layout picture of the spare database, with the groups marked, in doc/images |
| `make signoff` | all three configurations: the flow to GDS, the timing ECO, functional ECO 1, the spare step, the views of the three databases, `signoff run` with `--record` on bta.toml, bta_eco1.toml and bta_spare.toml, and every own check on the three databases; fails where any of them fails |

## Earlier releases

* Release 1.3 (commit 1c5943b) hands off functional ECO 1's database
  (build/eco1/timing/bta_eco.odb, SHA-1 `3b3f2bbd1eb4092acce05277a70848741e5bc8b1`),
  release 1.2's database with the burst number rule of the specification's
  section Slope table. Run signoff-8 built it in one `make signoff` from an
  empty build folder and signed it off (`SIGNOFF PASS bta_eco1: 31
  passed`), and its release run gave `SIGNOFF PASS bta_eco1: 32 passed`;
  run signoff-10 rebuilt it bit for bit
  (runs/signoff-8.rst, runs/release-1.3.rst, runs/eco1.rst). Its views are
  in eco/views, and doc/generated/release-1.3 holds its integration tables.
* Release 1.2 (commit 5e48f5a) hands off the timing ECO's database
  (build/eco/bta_eco.odb, SHA-1 `c69ecd68a3f68d87a91ffcf3cf4d57c5dfd5cafc`),
  built and signed off by run signoff-7 from an empty build folder, and
  rebuilt bit for bit by runs signoff-8 and signoff-10 (runs/signoff-7.rst,
  runs/release-1.2.rst). Its views are in views/, and
  doc/generated/release-1.2 holds its integration tables.
* Release 1.1 (commit a1e3924, run signoff-6) was signed off
  (runs/release-1.1.rst). Release 1.0 (commit 83916fb, run signoff-4) was
  not (runs/release-1.0.rst).

## Open items and known limits

* The SRAM timing views are typical only, so every path through a macro,
  the power and the IR drop are estimates (sign-off's notes).
* Equivalence and the RTL check compare with scan_en and test_mode at 0,
  and 80 compare points of the RTL check on release 1.3's patched RTL (73 on
  release 1.2's) rest on 20,000 random cycles, not on a proof. Synthesis of
  the patched RTL maps eight multipliers and the unwrap step differently
  from release 1.2, because Yosys numbers its internal names across the
  design.
* DRC ran on 91 of the die's 451 windows, as sign-off draws them.
* Release 1.2 keeps 0.7 ps of hold at FF in shift mode (a north port input,
  fft_data[78]), and release 1.3 keeps 3.5 ps. Release 1.4 brings that
  class to 5.0 ps with four delay cells.
* The router's pin access judges one representative of each unique
  instance and ignores routing obstructions, so the spare access check adds
  its own test for obstructions over spare pins. Wires of other nets over a
  spare pin are not judged.
* ECO 1's route still stops once on DRT-1231 and routes clean in a second
  session, because release 1.3's rule must rebuild its database bit for
  bit; the spare step's route removes the cause (runs/spare-1.rst, section
  Route in one session).
* Two mutants in ECO 1's slot test survive (a stuck occupancy bit and a
  stuck held-number bit). Each only changes which free number a burst
  takes, which no port shows, so no bench case can catch them.
* The bench's twelve runs take about 36.7 s, close to the 40 s budget.
* The tree step split the gated net ``u_slope_fit/u_commit/clk_work`` three
  times without lowering its slew, whose worst load is one far wire
  (runs/cts-5); the three clones cost nothing logically.
* Placement leans on its setup repair (-77.3 ps before it, -5.9 ps after),
  and the routed database needs the ECO (-13.7 ps before it). The last path
  that the threshold swaps could not close was a CORDIC pair stage of lane
  4, closed by useful skew on its capturing clock (runs/signoff-6).
