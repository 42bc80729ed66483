source flow/common.tcl
source flow/checks.tcl
source flow/back_end.tcl

set corners {ss ff}
set ::clock_tree_built 1
open_stage 9_route $corners
add_shift_mode $corners
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# EXTRACTED ROUTES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_to 9_eco_extracted {
    report_clock_trees $corners
    report_slacks $corners
}

# CLOCK PINS AND ROOTS
# The delayed roots are mostly cell delay, so the estimates left them late against core_clk.
# They are moved once more on the extracted routes.
global_route -start_incremental
set_mode flow
buffer_slow_block_clocks

# A trunk buffer of the tree weaker than the settings' trunk buffer is replaced by one, and the
# delay buffers at the root stay as they are. The tree builder had left a BUFx4 between two
# BUFx24s on the trunks of mod_clk1 and mod_clk5, driving 69 um of wide trunk, and those two
# clocks came out 24 ps over the insertion target on the extracted routes.
proc strengthen_trunks {} {
    global trunk_buffer
    if {$trunk_buffer eq ""} return
    regexp {x(\d+)} $trunk_buffer -> least
    foreach clock [all_clocks] {
        set own [root_buffers [get_name $clock]]
        foreach net [lrange [trunk_nets [get_name $clock]] 1 end] {
            set driver [[$net getFirstOutput] getInst]
            if {[$driver getName] in $own} continue
            regexp {x(\d+)} [[$driver getMaster] getName] -> strength
            if {$strength < $least} {
                puts "[get_name $clock]: trunk buffer [$driver getName] [[$driver getMaster] getName] made $trunk_buffer"
                replace_cell [get_cells [$driver getName]] $trunk_buffer
            }
        }
    }
}
strengthen_trunks

# A clock buffer with a pin on its output net slower than this at SS on the extracted routes is
# made one size stronger, so that the constraints' clock-path limit of 100 ps holds after the
# final routes. A macro's clock buffer on the top's bank clocks had seen 100.1 ps.
set clock_pin_slew 90
set clock_buffer_sizes {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} continue
    set output [get_pins -quiet [$inst getName]/Y]
    if {![llength $output] || ![sta::is_clock $output]} continue
    set slowest 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    if {$slowest <= $clock_pin_slew} continue
    set index [lsearch $clock_buffer_sizes $master]
    if {$index == [llength $clock_buffer_sizes] - 1} {
        puts [format "%s: %s already the strongest, %.1f ps on its net" [$inst getName] $master $slowest]
        continue
    }
    set stronger [lindex $clock_buffer_sizes [expr {$index + 1}]]
    puts [format "%s: %.1f ps on its net, %s made %s" [$inst getName] $slowest $master $stronger]
    replace_cell [get_cells [$inst getName]] $stronger
}

tune_roots 1
set_mode shift

# PORT BUFFERS
# The placement gives every port a buffer, but its setup repair may then move a port's loads back
# onto the port's own net. An input port whose net reaches any cell that is not a buffer gets a
# buffer beside its pin, of the strength that the sign-off drives the port with, and that buffer
# takes all of the port's loads, which the port's driver then no longer sees. The port's net is
# kept from the repairs below. Clock ports, which the tree builder drives, are left out.
proc buffer_bare_inputs {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]
    set added 0
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        set bare 0
        foreach iterm $loads {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set buffer [odb::dbInst_create $block $master port_buffer_$added]
        set out [odb::dbNet_create $block port_buffer_${added}_y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
        puts "port buffer: [$bterm getName] had [llength $loads] loads, now port_buffer_$added"
        incr added
    }
    puts "port buffer: $added inputs buffered"
}
buffer_bare_inputs BUFx4_ASAP7_75t_R

# LONG ROUTES
# A net with a pin slower than the target on the extracted routes gets a buffer at the point of
# its route nearest the middle where a cell can stand, and the buffer drives the slow pins. The
# repair of slews buffers along the straight way between the pins, and finds no rows where that
# way runs under a partition. The router had taken the nets from the west pin channel of u_cg3
# to the port buffers in its east channel up over the partition and down again, 320 um with
# 0.36 ns at the port buffers here and 0.40 ns at sign-off, which repair_design left as they were.
proc route_path {net from to} {
    set graph {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict lappend graph $point [list $last $length]
                dict lappend graph $last [list $point $length]
            }
            set last $point
        }
    }

    # The ends are the route's points nearest the two pins.
    set ends {}
    foreach pin [list $from $to] {
        set nearest {}
        foreach point [dict keys $graph] {
            set distance [expr {abs([lindex $point 0] - [lindex $pin 0]) + abs([lindex $point 1] - [lindex $pin 1])}]
            if {$nearest eq "" || $distance < $least} {
                set nearest $point
                set least $distance
            }
        }
        lappend ends $nearest
    }
    lassign $ends start end
    if {$start eq ""} {
        return {}
    }

    # Shortest way through the route's points
    set distance [dict create $start 0]
    set previous {}
    set open [list $start]
    while {[llength $open]} {
        set point [lindex $open 0]
        foreach other $open {
            if {[dict get $distance $other] < [dict get $distance $point]} {
                set point $other
            }
        }
        set open [lsearch -all -inline -not -exact $open $point]
        foreach edge [dict get $graph $point] {
            lassign $edge next length
            set through [expr {[dict get $distance $point] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set previous $next $point
                lappend open $next
            }
        }
    }
    if {![dict exists $distance $end]} {
        return {}
    }
    set path [list $end]
    while {[lindex $path 0] ne $start} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    return $path
}

