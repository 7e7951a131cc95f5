case_dir := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export PLATFORM    = asap7
export DESIGN_NAME = probe_small
export DESIGN_NICKNAME = probe_small

export VERILOG_FILES = $(case_dir)probe_small.v
export SDC_FILE      = $(case_dir)probe_small.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 3.2
export MACRO_PLACE_HALO  = 2 2
export PLACE_DENSITY     = 0.60

export NUM_CORES = 3
