# ----------------------------------------------------------------------
# handoff_views.tcl : SPEF and timing model of one corner
# ----------------------------------------------------------------------

# ---- corner ----------------------------------------------------------

set corner $::env(MPCE_HANDOFF_CORNER)
switch -- $corner {
    ss      { set libs $::env(WC_NLDM_LIB_FILES) }
    tt      { set libs $::env(TC_NLDM_LIB_FILES) }
    ff      { set libs $::env(BC_NLDM_LIB_FILES) }
    default { error "handoff_views: MPCE_HANDOFF_CORNER must be ss, tt or ff, not '$corner'" }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(MPCE_HANDOFF_ODB)

# ---- parasitics ------------------------------------------------------

# The platform has one set of extraction rules, so the three corners
# differ only in their cell views. Only signal nets are extracted, and
# they stay below M8, so the M8 and M9 resistance that the final report
# sets is not needed here.
set out $::env(MPCE_HANDOFF_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/mpce_$corner.spef
read_spef $out/mpce_$corner.spef
report_parasitic_annotation

# ---- timing model ----------------------------------------------------

# The model is written from constraints/mpce_model.sdc, which has no input
# driver, because write_timing_model would count the driving cell of
# core_clk into every arc.
read_sdc $::env(MPCE_HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name mpce_$corner -cell_name mpce $out/mpce_$corner.lib
