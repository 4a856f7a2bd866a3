# ----------------------------------------------------------------------
# a1_eco.tcl : metal-only A1 change on the routed A0 database
# ----------------------------------------------------------------------
#
# MPCE_A1_IN   routed A0 database (6_final.odb)
# MPCE_A1_OUT  database to write (6_1_fill.odb of the flow variant a1)
# MPCE_A1_MAP  gate map (eco/a1_map.tcl), which sets a1_gates
#
# Every spare is found by its island and master, and every net by name,
# so the script runs unchanged on a new A0 database.

set start [clock seconds]
read_db $::env(MPCE_A1_IN)
source $::env(FASTROUTE_TCL)
source $::env(MPCE_A1_MAP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- cells before the change -----------------------------------------

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

set cells_before [cell_state $block]

# ---- spare pool ------------------------------------------------------

# A spare is free while every data input sits on its island's tie net.
# Clock, scan enable and scan input of a flop are connected in A0 already.
set clock_pins {CLK SE SI}

proc is_free {inst tie} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
        if {[[$iterm getMTerm] getName] in $::clock_pins} continue
        if {[$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "a1_eco: [$inst getName] has no output"
}

proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Islands are found by the names that flow/spares.tcl gives
# (spare_<island>_<role>_<n>); the tie net is whatever the island's tie
# cell drives.
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> island rest]} continue
    set box [$inst getBBox]
    dict lappend islands $island [list $inst $rest \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set tie_net {}
set centre  {}
dict for {island members} $islands {
    set xs {}
    set ys {}
    foreach member $members {
        lassign $member inst rest x y
        lappend xs $x
        lappend ys $y
        if {[string match "TIE*" [[$inst getMaster] getName]]} {
            dict set tie_net $island [[output_iterm $inst] getNet]
        }
    }
    dict set centre $island [list \
        [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    if {![dict exists $tie_net $island]} {
        error "a1_eco: island $island has no tie cell"
    }
}
puts "a1_eco: [dict size $islands] spare islands"

# ---- net references --------------------------------------------------

# Nets made by the map are known by the map's own names; a flop's output
# keeps the scan net that it drives in A0, under the map's name.
set made {}

proc find_net {name} {
    if {[dict exists $::made $name]} {
        return [dict get $::made $name]
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "a1_eco: net '$name' not found"
    }
    return $net
}

# Where a net's logic sits: its driver, or its pins where no cell drives it.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend points [pin_xy $iterm]
        }
    }
    if {$points eq {}} {
        foreach iterm [$net getITerms] {
            lappend points [pin_xy $iterm]
        }
    }
    return $points
}

