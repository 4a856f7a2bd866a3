# ----------------------------------------------------------------------
# spares.tcl : spare cell islands for the metal-only revision
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ---- nets the spares join --------------------------------------------

set core_clk_net [[$block findBTerm core_clk] getNet]

set ctrl_gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICGx1*" u_clk_rst*] 0]
set ctrl_clk_net [[[$block findInst [get_full_name $ctrl_gate]] findITerm GCLK] getNet]

# The scan enable as the existing scan flops see it, after port buffering.
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set scan_en_net [[$inst findITerm SE] getNet]
        break
    }
}

# ---- island contents -------------------------------------------------

# About 45 gates and 8 scan flops, some 7.4 um2. ASAP7 has no 2:1 mux, so
# a select is built from AO22 and an inverter.
set gate_mix {
    NAND2x1 6  NOR2x1 6  INVx1 6  AND2x2 4  OR2x2 4  AOI21x1 4
    OAI21x1 4  AO22x1 4  AOI22x1 3  XOR2x1 2  BUFx2 2
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]
set row_height  0.27

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# One tie cell for each row of an island, about seven rows.
set island_area [expr {7 * [master_area $tie_master] + 8 * [master_area $flop_master]}]
foreach {gate number} $gate_mix {
    set island_area [expr {$island_area + $number * [master_area [$db findMaster ${gate}_ASAP7_75t_L]]}]
}

# ---- pool size -------------------------------------------------------

# The pool is 3% of the logic area as placed here, before repair adds its
# buffers. Taps and fill do not count.
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "CORE*" [$master getType]]
        || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set logic_area [expr {$logic_area + [master_area $master]}]
}
set pool_share 0.03
set pool_count [expr {round($pool_share * $logic_area / $island_area)}]

# ---- macro rows ------------------------------------------------------

set north {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set item [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                   [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                   [$inst getOrient]]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        lappend north $item
    } else {
        lappend south $item
    }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
set north_bottom [tcl::mathfunc::min {*}[lmap item $north {lindex $item 2}]]
set south_top    [tcl::mathfunc::max {*}[lmap item $south {lindex $item 3}]]

# ---- island sites ----------------------------------------------------

# Each site is the centre of an island, with its width and its number of
# ctrl_clk flops.
set reach        25.0
set island_width 4.32
set row_halo     1.08
set sites {}

# one in every pin channel at mid height
foreach row [list $north $south] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lassign $left  - left_x1 y0 y1 left_orient
        lassign $right right_x0 - - - right_orient
        if {$left_orient ne "MY" || $right_orient ne "R0"} continue
        lappend sites [list channel [expr {($left_x1 + $right_x0) / 2}] [expr {($y0 + $y1) / 2}] $island_width 0]
    }
}

# One at each end of both rows. The north row ends leave only about 4 um
# of rows, so those islands are narrower and taller.
foreach row [list $north $south] {
    lassign [lindex $row 0]   west_x0 - y0 y1
    lassign [lindex $row end] - east_x1
    foreach {x0 x1} [list $core_x0 [expr {$west_x0 - $row_halo}] [expr {$east_x1 + $row_halo}] $core_x1] {
        set width [expr {min($island_width, floor(($x1 - $x0 - 0.5) / 0.054) * 0.054)}]
        lappend sites [list row_end [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $width 0]
    }
}

# Four in the south gap, the widest space of the south row, at a quarter
# of its width each side of its centre and at a quarter and three
# quarters of its height. Each holds two ctrl_clk flops for axil_regs.
set gap_x0 0.0
set gap_x1 0.0
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $gap_x1 - $gap_x0} {
        set gap_x0 [lindex $left 1]
        set gap_x1 [lindex $right 0]
    }
}
set gap_center [expr {($gap_x0 + $gap_x1) / 2}]
set gap_quarter [expr {($gap_x1 - $gap_x0) / 4}]
foreach dx [list [expr {-$gap_quarter}] $gap_quarter] {
    foreach share {0.25 0.75} {
        lappend sites [list gap [expr {$gap_center + $dx}] [expr {$core_y0 + ($south_top - $core_y0) * $share}] $island_width 2]
    }
}

# one beside the decision stage, east of the centroid of its cells
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match "u_cmd_pipe.*" [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
}
if {$count == 0} {
    error "no cell of u_cmd_pipe found"
}
lappend sites [list decision [expr {$sum_x / $count / $dbu + $island_width}] [expr {$sum_y / $count / $dbu}] $island_width 0]

