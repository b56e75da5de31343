# detailed route
# It runs alone and takes most of the flow's time, so it gets 15 threads,
# always this many, since its result depends on the count.
export VSDB_ROUTE_CORES = 15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(VSDB_FLOW)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(VSDB_FLOW)/grt_post.tcl
export VSDB_HOLD_BUFFER_PERCENT_GRT = 3

# the ECO's rounds on the global-route database (flow/flow.mk, grt)
# route-02 lost about 37 ps of setup from global route to the routed block on the read-address
# paths of the line macros (-3.8 to -40.7 ps at SS), and kept its hold at FF (+0.011 ps). So
# setup is repaired to 20 ps, a macro port whose inputs have under 30 ps gets delay buffers on
# its clock pin up to 40 ps, and hold keeps the routed rounds' 5 ps margin.
export VSDB_GRT_ECO_HOLD_MARGIN = 5
export VSDB_GRT_ECO_SETUP_MARGIN = 20
export VSDB_GRT_ECO_CLOCK_TRIGGER = 30
export VSDB_GRT_ECO_CLOCK_TARGET = 40

# final report
# The block's static drop is judged by signoff from the bump sources, so the report's own
# grid analysis, which feeds the grid over every top strap, is left out.
export PRE_FINAL_REPORT_TCL = $(VSDB_FLOW)/final_pre.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
