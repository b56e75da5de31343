# corner spacings of the routing round
# The scratch router counts no corner spacing between its wires and the held special shapes,
# and placed new line ends diagonally next to held ones on the next track, 0 to 8 nm apart
# along it (route-05: 43 on M2 and M3). The block is checked by the router's checker in a
# session of its own, and each such line end is extended along its track until it overlaps
# the held shape by 4 nm, so that the pair becomes a parallel run at track spacing. The check
# is run again on the patched block, and what is left goes on to signoff.
proc eco_check {odb report} {
  global here
  set log [file rootname $report].log
  if {[catch {exec env VSDB_CHECK_ODB=$odb VSDB_CHECK_REPORT=$report \
    openroad -no_init -threads $::env(VSDB_ROUTE_CORES) -exit $here/eco_check.tcl > $log 2>@1}]} {
    error "eco route: the router's check failed ($log)"
  }
  puts [exec grep {eco check:} $log]
}
write_db $scratch/copied.odb
eco_check $scratch/copied.odb $scratch/check_copied.rpt
puts [exec python3 $here/eco_held.py patch $scratch/routed.def $scratch/nets.txt $scratch/check_copied.rpt \
  $platform/lef/asap7_tech_1x_201209.lef $scratch/wires.tcl $scratch/patched.tcl]
foreach net $to_route {
  odb::dbWire_destroy [$net getWire]
}
source $scratch/patched.tcl
write_db $scratch/patched.odb
eco_check $scratch/patched.odb $scratch/check_patched.rpt
puts [exec python3 $here/eco_held.py patch $scratch/routed.def $scratch/nets.txt $scratch/check_patched.rpt \
  $platform/lef/asap7_tech_1x_201209.lef $scratch/patched.tcl $scratch/patched_again.tcl]
