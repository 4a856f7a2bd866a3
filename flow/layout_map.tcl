# ----------------------------------------------------------------------
# layout_map.tcl : cell boxes by unit for the layout picture
# ----------------------------------------------------------------------
#
# MPCE_ODB  database to read
# MPCE_MAP  text file to write: class x0 y0 x1 y1 per line, in um

read_db $::env(MPCE_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Flops keep their unit's instance path through flat synthesis, gates do
# not, so gates are drawn as logic and flops by their unit.
set units {u_cmd_intake u_cpl_match u_cmd_pipe u_bank_port u_timer_wheel
           u_failover_sel u_ret_out u_req_out u_axil_regs u_clk_rst}

set out [open $::env(MPCE_MAP) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set class macro
    } elseif {$type ne "CORE"} {
        continue
    } elseif {[string match "spare_*" $name]} {
        set class spare
    } elseif {[string match "clkbuf*" $name] || [string match "clkload*" $name]
              || [string match "ICG*" [$master getName]]} {
        set class clock
    } else {
        set class logic
        foreach unit $units {
            if {[string first $unit $name] >= 0} {
                set class $unit
                break
            }
        }
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $class [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
