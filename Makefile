# Burst timing aligner

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

# Whole-run targets
.PHONY: own-checks-bta reset-x cell-shares clock-report scan-shift own-checks layout-picture cells-by-unit
.PHONY: all cases check-model lint bench quality-latency bench-widths test ci-signoff ci-signoff-spare early check-floorplan signoff clean

all: place

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module bta $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/macros/*.sv

# Testbench on the RTL
bench:
	$(PYTHON) scripts/run_bench.py --build build/bench --threads $(THREADS)

# Quality latency of complete bursts on the bench's runs (measurement only)
quality-latency:
	$(PYTHON) scripts/measure/quality_latency.py --build build/measure/quality_latency --threads $(THREADS)

# Zero-rotation exactness at the ends of the coefficient range
bench-widths:
	$(PYTHON) scripts/run_bench.py --build build/bench_cw10 --threads $(THREADS) --define BTA_COEF_WIDTH=10 --run "+test=case +case=extremes_cw10 +seed=5"
	$(PYTHON) scripts/run_bench.py --build build/bench_cw12 --threads $(THREADS) --define BTA_COEF_WIDTH=12 --run "+test=case +case=extremes_cw12 +seed=5"

include flow/flow.mk
include flow/route.mk
include flow/eco.mk
include flow/spare.mk
include flow/spare_checks.mk
include flow/spare_docs.mk

# The timing ECO's database, ahead of the spare step. The ECO swaps the
# threshold voltage of cells on the paths that still miss setup or hold after
# the final report (flow/eco.mk). The spare step then writes the database
# that is handed off (flow/spare.mk), and its own checks, views and tables
# have targets of their own (flow/spare_checks.mk, flow/spare_docs.mk).
HANDOFF_ODB = $(ECO_ODB)
HANDOFF_GDS = $(ECO_GDS)
HANDOFF_NETLIST = $(ECO_NETLIST)
HANDOFF_SPEF = $(ECO_SPEF)
.PHONY: handoff
handoff: eco
include flow/views.mk

# Sign-off groups that CI runs on the RTL
ci-signoff:
	signoff run signoff/bta.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The release configuration reads the same RTL and bench, whose groups the
# line above runs, so CI compares its locked limits and reads its design
# group (6 s). The lock group alone judges nothing on a checkout without the
# locked limits next to it, and a run that judges nothing fails.
ci-signoff-spare:
	signoff run signoff/bta_spare.toml --only lock,design --out build/signoff/ci-spare

early: place
	signoff run signoff/bta.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# What CI runs
test: check-model ci-signoff ci-signoff-spare place early check-floorplan

# Own checks that signoff does not make
reset-x:
	scripts/reset_x.sh

cell-shares: handoff
	CELL_SHARES_ODB=$(HANDOFF_ODB) openroad -exit -no_init scripts/cell_shares.tcl

# The hand-off database's extraction serves both corners, because the
# platform has one set of extraction rules
SIGNOFF_OUT = build/signoff/bta
SPEF_SLOW = $(HANDOFF_SPEF)
SPEF_FAST = $(HANDOFF_SPEF)

# Sign-off's own extraction at each corner, which make signoff leaves
SIGNOFF_SPEF_SLOW = $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_FAST = $(SIGNOFF_OUT)/parasitics/FF.spef

clock-report: handoff
	CLOCK_ODB=$(HANDOFF_ODB) CLOCK_SPEF_SLOW=$(SPEF_SLOW) \
	  CLOCK_SPEF_FAST=$(SPEF_FAST) openroad -exit -no_init scripts/clock_report.tcl

scan-shift: handoff
	scripts/scan_shift.sh $(HANDOFF_NETLIST) $(FLOW_WORK)/scan_chains.tsv

own-checks:
	@status=0; \
	for check in reset-x cell-shares clock-report scan-shift; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The same checks as prerequisites, for a make that goes on past a failure
own-checks-bta: reset-x cell-shares clock-report scan-shift

# Pictures and tables of the final database
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

layout-picture: handoff
	PICTURE_ODB=$(HANDOFF_ODB) PICTURE_BOXES=build/checks/layout_units.txt openroad -exit -no_init scripts/layout_picture.tcl
	$(KLAYOUT_PYTHON) scripts/layout_picture.py build/checks/layout_units.txt doc/images/layout.png

cells-by-unit: handoff
	UNIT_CELLS_INPUT=$(SYNTH_NETLIST) UNIT_CELLS_COUNTS=build/checks/units_synth.tsv openroad -exit -no_init scripts/unit_cells.tcl
	UNIT_CELLS_INPUT=$(HANDOFF_ODB) UNIT_CELLS_COUNTS=build/checks/units_final.tsv openroad -exit -no_init scripts/unit_cells.tcl
	tclsh scripts/unit_table.tcl -figures "cells registers area" synthesis build/checks/units_synth.tsv \
	  final build/checks/units_final.tsv > build/checks/cells-by-unit.rst
	@echo "cells-by-unit: wrote build/checks/cells-by-unit.rst"

# Whole sign-off of the release (signoff/bta_spare.toml) on the spare step's
# database, which starts from the timing ECO's. It builds the views, runs
# the signoff command and runs every own check on that database. One make
# runs the parts side by side and goes on past a failure, so every part runs
# and the target fails when any of them fails. A release run adds
# SIGNOFF_FLAGS=--release. The views come first, because signoff compares the
# committed ones with them.
#
# A detailed route can take 41 GB, so it runs alone and ahead of any waiting
# sign-off run or view session (scripts/turn.sh). Sign-off runs take turns
# with each other, since each records its figures in runs/signoff.csv, and
# may run beside view sessions.
export TURN_DIR = $(CURDIR)/build/turns
HEAVY_TURN = scripts/turn.sh route
SHARED_TURN = scripts/turn.sh share
SIGNOFF_TURN = scripts/turn.sh signoff

.PHONY: signoff-run-bta signoff-run-spare

signoff: spare
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory -k -j 4 check-views-spare signoff-run-spare own-checks-spare

# The block ahead of the spare step, which make signoff does not sign off
signoff-run-bta: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	$(SIGNOFF_TURN) signoff run signoff/bta.toml -j $(THREADS) --record $(SIGNOFF_FLAGS) --out build/signoff/bta

signoff-run-spare: $(addprefix $(SPARE_VIEWS)/,$(COMMITTED_VIEWS)) $(SPARE_GDS)
	$(SIGNOFF_TURN) signoff run signoff/bta_spare.toml -j $(THREADS) --record $(SIGNOFF_FLAGS) --out build/signoff/bta_spare

clean:
	rm -rf build/*
