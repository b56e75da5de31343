# pins by interface edge
# The return bus enters on the south edge and leaves on the north edge over the same x span as the
# line macro rows, so its wires cross the rows on M5 and M7 straight to its stages in the middle band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set row_x0 [$die xMax]
set row_x1 [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set row_x0 [expr {min($row_x0, [[$inst getBBox] xMin])}]
    set row_x1 [expr {max($row_x1, [[$inst getBBox] xMax])}]
  }
}
# pins snap to tracks, so the span starts a little inside the rows
set row_x0 [expr {$row_x0 / double($dbu) + 0.1}]
set row_x1 [expr {$row_x1 / double($dbu) - 0.1}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

set_io_pin_constraint -region left:* -pin_names [port_names {cmt_* vrf_* fl_* core_clk core_rst_n}]
set_io_pin_constraint -region right:* -pin_names [port_names {drn_*}]
set_io_pin_constraint -region bottom:$row_x0-$row_x1 -pin_names [port_names {lrb_in_*}]
set_io_pin_constraint -region top:$row_x0-$row_x1 -pin_names [port_names {lrb_out_*}]

# The AXI port takes the south edge west of the rows, beside its clock gate and registers, and the
# test port the north edge east of them.
set_io_pin_constraint -region bottom:0-$row_x0 -pin_names [port_names {axi_*}]
set_io_pin_constraint -region top:$row_x1-$die_x1 -pin_names [port_names {jtag_* scan_* test_mode}]
