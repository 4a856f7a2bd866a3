# ----------------------------------------------------------------------
# report_place.tcl : placed size and slow-corner timing
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The flow times scan_en free; these figures are for functional mode.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# ---- size ------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set flops 0
set slvt  0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type ne "CORE"} continue
    incr cells
    if {[string match "*_SL" [$master getName]]} { incr slvt }
    if {[string match "ICG*" [$master getName]]} { incr gates }
    if {[string match "SDFH*" [$master getName]]} { incr flops }
}
puts [format "REPORT placed_cells %d" $cells]
puts [format "REPORT scan_flops %d" $flops]
puts [format "REPORT clock_gates %d" $gates]
puts [format "REPORT slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
report_design_area

# ---- slow corner -----------------------------------------------------

# worst_slack_cmd returns seconds, which print as -0.0 at this format.
# worst_slack converts to the SDC's unit (ps).
puts [format "REPORT wns_slow_ps %.1f" [sta::worst_slack -max -corner slow]]
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end -fields {slew cap}

# Next-state path of the entry decision, which keeps 200 ps for the
# revision A1 detour through a spare island.
set next_state [get_pins -quiet {u_cmd_pipe.wb_data*/D}]
if {[llength $next_state] == 0} {
    error "no write-back register found in u_cmd_pipe"
}
report_checks -path_delay max -corner slow -to $next_state -format full_clock_expanded
puts [format "REPORT next_state_slack_ps %.1f" \
    [get_property [lindex [find_timing_paths -path_delay max -to $next_state -corner slow] 0] slack]]
