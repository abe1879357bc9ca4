# ORFS synthesis of the partition cpd_slice

export DESIGN_NAME = cpd_slice
export DESIGN_NICKNAME = cpd_slice
export PLATFORM = asap7

SLICE_VERILOG ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.v)) \
                 $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export VERILOG_FILES = $(SLICE_VERILOG)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/cpd_slice.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner, RVT for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Flat netlist. The stock adder map and the ABC pass inside synth give slower logic on ASAP7, so both are off.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
