# capture observation taps
# Each kit XOR of an observation tree first shares its net with a macro input pin. Repair and hold
# buffers put in front of the pin split that net, and the XOR would then watch the driver's side
# only. The pairing is recorded once, after the floorplan, and every later stage moves each XOR
# input back onto the net that reaches its pin.
proc observe_record {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "XOR2x1_ASAP7_75t_L" || ![string match "*g_pair*u_pair*" [$inst getName]]} {
      continue
    }
    foreach pin {A B} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          odb::dbStringProperty_create $inst "observe_$pin" \
            "[[$iterm getInst] getName]|[[$iterm getMTerm] getName]"
          incr count
          break
        }
      }
    }
  }
  if {$count == 0} {
    error "observe: no observation XOR shares a net with a macro pin"
  }
  puts "observe: $count XOR inputs paired with macro pins"
}

# returns the nets whose loads changed
proc observe_reconnect {} {
  set block [ord::get_db_block]
  set changed {}
  set paired 0
  foreach inst [$block getInsts] {
    foreach pin {A B} {
      set property [odb::dbStringProperty_find $inst "observe_$pin"]
      if {$property eq "NULL"} continue
      incr paired
      lassign [split [$property getValue] "|"] macro_name macro_pin
      set macro [$block findInst $macro_name]
      if {$macro eq "NULL"} {
        error "observe: macro $macro_name not found"
      }
      set target [[$macro findITerm $macro_pin] getNet]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq $target} continue
      $iterm disconnect
      $iterm connect $target
      lappend changed $net $target
    }
  }
  if {$paired == 0} {
    error "observe: no recorded observation taps"
  }
  puts "observe: [expr {[llength $changed] / 2}] of $paired taps moved to their macro pin's net"
  return [lsort -unique $changed]
}
