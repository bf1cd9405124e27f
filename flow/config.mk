# OpenROAD-flow-scripts settings for synthesis of baikal_rpb

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = baikal_rpb
export DESIGN_NICKNAME = baikal_rpb
export PLATFORM = asap7

# Sources
# design.json lists the RTL when it exists, package first.
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && if [ -f design.json ]; then \
  $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else echo rtl/rpb_pkg.sv $$(ls rtl/*.sv | grep -v rtl/rpb_pkg.sv); fi)
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
FIFO_DEPTH ?= 6
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)

export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Library
# LVT comes first, so flops, ties and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

SRAM_MASTERS = fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# Mapping
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give deeper logic
# than the speed script alone on this kit.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Hierarchy
# Units above the size threshold keep their boundaries, so the netlist can be
# counted per module. The wrappers are kept too, because the scan swap leaves
# the flops of every sync_cell and reset_sync alone.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# FIFO storage is flops by design, up to 12 entries of 540 bits a port.
export SYNTH_MEMORY_MAX_BITS = 8192
