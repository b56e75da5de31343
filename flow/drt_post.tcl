# after detailed routing, in the same session: the grid above M7 goes back unchanged
vsdb_upper_grid_put_back