# A load is inst/PIN, or NET/* for every load of a net.
proc find_loads {spec} {
    set block [ord::get_db_block]
    if {[string match "*/\\*" $spec]} {
        set net [find_net [string range $spec 0 end-2]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {$loads eq {}} {
            error "a1_eco: net of '$spec' has no load"
        }
        return $loads
    }
    set cut [string last "/" $spec]
    set inst [$block findInst [string range $spec 0 [expr {$cut - 1}]]]
    if {$cut < 0 || $inst eq "NULL"} {
        error "a1_eco: load '$spec' not found"
    }
    set iterm [$inst findITerm [string range $spec [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        error "a1_eco: '$spec' is no input pin"
    }
    return [list $iterm]
}

# ---- gates -----------------------------------------------------------

global_route -start_incremental

set used    {}
set touched {}
foreach {name cell inputs output takes} $a1_gates {
    set master_name ${cell}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        error "a1_eco: $name: no cell $master_name"
    }
    # Spare flops sit on core_clk unless the map asks for CLK ctrl_clk.
    set role [string tolower $cell]
    if {[string match "SDFH*" $cell]} {
        set role flop
        if {[dict exists $inputs CLK]} {
            if {[dict get $inputs CLK] ne "ctrl_clk"} {
                error "a1_eco: $name: CLK names ctrl_clk or is left out for core_clk"
            }
            set role ctrl_flop
            dict unset inputs CLK
        }
    }

    # Loads are read before any input moves, so that NET/* holds only
    # the loads of A0.
    set loads {}
    foreach spec $takes {
        lappend loads {*}[find_loads $spec]
    }

    # connected logic
    set points {}
    dict for {pin ref} $inputs {
        if {$ref ne "0"} {
            lappend points {*}[net_points [find_net $ref]]
        }
    }
    foreach iterm $loads {
        lappend points [pin_xy $iterm]
    }
    if {$points eq {}} {
        error "a1_eco: $name connects to no logic"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }

    # nearest island with a free cell of the type
    set best {}
    dict for {island members} $islands {
        lassign [dict get $centre $island] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best ne {} && $distance >= [lindex $best 2]} continue
        foreach member [lsort -dictionary -index 1 $members] {
            lassign $member inst rest
            if {[[$inst getMaster] getName] ne $master_name
                || ![regexp "^${role}_\\d+\$" $rest]
                || [dict exists $used [$inst getName]]
                || ![is_free $inst [dict get $tie_net $island]]} continue
            set best [list $inst $island $distance]
            break
        }
    }
    if {$best eq {}} {
        error "a1_eco: $name: no free $cell ($role*) left"
    }
    lassign $best inst island distance
    set tie [dict get $tie_net $island]
    dict set used [$inst getName] [list $name $island]

    # inputs off the tie net
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin ref} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
            error "a1_eco: $name: $cell has no input $pin"
        }
        if {$ref eq "0"} continue
        set net [find_net $ref]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$tie getName] $tie
        dict set touched [$net getName] $net
    }

    # output, and the loads it takes over
    set out [output_iterm $inst]
    if {[$out getNet] ne "NULL"} {
        set net [$out getNet]
    } else {
        if {[$block findNet $output] ne "NULL" || [dict exists $made $output]} {
            error "a1_eco: $name: output net '$output' exists already"
        }
        set net [odb::dbNet_create $block $output]
        $out connect $net
    }
    dict set made $output $net
    dict set touched [$net getName] $net
    foreach iterm $loads {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$old getName] $old
    }
    $inst setDoNotTouch $keep

    puts [format "a1_eco: %-20s %-10s %-28s island %2d, %5.1f um from its logic, %d loads" \
        $name $cell [$inst getName] $island $distance [llength $loads]]
}

# ---- global route ----------------------------------------------------

# Each touched net loses its whole wire: a tie net would otherwise keep a
# branch onto a pin that now sits on another net. The routing layers, M2
# to M7, are those that FASTROUTE_TCL sets.
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "a1_eco: [dict size $used] spares used, [dict size $touched] nets to route: [lsort [dict keys $touched]]"

set edited $::env(MPCE_A1_OUT).edit
odb::write_db [ord::get_db] $edited

# ---- routing window --------------------------------------------------

# The detailed router on the whole A0 block grew past 15 GB within three
# minutes of its first iteration, so it routes a copy cut down to the
# touched nets' guides and 10 um around them. Their wires are then copied
# into the edited database, where nothing else has changed.
set margin [expr {10 * $dbu}]
set tile   [expr {5 * $dbu}]
set window {}
foreach {name net} $touched {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach box $boxes {
        for {set i [expr {([$box xMin] - $margin) / $tile}]} {$i <= ([$box xMax] + $margin) / $tile} {incr i} {
            for {set j [expr {([$box yMin] - $margin) / $tile}]} {$j <= ([$box yMax] + $margin) / $tile} {incr j} {
                dict set window $i,$j 1
            }
        }
    }
}

proc in_window {box} {
    set tile $::tile
    for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
        for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
            if {[dict exists $::window $i,$j]} {
                return 1
            }
        }
    }
    return 0
}

set kept 0
foreach inst [$block getInsts] {
    if {[in_window [$inst getBBox]]} {
        incr kept
        continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

# A net left with one pin keeps its wire as an obstacle but loses its
# guides, because the router stops on a guide for a single pin (DRT-0222).
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    } elseif {$pins == 1} {
        $net clearGuides
    }
}
puts [format "a1_eco: routing window of %d tiles of 5 um, %d instances kept" [dict size $window] $kept]

# ---- detailed route --------------------------------------------------

# Iterations 0 to 2 reroute only nets without wire, because the router
# treats a database with wires as incremental then. Later iterations
# would also move wires of untouched nets, which are not copied back, so
# the route stops after iteration 2.
set route_start [clock seconds]
set drc_report $::env(REPORTS_DIR)/a1_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 2 \
    -or_seed $::env(OR_SEED) -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# The report also holds the markers that the cut leaves at its edges and
