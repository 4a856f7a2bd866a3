# ----------------------------------------------------------------------
# handoff_abstract.tcl : LEF abstract of the routed block
# ----------------------------------------------------------------------

read_db $::env(MPCE_HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(MPCE_HANDOFF_DIR)/mpce.lef