# Two rows along the band, a quarter of its height either side of its
# centre line, take the rest of the pool. The spacing along a row is also
# held to what keeps a cell at the band's edge within reach of an island.
set band_y      [expr {($north_bottom + $south_top) / 2}]
set band_offset [expr {($north_bottom - $south_top) / 4}]
set band_end    [expr {4.0 + $island_width / 2}]
set band_length [expr {$core_x1 - $core_x0 - 2 * $band_end}]
set edge_dy     [expr {max($band_offset, ($north_bottom - $south_top) / 2 - $band_offset)}]
if {$edge_dy >= $reach} {
    error [format "band of %.1f um too high for two island rows" [expr {$north_bottom - $south_top}]]
}
set step_max    [expr {2 * sqrt($reach * $reach - $edge_dy * $edge_dy)}]
set band_count  [expr {max(int(ceil($band_length / $step_max)) + 1,
                           int(ceil(($pool_count - [llength $sites]) / 2.0)))}]
set band_step   [expr {$band_length / ($band_count - 1)}]
foreach dy [list [expr {-$band_offset}] $band_offset] {
    for {set i 0} {$i < $band_count} {incr i} {
        lappend sites [list band [expr {$core_x0 + $band_end + $i * $band_step}] [expr {$band_y + $dy}] $island_width 0]
    }
}

# ---- build -----------------------------------------------------------

# Cells are laid out in rows of the island's width around the site's
# centre, and detailed placement legalizes them. Inputs are tied low.
# Gates are dont_touch. Flops stay free, because a dont_touch flop stops
# the clock tree builder.
proc add_cell {master name x y tie_net} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
        }
    }
    return $inst
}

set island 0
set spare_area 0.0
set fixed {}
set tie_width [expr {[$tie_master getWidth] / double($dbu)}]
foreach site $sites {
    lassign $site kind center_x center_y width ctrl_flops
    set prefix "spare_${island}"

    set cells {}
    foreach {gate number} $gate_mix {
        for {set n 0} {$n < $number} {incr n} {
            lappend cells [list [$db findMaster ${gate}_ASAP7_75t_L] "${prefix}_[string tolower $gate]_$n" gate core_clk]
        }
    }
    for {set n 0} {$n < 8} {incr n} {
        lappend cells [list $flop_master "${prefix}_flop_$n" flop core_clk]
    }
    for {set n 0} {$n < $ctrl_flops} {incr n} {
        lappend cells [list $flop_master "${prefix}_ctrl_flop_$n" flop ctrl_clk]
    }

    # Each row of the island starts with a tie cell of its own that holds
    # the inputs of that row. In run q2 one tie cell held all 113 inputs
    # of an island, and its net was among the worst spots of detailed
    # routing.
    set x $tie_width
    set y 0.0
    set row 0
    set offsets {}
    set rows {}
    foreach cell $cells {
        set cell_width [expr {[[lindex $cell 0] getWidth] / double($dbu)}]
        if {$x > $tie_width && $x + $cell_width > $width} {
            set x $tie_width
            set y [expr {$y + $row_height}]
            incr row
        }
        lappend offsets [list $x $y]
        lappend rows $row
        set x [expr {$x + $cell_width}]
    }
    set x0 [expr {$center_x - $width / 2}]
    set y0 [expr {$center_y - ($y + $row_height) / 2}]

    set tie_nets {}
    for {set r 0} {$r <= $row} {incr r} {
        set tie_net [odb::dbNet_create $block "${prefix}_lo_$r"]
        set tie [add_cell $tie_master "${prefix}_tie_$r" $x0 [expr {$y0 + $r * $row_height}] $tie_net]
        [$tie findITerm L] connect $tie_net
        lappend fixed $tie
        lappend tie_nets $tie_net
        set spare_area [expr {$spare_area + [master_area $tie_master]}]
    }

    foreach cell $cells offset $offsets r $rows {
        lassign $cell master name role clock
        lassign $offset dx dy
        set inst [add_cell $master $name [expr {$x0 + $dx}] [expr {$y0 + $dy}] [lindex $tie_nets $r]]
        set spare_area [expr {$spare_area + [master_area $master]}]
        switch $role {
            gate {
                lappend fixed $inst
            }
            flop {
                [$inst findITerm CLK] connect [expr {$clock eq "core_clk" ? $core_clk_net : $ctrl_clk_net}]
                [$inst findITerm SE] disconnect
                [$inst findITerm SE] connect $scan_en_net
            }
        }
    }
    incr island
}

# Supplies are joined before dont_touch is set, because global_connect
# skips dont_touch cells.
global_connect
foreach inst $fixed {
    $inst setDoNotTouch 1
}

puts [format "spares: %d islands (%d in two band rows), %.1f um2 = %.2f%% of %.0f um2 of logic" \
    $island [expr {2 * $band_count}] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
