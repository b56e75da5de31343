# abstract LEF from the final database
set out $::env(VSDB_HANDOFF)
set work $out/work
file mkdir $work

read_db $::env(VSDB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Every signal layer is covered, as the flow's abstracts are. The supply pins are the M9 straps
# under each bump of their net, and the rest of the grid on M8 and M9 is an obstruction, so that
# the chip lands its bumps where the block's grid was analysed for IR drop.
write_abstract_lef -bloat_occupied_layers $work/vsdb.lef
source flow/bumps.tcl

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set half [expr {round($bump_pad / 2.0 * $dbu)}]
set pins {VDD {} VSS {}}
set m9_obstructions {}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      set covered {}
      foreach bump $bumps {
        lassign $bump net x y
        if {$net ne $supply} continue
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {[$box xMin] < $x - $half || [$box xMax] > $x + $half} continue
        set bottom [expr {max([$box yMin], $y - $half)}]
        set top [expr {min([$box yMax], $y + $half)}]
        if {$bottom >= $top} continue
        dict lappend pins $supply [list [$box xMin] $bottom [$box xMax] $top]
        lappend covered [list $bottom $top]
      }
      set from [$box yMin]
      foreach span [lsort -integer -index 0 $covered] {
        if {[lindex $span 0] > $from} {
          lappend m9_obstructions [list [$box xMin] $from [$box xMax] [lindex $span 0]]
        }
        set from [lindex $span 1]
      }
      if {$from < [$box yMax]} {
        lappend m9_obstructions [list [$box xMin] $from [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength [dict get $pins $supply]]} {
    error "no M9 strap of $supply lies under one of its bumps"
  }
}

set handle [open $work/vsdb.lef]
set lines [split [read $handle] \n]
close $handle
set abstract {}
set skip ""
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    set use [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
    lappend abstract $line "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
    foreach rect [dict get $pins $supply] {
      lappend abstract "        RECT  [join [lmap value $rect {microns $value}]] ;"
    }
    lappend abstract "    END"
    set skip "  END $supply"
    continue
  }
  if {$line eq "  OBS"} {
    set skip OBS
    lappend abstract $line
    continue
  }
  if {$skip eq "OBS"} {
    if {$line eq "  END"} {
      lappend abstract "    LAYER M8 ;" "     RECT  0 0 [microns [$die dx]] [microns [$die dy]] ;" "    LAYER M9 ;"
      foreach rect $m9_obstructions {
        lappend abstract "     RECT  [join [lmap value $rect {microns $value}]] ;"
      }
      lappend abstract $line
      set skip ""
    } elseif {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set keep [regexp {^M[1-7]$} $layer]
      if {$keep} {
        lappend abstract $line
      }
    } elseif {$keep} {
      lappend abstract $line
    }
    continue
  }
  if {$skip ne ""} {
    if {$line eq $skip} {
      lappend abstract $line
      set skip ""
    }
    continue
  }
  lappend abstract $line
}
set handle [open $out/vsdb.lef w]
puts -nonewline $handle [join $abstract \n]
close $handle
