# Physical flow of baikal_rpb through global route, included by the top Makefile

FLOW_BUILD ?= build/flow
# Every stage runs on 12 threads, and CI's on 8 beside its bench run. A
# target-specific value would also reach every stage built for that target.
NUM_CORES := 12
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

# CI places without the timing-driven passes (GPL_TIMING_DRIVEN=0). They
# move cells and add buffers, but every check that CI makes on the placed
# database (constraints, macros, supplies, floorplan and scan targets) holds
# either way. The stage's content stamp records the choice.
GPL_TIMING_DRIVEN ?= 1

STAGE_ENV = PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_ABS) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN)

# Content stamps
# A stage's .sum holds the hash of its inputs and settings and is rewritten
# only when they change, so make redoes a stage on content, not on time.
define write_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# One openroad stage: its log, run time and exit status; a third argument
# adds to its environment
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(1)"
	@/usr/bin/time -f '$(1) %e s %M KB' -o $(FLOW_BUILD)/logs/$(1).time \
		env $(STAGE_ENV) $(3) timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@cat $(FLOW_BUILD)/logs/$(1).time
endef

.PHONY: FORCE synth floorplan place cts groute route eco gds flow-ci flow-clean check-floorplan check-floorplan-cases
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
	$$(call write_sum,$(1)$$(STAGE_FLAGS_$(1)))

$(RESULTS)/$(1).odb: $(FLOW_BUILD)/sums/$(1).sum
	@mkdir -p $(RESULTS)
	$$(call run_stage,$(1),$(FLOW_DIR)/$(3).tcl)
endef

STAGE_FLAGS_3_1_global_place = $(if $(filter 0,$(GPL_TIMING_DRIVEN)), without timing-driven passes)

$(eval $(call stage_rule,2_1_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call stage_rule,2_2_macros,$(RESULTS)/2_1_floorplan.odb,macros))
$(eval $(call stage_rule,2_3_pins,$(RESULTS)/2_2_macros.odb,pins))
$(eval $(call stage_rule,2_4_taps,$(RESULTS)/2_3_pins.odb,taps))
$(eval $(call stage_rule,2_5_pdn,$(RESULTS)/2_4_taps.odb,pdn))
$(eval $(call stage_rule,2_6_scan,$(RESULTS)/2_5_pdn.odb,scan_swap))
$(eval $(call stage_rule,3_1_global_place,$(RESULTS)/2_6_scan.odb,global_place))
$(eval $(call stage_rule,3_2_legalize,$(RESULTS)/3_1_global_place.odb,legalize))
$(eval $(call stage_rule,3_3_scan,$(RESULTS)/3_2_legalize.odb,scan_stitch))
$(eval $(call stage_rule,3_4_repair,$(RESULTS)/3_3_scan.odb,repair))
$(eval $(call stage_rule,3_5_detail_place,$(RESULTS)/3_4_repair.odb,detail_place))

# Clock trees and routing
CLOCKED := $(FLOW_DIR)/clocked.tcl
# Stages that source eco_common.tcl read the shift-mode constraints through
# read_mode shift and repair and check shift-mode hold against them, so the
# file is in their stamps.
MODE_READ := $(FLOW_DIR)/eco_common.tcl constraints/shift.sdc
$(eval $(call stage_rule,4_1_cts,$(RESULTS)/3_5_detail_place.odb,cts))
$(eval $(call stage_rule,4_2_sram_clocks,$(RESULTS)/4_1_cts.odb $(FLOW_DIR)/skew_schedule.tcl,sram_clocks))
$(eval $(call stage_rule,4_3_scan_reorder,$(RESULTS)/4_2_sram_clocks.odb $(FLOW_BUILD)/reports/scan_chains.txt,scan_reorder))
$(eval $(call stage_rule,4_4_cts_repair,$(RESULTS)/4_3_scan_reorder.odb $(CLOCKED) $(MODE_READ),cts_repair))
$(eval $(call stage_rule,5_1_global_route,$(RESULTS)/4_4_cts_repair.odb $(CLOCKED) $(MODE_READ) $(FLOW_DIR)/clock_sdf.py,global_route))
$(eval $(call stage_rule,5_2_detail_route,$(RESULTS)/5_1_global_route.odb,detail_route))


