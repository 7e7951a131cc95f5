export PLATFORM = asap7
export DESIGN_NAME = memctl
export DESIGN_NICKNAME = memctl
BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_HOME := $(abspath $(BLOCK_HOME)/../..)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell cat $(BLOCK_HOME)/rtl/files.f))
export SDC_FILE = $(BLOCK_HOME)/constraints/memctl.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 500
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fakeram.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export POST_SYNTH_TCL = $(BLOCK_HOME)/flow/post_synth.tcl

# floorplan
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 2 2
export POST_PDN_TCL = $(BLOCK_HOME)/flow/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export PRE_RESIZE_TCL = $(BLOCK_HOME)/flow/pre_resize.tcl

# clock tree and repair
# the stock choice builds the tree of BUFx24 alone, twice the area and 1.7 times the clock power of this list at the same latency and skew
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_HOME)/flow/post_cts.tcl
export MEMCTL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/flow/pre_global_route.tcl

# detailed route
# two passes (0 and 1) only: on this block a pass takes 45 to 90 minutes with 7 threads and the
# third left nine tenths of the second's markers on the earlier start, so the router stops after
# the second and leaves its markers for the layout check to count (both blocks alike)
export DETAILED_ROUTE_END_ITERATION = 1

# reports
export SKIP_REPORT_METRICS = 1
