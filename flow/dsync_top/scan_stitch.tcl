# The top's chains pass between clock trees across the die, and a lockup latch beside the last
# flip-flop of the tree that a chain leaves drives the next one over that distance in half a
# cycle: a 430 um jump missed setup by 32 ps. A lockup latch more than 50 um from the flip-flop
# that it feeds therefore moves beside it and takes that flip-flop's clock, so the long wire lies
# ahead of the latch, with a whole cycle, and no tree reaches out to it. Latched on the capturing
# tree, it still holds the bit through that tree's high phase, and the long wire covers its own
# hold against the launching tree. Moved on the launching tree, all 24 latches pulled their trees
# across the die and hold repair took 13.8% of the cells.
source flow/scan_stitch.tcl

set moved 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        # a chain that enters a partition has no clock pin to take there
        if {[$sink findITerm CLK] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lassign [$sink getLocation] sink_x sink_y
        if {abs($x - $sink_x) + abs($y - $sink_y) > 50 * $dbu} {
            $inst setLocation $sink_x $sink_y
            set clock [$inst findITerm CLK]
            $clock disconnect
            $clock connect [[$sink findITerm CLK] getNet]
            incr moved
        }
    }
}
puts "scan: $moved lockup latches moved beside the flip-flops that they feed, on their clocks"

save_stage 6_stitch
write_verilog $build/6_stitch.v
