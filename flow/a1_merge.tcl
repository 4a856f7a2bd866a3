# ----------------------------------------------------------------------
# a1_merge.tcl : wires of the A1 ECO's route into the edited database
# ----------------------------------------------------------------------

read_db $::env(MPCE_A1_OUT).current
source $::env(MPCE_ROOT)/flow/a1_wires.tcl
source $::env(MPCE_A1_OUT).data
set block [ord::get_db_block]
set group $::env(MPCE_A1_GROUP)
set group_nets [lindex $groups $group 0]

# ---- wires into the edited database ----------------------------------

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(MPCE_A1_OUT).routed
set routed_block [[$routed getChip] getBlock]

foreach name $group_nets {
    set net    [$routed_block findNet $name]
    set target [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set paths [wire_paths [$net getWire]]
    write_paths $target $paths $routed_block
    if {[path_text [wire_paths [$target getWire]]] ne [path_text $paths]} {
        error "a1_eco: wire of $name differs after the copy"
    }
}

# Every other net was held as special wiring in the copy, so none of them
# may come back with a wire of its own.
set group_net {}
foreach name $group_nets {
    dict set group_net $name 1
}
set strays {}
foreach net [$routed_block getNets] {
    if {![dict exists $group_net [$net getName]] && [$net getWire] ne "NULL"} {
        lappend strays [$net getName]
    }
}
if {$strays ne {}} {
    error "a1_eco: group $group, [llength $strays] held nets came back with wires: [lrange [lsort $strays] 0 19]"
}
puts "a1_eco: group $group, wires of [llength $group_nets] nets copied"

odb::write_db [ord::get_db] $::env(MPCE_A1_OUT).current
if {$group < [llength $groups] - 1} {
    exit
}

# ---- open nets -------------------------------------------------------

set open_nets {}
foreach name [dict keys $touched] {
    set target [$block findNet $name]
    if {[$target getWire] eq "NULL" && [llength [$target getITerms]] + [llength [$target getBTerms]] > 1} {
        lappend open_nets $name
    }
}

# ---- vias on the pins ------------------------------------------------

# Each A0 via that reaches past its pin must be back in place, and every
# other via must lie inside its pin, so that M1 is as in A0.
set via_faults {}
if {$keep_m1} {
    set result_nets {}
    foreach name [dict keys $touched] {
        dict set result_nets $name [$block findNet $name]
    }
    set result_vias [pin_vias $result_nets]
    set via_faults {}
    set kept_pins 0
    set new_pins  0
    dict for {key iterm} [pins_of $result_nets] {
        set boxes  [pin_boxes $iterm]
        set before [expr {[dict exists $a0_vias $key] ? [dict get $a0_vias $key] : {}}]
        set after  [expr {[dict exists $result_vias $key] ? [dict get $result_vias $key] : {}}]
        set held   [reaching_vias $block $before $boxes]
        foreach via $held {
            if {$via ni $after} {
                lappend via_faults "$key has lost the A0 via {$via}, whose M1 reaches past the pin"
            }
        }
        foreach via [reaching_vias $block $after $boxes] {
            if {$via ni $held} {
                lappend via_faults "$key has a new via {$via} whose M1 reaches past the pin"
            }
        }
        if {$held ne {}} {
            incr kept_pins
        } else {
            incr new_pins
        }
    }
    puts "a1_eco: $kept_pins pins with A0 vias that reach past them kept, $new_pins pins with vias inside, [llength $via_faults] faults on M1"
    foreach fault $via_faults {
        puts "a1_eco: $fault"
    }
}

# ---- result ----------------------------------------------------------

puts [format "a1_eco: whole ECO %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
if {$open_nets ne {}} {
    error "a1_eco: touched nets left without wire: $open_nets"
}
if {$via_faults ne {}} {
    error "a1_eco: [llength $via_faults] pins would change M1"
}
odb::write_db [ord::get_db] $::env(MPCE_A1_OUT)
foreach step [expr {[info exists ::env(MPCE_A1_KEEP)] ? {} : {edit current window routed clean}}] {
    file delete $::env(MPCE_A1_OUT).$step
}
if {![info exists ::env(MPCE_A1_KEEP)]} {
    foreach note [glob -nocomplain $::env(MPCE_A1_OUT).widened_*] {
        file delete $note
    }
}
