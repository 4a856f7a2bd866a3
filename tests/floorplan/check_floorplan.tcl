# ----------------------------------------------------------------------
# check_floorplan.tcl : layout against floorplan and scan targets
# ----------------------------------------------------------------------

# Run with openroad from the project's root. MPCE_PLACED names the
# database (.odb) or a DEF of it, from placement, clock tree, routing or
# the final stage, and MPCE_FLOW_CONFIG the flow's settings.

set root     [pwd]
set placed   [expr {[info exists ::env(MPCE_PLACED)] ? $::env(MPCE_PLACED)
                    : "$root/build/flow/results/asap7/mpce/base/3_place.odb"}]
set settings [expr {[info exists ::env(MPCE_FLOW_CONFIG)] ? $::env(MPCE_FLOW_CONFIG)
                    : "$root/flow/config.mk"}]

# ---- targets ---------------------------------------------------------

# The outline is sized for 52% on the final layout. Before the clock tree
# the placed cells lie below that by what the tree, timing repair and
# hold buffers add, 3.9 points from placement to the final layout in
# run q2.
set target_utilization 52.0
set utilization_band   1.0
set placed_growth      3.9
set placed_band        2.0
set keep_out           1.0
set channel_width      10.0
set south_gap_min      70.0
set top_layer          M7
set spare_share_min    2.5
set spare_share_max    4.0
set spare_reach        25.0
set slvt_max           25.0
set chain_count        8
set length_spread      2.0
set macro_pitch        0.048
set north_row {bank0 bank1 bank2 bank3 timer0 timer1 timer2 timer3 bank4 bank5 bank6 bank7}
set south_row {bank8 bank9 bank10 bank11 bank12 bank13 bank14 bank15}

# ---- load ------------------------------------------------------------

if {[file extension $placed] eq ".def"} {
    set platform /opt/orfs/flow/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/fakeram_256x64.lef
    read_def $placed
} else {
    read_db $placed
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc report_result {name ok detail} {
    global failures
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---- macros by name --------------------------------------------------

set srams [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x64"} {
        set name [$inst getName]
        if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
            dict set srams bank$bank $inst
        } elseif {[regexp {u_timer_wheel.*u_sram_(\d+)} $name -> timer]} {
            dict set srams timer$timer $inst
        }
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}

# ---- cell classes ----------------------------------------------------

# Fill and decap cells (CORE SPACER) only take the rows that are left, so
# utilization, the spare items and the SLVT share leave them out. Their
# supply pins are still checked. Taps count towards utilization only.
proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}
proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}
                  || [string match "ENDCAP*" [$master getType]]}]
}
proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# Clock tree cells are the buffers and inverters reached from core_clk,
# through the divider's clock gate too. The gate itself is design logic.
set tree [dict create]
set clock_nets {}
set clock_port [$block findBTerm core_clk]
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
    lappend clock_nets [$clock_port getNet]
}
set seen_nets [dict create]
while {[llength $clock_nets]} {
    set clock_nets [lassign $clock_nets net]
    if {[dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            dict set tree $inst 1
        } elseif {![string match "ICG*" [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_nets [$output getNet]
            }
        }
    }
}

set fill_count 0
foreach inst $cells {
    if {[is_fill [$inst getMaster]]} { incr fill_count }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts [format "INFO stage: %d clock tree cells, %s, %d fill and decap cells" \
    [dict size $tree] [expr {$routed ? "routed" : "not routed"}] $fill_count]

# ---- utilization -----------------------------------------------------

# Every standard cell counts but fill and decap: logic, spares, taps, the
# clock tree and repair buffers.
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set tree_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_fill $master]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match "spare_*" [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
        if {[dict exists $tree $inst]} {
            set tree_area [expr {$tree_area + $area}]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict size $tree] > 0} {
    set expected $target_utilization
    set band     $utilization_band
} else {
    set expected [expr {$target_utilization - $placed_growth}]
    set band     $placed_band
}
report_result utilization \
    [expr {abs($utilization - $expected) <= $band}] \
    [format "%.1f%% against %.1f +/- %.1f%% (cells %.0f um2 with %.0f um2 of spares and %.0f um2 of clock tree, macros %.0f um2, core %.1f x %.1f um)" \
        $utilization $expected $band $cell_area $spare_area $tree_area $macro_area [um [$core dx]] [um [$core dy]]]

# ---- macro rows and orientation --------------------------------------

report_result macro_count [expr {[dict size $srams] == 20}] "[dict size $srams] of 20 SRAMs found"

set placed_ok 1
dict for {key inst} $srams {
    if {![$inst isPlaced]} { set placed_ok 0 }
}
report_result macro_placed $placed_ok "every SRAM placed and fixed"

# Row membership, order west to east, flush edges and facing pairs.
proc row_check {keys edge} {
    global srams core channel_width
    set ok 1
    set notes {}
    set sorted [lsort -real -index 1 [lmap key $keys {
        if {![dict exists $srams $key]} { set ok 0; continue }
        list $key [[[dict get $srams $key] getBBox] xMin]
    }]]
    if {[lmap item $sorted {lindex $item 0}] ne $keys} {
        set ok 0
        lappend notes "order [lmap item $sorted {lindex $item 0}]"
    }
    foreach {left right} $keys {
        if {![dict exists $srams $left] || ![dict exists $srams $right]} continue
        set left_inst  [dict get $srams $left]
        set right_inst [dict get $srams $right]
        foreach inst [list $left_inst $right_inst] {
            set box [$inst getBBox]
            if {($edge eq "north" && [$box yMax] != [$core yMax])
                || ($edge eq "south" && [$box yMin] != [$core yMin])} {
                set ok 0
                lappend notes "[$inst getName] not flush with the $edge core edge"
            }
        }
        if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
            set ok 0
            lappend notes "$left/$right orientation [$left_inst getOrient]/[$right_inst getOrient], expected MY/R0"
        }
        set gap [um [expr {[[$right_inst getBBox] xMin] - [[$left_inst getBBox] xMax]}]]
        if {abs($gap - $channel_width) > 0.05} {
            set ok 0
            lappend notes [format "%s/%s channel %.3f um" $left $right $gap]
        }
    }
    return [list $ok [join $notes "; "]]
}
lassign [row_check $north_row north] ok notes
report_result north_row $ok [expr {$ok ? "12 SRAMs flush north, pairs MY/R0 around 10 um channels" : $notes}]
lassign [row_check $south_row south] ok notes
report_result south_row $ok [expr {$ok ? "8 SRAMs flush south, pairs MY/R0 around 10 um channels" : $notes}]

