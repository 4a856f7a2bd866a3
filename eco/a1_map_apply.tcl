# ----------------------------------------------------------------------
# a1_map_apply.tcl : gate edits of the A1 ECO without routing
# ----------------------------------------------------------------------

# Runs flow/a1_eco.tcl on MPCE_A1_IN with both routers stubbed, so that
# only the map's gate edits are made and written to MPCE_A1_OUT.edit. A
# database without wires (5_1_grt.odb) is enough. The script stops at
# the detailed route on purpose.
rename global_route {}
proc global_route {args} {}

rename detailed_route {}
proc detailed_route {args} {
    error "a1_map_apply: stopped before the detailed route"
}

if {[catch {source $::env(MPCE_ROOT)/flow/a1_eco.tcl} message]} {
    puts "a1_map_apply: $message"
}
if {![file exists $::env(MPCE_A1_OUT).edit]} {
    puts "a1_map_apply: no edited database written"
    exit 1
}
