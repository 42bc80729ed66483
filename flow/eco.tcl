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

# REPAIR
# Setup first, then hold, with the margins of the settings. Slews are repaired on the global routes
# only: the buffers that a repair of slews put in here gathered where the pin channels cross the
# gaps between the macro rows and between the partitions, and the router left 31 to 45 markers
# there, however those cells were placed.
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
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
