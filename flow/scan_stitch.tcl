# scan chains
# Flops are stitched by their global placement into VSDB_SCAN_CHAINS chains that differ by at most
# two flops. The chains run through the clock domains in one order (smallest first, falling-edge
# flops ahead of rising-edge ones of the same clock), and a DLLx1 lockup latch, open while its
# clock is low, sits wherever a chain passes to another clock.
#
# Within a clock the flops are taken gate by gate. Neighbours under different clock gates were
# up to 85 ps apart in clock arrival after the tree was built, and every such hop from QN to SI
# needed hold buffers (10,538 hold endpoints in the first tree of run cts-03). Flops under one
# gate share a subtree, so only the hops between gates remain.
set block [ord::get_db_block]
set chain_count $::env(VSDB_SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(VSDB_LOCKUP)]

# driver through buffers and inverters
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port eq "" ? "" : [list port [$port getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [list pin $driver]
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} continue
  set clocks [lsort [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by '$clocks', not by one clock"
  }
  set location [$inst getLocation]
  set gate [driver_of [[$inst findITerm CLK] getNet]]
  if {[lindex $gate 0] eq "pin"} {
    set gate [[[lindex $gate 1] getInst] getName]
  } else {
    set gate [lindex $gate 1]
  }
  dict set flops $inst [dict create clock [lindex $clocks 0] edge [expr {$edge eq "L" ? 0 : 1}] \
    gate $gate x [lindex $location 0] y [lindex $location 1]]
}

# synchronizers
# A first stage samples another clock's flop or an asynchronous port. It is stitched right ahead of
# its second stage, so that no chain ends on it.
set second_after {}
dict for {inst info} $flops {
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  lassign $source kind driver
  if {$kind eq "port"} {
    if {$driver ni $::env(VSDB_ASYNC_PORTS)} continue
  } else {
    set source_inst [$driver getInst]
    if {![dict exists $flops $source_inst]} continue
    if {[dict get $flops $source_inst clock] eq [dict get $info clock]} continue
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load]} {
      dict set second_after $inst $load
    }
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        set load [$next getInst]
        if {[[$next getMTerm] getName] eq "D" && [dict exists $flops $load] && \
            ![dict exists $second_after $inst]} {
          dict set second_after $inst $load
        }
      }
    }
  }
  if {![dict exists $second_after $inst]} {
    error "synchronizer first stage [$inst getName] has no second stage"
  }
}
set seconds [dict values $second_after]

# location order
# Each clock and edge group is cut into vertical strips of equal count and walked up one strip
# and down the next.
proc serpentine {insts flops strips} {
  set by_x [lsort -command [list apply {{flops a b} {
    expr {[dict get $flops $a x] - [dict get $flops $b x]}
  }} $flops] $insts]
  set per_strip [expr {int(ceil([llength $by_x] / double($strips)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set members [lsort -command [list apply {{flops a b} {
      expr {[dict get $flops $a y] - [dict get $flops $b y]}
    }} $flops] $members]
    if {$strip % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

set groups {}
dict for {inst info} $flops {
  if {$inst in $seconds} continue
  dict lappend groups [list [dict get $info clock] [dict get $info edge]] $inst
}
set clock_sizes {}
dict for {key members} $groups {
  dict incr clock_sizes [lindex $key 0] [llength $members]
}
set clock_order [lsort -command [list apply {{sizes a b} {
  expr {[dict get $sizes $a] - [dict get $sizes $b]}
}} $clock_sizes] [dict keys $clock_sizes]]

# gates of one clock and edge, west to east by the mean x of their flops
proc gates_by_x {members flops} {
  set gates {}
  foreach inst $members {
    dict lappend gates [dict get $flops $inst gate] $inst
  }
  set centres {}
  dict for {gate insts} $gates {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $flops $inst x]}]
    }
    lappend centres [list $gate [expr {$sum / [llength $insts]}]]
  }
  return [lmap entry [lsort -real -index 1 $centres] {dict get $gates [lindex $entry 0]}]
}

set total [dict size $flops]
set order {}
foreach clock $clock_order {
  foreach edge {0 1} {
    if {![dict exists $groups [list $clock $edge]]} continue
    foreach members [gates_by_x [dict get $groups [list $clock $edge]] $flops] {
      set strips [expr {max(1, round($chain_count * [llength $members] / double($total)))}]
      foreach inst [serpentine $members $flops $strips] {
        lappend order $inst
        if {[dict exists $second_after $inst]} {
          lappend order [dict get $second_after $inst]
        }
      }
    }
  }
}

# chain cuts
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {int(round(($chain + 1) * $total / double($chain_count))) - 1}]
  if {[dict exists $second_after [lindex $order $end]]} {
    incr end
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $description "# chain position cell clock edge"
puts $description "# Every flop is an SDFH or SDFL whose QN drives the next SI, so the data inverts at each flop."
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous_net [$scan_in getNet]
  set previous ""
  set position 0
  foreach inst $members {
    set clock [dict get $flops $inst clock]
    if {$previous ne "" && [dict get $flops $previous clock] ne $clock} {
      set name "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      $lockup setLocation {*}[$inst getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $previous_net
      puts $description "$chain $position $name [dict get $flops $previous clock] latch"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $description "$chain $position [$inst getName] $clock [expr {[dict get $flops $inst edge] ? "rise" : "fall"}]"
    incr position
    set previous $inst
    set previous_net [output_net $inst QN]
  }

  # The RTL ties scan_out low. The port is moved to the chain end and the tie cell removed.
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set users [$tie getITerms]
    if {[llength $users] == 1} {
      set tie_cell [[lindex $users 0] getInst]
      if {[string match TIE* [[$tie_cell getMaster] getName]]} {
        odb::dbInst_destroy $tie_cell
      }
    }
    if {[llength [$tie getITerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
}
close $description
global_connect

set lengths [lmap members $chains {llength $members}]
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, [dict size $second_after] synchronizers kept whole"
