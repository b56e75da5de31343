# M8 and M9 carry only the grid and have no resistance in the platform, which stops the
# report's extraction and power-grid steps (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
