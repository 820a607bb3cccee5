# sce_array synthesis settings for the flow's synthesis step
PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sce_array
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/sce_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv)) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/sce_array.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The tile is hardened on its own and placed as a macro, so synthesis reads
# its RTL for the ports only and keeps it as a black box. The microcode SRAM comes from the kit.
export SYNTH_BLACKBOXES = sce_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0

export NUM_CORES = 4
