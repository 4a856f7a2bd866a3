# ----------------------------------------------------------------------
# scan_swap.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------

# ASAP7's SDFHx* has D, SE, SI, CLK and QN only, so every flop must come
# out of synthesis as DFFHQN* (DFFHQx4 is barred). SE goes to scan_en and
# SI to a tie-low cell until the chains are stitched.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_en drives nothing"
}

# ---- collect flops ---------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match "DFFHQN*" $master]} {
        lappend flops [list [$inst getName] $inst]
    } elseif {[[$inst getMaster] isSequential] && ![string match "ICG*" $master]
              && ![string match "SDFH*" $master]} {
        error "flop $master of [$inst getName] has no scan twin"
    }
}
set flops [lsort -dictionary -index 0 $flops]
puts "scan_swap: [llength $flops] flops"

# ---- tie cells -------------------------------------------------------

# One tie-low cell serves 16 flops taken in name order, so that each tie
# net stays within one register and is placed with it.
set vt_suffix  [lindex [split [[[lindex $flops 0 1] getMaster] getName] _] end]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt_suffix]
set tie_group  16

# ---- swap ------------------------------------------------------------

set count 0
foreach flop $flops {
    lassign $flop name inst
    set old_master [[$inst getMaster] getName]
    set new_master [$db findMaster [string map {DFFHQN SDFH} $old_master]]
    if {$new_master eq "NULL"} {
        error "no scan twin for $old_master"
    }

    if {$count % $tie_group == 0} {
        set tie_name  "scan_tie_[expr {$count / $tie_group}]"
        set tie       [odb::dbInst_create $block $tie_master $tie_name]
        set tie_net   [odb::dbNet_create $block "${tie_name}_lo"]
        [$tie findITerm L] connect $tie_net
    }

    # Keep the flop's name and nets, change only its cell.
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    [$scan findITerm SI] connect $tie_net
    incr count
}

puts "scan_swap: [expr {($count + $tie_group - 1) / $tie_group}] tie cells"

# ---- clock gates -----------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. In shift
# every gate must pass the clock, so each SE joins scan_en.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_en_net} continue
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr gate_count
}
puts "scan_swap: $gate_count clock gates joined to scan_en"
