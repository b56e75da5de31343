# trim the tree builder's delay chains
# The builder balances the free and singly gated branches against the doubly gated ones with
# chains of delay buffers, and overshoots by up to a few of them: the return-bus registers sat
# 48 ps after the mean at SS, which broke hold from lrb_in_data on 600 bits. Each chain loses as
# many buffers as its registers' mean lies above the mean of every register. An inner chain waits
# for the next pass when a chain above it has changed.
proc delay_buffers_above {iterm} {
  set buffers {}
  while {$iterm ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend buffers [$inst getName]
    }
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $buffers
}

proc trim_delay_chains {step_ps {skip {}}} {
  set block [ord::get_db_block]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach pin $skip {
    dict unset registers $pin
  }
  set total 0.0
  set below {}
  dict for {pin corners} $registers {
    set time [expr {[dict get $corners slow] * 1e12}]
    set total [expr {$total + $time}]
    foreach buffer [delay_buffers_above [lindex [sta::sta_to_db_pin $pin] 0]] {
      dict lappend below $buffer $time
    }
  }
  set mean [expr {$total / [dict size $registers]}]

  # buffers with the same registers below them form one chain
  set chains {}
  dict for {buffer times} $below {
    dict lappend chains [format "%d %.3f" [llength $times] [tcl::mathop::+ {*}$times]] $buffer
  }

  set removed {}
  set moved {}
  foreach key [lsort -decreasing -integer -index 0 [dict keys $chains]] {
    set buffers [lsort -dictionary [dict get $chains $key]]
    set times [dict get $below [lindex $buffers 0]]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set count [expr {min([llength $buffers], int(floor($offset / $step_ps)))}]
    if {$count < 1} continue
    set above [delay_buffers_above [[$block findInst [lindex $buffers 0]] findITerm A]]
    set nested 0
    foreach buffer $above {
      if {[dict exists $moved $buffer]} {
        set nested 1
      }
    }
    if {$nested} continue
    foreach buffer $buffers {
      dict set moved $buffer 1
    }
    puts [format "trim %s: %d registers %.1f ps after the mean of %.1f ps, %d of %d buffers removed" \
      [lindex $buffers 0] [llength $times] $offset $mean $count [llength $buffers]]
    foreach buffer [lrange $buffers 0 [expr {$count - 1}]] {
      lappend removed $buffer
    }
  }

  # remove_buffers with an empty or unmatched argument strips every buffer, the clock tree too
  if {[llength $removed]} {
    set before [llength [$block getInsts]]
    remove_buffers {*}$removed
    if {$before - [llength [$block getInsts]] != [llength $removed]} {
      error "trim_delay_chains: remove_buffers took [expr {$before - [llength [$block getInsts]]}] buffers for [llength $removed]"
    }
  }
  return [llength $removed]
}

# arrivals at each corner, read while axi_clk is undefined
proc corner_arrivals {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    return {}
  }
  return [dict get $times core_clk]
}

