# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]

# axi clock
# The AXI gate passes one core_clk pulse in two (axi_aclken high every other cycle), so the
# generated clock rises on edge 1, falls on edge 2 and rises again on edge 5.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_axi_gate.u_icg/GCLK]

# test clock
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# bist mode
# BIST runs the functional clocks with test_mode high and the scan enable low.
set_case_analysis 1 [get_ports test_mode]
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# capture observation
# The observation flops of the macro wrappers load the macro inputs whenever test_mode is 1, so in
# bist they load them every core period while BIST runs. Nothing reads them in bist: their outputs
# reach only scan inputs (SI) of chain flops, which scan_en 0 deselects, and one scan_out port
# (checks/observe_loads.py proves it on the final netlist). What they hold counts only after a scan
# capture, which the tester clocks one shift period (10 ns) after the last shift edge (doc/spec.rst,
# Capture). Setup to them is therefore checked over ten core periods; hold stays on the edge of a
# single-cycle path.
set observe_d [get_pins -of_objects [get_cells {*.observe[*}] -filter "name == D"]
set_multicycle_path -setup 10 -to $observe_d
# Hold of the ten-period setup check is moved back nine periods, to the launch edge.
set_multicycle_path -hold 9 -to $observe_d

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Only outputs take the load. OpenSTA crashes when a load on input ports is set a second time,
# as the flow does once the clock tree is built.
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the standard derate and their setup
# and hold checks are lengthened by 10% on both sides.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set tck [at_mean_arrival jtag_tck]

# commit
set commit_in [get_ports -filter "direction == input" cmt_*]
set commit_out [get_ports -filter "direction == output" cmt_*]
set_input_delay {*}$core -max 500 $commit_in
set_input_delay {*}$core -min 0 $commit_in
set_output_delay {*}$core -max 500 $commit_out
set_output_delay {*}$core -min 0 $commit_out

# vrf read
set vrf_in [get_ports -filter "direction == input" vrf_*]
set vrf_out [get_ports -filter "direction == output" vrf_*]
set_input_delay {*}$core -max 400 $vrf_in
set_input_delay {*}$core -min 0 $vrf_in
set_output_delay {*}$core -max 400 $vrf_out
set_output_delay {*}$core -min 0 $vrf_out

# freelist
set_output_delay {*}$core -max 550 [get_ports fl_*]
set_output_delay {*}$core -min 0 [get_ports fl_*]

# drain
set drain_out [get_ports -filter "direction == output" drn_*]
set_input_delay {*}$core -max 500 [get_ports drn_ready]
set_input_delay {*}$core -min 0 [get_ports drn_ready]
set_output_delay {*}$core -max 450 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# return bus
set_input_delay {*}$core -max 450 [get_ports lrb_in_*]
set_input_delay {*}$core -min 0 [get_ports lrb_in_*]
set_output_delay {*}$core -max 450 [get_ports lrb_out_*]
set_output_delay {*}$core -min 0 [get_ports lrb_out_*]

# axi
# axi_aclken enables the AXI gate on every core_clk edge, so it is budgeted on core_clk.
set_input_delay {*}$core -max 400 [get_ports axi_aclken]
set_input_delay {*}$core -min 0 [get_ports axi_aclken]
set axi_in [get_ports -filter "direction == input && name != axi_aclken" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 800 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 800 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# jtag
set jtag_in [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tck -max 8000 $jtag_in
set_input_delay {*}$tck -min 0 $jtag_in
set_output_delay {*}$tck -max 8000 [get_ports jtag_tdo]
set_output_delay {*}$tck -min 0 [get_ports jtag_tdo]

# reset and test
set core_misc [get_ports {core_rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 400 $core_misc
set_input_delay {*}$core -min 0 $core_misc
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# tap crossings
# The TAP reaches the core only through two-stage synchronizers. A crossing is held to one core
# period of wire and logic so that it settles well before the second stage samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# jtag_tck and core_clk are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# Status bits return through two-stage synchronizers and get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
# No hold check between the unrelated clocks in this direction either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
