source /opt/signoff/sdc.tcl

# CLOCKS
# One 100 MHz shift clock drives every clock port, so chains may pass between the domains.
create_clock -name scan_clk -period 10000 [get_ports {core_clk eth_clk apb_clk mod_clk*}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Edges on every pin of the clock trees, from the physical plan
set_max_transition -clock_path 100 [all_clocks]

# 5% on-chip variation on cells and wires
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The flow buffer macros have a typical view only, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# TEST CONTROLS
# Shift holds every flip-flop on its scan input with the clock gates open and the reset
# synchronizers bypassed. The raw resets stay released while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n eth_rst_n apb_preset_n mod_rst_n*}]

# SCAN PORTS
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They keep the functional budgets of their interfaces against the shift clock.
set eth_inputs [get_ports {eth_tvalid eth_tdata* eth_tkeep* eth_tlast eth_tuser}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 1150 $eth_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $eth_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -max 310 [get_ports ts_count*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports ts_count*]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $apb_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2440 [get_ports mod*_t*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports mod*_t*]
