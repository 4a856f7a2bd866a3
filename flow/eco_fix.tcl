# ----------------------------------------------------------------------
# eco_fix.tcl : buffers and moves on the routed database
# ----------------------------------------------------------------------
#
# MPCE_FIX_STEP    marker, hold (FF), slew (SS), setup (SS), lead (SS),
#                  port (SS), reserve (SS), clock (TT) or edit
# MPCE_FIX_MARKERS the detailed router's marker report of the routed
#                  database (marker step)
# MPCE_FIX_PORT_LIMIT    most distance of a port register's clock from the
#                        registers' mean, ps (port step)
# MPCE_FIX_PORT_LOADS    most loads of a leaf that a port register's clock
#                        may move to (port step)
# MPCE_FIX_IN      routed database to read (path)
# MPCE_FIX_SPEF    its extracted parasitics (find steps)
# MPCE_FIX_LIST    list of fixes that the find steps add to (path)
# MPCE_A1_OUT      database that flow/a1_merge.tcl writes (edit step)
# MPCE_FIX_HOLD_MARGIN, MPCE_FIX_SLEW_LIMIT, MPCE_FIX_SLEW_TAKE,
# MPCE_FIX_SETUP_MARGIN, MPCE_FIX_SKEW_HOLD_EXTRA,
# MPCE_FIX_CLOCK_LIMIT   thresholds, ps
# MPCE_FIX_SLEW_SPAN     widest spread of one slew buffer's loads, um
# MPCE_FIX_LEAD_REACH    farthest tree node that an SRAM's clock buffer
#                        may take its input from (lead step), um
# MPCE_FIX_CLOCK_SPLIT   most loads of a clock leaf that is moved, not split
# MPCE_FIX_HOLD_DATA     1: the hold step takes functional inputs too
#                        (the second round, make eco-again), 0: scan
#                        inputs only
#
# The marker step lists each signal net on a marker that detailed
# routing left, and the edit step routes it again with the touched nets.
# A marker between an SRAM and a net into one of its pins gets a buffer
# beside that pin instead (pinbuf): on run q16 the router left one M2
# spacing marker between gen_bank[10]'s SRAM and the net into its
# wd_in[38] through its last ten iterations, where the net ran 10 um
# along the SRAM's pin edge on the first M3 track outside it and turned
# onto M2 with the via's enclosure 15 nm from the SRAM's obstruction
# (18 nm needed). Routed again in a window it drew the same turn 1.4 um
# higher, and with M2 and M4 obstructions along the edge it ran M4
# within the 72 nm that the SRAM's wide obstruction needs. A buffer one
# micron outside the pin, at the pin's height, leaves the pin a short
# run along its own M4 row, as every other SRAM pin of the block has.
#
# Four kinds of miss need a cell that the threshold swaps of
# flow/eco_vt.tcl cannot give. Each find step loads one corner and writes
# what it finds, and the edit step makes the changes:
#   hold   a scan hop with no cell between its flops gets a slow buffer at
#          the endpoint; with MPCE_FIX_HOLD_DATA, so does a functional
#          input that the threshold swaps left short
#   lead   an SRAM whose clock leads its registers by more than the plan's
#          100 ps at SS gets the delay cell ahead of its clock pin that
#          brings the lead nearest 75 ps, and one that leads by less than
#          50 ps takes its clock buffer's input from a tree node within
#          MPCE_FIX_LEAD_REACH, with a stronger buffer where that helps,
#          that brings it within the band (early); the hold step, run
#          after it, checks the SRAM's inputs at FF
#   port   a register on a port path whose clock arrives more than
#          MPCE_FIX_PORT_LIMIT from the mean of all registers at SS takes
#          its clock from a nearby leaf whose arrival lies nearer the mean;
#          the hold step checks the paths that it launches at FF
#   reserve a functional input of the hold step whose setup slack at SS
#          lacks room for the buffer is struck from the list
#   slew   a long net gets a strong buffer halfway between its driver and
#          its loads, which takes every load over MPCE_FIX_SLEW_TAKE
#   setup  a clock gate whose enable is still below MPCE_FIX_SETUP_MARGIN
#          after the swaps gets the delay cell ahead of its clock pin that
#          leaves the best of its enable and its registers' paths; the
#          hold step, run after it, takes a smaller cell where that would
#          break hold at FF
#   clock  a clock leaf over MPCE_FIX_CLOCK_LIMIT has its driver moved to
#          the registers' centre, or, with more than MPCE_FIX_CLOCK_SPLIT
#          registers, is split in two leaves, the driver and a copy of it
#          each at the centre of its half
# The touched nets are then routed in windows with every other net held
# (flow/a1_window.tcl, a1_route.tcl, a1_merge.tcl).

set step  $::env(MPCE_FIX_STEP)
set start [clock seconds]
switch -- $step {
    hold    { set libs $::env(FAST_LIB_FILES) }
    marker  -
    slew    -
    setup   -
    lead    -
    port    -
    reserve -
    edit    { set libs $::env(SLOW_LIB_FILES) }
    clock   { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    default { error "eco_fix: MPCE_FIX_STEP must be marker, hold, slew, setup, lead, port, reserve, clock or edit, not '$step'" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(MPCE_FIX_IN)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(MPCE_SDC_FILE)
set_propagated_clock [all_clocks]

# OpenSTA prints names plain, and a query takes the brackets of a bit
# escaped.
proc pin_name {pin} {
    return [get_full_name $pin]
}

proc find_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc add_fix {line} {
    set channel [open $::env(MPCE_FIX_LIST) a]
    puts $channel $line
    close $channel
}

# Delay cells for a clock gate's clock pin, by delay: at SS, 20 ps in and
# 1.5 fF out, 19.6, 23.6, 30.1 and 39.7 ps (12.1, 14.0, 17.2 and 20.6 at
# FF), from the platform's Liberty tables.
set skew_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

proc fix_lines {} {
    if {![file exists $::env(MPCE_FIX_LIST)]} {
        return {}
    }
    set channel [open $::env(MPCE_FIX_LIST)]
    set lines [lsearch -all -inline -not [split [read $channel] "\n"] ""]
    close $channel
    return $lines
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
    return [lmap value $point {expr {$value / double($::dbu)}}]
}

proc inst_of {pin_name} {
    return [sta::sta_to_db_inst [get_cells -of_objects [find_pin $pin_name]]]
}

# The registers behind a clock gate's output, through the buffers of its
# branch, as timer instances.
proc gated_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend cells {*}[gated_cells $output]
            }
        } else {
            lappend cells [sta::find_instance [$inst getName]]
        }
    }
    return $cells
}

