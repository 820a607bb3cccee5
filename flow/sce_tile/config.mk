# sce_tile synthesis settings for the flow's synthesis step
PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sce_tile
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/sce_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/sce_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# libraries
# LVT comes first, so flops, clock gates and clock buffers are LVT. Synthesis
# maps at the slow corner, where the tile closes.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# mapping
# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth
# leave carry chains that miss 1.25 ns at this size, so ABC maps the adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl

# The clusters, the crossbar and the key generator keep their own modules,
# so the floorplan can find each cluster's cells by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

export NUM_CORES = 4
