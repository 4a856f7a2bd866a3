# ----------------------------------------------------------------------
# a1_window.tcl : cut-down copy of one routing group of the A1 ECO
# ----------------------------------------------------------------------

read_db $::env(MPCE_A1_OUT).current
source $::env(MPCE_ROOT)/flow/a1_wires.tcl
source $::env(MPCE_A1_OUT).data
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# ---- group -----------------------------------------------------------

set group $::env(MPCE_A1_GROUP)
lassign [lindex $groups $group] group_nets window
set own {}
foreach name $group_nets {
    dict set own $name [$block findNet $name]
}

# ---- routing window --------------------------------------------------

# The copy keeps what lies in the window and in a halo of one tile
# (2 um) around it. The router draws the group's wires up to the window's
# edge, so a held wire or a cell just outside the edge must be seen too:
# with the window alone, the buffer ECO of run q7 left 13 spacing and
# end-of-line markers against held M2 and M4 wires that lay outside the
# tiles, one of them 24 nm from a tile edge.
set halo {}
foreach key [dict keys $window] {
    lassign [split $key ,] i j
    for {set di -1} {$di <= 1} {incr di} {
        for {set dj -1} {$dj <= 1} {incr dj} {
            dict set halo [expr {$i + $di}],[expr {$j + $dj}] 1
        }
    }
}

proc in_window {box} {
    return [box_in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_in_window {x0 y0 x1 y1} {
    set tile $::tile
    for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
        for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
            if {[dict exists $::halo $i,$j]} {
                return 1
            }
        }
    }
    return 0
}

# dont_touch is lifted in the copy, which nothing is written back from
# but wires.
set kept 0
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[in_window [$inst getBBox]]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}

# The supply grid outside the window goes too, because over the whole
# die it holds millions of vias that the router would load.
set special_kept 0
set special_cut  0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[in_window $sbox]} {
                incr special_kept
            } else {
                odb::dbSBox_destroy $sbox
                incr special_cut
            }
        }
    }
}

# ---- held nets -------------------------------------------------------

# Every net outside the group is held as a special net, and its shapes in
# the window become special wiring. The router takes special wiring as
# fixed shapes that it neither routes nor repairs, so the lone VIA12 of a
# net whose cell lies outside the window draws no minimum-area marker, and
# a net that only crosses the window stays there as an obstacle. Nets of
# later groups have no wire yet and hold only their pins.
set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set item     [odb::dbWirePathShape]