# Worst slack of the paths that the cells launch.
proc launch_slack {cells} {
    set worst 1e9
    foreach path [find_timing_paths -from $cells -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst setup slack of the paths into the cells' functional inputs.
proc capture_setup_slack {cells} {
    set worst 1e9
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
        if {[regexp {/(SI|SE|CLK)$} [get_full_name $pin]]} continue
        lappend pins $pin
    }
    if {$pins eq {}} {
        return $worst
    }
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst hold slack of the paths into the cells' functional inputs. A scan
# input that misses is a scan hop, which the hold step mends itself.
proc capture_hold_slack {cells} {
    set worst 1e9
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
        if {[regexp {/(SI|SE|CLK)$} [get_full_name $pin]]} continue
        lappend pins $pin
    }
    if {$pins eq {}} {
        return $worst
    }
    foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The registers of an SRAM, those that start a path into its inputs or
# end a path from its outputs, and its clock lead on them: the mean late
# arrival at their clock pins less that at the SRAM's (the definition of
# tests/timing/sram_lead.tcl).
proc macro_registers {cell} {
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set flops {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                        [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set flop [get_cells -of_objects $pin]
        if {[string match "SDFH*" [get_property $flop ref_name]]} {
            dict set flops [get_full_name $flop] $flop
        }
    }
    return [dict values $flops]
}

proc macro_lead {cell flops} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [get_property [get_pins -of_objects $flop -filter "name == CLK"] arrival_max_rise]}]
    }
    set clock [get_pins -of_objects $cell -filter "name == clk"]
    return [expr {$sum / [llength $flops] - [get_property $clock arrival_max_rise]}]
}

# Worst setup slack of the paths that an SRAM launches, and worst hold
# slack of the paths into its inputs.
proc macro_launch_slack {cell} {
    set worst 1e9
    foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc macro_hold_slack {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    set pins [lsearch -all -inline -not -exact $pins [get_pins -of_objects $cell -filter "name == clk"]]
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Each SRAM has a clock buffer of its own at its clock pin
# (flow/cts_post.tcl). A delay cell for the SRAM goes ahead of that
# buffer's input, beside it, so that the buffer still drives the SRAM's
# 25 fF clock pin with a sharp edge: a BUFx2 in the buffer's place left it
# an edge near the 60 ps clock slew limit. The buffer's input pin is
# returned, or nothing where the buffer drives more than the SRAM.
proc macro_clock_driver {clock_pin} {
    set driver [get_pins -of_objects [get_nets -of_objects [find_pin $clock_pin]] -filter "direction == output"]
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

proc macro_delay_pin {clock_pin} {
    set net [get_nets -of_objects [find_pin $clock_pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        return ""
    }
    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $input] != 1} {
        return ""
    }
    return [pin_name $input]
}

# Registers on port paths (those that launch a path to an output or
# capture one from an input, clock ports aside), and the mean late clock
# arrival of all registers, from which sign-off's clocks check measures
# them ('signoff help timing': within 50 ps on this kit).
proc flop_cells {} {
    return [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
}

# Scan and reset ports have no port budget (the resets are timed by
# set_max_delay alone), so they make no port register.
proc port_registers {} {
    set flops {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_en|scan_in|core_rst_n|ctrl_rst_n)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match "scan_out*" [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    foreach pin [concat [get_fanin -to $outputs -startpoints_only -flat] \
                        [get_fanout -from $inputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match "SDFH*" [get_property $cell ref_name]]} {
            dict set flops [get_full_name $cell] $cell
        }
    }
    return $flops
}

# The clock net's source, up through buffers and inverters: a clock port
# or the first other cell (a clock gate), cached by net. With gates
# passed too, the clock port alone.
proc clock_source {net through_gates} {
    set key "$through_gates [$net getName]"
    if {[dict exists $::clock_sources $key]} {
        return [dict get $::clock_sources $key]
    }
    set source {}
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq {}} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set source [clock_source [[$inst findITerm A] getNet] $through_gates]
            } elseif {$through_gates && [string match "ICG*" $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet] $through_gates]
            } else {
                set source [$inst getName]
            }
        }
    }
    dict set ::clock_sources $key $source
    return $source
}
set clock_sources {}

proc clock_arrival {cell} {
    return [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
}

# Paths that a register launches: worst hold slack.
proc launch_hold_slack {cell} {
    set worst 1e9
    foreach path [find_timing_paths -from $cell -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Moves a register's clock pin onto another clock net, in this session.
proc move_clock_pin {clock_pin net_name} {
    set iterm [sta::sta_to_db_pin [find_pin $clock_pin]]
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $net_name]
    return $from
}

# The nodes of the core_clk tree, from its port through buffers (clock
# gates end a branch, so no node is gated), each as its net, its driver,
# and the driver output's place in microns. A net that clocks an SRAM
# directly is that SRAM's own clock net and is left out.
proc tree_nodes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nodes {}
    set queue [list [[$block findBTerm core_clk] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match "BUF*" $master] && ![string match "CLKBUF*" $master]} continue
            set output [$inst findITerm Y]
            set out_net [$output getNet]
            if {$out_net eq "NULL"} continue
            lappend queue $out_net
            set sram 0
            foreach load [$out_net getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    set sram 1
                }
            }
            if {$sram} continue
            lassign [$output getAvgXY] - x y
            lappend nodes [list $out_net $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return $nodes
}

# An SRAM whose clock leads its registers by less than the plan's 50 ps
# takes its clock buffer's input from a nearer node of the core_clk tree,
# with a stronger buffer where that helps. The tree step hangs each SRAM
# on the node that its cost, the distance from the 75 ps lead plus 0.2 ps
# a micron, weighs best on placement estimates, through a BUFx4 of its
# own beside the SRAM's clock pin (flow/cts_post.tcl). On run q16 it hung
# gen_bank[8] and gen_bank[9] on clknet_5_10__leaf_core_clk, whose driver
# stands about 100 um from their buffers, and the final layout read leads
# of 19.2 and 15.6 ps: the SRAMs' clocks arrived 134 ps after that node,
# 45 ps in the wire and 89 ps in the BUFx4, whose input edge that wire had
# slowed. Every pairing of a tree node within MPCE_FIX_LEAD_REACH of the
# buffer with a cell of lead_cells is tried on the extracted wires, the
# buffer's input taken at the node's driver, less 0.2 ps a micron for the
# wire that the move adds. The pairing whose lead lies within 55 to 95 ps
# (5 ps inside the band for that estimate) and keeps setup into the
# SRAM's inputs above the margin is kept by the tree step's cost. Names
# are those of the database, which the timer's exact lookup takes.
set lead_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc macro_setup_slack {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins -of_objects $cell -filter "name == clk"]]
    set worst 1e9
    foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc lead_early {inst cell flops lead} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set name  [$inst getName]
    set clock_net [[$inst findITerm clk] getNet]
    set buffer {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq {} || [llength [$clock_net getITerms]] != 2} {
        puts [format "eco_fix: lead %s %.1f ps, its clock buffer drives more than the SRAM, left as it is" $name $lead]
        return
    }
    set sta_buffer [sta::find_instance [$buffer getName]]
    set master [[$buffer getMaster] getName]
    set a_pin  [sta::find_pin "[$buffer getName]/A"]
    set from   [get_full_name [get_nets -of_objects $a_pin]]
    lassign [[$buffer findITerm A] getAvgXY] - bx by
    set bx [expr {$bx / double($dbu)}]
    set by [expr {$by / double($dbu)}]
    puts [format "eco_fix: lead %s %.1f ps with %s (%s) on %s, setup into it %.1f ps" \
        $name $lead [$buffer getName] $master $from [macro_setup_slack $cell]]
    set best {}
    set best_cost 1e30
    foreach node [tree_nodes] {
        lassign $node net driver x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance > $::env(MPCE_FIX_LEAD_REACH) || [$net getName] eq [[[$buffer findITerm A] getNet] getName]} continue
        set to [get_full_name [get_nets -of_objects [sta::find_pin "[$driver getName]/Y"]]]
        disconnect_pin $from $a_pin
        connect_pin $to $a_pin
        foreach trial $::lead_cells {
            replace_cell $sta_buffer $trial
            set trial_lead [expr {[macro_lead $cell $flops] - 0.2 * $distance}]
            set setup [expr {[macro_setup_slack $cell] - 0.2 * $distance}]
            puts [format "eco_fix: lead %s on %s (%.1f um) with %s: %.1f ps, setup into it %.1f ps" \
                $name $to $distance $trial $trial_lead $setup]
            if {$trial_lead < 55.0 || $trial_lead > 95.0 || $setup < $::env(MPCE_FIX_SETUP_MARGIN)} continue
            set cost [expr {abs($trial_lead - 75.0) + 0.2 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list [$net getName] $trial $trial_lead $distance]
            }
        }
        replace_cell $sta_buffer $master
        disconnect_pin $to $a_pin
        connect_pin $from $a_pin
    }
    if {$best eq {}} {
        puts "eco_fix: lead $name left as it is, no tree node within $::env(MPCE_FIX_LEAD_REACH) um and cell of lead_cells bring it within 55 to 95 ps"
        return
    }
    lassign $best net_name trial trial_lead distance
    add_fix [list early [$buffer getName] $net_name $trial]
    puts [format "eco_fix: lead %s takes %s on %s (%.1f um), about %.1f ps" $name $trial $net_name $distance $trial_lead]
    incr ::found
}

