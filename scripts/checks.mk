# Project checks beside sign-off, included by the top Makefile

CHECK_DB ?= build/flow/results/final.odb
CHECK_FLOORPLAN_DB ?= build/flow/results/2_6_scan.odb
CHECKS_BUILD ?= build/checks
OWN_CASES_BUILD := $(CHECKS_BUILD)/cases
LAYOUT_CHECK := openroad -python -no_init -no_splash -threads 2

OWN_CHECKS := check-reset-x check-utilization check-hold-area check-vt-mix check-pin-order
OWN_CASES := $(subst check-,case-,$(OWN_CHECKS))

.PHONY: own-checks own-checks-cases pin-order $(OWN_CHECKS) $(OWN_CASES) case-eco-vt case-shift-reading case-eco-route case-eco-round

check-reset-x:
	$(PYTHON_EXE) scripts/check_reset_x.py --out $(CHECKS_BUILD)/reset_x

check-utilization:
	$(LAYOUT_CHECK) scripts/check_utilization.py --db $(CHECK_DB) --floorplan-db $(CHECK_FLOORPLAN_DB)

check-hold-area:
	$(LAYOUT_CHECK) scripts/check_hold_area.py --db $(CHECK_DB)

check-vt-mix:
	$(LAYOUT_CHECK) scripts/check_vt_mix.py --db $(CHECK_DB)

check-pin-order:
	$(LAYOUT_CHECK) scripts/pin_order.py --db $(CHECK_DB)

# Regenerates doc/pin_order.rst from the database
pin-order:
	$(LAYOUT_CHECK) scripts/pin_order.py --db $(CHECK_DB) --write

# Every target of the list runs, and the call fails if any of them failed.
own_each = failed=""; \
	for target in $(1); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

own-checks:
	@$(call own_each,$(OWN_CHECKS))

# Bad inputs
# Each case must make its check exit non-zero with the named FAIL line.
define own_case
	@mkdir -p $(OWN_CASES_BUILD)
	@$(2) > $(OWN_CASES_BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(3):' $(OWN_CASES_BUILD)/$(1).log; then \
		echo "case $(1): $$(grep -m1 '^FAIL $(3):' $(OWN_CASES_BUILD)/$(1).log)"; \
	else \
		echo "case $(1): expected a FAIL $(3) line and a non-zero exit, got exit $$status (log $(OWN_CASES_BUILD)/$(1).log)"; \
		exit 1; \
	fi
endef

case-reset-x:
	$(call own_case,reset_x_stop_req,$(PYTHON_EXE) scripts/check_reset_x.py \
		--out $(OWN_CASES_BUILD)/reset_x_stop_req --patch tests/cases/reset_x_stop_req.patch,xbar_stop_req)

case-utilization:
	$(call own_case,utilization_tripled,$(LAYOUT_CHECK) scripts/check_utilization.py --db $(CHECK_DB) \
		--floorplan-db $(CHECK_FLOORPLAN_DB) --edit tests/cases/utilization_tripled.py,final)

case-hold-area:
	$(call own_case,hold_area_buffers,$(LAYOUT_CHECK) scripts/check_hold_area.py --db $(CHECK_DB) \
		--edit tests/cases/hold_area_buffers.py,hold_area)

case-vt-mix:
	$(call own_case,vt_mix_slvt,$(LAYOUT_CHECK) scripts/check_vt_mix.py --db $(CHECK_DB) \
		--edit tests/cases/vt_mix_slvt.py,vt_mix)

case-pin-order:
	$(call own_case,pin_order_swap,$(LAYOUT_CHECK) scripts/pin_order.py --db $(CHECK_DB) \
		--edit tests/cases/pin_order_swap.py,west)

own-checks-cases:
	@$(call own_each,$(OWN_CASES) case-eco-vt case-shift-reading case-eco-round)

# The verdict of the buffer ECO stage on a round: route-13's round, whose
# setup went from -0.66 to -18.48 ps, must be dropped, and so must a round
# that takes hold below zero, while rounds that only clear slews or leave
# nothing failing are kept. Every verdict line is printed.
case-eco-round:
	@mkdir -p $(OWN_CASES_BUILD)
	openroad -no_init -no_splash -exit tests/cases/eco_round_verdict.tcl > $(OWN_CASES_BUILD)/eco_round_verdict.log 2>&1; \
		status=$$?; grep '^eco_round_verdict\|^FAIL' $(OWN_CASES_BUILD)/eco_round_verdict.log; \
		test $$status -eq 0 && test $$(grep -c '^eco_round_verdict: ' $(OWN_CASES_BUILD)/eco_round_verdict.log) -eq 4

# The post-route Vt swap stage on its bad inputs: a pair of masters drawn
# apart must stop it at its twin check, and a moved cell at its check of
# wires and places
ECO_VT_CASE_BUILD := $(abspath $(OWN_CASES_BUILD))/eco_vt_twin
case-eco-vt:
	$(call own_case,eco_vt_twin,env PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_VT_CASE_BUILD) NUM_CORES=2 \
		ECO_VT_DB=$(abspath $(CHECK_DB)) ECO_VT_CASE=tests/cases/eco_vt_twin.tcl \
		openroad -no_init -no_splash -exit -threads 2 flow/eco_vt.tcl,twin)
	$(call own_case,eco_vt_moved,env PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_VT_CASE_BUILD) NUM_CORES=2 \
		ECO_VT_DB=$(abspath $(CHECK_DB)) ECO_VT_CASE=tests/cases/eco_vt_moved.tcl \
		openroad -no_init -no_splash -exit -threads 2 flow/eco_vt.tcl,wires)

