# ----------------------------------------------------------------------
# detail_place_pre.tcl : settings ahead of detailed placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/unblock.tcl
