include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export POST_SYNTH_TCL = $(BLOCK_HOME)/flow/post_synth.tcl

# floorplan
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 2 2
export POST_PDN_TCL = $(BLOCK_HOME)/flow/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export PRE_RESIZE_TCL = $(BLOCK_HOME)/flow/pre_resize.tcl
export POST_RESIZE_TCL = $(BLOCK_HOME)/flow/post_resize.tcl

# clock tree, routing and reports
include $(BLOCK_HOME)/flow/finish/finish.mk