# ---- find ------------------------------------------------------------

if {$step eq "marker"} {
    # Each marker names its sources as inst:NAME or net:NAME, NAME as
    # the database spells it (the brackets of a bit escaped). A marker
    # between two cells or on a supply net names no signal net, and
    # stops the step.
    set report $::env(MPCE_FIX_MARKERS)
    if {![file exists $report]} {
        error "eco_fix: no marker report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [regexp -all {violation type:} $text]
    set nets {}
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        set srams {}
        foreach source [regexp -all -inline {inst:\S+} $line] {
            set inst [$block findInst [string range $source 5 end]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend srams $inst
            }
        }
        set signal 0
        foreach source [regexp -all -inline {net:\S+} $line] {
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco_fix: marker net $name is not in the database"
            }
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set signal 1
            set pin {}
            foreach iterm [$net getITerms] {
                if {[lsearch -exact $srams [$iterm getInst]] >= 0 && [$iterm getIoType] eq "INPUT"} {
                    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
            }
            if {$pin ne {}} {
                dict set pins $pin 1
            } else {
                dict set nets $name 1
            }
        }
        if {!$signal} {
            error "eco_fix: a router marker names no signal net: $line"
        }
    }
    foreach pin [dict keys $pins] {
        add_fix [list pinbuf {*}$pin]
    }
    foreach name [dict keys $nets] {
        add_fix [list reroute $name]
    }
    puts "eco_fix: marker step, $markers markers, [dict size $pins] SRAM inputs to buffer: [dict keys $pins], [dict size $nets] nets to route again: [dict keys $nets]"
    exit
}

