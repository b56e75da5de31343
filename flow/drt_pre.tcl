# before detailed routing: the grid above M7 comes off (flow/upper_grid.tcl)
source [file join [file dirname [info script]] upper_grid.tcl]
vsdb_upper_grid_take_off
