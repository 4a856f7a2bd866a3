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
set center_x [expr {($core_x0 + $core_x1) / 2}]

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
set island_width 4.32
set row_height   0.27

# ---- island sites ----------------------------------------------------

set sites {}

# Rows along the band, ends included. The band is about 106 um high, so
# three rows 35 um apart keep every cell within 25 um of an island, and
# 25 islands a row bring the pool to about 3% of the standard-cell area.
set north_bottom $core_y1
set south_top    $core_y0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 > ($core_y0 + $core_y1) / 2} {
        set north_bottom [expr {min($north_bottom, $y0)}]
    } else {
        set south_top [expr {max($south_top, $y1)}]
    }
}
set band_y     [expr {($north_bottom + $south_top) / 2}]
set band_count 25
set band_end   4.0
set band_step  [expr {($core_x1 - $core_x0 - 2 * $band_end - $island_width) / ($band_count - 1)}]
foreach dy {-35 0 35} {
    for {set i 0} {$i < $band_count} {incr i} {
        lappend sites [list band [expr {$core_x0 + $band_end + $i * $band_step}] [expr {$band_y + $dy}] 0]
    }
}

# one in every pin channel at mid height, between a mirrored macro and its partner
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set x [expr {[$box xMax] / double($dbu) + 5.0 - $island_width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend sites [list channel $x $y 0]
}

# four in the south gap, each with two ctrl_clk flops
foreach dx {-17.5 17.5} {
    foreach y [list [expr {$core_y0 + ($south_top - $core_y0) * 0.25}] [expr {$core_y0 + ($south_top - $core_y0) * 0.75}]] {
        lappend sites [list gap [expr {$center_x + $dx - $island_width / 2}] $y 2]
    }
}

# one beside the decision stage
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match "u_cmd_pipe*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count > 0} {
    lappend sites [list decision [expr {$sum_x / $count / $dbu + 3.0}] [expr {$sum_y / $count / $dbu}] 0]
} else {
    lappend sites [list decision [expr {$center_x + 3.0}] $band_y 0]
}

# ---- build -----------------------------------------------------------

# Cells are laid out in rows of island_width from the site's corner, and
# detailed placement legalizes them. Inputs are tied low. Gates are
# dont_touch. Flops stay free, because a dont_touch flop stops the clock
# tree builder.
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
foreach site $sites {
    lassign $site kind x0 y0 ctrl_flops
    set x $x0
    set y $y0
    set prefix "spare_${island}"

    set tie_net [odb::dbNet_create $block "${prefix}_lo"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1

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

    set x [expr {$x + [$tie_master getWidth] / double($dbu)}]
    foreach cell $cells {
        lassign $cell master name role clock
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$x + $width > $x0 + $island_width} {
            set x $x0
            set y [expr {$y + $row_height}]
        }
        set inst [add_cell $master $name $x $y $tie_net]
        set x [expr {$x + $width}]
        set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]
        if {$role eq "gate"} {
            $inst setDoNotTouch 1
        } else {
            [$inst findITerm CLK] connect [expr {$clock eq "core_clk" ? $core_clk_net : $ctrl_clk_net}]
            [$inst findITerm SE] disconnect
            [$inst findITerm SE] connect $scan_en_net
        }
    }
    incr island
}

puts [format "spares: %d islands, %.1f um2" $island $spare_area]
