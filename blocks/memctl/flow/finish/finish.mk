# clock tree and repair
# the stock choice builds the tree of BUFx24 alone, twice the area and 1.7 times the clock power of this list at the same latency and skew
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(BLOCK_HOME)/flow/finish/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_HOME)/flow/finish/post_cts.tcl
export MEMCTL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/flow/finish/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/flow/finish/post_global_route.tcl

# detailed route: the router's own iteration limit

# reports
export PRE_FINAL_REPORT_TCL = $(BLOCK_HOME)/flow/finish/pre_final_report.tcl
export SKIP_REPORT_METRICS = 1
