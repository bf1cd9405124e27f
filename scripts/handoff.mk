# Hand-off views of the routed block and their read-back, included by the top Makefile after flow/flow.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1h
HANDOFF_CASES ?= tests/cases
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := SS TT FF
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_ENV := env FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DB=$(abspath $(RESULTS)/final.odb)
HANDOFF_OPENROAD := timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON := timeout $(HANDOFF_TIMEOUT) openroad -python -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff-views handoff-cases handoff-sdc handoff-sdc-cases

# Input
# The views take the final database and GDS as they stand. They are named
# here only when one of them is missing, so that an existing routed design
# never sends make into the flow's stages, whose content stamps a copied
# build folder lacks. The stamp below holds their hashes instead.
ifeq ($(words $(wildcard $(RESULTS)/final.odb $(RESULTS)/final.gds)),2)
HANDOFF_FLOW :=
else
HANDOFF_FLOW := $(RESULTS)/final.gds
endif

$(HANDOFF_WORK)/final.sum: $(HANDOFF_FLOW) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(RESULTS)/final.odb $(RESULTS)/final.gds > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# One run with its log and time
# A failed run removes its outputs, so that a file written halfway never
# counts as up to date.
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff $(1)"
	@/usr/bin/time -f '$(1) %e s %M KB' -o $(HANDOFF_DIR)/logs/$(1).time $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/logs/$(1).log; rm -f $(3); exit 1; }
	@cat $(HANDOFF_DIR)/logs/$(1).time
endef

# Layout, abstract and netlists
$(HANDOFF_DIR)/baikal_rpb.gds: $(HANDOFF_WORK)/final.sum
	cp $(RESULTS)/final.gds $@

HANDOFF_ABSTRACT := $(addprefix $(HANDOFF_DIR)/,baikal_rpb.lef baikal_rpb.v baikal_rpb_pg.v)

$(HANDOFF_ABSTRACT) &: $(HANDOFF_WORK)/final.sum $(FLOW_DIR)/handoff_views.tcl
	$(call handoff_run,views,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff_views.tcl,$(HANDOFF_ABSTRACT))

# Timing models and parasitics
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the models are written against a copy of func.sdc without its
# set_driving_cell lines.
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	{ echo '# Written by scripts/handoff.mk from constraints/func.sdc without set_driving_cell, for write_timing_model'; \
		grep -v set_driving_cell $<; } > $@.new
	mv $@.new $@

$(HANDOFF_DIR)/baikal_rpb_%.lib $(HANDOFF_DIR)/baikal_rpb_%.spef: \
		$(HANDOFF_WORK)/final.sum $(FLOW_DIR)/handoff.tcl $(HANDOFF_WORK)/func_model.sdc
	$(call handoff_run,model_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/func_model.sdc) \
		$(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff.tcl,$(HANDOFF_DIR)/baikal_rpb_$*.lib $(HANDOFF_DIR)/baikal_rpb_$*.spef)

# Constraints, one file per mode and corner, and the clock arrivals behind them
# The source SDC is read with the sign-off helper on the delivered netlist
# and parasitics, and every port budget is written with the register pin
# that the helper picked, so the file reads without the helper. The pick
# differs by corner, hence a file for each.
HANDOFF_MODES := func shift
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))
HANDOFF_SDC_SESSION := $(FLOW_DIR)/handoff_sdc_session.tcl $(FLOW_DIR)/eco_common.tcl

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_WORK)/arrival_$(1)_$(2).txt &: constraints/$(1).sdc $(HANDOFF_DIR)/baikal_rpb.v \
		$(HANDOFF_DIR)/baikal_rpb_$(2).spef $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_SDC_SESSION)
	@mkdir -p $(HANDOFF_WORK)
	$$(call handoff_run,sdc_$(1)_$(2),$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_SDC_SOURCE=$$(abspath constraints/$(1).sdc) HANDOFF_SDC_OUT=$$(abspath $(HANDOFF_DIR)/$(1)_$(2).sdc) \
		HANDOFF_ARRIVAL=$$(abspath $(HANDOFF_WORK)/arrival_$(1)_$(2).txt) $$(HANDOFF_OPENROAD) $$(FLOW_DIR)/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_WORK)/arrival_$(1)_$(2).txt)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/clock_arrival.txt: $(HANDOFF_ARRIVALS)
	{ echo '# Clock arrivals behind the port budgets, from flow/handoff_sdc.tcl'; \
		echo '# mode, corner, clock, mean arrival at its registers (ps), register clock pin nearest that mean'; \
		cat $^; } > $@.new
	mv $@.new $@

