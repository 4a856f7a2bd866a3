# ----------------------------------------------------------------------
# a1_narrow.tcl : second routing pass of a group, spacing rule on M4 and M5
# ----------------------------------------------------------------------

# Runs flow/a1_route.tcl on the group's routed copy with the rule a1_space
# narrowed to M4 and M5 (see there).
set ::a1_pass narrow
source $::env(MPCE_ROOT)/flow/a1_route.tcl
