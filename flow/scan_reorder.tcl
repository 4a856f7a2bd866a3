# ----------------------------------------------------------------------
# scan_reorder.tcl : scan chains re-ordered along the clock tree
# ----------------------------------------------------------------------
#
# Chains stitched by location before the tree join flops on different
# leaf nets in most hops, and at FF the 5% derate on the unshared clock
# paths then eats the hold margin. Each chain keeps its flops, ports and
# port buffers, and its flops are re-ordered along the tree, so that the
# sinks of every tree node stay together and a hop between leaves mostly
# joins two leaves of one parent.

# Sourced in a session with the tree built, or run alone on a database
# (MPCE_SCAN_IN and MPCE_SCAN_OUT, both in RESULTS_DIR).
if {[info exists ::env(MPCE_SCAN_IN)]} {
    read_db $::env(RESULTS_DIR)/$::env(MPCE_SCAN_IN)
}

set block [ord::get_db_block]
set chain_count 8

# ---- helpers ---------------------------------------------------------

proc is_scan_flop {inst} {
    return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $master] || [string match "HB*" $master]
                  || [string match "INV*" $master]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Scan inputs and scan_out buffers reached from a net through repeaters,
# with the inverters counted on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current inverters
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list $iterm $inverters]
            } elseif {[string match "scan_out_buf_*" [$inst getName]]} {
                lappend found [list $iterm $inverters]
            } elseif {[is_repeater $inst] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                set step [string match "INV*" [[$inst getMaster] getName]]
                lappend queue [list $output [expr {$inverters + $step}]]
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc location {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
}

proc is_sync_first_stage {name} {
    return [string match "*_sync.stage_1*" $name]
}

# ---- chains as found -------------------------------------------------

# Each flop's tap is the net that fed the next scan input, behind any
# buffer that setup repair put there to keep the shift load off a
# critical net. The new next flop is joined to the same tap.
set chains {}
set taps {}
set path_inverters 0
for {set c 0} {$c < $chain_count} {incr c} {
    set in_bterm [$block findBTerm "scan_in\[$c\]"]
    if {$in_bterm eq "NULL"} {
        error "scan_reorder: no port scan_in\[$c\]"
    }
    set flops {}
    set net [$in_bterm getNet]
    set head_net ""
    set tail_pin ""
    while {$tail_pin eq ""} {
        set found [scan_loads $net]
        if {[llength $found] != 1} {
            error "scan_reorder: chain $c, net [$net getName] reaches [llength $found] scan inputs"
        }
        lassign [lindex $found 0] iterm inverters
        incr path_inverters $inverters
        if {[llength $flops] > 0} {
            dict set taps [lindex $flops end] [$iterm getNet]
        }
        set inst [$iterm getInst]
        if {[string match "scan_out_buf_*" [$inst getName]]} {
            if {[$inst getName] ne "scan_out_buf_$c"} {
                error "scan_reorder: chain $c ends at [$inst getName]"
            }
            set tail_pin $iterm
            break
        }
        if {$head_net eq ""} {
            set head_net [$iterm getNet]
        }
        lappend flops $inst
        set net [output_net $inst QN]
    }
    if {[llength $flops] == 0} {
        error "scan_reorder: chain $c holds no flop"
    }
    lappend chains [list $head_net $tail_pin $flops]
}
if {$path_inverters > 0} {
    error "scan_reorder: $path_inverters inverters on shift paths"
}

# ---- clock tree above each flop --------------------------------------

# The nets from the flop's clock pin up to the clock port, through clock
# buffers, inverters and clock gates, leaf first. ORFS sources hooks
# inside a proc, so the cache is global by name.
set ::scan_tree_paths {}
proc tree_path {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[dict exists $::scan_tree_paths $key]} {
        return [dict get $::scan_tree_paths $key]
    }
    set path [list $key]
    set driver [net_driver $net]
    if {$driver ne "" && [llength [$net getBTerms]] == 0} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[string match "ICG*" $master]} {
            set input [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst] || [string match "CLKBUF*" $master]} {
            set input [[$inst findITerm A] getNet]
        }
        if {$input ne "" && $input ne "NULL"} {
            lappend path {*}[tree_path $input]
        }
    }
    dict set ::scan_tree_paths $key $path
    return $path
}

