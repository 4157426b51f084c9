export DESIGN_NAME = malbork_csf
export DESIGN_NICKNAME = malbork_csf
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl

# sources, package first
export VERILOG_FILES = $(RTL_DIR)/csf_pkg.sv $(filter-out $(RTL_DIR)/csf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# slow corner, one module of the netlist for each RTL module
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Synthesis maps to RVT and LVT with the delay script (ABC_AREA=1) and no stock adder
# cells, because the area script left the adders and products far short of setup (see run
# 02's record). SLVT is kept for timing repair, and flops and clock buffers take the first
# threshold named.
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
