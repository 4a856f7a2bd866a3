# ----------------------------------------------------------------------
# spare_count.tcl : spare cells that A1 uses, against A0
# ----------------------------------------------------------------------

# Run with openroad. MPCE_A0_ODB and MPCE_A1_ODB name the two databases.
# A spare counts as used when an input that sits on a tie net in A0 is on
# any other net in A1. Gates and flops count together against the limit.

set limit [expr {[info exists ::env(MPCE_A1_SPARE_LIMIT)] ? $::env(MPCE_A1_SPARE_LIMIT) : 30}]

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ---- tied pins in A0 -------------------------------------------------

read_db $::env(MPCE_A0_ODB)
set tied {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    if {[string match "TIE*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [tie_net [$iterm getNet]]} {
            dict lappend tied [$inst getName] [[$iterm getMTerm] getName]
        }
    }
}
puts "spare_count: [dict size $tied] spare cells with tied inputs in A0"

# ---- the same pins in A1 ---------------------------------------------

set a1_db [odb::dbDatabase_create]
odb::read_db $a1_db $::env(MPCE_A1_ODB)
set a1_block [[$a1_db getChip] getBlock]

set used {}
set missing {}
dict for {name pins} $tied {
    set inst [$a1_block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    foreach pin $pins {
        if {![tie_net [[$inst findITerm $pin] getNet]]} {
            regexp {^spare_(\d+)_} $name -> island
            set master [[$inst getMaster] getName]
            set kind [expr {[string match "SDF*" $master] ? "flop" : "gate"}]
            dict lappend used [list $kind [regsub {_ASAP7_75t_.*} $master ""] $island] $name
            break
        }
    }
}

# ---- table -----------------------------------------------------------

set gates 0
set flops 0
puts ""
puts [format "%-6s %-10s %6s %5s  %s" kind cell island used cells]
foreach key [lsort -dictionary [dict keys $used]] {
    lassign $key kind cell island
    set names [dict get $used $key]
    puts [format "%-6s %-10s %6d %5d  %s" $kind $cell $island [llength $names] [lsort -dictionary $names]]
    incr ${kind}s [llength $names]
}
puts ""
puts "spare_count: $gates gates and $flops flops used, [expr {$gates + $flops}] against the limit of $limit"

if {$missing ne {}} {
    puts "FAIL a1_spares [llength $missing] spare cells of A0 are missing in A1: [lrange $missing 0 9]"
    exit 1
}
if {$gates + $flops > $limit} {
    puts "FAIL a1_spares [expr {$gates + $flops}] spare cells used, limit $limit"
    exit 1
}
puts "SPARE COUNT PASS"
