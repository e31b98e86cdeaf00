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

![Final layout of run signoff-4, standard cells coloured by unit, macros outlined, wires left out](doc/images/layout.png)

The picture is the final database of run signoff-4 (`make layout-picture`,
scripts/layout_picture.tcl and scripts/layout_picture.py); run signoff-5
keeps its placement, since synthesis and placement repeated exactly. Each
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

**Status: not signed off; release 1.0 (run signoff-4) is the last release.**
The RTL is frozen from commit 831fc20, and every later RTL change names the
report line or review finding that asked for it (runs/README.rst). Run
signoff-5 (runs/signoff-5) repaired the clock tree (runs/cts-4) and added the
timing ECO by threshold voltage (runs/eco-3) to `make signoff`. On its ECO
database sign-off's slack and clocks checks pass (setup +3.1 ps at SS, hold
+3.4 ps at FF in both modes), but equiv and rtl fail on one SRAM clock pin:
the tree step hung the clock tap of a training macro on a gated clock. The
tree step and the ECO are fixed for the next run (see Open items), and the
own clock report still misses insertion by 0.7 ps and the port window by
3.1 ps. signoff/pending gives each figure.

## Targets and results

Figures come from run signoff-5 (flow at commit 0b87c94, ECO at 70028cd,
sign-off stopped after 22 checks) where that run measured them, and from run
signoff-4 (flow at 3249dc3, sign-off at 51e2a7c) otherwise; the run column
names it. SS is 0.63 V and 100 C.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | signoff-5 bench (`workload`), signoff goals of signoff-4 | met |
| last preamble beat to first payload beat | 32 cycles | 31 | signoff-5 bench | met |
| line and branch coverage | 90% each | 99.7% lines, 99.0% branches | signoff-4 coverage; signoff-5 coverage passed | met |
| mutants caught | 85% of all, 70% of control | 100% (30 of 30) and 100% (20 of 20) | signoff-4 mutants | met |
| standard cells | about 50,000 (estimate); signoff ceiling 150,000 | 135,751 at synthesis, 143,081 placed and routed | signoff-5 size | over the estimate, within the ceiling; see runs/coef_width.rst and runs/cells-by-unit.rst |
| setup at SS, placed, func | no worse than -44 ps at placement | -5.9 ps after the setup repair at placement (-77.3 ps before it) | signoff-5 | met |
| setup at SS, func, routed | 0 ps | +3.1 ps after the ECO (-19.0 ps before it, 49 endpoints) | signoff-5 slack | met |
| hold, func and shift, every corner | 0 ps | +3.4 ps (func FF), +3.4 ps (shift FF), +7.7 ps (shift SS) | signoff-5 slack | met |
| port skew | 5% of the period | within the limit on all 288 clk_dsp port registers | signoff-5 clocks | met |
| netlist against RTL and synthesis | match | 1 of 821 macro inputs differs: u_training_store g_macro[2] clock, on a gated clock | signoff-5 equiv, rtl | open |
| routing, DRC, LVS, GDS | clean | LVS clean (signoff-5); 0 router and 0 DRC violations (signoff-4; signoff-5's flow route ended with 0) | signoff-5 lvs, signoff-4 drc and routing | met in signoff-4, drc not run in signoff-5 |
| gate-level simulation | the bench on both netlists | pass, 24 of 24 items | signoff-4 gatesim | met in signoff-4 |
| insertion delay | 350 ps | 350.7 ps in shift (routed, SS) | signoff-5 own clock report | open, 0.7 ps over |
| north and south port registers | 280 to 350 ps | north 280.6 to 317.6 ps, south 276.9 to 300.6 ps (func, SS) | signoff-5 own clock report | open, 3.1 ps under |
| skew among unscheduled flops | 80 ps | 75.5 ps | signoff-5 own clock report | met |
| scheduled offsets (macro clock pins -35 ps) | within 25 ps of plan, 60 ps of nominal | worst 24.5 ps from plan, 59.5 ps from nominal | signoff-5 own clock report | met |
| hold buffers and delay cells | under 10% of cell area | 1.33% (3,307 cells, 241.1 of 18,066.1 um2) | signoff-5 own cell shares, final database before the ECO | met |
| SLVT share | at most 28% of cells | 25.47% after the ECO (25.00% after the Vt recovery of the final report) | signoff-5 ECO | met |
| slew, capacitance, port buffers | 320 ps slew, a buffer at every port | pass | signoff-5 electrical | met |
| static IR drop | 3% per rail | 2.48% (17.4 mV) (estimate: stated macro power, typical SRAM views) | signoff-4 ir | met in signoff-4 |
| power | none set | 106.0 mW in the workload (estimate, typical SRAM views) | signoff-4 power | reported |
| outline | die 41,750 to 41,760 um2 (frozen) | 402.740 x 103.685 um, 41,758 um2; 54.3% at the floorplan | signoff-4 goals; the same outline in signoff-5 | met |
| scan | 16 chains, one domain each | 16 chains, 10,363 stages, shift simulation passes | signoff-5 own scan shift, final netlist before the ECO | met |
| hand-off views | models within 5 ps of the netlist | 3.21 ps largest difference (views of signoff-5's first ECO database) | signoff-5 own views check | met |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | signoff-5 | met |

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
| views/ | the LEF abstract and timing models that `make views` wrote from the hand-off database of run signoff-4 |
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
| `make eco` | timing ECO on the final database: times both modes at both corners, moves any macro clock tap that hangs behind a clock gate (and routes its nets), swaps cells on paths that miss setup for faster threshold twins and on hold misses for slower ones (same layout), and writes build/eco (database, GDS, netlist, SPEF, report.txt and changes.tsv); its output is the hand-off database |
| `make reset-x` | four-state reset simulation in Icarus |
| `make cell-shares`, `make clock-report`, `make scan-shift` | own checks on the hand-off database: hold and SLVT shares, clock tree and skew schedule, scan shift through every chain |
| `make views` | hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) and their check against the netlist |
| `make update-views` | copies the LEF and both models into views/ |
| `make layout-picture` | the layout picture by unit in doc/images |
| `make cells-by-unit` | cells, registers and area by unit on the synthesized netlist and the final database, as an rst table in build/checks |
| `make port-report` | pins, supply straps, port budgets and slack on the final database (scripts/port_report.tcl) |
| `make integration-tables RUN=... RUN_COMMIT=...` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a finished run |
| `make signoff` | the flow to GDS, the ECO, the views, `signoff run` with `--record`, and every own check; fails where any of them fails |

## Release 1.0

Release 1.0 is commit 83916fb with the database of run signoff-4, and it is
not signed off: its release run gave `SIGNOFF FAIL bta (not signed off): 28
passed; failed: slack, clocks, faults` (runs/release-1.0). It stays the last
release: run signoff-5 closed slack and clocks but its database fails equiv
on one SRAM clock pin, so no new release was made from it.

The views are built by `make views` into build/views from the hand-off
database, the ECO's output: the GDS, the LEF abstract, Liberty timing models
at SS and FF, the netlists with and without the physical cells, SPEF at SS
and FF, and the SDC of both modes. The LEF and both models committed in
views/ (`make update-views`) are those of release 1.0 (run signoff-4), and
sign-off compares them with the ones just built. doc/integration.rst tells
the chip team how to place, clock, feed and test the block; its measured
tables are those of run signoff-4.

## Open items

* Equivalence: in run signoff-5 the tree step hung the clock tap of
  ``u_training_store/g_macro[2]`` on the beat sums' gated clock, and equiv
  and rtl fail on that SRAM's clock pin. The tree step now never offers a
  net below a clock gate to a tap (commit 4531470), and the ECO moves any tap
  that it finds behind a clock gate to the gate's clock input
  (flow/scripts/eco_clock_taps.tcl). The ECO's route of that move ended its
  first iteration with 103 metal spacing faults on M1 and M2, twice, and was
  stopped (runs/signoff-5, last section); a whole run from the tree stage
  with the fixed tree step has not been made.
* Own clock report: insertion 350.7 ps in shift at SS on the result FIFO
  memory (0.7 ps over 350 ps), and the south port registers of lane 0 at
  276.9 ps (3.1 ps under the 280 ps window). The macro_clock fault of that
  report cannot be judged while the clean design fails it.
* The models in views/ and the integration tables are those of run
  signoff-4; run signoff-5's corrected database got no views.
* The drc, gatesim, power, ir, mutants, faults and record checks did not run
  on run signoff-5's databases; their figures above are signoff-4's.
