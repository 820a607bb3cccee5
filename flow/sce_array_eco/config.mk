# sce_array synthesis settings for the functional ECO of release 1.1
# The release's settings, on the patched copy of the sources that make writes under build/.
include $(dir $(lastword $(MAKEFILE_LIST)))../sce_array/config.mk

ECO_SOURCES := $(PROJECT_DIR)/build/eco/src
export VERILOG_FILES = $(ECO_SOURCES)/rtl/sce_pkg.sv $(sort $(wildcard $(ECO_SOURCES)/rtl/tile/*.sv)) \
	$(sort $(wildcard $(ECO_SOURCES)/rtl/top/*.sv))
