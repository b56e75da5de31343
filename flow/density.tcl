# cell area and signal pins per 10 um square of a database, for the routing-time analysis of runs/route-03.rst
# openroad -no_init -exit flow/density.tcl with VSDB_ODB set to the database
read_db $::env(VSDB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0
set nx 16; set ny 14
for {set i 0} {$i < $nx} {incr i} { for {set j 0} {$j < $ny} {incr j} { set area($i,$j) 0.0; set pins($i,$j) 0; set ff($i,$j) 0; set mac($i,$j) 0 } }
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set bb [$inst getBBox]
  set cx [expr {([$bb xMin] + [$bb xMax]) / 2.0 / $dbu}]
  set cy [expr {([$bb yMin] + [$bb yMax]) / 2.0 / $dbu}]
  set i [expr {min($nx-1, int($cx / $bin))}]; set j [expr {min($ny-1, int($cy / $bin))}]
  if {[$m isBlock]} { set mac($i,$j) 1; continue }
  set area($i,$j) [expr {$area($i,$j) + [$m getWidth] * [$m getHeight] / double($dbu) / $dbu}]
  set n 0
  foreach it [$inst getITerms] { if {[$it getNet] ne "NULL" && ![[$it getNet] isSpecial]} { incr n } }
  incr pins($i,$j) $n
  if {[$m isSequential]} { incr ff($i,$j) }
}
puts "cell area % per 10 um bin (x to the right, north row first), M = macro centre"
for {set j [expr {$ny-1}]} {$j >= 0} {incr j -1} {
  set line ""
  for {set i 0} {$i < $nx} {incr i} { append line [format "%4.0f" [expr {$area($i,$j) / ($bin*$bin) * 100}]] }
  puts $line
}
puts "signal pins per um2"
for {set j [expr {$ny-1}]} {$j >= 0} {incr j -1} {
  set line ""
  for {set i 0} {$i < $nx} {incr i} { append line [format "%5.1f" [expr {$pins($i,$j) / ($bin*$bin)}]] }
  puts $line
}