# The shift reading of the post-route stages on its bad input: clock gates
# left with SE at 1 stop the test clock, and the reading must fail on the
# endpoints behind them
SHIFT_CASE_BUILD := $(abspath $(OWN_CASES_BUILD))/shift_gates_held
case-shift-reading:
	$(call own_case,shift_gates_held,env PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(SHIFT_CASE_BUILD) NUM_CORES=2 \
		SHIFT_DB=$(abspath $(CHECK_DB)) SHIFT_CASE=tests/cases/shift_gates_held.tcl \
		openroad -no_init -no_splash -exit -threads 2 tests/cases/read_shift.tcl,shift_endpoints)

# The second session of the post-route buffer ECO on its bad inputs, each
# laid over the first route of the stage's last run: a marker moved by one
# unit, a held net's wire removed and a touched net's wire removed. Each
# case runs in a folder of its own with copies of the first route's lists
# and marker report. ECO_ROUTED names the folder of 5_4_eco_routed.odb.
ECO_ROUTED ?= $(FLOW_BUILD)/results
ECO_CASES := eco_marker_moved eco_held_rewritten eco_touched_unrouted
case-eco-route:
	@test -f $(ECO_ROUTED)/5_4_eco_routed.odb || { echo "case-eco-route: no $(ECO_ROUTED)/5_4_eco_routed.odb, the ECO stage repaired nothing in its last run"; exit 1; }
	@for case in $(ECO_CASES); do \
		name=$$case; dir=$(abspath $(OWN_CASES_BUILD))/$$name; \
		rm -rf $$dir; mkdir -p $$dir/results $$dir/reports $$dir/logs; \
		ln -s $(abspath $(ECO_ROUTED))/5_4_eco_routed.odb $$dir/results/; \
		cp $(ECO_ROUTED)/5_4_eco_routed.tcl $$dir/results/; \
		cp $(ECO_ROUTED)/../reports/5_4_route1_drc.rpt $$dir/reports/; \
	done
	$(call own_case,eco_marker_moved,env PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(OWN_CASES_BUILD))/eco_marker_moved NUM_CORES=2 \
		ECO_PATCH=tests/cases/eco_marker_moved.tcl openroad -no_init -no_splash -exit -threads 2 flow/eco_route.tcl,eco_markers)
	$(call own_case,eco_held_rewritten,env PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(OWN_CASES_BUILD))/eco_held_rewritten NUM_CORES=2 \
		ECO_PATCH=tests/cases/eco_held_rewritten.tcl openroad -no_init -no_splash -exit -threads 2 flow/eco_route.tcl,eco_held)
	$(call own_case,eco_touched_unrouted,env PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(OWN_CASES_BUILD))/eco_touched_unrouted NUM_CORES=2 \
		ECO_PATCH=tests/cases/eco_touched_unrouted.tcl openroad -no_init -no_splash -exit -threads 2 flow/eco_route.tcl,eco_touched)
