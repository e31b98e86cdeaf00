# Burst timing aligner

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

# Whole-run targets
.PHONY: reset-x cell-shares clock-report scan-shift own-checks layout-picture
.PHONY: all cases check-model lint bench bench-widths test ci-signoff early check-floorplan signoff clean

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

# Zero-rotation exactness at the ends of the coefficient range
bench-widths:
	$(PYTHON) scripts/run_bench.py --build build/bench_cw10 --threads $(THREADS) --define BTA_COEF_WIDTH=10 --run "+test=case +case=extremes_cw10 +seed=5"
	$(PYTHON) scripts/run_bench.py --build build/bench_cw12 --threads $(THREADS) --define BTA_COEF_WIDTH=12 --run "+test=case +case=extremes_cw12 +seed=5"

include flow/flow.mk
include flow/route.mk
include flow/eco.mk

# Sign-off groups that CI runs
ci-signoff:
	signoff run signoff/bta.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

early: place
	signoff run signoff/bta.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# What CI runs
test: check-model ci-signoff place early check-floorplan

# Own checks that signoff does not make
reset-x:
	scripts/reset_x.sh

cell-shares: eco
	CELL_SHARES_ODB=$(ECO_ODB) openroad -exit -no_init scripts/cell_shares.tcl

clock-report: eco
	CLOCK_ODB=$(ECO_ODB) CLOCK_SPEF_SLOW=$(ECO_SPEF) \
	  CLOCK_SPEF_FAST=$(ECO_SPEF) openroad -exit -no_init scripts/clock_report.tcl

layout-picture: eco
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ECO_ODB) PICTURE_OUT=doc/images/route.png openroad -exit -no_init scripts/layout_picture.tcl

scan-shift: eco
	scripts/scan_shift.sh $(ECO_NETLIST) $(FLOW_WORK)/scan_chains.tsv

own-checks:
	@status=0; \
	for check in reset-x cell-shares clock-report scan-shift; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Whole sign-off: the flow to GDS and its ECO, the signoff command and the
# own checks. Every part runs, and the target fails when any of them fails.
signoff: eco
	@status=0; \
	signoff run signoff/bta.toml -j $(THREADS) --record --out build/signoff/bta || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
