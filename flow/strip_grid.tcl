# Routing-time trials of runs/route-04.rst: a copy of a global-route database with one class of
# supply shapes taken off, to time the router's first pass without them. Never part of the flow.
#
# openroad -no_init -exit flow/strip_grid.tcl with IN_ODB, OUT_ODB and STRIP, a list of:
#   stacks  the core grid's M2-to-M5 via stacks (V2, V3, V4 and the M3 pads between them)
#   v1      the M1-to-M2 via arrays along the rails
#   upper   the grid above M7 (M8 and M9 straps, V7 and V8 cuts)
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set strip $::env(STRIP)
foreach class $strip {
  if {$class ni {stacks v1 upper}} { error "strip_grid: unknown class $class" }
}
set removed 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  # x centres of the V2 cuts: the columns of the M2-to-M5 stacks
  set columns [dict create]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M2"} {
      dict set columns [expr {([$sbox xMin] + [$sbox xMax]) / 2}] 1
    }
  }
  set doomed {}
  foreach sbox [$swire getWires] {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    if {[$sbox isVia]} {
      set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
      if {"v1" in $strip && $bottom eq "M1"} { lappend doomed $sbox }
      if {"upper" in $strip && $bottom in {M7 M8}} { lappend doomed $sbox }
      if {"stacks" in $strip && $bottom in {M2 M3 M4} && [dict exists $columns $x]} { lappend doomed $sbox }
    } else {
      set layer [[$sbox getTechLayer] getName]
      if {"upper" in $strip && $layer in {M8 M9}} { lappend doomed $sbox }
      if {"stacks" in $strip && $layer eq "M3" && [dict exists $columns $x]} { lappend doomed $sbox }
    }
  }
  foreach sbox $doomed { odb::dbSBox_destroy $sbox; incr removed }
}
if {$removed == 0} { error "strip_grid: no shape of $strip found" }
puts "strip_grid: $removed shapes of $strip taken off"
write_db $::env(OUT_ODB)
