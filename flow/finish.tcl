source flow/common.tcl
source flow/back_end.tcl

set corners {ss tt ff}
set ::clock_tree_built 1
open_stage 9_eco $corners
add_shift_mode $corners

# FINAL DATABASE
# Written ahead of the extraction, which drops the router's patches.
save_stage 10_final
write_verilog -remove_cells [get_lib_cells */FILLER*] $build/10_final.v

# PARASITICS
# The kit's extraction rules hold one model, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef

report_to 10_final {
    report_design_area
    report_cell_usage
    report_hold_buffers
    report_clock_trees $corners
    report_slacks $corners
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout slew cap} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout slew cap} -digits 1
    report_power -scene tt
}
