# scan flops
# The flow's scan_replace fails on this kit, so each DFFHQN or DFFLQN is rebuilt as the SDFH or
# SDFL of the same drive under its own name. The twins have QN only, so every chain inverts.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_}]
  if {$twin_name eq [$master getName]} continue

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# register-group gates
# Synthesis tied the SE pin of its own clock gates low. Every gate that clocks flops is joined to
# scan_en so that shift reaches the flops behind it. The macro port gates keep SE low, because the
# macros are held idle while scan_en is high.
proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return 1
    }
    if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [clocks_flops [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie eq $scan_enable || ![clocks_flops [[$inst findITerm GCLK] getNet]]} continue

  set driver ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "clock gate [$inst getName] has SE on [$tie getName], which is not tied low"
  }
  $enable disconnect
  $enable connect $scan_enable
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie
  }
  incr joined
}
puts "scan swap: $joined clock gates joined to scan_en"

# test controls free in the flow
# The functional constraints hold scan_en and test_mode low. From here on the flow times them free,
# so that shift and capture paths are timed and get hold repair too.
unset_case_analysis [get_ports {test_mode scan_en}]

# capture observation taps, before any repair buffer splits them
source [file join [file dirname [info script]] observe.tcl]
observe_record
