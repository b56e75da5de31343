# clock wires
# The platform's clock wire estimate (51 ohm/um) is a lower-layer figure. The tree's trunks run
# on M5, at 19 ohm/um, so the tree is sized and timed with that layer's resistance and capacitance.
set_wire_rc -clock -layer M5

# gated branch of the axi clock
# The tree builder stops a clock at a generated clock's pin, so with axi_clk defined the core
# tree was balanced to the AXI gate and the AXI registers came 207 ps after the core registers
# at SS. Without it the core tree is balanced through the gate to those registers. The clock is
# defined again when the constraints are read after the tree.
delete_generated_clock [get_clocks axi_clk]
