# typical corner
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_RESULTS)/3_place.odb
read_sdc constraints/func.sdc
global_connect
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# full load
# Activity is not known before the netlist is final, and with ideal clocks the timer charges each
# gated clock net to its clock gate. The cells' planned 15 mW is therefore spread over them by
# area, and each macro draws its IR figure.
set planned_cells 0.015
set macro_power [dict create fakeregfile_64x64 0.0025 fakeregfile_32x46 0.0015]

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
source flow/bumps.tcl
set supply 0.70
set report [open $::env(VSDB_REPORTS)/ir_estimate.txt w]
puts $report [format "cells %.2f mW by area, macros %.2f mW, total %.2f mW" \
  [expr {1e3 * $planned_cells}] [expr {1e3 * ($total - $planned_cells)}] [expr {1e3 * $total}]]
foreach net {VDD VSS} {
  set sources $::env(VSDB_REPORTS)/bumps_$net.src
  set file [open $sources w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $file "$x,$y,$bump_pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
    }
  }
  close $file
  tee -file $::env(VSDB_REPORTS)/ir_$net.log -quiet [list analyze_power_grid -net $net \
    -vsrc $sources -voltage_file $::env(VSDB_REPORTS)/ir_$net.csv]
  set worst 0.0
  set log [open $::env(VSDB_REPORTS)/ir_$net.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $line -> drop]} {
      set worst $drop
    }
  }
  close $log
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1e3 * $worst}] \
    [expr {100.0 * $worst / $supply}] $supply]
}
close $report

# sign-off sources
# Sign-off takes feed points rather than pads: three points along each M9 strap of the bump's net
# under its pad.
set sources [open $::env(VSDB_REPORTS)/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $bump_dbu}]
      }
    }
  }
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    foreach strap [lsort -real -unique $straps] {
      if {abs($strap - $x) <= $bump_pad / 2} {
        foreach offset {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts [exec cat $::env(VSDB_REPORTS)/ir_estimate.txt]
