# The top's chains pass between clock trees across the die, and a lockup latch beside the last
# flip-flop of the tree that a chain leaves drives the next one over that distance in half a
# cycle: a 430 um jump missed setup by 32 ps. Every lockup latch more than 20 um from the
# flip-flop that it feeds therefore moves beside it, so the long wire lies ahead of the latch,
# with a whole cycle.
source flow/scan_stitch.tcl

set moved 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$inst getLocation] x y
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        if {abs($x - $sink_x) + abs($y - $sink_y) > 20 * $dbu} {
            $inst setLocation $sink_x $sink_y
            incr moved
        }
    }
}
puts "scan: $moved lockup latches moved beside the flip-flops that they feed"

save_stage 6_stitch
write_verilog $build/6_stitch.v