# those of A0, so the ones in the window and on touched nets are counted
# apart.
set markers {}
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {violation type: (\S+)} $line -> type]} {
            set sources {}
        } elseif {[string match "*srcs:*" $line]} {
            set sources [lmap source [regexp -all -inline {net:\S+} $line] {string range $source 4 end}]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                      $line -> x0 y0 x1 y1 layer]} {
            set inside [dict exists $window [expr {int(($x0 + $x1) / 2 * $dbu) / $tile}],[expr {int(($y0 + $y1) / 2 * $dbu) / $tile}]]
            set own 0
            foreach source $sources {
                if {[dict exists $touched $source]} {
                    set own 1
                }
            }
            lappend markers [list $type $layer $inside $own $sources]
        }
    }
    close $channel
}
set window_markers [llength [lsearch -all -index 2 $markers 1]]
set own_markers    [lsearch -all -inline -index 3 $markers 1]
foreach marker $own_markers {
    puts "a1_eco: marker on a touched net: $marker"
}

# ---- wires into the edited database ----------------------------------

# getRect returns its values through arguments, which Tcl cannot take,
# so a patch's four offsets are read from the wire's data after its opcode.
proc rect_deltas {wire decoder} {
    set index [$decoder getJunctionId]
    return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

proc wire_text {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH     {lappend text path [[$decoder getLayer] getName] [$decoder getWireType]} \
            $odb::dbWireDecoder_JUNCTION {lappend text junction [[$decoder getLayer] getName]} \
            $odb::dbWireDecoder_POINT    {lappend text point {*}[$decoder getPoint]} \
            $odb::dbWireDecoder_POINT_EXT {lappend text point {*}[$decoder getPoint_ext]} \
            $odb::dbWireDecoder_VIA      {lappend text via [[$decoder getVia] getName]} \
            $odb::dbWireDecoder_TECH_VIA {lappend text via [[$decoder getTechVia] getName]} \
            $odb::dbWireDecoder_RECT     {lappend text rect {*}[rect_deltas $wire $decoder]} \
            default                      {lappend text op$op}
    }
    return $text
}

# Junction numbers differ between the two wires, so each new path starts
# from the number that the encoder gave the same point.
proc copy_wire {source target} {
    set block [$target getBlock]
    set tech  [[$block getDataBase] getTech]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin [$source getWire]
    $encoder begin [odb::dbWire_create $target]
    set junction {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    error "a1_eco: [$source getName] has a non-default rule"
                }
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } \
            $odb::dbWireDecoder_JUNCTION {
                $encoder newPath [dict get $junction [$decoder getJunctionValue]] [$decoder getWireType]
            } \
            $odb::dbWireDecoder_POINT {
                dict set junction [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                dict set junction [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_VIA {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $block [$decoder getVia]]
                }
                dict set junction [$decoder getJunctionId] [$encoder addVia $via]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                dict set junction [$decoder getJunctionId] \
                    [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            } \
            $odb::dbWireDecoder_RECT {
                $encoder addRect {*}[rect_deltas [$source getWire] $decoder]
            } \
            default {
                error "a1_eco: [$source getName]: wire opcode $op not copied"
            }
    }
    $encoder end
}

set result [odb::dbDatabase_create]
odb::read_db $result $edited
set result_block [[$result getChip] getBlock]

set open_nets {}
foreach {name net} $touched {
    set target [$result_block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$target getITerms]] + [llength [$target getBTerms]] > 1} {
            lappend open_nets $name
        }
        continue
    }
    copy_wire $net $target
    if {[wire_text [$target getWire]] ne [wire_text [$net getWire]]} {
        error "a1_eco: wire of $name differs after the copy"
    }
}

# ---- cells after the change ------------------------------------------

# Metal only: every instance, fill included, keeps its master, place,
# orientation and status.
set cells_after [cell_state $result_block]
set changed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        lappend changed $name
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changed $name
    }
}

puts [format "a1_eco: detailed route %.1f min, %d markers in all, %d in the window, %d on touched nets (%s)" \
    $route_minutes [llength $markers] $window_markers [llength $own_markers] $drc_report]
puts [format "a1_eco: instances %d before, %d after, whole ECO %.1f min" \
    [dict size $cells_before] [dict size $cells_after] [expr {([clock seconds] - $start) / 60.0}]]
if {$changed ne {}} {
    error "a1_eco: [llength $changed] instances added, removed, moved or changed: [lrange $changed 0 9]"
}
if {$open_nets ne {}} {
    error "a1_eco: touched nets left without wire: $open_nets"
}

odb::write_db $result $::env(MPCE_A1_OUT)
file delete $edited