if {[dict exists $srams bank11] && [dict exists $srams bank12]} {
    set gap [um [expr {[[[dict get $srams bank12] getBBox] xMin] - [[[dict get $srams bank11] getBBox] xMax]}]]
    report_result south_gap [expr {$gap >= $south_gap_min - 0.05}] [format "%.2f um between banks 11 and 12" $gap]
}

# ---- macro grid and tracks -------------------------------------------

# Every SRAM signal pin must sit on an M4 track, and every corner on the
# manufacturing grid.
set m4 [$tech findLayer M4]
set grid [$tech getManufacturingGrid]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set off_track {}
dict for {key inst} $srams {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend off_track "$key corner" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[lsearch -sorted -integer $m4_tracks $center] < 0} {
            lappend off_track "$key/[[$iterm getMTerm] getName]"
        }
    }
}
report_result macro_tracks [expr {![llength $off_track]}] \
    [expr {[llength $off_track] ? "[llength $off_track] off grid, first [lrange $off_track 0 3]" : "every SRAM pin on an M4 track"}]

# ---- keep-outs -------------------------------------------------------

set intruders {}
dict for {key sram} $srams {
    set box [$sram getBBox]
    set margin [expr {round($keep_out * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at $key"
        }
    }
}
report_result macro_keep_out [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $keep_out um, first [lrange $intruders 0 2]" : "no cell within $keep_out um of an SRAM"}]

# ---- macro legality --------------------------------------------------

# Inside the core, fixed, apart, and on the manufacturing grid and the
# 0.048 um grid of the M4 and M5 tracks.
set illegal {}
set macros [dict values $srams]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "[$inst getName] off the [um $grid] um manufacturing grid"
    }
    set pitch [expr {round($macro_pitch * $dbu)}]
    if {[$box xMin] % $pitch || [$box yMin] % $pitch} {
        lappend illegal "[$inst getName] off the $macro_pitch um track grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] [$inst getPlacementStatus]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
report_result macro_legal [expr {![llength $illegal] && [llength $macros]}] \
    [expr {[llength $illegal] ? "[llength $illegal] faults, first [lrange $illegal 0 2]" : "[llength $macros] SRAMs inside the core, on both grids, fixed, no overlap"}]

# ---- supply pins -----------------------------------------------------

set loose_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected || [$net getSigType] ne $type} {
            lappend loose_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_result supply_pins [expr {![llength $loose_supply] && $supply_pins}] \
    [expr {[llength $loose_supply] ? "[llength $loose_supply] of $supply_pins not on VDD/VSS, first [lrange $loose_supply 0 2]" : "$supply_pins supply pins on VDD/VSS, 0 unconnected"}]

# ---- spare islands ---------------------------------------------------

# The share is of the standard-cell area, which is every standard cell
# other than spares, taps, fill and decap, so the clock tree and repair
# buffers join it as they are added. The reach is held for logic cells,
# the same set less the clock tree, because a metal change rewires logic
# and the tree builder places its buffers by the sinks, not by the logic.
# An island's centre is the mean of its cells' centres.
proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
set logic {}
set standard_area 0.0
set islands [dict create]
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
        dict lappend islands $island [center $inst]
        continue
    }
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![dict exists $tree $inst]} { lappend logic $inst }
}
set island_centers [lmap {island points} $islands {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}]

