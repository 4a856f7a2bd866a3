# ----------------------------------------------------------------------
# cts_repair.tcl : setup repair on the built tree
# ----------------------------------------------------------------------

# Setup only: this session holds both corners, and the slow corner's
# setup is timed right there. Hold follows in one session a corner
# (flow/hold_corner.tcl), because with both corners loaded the fast
# corner gets the slow corner's ctrl_clk latency.

# ---- before ----------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- repair ----------------------------------------------------------

repair_timing_helper -setup
source $::env(FLOW_DIR)/unblock.tcl
detailed_placement
check_placement -verbose
global_connect

# ---- after -----------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns
