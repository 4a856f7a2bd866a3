# ----------------------------------------------------------------------
# a1_widen.tcl : a routing group that ended on markers, widened once
# ----------------------------------------------------------------------

# A group's window holds every net of the earlier groups as fixed wiring,
# and those nets were routed before this group's nets had any wire. A net
# routed earlier can so take the only access to a pin of a later net: in
# the second round of the buffer ECO on run q13, the scan-enable net
# net20122, routed again in group 0 for a new cell's pin access, took the
# M2 access beside the output pin of hold20885, whose net net20878 group 2
# routes; the spaced, plain and a 64-iteration pass all ended on the same
# M2 short between the two.
#
# This step reads the markers of the group's last pass
# (a1_route_drc_GROUP.rpt). Each net of an earlier group that a marker
# names joins the group: its wire is taken out of the merged database, and
# its tiles (guides and cells, as in flow/eco_groups.tcl) join the
# window, so that the router draws both nets again together. A group is
# widened once, and a marker between the group's own nets alone fails.

read_db $::env(MPCE_A1_OUT).current
source $::env(MPCE_A1_OUT).data
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set group $::env(MPCE_A1_GROUP)
lassign [lindex $groups $group] group_nets window

set widened_note $::env(MPCE_A1_OUT).widened_$group
if {[file exists $widened_note]} {
    error "a1_widen: group $group was widened once already and still ends on markers"
}

set group_net {}
foreach name $group_nets {
    dict set group_net $name 1
}

set report $::env(REPORTS_DIR)/a1_route_drc_$group.rpt
if {![file exists $report]} {
    error "a1_widen: group $group has no marker report $report"
}
set channel [open $report]
set added {}
set markers 0
foreach line [split [read $channel] "\n"] {
    if {![string match "*srcs:*" $line]} continue
    incr markers
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        if {[dict exists $group_net $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set added $name $net
    }
}
close $channel
if {$markers == 0} {
    error "a1_widen: group $group, no marker in $report"
}
if {[dict size $added] == 0} {
    error "a1_widen: group $group, its $markers markers name only its own nets"
}

# Tiles of 2 um with 1 um around the guides and cells, as for the group.
set margin [expr {1 * $dbu}]
set before [dict size $window]
dict for {name net} $added {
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
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend group_nets $name
    dict set touched $name 1
}
lset groups $group [list $group_nets $window]
puts "a1_widen: group $group, $markers markers, [dict size $added] nets of earlier groups routed again with it: [lsort [dict keys $added]]; window $before to [dict size $window] tiles"

odb::write_db [ord::get_db] $::env(MPCE_A1_OUT).current
set channel [open $::env(MPCE_A1_OUT).data w]
puts $channel [list set touched $touched]
puts $channel [list set a0_vias $a0_vias]
puts $channel [list set keep_m1 $keep_m1]
puts $channel [list set groups $groups]
puts $channel [list set tile $tile]
puts $channel [list set start $start]
close $channel
set channel [open $widened_note w]
puts $channel "group $group widened by [lsort [dict keys $added]]"
close $channel
