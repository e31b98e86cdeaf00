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

![Placed layout: eight lane columns with their cos/sin tables at the south edge, training macros in a row in the north half, placement density shown](doc/images/place.png)

The picture is the placement density of run place-5 (flow/scripts/place_report.tcl).

**Status: not signed off. RTL frozen.** The RTL is frozen from the commit
that registers the commit busy flag before its crossing and splits the slope
products and the unwrap's prediction stage (runs/place-5). From there on an
RTL change needs a reason from a report, a review or a failing test. The
flow runs from synthesis to GDS (`make signoff`), and placed setup slack
still misses the period (table below).

## Targets and results

Figures come from the runs named, at the commit given in runs/README.rst.
SS is 0.63 V and 100 C.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | bench `workload` | met |
| last preamble beat to first payload beat | 32 cycles | 30 | bench `workload` | met |
| standard cells | about 50,000 (estimate) | 130,770 at synthesis, COEF_WIDTH 8, per-module mapping | place-5 | over the estimate, see runs/coef_width.rst and runs/place-5.rst |
| setup at SS, placed, func | 0 ps (no worse than -44 ps at placement) | -136.3 ps | place-5 | open |
| hold at FF | 0 ps | not run | | open |
| insertion delay | 350 ps | no clock tree yet | | open |
| north and south port registers | 280 to 350 ps | no clock tree yet | | open |
| skew among unscheduled flops | 80 ps | no clock tree yet | | open |
| scheduled offsets (macro clock pins -35 ps) | within 25 ps of plan, 60 ps of nominal | no clock tree yet | | open |
| hold buffers and delay cells | under 10% of cell area | not run (no hold repair yet) | | open |
| SLVT share | at most 28% of cells | 17% at synthesis | place-1 | met at synthesis |
| static IR drop | 3% per rail | 1.6% (estimate, placement, no clock tree) | place-1 | estimate |
| utilization at floorplan | 52% | 52% (58% after placement) | place-3 | met |
| signal layers | M1 to M7, M8 and M9 for power | set, checked by scripts/check_floorplan.tcl | place-3 | met in settings |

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
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings by stage and the flow's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, floorplan, clocks and resets, verification, design review |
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
| `make reset-x` | four-state reset simulation in Icarus |
| `make cell-shares`, `make clock-report`, `make scan-shift` | own checks on the final database: hold and SLVT shares, clock tree and skew schedule, scan shift through every chain |
| `make signoff` | the flow to GDS, `signoff run` with `--record`, and every own check; fails where any of them fails |

## Open items

signoff/pending lists every check that is not met, with its figure. The main
ones are setup timing at placement, the clock tree with its skew schedule,
routing, GDS and the hand-off views, and scan stitching.
