source flow/common.tcl
source flow/checks.tcl
source flow/back_end.tcl

set corners {ss ff}
open_stage 7_place $corners
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# Left on the net, the macros would get a branch of their own, balanced apart from the registers.
set macros {}
if {[llength $macro_clock_pins]} {
    lassign $macro_clock_pins macro_master clock_pin
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        [$inst findITerm $clock_pin] disconnect
        lappend macros $inst
    }
}

# CLOCK TREE
# The root clock gates stay where the RTL puts them, and the skew limit keeps the tree builder
# from spending skew on timing. A partition's sink at the top counts with the clock tree delay
# of its timing view, so the top balances its own registers against the partition's.
set tree_options {}
if {$clock_sink_buffer ne ""} {
    lappend tree_options -sink_clustering_buffer $clock_sink_buffer
}
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_sink_slew -no_gate_clones -no_inverters {*}$tree_options

# Each macro hangs on the net some buffers above the leaf that clocks most of its port
# registers, which stands near the macro, and a buffer at its pin drives the pin's load. The
# driver of that net must also drive the wire to the macro, so it is made at least as strong as
# the settings ask: a BUFx2 there once gave 190 ps of slew and put 70 ps on its registers.
set dbu [$block getDbUnitsPerMicron]
foreach inst $macros {
    regexp [lindex $macro_port_registers 0] [$inst getName] match
    set pattern [regsub [lindex $macro_port_registers 0] $match [lindex $macro_port_registers 1]]
    set leaves {}
    foreach register [$block getInsts] {
        if {[regexp $pattern [$register getName]] && [set clock [$register findITerm CLK]] ne "NULL"} {
            dict incr leaves [[$clock getNet] getName]
        }
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $leaves] leaf count
    if {$leaf eq ""} {
        error "[$inst getName]: no port registers match $pattern"
    }
    # The climb stops below a clock gate. Hung on a gate's output, two macros and the gated tree
    # gave the gate's ICGx1 a long load, and its slew put the bank ports 130 ps late.
    set tap [$block findNet $leaf]
    for {set step 0} {$step < $macro_clock_levels} {incr step} {
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]: [$tap getName] has no buffer of the tree above it"
        }
        set above [[[$driver getInst] findITerm A] getNet]
        set gate [$above getFirstOutput]
        if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} break
        set tap $above
    }
    set pin [$inst findITerm $clock_pin]
    $pin connect $tap
    set box [$pin getBBox]
    set name [string map {. _} [$inst getName]]_clock
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$clock_pin] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name $name -net_name $name
    set driver [[$tap getFirstOutput] getInst]
    regexp {x(\d+)} [[$driver getMaster] getName] -> strength
    regexp {x(\d+)} $macro_tap_driver -> least
    if {$strength < $least} {
        replace_cell [get_cells [$driver getName]] $macro_tap_driver
    }
    puts "[$inst getName]/$clock_pin on [$tap getName], $step above $leaf with $count of\
        [tcl::mathop::+ {*}[dict values $leaves]] port registers"
}

# CLOCK TRUNKS AND ROOTS
set ::clock_tree_built 1
shorten_trunks
place_trunks
keep_trunks_on_layers
estimate_parasitics -placement
tune_roots 0

# PORT BUDGETS
# Port delays count from the mean arrival of the built tree, in the flow's mode and in shift.
add_shift_mode $corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_to 8_cts_tree {
    report_clock_trees $corners
    report_slacks $corners
}

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement
report_to 8_cts {
    report_design_area
    report_cell_usage
    report_hold_buffers
    report_clock_trees $corners
    report_slacks $corners
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout slew cap} -digits 1
}

check_stage 1

save_stage 8_cts