if {$step ne "edit"} {
    read_spef $::env(MPCE_FIX_SPEF)
    set found 0
    switch -- $step {
        hold {
            # The delay cells of the setup step are put in first, and one
            # whose gate's registers would then miss hold at a functional
            # input, or whose enable would, is struck from the list. Scan
            # hops into the gate's registers that it makes miss are found
            # below with the others.
            set margin $::env(MPCE_FIX_HOLD_MARGIN)
            # The endpoints are read before any trial cell goes in. A
            # trial cell splits the clock net ahead of it, which loses its
            # extracted wire in the session, and a struck one stays: in
            # the second round on run q13, the struck cell ahead of
            # _124853_ moved the clock of its registers, and the step read
            # the hop iw_data_2[48] to wb_data_2[48] at -14.9 ps where the
            # layout has -22.9 ps, so its one buffer left -8.4 ps.
            set ends {}
            foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
                set pin [get_property $path endpoint]
                set slack [get_property $path slack]
                lappend ends [list [pin_name $pin] $slack]
            }
            set kept_lines {}
            set taken {}
            set kept_regs {}
            foreach line [fix_lines] {
                if {[lindex $line 0] eq "port"} {
                    # An earlier clock takes hold from the paths that the
                    # register launches, held as for the delay cells.
                    lassign $line - clock_pin net_name
                    set cell [get_cells -of_objects [find_pin $clock_pin]]
                    set need [expr {$margin + $::env(MPCE_FIX_SKEW_HOLD_EXTRA)}]
                    set from [move_clock_pin $clock_pin $net_name]
                    set launch [launch_hold_slack $cell]
                    puts [format "eco_fix: hold with %s on %s: paths it launches %.1f ps" $clock_pin $net_name $launch]
                    # Register inputs that the earlier launch leaves short
                    # take hold buffers, as many as their miss needs
                    # (the reserve step checks setup at a data input);
                    # any other short endpoint strikes the move.
                    set short {}
                    set other 0
                    foreach path [find_timing_paths -from $cell -path_delay min -group_path_count 50 \
                                      -endpoint_path_count 1 -slack_max $need] {
                        set end [pin_name [get_property $path endpoint]]
                        if {[regexp {/(SI|D)$} $end]} {
                            lappend short [list $end [get_property $path slack]]
                        } else {
                            incr other
                        }
                    }
                    if {$other > 0 || [llength $short] > 8} {
                        move_clock_pin $clock_pin [$from getName]
                        puts "eco_fix: port $clock_pin struck, [expr {$other + [llength $short]}] paths it launches below $need ps"
                        continue
                    }
                    lappend kept_lines $line
                    foreach item $short {
                        lassign $item end slack
                        set count [expr {min(4, max(1, int(ceil(($need - $slack) / 12.0))))}]
                        lappend kept_lines [list hold [list $end] $count]
                        dict set taken $end 1
                        puts [format "eco_fix: hold %s %.1f ps behind the moved clock of %s takes %d buffers" $end $slack $clock_pin $count]
                        incr found
                    }
                    continue
                }
                if {[lindex $line 0] eq "lead"} {
                    # An SRAM's later clock takes hold from the paths into
                    # its inputs; held to MPCE_FIX_SKEW_HOLD_EXTRA above
                    # the margin, as for the clock gates' cells below, a
                    # cell that breaks that gives way to a smaller one.
                    lassign $line - clock_pin cell
                    set macro [get_cells -of_objects [find_pin $clock_pin]]
                    set need [expr {$margin + $::env(MPCE_FIX_SKEW_HOLD_EXTRA)}]
                    set buffer [insert_buffer -buffer_cell $cell -load_pins [find_pin [macro_delay_pin $clock_pin]] \
                        -location [microns [centre [macro_clock_driver $clock_pin]]] \
                        -buffer_name eco_trial_ -net_name eco_trial_net_]
                    set index [lsearch $::skew_cells $cell]
                    while 1 {
                        set capture [macro_hold_slack $macro]
                        puts [format "eco_fix: hold with %s ahead of %s: paths into the SRAM %.1f ps" $cell $clock_pin $capture]
                        if {$capture >= $need || $index <= 0} break
                        set cell [lindex $::skew_cells [incr index -1]]
                        replace_cell $buffer $cell
                    }
                    if {$capture < $need} {
                        puts "eco_fix: lead $clock_pin struck, hold below $need ps with the smallest cell"
                        continue
                    }
                    lappend kept_lines [list lead $clock_pin $cell]
                    continue
                }
                if {[lindex $line 0] ne "skew"} {
                    lappend kept_lines $line
                    continue
                }
                lassign $line - clock_pin cell capture_setup
                set gate [inst_of $clock_pin]
                set regs [gated_cells [[$gate findITerm GCLK] getNet]]
                set buffer [insert_buffer -buffer_cell $cell -load_pins [find_pin $clock_pin] \
                    -location [microns [centre $gate]] -buffer_name eco_trial_ -net_name eco_trial_net_]
                # The trial reads the cell's delay short: its nets have no
                # wire here, and the clock net that it splits loses its
                # extracted parasitics in this session. On run q11 it read
                # +5.1 ps of hold at the registers of _124853_ where
                # sign-off read -10.0 ps, so the registers' functional
                # inputs are held to MPCE_FIX_SKEW_HOLD_EXTRA above the
                # margin. Where a few inputs fall short and the paths into
                # them keep room for a hold buffer at SS (the setup step's
                # figure, with MPCE_FIX_SETUP_MARGIN and 40 ps for the
                # buffer), each gets one and the cell stays; otherwise a
                # cell that breaks hold gives way to the next smaller one.
                set need [expr {$margin + $::env(MPCE_FIX_SKEW_HOLD_EXTRA)}]
                set index [lsearch $::skew_cells $cell]
                set buffered {}
                while 1 {
                    set capture [capture_hold_slack $regs]
                    set enable [get_property [find_pin [$gate getName]/ENA] slack_min]
                    puts [format "eco_fix: hold with %s ahead of %s: paths into its registers %.1f ps, enable %.1f ps" \
                        $cell $clock_pin $capture $enable]
                    if {$enable >= $margin && $capture < $need && $capture_setup ne ""
                        && $capture_setup >= $::env(MPCE_FIX_SETUP_MARGIN) + 40} {
                        set short {}
                        foreach pin [get_pins -of_objects $regs -filter "direction==input"] {
                            if {[regexp {/(SI|SE|CLK)$} [get_full_name $pin]]} continue
                            if {[get_property $pin slack_min] < $need} {
                                lappend short [pin_name $pin]
                            }
                        }
                        if {[llength $short] <= 32} {
                            set buffered $short
                            break
                        }
                    }
                    if {($capture >= $need && $enable >= $margin) || $index <= 0} break
                    set cell [lindex $::skew_cells [incr index -1]]
                    replace_cell $buffer $cell
                }
                # A struck cell stays in this session, as the smallest one.
                if {$buffered eq {} && ($capture < $need || $enable < $margin)} {
                    puts "eco_fix: skew $clock_pin struck, hold below $need ps with the smallest cell"
                    continue
                }
                lappend kept_lines [list skew $clock_pin $cell $capture_setup]
                foreach reg $regs {
                    dict set kept_regs [get_full_name $reg] 1
                }
                # Marked, so that the reserve step leaves them: their
                # setup was judged with the delay cell in (capture_setup).
                foreach name $buffered {
                    dict set taken $name 1
                    lappend kept_lines [list hold [list $name] 1 gate]
                    puts "eco_fix: hold $name behind the delay cell of $clock_pin takes a buffer"
                    incr found
                }
            }
            set channel [open $::env(MPCE_FIX_LIST) w]
            foreach line $kept_lines {
                puts $channel $line
            }
            close $channel
            # Scan hops into the registers of a kept delay cell are read
            # again with the cell in: the hop from entry_word[1][4] into
            # entry_data[3][33] of bank 7, behind the cell that the second
            # round put ahead of _124862_ on q13's layout, was read before
            # the cell only and missed hold by 3.9 ps at SS at sign-off.
            if {[dict size $kept_regs] > 0} {
                foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
                    set name [pin_name [get_property $path endpoint]]
                    if {![regexp {^(.*)/SI$} $name -> reg] || ![dict exists $kept_regs $reg]} continue
                    set slack [get_property $path slack]
                    set index [lsearch -exact -index 0 $ends $name]
                    if {$index < 0} {
                        lappend ends [list $name $slack]
                    } elseif {$slack < [lindex $ends $index 1]} {
                        lset ends $index [list $name $slack]
                    }
                    puts [format "eco_fix: hold %s %.1f ps behind a kept delay cell" $name $slack]
                }
            }
            # Only scan inputs are taken. A functional path has cells that
            # the swaps slow down, and a scan hop has none, or only the
            # input buffer of scan_in.
            # The second round (make eco-again) runs after its own swaps,
            # on the finished layout of the first: a functional input still
            # short there gets a buffer too, which the reserve step at SS
            # strikes again where the path lacks the setup slack for it.
            set data [expr {[info exists ::env(MPCE_FIX_HOLD_DATA)] && $::env(MPCE_FIX_HOLD_DATA)}]
            foreach item $ends {
                lassign $item name slack
                if {[dict exists $taken $name]} {
                    puts "eco_fix: hold $name $slack ps, buffered behind its gate's delay cell already"
                    continue
                }
                if {![string match "*/SI" $name] && !$data} {
                    puts "eco_fix: hold $name $slack ps, no scan input, left to the swaps"
                    continue
                }
                if {![string match "*/SI" $name] && ![regexp {/D$} $name]} {
                    puts "eco_fix: hold $name $slack ps, neither a scan nor a data input of a register, left as it is"
                    continue
                }
                # One BUFx2 of RVT adds about 14 ps at FF with its short
                # net; a deeper miss gets as many in a row as it needs.
                set count [expr {min(4, max(1, int(ceil(($margin - $slack) / 12.0))))}]
                if {$count > 1} {
                    add_fix [list hold [list $name] $count]
                } else {
                    add_fix [list hold [list $name]]
                }
                puts "eco_fix: hold $name $slack ps, $count buffers"
                incr found
            }
        }
        slew {
            set limit $::env(MPCE_FIX_SLEW_LIMIT)
            set take  $::env(MPCE_FIX_SLEW_TAKE)
            set nets {}
            foreach pin [get_pins -hierarchical * -filter "direction==input"] {
                if {[get_property $pin slew_max] > $limit} {
                    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
                }
            }
            foreach name [dict keys $nets] {
                set net [get_nets [string map {[ \\[ ] \\]} $name]]
                set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
                if {$driver eq ""} {
                    puts "eco_fix: slew $name has no cell driver, left as it is"
                    continue
                }
                set loads {}
                foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                    if {[get_property $pin slew_max] > $take} {
                        lappend loads [pin_name $pin]
                    }
                }
                # Loads spread wider than MPCE_FIX_SLEW_SPAN along either
                # axis are split along it into groups of equal count, a
                # buffer each: on run q11 one buffer took 51 scan-enable
                # loads over 137 um, and sign-off still read 349.7 ps there.
                set span [expr {$::env(MPCE_FIX_SLEW_SPAN) * $::dbu}]
                set points [lmap load $loads {centre [inst_of $load]}]
                set xs [lmap point $points {lindex $point 0}]
                set ys [lmap point $points {lindex $point 1}]
                set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
                set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                set axis [expr {$dx >= $dy ? 0 : 1}]
                set parts [expr {max(1, int(ceil(max($dx, $dy) / double($span))))}]
                set order [lsort -integer -index 1 [lmap load $loads point $points {list $load [lindex $point $axis]}]]
                set size [expr {int(ceil([llength $order] / double($parts)))}]
                for {set first 0} {$first < [llength $order]} {incr first $size} {
                    set group [lmap item [lrange $order $first [expr {$first + $size - 1}]] {lindex $item 0}]
                    add_fix [list slew [pin_name $driver] $group]
                    incr found
                }
                puts [format "eco_fix: slew %s behind %s (%s), %d loads taken over %.1f x %.1f um, in %d groups" \
                    $name [pin_name $driver] [get_property [get_cells -of_objects $driver] ref_name] [llength $loads] \
                    [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}] $parts]
            }
        }
        setup {
            # Clock gates sit high on the tree, so an enable formed by
            # registers deep on it loses their whole insertion delay less
            # the gate's: about 190 ps on the routed database of run q11,
            # where two enables stayed 12.6 and 4.7 ps short after every
            # swap, already on the fastest gate (runs/q11.rst). A delay
            # cell ahead of the gate's clock pin gives the enable that
            # time back, and takes as much from the paths that the gate's
            # registers launch. Each cell of skew_cells (by delay) is
            # tried in place, and the one that leaves the larger of the
            # two slacks' minimum is kept if it beats no cell. The hold
            # step then checks the paths into the gate's registers at FF.
            set margin $::env(MPCE_FIX_SETUP_MARGIN)
            set skew_cells $::skew_cells
            set ends {}
            foreach end [find_timing_paths -path_delay max -slack_max $margin \
                             -group_path_count 20000 -endpoint_path_count 1] {
                lappend ends [list [pin_name [$end pin]] [get_property $end slack]]
            }
            foreach item $ends {
                lassign $item name slack
                if {![string match "*/ENA" $name]} {
                    puts "eco_fix: setup $name $slack ps, no clock-gate enable, left as it is"
                    continue
                }
                set gate [inst_of $name]
                set regs [gated_cells [[$gate findITerm GCLK] getNet]]
                set enable [get_property [find_pin $name] slack_max]
                set launch [launch_slack $regs]
                set best_cell {}
                set best [expr {min($enable, $launch)}]
                puts [format "eco_fix: setup %s with no cell ahead of its clock: enable %.1f ps, paths from its %d registers %.1f ps" \
                    $name $enable [llength $regs] $launch]
                set buffer {}
                foreach cell $skew_cells {
                    if {$buffer eq {}} {
                        set buffer [insert_buffer -buffer_cell $cell -load_pins [find_pin [$gate getName]/CLK] \
                            -location [microns [centre $gate]] -buffer_name eco_trial_ -net_name eco_trial_net_]
                    } else {
                        replace_cell $buffer $cell
                    }
                    set enable [get_property [find_pin $name] slack_max]
                    set launch [launch_slack $regs]
                    puts [format "eco_fix: setup %s with %s ahead of its clock: enable %.1f ps, paths from its %d registers %.1f ps" \
                        $name $cell $enable [llength $regs] $launch]
                    if {min($enable, $launch) > $best} {
                        set best [expr {min($enable, $launch)}]
                        set best_cell $cell
                    }
                }
                # The find step writes nothing back, so a trial cell that is
                # not kept stays in this session only, as the smallest one,
                # where the gates after it see it.
                if {$best_cell eq {}} {
                    replace_cell $buffer [lindex $skew_cells 0]
                    puts "eco_fix: setup $name $slack ps, no delay cell does better than none, left as it is"
                    continue
                }
                replace_cell $buffer $best_cell
                add_fix [list skew [$gate getName]/CLK $best_cell [format %.1f [capture_setup_slack $regs]]]
                puts [format "eco_fix: setup %s takes %s, %.1f ps at the worse end" $name $best_cell $best]
                incr found
            }
        }
        lead {
            # The tree step hangs each SRAM on the register tree aiming at
            # a 75 ps lead on placement estimates (flow/cts_post.tcl); the
            # routed layout of run q13 read 111.9 ps for u_sram_3 of the
            # timer wheel, above the plan's 100 ps, with 285 ps of setup
            # slack on its read paths. Each cell of skew_cells is tried
            # ahead of the SRAM's clock buffer, and the one that brings the lead
            # nearest 75 ps is kept, unless the paths that the SRAM
            # launches would fall below the setup margin.
            set lead_max 100.0
            set lead_min 50.0
            set lead_aim 75.0
            set margin $::env(MPCE_FIX_SETUP_MARGIN)
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set cell  [sta::find_instance [$inst getName]]
                set flops [macro_registers $cell]
                if {$flops eq {}} continue
                set clock_pin [$inst getName]/clk
                set lead [macro_lead $cell $flops]
                if {$lead < $lead_min} {
                    lead_early $inst $cell $flops $lead
                    continue
                }
                if {$lead <= $lead_max} continue
                set delay_pin [macro_delay_pin $clock_pin]
                if {$delay_pin eq ""} {
                    puts [format "eco_fix: lead %s %.1f ps, its clock buffer drives more than the SRAM, left as it is" \
                        [$inst getName] $lead]
                    continue
                }
                set best_cell {}
                set best [expr {abs($lead - $lead_aim)}]
                puts [format "eco_fix: lead %s %.1f ps on %d registers, paths it launches %.1f ps" \
                    [$inst getName] $lead [llength $flops] [macro_launch_slack $cell]]
                set buffer {}
                foreach trial $::skew_cells {
                    if {$buffer eq {}} {
                        set buffer [insert_buffer -buffer_cell $trial -load_pins [find_pin $delay_pin] \
                            -location [microns [centre [macro_clock_driver $clock_pin]]] \
                            -buffer_name eco_trial_ -net_name eco_trial_net_]
                    } else {
                        replace_cell $buffer $trial
                    }
                    set lead [macro_lead $cell $flops]
                    set launch [macro_launch_slack $cell]
                    puts [format "eco_fix: lead %s with %s ahead of its clock: %.1f ps, paths it launches %.1f ps" \
                        [$inst getName] $trial $lead $launch]
                    if {$launch >= $margin && abs($lead - $lead_aim) < $best} {
                        set best [expr {abs($lead - $lead_aim)}]
                        set best_cell $trial
                    }
                }
                if {$best_cell eq {}} {
                    replace_cell $buffer [lindex $::skew_cells 0]
                    puts "eco_fix: lead [$inst getName] left as it is, no delay cell does better within the setup margin"
                    continue
                }
                replace_cell $buffer $best_cell
                add_fix [list lead $clock_pin $best_cell]
                puts "eco_fix: lead [$inst getName] takes $best_cell"
                incr found
            }
        }
        port {
            # On run q14 the clock of u_ret_out.ret_credit, alone with five
            # other registers on a leaf whose driver stands about 75 um
            # from its input net's driver, arrived 67.2 ps after the
            # registers' mean at SS at sign-off (limit 50). A register so
            # far from the mean takes its clock from the leaf within
            # 30 um (driver to register) whose driver output lies nearest
            # the mean, leaves of up to MPCE_FIX_PORT_LOADS registers and
            # no gated ones (a gated leaf would change the register's
            # function), if the move brings it within the limit and keeps
            # setup into the register above the margin.
            set limit $::env(MPCE_FIX_PORT_LIMIT)
            set most_loads $::env(MPCE_FIX_PORT_LOADS)
            set margin $::env(MPCE_FIX_SETUP_MARGIN)
            # mean clock arrival of each clock's registers
            set sums {}
            foreach flop [flop_cells] {
                set net [[sta::sta_to_db_inst $flop] findITerm CLK]
                set clock [clock_source [$net getNet] 1]
                dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + [clock_arrival $flop]}]
                dict incr counts $clock
            }
            set means {}
            dict for {clock sum} $sums {
                dict set means $clock [expr {$sum / [dict get $counts $clock]}]
                puts [format "eco_fix: port mean clock arrival of the %d registers of %s %.1f ps" \
                    [dict get $counts $clock] $clock [dict get $means $clock]]
            }
            set ports [port_registers]
            puts "eco_fix: port [dict size $ports] registers on port paths"
            # leaves: clock nets that drive a register's clock pin from an
            # ungated buffer of the register tree
            set leaves {}
            foreach net [$block getNets] {
                if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
                set driver {}
                set flops 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    } elseif {[string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
                        incr flops
                    }
                }
                if {$driver eq {} || $flops == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
                lappend leaves [list [$net getName] $driver [expr {[llength [$net getITerms]] - 1}] [clock_source $net 0]]
            }
            dict for {name cell} $ports {
                set inst [sta::sta_to_db_inst $cell]
                set own [[$inst findITerm CLK] getNet]
                set mean [dict get $means [clock_source $own 1]]
                set arrival [clock_arrival $cell]
                if {abs($arrival - $mean) <= $limit} continue
                lassign [centre $inst] x y
                set clock_pin $name/CLK
                set domain [clock_source $own 0]
                set candidates {}
                foreach leaf $leaves {
                    lassign $leaf net_name driver loads source
                    if {$net_name eq [$own getName] || $loads > $most_loads || $source ne $domain} continue
                    lassign [centre $driver] dx dy
                    if {abs($dx - $x) + abs($dy - $y) > 30 * $dbu} continue
                    set output [get_pins -of_objects [sta::find_instance [$driver getName]] -filter "direction == output"]
                    lappend candidates [list $net_name [get_property $output arrival_max_rise]]
                }
                puts [format "eco_fix: port %s clock %.1f ps, %.1f from the mean, %d leaves within 30 um" \
                    $name $arrival [expr {$arrival - $mean}] [llength $candidates]]
                set best {}
                foreach candidate [lsort -real -index 1 $candidates] {
                    lassign $candidate net_name driven
                    set from [move_clock_pin $clock_pin $net_name]
                    set moved [clock_arrival $cell]
                    set setup [get_property [find_pin $name/D] slack_max]
                    move_clock_pin $clock_pin [$from getName]
                    puts [format "eco_fix: port %s on %s: clock %.1f ps, setup into it %.1f ps" $name $net_name $moved $setup]
                    if {abs($moved - $mean) > $limit || $setup < $margin} continue
                    if {$best eq {} || abs($moved - $mean) < abs([lindex $best 1] - $mean)} {
                        set best [list $net_name $moved]
                    }
                }
                if {$best eq {}} {
                    puts "eco_fix: port $name left as it is, no leaf within 30 um brings it near the mean"
                    continue
                }
                add_fix [list port $clock_pin [lindex $best 0]]
                puts [format "eco_fix: port %s takes its clock from %s, %.1f ps" $name {*}$best]
                incr found
            }
        }
        reserve {
            # A hold buffer (BUFx2 of RVT) adds about 40 ps at SS to every
            # path into its input; a functional input keeps its buffer
            # only where its setup slack at SS has that room above
            # MPCE_FIX_SETUP_MARGIN.
            set need [expr {$::env(MPCE_FIX_SETUP_MARGIN) + 40}]
            set kept_lines {}
            foreach line [fix_lines] {
                if {[lindex $line 0] ne "hold" || [string match "*/SI" [lindex $line 1 0]]
                    || [lindex $line 3] eq "gate"} {
                    lappend kept_lines $line
                    continue
                }
                set name [lindex $line 1 0]
                set count [expr {[llength $line] > 2 ? [lindex $line 2] : 1}]
                set need [expr {$::env(MPCE_FIX_SETUP_MARGIN) + 40 * $count}]
                set slack [get_property [find_pin $name] slack_max]
                if {$slack < $need} {
                    puts [format "eco_fix: reserve %s struck, setup %.1f ps at SS, below %.1f" $name $slack $need]
                    continue
                }
                puts [format "eco_fix: reserve %s kept, setup %.1f ps at SS" $name $slack]
                lappend kept_lines $line
                incr found
            }
            set channel [open $::env(MPCE_FIX_LIST) w]
            foreach line $kept_lines {
                puts $channel $line
            }
            close $channel
        }
        clock {
            set limit $::env(MPCE_FIX_CLOCK_LIMIT)
            set nets {}
            foreach pin [get_pins -hierarchical */CLK] {
                if {[get_property $pin slew_max] > $limit} {
                    dict incr nets [get_full_name [get_nets -of_objects $pin]]
                }
            }
            # A moved driver leaves the leaf's wire as long as before, and
            # the window router may draw it worse: on run q11 the leaf
            # clknet_leaf_70_core_clk_regs (30 registers, 68.1 ps at TT
            # before) read 83.6 ps at sign-off after its driver's move,
            # with twice the M2. Its slew is set by the wire: SLVT or
            # BUFx24 drivers took 1 to 3 ps off on the same wiring. A
            # leaf with more loads than MPCE_FIX_CLOCK_SPLIT (the tree's
            # clusters hold up to 30) is therefore split in two, which
            # halves the wire that each driver sees.
            dict for {name count} $nets {
                set net    [get_nets [string map {[ \\[ ] \\]} $name]]
                set driver [get_pins -of_objects $net -filter "direction==output"]
                set loads  [llength [get_pins -of_objects $net -filter "direction==input"]]
                set kind   [expr {$loads > $::env(MPCE_FIX_CLOCK_SPLIT) ? "split" : "clock"}]
                add_fix [list $kind [pin_name $driver]]
                puts "eco_fix: clock $name behind [pin_name $driver], $count of its $loads clock pins over, $kind"
                incr found
            }
        }
    }
    puts "eco_fix: $step step, $found fixes"
    exit
}

