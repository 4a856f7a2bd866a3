# ----------------------------------------------------------------------
# a1_route.tcl : detailed route of the A1 ECO's cut-down copy
# ----------------------------------------------------------------------

# Up to two passes, each in a session of its own (flow/a1_unspace.tcl
# sets the second), because the router keeps a net's rule for the session
# once it has read it. The group's nets route first under the spacing
# rule a1_space of the copy (flow/a1_window.tcl): 72 nm from held wiring
# on M4 and M5. A group that ends that pass with no marker on its nets is
# judged there, and the second pass is not run: its wires meet the
# technology's rules with room to spare. Where the rule leaves markers of
# its own, as beside a pin between two held wires, the second pass takes
# the rule off and goes on under the technology's rules alone, whose
# markers then judge the group. A group without the rule is judged after
# one pass. Run q9 had a third pass ahead of these, with 36 nm on M2 and
# M3 as well; it ended on markers in every group and is not run any more
# (runs/q10.rst).
if {![info exists ::a1_pass]} {
    set ::a1_pass spaced
}
read_db $::env(MPCE_A1_OUT).[expr {$::a1_pass eq "spaced" ? "window" : "routed"}]
source $::env(FASTROUTE_TCL)
source $::env(MPCE_A1_OUT).data
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set group $::env(MPCE_A1_GROUP)
lassign [lindex $groups $group] group_nets window
set group_net {}
foreach name $group_nets {
    dict set group_net $name 1
}

# ---- detailed route --------------------------------------------------

# Only the group's nets are regular nets in the copy, so every iteration
# works on them alone, and the route ends once they are clean or after
# the iteration that MPCE_A1_END_ITERATION names.
set clean_note $::env(MPCE_A1_OUT).clean
if {$::a1_pass ne "spaced" && [file exists $clean_note]} {
    puts "a1_eco: group $group, clean after an earlier pass under the spacing rule, $::a1_pass pass not run"
    exit 0
}
# The plain pass also takes off a net's own rule, such as the double
# spacing of a clock root: the wires written back carry no rule
# (flow/a1_wires.tcl), and in run q11 the buffer ECO's window group 13
# ended on one marker of the root rule alone, 18 nm between the moved
# clock trunk clknet_0__066699_ and a held net on M3, the technology's
# spacing.
set spaced 0
set own_rules 0
foreach name $group_nets {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "a1_space"} {
        incr spaced
        if {$::a1_pass eq "plain"} {
            $net setNonDefaultRule NULL
        }
    } elseif {$rule ne "NULL" && $::a1_pass eq "plain"} {
        $net setNonDefaultRule NULL
        incr own_rules
    }
}
if {$own_rules} {
    puts "a1_eco: group $group, $own_rules nets lose their own rule in the plain pass"
}
if {$::a1_pass ne "spaced" && $spaced == 0 && $own_rules == 0} {
    puts "a1_eco: group $group, no net under the spacing rule, $::a1_pass pass not needed"
    exit 0
}
file delete $clean_note
set route_start [clock seconds]
set drc_report $::env(REPORTS_DIR)/a1_route_drc_$group[expr {$::a1_pass eq "plain" || $spaced == 0 ? "" : "_$::a1_pass"}].rpt
set end_iteration [expr {[info exists ::env(MPCE_A1_END_ITERATION)] ? $::env(MPCE_A1_END_ITERATION) : 16}]
# A report left from an earlier run must not stand for this pass
# (flow/a1_widen.tcl reads the last one).
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration \
    -or_seed $::env(OR_SEED) -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# Markers between held shapes alone are not reported, so each marker
# names a net of the group or lies outside the window.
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
                if {[dict exists $group_net $source]} {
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
    puts "a1_eco: group $group, marker on its net: $marker"
}

puts [format "a1_eco: group %d, %s pass, detailed route %.1f min, %d markers in all, %d in the window, %d on its nets (%s)" \
    $group $::a1_pass $route_minutes [llength $markers] $window_markers [llength $own_markers] $drc_report]
odb::write_db [ord::get_db] $::env(MPCE_A1_OUT).routed
if {$::a1_pass ne "plain" && $spaced > 0 && $own_markers eq {}} {
    set channel [open $clean_note w]
    puts $channel "group $group clean after the $::a1_pass pass"
    close $channel
    puts "a1_eco: group $group, $spaced nets under the spacing rule and no marker on its nets, judged after the $::a1_pass pass"
} elseif {$::a1_pass ne "plain" && $spaced > 0} {
    puts "a1_eco: group $group, $spaced nets under the spacing rule, judged after a later pass"
} elseif {$own_markers ne {}} {
    error "a1_eco: group $group leaves [llength $own_markers] markers on its nets"
}
