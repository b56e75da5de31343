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

proc trim_delay_chains {step_ps} {
  set block [ord::get_db_block]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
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
