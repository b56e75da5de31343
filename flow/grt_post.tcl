# repair against global-route parasitics
# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR), because it repairs
# setup and hold in one pass against constraints in which the test controls must be free for
# hold and fixed for setup. The split is the one of the clock-tree stage.
source [file join [file dirname [info script]] cts_report.tcl]

# The committed constraints are read again, since the stage's own copy lost the port delays'
# reference to the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(VSDB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[catch {cts_report grt_routed} message]} {
  puts "cts_report grt_routed: $message"
}

# slew, capacitance and fanout
repair_design_helper

# setup in functional mode
# The constraints come from the clock-tree stage with test_mode and scan_en at 0.
repair_timing_helper -setup

# hold in every mode
unset_case_analysis [get_ports {test_mode scan_en}]
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells

# axi_clk's latency mixes the corners in this session, as in the clock-tree stage. Hold from
# core_clk into its registers is left out and rests on the branch balance of that stage, which is
# measured one corner at a time.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
# A repair that reaches the cap stops with RSZ-0060 and keeps its buffers; the stage goes on and
# the remaining misses show in the report.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(VSDB_HOLD_BUFFER_PERCENT_GRT)} message]} {
  puts "hold repair stopped: $message"
}
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {test_mode scan_en}]

# setup again
# Hold buffers on a port's net ahead of its fanout slowed clock-gate enables on the same net
# (drn_ready into the drain output register's gate, -12 ps in run cts-03). Sizing and Vt swaps
# recover them, and buffer removal is off so that the hold buffers stay.
repair_timing_helper -setup -skip_buffer_removal

# legalize and route the changed nets
global_route -start_incremental
source [file join [file dirname [info script]] observe.tcl]
observe_reconnect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
if {[catch {cts_report grt_repaired} message]} {
  puts "cts_report grt_repaired: $message"
}