set spare_share [expr {$standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0}]
report_result spare_share [expr {$spare_share >= $spare_share_min && $spare_share <= $spare_share_max}] \
    [format "%.2f%% (%.0f um2 in %d islands, standard cells %.0f um2, limits %.1f%% to %.1f%%)" \
        $spare_share $spare_area [dict size $islands] $standard_area $spare_share_min $spare_share_max]

set worst_distance 0.0
set worst_cell "none"
if {[llength $island_centers]} {
    foreach inst $logic {
        lassign [center $inst] x y
        set nearest 1e12
        foreach island $island_centers {
            lassign $island ix iy
            set d [expr {($x - $ix) * ($x - $ix) + ($y - $iy) * ($y - $iy)}]
            if {$d < $nearest} { set nearest $d }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
        }
    }
    set worst_distance [expr {sqrt($worst_distance)}]
}
report_result spare_reach [expr {[llength $island_centers] && $worst_distance <= $spare_reach}] \
    [expr {[llength $island_centers]
           ? [format "farthest logic cell %.1f um from an island centre (limit %.0f um), %s" \
                 $worst_distance $spare_reach $worst_cell]
           : "no spare island found"}]

# ---- threshold voltage -----------------------------------------------

# Every cell counts, the clock tree and spares too, but taps, fill and decap.
set standard 0
set slvt 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    incr standard
    if {[string match "*_SL" [$master getName]]} { incr slvt }
}
set slvt_share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
report_result slvt_share [expr {$standard && $slvt_share <= $slvt_max}] \
    [format "%.1f%% SLVT (%d of %d cells, limit %.0f%%)" $slvt_share $slvt $standard $slvt_max]

# ---- pin sides -------------------------------------------------------

set wrong_side {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong_side "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    dict incr pin_layers $layer
    if {[string match "xp_*" $name]} {
        set expected west
    } elseif {[string match "hq_*" $name]} {
        set expected east
    } else {
        set expected south
    }
    set side [expr {[$box xMin] == [$die xMin] ? "west"
                  : [$box xMax] == [$die xMax] ? "east"
                  : [$box yMin] == [$die yMin] ? "south"
                  : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$side ne $expected} { lappend wrong_side "$name $side" }
}
report_result pin_sides [expr {![llength $wrong_side]}] \
    [expr {[llength $wrong_side] ? "[llength $wrong_side] wrong, first [lrange $wrong_side 0 3]" : "xp_* west, hq_* east, others south ($pin_layers)"}]

# ---- scan flops ------------------------------------------------------

# Every flop is a scan flop whose SE reaches scan_en through buffers only.
proc from_scan_en {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set flops 0
set plain {}
set loose {}
set checked [dict create]
foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match "ICG*" $name] || ![$master isSequential]} continue
    incr flops
    if {![string match "SDFH*" $name]} {
        lappend plain [$inst getName]
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        lappend loose [$inst getName]
        continue
    }
    if {![dict exists $checked [$net getName]]} {
        dict set checked [$net getName] [from_scan_en $net]
    }
    if {![dict get $checked [$net getName]]} { lappend loose [$inst getName] }
}
report_result scan_flops [expr {![llength $plain] && ![llength $loose] && $flops > 0}] \
    [expr {[llength $plain] || [llength $loose]
           ? "[llength $plain] plain flops, [llength $loose] SE not on scan_en, first [lrange [concat $plain $loose] 0 2]"
           : "$flops flops, all SDFH with SE on scan_en"}]

