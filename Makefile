# Baikal-RPB build targets
SHELL := /bin/bash
CONFIG := signoff/baikal_rpb.toml
THREADS ?= 8
export PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci bench lint signoff signoff-early handoff

all: ci

-include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/handoff.mk

# RTL lint
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --top-module baikal_rpb $(RTL_FILES) sim/*.sv tb/icg_lvt.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v 2>&1 | tee build/lint/lint.log

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# Constraints and taps on the legal placement
signoff-early: $(CI_PLACED_DB)
	signoff run $(CONFIG) --early $(CI_PLACED_DB) --out build/signoff/early -j $(THREADS)

# Whole sign-off: the flow to GDS, the command, then the project's own
# scripts. RECORD=--record writes the run's figures to runs/signoff.csv.
RECORD ?=
signoff: gds
	signoff run $(CONFIG) -j $(THREADS) $(RECORD); \
		status=$$?; $(MAKE) -k --no-print-directory own-checks scan-shift clock-report CLOCK_DB=$(RESULTS)/final.odb \
			scan-shift-cases clock-report-cases || status=1; exit $$status

# Continuous integration: the RTL checks, the flow through global placement,
# legalization and scan stitching with the floorplan and scan check, early
# sign-off, and every own check on its bad input (the layout ones on the
# placed database)
ci: GPL_TIMING_DRIVEN := 0
ci: NUM_CORES := 8
ci: bench flow-ci signoff-early check-floorplan-cases check-reset-x
	$(MAKE) --no-print-directory own-checks-cases CHECK_DB=$(CI_PLACED_DB)
