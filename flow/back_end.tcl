# SHIFT MODE
# The flow's constraints become mode flow, and the shift mode joins them with a scene shift_CORNER
# for each corner. Repairs and reports then also see the paths between the trees, and from them to
# the ports, that only the one shift clock on every clock port times.
proc add_shift_mode {corners} {
    global flow_sdc level platform
    set_mode flow
    read_sdc -mode flow $flow_sdc
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [dict get $::library_files $corner]
    }
    set shift_sdc constraints/$level/shift.sdc
    tee -variable messages [list read_sdc -mode shift $shift_sdc]
    if {[set empty [regexp -all -line {^.*(not found|does nothing).*$} $messages]]} {
        error "$shift_sdc: $empty constraints match nothing"
    }
    source $platform/setRC.tcl
}

# REPORTS
proc report_slacks {corners} {
    foreach scene [concat $corners [lmap corner $corners {string cat shift_ $corner}]] {
        puts "scene $scene"
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
    report_tns
    report_tns -min
}

# Latencies count the trees inside the blocks too, as their timing views give them.
proc report_clock_trees {corners} {
    foreach corner $corners {
        puts "corner $corner"
        report_clock_latency -scenes $corner -include_internal_latency
        report_clock_skew -scenes $corner -include_internal_latency
        report_clock_skew -hold -scenes $corner -include_internal_latency
    }
}

# Hold buffers against the standard-cell area, taps and fill left out
proc report_hold_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set hold 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cells [expr {$cells + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
        $count $hold [expr {100 * $hold / $cells}] $cells]
}

# CLOCK TRUNKS
# The nets of a clock from its port through buffers, when every pin that they reach belongs to a
# hardened block; none otherwise.
proc trunk_nets {clock} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return {}
    }
    set nets {}
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {![regexp {^(BUF|HB)} [$master getName]]} {
                return {}
            }
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $nets
}

# The tree builder puts a buffer in front of every sink cluster, also in front of a lone
# partition pin at the end of a long trunk, where it adds 43 ps on the way to u_cg0. That buffer
# goes where the one before it is at least as strong as the settings' trunk buffer, and that one
# drives the rest of the way. Behind a weaker one the partition's pin got up to 110 ps of slew,
# and a BUFx24 put in its place loaded the long wire before it and gained nothing.
proc shorten_trunks {} {
    global trunk_layers trunk_buffer
    if {$trunk_layers eq ""} return
    regexp {x(\d+)} $trunk_buffer -> least
    foreach clock [all_clocks] {
        set nets [trunk_nets [get_name $clock]]
        if {[llength $nets] < 3} continue
        set before [[[lindex $nets end-1] getFirstOutput] getInst]
        regexp {x(\d+)} [[$before getMaster] getName] -> strength
        if {$strength >= $least} {
            remove_buffers [list [[[lindex $nets end] getFirstOutput] getInst] getName]]
        }
    }
}

