# before detailed routing: the grid above M7 comes off (flow/upper_grid.tcl)
source [file join [file dirname [info script]] upper_grid.tcl]
vsdb_upper_grid_take_off

# tree rule off the gated trees' roots
# The tree builder gives every root net of a tree double spacing. Below the register-group gates
# (synthesis names them, the wrapper gates are u_*) those roots are short nets that run through
# the gate fields of the bit-sliced drain FIFO, 27 of them in one 4 x 4 um box, and they set the
# router's slowest workers (runs/route-06.rst). They keep the default rule, and the trunks keep
# the wide one.
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set gate [[$input getNet] getFirstOutput]
  if {$gate eq "NULL"} {
    continue
  }
  if {![string match ICG* [[[$gate getInst] getMaster] getName]] || [string match u_* [[$gate getInst] getName]]} {
    continue
  }
  $net setNonDefaultRule NULL
  incr released
}
puts "vsdb: default rule on $released roots below register-group gates"
if {$released == 0} {
  error "no root net below a register-group gate carries the tree rule"
}
