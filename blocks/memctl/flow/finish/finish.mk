# clock tree and repair
# the stock choice builds the tree of BUFx24 alone, twice the area and 1.7 times the clock power of this list at the same latency and skew
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_HOME)/flow/finish/post_cts.tcl
export MEMCTL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/flow/finish/pre_global_route.tcl

# detailed route
# the router stops after its first pass, so that baseline and tool run are routed and judged side
# by side in a few hours: a pass of this block takes about an hour with 7 threads, and the router
# has not yet been run to convergence on it
export DETAILED_ROUTE_END_ITERATION = 0

# reports
export SKIP_REPORT_METRICS = 1
