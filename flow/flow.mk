# Physical flow of baikal_rpb through global route, included by the top Makefile

FLOW_BUILD ?= build/flow
NUM_CORES := 8
FIFO_DEPTH ?= 6
STAGE_TIMEOUT ?= 3h

FLOW_DIR := flow
FLOW_ABS := $(abspath $(FLOW_BUILD))
RESULTS := $(FLOW_BUILD)/results
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/baikal_rpb/base
ORFS_REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/baikal_rpb/base
SYNTH_NETLIST := $(RESULTS)/1_synth.v

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	WORK_HOME=$(FLOW_ABS)/orfs \
	NUM_CORES=$(NUM_CORES) \
	FIFO_DEPTH=$(FIFO_DEPTH) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

STAGE_ENV := PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_ABS) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST))

# Content stamps
# A stage's .sum holds the hash of its inputs and settings and is rewritten
# only when they change, so make redoes a stage on content, not on time.
define write_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# One openroad stage: its log, run time and exit status
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(1)"
	@/usr/bin/time -f '$(1) %e s %M KB' -o $(FLOW_BUILD)/logs/$(1).time \
		env $(STAGE_ENV) timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@cat $(FLOW_BUILD)/logs/$(1).time
endef

.PHONY: FORCE synth floorplan place groute flow-ci flow-clean check-floorplan check-floorplan-cases
FORCE:

RTL_FILES := $(shell if [ -f design.json ]; then \
  $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else echo rtl/rpb_pkg.sv $$(ls rtl/*.sv | grep -v rtl/rpb_pkg.sv); fi)

# Synthesis
$(FLOW_BUILD)/sums/synth.sum: $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_keep.tcl FORCE
	$(call write_sum,FIFO_DEPTH=$(FIFO_DEPTH) $(SYNTH_DONT_USE) $(RTL_FILES))

$(SYNTH_NETLIST): $(FLOW_BUILD)/sums/synth.sum
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(ORFS) RTL_FILES='$(RTL_FILES)' clean_synth > /dev/null
	/usr/bin/time -f 'synth %e s %M KB' -o $(FLOW_BUILD)/logs/synth.time \
		timeout $(STAGE_TIMEOUT) $(ORFS) RTL_FILES='$(RTL_FILES)' synth > $(FLOW_BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/logs/synth.time
	$(PYTHON_EXE) $(FLOW_DIR)/synth_cells.py $(ORFS_REPORTS)/synth_stat.txt | tee $(FLOW_BUILD)/reports/synth_cells.txt
	@mkdir -p $(RESULTS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(SYNTH_NETLIST)

# Floorplan stages
STAGE_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl constraints/func.sdc

define stage_rule
$(FLOW_BUILD)/sums/$(1).sum: $(2) $(FLOW_DIR)/$(3).tcl $(STAGE_COMMON) FORCE
	$$(call write_sum,$(1))

$(RESULTS)/$(1).odb: $(FLOW_BUILD)/sums/$(1).sum
	@mkdir -p $(RESULTS)
	$$(call run_stage,$(1),$(FLOW_DIR)/$(3).tcl)
endef

$(eval $(call stage_rule,2_1_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call stage_rule,2_2_macros,$(RESULTS)/2_1_floorplan.odb,macros))
$(eval $(call stage_rule,2_3_pins,$(RESULTS)/2_2_macros.odb,pins))
$(eval $(call stage_rule,2_4_taps,$(RESULTS)/2_3_pins.odb,taps))
$(eval $(call stage_rule,2_5_pdn,$(RESULTS)/2_4_taps.odb,pdn))
$(eval $(call stage_rule,2_6_scan,$(RESULTS)/2_5_pdn.odb,scan_swap))
$(eval $(call stage_rule,3_1_global_place,$(RESULTS)/2_6_scan.odb,global_place))
$(eval $(call stage_rule,3_2_legalize,$(RESULTS)/3_1_global_place.odb,legalize))
$(eval $(call stage_rule,3_3_repair,$(RESULTS)/3_2_legalize.odb,repair))
$(eval $(call stage_rule,3_4_detail_place,$(RESULTS)/3_3_repair.odb,detail_place))
$(eval $(call stage_rule,4_global_route,$(RESULTS)/3_4_detail_place.odb,global_route))

# Layout picture and M6 congestion over the banks
$(FLOW_BUILD)/reports/4_layout.png: $(RESULTS)/4_global_route.odb $(FLOW_DIR)/images.py
	$(PYTHON_EXE) $(FLOW_DIR)/images.py $(FLOW_BUILD) $(FLOW_HOME)/platforms/asap7

floorplan: $(RESULTS)/2_6_scan.odb
place: $(RESULTS)/3_4_detail_place.odb
groute: $(RESULTS)/4_global_route.odb $(FLOW_BUILD)/reports/4_layout.png

# The legal placement that CI judges, here and in the early sign-off run
CI_PLACED_DB := $(RESULTS)/3_2_legalize.odb

# Floorplan and scan targets on a placed database
CHECK_FLOORPLAN := env SYNTH_NETLIST=$(SYNTH_NETLIST) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_DB ?= $(CI_PLACED_DB)

check-floorplan: $(FLOORPLAN_DB)
	FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_FLOORPLAN)

# Each bad input in tests/cases must make the check fail on its own item
check-floorplan-cases: $(CI_PLACED_DB)
	FLOORPLAN_DB=$< FLOORPLAN_PATCH=tests/cases/floorplan_bank_r0.def \
		$(CHECK_FLOORPLAN) > $(FLOW_BUILD)/logs/floorplan_bank_r0.log 2>&1; \
		test $$? -ne 0 && grep '^FAIL orientation' $(FLOW_BUILD)/logs/floorplan_bank_r0.log
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/cases/floorplan_wide_channel.tcl \
		$(CHECK_FLOORPLAN) > $(FLOW_BUILD)/logs/floorplan_wide_channel.log 2>&1; \
		test $$? -ne 0 && grep '^FAIL positions' $(FLOW_BUILD)/logs/floorplan_wide_channel.log

# What CI runs: the flow through global placement and legalization, then the
# floorplan check
flow-ci: $(CI_PLACED_DB)
	FLOORPLAN_DB=$< $(CHECK_FLOORPLAN)
