# ----------------------------------------------------------------------
# eco_fix.tcl : buffers and moves on the routed database
# ----------------------------------------------------------------------
#
# MPCE_FIX_STEP    hold (FF), slew (SS), clock (TT) or edit
# MPCE_FIX_IN      routed database to read (path)
# MPCE_FIX_SPEF    its extracted parasitics (find steps)
# MPCE_FIX_LIST    list of fixes that the find steps add to (path)
# MPCE_A1_OUT      database that flow/a1_merge.tcl writes (edit step)
# MPCE_FIX_HOLD_MARGIN, MPCE_FIX_SLEW_LIMIT, MPCE_FIX_SLEW_TAKE,
# MPCE_FIX_CLOCK_LIMIT   thresholds, ps
#
# Three kinds of miss need a cell that the threshold swaps of
# flow/eco_vt.tcl cannot give. Each find step loads one corner and writes
# what it finds, and the edit step makes the changes:
#   hold   a scan hop with no cell between its flops gets a slow buffer at
#          the endpoint
#   slew   a long net gets a strong buffer halfway between its driver and
#          its loads, which takes every load over MPCE_FIX_SLEW_TAKE
#   clock  a clock leaf whose driver sits away from its registers has
#          that driver moved to the registers' centre
# The touched nets are then routed in windows with every other net held
# (flow/a1_window.tcl, a1_route.tcl, a1_merge.tcl).

set step  $::env(MPCE_FIX_STEP)
set start [clock seconds]
switch -- $step {
    hold    { set libs $::env(FAST_LIB_FILES) }
    slew    -
    edit    { set libs $::env(SLOW_LIB_FILES) }
    clock   { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    default { error "eco_fix: MPCE_FIX_STEP must be hold, slew, clock or edit, not '$step'" }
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

# ---- find ------------------------------------------------------------

if {$step ne "edit"} {
    read_spef $::env(MPCE_FIX_SPEF)
    set found 0
    switch -- $step {
        hold {
            # Only scan inputs are taken. A functional path has cells that
            # the swaps slow down, and a scan hop has none, or only the
            # input buffer of scan_in.
            set margin $::env(MPCE_FIX_HOLD_MARGIN)
            set ends {}
            foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
                set pin [get_property $path endpoint]
                set slack [get_property $path slack]
                lappend ends [list [pin_name $pin] $slack]
            }
            foreach item $ends {
                lassign $item name slack
                if {![string match "*/SI" $name]} {
                    puts "eco_fix: hold $name $slack ps, no scan input, left to the swaps"
                    continue
                }
                add_fix [list hold [list $name]]
                puts "eco_fix: hold $name $slack ps"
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
                add_fix [list slew [pin_name $driver] $loads]
                puts "eco_fix: slew $name behind [pin_name $driver] ([get_property [get_cells -of_objects $driver] ref_name]), [llength $loads] loads taken"
                incr found
            }
        }
        clock {
            set limit $::env(MPCE_FIX_CLOCK_LIMIT)
            set nets {}
            foreach pin [get_pins -hierarchical */CLK] {
                if {[get_property $pin slew_max] > $limit} {
                    dict incr nets [get_full_name [get_nets -of_objects $pin]]
                }
            }
            dict for {name count} $nets {
                set driver [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $name]] -filter "direction==output"]
                add_fix [list clock [pin_name $driver]]
                puts "eco_fix: clock $name behind [pin_name $driver], $count clock pins over"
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

proc inst_of {pin_name} {
    return [sta::sta_to_db_inst [get_cells -of_objects [find_pin $pin_name]]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

proc microns {point} {
    return [lmap value $point {expr {$value / double($::dbu)}}]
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
            if {$kind eq "hold"} {
                set loads [lindex $fix 1]
                set cell  BUFx2_ASAP7_75t_R
                set where [centre [inst_of [lindex $loads 0]]]
            } else {
                lassign $fix - driver loads
                set cell  BUFx12f_ASAP7_75t_L
                set where [halfway [centre [inst_of $driver]] [lmap load $loads {centre [inst_of $load]}]]
            }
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
