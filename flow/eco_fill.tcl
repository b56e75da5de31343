# fill of the ECO's routed database
# The fill and decap cells of every threshold voltage whose library is loaded: the block holds
# LVT and SLVT cells, and the placer needs fill of each implant (route-02's ECO stopped on "No
# fillers found for SLVTN" with the LVT cells alone).
read_db $::env(VSDB_ECO_IN)
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLERxp5|FILLER|DECAPx1|DECAPx2|DECAPx4|DECAPx6|DECAPx10)_ASAP7_75t_\w+$} [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
if {[llength $fill_cells] == 0} {
  error "eco: no fill cells in the loaded libraries"
}
puts "eco fill: [llength $fill_cells] fill and decap cells"
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(VSDB_ECO_OUT)