# ---- order -----------------------------------------------------------

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Flops on one leaf net, each next the nearest one left.
proc nearest_order {items from} {
    set ordered {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach item $items {
            set d [distance $from [lindex $item 3]]
            if {$d < $best_distance} {
                set best_distance $d
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        lappend ordered $item
        set from [lindex $item 3]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

# Items are {old_index root_to_leaf_path inst xy}. At each depth the items
# are grouped by tree node, the flops on the node's own net forming one
# group, and the groups are taken in the order of their median old index.
# Each group is entered at its end nearer the flop before it.
proc tree_order {items depth from} {
    set groups {}
    set sinks {}
    foreach item $items {
        set path [lindex $item 1]
        if {$depth >= [llength $path]} {
            lappend sinks $item
        } else {
            dict lappend groups [lindex $path $depth] $item
        }
    }
    if {[dict size $groups] == 0} {
        return [nearest_order $sinks $from]
    }
    set keyed {}
    if {[llength $sinks] > 0} {
        lappend keyed [list [median [lmap item $sinks {lindex $item 0}]] $sinks 1]
    }
    dict for {node members} $groups {
        lappend keyed [list [median [lmap item $members {lindex $item 0}]] $members 0]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $keyed] {
        lassign $entry - members own_net
        if {$own_net} {
            set sequence [nearest_order $members $from]
        } else {
            set sequence [tree_order $members [expr {$depth + 1}] $from]
            if {[distance $from [lindex $sequence end 3]] < [distance $from [lindex $sequence 0 3]]} {
                set sequence [lreverse $sequence]
            }
        }
        lappend ordered {*}$sequence
        set from [lindex $sequence end 3]
    }
    return $ordered
}

proc hop_summary {chains} {
    set hops 0
    set cross 0
    set length 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach chain $chains {
        set flops [lindex $chain 2]
        for {set i 1} {$i < [llength $flops]} {incr i} {
            set from [lindex $flops [expr {$i - 1}]]
            set to   [lindex $flops $i]
            incr hops
            if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
                incr cross
            }
            lassign [location [$from findITerm QN]] x0 y0
            lassign [location [$to findITerm SI]] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
    }
    return [format "%d hops, %d between leaf nets, %.0f um from QN to SI" $hops $cross $length]
}

puts "scan_reorder: before, [hop_summary $chains]"

set reordered {}
foreach chain $chains {
    lassign $chain head_net tail_pin flops
    # The first and the last flop stay, next to their ports.
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set items {}
    set index 0
    foreach inst [lrange $flops 1 end-1] {
        set path [lreverse [tree_path [[$inst findITerm CLK] getNet]]]
        lappend items [list $index $path $inst [location [$inst findITerm SI]]]
        incr index
    }
    set start [location [$first findITerm QN]]
    set order [concat [list $first] [lmap item [tree_order $items 0 $start] {lindex $item 2}] [list $last]]

    # The last flop that is not a synchronizer's first stage ends the chain.
    set end_index [expr {[llength $order] - 1}]
    while {$end_index >= 0 && [is_sync_first_stage [[lindex $order $end_index] getName]]} {
        incr end_index -1
    }
    set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]
    lappend reordered [list $head_net $tail_pin $order $last]
}

puts "scan_reorder: after,  [hop_summary $reordered]"

# ---- rewire ----------------------------------------------------------

# The path from the last flop to its port is kept while that flop still
# ends the chain.
foreach chain $reordered {
    lassign $chain head_net tail_pin order old_last
    set previous $head_net
    set inputs [lmap inst $order {$inst findITerm SI}]
    if {[lindex $order end] ne $old_last} {
        lappend inputs $tail_pin
    }
    foreach input $inputs {
        if {[$input getNet] ne $previous} {
            $input disconnect
            $input connect $previous
        }
        if {$input ne $tail_pin} {
            set previous [dict get $taps [$input getInst]]
        }
    }
}

# ---- record ----------------------------------------------------------

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains written by flow/scan_reorder.tcl: chain, length, flops from scan_in to scan_out"
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
    set order [lindex $reordered $c 2]
    lappend lengths [llength $order]
    puts $report "$c [llength $order] [join [lmap inst $order {$inst getName}] { }]"
}
close $report

puts "scan_reorder: lengths [join $lengths ,]"

if {[info exists ::env(MPCE_SCAN_OUT)]} {
    write_db $::env(RESULTS_DIR)/$::env(MPCE_SCAN_OUT)
}
