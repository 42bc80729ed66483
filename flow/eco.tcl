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
tune_roots 1
set_mode shift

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
