# ----------------------------------------------------------------------
# handoff_sdc.tcl : one mode's SDC as read on the routed block
# ----------------------------------------------------------------------

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(MPCE_HANDOFF_ODB)
read_spef $::env(MPCE_HANDOFF_DIR)/mpce_ss.spef

# The flow's settings for scan_en and the next-state reserve come with the
# flow's environment. They are dropped, so that the SDC is the one that
# sign-off reads.
unset -nocomplain ::env(MPCE_SCAN_EN_FREE) ::env(MPCE_NEXT_STATE_RESERVE)

# The port budgets count from the mean clock arrival of the built tree.
set mode $::env(MPCE_HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(MPCE_ROOT)/constraints/mpce_$mode.sdc
write_sdc -no_timestamp $::env(MPCE_HANDOFF_DIR)/mpce_$mode.sdc
