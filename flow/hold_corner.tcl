# ----------------------------------------------------------------------
# hold_corner.tcl : hold repair with one corner loaded
# ----------------------------------------------------------------------
#
# MPCE_HOLD_CORNER  fast or slow: the corner whose views are loaded
# MPCE_HOLD_IN      database to read, in RESULTS_DIR
# MPCE_HOLD_OUT     database to write, in RESULTS_DIR
#
# With both corners loaded, OpenSTA gives ctrl_clk the slow corner's
# latency up to its gate at the fast corner too, so a hold repair in that
# session sees ctrl_clk about 200 ps late at FF. In run q1 the repair of
# the two-corner session added about 9,800 hold buffers, many of them on
# core_clk to ctrl_clk paths that meet hold at FF with the true latency,
# and it still left 124 misses (worst -8.2 ps) on paths launched by
# ctrl_clk. Hold is therefore repaired here, one corner a session, as
# sign-off times it: the fast corner first, then the slow one. Setup is
# repaired at the tree stage (flow/cts_repair.tcl); each session here
# reports the setup slack of its corner so that the cost of the hold
# buffers shows at SS.

set corner $::env(MPCE_HOLD_CORNER)
switch -- $corner {
    fast    { set libs $::env(FAST_LIB_FILES) }
    slow    { set libs $::env(SLOW_LIB_FILES) }
    default { error "hold_corner: MPCE_HOLD_CORNER must be fast or slow, not '$corner'" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(MPCE_HOLD_IN)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(MPCE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ---- repair ----------------------------------------------------------

puts "hold_corner: $corner corner, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/detail_place_pre.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "hold_corner: $corner corner, after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "hold_corner: [llength [get_cells *]] instances"

write_db $::env(RESULTS_DIR)/$::env(MPCE_HOLD_OUT)