proc register_means {{skip {}}} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach pin $skip {
    dict unset registers $pin
  }
  set sums {}
  dict for {pin corners} $registers {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# register clock pins below a clock gate, through buffers, inverters and further gates
proc gate_registers {gate} {
  set found {}
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      # the builder's dummy loads have no output net
      if {[string match clkload* [get_name $cell]]} continue
      if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

proc mean_arrivals {pins} {
  set sums {}
  foreach pin $pins {
    dict for {corner time} [corner_arrivals $pin] {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Moves the clock input of a gate to the net of another buffer of its tree. The offsets of
# its sinks from the register mean come in per corner (seconds). With the rule nearest, the tap
# that brings them closest to the target at every corner is taken, up the tree or down a chain
# of single buffers, and only if it gains. With the rule before, the nearest tap up the tree that
# brings them to the target or earlier at every corner.
proc advance_gate {gate offsets target rule} {
  set clock_pin {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pin $pin
    }
  }
  if {[llength $clock_pin] != 1} {
    error "advance_gate: [get_full_name $gate] has no single clock input"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set start [expr {$driver eq "" ? {} : [corner_arrivals $driver]}]
  if {![dict size $start]} {
    puts "advance [get_full_name $gate]: no clock arrival at its driver"
    return {}
  }

  # taps up the tree, nearest first, then down a chain of single buffers
  set taps {}
  set pin $driver
  while {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$pin eq ""} break
    lappend taps $pin
  }
  if {$rule eq "nearest"} {
    set pin $driver
    while {1} {
      set buffers {}
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend buffers $cell
        }
      }
      if {[llength $buffers] != 1} break
      set pin [get_pins -of_objects [lindex $buffers 0] -filter "direction == output"]
      lappend taps $pin
    }
  }

  set best ""
  set best_error [tcl::mathfunc::max {*}[lmap {corner offset} $offsets {expr {abs($offset - $target)}}]]
  set current_error $best_error
  foreach pin $taps {
    set times [corner_arrivals $pin]
    if {![dict size $times]} continue
    set error 0.0
    set latest -1.0
    dict for {corner offset} $offsets {
      set moved [expr {$offset - ([dict get $start $corner] - [dict get $times $corner])}]
      set error [expr {max($error, abs($moved - $target))}]
      set latest [expr {max($latest, $moved)}]
    }
    if {$rule eq "before" && $latest <= $target} {
      set best $pin
      set best_error $error
      break
    }
    if {$rule eq "nearest" && $error < $best_error} {
      set best $pin
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts "advance [get_full_name $gate]: no better tap than [get_full_name $driver]"
    return {}
  }

  puts [format "advance %s: clock from %s to %s, %.1f ps from the target instead of %.1f ps" \
    [get_full_name $gate] [get_full_name $driver] [get_full_name $best] \
    [expr {$best_error * 1e12}] [expr {$current_error * 1e12}]]
  return [list [lindex [sta::sta_to_db_pin $clock_pin] 0] [sta::sta_to_db_net [get_nets -of_objects $best]]]
}

# The moves are chosen first and made together, since timing is stale after the first one.
proc move_clock_inputs {moves} {
  foreach {iterm net} $moves {
    $iterm disconnect
    $iterm connect $net
  }
  return [expr {[llength $moves] / 2}]
}

proc format_offsets {offsets} {
  join [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner [expr {$offset * 1e12}]}] ", "
}

# the registers below a gate at the target from the mean of the other registers
proc balance_gate_branch {gate_name target {move 1}} {
  set gate [get_cells $gate_name]
  set registers [gate_registers $gate]
  set means [register_means $registers]
  set arrivals [mean_arrivals $registers]
  set offsets [dict map {corner time} $arrivals {expr {$time - [dict get $means $corner]}}]
  puts "branch $gate_name: [llength $registers] registers, [format_offsets $offsets] from the mean"
  if {!$move} {
    return 0
  }
  return [move_clock_inputs [advance_gate $gate $offsets $target nearest]]
}

# Every macro clock pin no later than the register mean at each corner. The gate of a pin within
# half the margin of the mean or later is moved to a tap that brings the pin the margin ahead of
# it, because the wire to the new tap is known only once it is estimated.
proc balance_macro_pins {margin {move 1}} {
  set means [register_means]
  set moves {}
  foreach pin [get_pins -quiet -hierarchical {*u_macro/rclk *u_macro/wclk}] {
    set offsets [dict map {corner time} [corner_arrivals $pin] {expr {$time - [dict get $means $corner]}}]
    if {![dict size $offsets]} {
      error "macro clock [get_full_name $pin] has no core_clk arrival"
    }
    set late [tcl::mathfunc::max {*}[dict values $offsets]]
    puts "macro clock [get_full_name $pin]: [format_offsets $offsets] from the mean"
    if {!$move || $late <= -$margin / 2} continue
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lappend moves {*}[advance_gate $gate $offsets [expr {-$margin}] before]
  }
  return [move_clock_inputs $moves]
}

# split leaf clusters
# The builder's H-tree ends at regions of up to 15 or so sinks whatever the cluster settings, and
# in the drain FIFO such a region spans up to 29 x 20 um, whose routed leaf net gave 68 ps of slew
# at TT. A larger buffer gains 3 ps there, since the wire sets it. A leaf whose registers span more
# than the limit (half perimeter, um) is split across its longer side, and the far half gets a
# buffer of its own on the same parent net. The builder's dummy load stays with the first half.
proc split_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$output eq "NULL" || $net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || [string match clkload* [[$iterm getInst] getName]]} continue
      if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 8} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height) / double($dbu) > $limit} {
      lappend leaves [list $inst $sinks [expr {$width >= $height ? 1 : 2}]]
    }
  }

  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set count 0
  foreach leaf $leaves {
    lassign $leaf inst sinks axis
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set name [$inst getName]
    set buffer [odb::dbInst_create $block $master ${name}_split]
    set net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach sink [lrange $sinks $half end] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }

    # each buffer at the centre of its own half
    foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] cell [list $inst $buffer] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / double([llength $part]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr count
  }
  if {$count} {
    global_connect
  }
  puts "split_leaves: $count leaf clusters over $limit um split"
  return $count
}

# delay early gates
# The builder leaves some gated branches without delay buffers well ahead of the mean, which the
# trim above cannot reach. A register-group gate whose registers arrive more than one step before
# the mean of all registers at SS gets as many delay buffers ahead of its clock input as whole
# steps fit in that lead.
proc delay_early_gates {step_ps} {
  set block [ord::get_db_block]
  set means [register_means]
  set mean [expr {[dict get $means slow] * 1e12}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set macros [::clock_arrival::macros]
  set delays {}
  foreach gate [get_cells -quiet -hierarchical *] {
    if {![string match ICG* [get_property $gate ref_name]]} continue
    set registers [gate_registers $gate]
    if {![llength $registers]} continue

    # block gates and macro port gates stay as they are
    set skip 0
    foreach pin $registers {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        set skip 1
      }
    }
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set skip 1
        }
      }
    }
    if {$skip} continue
    set arrivals [mean_arrivals $registers]
    if {![dict exists $arrivals slow]} continue
    set lead [expr {$mean - [dict get $arrivals slow] * 1e12}]
    set count [expr {int(floor($lead / $step_ps))}]
    if {$count >= 1} {
      lappend delays [sta::sta_to_db_inst $gate] $count $lead
    }
  }

  set added 0
  foreach {inst count lead} $delays {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name [$inst getName]_delay$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $iterm disconnect
    $iterm connect $net
    puts [format "delay %s: registers %.1f ps before the mean of %.1f ps, %d buffers" [$inst getName] \
      $lead $mean $count]
    incr added $count
  }
  if {$added} {
    global_connect
  }
  return $added
}
