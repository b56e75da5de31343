# clock tree
# BUFx12 halves BUFx24's input load on the leaf nets, which the idle power budget carries.
export PRE_CTS_TCL = $(VSDB_FLOW)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VSDB_FLOW)/cts_post.tcl
export VSDB_HOLD_BUFFER_PERCENT = 12
