# ----------------------------------------------------------------------
# pins.tcl : block pins by edge at even pitches
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set mid_x   [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# The band's centre line, rounded down to two M4 tracks, so that the pins
# at 0.288 um steps on either side land on M4 tracks.
set mid_y   [expr {floor(($core_y0 + $core_y1) / 2 / 0.096 + 1e-6) * 0.096}]

# Bit-blasted names of the ports that match, in name and bit order.
proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spreads names at a pitch along an edge, centered on a point, alternating
# between the given layers.
proc place_edge {names edge center pitch layers} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set count [llength $names]
    set first [expr {$center - ($count - 1) * $pitch / 2.0}]
    set i 0
    foreach name $names {
        set along [expr {$first + $i * $pitch}]
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set width [expr {[$tech_layer getWidth] / double($dbu)}]
        switch $edge {
            west  { set location [list 0 $along];         set size [list 0.3 $width] }
            east  { set location [list $die_x1 $along]; set size [list 0.3 $width] }
            south { set location [list $along 0];         set size [list $width 0.3] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
}

# ---- west, transport -------------------------------------------------

# 204 pins in the band between the macro rows, on M4 and M6 alternately.
set west {}
foreach pattern {xp_cpl_valid xp_cpl_ready xp_cpl_data* xp_req_valid xp_req_ready xp_req_data*} {
    lappend west {*}[port_bits $pattern]
}
place_edge $west west $mid_y 0.288 {M4 M6}

# ---- east, host queue manager ----------------------------------------

set east {}
foreach pattern {hq_cmd_valid hq_cmd_ready hq_cmd_data* hq_ret_valid hq_ret_ready hq_ret_data*} {
    lappend east {*}[port_bits $pattern]
}
place_edge $east east $mid_y 0.288 {M4 M6}

# ---- south, AXI4-Lite, clock, resets and scan ------------------------

# The south pins fill the gap of the south macro row on M5, with core_clk
# at the middle, where the clock root is placed.
set south {}
foreach pattern {axi_aw* axi_w* axi_b* core_rst_n ctrl_rst_n scan_en scan_in*} {
    lappend south {*}[port_bits $pattern]
}
set south_east {}
foreach pattern {ctrl_clk_phase scan_out* axi_ar* axi_r*} {
    lappend south_east {*}[port_bits $pattern]
}
set south [concat $south core_clk $south_east]
set clock_index [lsearch -exact $south core_clk]
set south_center [expr {$mid_x + (([llength $south] - 1) / 2.0 - $clock_index) * 0.48}]
place_edge $south south $south_center 0.48 {M5}
