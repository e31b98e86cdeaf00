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

![Final layout of run signoff-3, standard cells coloured by unit, macros outlined, wires left out](doc/images/layout.png)

The picture is the final database of run signoff-3 (`make layout-picture`,
scripts/layout_picture.tcl and scripts/layout_picture.py). Each standard cell
takes the colour of its unit, as the legend shows: each lane in its own light
tone with its CORDIC darker, the fit stages, the centre and port units, and
the port buffers. The clock tree and the repair and hold buffers lie in light
grey under the units, and wires, tap and fill cells are left out. The white
outlines are the macros: the eight cos/sin tables against the south edge, the
two payload buffers beside the tables of lanes 2 and 5, and the five training
macros in a row in the north half. The fit takes the centre column and most
of the columns of lanes 3 and 4, so the logic of lanes 1 to 6 lies about one
column outward from its own, away from its table, while lanes 0 and 7 keep
their columns (doc/floorplan.rst). runs/cells-by-unit.rst counts the cells of
each unit.

**Status: not signed off. RTL frozen.** The RTL is frozen from commit
831fc20. From there on an RTL change needs a reason from a report, a review
or a failing test, and commit 47fc17a is one (signoff rtl paired registers
wrongly). The whole run signoff-3 (`make signoff` from an empty build
folder, runs/signoff-3) built the routed database and the GDS and ran the
whole `signoff run` and every own check. Every check passes but one: slack,
with setup at -21.7 ps and one hold endpoint at -12.6 ps. Every own check
passes. signoff/pending gives the figures.

## Targets and results

Figures come from the runs named, at the commit given in runs/README.rst.
SS is 0.63 V and 100 C.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | bench `workload`, signoff goals | met |
| last preamble beat to first payload beat | 32 cycles | 31 | bench `workload`, signoff goals | met |
| line and branch coverage | 90% each | 99.7% lines, 99.1% branches | signoff coverage | met |
| mutants caught | 85% of all, 70% of control | 93.3% and 100% | signoff mutants, signoff-3 | met |
| standard cells | about 50,000 (estimate); signoff ceiling 150,000 | 133,590 at synthesis, 144,644 placed and routed | signoff-3 | over the estimate, within the ceiling; see runs/coef_width.rst |
| setup at SS, placed, func | no worse than -44 ps at placement | -28.2 ps after the setup repair at placement (-183.7 ps before it); -32.9 ps on the RTL of 47fc17a | place-8, signoff-3 | met |
| setup at SS, func, routed | 0 ps | -21.7 ps, 137 endpoints, TNS -0.99 ns | signoff-3 | open |
| hold, func and shift, every corner | 0 ps | one endpoint, scan_in[2] to a scan flop's SI: -6.4 ps in func, -12.6 ps in shift, both at SS | signoff-3 | open |
| routing, DRC, LVS, GDS | clean | 0 router and 0 DRC violations, LVS clean (metal traced to cell pins) | signoff-3 | met |
| gate-level simulation | the bench on both netlists | passes from three random starts and from all ones | signoff-3 | met |
| netlist against RTL | match | pass, 104 of 31,444 points on random cycles | signoff-3 | met |
| insertion delay | 350 ps | 319.2 ps func, 333.0 ps shift (routed, SS) | signoff-3 | met |
| north and south port registers | 280 to 350 ps | 291.0 to 319.2 ps (routed, func, SS) | signoff-3 | met |
| skew among unscheduled flops | 80 ps | 59.6 ps | signoff-3 | met |
| scheduled offsets (macro clock pins -35 ps) | within 25 ps of plan, 60 ps of nominal | worst 18.5 ps from plan, 53.5 ps from nominal | signoff-3 | met |
| hold buffers and delay cells | under 10% of cell area | 1.04% | signoff-3 | met |
| SLVT share | at most 28% of cells | 25.00% after Vt recovery | signoff-3 | met |
| slew, capacitance, port buffers | 320 ps slew, a buffer at every port | pass | signoff-3 | met |
| static IR drop | 3% per rail | 2.48% (17.4 mV) (estimate: stated macro power, typical SRAM views) | signoff-3 | met |
| power | none set | 105.8 mW in the workload, 81.4 mW of it macros (estimate) | signoff-3 | reported |
| utilization at floorplan | 52% | 52% (55.4% routed) | signoff-3 | met |
| scan | 16 chains, one domain each | 16 chains, 9,861 stages, shift simulation passes on the final netlist | signoff-3 | met |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | signoff-3 | met |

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
| `make views` | hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) and their check against the netlist |
| `make update-views` | copies the LEF and both models into views/ |
| doc/ | specification, interface, floorplan, clocks and resets, integration notes, skew schedule, verification, design review; doc/generated holds the tables that scripts/integration_tables.py writes |
| `make signoff` | the flow to GDS, the views, `signoff run` with `--record`, and every own check; fails where any of them fails |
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
| `make eco` | timing ECO on the final database: times both modes at both corners, repairs setup by sizing and hold with buffers, routes the changes, and writes build/eco (database, GDS, netlist, SPEF and report.txt) |
| `make reset-x` | four-state reset simulation in Icarus |
| `make cell-shares`, `make clock-report`, `make scan-shift` | own checks on the ECO database: hold and SLVT shares, clock tree and skew schedule, scan shift through every chain |
| `make views` | hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) and their check against the netlist |
| `make update-views` | copies the LEF and both models into views/ |
| `make layout-picture` | the layout picture by unit in doc/images |
| `make cells-by-unit` | cells, registers and area by unit on the synthesized netlist and the final database, as an rst table in build/checks |
| `make port-report` | pins, supply straps, port budgets and slack on the final database (scripts/port_report.tcl) |
| `make integration-tables RUN=... RUN_COMMIT=...` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a finished run |
| `make signoff` | the flow to GDS, the ECO, the views, `signoff run` with `--record`, and every own check; fails where any of them fails |

## Open items

signoff/pending lists the one check that is not met, slack, with its
figures. Setup misses by 21.7 ps at SS on the five-operand sums of the slope
stage and the sum of squares, and the CORDIC pair stages come next. Hold
misses on one path, from the `scan_in[2]` port to a scan flop's SI pin,
by 12.6 ps at SS in shift. The ECO stage (`make eco`) repairs both on the
routed database. Its first trial (runs/eco-1) settled the hold miss and
brought setup to -18.6 ps in the repair's own estimate, but its detailed
route stopped on DRT-1231, so no ECO database exists yet and `make signoff`,
which now reads the ECO output, has not been run on one.
