source [file join [file dirname [info script]] cts_report.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]

# constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(VSDB_SDC)
estimate_parasitics -placement

# A failed report must not stop the stage.
if {[catch {cts_report tree} message]} {
  puts "cts_report tree: $message"
}

# delay chains
# One BUFx12 delay stage is about 24 ps at SS. The mean moves with each pass, and the port
# delays' reference register with it, so the constraints are read once more.
foreach pass {1 2 3} {
  if {![trim_delay_chains 24]} break
  estimate_parasitics -placement
}
source $::env(VSDB_SDC)
if {[catch {cts_report trimmed} message]} {
  puts "cts_report trimmed: $message"
}

# setup in functional mode
# test_mode and scan_en stay at 0 from the functional constraints. They are static in that mode,
# and scan shift runs at 100 MHz, so their paths have no setup to repair at 1 GHz.
repair_timing_helper -setup

# hold in every mode
# Hold does not depend on the period, so with both test controls free one pass covers functional
# capture and the scan shift paths. The LVT hold buffers (HB*xp67) are let in for this step only,
# because most misses are scan hops from QN straight to SI that need 20 to 80 ps each.
unset_case_analysis [get_ports {test_mode scan_en}]
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells

# With both corners in one session, axi_clk takes the slow latency up to its gate at the fast
# corner too, so its registers read about 120 ps late there, and repair added thousands of
# buffers for misses that a single-corner session does not show. Their hold is left out here.
# Repair converged near 6,500 buffers and then added thousands more for a few picoseconds of
# TNS (RSZ-0064), so the buffer count is capped near that point.
set_false_path -hold -to [get_clocks axi_clk]
# A repair that reaches the cap stops with RSZ-0060 and keeps its buffers; the stage goes on and
# the remaining misses show in the report.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(VSDB_HOLD_BUFFER_PERCENT)} message]} {
  puts "hold repair stopped: $message"
}
unset_path_exceptions -hold -to [get_clocks axi_clk]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {test_mode scan_en}]

# setup again
# Hold buffers on a port's net ahead of its fanout slowed clock-gate enables on the same net
# (drn_ready into the drain output register's gate, -12 ps in run cts-03). Sizing and Vt swaps
# recover them, and buffer removal is off so that the hold buffers stay.
repair_timing_helper -setup -skip_buffer_removal

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The stage writes its constraints with the test controls at 0, so that the repair in global
# routing sees the functional mode.
if {[catch {cts_report repaired} message]} {
  puts "cts_report repaired: $message"
}
