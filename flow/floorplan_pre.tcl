# outline frozen at the RTL freeze
# Die and core are fixed numbers from config.mk, so later netlists change utilization, not the
# outline. The utilization printed here counts every flop at its scan twin's area.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  set twin [$db findMaster [regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

lassign $::env(VSDB_DIE_AREA) die_x0 die_y0 die_x1 die_y1
set margin $::env(CORE_MARGIN)
set core_width [expr {$die_x1 - $die_x0 - 2 * $margin}]
set core_height [expr {$die_y1 - $die_y0 - 2 * $margin}]

puts [format "cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% (planned %s%%)" \
  $core_width $core_height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(VSDB_UTILIZATION)]

set ::env(DIE_AREA) [list $die_x0 $die_y0 $die_x1 $die_y1]
set ::env(CORE_AREA) [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] \
  [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# capture observation flops
# Their outputs are read only by the scan chains, which are stitched after placement, so the
# floorplan's dead-logic removal would take them and their XOR trees out. The scan swap clears the
# mark when it rebuilds each flop.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {\.observe\\\[\d+\\\]\$_DFF} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "no capture observation flops found"
}
puts "capture observation: $kept flops kept"
