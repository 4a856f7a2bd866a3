# ----------------------------------------------------------------------
# a1_eco.tcl : metal-only A1 change on the routed A0 database
# ----------------------------------------------------------------------
#
# MPCE_A1_IN   routed A0 database (6_final.odb)
# MPCE_A1_OUT  database that flow/a1_merge.tcl writes (6_1_fill.odb of
#              the flow variant a1); this step writes OUT.edit, the
#              cut-down copy OUT.window and the hand-over OUT.data
# MPCE_A1_MAP  gate map (eco/a1_map.tcl), which sets a1_gates
#
# Every spare is found by its island and master, and every net by name,
# so the script runs unchanged on a new A0 database. The detailed route
# (flow/a1_route.tcl) and the copy of its wires into OUT.edit
# (flow/a1_merge.tcl) run in sessions of their own, so that the whole
# block and the router are never in memory together.

set start [clock seconds]
read_db $::env(MPCE_A1_IN)
source $::env(FASTROUTE_TCL)
source $::env(MPCE_A1_MAP)
source $::env(MPCE_ROOT)/flow/a1_wires.tcl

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
        if {[$iterm getNet] ni $tie} {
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
            dict lappend tie_net $island [[output_iterm $inst] getNet]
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

# ---- places of the gates ---------------------------------------------

# Each gate goes to the nearest island with a free cell of its type from
# the mean place of the logic it connects to: the drivers of its inputs
# and the loads it takes, and the other gates of the map that it reads or
# that read it, whose places are found together by repeated averaging.
# Counted with A0's logic alone, on run q16 the decision chain from
# a1_keep_n to a1_state_0 took islands 18, 27, 17, 17, 17 and 29: a1_timer
# went to island 27 beside its one A0 load, timer_op_valid, and drove
# 29 fF back to a1_last in island 17, and sign-off read setup into
# wb_data[0] at -507.4 ps at SS.
set a1_outputs {}
foreach {name cell inputs output takes} $a1_gates {
    dict set a1_outputs $output $name
}
set fixed {}
set links {}
foreach {name cell inputs output takes} $a1_gates {
    set points {}
    dict set links $name {}
    dict for {pin ref} $inputs {
        if {$ref eq "0" || $pin eq "CLK"} continue
        if {[dict exists $a1_outputs $ref]} {
            dict lappend links $name [dict get $a1_outputs $ref]
            dict lappend links [dict get $a1_outputs $ref] $name
            continue
        }
        lappend points {*}[net_points [find_net $ref]]
    }
    foreach spec $takes {
        set head [lindex [split $spec /] 0]
        if {[dict exists $a1_outputs $head]} {
            dict lappend links $name [dict get $a1_outputs $head]
            dict lappend links [dict get $a1_outputs $head] $name
            continue
        }
        foreach iterm [find_loads $spec] {
            lappend points [pin_xy $iterm]
        }
    }
    dict set fixed $name $points
}
set places {}
for {set round 0} {$round < 50} {incr round} {
    set next {}
    foreach name [dict keys $fixed] {
        set points [dict get $fixed $name]
        foreach other [dict get $links $name] {
            if {[dict exists $places $other]} {
                lappend points [dict get $places $other]
            }
        }
        if {$points eq {}} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0] / [llength $points]}]
            set y [expr {$y + [lindex $point 1] / [llength $points]}]
        }
        dict set next $name [list $x $y]
    }
    set places $next
}

# ---- gates -----------------------------------------------------------

global_route -start_incremental

set used    {}
set touched {}
set traded  {}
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
    if {![dict exists $places $name]} {
        error "a1_eco: $name connects to no logic"
    }
    lassign [dict get $places $name] x y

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
        set tie [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$tie getName] $tie
        dict set touched [$net getName] $net
        lappend traded [list [$tie getName] [$net getName]]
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
        lappend traded [list [$old getName] [$net getName]]
    }
    $inst setDoNotTouch $keep

    puts [format "a1_eco: %-20s %-10s %-28s island %2d, %5.1f um from its logic, %d loads" \
        $name $cell [$inst getName] $island $distance [llength $loads]]
}

# ---- V1 vias of A0 ---------------------------------------------------

# Every layer through M1 must stay as in A0, and each VIA12 draws an M1
# enclosure that can reach past the end or side of the pin it sits on. So
# the A0 vias on the pins of touched nets are recorded here, and the
# router is later held to exactly those places, or to places inside the
# pin where A0 had no via.
set tech [[ord::get_db] getTech]
set a0_vias [pin_vias $touched]
puts "a1_eco: [llength [concat {*}[dict values $a0_vias]]] V1 vias of A0 on [dict size $a0_vias] pins of touched nets"

# ---- global route ----------------------------------------------------

# Every touched net loses its wire and is routed again, tie nets and the
# old nets of moved loads too, so that no via is left on a pin that has
# changed nets. The routing layers, M2 to M7, are those that
# FASTROUTE_TCL sets.
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "a1_eco: [dict size $used] spares used, [dict size $touched] nets to route: [lsort [dict keys $touched]]"

# ---- cells after the change ------------------------------------------

# Metal only: every instance, fill included, keeps its master, place,
# orientation and status. The later steps change wires only.
set cells_after [cell_state $block]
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
puts "a1_eco: instances [dict size $cells_before] before, [dict size $cells_after] after"
if {$changed ne {}} {
    error "a1_eco: [llength $changed] instances added, removed, moved or changed: [lrange $changed 0 9]"
}
odb::write_db [ord::get_db] $::env(MPCE_A1_OUT).edit

# ---- routing groups and hand-over -----------------------------------

set label   a1_eco
set keep_m1 1
source $::env(MPCE_ROOT)/flow/eco_groups.tcl
