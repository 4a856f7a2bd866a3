# ----------------------------------------------------------------------
# next_state.tcl : next-state setup reserve at the slow corner
# ----------------------------------------------------------------------

# Run with openroad from the project's root. MPCE_ODB names the database,
# routed or placed. A routed database is extracted with the platform's
# OpenRCX rules unless MPCE_SPEF names a SPEF of it. A placed one gets
# placement estimates.

set root     [pwd]
set design   [expr {[info exists ::env(MPCE_ODB)] ? $::env(MPCE_ODB)
                    : "$root/build/flow/results/asap7/mpce/base/6_final.odb"}]
set out_dir  [expr {[info exists ::env(MPCE_CHECK_DIR)] ? $::env(MPCE_CHECK_DIR)
                    : "$root/build/layout_checks"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

set reserve_ps 200.0
# The item that a miss names: next_state_slack, or for revision A1
# a1_next_state_slack (MPCE_NEXT_STATE_ITEM).
set item [expr {[info exists ::env(MPCE_NEXT_STATE_ITEM)] ? $::env(MPCE_NEXT_STATE_ITEM) : "next_state_slack"}]
set endpoints  {u_cmd_pipe.wb_data*/D}

set_thread_count 4
file mkdir $out_dir

# ---- slow corner libraries -------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ---- layout and parasitics -------------------------------------------

read_db $design

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {[info exists ::env(MPCE_SPEF)]} {
    set parasitics "SPEF $::env(MPCE_SPEF)"
    set spef $::env(MPCE_SPEF)
} elseif {$routed} {
    set parasitics "OpenRCX extraction, rcx_patterns.rules"
    set spef $out_dir/next_state.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} else {
    set parasitics "placement estimate"
    source $platform/setRC.tcl
}

proc annotate {} {
    global spef
    if {[info exists spef]} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}
annotate

# ---- constraints -----------------------------------------------------

# A database from before the tree keeps ideal clocks, because core_clk then
# reaches every register on one unbuffered net, which propagates to tens
# of nanoseconds. The tree is taken as built once core_clk drives a buffer
# or an inverter.
set clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set clock_tree_built 1
    }
}

# The reserve is measured as plain slack, so the flow's extra uncertainty on
# the write-back registers stays out. The SDC measures clock arrivals while
# it is read, so the parasitics come first, and they are annotated again
# after it because its port loads would otherwise be timed without them.
unset -nocomplain ::env(MPCE_NEXT_STATE_RESERVE) ::env(MPCE_SCAN_EN_FREE)
set ::clock_tree_built $clock_tree_built
read_sdc $root/constraints/mpce_func.sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
annotate
if {[info exists spef]} {
    report_parasitic_annotation
}

# ---- next-state path -------------------------------------------------

puts "INFO database $design"
puts "INFO parasitics $parasitics"
puts "INFO clocks [expr {$clock_tree_built ? "propagated" : "ideal, no clock tree"}]"

set pins [get_pins -quiet $endpoints]
set path ""
if {[llength $pins]} {
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] 0]
}
if {$path eq "" || [get_property $path slack] eq "INF"} {
    puts "REPORT next_state_slack_ps none"
    puts "NEXT STATE FAIL: no constrained path to $endpoints ([llength $pins] pins)"
    exit 1
}

set slack [get_property $path slack]
puts [format "REPORT next_state_slack_ps %.1f" $slack]
report_checks -path_delay max -to $pins -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1

# A miss names its item, which signoff/pending can hold open. A missing
# path names none, so it always stops.
set ok [expr {$slack >= $reserve_ps}]
puts [format "%-4s %-18s %.1f ps of setup slack to %s, reserve %.0f ps" \
    [expr {$ok ? "PASS" : "FAIL"}] $item $slack $endpoints $reserve_ps]
if {!$ok} {
    puts "NEXT STATE FAIL"
    exit 1
}
puts "NEXT STATE PASS"
