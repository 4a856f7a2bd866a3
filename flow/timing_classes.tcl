# ----------------------------------------------------------------------
# timing_classes.tcl : failing endpoints grouped by register
# ----------------------------------------------------------------------
#
# Run through the flow's make with RUN_SCRIPT on a WORK_HOME whose
# results hold 5_1_grt.odb, and TRIAL_CORNER slow (setup) or fast (hold).
# One corner is loaded, as sign-off times it.

set corner $::env(TRIAL_CORNER)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(MPCE_SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_worst_slack -$delay
report_tns -$delay
set kinds [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -slack_max 0] {
  set pin [get_property $path endpoint]
  set ep [get_full_name $pin]
  set s [get_property $path slack]
  set k $ep
  regsub -all {\[[0-9]+\]} $k {[*]} k
  regsub {\$[^/]*} $k {} k
  if {[string match "*/ENA" $ep]} { set k "clock-gate enables" }
  if {![dict exists $kinds $k]} { dict set kinds $k [list 0 0.0] }
  lassign [dict get $kinds $k] c w
  dict set kinds $k [list [expr {$c+1}] [expr {min($w,$s)}]]
}
foreach k [dict keys $kinds] { lassign [dict get $kinds $k] c w; puts [format "GROUP %-60s %5d %8.1f" $k $c $w] }
