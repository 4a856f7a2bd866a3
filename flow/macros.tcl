# ----------------------------------------------------------------------
# macros.tcl : SRAM rows, pin channels and blockages
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ---- find the SRAMs --------------------------------------------------

# Keys are bank0..bank15 and timer0..timer3, taken from the instance path.
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set srams bank$bank $inst
    } elseif {[regexp {u_timer_wheel.*u_sram_(\d+)} $name -> timer]} {
        dict set srams timer$timer $inst
    } else {
        error "SRAM $name is neither a bank nor a timer macro"
    }
}
if {[dict size $srams] != 20} {
    error "expected 20 SRAMs, found [dict size $srams]"
}

set sram_master [[dict get $srams bank0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# ---- row plan --------------------------------------------------------

# Each pair faces a 10 um pin channel. The SRAM's pins are on its x = 0
# edge, so the left macro is mirrored (MY) and the right one is not.
set channel    10.0
set pair_width [expr {2 * $sram_width + $channel}]
set core_width [expr {$core_x1 - $core_x0}]
set center_x   [expr {($core_x0 + $core_x1) / 2}]

set north_pairs {{bank0 bank1} {bank2 bank3} {timer0 timer1} {timer2 timer3} {bank4 bank5} {bank6 bank7}}
set north_gap   [expr {($core_width - 6 * $pair_width) / 6}]
set north_y     [expr {$core_y1 - $sram_height}]

# The south row leaves a 70 um gap at the center for the south pins, the
# clock root, clk_rst and axil_regs.
set south_gap   70.0
set south_space [expr {($core_width / 2 - $south_gap / 2 - 2 * $pair_width) / 2}]
set south_y     $core_y0

proc grid_floor {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Pair corners, west to east. North pairs sit centered in six equal slots.
set pairs {}
for {set i 0} {$i < 6} {incr i} {
    set x [expr {$core_x0 + $north_gap / 2 + $i * ($pair_width + $north_gap)}]
    lappend pairs [list [lindex $north_pairs $i] $x $north_y]
}
set south_x [list \
    [expr {$core_x0 + $south_space}] \
    [expr {$core_x0 + 2 * $south_space + $pair_width}] \
    [expr {$center_x + $south_gap / 2}] \
    [expr {$center_x + $south_gap / 2 + $pair_width + $south_space}]]
foreach names {{bank8 bank9} {bank10 bank11} {bank12 bank13} {bank14 bank15}} x $south_x {
    lappend pairs [list $names $x $south_y]
}

# ---- place -----------------------------------------------------------

# Corners go on the 0.048 um grid of the M4 and M5 tracks, so every
# macro pin lands on an M4 track.
foreach pair $pairs {
    lassign $pair names x y
    lassign $names left right
    set left_x  [grid_floor $x 0.048]
    set right_x [grid_floor [expr {$x + $sram_width + $channel}] 0.048]
    set y       [grid_floor $y 0.048]
    place_macro -macro_name [[dict get $srams $left] getName]  -location [list $left_x $y]  -orientation MY
    place_macro -macro_name [[dict get $srams $right] getName] -location [list $right_x $y] -orientation R0
}

foreach inst [dict values $srams] {
    $inst setPlacementStatus FIRM
}

# ---- blockages -------------------------------------------------------

# The spaces between the backs of two pairs face no pin and hold no spare
# island, so a cell placed there could lie more than 25 um from one. Each
# gets a hard placement blockage. A space that block pins face (the south
# gap) stays open, as do the pin channels between facing macros.
proc faces_pins {x0 x1 edge} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $x0 || $x > $x1} continue
            if {($edge eq "south" && [$box yMax] <= [$core yMin])
                || ($edge eq "north" && [$box yMin] >= [$core yMax])} {
                return 1
            }
        }
    }
    return 0
}

# The rows will stop a halo short of each macro, rounded inward to a site,
# and the tap cell step puts a tap at both ends of each row. A tap inside
# a hard blockage fails the placement check, so the blockage spans only
# the sites between the two taps.
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x0     [lindex [$row getOrigin] 0]
set row_halo   [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set tap_width  [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach edge {north south} {
    set row_macros {}
    foreach inst [dict values $srams] {
        set box [$inst getBBox]
        if {($edge eq "north") == ([$box yMin] > $core_mid_y)} {
            lappend row_macros [list [$box xMin] $inst]
        }
    }
    set row_macros [lmap item [lsort -integer -index 0 $row_macros] {lindex $item 1}]
    foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
        if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} continue
        set x0 [[$west getBBox] xMax]
        set x1 [[$east getBBox] xMin]
        if {[faces_pins $x0 $x1 $edge]} continue
        set sites_west [expr {int(ceil(($x0 + $row_halo - $row_x0) / double($site_width)))}]
        set sites_east [expr {int(floor(($x1 - $row_halo - $row_x0) / double($site_width)))}]
        set block_x0 [expr {$row_x0 + $sites_west * $site_width + $tap_width}]
        set block_x1 [expr {$row_x0 + $sites_east * $site_width - $tap_width}]
        set y0 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
        set y1 [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
        odb::dbBlockage_create $block $block_x0 $y0 $block_x1 $y1
        puts [format "macros: %s blockage %.3f to %.3f um" $edge \
            [expr {$block_x0 / double($dbu)}] [expr {$block_x1 / double($dbu)}]]
    }
}
