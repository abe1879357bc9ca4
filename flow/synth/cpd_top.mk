# ORFS synthesis of cpd_top, with cpd_slice as a hardened block

export DESIGN_NAME = cpd_top
export DESIGN_NICKNAME = cpd_top
export PLATFORM = asap7

TOP_VERILOG ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
               $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
               $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.v))
export VERILOG_FILES = $(TOP_VERILOG)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/cpd_top.func.sdc

# The slice is read whole for elaboration and then emptied, so only the top's own cells are counted and
# mapped. Its SRAM views are still needed to elaborate it.
export SYNTH_BLACKBOXES = cpd_slice
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/cpd_top_canonicalize.tcl

export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# As for the slice
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
