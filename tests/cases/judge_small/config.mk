export PLATFORM = asap7
export DESIGN_NAME = judge_small
export DESIGN_NICKNAME = judge_small

JUDGE_SMALL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export VERILOG_FILES = $(JUDGE_SMALL_DIR)/judge_small.sv
export SDC_FILE = $(JUDGE_SMALL_DIR)/func.sdc
export JUDGE_SMALL_SDC = $(JUDGE_SMALL_DIR)/func.sdc

# synthesis
export CORNER = WC
export SYNTH_HIERARCHICAL = 0

# floorplan and placement
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.60

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JUDGE_SMALL_DIR)/post_cts.tcl

# reports
export SKIP_REPORT_METRICS = 1
