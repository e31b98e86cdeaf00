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

![The database of run signoff-12, standard cells coloured by unit, macros outlined, spare groups boxed with their numbers, wires left out](doc/images/layout.png)

The picture is the hand-off database of run signoff-12 (`make
layout-picture-spare`, scripts/layout_picture.tcl and
scripts/layout_picture.py). Each standard cell takes the colour of its
unit, as the legend shows: each lane in its own light tone with its CORDIC
darker, the fit stages, the centre and port units, and the port buffers.
The clock tree and the repair and hold buffers lie in light grey under the
units, and wires, tap and fill cells are left out. The white outlines are
the macros: the eight cos/sin tables against the south edge, the two
payload buffers beside the tables of lanes 2 and 5, and the five training
macros in a row in the north half. The numbered boxes are the 36 spare
groups (doc/floorplan.rst, doc/integration.rst).

**Status: signed off, not yet released.** The current RTL repairs five defects at the
ports of release 1.4: results are kept in burst order behind a complete
burst's quality, queued results no longer hold STATUS.stopped low, a table,
training or commit access offered while the bridge is in reset waits and is
launched after it, error events cross as Gray counts so that none is lost,
and every clk_dsp to clk_cfg crossing is bounded at one clk_dsp period, with
commit busy falling one cycle after the commit result. Functional ECO 1 is
part of rtl/ and tb/. The block was laid out anew in run signoff-11 (`make
signoff THREADS=8` from an empty build folder, runs/signoff-11.rst), which
missed slew on up to 30 scan enable pins of the commit unit's divider
(0.350 ns at SS) and the spare step's rerouted-net bound. The timing ECO now
buffers the loads of a net that misses slew (flow/scripts/eco_slew.tcl), and
run signoff-12 (`make signoff THREADS=8` on signoff-11's folder from the
timing ECO onward, runs/signoff-12.rst) gave `SIGNOFF PASS bta_spare: 31
passed` at commit 86214dd, with every own check passing and signoff/pending
empty. A release record run from an empty build folder at one commit has not
been made; release 1.4 (commit 6cd8f04) stays the last release.

## Targets and results

Figures come from run signoff-12 (`signoff run signoff/bta_spare.toml
--record` at commit 86214dd on the database built at e6ff130, SHA-1
`661b55686fc99b7e12c219cf84b7a226043d10d0`) and the own checks on that
database. SS is 0.63 V and 100 C. The limits are the block's
(signoff/bta_spare.limits.toml).

| target | limit | measured | state |
|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | met |
| last preamble beat to first payload beat | 32 cycles | 31 | met |
| results in burst order | every result with its own values | four results held in order behind a complete burst's quality (77 cycles after the last preamble beat, run quality-latency-1); bench run result_order | met |
| line and branch coverage | 90% each | 99.7% lines (1,417 of 1,421), 99.0% branches (588 of 594) | met |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30) and 95.0% (19 of 20) | met |
| standard cells | signoff ceiling 150,000 | 136,878 at synthesis, 144,816 placed and routed, 1,188 of them spares | within the ceiling |
| setup at SS, func, routed | 0 ps | +0.7 ps | met |
| hold, func and shift, every corner | 0 ps; 5 ps at FF as the ECOs' own target | +5.6 ps at FF, +15.3 ps at SS | met |
| clk_dsp to clk_cfg crossings | one clk_dsp period (888.889 ps) | met in sign-off (crossings 11 of 11, slack passes) | met |
| slew | 0.32 ns | no pin over its limit at any corner; 4 buffers before 62 of the 83 loads of the scan enable net that missed in run signoff-11 | met |
| spare step size | 1,192 cells added, 540 nets rerouted | 1,189 and 486 | met |
| port skew | 5% of the period | 37.2 ps of 44.4 at SS | met |
| netlist against RTL and synthesis | match | equiv and rtl pass (scan_en and test_mode at 0; 72 of 33,277 compare points of the RTL check on random runs) | met |
| frozen against the timing ECO's database | ports, pins, outline, placement, clock tree, logic | unchanged; 1,189 cells added | met |
| routing, DRC, LVS, GDS | clean | 0 router violations, DRC pass (91 of 451 windows), LVS clean | met |
| gate-level simulation | the bench on both netlists | pass | met |
| spare groups | every register within 40 um of a group | 36 groups, farthest register 34.4 um | met |
| insertion delay | 350 ps | 336.9 ps in shift (SS) | met |
| north and south port registers | 280 to 350 ps | north 297.3 to 313.5 ps, south 293.6 to 304.0 ps (func, SS) | met |
| skew among unscheduled flops | 80 ps | 66.2 ps | met |
| scheduled offsets | within 25 ps of plan, 60 ps of nominal | 14.3 ps from plan, 49.3 ps from nominal | met |
| hold buffers and delay cells | under 10% of cell area | 1.16% (2,911 cells, 212.2 of 18,285.8 um2) | met |
| SLVT share | at most 28% of cells | 25.22% (36,529 of 144,816) | met |
| static IR drop | 3% per rail | 2.44% VDD, 2.48% VSS (estimate, typical SRAM views) | met |
| power | none set | 106.0 mW in the workload (estimate, typical SRAM views) | reported |
| scan | 16 chains | 16 chains, 10,437 stages, shift simulation passes; 72 spare flops off the chains | met |
| hand-off views | models within 5 ps of the netlist | 2.78 ps largest difference | met |

