# ----------------------------------------------------------------------
# handoff_sta.tcl : netlist, SPEF and one mode's SDC read into OpenSTA
# ----------------------------------------------------------------------

set dir    $::env(MPCE_HANDOFF_DIR)
set mode   $::env(MPCE_HANDOFF_MODE)
set corner $::env(MPCE_HANDOFF_CORNER)

# ---- libraries and netlist -------------------------------------------

# One corner a session, as sign-off times it: with several corners loaded,
# ctrl_clk gets the slow corner's latency up to its gate at the others.
switch -- $corner {
    ss      { set libs $::env(WC_NLDM_LIB_FILES) }
    tt      { set libs $::env(TC_NLDM_LIB_FILES) }
    ff      { set libs $::env(BC_NLDM_LIB_FILES) }
    default { error "handoff_sta: MPCE_HANDOFF_CORNER must be ss, tt or ff, not '$corner'" }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_verilog $dir/mpce.v
link_design mpce

# ---- parasitics ------------------------------------------------------

read_spef $dir/mpce_$corner.spef
report_parasitic_annotation

# A driver may lack parasitics only where it drives nothing: spare gates,
# dummy clock loads and unused input bits.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $report "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    incr unannotated
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
        puts "handoff_sta: $name drives [llength $loads] pins without parasitics"
        incr loaded
    }
}
if {$unannotated == 0 && ![string match "Found 0 unannotated*" $report]} {
    error "handoff_sta: unreadable parasitic annotation report"
}
if {$loaded > 0} {
    error "handoff_sta: $loaded loaded drivers have no parasitics"
}
puts "handoff_sta: $unannotated drivers without parasitics, none with a load"

# ---- constraints -----------------------------------------------------

read_sdc $dir/mpce_$mode.sdc
report_clock_properties
check_setup
puts "handoff_sta: $mode, corner $corner"
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# In shift the SDC holds scan_en at 1 by case analysis, and OpenSTA then
# passes no rising edge through the ICG of u_clk_rst (its SE is that
# pin), so the generated ctrl_clk gets no source latency: its registers
# launch 0 ps after the core_clk edge, while their core_clk loads capture
# after the whole tree (read on the views of run q9: -122.3 ps at FF into
# u_clk_rst.ctrl_rise, where sign-off, which times the gate, reads
# +4.3 ps). The shift reading is therefore repeated with the case analysis
# lifted, which times both inputs of every scan mux and gives ctrl_clk
# its latency through the gate.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "handoff_sta: shift, corner $corner, scan_en free (case analysis lifted)"
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
}
