# ----------------------------------------------------------------------
# cts_pre.tcl : clock-tree settings, SRAM clock pins held off
# ----------------------------------------------------------------------

# The tree builder would put the 20 SRAMs on a macro tree of their own,
# which clocks them far ahead of their registers. Their clock pins leave
# the clock net here and are hung on the register tree afterwards, at a
# point 50 to 100 ps ahead of their own registers (cts_post.tcl).
set block [ord::get_db_block]
set ::mpce_sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has no clock"
    }
    dict set ::mpce_sram_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
}
puts "cts_pre: [dict size $::mpce_sram_clock_nets] SRAM clock pins held off the tree"

# Clock wires are estimated on M5, where the trunk runs, and not at the
# platform's generic 51 ohm/um.
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/padding.tcl
