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

The picture is the placement density of run place-5 (flow/scripts/place_report.tcl). No routed layout exists yet.

**Status: not signed off. RTL frozen.** The RTL is frozen from commit
831fc20, which registers the commit busy flag before its crossing and splits
the slope products and the unwrap's prediction stage. From there on an RTL
change needs a reason from a report, a review or a failing test. The first
whole run (`make signoff` from a clean checkout of the freeze, runs/signoff-1)
built the clock tree and the global route but stopped in detailed routing,
because the training macros' pins lay off the M4 track grid. The floorplan is
fixed, and no routed database, GDS or whole `signoff run` exists yet. Setup
slack misses the period by 65 to 82 ps (table below).

## Targets and results

Figures come from the runs named, at the commit given in runs/README.rst.
SS is 0.63 V and 100 C.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained rate | 32 cycles a block | 32.0 | bench `workload` | met |
| last preamble beat to first payload beat | 32 cycles | 30 | bench `workload` | met |
| line and branch coverage | 90% each | 99.7% lines, 99.1% branches | signoff coverage, CI | met |
| standard cells | about 50,000 (estimate) | 131,238 at synthesis, COEF_WIDTH 8, per-module mapping | place-6 | over the estimate, see runs/coef_width.rst and runs/place-5.rst |
| setup at SS, placed, func | 0 ps (no worse than -44 ps at placement) | -80.0 ps | place-6 | open |
| setup at SS, func, after the clock tree and after global routing | 0 ps | -65.1 ps and -81.7 ps | signoff-1 | open |
| hold at FF | 0 ps | +9.6 ps after global routing | signoff-1 | met before routing |
| routing, DRC, LVS, GDS | clean | stopped in detailed routing (DRT-0255) | signoff-1 | open |
| insertion delay | 350 ps | 333.7 ps func, 375.3 ps shift (after the clock tree) | signoff-1 | open in shift |
| north and south port registers | 280 to 350 ps | 281.2 to 324.1 ps (after the clock tree) | signoff-1 | met before routing |
| skew among unscheduled flops | 80 ps | 68.4 ps (after the clock tree) | signoff-1 | met before routing |
| scheduled offsets (macro clock pins -35 ps) | within 25 ps of plan, 60 ps of nominal | worst 17.8 ps from plan, 52.8 ps from nominal | signoff-1 | met before routing |
| hold buffers and delay cells | under 10% of cell area | 0.93% after global routing | signoff-1 | met before routing |
| SLVT share | at most 28% of cells | 31.0% after global routing | signoff-1 | open |
| static IR drop | 3% per rail | 1.6% (estimate, placement, no clock tree) | place-1 | estimate |
| utilization at floorplan | 52% | 52% (54% after placement) | place-6 | met |
| scan | 16 chains, one domain each | 16 chains (14 x 679 or 680 clk_dsp, 210 clk_mac, 195 clk_cfg) | place-6 | stitched; shift simulation on the final netlist not run |
| signal layers | M1 to M7, M8 and M9 for power | set, checked by scripts/check_floorplan.tcl; global route used M2 to M7 | signoff-1 | met in settings |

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
ones are setup timing, detailed routing, GDS and the hand-off views, the
shift-mode clock insertion and the SLVT share. `signoff` has not yet run on a
whole design, so checks that only a whole run reaches may still add rows.