# ---- edit ------------------------------------------------------------

set fixes {}
if {[file exists $::env(MPCE_FIX_LIST)]} {
    set channel [open $::env(MPCE_FIX_LIST)]
    set fixes [lsearch -all -inline -not [split [read $channel] "\n"] ""]
    close $channel
}
puts "eco_fix: [llength $fixes] fixes"


# Halfway between the driver and the middle of the loads' box. On the
# eco layout of run q6 a buffer beside the driver left the far loads of a
# 160 um net at 341 to 346 ps at SS, TT and FF alike: slew set by the
# wire's own resistance and capacitance, which a stronger driver cannot
# shorten. Halfway, each part of the wire has about a quarter of the
# delay of the whole.
proc halfway {from points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    return [list [expr {round(([lindex $from 0] + $x) / 2.0)}] [expr {round(([lindex $from 1] + $y) / 2.0)}]]
}


set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

set touched {}
set traded  {}
set moved   {}
set index   0
foreach fix $fixes {
    set kind [lindex $fix 0]
    incr index
    switch -- $kind {
        hold -
        slew {
            set count 1
            if {$kind eq "hold"} {
                set loads [lindex $fix 1]
                set cell  BUFx2_ASAP7_75t_R
                set where [centre [inst_of [lindex $loads 0]]]
                if {[llength $fix] > 2} {
                    set count [lindex $fix 2]
                }
            } else {
                lassign $fix - driver loads
                set cell  BUFx12f_ASAP7_75t_L
                set where [halfway [centre [inst_of $driver]] [lmap load $loads {centre [inst_of $load]}]]
            }
            for {set copy 0} {$copy < $count} {incr copy} {
                set old [sta::sta_to_db_net [get_nets -of_objects [find_pin [lindex $loads 0]]]]
                # insert_buffer appends a number to the names that it is given.
                set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {find_pin $load}] \
                    -location [microns $where] -buffer_name eco_${kind}_ -net_name eco_${kind}_net_]
                set inst [sta::sta_to_db_inst $buffer]
                set new [[$inst findITerm Y] getNet]
                dict set touched [$old getName] $old
                dict set touched [$new getName] $new
                lappend traded [list [$old getName] [$new getName]]
                dict set moved [$inst getName] 1
                puts "eco_fix: $kind [$inst getName] ($cell) at [microns $where] takes [llength $loads] loads of [$old getName]"
            }
        }
        skew {
            lassign $fix - clock_pin cell
            set gate [inst_of $clock_pin]
            set old [sta::sta_to_db_net [get_nets -of_objects [find_pin $clock_pin]]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [find_pin $clock_pin] \
                -location [microns [centre $gate]] -buffer_name eco_skew_ -net_name eco_skew_net_]
            set inst [sta::sta_to_db_inst $buffer]
            set new [[$inst findITerm Y] getNet]
            $new setSigType CLOCK
            dict set touched [$old getName] $old
            dict set touched [$new getName] $new
            lappend traded [list [$old getName] [$new getName]]
            dict set moved [$inst getName] 1
            puts "eco_fix: skew [$inst getName] ($cell) ahead of $clock_pin"
        }
        port {
            lassign $fix - clock_pin net_name
            set from [move_clock_pin $clock_pin $net_name]
            set to [$block findNet $net_name]
            dict set touched [$from getName] $from
            dict set touched $net_name $to
            lappend traded [list [$from getName] $net_name]
            puts "eco_fix: port $clock_pin moved from [$from getName] to $net_name"
        }
        lead {
            lassign $fix - clock_pin cell
            set delay_pin [macro_delay_pin $clock_pin]
            set location [microns [centre [macro_clock_driver $clock_pin]]]
            set old [sta::sta_to_db_net [get_nets -of_objects [find_pin $delay_pin]]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [find_pin $delay_pin] \
                -location $location -buffer_name eco_lead_ -net_name eco_lead_net_]
            set inst [sta::sta_to_db_inst $buffer]
            set new [[$inst findITerm Y] getNet]
            $new setSigType CLOCK
            dict set touched [$old getName] $old
            dict set touched [$new getName] $new
            lappend traded [list [$old getName] [$new getName]]
            dict set moved [$inst getName] 1
            puts "eco_fix: lead [$inst getName] ($cell) ahead of $clock_pin"
        }
        clock {
            set driver [lindex $fix 1]
            set inst [inst_of $driver]
            set output [[$inst findITerm [lindex [split $driver /] end]] getNet]
            set xs {}
            set ys {}
            foreach iterm [$output getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lassign [centre [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            set from [centre $inst]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                    dict set touched [$net getName] $net
                }
            }
            dict set moved [$inst getName] 1
            puts "eco_fix: clock [$inst getName] moved from [microns $from] to [microns [list $x $y]], the centre of its [llength $xs] loads"
        }
        split {
            # The loads are cut in two where the larger half's wire is
            # least: each half is weighed by its box's half-perimeter plus
            # 3 um for each register (a clock pin's 0.49 fF against about
            # 0.17 fF/um of wire), over every cut along either axis. On run
            # q13 a cut into equal counts put 9 registers of a tight
            # cluster of 24 with 6 outliers 45 to 65 um west of it, so the
            # halves drove 28.0 and 9.9 fF, were clocked 68 ps apart at FF
            # and missed hold on the hops between them; the weighed cut
            # puts the 6 outliers alone. The copy takes the driver's input
            # net, and the driver and the copy each stand at the centre of
            # their half.
            set driver [lindex $fix 1]
            set inst   [inst_of $driver]
            set master [$inst getMaster]
            set output [[$inst findITerm [lindex [split $driver /] end]] getNet]
            set input  [[$inst findITerm A] getNet]
            set loads {}
            foreach iterm [$output getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lappend loads [list $iterm {*}[centre [$iterm getInst]]]
            }
            set pin_length [expr {3 * $dbu}]
            set best {}
            foreach axis {1 2} {
                set sorted [lsort -integer -index $axis $loads]
                for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
                    set cost 0
                    foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
                        set px [lmap load $part {lindex $load 1}]
                        set py [lmap load $part {lindex $load 2}]
                        set weight [expr {[tcl::mathfunc::max {*}$px] - [tcl::mathfunc::min {*}$px]
                                          + [tcl::mathfunc::max {*}$py] - [tcl::mathfunc::min {*}$py]
                                          + $pin_length * [llength $part]}]
                        set cost [expr {max($cost, $weight)}]
                    }
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $axis $cut]
                    }
                }
            }
            lassign $best cost axis half
            set loads [lsort -integer -index $axis $loads]
            puts [format "eco_fix: split %s cut after %d of %d loads along %s, larger half weighs %.1f um" \
                $driver $half [llength $loads] [expr {$axis == 1 ? "x" : "y"}] [expr {$cost / double($dbu)}]]
            # A second round's list counts from 1 again.
            set name  eco_split_$index
            while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
                append name _b
            }
            set copy  [odb::dbInst_create $block $master $name]
            set net   [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $net
            foreach load [lrange $loads $half end] {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            set from [centre $inst]
            foreach {cell part} [list $inst [lrange $loads 0 [expr {$half - 1}]] $copy [lrange $loads $half end]] {
                set px [lmap load $part {lindex $load 1}]
                set py [lmap load $part {lindex $load 2}]
                set x [expr {round(([tcl::mathfunc::min {*}$px] + [tcl::mathfunc::max {*}$px]) / 2.0)}]
                set y [expr {round(([tcl::mathfunc::min {*}$py] + [tcl::mathfunc::max {*}$py]) / 2.0)}]
                $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $cell setPlacementStatus PLACED
                dict set moved [$cell getName] 1
                puts "eco_fix: split [$cell getName] at [microns [list $x $y]] drives [llength $part] loads"
            }
            foreach item [list $input $output $net] {
                dict set touched [$item getName] $item
            }
            lappend traded [list [$output getName] [$net getName]]
            puts "eco_fix: split [$inst getName] ([$master getName]) from [microns $from], [llength $loads] loads of [$output getName] in two leaves"
        }
        pinbuf {
            # The SRAM is named as the database spells it, which the
            # timer's exact lookup takes (a pattern would need its
            # escapes escaped again).
            lassign $fix - sram_name mterm
            set sram [$block findInst $sram_name]
            set iterm [$sram findITerm $mterm]
            set load_pin [sta::find_pin "$sram_name/$mterm"]
            set load [get_full_name $load_pin]
            set box [$sram getBBox]
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
                set x [expr {[$box xMin] - $dbu}]
            } else {
                set x [expr {[$box xMax] + $dbu}]
            }
            set old [$iterm getNet]
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pin \
                -location [microns [list $x $y]] -buffer_name eco_pin_ -net_name eco_pin_net_]
            set inst [sta::sta_to_db_inst $buffer]
            set new [[$inst findITerm Y] getNet]
            dict set touched [$old getName] $old
            dict set touched [$new getName] $new
            lappend traded [list [$old getName] [$new getName]]
            dict set moved [$inst getName] 1
            puts "eco_fix: pinbuf [$inst getName] at [microns [list $x $y]] drives $load"
        }
        early {
            lassign $fix - buffer_name net_name cell
            set inst [$block findInst $buffer_name]
            set to [$block findNet $net_name]
            set master [[ord::get_db] findMaster $cell]
            if {$inst eq "NULL" || $to eq "NULL" || $master eq "NULL"} {
                error "eco_fix: early: no buffer $buffer_name, net $net_name or cell $cell"
            }
            set input [$inst findITerm A]
            set from [$input getNet]
            $input disconnect
            $input connect $to
            if {[[$inst getMaster] getName] ne $cell && ![$inst swapMaster $master]} {
                error "eco_fix: early: $buffer_name takes no $cell"
            }
            dict set touched [$from getName] $from
            dict set touched $net_name $to
            set output [[$inst findITerm Y] getNet]
            dict set touched [$output getName] $output
            lappend traded [list [$from getName] $net_name]
            dict set moved $buffer_name 1
            puts "eco_fix: early $buffer_name ($cell) moved from [$from getName] to $net_name"
        }
        reroute {
            set name [lindex $fix 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco_fix: reroute net $name is not in the database"
            }
            dict set touched $name $net
            puts "eco_fix: reroute $name, on a router marker"
        }
        default {
            error "eco_fix: unknown fix '$fix'"
        }
    }
}