# Every clock gate opens in shift, so its test enable must reach scan_en too.
set gates 0
set shut {}
foreach inst $cells {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        lappend shut [$inst getName]
        continue
    }
    if {![dict exists $checked [$net getName]]} {
        dict set checked [$net getName] [from_scan_en $net]
    }
    if {![dict get $checked [$net getName]]} { lappend shut [$inst getName] }
}
report_result clock_gates [expr {![llength $shut] && $gates > 0}] \
    [expr {[llength $shut]
           ? "[llength $shut] of $gates clock gates with SE not on scan_en, first [lrange $shut 0 2]"
           : "$gates clock gates, all with SE on scan_en"}]

# ---- scan chains -----------------------------------------------------

# Each SI is traced back through buffers and inverters to the QN of the
# previous flop or to a scan_in port, and each scan_out port alike to the
# last flop of its chain. The chains are then walked from the ports.
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {none unconnected} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {none undriven} }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match "SDFH*" [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop $inst]
        }
        if {![is_repeater $master]} {
            return [list none "[$master getName] [$inst getName]"]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none "more than 64 buffers"}
}

set scan_faults {}
set heads [dict create]
set successors [dict create]
set scan_total 0
foreach inst $cells {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    incr scan_total
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    switch $kind {
        port { dict lappend heads $source $inst }
        flop { dict lappend successors $source $inst }
    }
}

set chained [dict create]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
    set in_port  [$block findBTerm "scan_in\[$c\]"]
    set out_port [$block findBTerm "scan_out\[$c\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        lappend scan_faults "no port scan_in\[$c\] or scan_out\[$c\]"
        continue
    }
    set firsts [expr {[dict exists $heads "scan_in\[$c\]"] ? [dict get $heads "scan_in\[$c\]"] : {}}]
    if {[llength $firsts] != 1} {
        lappend scan_faults "scan_in\[$c\] reaches [llength $firsts] SI pins"
        continue
    }

    # walk the chain
    set flop [lindex $firsts 0]
    set length 0
    while 1 {
        if {[dict exists $chained $flop]} {
            lappend scan_faults "chain $c meets [$flop getName] again"
            break
        }
        dict set chained $flop $c
        incr length
        set next [expr {[dict exists $successors $flop] ? [dict get $successors $flop] : {}}]
        if {[llength $next] > 1} {
            lappend scan_faults "chain $c forks at [$flop getName] into [llength $next]"
        }
        if {![llength $next]} break
        set flop [lindex $next 0]
    }
    lappend lengths $length

    lassign [scan_source [$out_port getNet]] kind source
    if {$kind ne "flop" || $source ne $flop} {
        lappend scan_faults "chain $c ends at [$flop getName], scan_out\[$c\] comes from [expr {$kind eq "flop" ? [$source getName] : $source}]"
    }
    if {[string match "*_sync.stage_1*" [$flop getName]]} {
        lappend scan_faults "chain $c ends on synchronizer stage [$flop getName]"
    }
}

set unchained [expr {$scan_total - [dict size $chained]}]
if {$unchained} {
    lappend scan_faults "$unchained of $scan_total scan flops in no chain"
}
if {[llength $lengths] == $chain_count} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > $length_spread} {
        lappend scan_faults "lengths $shortest to $longest differ by more than $length_spread%"
    }
}
report_result scan_chains [expr {![llength $scan_faults] && $scan_total}] \
    [expr {[llength $scan_faults]
           ? "[llength $scan_faults] faults, first [join [lrange $scan_faults 0 2] {; }]"
           : "$chain_count chains of [join $lengths ,] flops, all $scan_total scan flops chained once, none ends on a first synchronizer stage"}]

# ---- routing layers --------------------------------------------------

set channel [open $settings]
set text [read $channel]
close $channel
set layer_setting ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer_setting
set high_pins [dict keys [dict filter $pin_layers script {layer count} {
    expr {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]}
}]]
report_result routing_layers [expr {$layer_setting eq $top_layer && ![llength $high_pins]}] \
    "MAX_ROUTING_LAYER = $layer_setting, pins above $top_layer: [llength $high_pins]"

# ---- verdict ---------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
