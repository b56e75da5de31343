source [file join [file dirname [info script]] cts_report.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]
source /opt/signoff/sdc.tcl

# branch balance
# The tree is balanced by hand before the constraints are read again, while axi_clk is still
# undefined (cts_pre.tcl), so that every register counts as a core_clk register and each corner
# has its own latency. With the generated clock defined, a session of both corners takes the
# slow latency up to the AXI gate at the fast corner too.
set_propagated_clock [all_clocks]

# long leaf clusters
split_leaves 35
estimate_parasitics -placement

# delay chains
# One BUFx12 delay stage is about 24 ps at SS. The AXI registers are left out, because their
# gate is moved as a whole below.
set axi_registers [gate_registers [get_cells u_axi_gate.u_icg]]
foreach pass {1 2 3} {
  if {![trim_delay_chains 24 $axi_registers]} break
  estimate_parasitics -placement
}
if {[delay_early_gates 24]} {
  estimate_parasitics -placement
}

# The AXI gate takes its clock from the tap of the core tree that brings its registers nearest
# to 10 ps ahead of the mean of the others at both corners, so that hold into them is met by the
# tree. The target lies early because the misses of run route-01 were all on paths into them.
foreach pass {1 2} {
  if {![balance_gate_branch u_axi_gate.u_icg -10e-12]} break
  estimate_parasitics -placement
}

# The wire to a new tap is known only after the move, so a pin still late moves again.
foreach pass {1 2 3} {
  if {![balance_macro_pins 10e-12]} break
  estimate_parasitics -placement
}
balance_gate_branch u_axi_gate.u_icg 0 0
balance_macro_pins 10e-12 0

# constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(VSDB_SDC)
estimate_parasitics -placement
if {[catch {cts_report balanced} message]} {
  puts "cts_report balanced: $message"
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

# With both corners in one session, axi_clk's latency up to its gate mixes the corners, so its
# registers read about 120 ps late at the fast corner, and repair added thousands of buffers for
# misses that a single-corner session does not show. Hold from core_clk into them is left out
# here and met by the branch balance above, which is measured one corner at a time. Paths from
# the AXI ports count from an AXI register, so the error cancels on them and they are repaired.
# Repair converged near 6,500 buffers and then added thousands more for a few picoseconds of
# TNS (RSZ-0064), so the buffer count is capped near that point.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
# A repair that reaches the cap stops with RSZ-0060 and keeps its buffers; the stage goes on and
# the remaining misses show in the report.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(VSDB_HOLD_BUFFER_PERCENT)} message]} {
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

# observation taps back on their macro pins' nets, after the hold buffers
source [file join [file dirname [info script]] observe.tcl]
observe_reconnect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The stage writes its constraints with the test controls at 0, so that the repair in global
# routing sees the functional mode.
if {[catch {cts_report repaired} message]} {
  puts "cts_report repaired: $message"
}
