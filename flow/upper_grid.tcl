# The grid above the routing layers (M8 and M9 straps, the V7 and V8 cuts onto them) is taken off
# for detailed routing and put back unchanged after it, in the same session. Signals stop at M7, so
# no signal shape meets these shapes or their cut spacing: the V7 cuts stand inside the M7 straps,
# which stay. The router otherwise loads their 59,187 shapes (1.1 million cuts) into the workers
# it sets up, which took a large share of its time (runs/route-04.rst).
# Sourced by flow/drt_pre.tcl (with flow/drt_post.tcl) and by flow/route_resume.tcl.

proc vsdb_upper_grid_shapes {} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} continue
          if {[[$via getBottomLayer] getName] ni {M7 M8}} continue
        } elseif {[[$sbox getTechLayer] getName] ni {M8 M9}} {
          continue
        }
        lappend shapes [list $swire $sbox]
      }
    }
  }
  return $shapes
}

proc vsdb_upper_grid_take_off {} {
  set ::vsdb_upper_grid {}
  set count 0
  foreach entry [vsdb_upper_grid_shapes] {
    lassign $entry swire sbox
    if {[$sbox isVia]} {
      lassign [$sbox getViaXY] x y
      lappend ::vsdb_upper_grid [list $swire via [[$sbox getBlockVia] getName] $x $y [$sbox getWireShapeType]]
    } else {
      lappend ::vsdb_upper_grid [list $swire wire [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] \
        [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType] [$sbox getDirection]]
    }
    odb::dbSBox_destroy $sbox
    incr count
  }
  if {$count == 0} { error "upper grid: no shape above M7 found" }
  puts "upper grid: $count shapes taken off for detailed routing"
}

proc vsdb_upper_grid_put_back {} {
  if {![info exists ::vsdb_upper_grid] || [llength $::vsdb_upper_grid] == 0} {
    error "upper grid: nothing was taken off in this session"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach shape $::vsdb_upper_grid {
    if {[lindex $shape 1] eq "via"} {
      lassign $shape swire kind name x y type
      set via [$block findVia $name]
      if {$via eq "NULL"} { error "upper grid: via $name is gone" }
      odb::dbSBox_create $swire $via $x $y $type
    } else {
      lassign $shape swire kind layer x0 y0 x1 y1 type dir
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 $type $dir
    }
  }
  set count [llength [vsdb_upper_grid_shapes]]
  if {$count != [llength $::vsdb_upper_grid]} {
    error "upper grid: [llength $::vsdb_upper_grid] shapes taken off, $count back"
  }
  puts "upper grid: $count shapes put back"
  set ::vsdb_upper_grid {}
}
