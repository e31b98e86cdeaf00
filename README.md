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

**Status: signed off. One `make signoff` from an empty build folder in a
clean checkout of commit 5e48f5a (run signoff-7) gave `SIGNOFF PASS bta: 30
passed; not applicable: frozen, antenna, levels, record`, every own check
passes on its hand-off database, and the release run at that commit gave
`SIGNOFF PASS`.** Run signoff-7 rebuilt the hand-off database of run
signoff-6 bit for bit (runs/signoff-7). The RTL is frozen from commit
831fc20, and every later RTL change names the report line or review finding
that asked for it (runs/README.rst). Run signoff-6 (runs/signoff-6) split the
clock tree's overloaded branch nets, aimed the port registers and the macro
clock taps at their routed arrival (runs/cts-5), and added clock steps to
the timing ECO: macro clock taps to their plan and useful skew, both by
threshold voltage (runs/signoff-6). signoff/pending is empty. Release 1.2
(below) hands off its database.

## Targets and results

Figures come from run signoff-7: one `make signoff` from an empty build
folder in a clean checkout of commit 5e48f5a (runs/signoff-7), except where
the run column names another run. Run signoff-6 (flow stages at 08737be, the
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
lock,design,bench,coverage,mutants`, the flow through placement, `signoff run
--early` on the placed database, and scripts/check_floorplan.tcl. CI calls it
from .ci/run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; design.json lists them in order |
| tb/ | the self-checking testbench and the macro models |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated test cases (with their generator) and small test inputs |
| tests/faults/ | deliberate faults that the own checks must catch, named in signoff/bta.toml |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings by stage and the flow's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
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
| `make signoff` | the flow to GDS, the ECO, the views, `signoff run` with `--record`, and every own check; fails where any of them fails |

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
place, clock, feed and test the block; its measured tables are those of run
signoff-6, and its view list gives the checksums of signoff-6's views (those
of signoff-7 match except the time stamps in the GDS and the SPEF date
lines, runs/signoff-7).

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
* Hold at FF in shift mode has 0.7 ps of margin in sign-off's timing (a
  north port input, fft_data[78]); the ECO's own timing read 5.9 ps there.
* The tree step split the gated net ``u_slope_fit/u_commit/clk_work`` three
  times without lowering its slew, whose worst load is one far wire
  (runs/cts-5); the three clones cost nothing logically.
* Placement leans on its setup repair (-77.3 ps before it, -5.9 ps after),
  and the routed database needs the ECO (-13.7 ps before it). The last path
  that the threshold swaps could not close was a CORDIC pair stage of lane
  4, closed by useful skew on its capturing clock (runs/signoff-6).
