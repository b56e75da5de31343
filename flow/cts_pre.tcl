# clock wires
# The platform's clock wire estimate (51 ohm/um) is a lower-layer figure. The tree's trunks run
# on M5, at 19 ohm/um, so the tree is sized and timed with that layer's resistance and capacitance.
set_wire_rc -clock -layer M5

# gated branch of the axi clock
# The tree builder stops a clock at a generated clock's pin, so with axi_clk defined the core
# tree was balanced to the AXI gate and the AXI registers came 207 ps after the core registers
# at SS. Without it the core tree is balanced through the gate to those registers. The clock is
# defined again when the constraints are read after the tree, once the branch is balanced.
delete_generated_clock [get_clocks axi_clk]

# register-group gates by region
# Synthesis gives each enable one gate, and a bit-sliced register file spreads one enable's
# registers over the whole file: each of the 64 drain FIFO entries had its 56 registers over
# about 50 x 40 um, and the 64 gates and the roots of their trees stood together in the middle
# of it (runs/route-06.rst). A gate of at most VSDB_GATE_MAX_SINKS registers that span more than
# VSDB_GATE_SPAN um gets a copy for each region of its registers, halved along the longer side
# while a half keeps at least VSDB_GATE_MIN_SINKS registers, and each copy is placed at the
# centre of its own registers. Every copy takes the same clock, enable and test enable, so the
# gated clock is the same. Larger groups get a balanced tree of their own from the builder.
proc gate_regions {sinks span min_sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2 * $min_sinks} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [gate_regions [lrange $sinks 0 [expr {$half - 1}]] $span $min_sinks] \
    [gate_regions [lrange $sinks $half end] $span $min_sinks]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(VSDB_GATE_SPAN) * $dbu}]
set gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
      set sinks {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] && [llength $sinks] <= $::env(VSDB_GATE_MAX_SINKS)} {
    lappend gates $gate $sinks
  }
}
set copies 0
set split 0
foreach {gate sinks} $gates {
  set regions [gate_regions $sinks $span $::env(VSDB_GATE_MIN_SINKS)]
  if {[llength $regions] < 2} continue
  incr split
  set name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach region $regions {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] ${name}_region$index]
      set region_net [odb::dbNet_create $block [$net getName]_region$index]
      $region_net setSigType [$net getSigType]
      foreach input {CLK ENA SE} {
        [$cell findITerm $input] connect [[$gate findITerm $input] getNet]
      }
      [$cell findITerm GCLK] connect $region_net
      foreach sink $region {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $region_net
      }
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $region {lindex $sink 1}]] / double([llength $region]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $region {lindex $sink 2}]] / double([llength $region]))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "gate regions: $split gates over $::env(VSDB_GATE_SPAN) um split, $copies copies added"

# macro port gates beside their clock pins
# Each macro clock pin is driven by its own gate in the wrapper, which the placer put near the
# enable logic, up to 60 um from the pin (0.36 ns of slew at SS on that wire). The gate is moved in
# front of its pin, west of the macro's halo, before the tree is built, so that the tree reaches
# it there and the pin sees a short wire. Two gates on one spot made the tree builder drop one of
# them from the tree, so each has a place of its own. Detailed placement legalizes them after the
# tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    lassign [$iterm getAvgXY] found x y

    # east end of the row that holds the pin, west of the macro
    set edge ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y < [$box yMin] || $y >= [$box yMax] || [$box xMax] > [[$macro getBBox] xMin]} continue
      if {$edge eq "" || [$box xMax] > [lindex $edge 0]} {
        set edge [list [$box xMax] [$box yMin]]
      }
    }
    if {!$found || $edge eq ""} {
      error "no row in front of [$macro getName]/[[$iterm getMTerm] getName]"
    }
    # a second gate at the same row end goes west of the first
    dict incr used $edge [[$gate getMaster] getWidth]
    lassign $edge x y
    set x [expr {$x - [dict get $used $edge]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "macro gate %s moved to %.3f %.3f, beside %s/%s" [$gate getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$macro getName] [[$iterm getMTerm] getName]]
  }
}

# clock cell spacing
# In route-01 the drain's register-group gates and their leaf buffers stood at 88% density in one
# spot, which held a sixth of the router's first markers and every marker of its last five
# iterations. Padding the clock cells spreads them when the tree is legalized.
set_placement_padding -masters {BUFx12_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx5_ASAP7_75t_L} -left 2 -right 2
