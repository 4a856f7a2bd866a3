# ----------------------------------------------------------------------
# a1_wires.tcl : wire and via procedures of the A1 ECO steps
# ----------------------------------------------------------------------

# ---- wires -----------------------------------------------------------

# getRect returns its values through arguments, which Tcl cannot take,
# so a patch's four offsets are read from the wire's data after its opcode.
proc rect_deltas {wire decoder} {
    set index [$decoder getJunctionId]
    return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# The patch rectangles of a wire, each as {layer x0 y0 x1 y1} in the
# block's frame. A patch is stored as four offsets from the point before
# it (or from the junction that starts its path), on the path's layer.
# The wire path iterator does not return them: on the eco layout of run
# q9 the nets held 163,000 patches, and each of the 5 markers that sign-off
# found there lay against one of them (runs/q10.rst).
proc wire_patches {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set last {}
    set patches {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_POINT {
                set last [$decoder getPoint]
                dict set points [$decoder getJunctionId] $last
            } \
            $odb::dbWireDecoder_POINT_EXT {
                set last [lrange [$decoder getPoint_ext] 0 1]
                dict set points [$decoder getJunctionId] $last
            } \
            $odb::dbWireDecoder_JUNCTION {
                set id [$decoder getJunctionValue]
                set last [expr {[dict exists $points $id] ? [dict get $points $id] : {}}]
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                dict set points [$decoder getJunctionId] $last
            } \
            $odb::dbWireDecoder_RECT {
                if {$last eq {}} {
                    error "a1_eco: [[$wire getNet] getName]: patch without a point before it"
                }
                lassign [rect_deltas $wire $decoder] dx0 dy0 dx1 dy1
                lassign $last x y
                lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                      [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
    }
    return $patches
}

# A wire as a list of paths, each a list of items that name layers and
# vias, so that it can be compared and written into another
# database. Points and vias keep the junction number of the source.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch $op \
            $odb::dbWireDecoder_PATH {
                if {$path ne {}} {lappend paths $path}
                set path [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                if {$path ne {}} {lappend paths $path}
                set path [list [list junction [$decoder getJunctionValue] [$decoder getWireType]]]
            } \
            $odb::dbWireDecoder_POINT     {lappend path [list point {*}[$decoder getPoint] $id]} \
            $odb::dbWireDecoder_POINT_EXT {lappend path [list point {*}[$decoder getPoint_ext] $id]} \
            $odb::dbWireDecoder_VIA       {lappend path [list via [[$decoder getVia] getName] block $id]} \
            $odb::dbWireDecoder_TECH_VIA  {lappend path [list via [[$decoder getTechVia] getName] tech $id]} \
            $odb::dbWireDecoder_RECT      {lappend path [list rect {*}[rect_deltas $wire $decoder]]} \
            $odb::dbWireDecoder_RULE      {
                # a1_space exists only in the routing copy (flow/a1_window.tcl)
                set rule_name [[[$decoder getRule] getNonDefaultRule] getName]
                if {$rule_name ne "a1_space"} {
                    lset path 0 end+1 [list $rule_name [[[$decoder getRule] getLayer] getName]]
                }
            } \
            default {
                error "a1_eco: [[$wire getNet] getName]: wire opcode $op not handled"
            }
    }
    if {$path ne {}} {lappend paths $path}
    return $paths
}

# A path of a net with a non-default rule (the clock tree's upper nets)
# names the rule, and takes its layer rule in the target block.
proc layer_rule {block rule_layer} {
    lassign $rule_layer name layer_name
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set rule [$block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        set rule [[[$block getDataBase] getTech] findNonDefaultRule $name]
    }
    if {$rule eq "NULL"} {
        error "a1_eco: no non-default rule $name in the block"
    }
    return [$rule getLayerRule $layer]
}

# Junction numbers differ between the two wires, so each new path starts
# from the number that the encoder gave the same point.
proc write_paths {net paths source_block} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junction {}
    foreach path $paths {
        foreach item $path {
            set values [lrange $item 1 end]
            switch [lindex $item 0] {
                path     {
                    set layer [$tech findLayer [lindex $values 0]]
                    if {[llength $values] > 2} {
                        $encoder newPath $layer [lindex $values 1] [layer_rule $block [lindex $values 2]]
                    } else {
                        $encoder newPath $layer [lindex $values 1]
                    }
                }
                junction {
                    set point [dict get $junction [lindex $values 0]]
                    if {[llength $values] > 2} {
                        $encoder newPath $point [lindex $values 1] [layer_rule $block [lindex $values 2]]
                    } else {
                        $encoder newPath $point [lindex $values 1]
                    }
                }
                point    {dict set junction [lindex $values end] [$encoder addPoint {*}[lrange $values 0 end-1]]}
                rect     {$encoder addRect {*}$values}
                via {
                    lassign $values name kind id
                    if {$kind eq "tech"} {
                        dict set junction $id [$encoder addTechVia [$tech findVia $name]]
                        continue
                    }
                    set via [$block findVia $name]
                    if {$via eq "NULL"} {
                        set via [odb::dbVia_copy $block [$source_block findVia $name]]
                    }
                    dict set junction $id [$encoder addVia $via]
                }
            }
        }
    }
    $encoder end
}

proc path_text {paths} {
    return [lmap path $paths {lmap item $path {
        expr {[lindex $item 0] in {point via} ? [lrange $item 0 end-1] : $item}
    }}]
}

# ---- V1 vias ---------------------------------------------------------

proc pin_boxes {iterm} {
    set boxes {}
    foreach item [$iterm getGeometries] {
        lassign $item layer rect
        if {[$layer getName] eq "M1"} {
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc via_m1_box {via} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "a1_eco: via [$via getName] has no M1 shape"
}

proc find_via {block kind name} {
    if {$kind eq "tech"} {
        return [[[$block getDataBase] getTech] findVia $name]
    }
    return [$block findVia $name]
}

# V1 vias of a wire as {x y via_name kind}
proc m1_vias {net} {
    set block [$net getBlock]
    set vias {}
    set point {}
    foreach path [wire_paths [$net getWire]] {
        foreach item $path {
            switch [lindex $item 0] {
                point {set point [lrange $item 1 2]}
                via {
                    set via [find_via $block [lindex $item 2] [lindex $item 1]]
                    if {[[$via getBottomLayer] getName] eq "M1"} {
                        lappend vias [list {*}$point [lindex $item 1] [lindex $item 2]]
                    }
                }
            }
        }
    }
    return $vias
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# M1 enclosure of a via {x y via_name kind} in the block
proc via_box {block via} {
    lassign $via x y name kind
    lassign [via_m1_box [find_via $block $kind $name]] x0 y0 x1 y1
    return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Vias whose M1 enclosure is not held inside one box of the pin. Only
# these change M1 when they move or go.
proc reaching_vias {block vias boxes} {
    set reaching {}
    foreach via $vias {
        lassign [via_box $block $via] x0 y0 x1 y1
        set held 0
        foreach box $boxes {
            if {[inside $x0 $y0 $box] && [inside $x1 $y1 $box]} {
                set held 1
            }
        }
        if {!$held} {
            lappend reaching $via
        }
    }
    return $reaching
}

proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins are found by the pins now on touched nets, which include every pin
# that a touched net had in A0.
proc pins_of {nets} {
    set pins {}
    foreach {name net} $nets {
        foreach iterm [$net getITerms] {
            dict set pins [pin_key $iterm] $iterm
        }
    }
    return $pins
}

proc pin_vias {nets} {
    set found {}
    set boxes {}
    dict for {key iterm} [pins_of $nets] {
        dict set boxes $key [pin_boxes $iterm]
    }
    foreach {name net} $nets {
        if {[$net getWire] eq "NULL"} continue
        foreach via [m1_vias $net] {
            lassign $via x y
            set owner {}
            dict for {key pin} $boxes {
                foreach box $pin {
                    if {[inside $x $y $box]} {
                        set owner $key
                    }
                }
            }
            if {$owner eq {}} {
                error "a1_eco: $name: V1 via at ($x $y) lies on no pin"
            }
            dict lappend found $owner $via
        }
    }
    return $found
}
