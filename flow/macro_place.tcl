# macro rows
# Lines flow west to east, so the ten line macros stand in two rows against the north and south
# core edges from 33% to 90% of the width, between the datapath in the west third and the drain
# strip along the east edge. Every macro has its pins on its west edge, and a channel in front of
# each pin face is kept free of placed logic by a soft blockage, so repair buffers may still go there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set channel $::env(VSDB_MACRO_CHANNEL)

set line_macros {}
set queue_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend line_macros [$inst getName] }
    fakeregfile_32x46 { lappend queue_macros [$inst getName] }
  }
}
set line_macros [lsort -dictionary $line_macros]
set queue_macros [lsort -dictionary $queue_macros]
if {[llength $line_macros] != 10 || [llength $queue_macros] != 3} {
  error "expected 10 line macros and 3 queue macros, found [llength $line_macros] and [llength $queue_macros]"
}

proc place_row {names x y top channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$x + $channel}]
    # place_macro moves the pins onto M4 tracks, so a north macro starts one track lower
    set macro_y [expr {$top ? $y - $height - 0.048 : $y}]
    place_macro -macro_name $name -location [list $x $macro_y] -orientation R0
    $inst setPlacementStatus FIRM

    set bbox [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$bbox xMin] - round($channel * $dbu)}] \
      [$bbox yMin] [$bbox xMin] [$bbox yMax]]
    $blockage setSoft
    set x [expr {[$bbox xMax] / double($dbu)}]
  }
}

# line store, south row west to east, then north row
set row_x [expr {$core_x0 + 0.33 * $core_width}]
place_row [lrange $line_macros 0 4] $row_x $core_y0 0 $channel
place_row [lrange $line_macros 5 9] $row_x $core_y1 1 $channel

# commit queue in the north-west corner
place_row $queue_macros $core_x0 $core_y1 1 $channel

foreach name [concat $line_macros $queue_macros] {
  set bbox [[$block findInst $name] getBBox]
  puts [format "macro %s at %.3f %.3f to %.3f %.3f" $name [expr {[$bbox xMin] / double($dbu)}] \
    [expr {[$bbox yMin] / double($dbu)}] [expr {[$bbox xMax] / double($dbu)}] \
    [expr {[$bbox yMax] / double($dbu)}]]
}
set east [expr {[[[$block findInst [lindex $line_macros end]] getBBox] xMax] / double($dbu)}]
if {$east > $core_x0 + 0.90 * $core_width + 0.5} {
  error [format "line macro rows end at %.2f um, past 90%% of the core width" $east]
}
