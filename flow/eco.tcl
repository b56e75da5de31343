# hold ECO on the routed database, one corner a round
# The flow repairs hold with both corners loaded, where the AXI clock takes the slow latency up
# to its gate at the fast corner as well, so its registers' hold is left out there. Each round
# here loads one corner, as signoff does, and repairs what is left. Neither round routes: the
# nets they change keep global-route guides, and flow/eco_route.tcl routes the block afterwards.
set platform $::env(PLATFORM_DIR)
set corner $::env(VSDB_CORNER)
set out $::env(VSDB_ECO_REPORTS)
file mkdir $out

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(VSDB_DONT_USE)
source $platform/fastroute.tcl

# Extraction runs in a session of its own, and the SPEF is read here. extract_parasitics rewrites
# every wire of the database that it reads (on route-05's routed block net _00000_ went from 271
# wire codes to 54), and a database written after it held 23,845 spacing markers and 14,672 V1
# enclosure errors that the routed block had not. extract_parasitics alone also leaves the timer
# without wire parasitics (route-01: FF hold -108.1 ps against -27.3 ps from the SPEF).
proc read_extracted {platform file} {
  set script [file join [file dirname [info script]] extract.tcl]
  exec env VSDB_EXTRACT_IN=$::env(VSDB_ECO_IN) VSDB_EXTRACT_SPEF=$file PLATFORM_DIR=$platform \
    openroad -no_init -exit $script >@ stdout 2>@ stderr
  read_spef $file
}
# Buffers and inverters whose output drives nothing are removed: the routed block of route-02 had
# 19, delay buffers of the tree balance and repair buffers that lost their only load when the
# observation taps moved back to the macro pins.
# Returns the names of their input nets, which are routed again.
proc remove_unloaded {block corner} {
  set unloaded_inputs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # clkload cells are the tree builder's dummy loads, which balance a branch on purpose
    if {![regexp {^(BUF|INV|HB)} $master] || [string match clkload* [$inst getName]]} continue
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      lappend unloaded_inputs [$net getName]
    }
    puts "eco $corner: $master [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
  }
  puts "eco $corner: [llength $unloaded_inputs] unloaded buffers removed"
  return $unloaded_inputs
}

# The same rounds run before detailed routing on the global-route database
# (VSDB_ECO_PARASITICS=global_route), with the flow's layer adjustments and global-route
# parasitics, so that the routed block starts with what the rounds would otherwise change after
# routing.
set parasitics extracted
if {[info exists ::env(VSDB_ECO_PARASITICS)]} {
  set parasitics $::env(VSDB_ECO_PARASITICS)
}
if {$parasitics eq "global_route"} {
  # before the global route is loaded, which would keep the removed nets (EST-0104)
  set unloaded_inputs [remove_unloaded $block $corner]
  source [file join [file dirname [info script]] grt_pre.tcl]
  if {![grt::have_routes]} {
    error "eco: $::env(VSDB_ECO_IN) has no global route"
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extracted"} {
  read_extracted $platform $out/before_$corner.spef
} else {
  error "eco: unknown VSDB_ECO_PARASITICS $parasitics"
}

# slack before
# Setup is read in the functional mode and hold with both test controls free.
proc slack_summary {file} {
  set summary [open $file w]
  foreach delay {max min} {
    if {$delay eq "max"} {
      set_case_analysis 0 [get_ports {test_mode scan_en}]
    } else {
      unset_case_analysis [get_ports {test_mode scan_en}]
    }
    set count [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1]]
    puts $summary [format "%s wns %.1f tns %.1f failing %d" $delay \
      [expr {[sta::worst_slack_cmd $delay] * 1e12}] [expr {[sta::total_negative_slack_cmd $delay] * 1e12}] $count]
  }
  close $summary
  puts [exec cat $file]
}
slack_summary $out/before_$corner.txt

# hold repair
# Both test controls stay free, so that scan hops are repaired with the functional paths. Setup
# is protected by repair_timing's own check at this corner, and the SS round checks it.
# With the test controls free, their ports would start paths that no mode has, since each mode
# holds both at a constant.
set_false_path -from [get_ports {test_mode scan_en}]
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
if {$parasitics eq "extracted"} {
  set unloaded_inputs [remove_unloaded $block $corner]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
# On the routed block the repairs run inside the incremental global route. On global-route
# parasitics they run outside it, as in the flow's own global-route stage, and the incremental
# route covers the legalization (inside it, repair_timing stopped with EST-0104).
if {$parasitics eq "extracted"} {
  global_route -start_incremental
}

# Slew and capacitance: at SS, where they bind, ahead of the hold and setup repair, with both
# test controls free so that their own nets are repaired too. On route-01's routed block the
# repair found 2 slew misses where signoff's timing found 53, most within 5% of the limit, so
# it works to a 10% margin.
if {$corner eq "SS"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}

# Macro clock pins, at SS, ahead of the hold repair so that it sees the final clocks: delay where
# a macro port's inputs miss setup, and a stronger gate where a pin arrives after the register
# mean (flow/eco_clock.tcl).
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] eco_clock.tcl]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  eco_macro_clocks $::env(VSDB_ECO_CLOCK_TRIGGER) $::env(VSDB_ECO_CLOCK_TARGET)
  eco_late_macro_clocks
  unset_case_analysis [get_ports {test_mode scan_en}]
}

repair_timing -hold -hold_margin $::env(VSDB_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells

# The SS round also recovers the few setup misses left by the parasitics it reads. Buffer removal
# is off, so that no hold buffer is taken out again. Setup is repaired to a margin: after global
# route, detailed routing still moves the slack of every net (route-02 lost about 37 ps on the
# read addresses of the line macros); after routing, the routing round moves the changed nets.
if {$corner eq "SS"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin $::env(VSDB_ECO_SETUP_MARGIN) -skip_buffer_removal \
    -skip_gate_cloning -verbose
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# observation taps back on their macro pins' nets
source [file join [file dirname [info script]] observe.tcl]
if {$parasitics eq "global_route"} {
  global_route -start_incremental
}
set observe_nets [observe_reconnect]

# Cells the repair left alone are locked while the new and resized ones are legalized, so that
# only their nets need new wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, moved and resized cells lose their wires, and the router connects them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $observe_nets {
  dict set touched [$net getName] $net
}
foreach name $unloaded_inputs {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $corner: [dict size $touched] nets to route"
# Congestion that the routed block already carries is left to the detailed router.
global_route -end_incremental -allow_congestion

# slack after the round, on global-route parasitics before detailed routing
if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
  slack_summary $out/after_$corner.txt
}

write_db $::env(VSDB_ECO_OUT)
