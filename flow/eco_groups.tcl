# ----------------------------------------------------------------------
# eco_groups.tcl : routing windows and groups of a held-net ECO route
# ----------------------------------------------------------------------

# Sourced at the end of an edit step (flow/a1_eco.tcl, flow/eco_fix.tcl),
# which sets block, dbu, touched (net name to net), traded (pairs of nets
# that exchanged a pin), a0_vias, keep_m1, start and label, optionally
# released_nets (nets routed again only for a new cell's pin access), and
# has written MPCE_A1_OUT.edit.

# ---- routing windows -------------------------------------------------

# The detailed router on the whole A0 block grew past 15 GB within three
# minutes of its first iteration, so it routes copies cut down to the
# touched nets' guides and pins, in tiles of 2 um with 1 um around them.
set margin [expr {1 * $dbu}]
set tile   [expr {2 * $dbu}]
set net_tiles {}
foreach {name net} $touched {
    set tiles {}
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach box $boxes {
        for {set i [expr {([$box xMin] - $margin) / $tile}]} {$i <= ([$box xMax] + $margin) / $tile} {incr i} {
            for {set j [expr {([$box yMin] - $margin) / $tile}]} {$j <= ([$box yMax] + $margin) / $tile} {incr j} {
                dict set tiles $i,$j 1
            }
        }
    }
    dict set net_tiles $name $tiles
}

# ---- routing groups --------------------------------------------------

# Nets that meet on one cell, or that traded a pin, are routed in one
# group. Routed apart, the net of the earlier group is a fixed shape to
# the later one and can block its access to the pin beside it, which left
# a short on a spare NOR2 of the register file in a trial. The tie nets
# join the nets of their island this way.
set parent {}
foreach name [dict keys $touched] {
    dict set parent $name $name
}

proc cluster_root {name} {
    while {[dict get $::parent $name] ne $name} {
        set name [dict get $::parent $name]
    }
    return $name
}

# A net that the buffer ECO routes again only for a new cell's pin access
# (released_nets, flow/eco_fix.tcl) joins that cell's group through traded
# alone: joined through its other cells too, it merged the clusters of run
# q11 into one window of 2,409 tiles, where the router left 1,756 markers
# after its first iteration; without, the largest window had 419 tiles.
set cell_nets {}
foreach {name net} $touched {
    if {[info exists released_nets] && [dict exists $released_nets $name]} continue
    foreach iterm [$net getITerms] {
        dict lappend cell_nets [[$iterm getInst] getName] $name
    }
}
set links $traded
dict for {cell names} $cell_nets {
    foreach name [lrange $names 1 end] {
        lappend links [list [lindex $names 0] $name]
    }
}
foreach link $links {
    lassign [lmap name $link {cluster_root $name}] first second
    if {$first ne $second} {
        dict set parent $second $first
    }
}

set clusters {}
foreach name [dict keys $touched] {
    dict lappend clusters [cluster_root $name] $name
}

# Clusters are packed into groups from west to east, while a group's
# window stays within group_tiles, and each group sees the wires of the
# groups before it. A larger cluster is a group of its own. With the other
# nets held, a window of 212 tiles and 2,646 cells was routed in 1.6 GB.
set cluster_x {}
dict for {root names} $clusters {
    set tiles {}
    foreach name $names {
        set tiles [dict merge $tiles [dict get $net_tiles $name]]
    }
    set xs [lmap key [dict keys $tiles] {lindex [split $key ,] 0}]
    dict set cluster_tiles $root $tiles
    dict set cluster_x $root [expr {[tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]}]
}

set group_tiles 400
set groups {}
set nets  {}
set tiles {}
foreach {root x} [lsort -integer -stride 2 -index 1 $cluster_x] {
    set merged [dict merge $tiles [dict get $cluster_tiles $root]]
    if {$nets ne {} && [dict size $merged] > $group_tiles} {
        lappend groups [list $nets $tiles]
        set nets {}
        set merged [dict get $cluster_tiles $root]
    }
    lappend nets {*}[dict get $clusters $root]
    set tiles $merged
}
lappend groups [list $nets $tiles]
puts "$label: [dict size $clusters] clusters of nets in [llength $groups] routing groups of [join [lmap group $groups {dict size [lindex $group 1]}] {, }] tiles of 2 um"

# ---- hand-over -------------------------------------------------------

file copy -force $::env(MPCE_A1_OUT).edit $::env(MPCE_A1_OUT).current
foreach note [glob -nocomplain $::env(MPCE_A1_OUT).widened_*] {
    file delete $note
}
set channel [open $::env(MPCE_A1_OUT).data w]
puts $channel [list set touched [dict map {name net} $touched {list 1}]]
puts $channel [list set a0_vias $a0_vias]
puts $channel [list set keep_m1 $keep_m1]
puts $channel [list set groups $groups]
puts $channel [list set tile $tile]
puts $channel [list set start $start]
close $channel
set channel [open $::env(MPCE_A1_OUT).groups w]
puts $channel [llength $groups]
close $channel
puts [format "$label: edit step %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
