#==============================================================================
# move_cell.tcl : lane with one u_rep1 cell in u_rep0's fence
#==============================================================================

read_db $::env(LANE_SEPARATION_SOURCE)
set block [ord::get_db_block]

# The first flop of u_rep1 goes to the middle of u_rep0's fence, still in
# group u_rep1, as a careless hand edit would leave it.
set fence [lindex [[$block findRegion u_rep0_fence] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {[string match u_rep1/* [$inst getName]] && [string match *__*df* [[$inst getMaster] getName]]} break
}
set x [expr {([$fence xMin] + [$fence xMax]) / 2}]
set y [expr {([$fence yMin] + [$fence yMax]) / 2}]
set y [expr {$y - $y % 2720}]
$inst setLocation $x $y
puts "move_cell: moved [$inst getName] to [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"

write_db $::env(LANE_SEPARATION_DB)
