# ----------------------------------------------------------------------
# a1_window_check.tcl : router's check of a merged ECO over its windows
# ----------------------------------------------------------------------

# Run on its own (make window-check) with MPCE_A1_OUT naming a merged
# database whose hand-over (OUT.data) is kept. It is a diagnostic of the
# flow, not a check: on the eco layout of run q8 it listed the 4 M4
# end-of-line markers of sign-off's routing check but not its M2 corner
# spacing, in 10.3 minutes.
read_db $::env(MPCE_A1_OUT)
source $::env(MPCE_A1_OUT).data
set block [ord::get_db_block]

# Each group's router judged its nets against neighbours held as special
# wiring, with fewer rules than the block's own wiring gets. The router's
# check is run again here on the merged block, over each group's window
# and a tile around it, and every marker on a net of the ECO is listed.
# The list is a report of the flow ahead of the next sign-off run, not a
# sign-off figure, and it stops nothing.
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
# The check works on gcells of one window tile, in boxes of 10 by 10
# tiles that hold a window tile, widened by a tile all round. Each call
# reads the block into the router again (about 8 s), and one box around a
# whole window takes most of the die.
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die  [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $tile}] $tile
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $tile}] $tile

set check_report $::env(REPORTS_DIR)/[file tail $::env(MPCE_A1_OUT)].window_drc.rpt
file delete $check_report
set found {}
set boxes {}
set check_start [clock seconds]
foreach item $groups {
    lassign $item nets window
    foreach key [dict keys $window] {
        lassign [split $key ,] i j
        set i [expr {$i / 10 * 10}]
        set j [expr {$j / 10 * 10}]
        lappend boxes [list [expr {max(0, ($i - 1) * $tile)}] [expr {max(0, ($j - 1) * $tile)}] \
                            [expr {($i + 11) * $tile}] [expr {($j + 11) * $tile}]]
    }
}
set boxes [lsort -unique $boxes]
set part $check_report.part
foreach box $boxes {
    drt::check_drc -box $box -output_file $part -marker_name window
    set channel [open $part]
    set text [read $channel]
    close $channel
    file delete $part
    foreach {- type sources where} [regexp -all -inline {violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = ([^\n]*)} $text] {
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $touched [string range $source 4 end]]} {
                lappend found "$type [string trim $sources] $where"
                break
            }
        }
    }
}
set found [lsort -unique $found]
set out [open $check_report w]
foreach marker $found {
    puts $out $marker
    puts "a1_eco: router marker on an ECO net in the merged block: $marker"
}
close $out
puts [format "a1_eco: router check of the merged block in %d boxes over %d windows, %.1f min, %d markers on the ECO's nets (%s)" \
    [llength $boxes] [llength $groups] [expr {([clock seconds] - $check_start) / 60.0}] [llength $found] $check_report]
