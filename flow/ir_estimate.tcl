# No Liberty is read, because the solver then takes the timer's own power for each instance
# over the figures set below.
read_db $::env(VSDB_RESULTS)/3_place.odb
global_connect

# The platform gives M8 and M9 no resistance. They take M7's sheet resistance, as in sign-off.
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.401
}

set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# full load
# Activity is not known before the netlist is final. The cells' 36.7 mW at full load is spread
# over them by area, and each macro draws its Liberty power at full load plus its IR figure.
set planned_cells 0.0367
set macro_power [dict create fakeregfile_64x64 0.0071 fakeregfile_32x46 0.0022]

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
  } elseif {[$master getType] eq "CORE"} {
    set power [expr {$planned_cells * [$master getWidth] * [$master getHeight] / $cell_area}]
  } else {
    set power 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}

# bump sources
# A pad feeds every M9 strap of its net whose centre lies under it, at points every
# bump_point_pitch along the strap within the pad and on the strap.
source flow/bumps.tcl
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {$straps($net) eq ""} {
    error "$net has no M9 straps among its pins"
  }
  set points($net) {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    foreach strap $straps($net) {
      lassign $strap x0 y0 x1 y1
      set center [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {abs($center - $x) > $bump_pad / 2} continue
      for {set offset [expr {($bump_point_pitch - $bump_pad) / 2}]} {$offset < $bump_pad / 2} \
        {set offset [expr {$offset + $bump_point_pitch}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu >= $y0 && $point_y * $dbu <= $y1} {
          lappend points($net) [list $center $point_y]
        }
      }
    }
  }
  if {$points($net) eq ""} {
    error "no $net strap lies under a $net bump"
  }
}

set sources [open $::env(VSDB_REPORTS)/power_sources.toml w]
foreach net {VDD VSS} {
  set entries {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points($net)]] {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $sources "sources.$net = \[[join $entries {, }]\]"
}
close $sources

# The solver feeds a net over all of its pins, so the M9 pins become plain straps and the
# bump points, as squares of bump_point_pitch, become the only pins.
set half [expr {round($bump_point_pitch * $dbu / 2)}]
set m9 [[ord::get_db_tech] findLayer M9]
set lines [list [format "cells %.2f mW by area, macros %.2f mW, total %.2f mW, %d VDD and %d VSS points" \
  [expr {1e3 * $planned_cells}] [expr {1e3 * ($total - $planned_cells)}] [expr {1e3 * $total}] \
  [llength $points(VDD)] [llength $points(VSS)]]]
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set wire [odb::dbSWire_create $net_object ROUTED]
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net_object getBTerms] 0]]
  foreach point $points($net) {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach strap $straps($net) {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbBox_create $pin $m9 [expr {max($x - $half, $x0)}] [expr {max($y - $half, $y0)}] \
          [expr {min($x + $half, $x1)}] [expr {min($y + $half, $y1)}]
        break
      }
    }
  }
  $pin setPlacementStatus FIRM

  tee -file $::env(VSDB_REPORTS)/ir_$net.log -quiet [list analyze_power_grid -net $net \
    -voltage_file $::env(VSDB_REPORTS)/ir_$net.csv]
  set worst ""
  set log [open $::env(VSDB_REPORTS)/ir_$net.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $line -> drop]} {
      set worst $drop
    }
  }
  close $log
  if {$worst eq ""} {
    error "no worst-case drop in ir_$net.log"
  }
  lappend lines [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1e3 * $worst}] \
    [expr {100.0 * $worst / $supply}] $supply]
}
set report [open $::env(VSDB_REPORTS)/ir_estimate.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
