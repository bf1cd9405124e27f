# Baikal-RPB build targets
SHELL := /bin/bash
CONFIG := signoff/baikal_rpb.toml
THREADS ?= 8

.PHONY: all ci bench lint signoff signoff-early check-floorplan

all: ci

-include model/model.mk
-include flow/flow.mk

# RTL lint
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --top-module baikal_rpb $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') sim/*.sv 2>&1 | tee build/lint/lint.log

# Testbench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# Constraints and taps on the placed database
signoff-early: place
	signoff run $(CONFIG) --early build/flow/results/3_place.odb --out build/signoff/early -j $(THREADS)

# Whole sign-off on the routed design
signoff:
	signoff run $(CONFIG) -j $(THREADS)

# Continuous integration: bench, flow through global placement, early sign-off and the floorplan check
ci: bench signoff-early check-floorplan
