# ----------------------------------------------------------------------
# eco_vt.tcl : threshold swaps on the routed database
# ----------------------------------------------------------------------
#
# MPCE_ECO_STEP    setup (SS), hold (FF) or check (SS)
# MPCE_ECO_IN      routed database to read (path)
# MPCE_ECO_SPEF    its extracted parasitics (flow/extract.tcl), or empty
# MPCE_ECO_OUT     database to write (path)
# MPCE_ECO_SWAPS   list of the hold step's swaps (path)
# MPCE_ECO_SETUP_MARGIN, MPCE_ECO_SLEW_LIMIT  setup margin and slew limit of the setup step, ps
#
# The cells of one function have the same footprint and pins in every
# threshold flavour, so a swap keeps every wire and needs no routing. A
# later routing pass on this block starts with an incremental pass over
# the whole block that takes about as long as iteration 0 (run q4), so
# timing is mended here by swaps alone and nothing moves.
#
# One corner is loaded a session (flow/hold_corner.tcl). The setup step
# swaps to faster flavours at SS. The hold step swaps cells of each data
# path that misses hold at FF to slower flavours, and the check step
# takes back, at SS, every such swap whose cell is left without setup
# slack.

set step $::env(MPCE_ECO_STEP)
switch -- $step {
    setup -
    check   { set libs $::env(SLOW_LIB_FILES) }
    hold    { set libs $::env(FAST_LIB_FILES) }
    default { error "eco_vt: MPCE_ECO_STEP must be setup, hold or check, not '$step'" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(MPCE_ECO_IN)
source $::env(SET_RC_TCL)

set ::clock_tree_built 1
source $::env(MPCE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Without parasitics (a trial on a placed database) the nets are
# estimated from their placement.
if {$::env(MPCE_ECO_SPEF) ne ""} {
    read_spef $::env(MPCE_ECO_SPEF)
} else {
    puts "eco_vt: no parasitics given, nets estimated from their placement"
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ---- before ----------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

proc slack_lines {label} {
    puts "eco_vt: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

slack_lines "$step step, before"

# ---- the next flavour of a cell --------------------------------------

# ASAP7 names its flavours _SL, _L and _R, from fast to slow. Clock
# gates, latches, ties and the SRAMs keep their masters.
proc flavour {master_name direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
        return ""
    }
    if {[regexp {^(ICG|DLL|DHL|TIE|ASYNC|FILLER|TAP|DECAP)} $master_name]} {
        return ""
    }
    set order {SL L R}
    set index [lsearch $order $vt]
    if {$direction eq "slower"} {
        incr index
    } else {
        incr index -1
    }
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name "$stem[lindex $order $index]"
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# ---- swaps -----------------------------------------------------------

# Each path that misses its check gets other flavours on its cells from
# the endpoint back, one cell at a time, until its endpoint meets the
# margin: faster ones for setup at SS, slower ones for hold at FF.
# Registers keep their flavour, because a slower flop also needs more hold
# time at its own inputs (a trial on the clock-tree database made hold
# worse), and the clock tree is left alone. repair_timing's own threshold
# swap is not used: on the routed database it stopped in the global
# router's callback (segmentation fault in addDirtyNet, run q5).
proc swap_paths {check margin direction} {
    set block [ord::get_db_block]
    set property [expr {$check eq "max" ? "slack_max" : "slack_min"}]
    set swaps {}
    for {set round 1} {$round <= 4} {incr round} {
        set ends [find_timing_paths -path_delay $check -slack_max $margin \
                      -group_path_count 20000 -endpoint_path_count 1]
        puts "eco_vt: $property round $round, [llength $ends] endpoints below the margin"

        # The path objects are freed once timing is updated, so names are
        # taken from every path before the first swap.
        set paths {}
        foreach end $ends {
            set cells {}
            # A path lists its pins from the endpoint back. A path from an
            # input port starts at the tree pin that its delay refers to,
            # so the clock tree comes first in it.
            foreach pin [lreverse [[$end path] pins]] {
                if {[$pin is_top_level_port]} {
                    set cells {}
                    continue
                }
                if {[get_property $pin direction] ne "output"} continue
                set iterm [sta::sta_to_db_pin $pin]
                set inst [$iterm getInst]
                set net [$iterm getNet]
                if {[regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]
                    || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
                    set cells {}
                    continue
                }
                lappend cells [$inst getName]
            }
            lappend paths [list [get_full_name [$end pin]] $cells]
        }

        set changed 0
        foreach path $paths {
            lassign $path end_name cells
            set end_pin [get_pins -quiet $end_name]
            if {$end_pin eq ""} {
                set end_pin [get_ports $end_name]
            }
            if {[get_property $end_pin $property] >= $margin} continue
            foreach name [lreverse $cells] {
                set inst [$block findInst $name]
                if {[$inst isDoNotTouch]} continue
                set master [[$inst getMaster] getName]
                set other [flavour $master $direction]
                if {$other eq ""} continue
                replace_cell $name $other
                if {![dict exists $swaps $name]} {
                    dict set swaps $name $master
                }
                incr changed
                if {[get_property $end_pin $property] >= $margin} break
            }
        }
        puts "eco_vt: $property round $round, $changed swaps"
        if {$changed == 0} break
    }
    return $swaps
}

# A clock gate's setup check at its enable asks about 80 ps at SS of the
# RVT gate and about 55 ps of the SLVT one (enable slew near 100 ps). The
# gates sit high on the tree, so an enable formed from registers deep on
# it has the least time of any endpoint (run q11: four gates of
# cmd_intake and bank 15 at -22.6 ps after global-route repair). Where an
# enable still misses the margin once its path's cells are swapped, the
# gate itself takes the next faster flavour, up to SLVT. Its footprint is
# the same; its registers see their clock a few ps earlier, which the hold
# step at FF and sign-off then time.
proc gate_flavour {master_name} {
    if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)(L|R)$} $master_name -> stem vt]} {
        return ""
    }
    set name "$stem[expr {$vt eq "R" ? "L" : "SL"}]"
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

proc swap_gates {margin} {
    set block [ord::get_db_block]
    set swaps {}
    for {set round 1} {$round <= 2} {incr round} {
        set gates {}
        foreach end [find_timing_paths -path_delay max -slack_max $margin \
                         -group_path_count 20000 -endpoint_path_count 1] {
            set pin [$end pin]
            if {[$pin is_top_level_port]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[[$iterm getMTerm] getName] ne "ENA"} continue
            set inst [$iterm getInst]
            if {![string match "ICG*" [[$inst getMaster] getName]]} continue
            lappend gates [$inst getName]
        }
        set changed 0
        foreach name $gates {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set other [gate_flavour $master]
            if {$other eq ""} continue
            replace_cell $name $other
            if {![dict exists $swaps $name]} {
                dict set swaps $name $master
            }
            incr changed
        }
        puts "eco_vt: clock-gate round $round, [llength $gates] enables below the margin, $changed gates swapped"
        if {$changed == 0} break
    }
    return $swaps
}

set swaps_file $::env(MPCE_ECO_SWAPS)
# Sign-off times SS with the extraction's maximum RC, and read run q5's
# routed database 17 ps worse in setup and with slew over its limit on
# pins that the flow's parasitics left inside it. The setup step keeps a
# margin for that, and gives the driver of every pin whose slew exceeds a
# lower limit, in this session only, a faster flavour.
if {$step eq "setup"} {
    set_max_transition $::env(MPCE_ECO_SLEW_LIMIT) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set changed 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set faster [flavour [[$inst getMaster] getName] faster]
        if {$faster eq ""} continue
        replace_cell $name $faster
        incr changed
    }
    puts "eco_vt: [dict size $drivers] drivers over $::env(MPCE_ECO_SLEW_LIMIT) ps of slew, $changed swapped"

    set swaps [swap_paths max $::env(MPCE_ECO_SETUP_MARGIN) faster]
    puts "eco_vt: [dict size $swaps] cells swapped for setup"
    set gate_swaps [swap_gates $::env(MPCE_ECO_SETUP_MARGIN)]
    dict for {name master} $gate_swaps {
        puts "eco_vt: clock gate $name from $master to [[[$block findInst $name] getMaster] getName]"
    }
    puts "eco_vt: [dict size $gate_swaps] clock gates swapped for setup"
    # A faster gate clocks its registers earlier, so paths into them are
    # swapped once more (on the q11 global routes, credit_waiting of
    # ret_out went from meeting to -15.0 ps behind a swapped gate).
    if {[dict size $gate_swaps] > 0} {
        set again [swap_paths max $::env(MPCE_ECO_SETUP_MARGIN) faster]
        puts "eco_vt: [dict size $again] cells swapped for setup after the clock gates"
    }
}

if {$step eq "hold"} {
    set swaps [swap_paths min $::env(HOLD_SLACK_MARGIN) slower]
    set channel [open $swaps_file w]
    dict for {name master} $swaps {
        puts $channel [list $name $master]
    }
    close $channel
    puts "eco_vt: [dict size $swaps] cells swapped for hold, listed in $swaps_file"
}

# A hold swap whose cell is left without setup slack at SS goes back to
# the flavour it had, unless that flavour was not faster.
if {$step eq "check"} {
    set channel [open $swaps_file r]
    set reverted 0
    set kept 0
    while {[gets $channel line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        set worst 1.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {$slack < $worst} {
                set worst $slack
            }
        }
        if {$worst < 0} {
            replace_cell $name $master
            incr reverted
        } else {
            incr kept
        }
    }
    close $channel
    puts "eco_vt: hold swaps kept $kept, taken back for setup $reverted"
}

# ---- every change a swap in place ------------------------------------

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set swapped 0
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco_vt: ERROR new cell $name"
        incr faults
        continue
    }
    lassign [dict get $before $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "eco_vt: ERROR $name moved"
        incr faults
    }
    set now [$inst getMaster]
    if {[$now getName] eq [$master getName]} continue
    incr swapped
    if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]
        || [pin_shapes $now] ne [pin_shapes $master]} {
        puts "eco_vt: ERROR $name changed footprint, [$master getName] to [$now getName]"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    puts "eco_vt: ERROR cell count changed from [dict size $before] to [llength [$block getInsts]]"
    incr faults
}
puts "eco_vt: $step step, $swapped cells swapped in place, $faults faults"
if {$faults > 0} {
    error "eco_vt: a change is not a threshold swap in place"
}

slack_lines "$step step, after"

write_db $::env(MPCE_ECO_OUT)
