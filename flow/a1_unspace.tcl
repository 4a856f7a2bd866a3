# ----------------------------------------------------------------------
# a1_unspace.tcl : last routing pass of a group, without the spacing rule
# ----------------------------------------------------------------------

# Runs flow/a1_route.tcl on the group's routed copy with the rule a1_space
# taken off its nets (see there).
set ::a1_pass plain
source $::env(MPCE_ROOT)/flow/a1_route.tcl