# The point of a path within reach of one of the boxes that lies nearest its middle, with its
# distance from the middle and the path's length
proc middle_in_boxes {path boxes reach} {
    set total 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set half [expr {$total / 2.0}]
    set best [list {} {} {} $total]
    set start 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        foreach box $boxes {
            # The stretch of the segment inside the box, as distances from its start
            set low 0.0
            set high $length
            foreach {from to min max} [list $x0 $x1 [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] \
                                            $y0 $y1 [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]] {
                if {$from == $to} {
                    if {$from < $min || $from > $max} {
                        set high -1.0
                    }
                } else {
                    set sign [expr {$to > $from ? 1 : -1}]
                    set enter [expr {$sign * ($min - $from)}]
                    set leave [expr {$sign * ($max - $from)}]
                    set low [expr {max($low, min($enter, $leave))}]
                    set high [expr {min($high, max($enter, $leave))}]
                }
            }
            if {$high < $low} continue
            set along [expr {min(max($half - $start, $low), $high)}]
            set miss [expr {abs($start + $along - $half)}]
            if {[lindex $best 2] eq "" || $miss < [lindex $best 2]} {
                set fraction [expr {$length > 0 ? $along / $length : 0.0}]
                set best [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}] $miss $total]
            }
        }
        set start [expr {$start + $length}]
    }
    return $best
}

proc split_long_routes {target master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [lmap row [$block getRows] {$row getBBox}]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
        set slow {}
        set slowest 0.0
        set worst {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || [sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $target} {
                lappend slow $pin
                if {$slew > $slowest} {
                    set slowest $slew
                    set worst $iterm
                    set worst_pin $pin
                }
            }
        }
        if {![llength $slow]} continue

        set driver [$net getFirstOutput]
        set source [expr {$driver ne "NULL" ? [$driver getBBox] : [[lindex [$net getBTerms] 0] getBBox]}]
        set path [route_path $net [box_center $source 1] [box_center [$worst getBBox] 1]]
        if {[llength $path] < 2} {
            puts [format "long route: %s %.1f ps at %s, no route between its pins" \
                [$net getName] $slowest [get_full_name $worst_pin]]
            continue
        }
        set reach [expr {2 * $dbu}]
        set xs [lsort -integer [lmap point $path {lindex $point 0}]]
        set ys [lsort -integer [lmap point $path {lindex $point 1}]]
        set near {}
        foreach box $rows {
            if {[$box xMax] + $reach >= [lindex $xs 0] && [$box xMin] - $reach <= [lindex $xs end] &&
                [$box yMax] + $reach >= [lindex $ys 0] && [$box yMin] - $reach <= [lindex $ys end]} {
                lappend near $box
            }
        }
        # A route that runs down the edge of a pin channel passes just beside its rows.
        lassign [middle_in_boxes $path $near $reach] x y miss total
        if {$x eq "" || $miss > $total / 4.0} {
            puts [format "long route: %s %.1f ps at %s, %.0f um, no rows near the middle of its route" \
                [$net getName] $slowest [get_full_name $worst_pin] [expr {double($total) / $dbu}]]
            continue
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins $slow \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name route_split -net_name route_split]
        set_dont_touch $buffer                   ;# so that hold repair keeps its size
        puts [format "long route: %s %.1f ps at %d pins, %.0f um, %s at %.1f %.1f um, %.0f um from the middle" \
            [$net getName] $slowest [llength $slow] [expr {double($total) / $dbu}] [get_name $buffer] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$miss / $dbu}]]
        incr split
    }
    puts "long route: $split nets split"
}

# REPAIR
# Setup first, then hold, with the margins of the settings. Slews are repaired on the global routes,
# and here only on the long routes: the buffers that repair_design put in here gathered where the
# pin channels cross the gaps between the macro rows and between the partitions, and the router
# left 31 to 45 markers there, however those cells were placed.
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin

# The target keeps a fifth of Liberty's 320 ps in hand, since sign-off read these nets up to 15%
# slower than the flow's extraction. The routes are split after setup repair, which took all of its
# changes back with the new buffers in place, and before hold repair, which then sees them.
split_long_routes 250 BUFx12f_ASAP7_75t_R
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

route_checks 9_eco
check_stage 1

save_stage 9_eco