# Pin table
$(HANDOFF_DIR)/pin_order.rst: $(HANDOFF_WORK)/final.sum scripts/pin_order.py
	$(call handoff_run,pin_order,$(HANDOFF_PYTHON) scripts/pin_order.py --db $(RESULTS)/final.odb --table $@ --write,$@)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,baikal_rpb.gds baikal_rpb.lef baikal_rpb.v baikal_rpb_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),baikal_rpb_$(corner).lib baikal_rpb_$(corner).spef) \
	clock_arrival.txt pin_order.rst) $(HANDOFF_SDC)

handoff-views: $(HANDOFF_VIEWS)

# Read-back
# Each check writes its log and leaves a stamp only when the log ends with
# its own summary of no failure, so a crash or time-out never passes.
define handoff_check
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "read-back $(1)"
	@/usr/bin/time -f '$(1) %e s %M KB' -o $(HANDOFF_CHECKS)/$(1).time $(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|NOTE) ' $(HANDOFF_CHECKS)/$(1).log; \
		if [ $$status -ne 0 ] || ! tail -1 $(HANDOFF_CHECKS)/$(1).log | grep -q ': 0 failed$$'; then \
			echo "read-back $(1) failed, exit $$status (log $(HANDOFF_CHECKS)/$(1).log)"; exit 1; fi
	@touch $@
endef

handoff_tcl = $(HANDOFF_ENV) $(1) $(HANDOFF_OPENROAD) scripts/handoff_check.tcl

$(HANDOFF_CHECKS)/lef.pass: $(HANDOFF_DIR)/baikal_rpb.lef scripts/handoff_check.tcl
	$(call handoff_check,lef,$(call handoff_tcl,HANDOFF_CHECK=lef))

$(HANDOFF_CHECKS)/netlist.pass: $(HANDOFF_DIR)/baikal_rpb.v $(HANDOFF_DIR)/baikal_rpb.lef scripts/handoff_check.tcl
	$(call handoff_check,netlist,$(call handoff_tcl,HANDOFF_CHECK=netlist HANDOFF_NETLIST=$(abspath $<)))

$(HANDOFF_CHECKS)/netlist_pg.pass: $(HANDOFF_DIR)/baikal_rpb_pg.v $(HANDOFF_DIR)/baikal_rpb.lef scripts/handoff_check.tcl
	$(call handoff_check,netlist_pg,$(call handoff_tcl,HANDOFF_CHECK=netlist HANDOFF_NETLIST=$(abspath $<)))

$(HANDOFF_CHECKS)/spef.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/baikal_rpb_$(corner).spef) \
		$(HANDOFF_DIR)/baikal_rpb.v scripts/handoff_check.tcl
	$(call handoff_check,spef,$(call handoff_tcl,HANDOFF_CHECK=spef))

# Each delivered SDC is read without the helper and held against its source
# SDC, read with the helper in a session of its own at the same corner:
# every port's setup and hold slack, and the constraints as write_sdc gives
# them. handoff_sdc_check takes mode, corner, SDC, slack table and, for a
# delivered file, the source SDC's table.
handoff_sdc_check = $(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC_FILE=$(abspath $(3)) \
	HANDOFF_SLACKS=$(abspath $(4)) $(if $(5),HANDOFF_SOURCE_SLACKS=$(abspath $(5))) \
	$(HANDOFF_OPENROAD) scripts/handoff_check_sdc.tcl

define handoff_sdc_check_rule
$(HANDOFF_WORK)/sdc_$(1)_$(2)_source.txt: constraints/$(1).sdc $(HANDOFF_DIR)/baikal_rpb.v $(HANDOFF_DIR)/baikal_rpb_$(2).spef \
		scripts/handoff_check_sdc.tcl $(HANDOFF_SDC_SESSION)
	$$(call handoff_check,sdc_source_$(1)_$(2),$$(call handoff_sdc_check,$(1),$(2),constraints/$(1).sdc,$$@))

$(HANDOFF_CHECKS)/sdc_$(1)_$(2).pass: $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_WORK)/sdc_$(1)_$(2)_source.txt
	$$(call handoff_check,sdc_$(1)_$(2),$$(call handoff_sdc_check,$(1),$(2),$$<,$$(basename $$@).txt,$$(word 2,$$^)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_check_rule,$(mode),$(corner)))))

