# ----------------------------------------------------------------------
# unblock.tcl : cells inside hard blockages moved into the band
# ----------------------------------------------------------------------

# The hard blockages between the backs of the macro pairs span the macro
# row, so a buffer that repair puts there lies further from a legal row
# than the detailed placer searches. Such a cell is moved north or south,
# at the same x, to the nearest band edge, and the placer legalizes it
# from there.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set core [$block getCoreArea]
    set to_north [expr {[$box yMax] < ([$core yMin] + [$core yMax]) / 2}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set height [[$inst getMaster] getHeight]
        set y [expr {$to_north ? [$box yMax] + 4 * $height : [$box yMin] - 5 * $height}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "unblock: $moved cells moved out of hard blockages"
