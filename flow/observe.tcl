# capture observation taps
# Each kit XOR of an observation tree first shares its net with a macro input pin. Repair and hold
# buffers put in front of the pin split that net, and the XOR would then watch the driver's side
# only. The pairing is recorded once, after the floorplan, and every later stage moves each XOR
# input back onto the net that reaches its pin.
# Bit i of a wrapper's observed word and bit i + p meet in XOR g_pair[i] (p is 70 for a 64x64 and
# 51 for a 32x46). The word is, from bit 0: read enable, read address, write enable, write address,
# write data and write mask.
proc observe_pin {master bit} {
  if {$master eq "fakeregfile_64x64"} {
    set fields {ren_in 1 raddr_in 6 wen_in 1 waddr_in 6 wdata_in 64 wmask_in 64}
  } else {
    set fields {ren_in 1 raddr_in 5 wen_in 1 waddr_in 5 wdata_in 46 wmask_in 46}
  }
  foreach {pin width} $fields {
    if {$bit < $width} {
      return [expr {$width == 1 ? $pin : "$pin\[$bit\]"}]
    }
    set bit [expr {$bit - $width}]
  }
  error "observe: bit out of range for $master"
}

proc observe_record {} {
  set block [ord::get_db_block]
  set count 0
  set split 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.g_pair\\\[(\d+)\\\]\.u_pair\.u_xor$} [$inst getName] -> wrapper index]} {
      continue
    }
    set macro [$block findInst $wrapper.u_macro]
    if {$macro eq "NULL"} {
      error "observe: no macro in $wrapper"
    }
    set master [[$macro getMaster] getName]
    set offset [expr {$master eq "fakeregfile_64x64" ? 70 : 51}]
    foreach pin {A B} bit [list $index [expr {$index + $offset}]] {
      set macro_pin [observe_pin $master $bit]
      set iterm [$macro findITerm $macro_pin]
      if {$iterm eq "NULL"} {
        error "observe: [$macro getName] has no pin $macro_pin"
      }
      if {[$iterm getNet] ne [[$inst findITerm $pin] getNet]} {
        incr split
      }
      odb::dbStringProperty_create $inst "observe_$pin" "[$macro getName]|$macro_pin"
      incr count
    }
  }
  if {$count == 0} {
    error "observe: no observation XOR found"
  }
  puts "observe: $count XOR inputs paired with macro pins, $split of them on another net"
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