# A trunk that ends on one partition pin runs up the pin channel beside the partition's column,
# the one of its two channels that gives the shorter way from the port to the pin, with its
# buffers spaced evenly from the channel's foot and none more than the settings' stretch from the
# next. The tree builder had put the first buffer in the channel nearest the port and the next in
# the partition's other channel: 110 um more wire to u_cg1 and u_cg5, and a last stretch of 140 um
# to u_cg4. The buffers keep their order; a trunk buffer is added where they would stand too far
# apart. The partition's pins stand on its south and north edges, so the last stretch leaves the
# channel at the pin's height.
proc place_trunks {} {
    global trunk_layers trunk_buffer trunk_stretch pin_channel
    if {$trunk_layers eq ""} return
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach clock [all_clocks] {
        set nets [trunk_nets [get_name $clock]]
        if {[llength $nets] < 2} continue
        set sinks [lmap iterm [[lindex $nets end] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        set partition [$sink getInst]
        set buffers [lmap net [lrange $nets 1 end] {[$net getFirstOutput] getInst}]

        lassign [box_center [$sink getBBox] $dbu] pin_x pin_y
        lassign [box_center [[$block findBTerm [get_name $clock]] getBBox] $dbu] port_x port_y
        set outline [$partition getBBox]
        set channel_x {}
        set way {}
        foreach x [list [expr {double([$outline xMin]) / $dbu - $pin_channel / 2}] \
                        [expr {double([$outline xMax]) / $dbu + $pin_channel / 2}]] {
            set length [expr {abs($port_x - $x) + abs($x - $pin_x)}]
            if {$way eq "" || $length < $way} {
                set way $length
                set channel_x $x
            }
        }
        # The channel's foot is its lowest row.
        set foot {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $channel_x * $dbu && [$box xMax] >= $channel_x * $dbu} {
                set y [expr {double([$box yMin]) / $dbu}]
                if {$foot eq "" || $y < $foot} {
                    set foot $y
                }
            }
        }
        if {$foot eq "" || $foot >= $pin_y} {
            error "[get_name $clock]: no rows in the pin channel at x $channel_x below [$partition getName]"
        }
        set length [expr {$pin_y - $foot + abs($channel_x - $pin_x)}]
        set count [expr {max([llength $buffers], int(ceil($length / $trunk_stretch)))}]
        for {set k [llength $buffers]} {$k < $count} {incr k} {
            set name [get_name $clock]_trunk
            set added [insert_buffer -buffer_cell $trunk_buffer \
                -load_pins [get_pins [$partition getName]/[[$sink getMTerm] getName]] \
                -location [list $channel_x $pin_y] -buffer_name $name -net_name $name]
            lappend buffers [$block findInst [get_name $added]]
        }
        set k 0
        foreach inst $buffers {
            set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
            set y [expr {min($foot + $k * $length / $count, $pin_y)}]
            $inst setLocation [expr {round(($channel_x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr k
        }
        puts [format "%s: %d trunk buffers in the channel at x %.2f um, %.0f um from its foot to %s, %.0f um apart" \
            [get_name $clock] $count $channel_x $length [$partition getName] [expr {$length / $count}]]
    }
}

proc box_center {box dbu} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# On the extracted routes a hardened block's clock pin whose edge is slower than the settings
# allow gets a trunk buffer of its own, midway between the pin and its driver: put at the pin, one
# still saw the whole last stretch at its input (101.4 ps before u_cg4). The placement estimates take the trunks' wide
# M6 and M7 wires as M5 and put these pins at 140 to 240 ps, so the test waits for extraction.
proc buffer_slow_block_clocks {} {
    global trunk_buffer trunk_pin_slew
    if {$trunk_buffer eq ""} return
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || ![sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $trunk_pin_slew} continue
            lassign [box_center [$iterm getBBox] $dbu] pin_x pin_y
            lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
            set name [string map {/ _} [get_full_name $pin]]_buffer
            insert_buffer -buffer_cell $trunk_buffer -load_pins $pin \
                -location [list [expr {($pin_x + double($driver_x) / $dbu) / 2}] [expr {($pin_y + double($driver_y) / $dbu) / 2}]] \
                -buffer_name $name -net_name $name
            puts [format "%s: %.1f ps on the extracted routes, a %s put in front" [get_full_name $pin] $slew $trunk_buffer]
        }
    }
}

# Trunk wires keep to the settings' layers, wider there than the layers' own, and twice spaced.
proc keep_trunks_on_layers {} {
    global trunk_layers trunk_width
    if {$trunk_layers eq ""} return
    if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width [list [string map {- :} $trunk_layers] *$trunk_width] -spacing *2
    }
    foreach clock [all_clocks] {
        set nets [trunk_nets [get_name $clock]]
        if {[llength $nets]} {
            keep_on_layers [lmap net $nets {get_nets [$net getName]}] $trunk_layers
            foreach net $nets {
                assign_ndr -ndr clock_trunk -net [$net getName]
            }
        }
    }
}

# DELAY AT THE ROOTS
# A clock's insertion at SS is the mean arrival at its registers or, for a clock that reaches only
# the partitions, the latency at their clock pins with that of their timing views.
proc clock_insertion {clock} {
    set mean [mean_clock_arrival $clock ss]
    if {$mean != 0.0} {
        return $mean
    }
    with_output_to_variable text {report_clock_latency -clock $clock -scenes ss -include_internal_latency}
    set lines [split $text \n]
    foreach line [lrange $lines [lsearch -regexp $lines {rise -> rise}] end] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "$clock has no latency at SS"
}

# The buffers at a clock's port that the procs below put in, the chain's driver of the tree last
proc root_buffers {clock} {
    set delays {}
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${clock}_delay* [$inst getName]]} {
            lappend delays [$inst getName]
        } elseif {[string match ${clock}_drive* [$inst getName]]} {
            lappend drivers [$inst getName]
        }
    }
    return [concat [lsort $delays] $drivers]
}