# ---- placement -------------------------------------------------------

# Only the new and moved cells may move in legalisation.
foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set before {}
dict for {name -} $moved {
    dict set before $name [centre [$block findInst $name]]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
dict for {name point} $before {
    set after [centre [$block findInst $name]]
    puts [format "eco_fix: %s legalised %.2f um from its place" $name \
        [expr {(abs([lindex $after 0] - [lindex $point 0]) + abs([lindex $after 1] - [lindex $point 1])) / double($dbu)}]]
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# ---- pin access of the new and moved cells ---------------------------

# Legalisation puts a new or moved cell where fill stood, and the other
# nets' M1, V1 and M2 wiring may pass over that place. Held in the
# window, such wiring left the router no free access to the cell's pins:
# on the eco layout of run q11, input A of the slew buffer eco_slew_29247
# lay under held M2 of two other nets, and both passes of window group 3
# ended on an M2 short with them (runs/q11.rst). So every net whose M1,
# V1 or M2 shapes (patches included) come within one M2 pitch of such a
# cell is routed again, in the group of that cell's nets. Clock nets
# stay held and are only listed: released, the trunks of the gated trees
# joined most groups into one window of 2,416 tiles, which left 1,809
# markers after the router's first iteration (run q11, second edit).
source $::env(MPCE_ROOT)/flow/a1_wires.tcl
set halo [expr {round(0.036 * $dbu)}]
set access_layers {M1 V1 M2}
set cell_boxes {}
dict for {name -} $moved {
    set box [[$block findInst $name] getBBox]
    set cell_net {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
            set cell_net [$net getName]
            break
        }
    }
    lappend cell_boxes [list $name $cell_net [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc over_cell {x0 y0 x1 y1} {
    foreach cell $::cell_boxes {
        lassign $cell name net cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
            return [list $name $net]
        }
    }
    return {}
}

set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set item     [odb::dbWirePathShape]
set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit {}
    $iterator begin $wire
    while {$hit eq {} && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ni $access_layers} {
                continue
            }
            set hit [over_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$hit ne {}} break
        }
    }
    if {$hit eq {}} {
        foreach patch [wire_patches $wire] {
            lassign $patch layer x0 y0 x1 y1
            if {[$layer getName] ni $access_layers} continue
            set hit [over_cell $x0 $y0 $x1 $y1]
            if {$hit ne {}} break
        }
    }
    if {$hit eq {}} continue
    lassign $hit cell cell_net
    if {[$net getSigType] eq "CLOCK"} {
        puts "eco_fix: clock net [$net getName] has M1 to M2 wiring at $cell and stays held"
        continue
    }
    dict set touched [$net getName] $net
    if {$cell_net ne {}} {
        lappend traded [list $cell_net [$net getName]]
    }
    dict lappend released $cell [$net getName]
}
dict for {cell names} $released {
    puts "eco_fix: [llength $names] nets with M1 to M2 wiring at $cell routed again with it: [lsort $names]"
}
set released_nets {}
foreach name [concat {*}[dict values $released]] {
    dict set released_nets $name 1
}
puts "eco_fix: [dict size $released_nets] nets released for pin access"

# ---- global route ----------------------------------------------------

foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco_fix: [dict size $moved] cells added or moved, [dict size $touched] nets to route: [lsort [dict keys $touched]]"
odb::write_db [ord::get_db] $::env(MPCE_A1_OUT).edit

# ---- routing groups and hand-over -----------------------------------

set label   eco_fix
set keep_m1 0
set a0_vias {}
source $::env(MPCE_ROOT)/flow/eco_groups.tcl
