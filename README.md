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

**Status: release 1.0, not signed off.** The RTL is frozen from commit
831fc20, and every later RTL change names the report line or review finding
that asked for it (runs/README.rst). Run signoff-4 (runs/signoff-4) built the
routed database, the GDS and the hand-off views, and ran `signoff run` and
every own check. 27 sign-off checks pass, drc, lvs, routing, gatesim, rtl,
crossings, coverage, mutants and ir among them. Open are slack (setup -18.4
ps at SS in func, hold -61.0 ps in shift at FF), clocks (one north port
register 2.6 ps over the port skew limit) and one fault of the own checks,
and the own clock report fails on insertion, skew, the port window and the
schedule. signoff/pending gives each figure. The release run
(runs/release-1.0) is therefore not signed off.

## Targets and results

Figures come from run signoff-4 (flow stages at commit 3249dc3, sign-off at
commit 51e2a7c) unless another run is named. SS is 0.63 V and 100 C.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | bench `workload`, signoff goals | met |
| last preamble beat to first payload beat | 32 cycles | 31 | bench `workload`, signoff goals | met |
| line and branch coverage | 90% each | 99.7% lines, 99.0% branches | signoff coverage | met |
| mutants caught | 85% of all, 70% of control | 100% (30 of 30) and 100% (20 of 20) | signoff mutants | met |
| standard cells | about 50,000 (estimate); signoff ceiling 150,000 | 135,736 at synthesis, 143,404 placed and routed | signoff size | over the estimate, within the ceiling; see runs/coef_width.rst and runs/cells-by-unit.rst |
| setup at SS, placed, func | no worse than -44 ps at placement | -5.9 ps after the setup repair at placement (-77.3 ps before it) | signoff-4 | met |
| setup at SS, func, routed | 0 ps | -18.4 ps, 44 endpoints, TNS -0.26 ns | signoff slack | open |
| hold, func and shift, every corner | 0 ps | func met; shift -61.0 ps at FF (24 endpoints, descriptor FIFO read data), output hold in shift -15.0 ps at FF | signoff slack | open |
| port skew | 5% of the period | 47.0 ps on one of 288 clk_dsp port registers, against 44.4 ps | signoff clocks | open |
| routing, DRC, LVS, GDS | clean | 0 router and 0 DRC violations, LVS clean | signoff routing, drc, lvs | met |
| gate-level simulation | the bench on both netlists | pass, 24 of 24 items | signoff gatesim | met |
| netlist against RTL | match | pass, 219 of 219 outputs and 10,887 of 10,963 register next states proved | signoff rtl | met |
| insertion delay | 350 ps | 344.5 ps func, 387.1 ps shift (routed, SS) | own clock report | open in shift |
| north and south port registers | 280 to 350 ps | north 277.5 to 341.1 ps, south 279.8 to 322.9 ps (func, SS) | own clock report | open, 2.5 ps under |
| skew among unscheduled flops | 80 ps | 99.6 ps | own clock report | open |
| scheduled offsets (macro clock pins -35 ps) | within 25 ps of plan, 60 ps of nominal | worst 29.3 ps from plan, 64.3 ps from nominal | own clock report | open |
| hold buffers and delay cells | under 10% of cell area | 1.48% | own cell shares | met |
| SLVT share | at most 28% of cells | 25.00% after Vt recovery | own cell shares | met |
| slew, capacitance, port buffers | 320 ps slew, a buffer at every port | pass | signoff electrical | met |
| static IR drop | 3% per rail | 2.48% (17.4 mV) (estimate: stated macro power, typical SRAM views) | signoff ir | met |
| power | none set | 106.0 mW in the workload (estimate, typical SRAM views) | signoff power | reported |
| outline | die 41,750 to 41,760 um2 (frozen) | 402.740 x 103.685 um, 41,758 um2; 54.3% at the floorplan | signoff goals, check-floorplan | met |
| scan | 16 chains, one domain each | 16 chains, 10,363 stages, shift simulation passes on the final netlist; first and last links within 34 um of their ports (runs/scan-order) | own scan shift | met |
| hand-off views | models within 5 ps of the netlist | 3.18 ps largest difference | own views check | met |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | signoff routing | met |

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
| views/ | the LEF abstract and timing models that `make views` wrote from the last routed database |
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
| `make eco` | timing ECO on the final database: times both modes at both corners, swaps cells on paths that miss setup for faster threshold twins and on hold misses for slower ones (same layout, no new routing), and writes build/eco (database, GDS, netlist, SPEF, report.txt and changes.tsv); its output is the hand-off database |
| `make reset-x` | four-state reset simulation in Icarus |
| `make cell-shares`, `make clock-report`, `make scan-shift` | own checks on the hand-off database: hold and SLVT shares, clock tree and skew schedule, scan shift through every chain |
| `make views` | hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes) and their check against the netlist |
| `make update-views` | copies the LEF and both models into views/ |
| `make layout-picture` | the layout picture by unit in doc/images |
| `make cells-by-unit` | cells, registers and area by unit on the synthesized netlist and the final database, as an rst table in build/checks |
| `make port-report` | pins, supply straps, port budgets and slack on the final database (scripts/port_report.tcl) |
| `make integration-tables RUN=... RUN_COMMIT=...` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a finished run |
| `make signoff` | the flow to GDS, the views, `signoff run` with `--record`, and every own check; fails where any of them fails |

## Release 1.0

Release 1.0 is commit 83916fb with the database of run signoff-4, and it is
not signed off: its release run gave `SIGNOFF FAIL bta (not signed off): 28
passed; failed: slack, clocks, faults` (runs/release-1.0). What is closed: function, coverage and
mutants, equivalence, crossings, routing, DRC, LVS, IR drop, electrical
limits, the outline and the views' own check. What is open is listed below
and in signoff/pending.

The views are built by `make views` into build/views from the final
database: the GDS, the LEF abstract, Liberty timing models at SS and FF, the
netlists with and without the physical cells, SPEF at SS and FF, and the SDC
of both modes. The LEF and both models are also committed in views/
(`make update-views`), and sign-off compares them with the ones just built.
doc/integration.rst tells the chip team how to place, clock, feed and test
the block.

## Open items

* Setup at SS in func misses by 18.4 ps on 44 endpoints, mostly the CORDIC
  pair stages. The slope-fit sums were restructured (runs/fit-sums) and no
  longer fail. A shorter CORDIC stage needs more latency than the one spare
  cycle.
* Hold in shift mode misses by 61.0 ps at FF on the descriptor FIFO's read
  data. In shift mode the FIFO memory is clocked from the clk_mac root about
  150 ps before the read data register on the clk_dsp root, and the same D
  pins end a functional path with little setup slack, so the hold repairs of
  the flow stopped there (RSZ-0064). The ECO stage (`make eco`) repaired
  setup to -7.6 ps on its own estimate, but its delay cells for these misses
  sat on the shared D pins and cost 58 ps of setup, so its route was stopped
  and its output is not handed off (runs/eco-2).
* The clk_dsp tree of this run is 99.6 ps wide at SS: the result FIFO memory
  and burst control registers at the east end reach 344.5 ps in func and
  387.1 ps in shift. Insertion, skew, the schedule and the low end of the port
  register window fail the own clock report, and one north port register is
  2.6 ps over signoff's port skew limit. The cause was not traced.
* The macro_clock fault of the own clock report cannot be judged while that
  report fails on the clean design.
