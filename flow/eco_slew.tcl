# clock-pin slew at TT on the routed block, after the skew round
# Release 1.2's placement put u_trst_sync.first_stage beside the jtag_trst_n pin, 66 um east of
# the other loads of its jtag_tck leaf net, and its clock pin came to 62.1 ps at TT against the
# limit of 60 ps (doc/spec.rst, Clock tree). Each clock pin over the target moves, with every
# other pin of its net over the target, to a second buffer of the driver's cell beside the
# driver, driven by the same net above. The new net then carries only the far loads, and the
# old one loses its longest branch. The routing round (flow/eco_route.tcl) routes the changed
# nets before the FF and SS rounds time them.
set platform $::env(PLATFORM_DIR)
set target $::env(VSDB_ECO_SLEW_TARGET)
set out $::env(VSDB_ECO_REPORTS)
file mkdir $out

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source $platform/fastroute.tcl
exec env VSDB_EXTRACT_IN=$::env(VSDB_ECO_IN) VSDB_EXTRACT_SPEF=$out/slew.spef PLATFORM_DIR=$platform \
  openroad -no_init -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef $out/slew.spef

# register and macro clock pins over the target, by net
set worst 0
set over [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend over [[$iterm getNet] getName] [list $iterm $slew]
}
if {$worst == 0} {
  error "eco slew: no clock pin timed"
}
puts [format "eco slew: worst clock pin %.1f ps at TT, target %.1f ps, %d nets over" $worst $target [dict size $over]]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

set touched {}
set count 0
dict for {name pins} $over {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "eco slew: $name is driven by [$driver getName], not a buffer"
  }
  set upper [$input getNet]
  set loads [llength [$net getITerms]]
  incr loads -1
  if {[llength $pins] == $loads} {
    error "eco slew: every load of $name is over the target"
  }

  incr count
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_slew_split_$count]
  set buffer_net [odb::dbNet_create $block eco_slew_split_net_$count]
  $buffer_net setSigType CLOCK
  $buffer_net setNonDefaultRule [$net getNonDefaultRule]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $buffer_net
  foreach entry $pins {
    lassign $entry iterm slew
    $iterm disconnect
    $iterm connect $buffer_net
    puts [format "eco slew: %s/%s %.1f ps, from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      $slew $name [$buffer getName]]
  }
  foreach changed [list $net $upper $buffer_net] {
    dict set touched [$changed getName] $changed
  }
}
puts "eco slew: $count nets split"

# only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco slew: [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion

write_db $::env(VSDB_ECO_OUT)