# Detailed routing runs to the router's own end
$(RESULTS)/5_2_detail_route.odb: private STAGE_TIMEOUT := 4h

# The global-route hold repair reroutes globally for every buffer that it
# inserts; on route-10's trees its first round took some 2 h 20 min, and
# the stage ran past 3 h (runs/closure.rst)
$(RESULTS)/5_1_global_route.odb: private STAGE_TIMEOUT := 5h

# Post-route Vt swap on the routed database: cells of the same drawing in the
# other Vt, so that no wire changes (runs/eco.rst)
$(eval $(call stage_rule,5_3_vt_swap,$(RESULTS)/5_2_detail_route.odb $(CLOCKED) $(MODE_READ),eco_vt))

# Post-route buffer ECO on what the Vt swap leaves, in up to three rounds:
# extraction, repair, a route of the touched nets with every other routed
# net held, and in a session of its own a second route of the held nets
# that a new router marker names, the route's checks and the judgement of
# the round on its own extraction. A round that reads worse than its input
# is dropped; a round after one that leaves a check failing starts from
# the kept result with the misjudged nets and their cells held. With no
# check failing on its extraction, the stage repairs nothing and
# 5_4_eco.odb is a copy of its input (runs/eco.rst).
ECO_ROUNDS := 3
ECO_FILES := $(FLOW_DIR)/eco_rounds.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_wires.tcl $(MODE_READ)
$(FLOW_BUILD)/sums/5_4_eco.sum: $(RESULTS)/5_3_vt_swap.odb $(CLOCKED) $(ECO_FILES) $(STAGE_COMMON) FORCE
	$(call write_sum,5_4_eco rounds $(ECO_ROUNDS))

define eco_round
	$(call run_stage,5_4_eco_extract_$(1),$(FLOW_DIR)/eco_extract.tcl,ECO_ROUND=$(1) ECO_ROUNDS=$(ECO_ROUNDS))
	$(call run_stage,5_4_eco_$(1),$(FLOW_DIR)/eco.tcl,ECO_ROUND=$(1) ECO_ROUNDS=$(ECO_ROUNDS))
	$(call run_stage,5_4_eco_route_$(1),$(FLOW_DIR)/eco_route.tcl,ECO_ROUND=$(1) ECO_ROUNDS=$(ECO_ROUNDS))
endef

$(RESULTS)/5_4_eco.odb: private STAGE_TIMEOUT := 3h
$(RESULTS)/5_4_eco.odb: $(FLOW_BUILD)/sums/5_4_eco.sum
	@mkdir -p $(RESULTS)
	$(call eco_round,1)
	$(call eco_round,2)
	$(call eco_round,3)

$(eval $(call stage_rule,final,$(RESULTS)/5_4_eco.odb $(CLOCKED),final))

# GDS
# The merge and the technology file generator are the platform's own, run
# where they lie. The SRAM views have no layout, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/final.gds: $(RESULTS)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(RESULTS)/final.lyt \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(abspath $(RESULTS))
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds %e s %M KB' -o $(FLOW_BUILD)/logs/gds.time \
		klayout -zz -rd design_name=baikal_rpb \
		-rd in_def=$(abspath $(RESULTS))/final.def \
		-rd in_files="$(GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $(RESULTS))/final_merging.gds \
		-rd tech_file=$(abspath $(RESULTS))/final.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	mv $(RESULTS)/final_merging.gds $@
	@cat $(FLOW_BUILD)/logs/gds.time

# Placement picture and M6 congestion over the banks at global route
$(FLOW_BUILD)/reports/5_1_congestion_m6.png: $(RESULTS)/5_1_global_route.odb $(FLOW_DIR)/images.py
	$(PYTHON_EXE) $(FLOW_DIR)/images.py $(FLOW_BUILD) $(PLATFORM_DIR)