# A box becomes a special wire along its longer side. The router reads it
# back as a centre line and a width, so that width must be even, and a
# box odd both ways is given as two overlapping boxes one unit narrower.
proc special_box {special layer x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$dx % 2 && $dy % 2} {
        special_box $special $layer $x0 $y0 [expr {$x1 - 1}] $y1
        special_box $special $layer [expr {$x0 + 1}] $y0 $x1 $y1
        return
    }
    set direction [expr {($dx >= $dy && $dy % 2 == 0) || $dx % 2 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 COREWIRE $direction
}

proc hold_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special {}
    $::iterator begin $wire
    while {[$::iterator getNextPath $::path]} {
        while {[$::iterator getNextShape $::item]} {
            set shape [$::item cget -shape]
            if {![box_in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
            if {$special eq {}} {
                set special [odb::dbSWire_create $net ROUTED]
            }
            if {[$shape isVia]} {
                set point [$::item cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via [$point getX] [$point getY] COREWIRE
                continue
            }
            special_box $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    # The path iterator skips patch rectangles, which are read from the
    # wire's code (flow/a1_wires.tcl).
    foreach patch [wire_patches $wire] {
        lassign $patch layer x0 y0 x1 y1
        if {![box_in_window $x0 $y0 $x1 $y1]} continue
        if {$special eq {}} {
            set special [odb::dbSWire_create $net ROUTED]
        }
        special_box $special $layer $x0 $y0 $x1 $y1
        incr ::held_patches
    }
    odb::dbWire_destroy $wire
    if {$special eq {}} {
        return 0
    }
    return [llength [$special getWires]]
}

set held         0
set crossing     0
set held_shapes  0
set held_patches 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $own [$net getName]]} continue
    $net setDoNotTouch 0
    $net clearGuides
    set shapes [hold_shapes $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$shapes == 0 && $pins == 0} {
        odb::dbNet_destroy $net
        continue
    }
    $net setSpecial
    incr held
    incr held_shapes $shapes
    if {$pins == 0} {
        incr crossing
    }
}
# ---- spacing rule of the group's nets -----------------------------------

# With its neighbours held as special wiring, the router keeps only the
# plain spacing to them: it does not apply the wide-metal row of the M4
# spacing table (72 nm next to a shape wider than 25 nm, such as a via's
# 46 nm enclosure), nor the end-of-line and corner rules. The buffer ECO of
# run q7 left 12 such markers on M4 against held nets, and a trial that
# held a neighbour's via enclosures as plain rectangles did not show them
# either. The router does keep a non-default rule's spacing to special
# wiring, so in the copy only, each net of the group without a rule of its
# own takes one that asks for the table's 72 nm on M4 and M5. Run q9 also
# asked 36 nm on M2 and M3, for an M2 corner spacing of run q8; every
# group ended that pass on markers of the rule (67 of the 96.5 minutes of
# window routing), and the corner lay against a patch rectangle that the
# copy did not hold (runs/q10.rst), so M2 and M3 keep their own spacing.
# The wires written back to the block carry no rule (flow/a1_wires.tcl).
set space_rule [odb::dbTechNonDefaultRule_create $block a1_space]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $space_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    set spacing [$layer getSpacing]
    if {[$layer getName] in {M4 M5}} {
        set spacing [expr {max($spacing, round(0.072 * $dbu))}]
    }
    $layer_rule setSpacing $spacing
}
set spaced 0
dict for {name net} $own {
    if {[$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $space_rule
    incr spaced
}
puts "a1_eco: group $group, $spaced of [dict size $own] nets take the spacing rule a1_space in the copy"

puts [format "a1_eco: group %d, %d nets, window of %d tiles (%d with the halo), %d instances and %d of %d supply shapes kept" \
    $group [dict size $own] [dict size $window] [dict size $halo] $kept $special_kept [expr {$special_kept + $special_cut}]]
puts "a1_eco: group $group, $held nets held as special wiring with $held_shapes shapes ($held_patches patch rectangles), $crossing of them without a pin in the window"

# ---- pin access in the window -----------------------------------------

# A VIA12 on the end of an M1 pin, or on one of its 18 nm wide bars,
# draws M1 up to 11 nm past the pin, so a via that the router places
# anew can change M1. In the cut-down copy only, each cell with a pin on a
# net of the group is given a master of its own in which that pin is cut down
# to where its vias may go: the M1 enclosure of each A0 via on it that
# reaches past the pin, or, where it has none, the places at which a
# via's enclosure stays inside the pin. The router then puts back exactly
# the A0 vias that shape M1 and every other via inside a pin. Every A0
# via is not held, because the tie net's vias on neighbouring inputs of
# one spare sit on one M2 track, closer than the router allows between
# the pins of a cell (DRT-0085). The router's own via-in-pin rule
# (-via_in_pin_bottom_layer M1) is not used: on uncut pins it still left
# five VIA12s past their pins in a trial of the register-file gates.
proc m1_reach {tech} {
    set reach {0 0}
    foreach via [$tech getVias] {
        if {[$via getBottomLayer] eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        lassign [via_m1_box $via] x0 y0 x1 y1
        set reach [list [tcl::mathfunc::max [lindex $reach 0] [expr {-$x0}] $x1] \
                        [tcl::mathfunc::max [lindex $reach 1] [expr {-$y0}] $y1]]
    }
    return $reach
}

# Where a via centre may lie in a box, in one axis: the box less the
# via's reach at each end, or no place if the box is narrower than the
# via. Where the via fits the box exactly, only the centre line is right,
# but the router takes no pin narrower than the layer's minimum width, so
# the whole box is given. It then picks a place on or halfway between
# tracks before the centre, so the box is left out when such a place
# other than the centre lies in it. This kept a VIA12 off the edge of an
# 18 nm bar of an AND2 output in a trial.
proc via_range {low high reach grid} {
    if {$high - $low < 2 * $reach} {
        return {}
    }
    if {$high - $low > 2 * $reach} {
        return [list [expr {$low + $reach}] [expr {$high - $reach}]]
    }
    set centre [expr {$low + $reach}]
    set index [lsearch -sorted -integer -bisect $grid $low]
    foreach point [lrange $grid [expr {max($index, 0)}] end] {
        if {$point > $high} break
        if {$point >= $low && $point != $centre} {
            return {}
        }
    }
    return [list $low $high]
}

# Track lines and the lines halfway between them, in one axis, of the
# track grids of a layer.
proc track_points {block layer axis} {
    set points {}
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getName] ne $layer} continue
        set lines [lsort -integer -unique [$grid getGrid$axis]]
        foreach line $lines next [lrange $lines 1 end] {
            lappend points $line
            if {$next ne ""} {
                lappend points [expr {($line + $next) / 2}]
            }
        }
    }
    return [lsort -integer -unique $points]
}

proc access_boxes {iterm vias reach} {
    set block [[$iterm getInst] getBlock]
    set reaching [reaching_vias $block $vias [pin_boxes $iterm]]
    if {$reaching ne {}} {
        return [lmap via $reaching {via_box $block $via}]
    }
    set boxes {}
    foreach box [pin_boxes $iterm] {
        lassign $box x0 y0 x1 y1
        set xs [via_range $x0 $x1 [lindex $reach 0] $::x_points]
        set ys [via_range $y0 $y1 [lindex $reach 1] $::y_points]
        if {$xs ne {} && $ys ne {}} {
            lappend boxes [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
        }
    }
    if {$boxes eq {}} {
        error "a1_eco: [pin_key $iterm] has no place for a via inside its M1"
    }
    return $boxes
}

# A box of the block in the master's frame. The rows hold R0, MX, MY and
# R180 only.
proc master_box {inst box} {
    set place [$inst getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - [$place xMin]}]
    set x1 [expr {$x1 - [$place xMin]}]
    set y0 [expr {$y0 - [$place yMin]}]
    set y1 [expr {$y1 - [$place yMin]}]
    switch [$inst getOrient] {
        R0   {}
        MX   {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY   {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default {error "a1_eco: [$inst getName] has orientation [$inst getOrient]"}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc copy_box {owner box} {
    odb::dbBox_create $owner [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A copy of the cell's master whose pins in access (mterm name to block
# boxes) hold only those boxes on M1.
proc cut_master {inst access held index} {
    set master [$inst getMaster]
    set m1 [[[[$inst getBlock] getDataBase] getTech] findLayer M1]
    set copy [odb::dbMaster_create [$master getLib] [$master getName]_a1_$index]
    $copy setType [$master getType]
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    $copy setSite [$master getSite]
    if {[$master getSymmetryX]} {
        $copy setSymmetryX
    }
    if {[$master getSymmetryY]} {
        $copy setSymmetryY
    }
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set term [odb::dbMTerm_create $copy $name [$mterm getIoType] [$mterm getSigType]]
        # Only the pin's M1 is cut down. Its shapes on M2 and the vias
        # between (the pins of XOR2 and the flops have them) stay, because
        # without them the router ran another net over the pin's M2, which
        # left two shorts in a trial. Where an A0 via must come back, they
        # stay as obstructions, since the router otherwise reached the pin
        # on M2 and left the via out.
        if {[dict exists $access $name]} {
            set pin [odb::dbMPin_create $term]
            foreach box [dict get $access $name] {
                odb::dbBox_create $pin $m1 {*}[master_box $inst $box]
            }
            set owner [expr {[dict exists $held $name] ? $copy : $pin}]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} continue
                    copy_box $owner $box
                }
            }
            continue
        }
        foreach mpin [$mterm getMPins] {
            set pin [odb::dbMPin_create $term]
            foreach box [$mpin getGeometry] {
                copy_box $pin $box
            }
        }
    }
    foreach box [$master getObstructions] {
        copy_box $copy $box
    }
    $copy setFrozen

    # The timer is told that the copy is the same cell, because swapMaster
    # crashes in its callback on a master that it does not know.
    $copy staSetCell [$master staCell]
    foreach mterm [$master getMTerms] {
        [$copy findMTerm [$mterm getName]] staSetPort [$mterm staPort]
    }
    if {![$inst swapMaster $copy]} {
        error "a1_eco: [$inst getName] takes no cut-down master"
    }
}

# An A0 change may redraw M1, so its cells keep their pins whole.
if {$keep_m1} {
    set reach [m1_reach $tech]
    set x_points [track_points $block M1 X]
    set y_points [track_points $block M2 Y]
    set access {}
    set held_vias 0
    set held_pins {}
    dict for {key iterm} [pins_of $own] {
        set vias [expr {[dict exists $a0_vias $key] ? [dict get $a0_vias $key] : {}}]
        set reaching [reaching_vias $block $vias [pin_boxes $iterm]]
        incr held_vias [llength $reaching]
        if {$reaching ne {}} {
            dict set held_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName] 1
        }
        dict set access [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [access_boxes $iterm $vias $reach]
    }
    set index 0
    dict for {name pins} $access {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        set held [expr {[dict exists $held_pins $name] ? [dict get $held_pins $name] : {}}]
        cut_master $inst $pins $held [incr index]
    }
    puts "a1_eco: $index cells in the window with pins cut down to their via places, $held_vias A0 vias held"
} else {
    puts "a1_eco: M1 may change, pins kept whole"
}

# ---- access points ---------------------------------------------------

# The .odb keeps the access points of the A0 route. With held nets the
# router then writes back stale access points of their pins at its end
# and crashes (dbITerm::setAccessPoint), so every stored access point is
# dropped and the router finds them again in the window.
set access_indices {}
foreach inst [$block getInsts] {
    dict set access_indices [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach index [dict keys $access_indices] {
            $master clearPinAccess $index
        }
    }
}

odb::write_db [ord::get_db] $::env(MPCE_A1_OUT).window
