# ----------------------------------------------------------------------
# drc_map.tcl : router violations against islands, channels and density
# ----------------------------------------------------------------------
#
# MPCE_ODB  database whose placement the report belongs to
# MPCE_DRC  detailed router's DRC report

read_db $::env(MPCE_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set bin   5.0

# ---- violation centres -----------------------------------------------

set marks {}
set kind ""
set file [open $::env(MPCE_DRC)]
while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} continue
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer]} {
        lappend marks [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $kind $layer]
    }
}
close $file
if {[llength $marks] == 0} {
    error "drc_map: no violation parsed from $::env(MPCE_DRC)"
}

# ---- areas -----------------------------------------------------------

# Islands by the cells named spare_N_*, pin channels between a mirrored
# macro and the unmirrored one east of it, clock gates as their cells
# grown by 1 um.
set islands [dict create]
set gates {}
set pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set box_um [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                     [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> id]} {
        if {[dict exists $islands $id]} {
            lassign [dict get $islands $id] a b c d
            lassign $box_um e f g h
            dict set islands $id [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
        } else {
            dict set islands $id $box_um
        }
    }
    if {[string match "ICG*" [$master getName]]} {
        lassign $box_um a b c d
        lappend gates [list [expr {$a - 1}] [expr {$b - 1}] [expr {$c + 1}] [expr {$d + 1}]]
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set key "[expr {int([lindex $box_um 0] / $bin)}],[expr {int([lindex $box_um 1] / $bin)}]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        dict incr pins $key
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                         [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
}
set channels {}
foreach left $macros {
    lassign $left a b c d orient
    if {$orient ne "MY"} continue
    foreach right $macros {
        lassign $right e f g h orient_right
        if {$orient_right ne "R0" || abs($f - $b) > 0.1 || $e < $c || $e - $c > 12.0} continue
        lappend channels [list $c $b $e $d]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} { return 1 }
    }
    return 0
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box a b c d
        set area [expr {$area + ($c - $a) * ($d - $b)}]
    }
    return $area
}

set island_boxes {}
foreach id [dict keys $islands] {
    lassign [dict get $islands $id] a b c d
    lappend island_boxes [list [expr {$a - 1}] [expr {$b - 1}] [expr {$c + 1}] [expr {$d + 1}]]
}

# ---- classes ---------------------------------------------------------

set count [dict create island 0 channel 0 clock_gate 0 other 0]
set by_bin [dict create]
foreach mark $marks {
    lassign $mark x y
    if {[inside $x $y $island_boxes]} {
        dict incr count island
    } elseif {[inside $x $y $channels]} {
        dict incr count channel
    } elseif {[inside $x $y $gates]} {
        dict incr count clock_gate
    } else {
        dict incr count other
    }
    dict incr by_bin "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
}

set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu - [box_area $macros]}]
set areas [dict create island [box_area $island_boxes] channel [box_area $channels] \
                       clock_gate [box_area $gates]]
dict set areas other [expr {$core_area - [dict get $areas island] - [dict get $areas channel] - [dict get $areas clock_gate]}]

puts [format "drc_map: %d violations, %d islands, %d pin channels, %d clock gates" \
    [llength $marks] [dict size $islands] [llength $channels] [llength $gates]]
puts [format "  %-11s %10s %8s %12s %14s" class violations share "area um2" "per 100 um2"]
foreach class {island channel clock_gate other} {
    set n [dict get $count $class]
    set area [dict get $areas $class]
    puts [format "  %-11s %10d %7.1f%% %12.0f %14.2f" $class $n [expr {100.0 * $n / [llength $marks]}] \
        $area [expr {$area > 0 ? 100.0 * $n / $area : 0}]]
}

# Violations by the signal pin count of their 5 um bin, in bands of 100.
set bands [dict create]
foreach key [dict keys $by_bin] {
    set p [expr {[dict exists $pins $key] ? [dict get $pins $key] : 0}]
    dict incr bands [expr {$p / 100 * 100}] [dict get $by_bin $key]
}
set bins_in [dict create]
foreach key [dict keys $pins] {
    dict incr bins_in [expr {[dict get $pins $key] / 100 * 100}]
}
puts [format "  %-14s %8s %10s %14s" "pins per bin" bins violations "per bin"]
foreach band [lsort -integer [dict keys $bins_in]] {
    set n [expr {[dict exists $bands $band] ? [dict get $bands $band] : 0}]
    puts [format "  %4d to %4d   %8d %10d %14.2f" $band [expr {$band + 99}] [dict get $bins_in $band] $n \
        [expr {double($n) / [dict get $bins_in $band]}]]
}