# Layout picture of the routed design
LAYOUT_CAPTION ?= baikal_rpb
$(FLOW_BUILD)/reports/layout.png: $(RESULTS)/final.def $(FLOW_DIR)/layout_image.py
	$(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(RESULTS)/final.def $(PLATFORM_DIR) $@ --caption "$(LAYOUT_CAPTION)"

floorplan: $(RESULTS)/2_6_scan.odb
place: $(RESULTS)/3_5_detail_place.odb
cts: $(RESULTS)/4_4_cts_repair.odb
groute: $(RESULTS)/5_1_global_route.odb $(FLOW_BUILD)/reports/5_1_congestion_m6.png
route: $(RESULTS)/5_2_detail_route.odb
eco: $(RESULTS)/5_4_eco.odb
gds: $(RESULTS)/final.gds $(FLOW_BUILD)/reports/layout.png

$(RESULTS)/final.v $(RESULTS)/final.def: $(RESULTS)/final.odb ;

# The legal placement with its scan chains, which CI judges here and in the
# early sign-off run
CI_PLACED_DB := $(RESULTS)/3_3_scan.odb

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
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/cases/floorplan_outline.tcl \
		$(CHECK_FLOORPLAN) > $(FLOW_BUILD)/logs/floorplan_outline.log 2>&1; \
		test $$? -ne 0 && grep '^FAIL outline' $(FLOW_BUILD)/logs/floorplan_outline.log

# What CI runs: the flow through global placement, legalization and scan
# stitching, then the floorplan and scan check
flow-ci: $(CI_PLACED_DB)
	FLOORPLAN_DB=$< $(CHECK_FLOORPLAN)

# Scan shift simulation
# The scan stage writes the chain list and its own netlist beside its
# database, and the reorder after the tree writes the final list.
# SCAN_NETLIST is the netlist shifted, the final one unless given, with
# SCAN_CHAINS_SHIFTED as its list. The bad input cuts chain 13 in a copy of
# the scan stage's netlist, and the run must fail with mismatches on that
# chain alone.
SCAN_NETLIST ?= $(RESULTS)/final.v
SCAN_CHAINS := $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_CHAINS_FINAL := $(FLOW_BUILD)/reports/scan_chains_final.txt
SCAN_CHAINS_SHIFTED ?= $(SCAN_CHAINS_FINAL)
SCAN_SHIFT := $(PYTHON_EXE) scripts/scan_shift.py
SCAN_CASE_LOG := $(FLOW_BUILD)/logs/scan_cut_si.log

.PHONY: scan-shift scan-shift-cases

$(RESULTS)/3_3_scan.v $(SCAN_CHAINS): $(RESULTS)/3_3_scan.odb ;
$(SCAN_CHAINS_FINAL): $(RESULTS)/4_3_scan_reorder.odb ;

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS_SHIFTED)
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; $(SCAN_SHIFT) --chains $(SCAN_CHAINS_SHIFTED) --netlist $(SCAN_NETLIST) \
		--work $(FLOW_BUILD)/scan_shift/$(basename $(notdir $(SCAN_NETLIST))) \
		| tee $(FLOW_BUILD)/logs/scan_shift_$(basename $(notdir $(SCAN_NETLIST))).log

scan-shift-cases: $(RESULTS)/3_3_scan.v $(SCAN_CHAINS)
	@mkdir -p $(FLOW_BUILD)/logs
	$(SCAN_SHIFT) --chains $(SCAN_CHAINS) --netlist $(RESULTS)/3_3_scan.v --case tests/cases/scan_cut_si.txt \
		--work $(FLOW_BUILD)/scan_shift/scan_cut_si > $(SCAN_CASE_LOG) 2>&1; \
		test $$? -ne 0 && test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$5 > 0 {print $$1}' $(SCAN_CASE_LOG))" = 13 \
		|| { cat $(SCAN_CASE_LOG); exit 1; }
	grep -E '^ +13 |^scan_shift: FAIL' $(SCAN_CASE_LOG)