# The first buffer of a chain drives the wire from the port to the tree, and is a strong one: the
# last BUFx2 of a chain gave that wire 157 ps of slew. The rest stand in front of it at the port.
proc add_root_buffers {clock count} {
    global clock_delay_buffer clock_drive_buffer
    set block [ord::get_db_block]
    set box [[$block findBTerm $clock] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    # A trunk's chain stands beside its first buffer, in the channel that the trunk takes: the
    # rows nearest a port under a partition may lie in the partition's other channel.
    set nets [trunk_nets $clock]
    if {[llength $nets] > 1} {
        lassign [[[[lindex $nets 1] getFirstOutput] getInst] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set names {}
    for {set i 0} {$i < $count} {incr i} {
        set cell $clock_delay_buffer
        set name ${clock}_delay
        if {![llength [root_buffers $clock]]} {
            set cell $clock_drive_buffer
            set name ${clock}_drive
        }
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $clock]] \
            -location $location -buffer_name $name -net_name $name]
        lappend names [get_name $buffer]
    }
    return $names
}

# Buffers at the clock port, in front of the tree, bring the insertion at SS as near the target
# as one buffer allows, timed on the placement estimates after every move. A move that leaves the
# clock farther from the target is taken back. Only buffers put in here are ever taken out.
proc delay_root {clock target} {
    set step 0.0
    for {set round 0} {$round < 12} {incr round} {
        set before [clock_insertion $clock]
        set lag [expr {$target - $before}]
        set count [expr {$step > 0.0 ? int(round($lag / $step)) : 0}]
        if {$count == 0} {
            set count [expr {$lag > 0 ? 1 : -1}]
        }
        set own [root_buffers $clock]
        set count [expr {max($count, -[llength $own])}]
        if {$count == 0} break

        set added {}
        if {$count > 0} {
            set added [add_root_buffers $clock $count]
        } else {
            remove_buffers [lrange $own 0 [expr {-$count - 1}]]
        }
        estimate_parasitics -placement
        set after [clock_insertion $clock]
        if {abs($target - $after) < abs($lag)} {
            set step [expr {abs($after - $before) / abs($count)}]
            if {$step < 1.0} {
                error [format "%s: a buffer at the root moves its insertion by %.1f ps" $clock $step]
            }
            continue
        }

        # A move of several buffers that overshoots is made again one buffer at a time.
        if {[llength $added]} {
            remove_buffers $added
        } else {
            add_root_buffers $clock [expr {-$count}]
        }
        estimate_parasitics -placement
        if {abs($count) == 1} break
        set step 0.0
    }
    puts [format "%s: %d buffers at the root, insertion %.1f ps at SS against %.1f ps" \
        $clock [llength [root_buffers $clock]] [clock_insertion $clock] $target]
}

# On a routed layout the nets that change have no parasitics until they are routed and extracted
# again, so the insertion is not timed anew. One move is made instead, by the mean delay at SS of
# the buffers that stand at the roots already.
proc trim_root {clock target step} {
    set lag [expr {$target - [clock_insertion $clock]}]
    set own [root_buffers $clock]
    set count [expr {max(int(round($lag / $step)), -[llength $own])}]
    if {$count > 0} {
        add_root_buffers $clock $count
    } elseif {$count < 0} {
        remove_buffers [lrange $own 0 [expr {-$count - 1}]]
    }
    puts [format "%s: %+d buffers at the root, %d in all, for %.1f ps of insertion at SS against %.1f ps" \
        $clock $count [llength [root_buffers $clock]] [expr {$target - $lag + $count * $step}] $target]
}

proc root_buffer_delay {clocks} {
    set delays {}
    foreach clock $clocks {
        foreach name [root_buffers $clock] {
            lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
    }
    if {![llength $delays]} {
        error "no buffers at the clock roots to take the delay of one from"
    }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# eth_clk and apb_clk follow the mean arrival of core_clk, the modulator clocks their targets. A
# routed layout gets one move for each.
proc tune_roots {routed} {
    global delayed_clocks delay_reference clock_insertion_targets
    set targets {}
    foreach clock $delayed_clocks {
        lappend targets $clock [clock_insertion $delay_reference]
    }
    foreach {pattern target} $clock_insertion_targets {
        foreach clock [get_clocks $pattern] {
            lappend targets [get_name $clock] $target
        }
    }
    if {![dict size $targets]} return
    if {$routed} {
        set step [root_buffer_delay [dict keys $targets]]
    }
    dict for {clock target} $targets {
        if {$routed} {
            trim_root $clock $target $step
        } else {
            delay_root $clock $target
        }
    }
}

# ROUTE CHECKS
# Violations of the router's rules and antennas stop the stage, with the lists in the reports.
proc route_checks {stage} {
    global build
    set faults {}
    set file [open $build/reports/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$violations} {
        lappend faults "$violations routing violations"
    }
    if {[set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]]} {
        lappend faults "$antennas antenna violations"
    }
    if {[llength $faults]} {
        error "route checks failed: [join $faults {; }]"
    }
}
