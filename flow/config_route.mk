# detailed route
# It runs alone and takes most of the flow's time, so it gets more threads than the other stages,
# always this many, since its result depends on the count.
export VSDB_ROUTE_CORES = 12

# global route
export PRE_GLOBAL_ROUTE_TCL = $(VSDB_FLOW)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(VSDB_FLOW)/grt_post.tcl
export VSDB_HOLD_BUFFER_PERCENT_GRT = 3

# final report
# The block's static drop is judged by signoff from the bump sources, so the report's own
# grid analysis, which feeds the grid over every top strap, is left out.
export PRE_FINAL_REPORT_TCL = $(VSDB_FLOW)/final_pre.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
