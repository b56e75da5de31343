# bump map
# VDD and VSS bumps alternate in a checkerboard of 50 um pitch, offset 25 um from the die corner,
# with VDD at the corner site. Each bump is a 16 um pad over the M9 straps, and touches every
# strap of its net under it along the pad's whole length. The drop analysis takes that contact
# as source points every 1.6 um along each such strap.
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set bump_point_pitch 1.6

set die [[ord::get_db_block] getDieArea]
set bump_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($bump_dbu)}]
set die_height [expr {[$die dy] / double($bump_dbu)}]

set bumps {}
for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
  for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_offset + $column * $bump_pitch}] \
      [expr {$bump_offset + $row * $bump_pitch}]]
  }
}
