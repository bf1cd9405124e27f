# Baikal-RPB build targets
SHELL := /bin/bash
CONFIG := signoff/baikal_rpb.toml
THREADS ?= 8
export PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci bench lint signoff signoff-early

all: ci

-include model/model.mk
include flow/flow.mk

# RTL lint
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --top-module baikal_rpb $(RTL_FILES) sim/*.sv 2>&1 | tee build/lint/lint.log

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# Constraints and taps on the legal placement
signoff-early: $(CI_PLACED_DB)
	signoff run $(CONFIG) --early $(CI_PLACED_DB) --out build/signoff/early -j $(THREADS)

# Whole sign-off; the flow ends at global route, so most layout checks are open
signoff: groute
	signoff run $(CONFIG) -j $(THREADS)

# Continuous integration: the RTL checks, the flow through global placement
# and legalization with the floorplan check, early sign-off, and the check's
# own bad inputs
ci: bench flow-ci signoff-early check-floorplan-cases
