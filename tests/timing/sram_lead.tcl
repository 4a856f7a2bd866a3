# ----------------------------------------------------------------------
# sram_lead.tcl : clock lead of each SRAM on its registers, slow corner
# ----------------------------------------------------------------------

# Run with openroad from the project's root. MPCE_ODB names a routed
# database and MPCE_SPEF its parasitics (make sram-lead passes the SPEF
# that make next-state extracted). The plan asks that every SRAM's clock
# pin lead the mean clock arrival of its registers, those that feed its
# inputs or take its outputs, by 50 to 100 ps at SS (doc/plan.rst, section
# 6), which flow/cts_post.tcl aims at 75 ps when it hangs the SRAMs on the
# tree. That step measures the lead on placement estimates; this check
# measures it on the final layout. A database without a clock tree, a
# missing SPEF or an SRAM without registers fails.

set root     [pwd]
set design   $::env(MPCE_ODB)
set spef     $::env(MPCE_SPEF)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set item     [expr {[info exists ::env(MPCE_SRAM_LEAD_ITEM)] ? $::env(MPCE_SRAM_LEAD_ITEM) : "sram_lead"}]
set lead_min 50.0
set lead_max 100.0

set_thread_count 4

foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $design
set block [ord::get_db_block]

set clock_tree_built 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set clock_tree_built 1
    }
}
if {!$clock_tree_built} {
    puts "SRAM LEAD FAIL: $design has no clock tree"
    exit 1
}

read_spef $spef
unset -nocomplain ::env(MPCE_NEXT_STATE_RESERVE) ::env(MPCE_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/mpce_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

puts "INFO database $design"
puts "INFO parasitics SPEF $spef"

# The registers of a macro: flops that start a path into its inputs or end
# a path from its outputs.
proc macro_registers {name} {
    set cell [get_cells $name]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set flops {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                        [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set flop [get_cells -of_objects $pin]
        if {[string match "SDFH*" [get_property $flop ref_name]]} {
            dict set flops [get_full_name $flop] $flop
        }
    }
    return [dict values $flops]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 20} {
    puts "SRAM LEAD FAIL: [llength $macros] SRAMs found, 20 expected"
    exit 1
}

set failed 0
puts [format "%-44s %8s %8s %8s %5s" macro regs_ps sram_ps lead_ps regs]
foreach name [lsort -dictionary $macros] {
    set flops [macro_registers $name]
    if {[llength $flops] == 0} {
        puts "SRAM LEAD FAIL: no registers found at $name"
        exit 1
    }
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [get_property [get_pins -of_objects $flop -filter "name == CLK"] arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $flops]}]
    set sram [get_property [get_pins -of_objects [get_cells $name] -filter "name == clk"] arrival_max_rise]
    set lead [expr {$mean - $sram}]
    puts [format "%-44s %8.1f %8.1f %8.1f %5d" $name $mean $sram $lead [llength $flops]]
    puts [format "REPORT sram_lead_ps %s %.1f" $name $lead]
    if {$lead < $lead_min || $lead > $lead_max} {
        puts [format "FAIL %s %s leads its registers by %.1f ps, outside %.0f to %.0f ps" \
            $item $name $lead $lead_min $lead_max]
        incr failed
    }
}
if {$failed} {
    puts "SRAM LEAD FAIL: $failed of [llength $macros] SRAMs outside the band"
    exit 1
}
puts "SRAM LEAD PASS: [llength $macros] SRAMs lead their registers by $lead_min to $lead_max ps"
