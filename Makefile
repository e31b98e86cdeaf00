# Burst timing aligner

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

# Whole-run targets
.PHONY: route reset-x cell-shares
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

# Sign-off groups that CI runs
ci-signoff:
	signoff run signoff/bta.toml --only lock,design,bench,mutants --out build/signoff/ci

early: place
	signoff run signoff/bta.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# What CI runs
test: check-model ci-signoff place early check-floorplan

# Own checks that signoff does not make
reset-x:
	scripts/reset_x.sh

cell-shares: place
	CELL_SHARES_ODB=$(PLACED_ODB) openroad -exit -no_init scripts/cell_shares.tcl

# Whole sign-off. The clock tree, routing and GDS stages are not in the flow
# yet, so this target stops at route with a message and fails.
route: place
	@echo "route: the clock tree, routing and GDS stages are not written yet"; exit 1

signoff: route
	signoff run signoff/bta.toml --out build/signoff/bta

clean:
	rm -rf build/*