HANDOFF_SDC_READ_BACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/sdc_$(mode)_$(corner).pass))

handoff-sdc: $(HANDOFF_SDC_READ_BACK)
	@echo "handoff-sdc: $(words $^) SDC read-backs passed"

$(HANDOFF_CHECKS)/liberty.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/baikal_rpb_$(corner).lib) \
		$(HANDOFF_DIR)/baikal_rpb.v scripts/handoff_check_lib.tcl
	$(call handoff_check,liberty,env HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/baikal_rpb.v) \
		timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -exit scripts/handoff_check_lib.tcl)

$(HANDOFF_CHECKS)/gds.pass: $(HANDOFF_DIR)/baikal_rpb.gds $(HANDOFF_DIR)/baikal_rpb.lef scripts/handoff_check_gds.py
	$(call handoff_check,gds,timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_check_gds.py --gds $< \
		--lef $(HANDOFF_DIR)/baikal_rpb.lef --tech $(PLATFORM_DIR)/KLayout/asap7.lyt)

# The pin table is generated from the database and compared here with the
# abstract's pins, through a database that holds nothing but those pins.
$(HANDOFF_CHECKS)/pins.pass: $(HANDOFF_DIR)/pin_order.rst $(HANDOFF_DIR)/baikal_rpb.lef scripts/handoff_check_pins.py
	$(call handoff_check,pins,sh -c '$(HANDOFF_PYTHON) scripts/handoff_check_pins.py --tech $(HANDOFF_TECH_LEF) \
		--lef $(HANDOFF_DIR)/baikal_rpb.lef --out $(HANDOFF_WORK)/lef_pins.odb \
		&& $(HANDOFF_PYTHON) scripts/pin_order.py --db $(HANDOFF_WORK)/lef_pins.odb --table $<')

HANDOFF_READ_BACK := $(addprefix $(HANDOFF_CHECKS)/,lef.pass netlist.pass netlist_pg.pass spef.pass \
	liberty.pass gds.pass pins.pass) $(HANDOFF_SDC_READ_BACK)

handoff: $(HANDOFF_READ_BACK)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), $(words $^) read-backs passed"

# Bad inputs
# Each must make its read-back exit non-zero with the named FAIL line. The
# broken copies are made from the good views with the case files.
define handoff_case
	@mkdir -p $(HANDOFF_CHECKS)/cases
	@$(2) > $(HANDOFF_CHECKS)/cases/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(3):' $(HANDOFF_CHECKS)/cases/$(1).log; then \
		echo "case $(1): $$(grep -m1 '^FAIL $(3):' $(HANDOFF_CHECKS)/cases/$(1).log | cut -c1-200)"; \
	else \
		echo "case $(1): expected a FAIL $(3) line and a non-zero exit, got exit $$status (log $(HANDOFF_CHECKS)/cases/$(1).log)"; \
		exit 1; \
	fi
endef

HANDOFF_BAD := $(HANDOFF_WORK)/bad

# The SDC cases change the delivered func file at SS. A budget on a port
# the block lacks must fail the read, a line that sources the helper must
# fail before the read, an output left without budgets must fail
# check_setup, and budgets whose reference pin is dropped must fail the
# slack comparison.
HANDOFF_SDC_CASE := $(HANDOFF_DIR)/func_SS.sdc
handoff_sdc_case = $(call handoff_sdc_check,func,SS,$(HANDOFF_BAD)/$(1).sdc,$(HANDOFF_BAD)/$(1).txt,$(HANDOFF_WORK)/sdc_func_SS_source.txt)

