# the full configuration at 60% utilization: a routing trial beside the start of full.mk, with
# every other setting the same
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CORE_UTILIZATION = 60
export PLACE_DENSITY = 0.65
