# clock wires
# The platform's clock wire estimate (51 ohm/um) is a lower-layer figure. The tree's trunks run
# on M5, at 19 ohm/um, so the tree is sized and timed with that layer's resistance and capacitance.
set_wire_rc -clock -layer M5

# gated branch of the axi clock
# The tree builder stops a clock at a generated clock's pin, so with axi_clk defined the core
# tree was balanced to the AXI gate and the AXI registers came 207 ps after the core registers
# at SS. Without it the core tree is balanced through the gate to those registers. The clock is
# defined again when the constraints are read after the tree, once the branch is balanced.
delete_generated_clock [get_clocks axi_clk]

# macro port gates beside their clock pins
# Each macro clock pin is driven by its own gate in the wrapper, which the placer put near the
# enable logic, up to 60 um from the pin (0.36 ns of slew at SS on that wire). The gate is moved in
# front of its pin, west of the macro's halo, before the tree is built, so that the tree reaches
# it there and the pin sees a short wire. Two gates on one spot made the tree builder drop one of
# them from the tree, so each has a place of its own. Detailed placement legalizes them after the
# tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    lassign [$iterm getAvgXY] found x y

    # east end of the row that holds the pin, west of the macro
    set edge ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y < [$box yMin] || $y >= [$box yMax] || [$box xMax] > [[$macro getBBox] xMin]} continue
      if {$edge eq "" || [$box xMax] > [lindex $edge 0]} {
        set edge [list [$box xMax] [$box yMin]]
      }
    }
    if {!$found || $edge eq ""} {
      error "no row in front of [$macro getName]/[[$iterm getMTerm] getName]"
    }
    # a second gate at the same row end goes west of the first
    dict incr used $edge [[$gate getMaster] getWidth]
    lassign $edge x y
    set x [expr {$x - [dict get $used $edge]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "macro gate %s moved to %.3f %.3f, beside %s/%s" [$gate getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$macro getName] [[$iterm getMTerm] getName]]
  }
}

# clock cell spacing
# In route-01 the drain's register-group gates and their leaf buffers stood at 88% density in one
# spot, which held a sixth of the router's first markers and every marker of its last five
# iterations. Padding the clock cells spreads them when the tree is legalized.
set_placement_padding -masters {BUFx12_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx5_ASAP7_75t_L} -left 2 -right 2
