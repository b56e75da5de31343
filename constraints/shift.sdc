# shift clocks
# Both clock ports are driven by the tester at 100 MHz in phase, so the chains cross between them
# synchronously, each crossing behind a lockup latch.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name jtag_tck -period 10000 [get_ports jtag_tck]

# The AXI gate is held open by scan_en, so axi_clk follows every core_clk pulse.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 \
  [get_pins u_axi_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# Scan shift runs with test_mode high.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# scan
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# core_clk ports
set core_in [get_ports -filter "direction == input" {cmt_* vrf_* drn_* lrb_* core_rst_n axi_aclken test_mode scan_en}]
set core_out [get_ports -filter "direction == output" {cmt_* vrf_* fl_* drn_* lrb_*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# axi
set axi_in [get_ports -filter "direction == input && name != axi_aclken" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 4000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 4000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# jtag
set jtag_in [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tck -max 4000 $jtag_in
set_input_delay {*}$tck -min 0 $jtag_in
set_output_delay {*}$tck -max 4000 [get_ports jtag_tdo]
set_output_delay {*}$tck -min 0 [get_ports jtag_tdo]

# tap crossings
# In shift every scan flop takes SI, so a flop of one clock cannot capture the other clock's data
# at its functional D input. Hold is off on those paths alone (start request and BIST status). The
# setup check at 10 ns stays as their bound, and the chain hops between the clocks, which end on SI
# pins and lockup latches, stay timed.
set tck_flops [all_registers -edge_triggered -clock jtag_tck]
set core_flops [all_registers -edge_triggered -clock core_clk]
set_false_path -hold -from $tck_flops -to [get_pins -of_objects $core_flops -filter "name == D"]
set_false_path -hold -from $core_flops -to [get_pins -of_objects $tck_flops -filter "name == D"]
