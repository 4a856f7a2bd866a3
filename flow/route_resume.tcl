# ----------------------------------------------------------------------
# route_resume.tcl : detailed routing again from a saved route
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1 -drc_report_iter_step 5 \
    {*}[expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] \
              ? [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)] : {}}]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