What changes for the integrator against release 1.4:

* Function. The register port behaves as the interface describes for
  accesses across the end of `rst_dsp_n`, DROP_COUNT counts every dropped
  result, and STATUS.stopped stays 1 while bursts arrive with the datapath
  disabled. Ports, pin shapes, pin order and outline are unchanged (the LEF
  in spare/views is byte for byte release 1.4's).
* Timing views. spare/views holds the models of the new database.
* Integration tables. doc/generated holds the spare map and the
  integration and skew schedule tables of the new database (run
  signoff-12), and doc/generated/release-1.4 those of release 1.4 where
  they differ. The pins are unchanged. Clock arrivals and port
  figures differ, and so do the scan chains: 10,437 flops, the longest
  chain 716 (712 before), and several chains now give scan_out as shifted
  in where they gave it inverted and the other way round, so test patterns
  must be generated again from the new netlist.

How to build:

* `make spare` builds build/spare/timing/bta_spare.odb through the flow,
  the timing ECO and the spare step, `make views-spare` its views, `make
  own-checks-spare` its own checks, and `signoff run signoff/bta_spare.toml`
  signs it off. `make signoff` does all of it from an empty build folder
  (3 h 27 min to the views at 8 threads in run signoff-11, then about
  30 min of sign-off).
* Releases 1.2, 1.3 and 1.4 build at commit 6cd8f04 with `make signoff`
  there. Their scripts and patches (flow/eco1.mk, eco/, scripts/eco1_frozen.py,
  signoff/bta_eco1.toml) stay in the tree, outside the build and CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `make signoff` signs the design off. It also needs
Verilator, Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Icarus Verilog and Python 3.

## Test command

    make test

This runs the model check, `signoff run signoff/bta.toml --only
lock,design,bench,coverage,mutants` on the RTL, the lock check of
signoff/bta_spare.toml, the flow through placement, `signoff run --early`
on the placed database, and scripts/check_floorplan.tcl. CI calls it from
.ci/run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; design.json lists them in order |
| tb/ | the self-checking testbench and the macro models |
| eco/ | functional ECO 1 of release 1.3, now part of rtl/ and tb/: its patches, design description and views, used only at commit 6cd8f04 |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated test cases (with their generator) and small test inputs |
| tests/faults/ | deliberate faults that the own checks must catch, named in signoff/bta.toml |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings by stage and the flow's Tcl hooks |
| scripts/ | the project's own checks |
| spare/ | the hand-off views (spare/views) |
| signoff/ | sign-off configurations (bta_spare.toml for the hand-off database, bta.toml for the RTL groups and the early check, bta_eco1.toml for release 1.3 at commit 6cd8f04), locked limits and the pending list |
| doc/ | specification, interface, floorplan, clocks and resets, integration notes, skew schedule, own checks, verification, design review; doc/generated holds the tables that scripts/integration_tables.py and scripts/spare_map.py write |
| runs/ | the table of runs and a record of each run that decided something |

## Make targets

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make check-model` | checks the model's signal processing |
| `make lint` | Verilator lint of the RTL |
| `make bench` | builds and runs the testbench |
| `make quality-latency` | the bench with a monitor bound into bta: cycles from each complete burst's last preamble beat to its quality |
| `make bench-widths` | the extremes case at COEF_WIDTH 10 and 12 |
| `make synth`, `make floorplan`, `make place` | flow stages; each redoes itself when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan settings check |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with fill, and the final database, netlist, SPEF and GDS |
| `make eco` | timing ECO on the final database: times both modes at both corners, moves any macro clock tap that hangs behind a clock gate (and routes its nets), gives a macro clock tap far from its plan the threshold twin nearest the plan, swaps cells on paths that miss setup for faster threshold twins and on hold misses for slower ones (same layout), slows the capturing clock buffer of a path that still fails by one threshold step (useful skew), puts buffers in front of the far loads of any net whose routed slew passes 320 ps and routes them, and writes build/eco (database, GDS, netlist, SPEF, report.txt and changes.tsv); the spare step starts from its output |
| `make reset-x` | four-state reset simulation in Icarus |
| `make cell-shares`, `make clock-report`, `make scan-shift` | own checks on the timing ECO's database: hold and SLVT shares, clock tree and skew schedule, scan shift through every chain |
| `make views` | views of the timing ECO's database in build/views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) and their check against the netlist |
| `make layout-picture` | the layout picture by unit in doc/images |
| `make cells-by-unit` | cells, registers and area by unit on the synthesized netlist and the final database, as an rst table in build/checks |
| `make spare` | the spare step on the timing ECO's database in build/spare: places the 36 spare groups and their tie cells on fill sites with every other cell in place, puts a delay cell ahead of each hold endpoint under 5 ps, routes the new nets in one router session, times both modes at both corners, runs the timing ECO's steps only where a check misses, checks an access point on every spare pin, and writes its database, GDS, netlist, SPEF and report.txt |
| `make spare-access ODB=... OUT=...` | the spare pin access check on any database with spares |
| `make views-spare`, `make update-views-spare` | the spare database's views in build/spare/views and their check, and the copy into spare/views |
| `make own-checks-spare` | reset, cell shares, clock report, scan shift and the floorplan and scan check on the spare database |
| `make spare-map RUN=... RUN_COMMIT=...` | the spare map and totals into doc/generated |
| `make integration-tables-spare RUN=... RUN_COMMIT=...` | the generated tables of the spare database into doc/generated |
| `make spare-leakage` | the spares' leakage at TT against the block's |
| `make layout-picture-spare` | the layout picture of the spare database, with the groups marked, in doc/images |
| `make signoff` | the flow to the spare database, its views, `signoff run signoff/bta_spare.toml --record` and every own check on it; fails where any of them fails |

## Earlier releases

* Release 1.4 (commit 6cd8f04) hands off release 1.3's database with 36
  spare groups (SHA-1 `65c7c08a4d8bbb2d77217e768d4b19f2b5a558d7`), signed
  off by run signoff-10 and its release run (runs/signoff-10.rst,
  runs/release-1.4.rst).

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

* The signed-off database was built in two make runs on one folder (flow
  stages at 2fb2a6f, timing ECO onward at e6ff130). Run signoff-13, one
  make from an empty build folder at 23e9633, rebuilt every stage up to the
  timing ECO's routed database bit for bit, and was stopped in the spare
  step; a whole record run from an empty build folder is still to be made.
* The SRAM timing views are typical only, so every path through a macro,
  the power and the IR drop are estimates (sign-off's notes).
* Equivalence and the RTL check compare with scan_en and test_mode at 0,
  and 72 compare points of the RTL check rest on 20,000 random cycles, not
  on a proof.
* DRC ran on 91 of the die's 451 windows, as sign-off draws them.
* The router's pin access judges one representative of each unique
  instance and ignores routing obstructions, so the spare access check adds
  its own test for obstructions over spare pins.
* Three mutants survive. Two change only which free burst number a burst
  takes, which no port shows. The third lets an event count step in the
  first 40 clk_dsp cycles of a bridge reset, which every reset that the
  specification allows clears again, so no legal input shows it.
* A complete burst's quality is known 77 cycles after its last preamble
  beat (run quality-latency-1, measured on the bench, not proved), above the
  32 that would let it be pushed before the next burst can be aborted; the
  result queue holds four results in order behind it instead.
* The bench's twelve runs take about 35.3 s, close to the 40 s budget.