handoff-sdc-cases: $(HANDOFF_SDC_CASE) $(HANDOFF_WORK)/sdc_func_SS_source.txt
	@mkdir -p $(HANDOFF_BAD)
	cat $(HANDOFF_SDC_CASE) $(HANDOFF_CASES)/handoff_sdc_stray.sdc > $(HANDOFF_BAD)/stray.sdc
	$(call handoff_case,sdc_stray,$(call handoff_sdc_case,stray),read)
	sed -f $(HANDOFF_CASES)/handoff_sdc_helper.sed $(HANDOFF_SDC_CASE) > $(HANDOFF_BAD)/helper.sdc
	$(call handoff_case,sdc_helper,$(call handoff_sdc_case,helper),source)
	sed -f $(HANDOFF_CASES)/handoff_sdc_unconstrained.sed $(HANDOFF_SDC_CASE) > $(HANDOFF_BAD)/unconstrained.sdc
	$(call handoff_case,sdc_unconstrained,$(call handoff_sdc_case,unconstrained),constrained)
	sed -f $(HANDOFF_CASES)/handoff_sdc_reference.sed $(HANDOFF_SDC_CASE) > $(HANDOFF_BAD)/reference.sdc
	$(call handoff_case,sdc_reference,$(call handoff_sdc_case,reference),slacks)

handoff-cases: $(HANDOFF_VIEWS) handoff-sdc-cases
	@mkdir -p $(HANDOFF_BAD)
	sed -f $(HANDOFF_CASES)/handoff_lef_supply.sed $(HANDOFF_DIR)/baikal_rpb.lef > $(HANDOFF_BAD)/supply.lef
	$(call handoff_case,lef_supply,$(call handoff_tcl,HANDOFF_CHECK=lef HANDOFF_LEF=$(abspath $(HANDOFF_BAD)/supply.lef)),supply)
	sed -f $(HANDOFF_CASES)/handoff_netlist_master.sed $(HANDOFF_DIR)/baikal_rpb.v > $(HANDOFF_BAD)/master.v
	$(call handoff_case,netlist_master,$(call handoff_tcl,HANDOFF_CHECK=netlist HANDOFF_NETLIST=$(abspath $(HANDOFF_BAD)/master.v)),link)
	sed -f $(HANDOFF_CASES)/handoff_spef_nets.sed $(HANDOFF_DIR)/baikal_rpb_SS.spef > $(HANDOFF_BAD)/nets.spef
	$(call handoff_case,spef_nets,$(call handoff_tcl,HANDOFF_CHECK=spef HANDOFF_SPEF_SS=$(abspath $(HANDOFF_BAD)/nets.spef)),annotation/SS)
	$(call handoff_case,liberty_swapped,env HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_BAD)) \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/baikal_rpb.v) \
		HANDOFF_LIB_SS=$(abspath $(HANDOFF_DIR)/baikal_rpb_FF.lib) HANDOFF_LIB_FF=$(abspath $(HANDOFF_DIR)/baikal_rpb_SS.lib) \
		timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -exit scripts/handoff_check_lib.tcl,order/max)
	$(call handoff_case,gds_labels,timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_check_gds.py \
		--gds $(HANDOFF_DIR)/baikal_rpb.gds --lef $(HANDOFF_DIR)/baikal_rpb.lef --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--edit $(HANDOFF_CASES)/handoff_gds_labels.py,labels)
	sed -f $(HANDOFF_CASES)/handoff_pins_moved.sed $(HANDOFF_DIR)/baikal_rpb.lef > $(HANDOFF_BAD)/moved.lef
	$(call handoff_case,pins_moved,sh -c '$(HANDOFF_PYTHON) scripts/handoff_check_pins.py --tech $(HANDOFF_TECH_LEF) \
		--lef $(HANDOFF_BAD)/moved.lef --out $(HANDOFF_BAD)/moved.odb \
		&& $(HANDOFF_PYTHON) scripts/pin_order.py --db $(HANDOFF_BAD)/moved.odb --table $(HANDOFF_DIR)/pin_order.rst',west)
