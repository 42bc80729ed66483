source flow/common.tcl
source flow/checks.tcl
source flow/back_end.tcl

set corners {ss ff}
set ::clock_tree_built 1
open_stage 8_cts $corners
add_shift_mode $corners
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# CLOCK TRUNKS
# The functional clocks stand in the flow's mode.
set_mode flow
keep_trunks_on_layers
set_mode shift

# GLOBAL ROUTE
# A route that ends with overflow stops the stage.
global_route -congestion_report_file $build/reports/9_route_congestion.rpt
estimate_parasitics -global_routing
report_to 9_groute {
    report_design_area
    report_slacks $corners
    report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1
}

# REPAIR ON GLOBAL ROUTES
# Setup and slews only. Hold waits for the extracted routes of the ECO stage: on these estimates
# the repair padded core_clk paths for a skew that extraction does not show.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_to 9_groute_repaired {
    report_design_area
    report_clock_trees $corners
    report_slacks $corners
    report_check_types -max_slew -max_capacitance -violators
}

# ANTENNAS
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $build/reports/9_route_drc.rpt -verbose 1

# ROUTE CHECKS
route_checks 9_route

check_stage 1

save_stage 9_route
