source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.888 [get_ports core_clk]
create_clock -name mod_clk -period 4882.8125 [get_ports mod_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 146.5 [get_clocks mod_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Edges on every pin of the clock trees, from the physical plan
set_max_transition -clock_path 100 [all_clocks]

# 5% on-chip variation on cells and wires
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE_CLK INPUTS
# Descriptors, node time and register requests come from the top's logic band down to the north
# edge, buf_phase from the bank port registers in the pin channel beside the partition.
set core_inputs [get_ports {desc_valid desc_flow* desc_slot* desc_arrival* desc_after* desc_pid*
    desc_pcr_valid desc_pcr[*] desc_disc desc_lost* desc_busy* ts_now* cfg_sel cfg_wr cfg_addr*
    cfg_wdata*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 460 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -max 250 [get_ports buf_phase]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports buf_phase]

# Read data leaves the macros 218 ps after their clock and crosses the pin channel.
set_input_delay {*}[at_mean_arrival core_clk] -max 360 [get_ports buf_rd_data*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports buf_rd_data*]

# CORE_CLK OUTPUTS
set core_outputs [get_ports {desc_en* cfg_rdata* cfg_irq}]
set_output_delay {*}[at_mean_arrival core_clk] -max 460 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# Credits and the register acknowledge also open clock gates in the band, whose clock pins stand
# ahead of the registers' mean arrival by the gated tree below them.
set gate_outputs [get_ports {cred_valid cred_flow* cfg_ack}]
set_output_delay {*}[at_mean_arrival core_clk] -max 560 $gate_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $gate_outputs

# Read requests go to the bank port registers in the pin channel, and buf_rd_en also to the
# group's port gate there.
set_output_delay {*}[at_mean_arrival core_clk] -max 350 [get_ports buf_rd_en]
set_output_delay {*}[at_mean_arrival core_clk] -max 250 [get_ports buf_rd_row*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {buf_rd_en buf_rd_row*}]

# MOD_CLK OUTPUTS
# The top's budget of 2,440 ps at its south edge plus the route from this partition's south edge.
set_output_delay {*}[at_mean_arrival mod_clk] -max 2700 [get_ports m_*]
set_output_delay {*}[at_mean_arrival mod_clk] -min 0 [get_ports m_*]

# RESETS
# The raw resets assert the synchronizers asynchronously, and their release passes the
# synchronizer, which decides the cycle, so they have no hold check. Their only other paths run
# through the test bypass of each synchronizer to the registers, which matters only while the
# chains shift and capture at 100 MHz. Both kinds are bounded to one shift period.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival mod_clk] 0 [get_ports mod_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n mod_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mod_rst_n}]

# SCAN PORTS
# In functional mode the scan ports carry nothing. They are routed from the top's north edge, as
# the descriptors are.
set_input_delay {*}[at_mean_arrival core_clk] -max 460 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival core_clk] -max 460 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]

# CROSSINGS
# core_clk and mod_clk are asynchronous. Every path between them passes a synchronizer or the
# output FIFO, so it is bounded to one core_clk period, the shorter of the two, which keeps a Gray
# pointer from changing twice in flight. The synchronizer decides the capturing edge, so hold
# has no meaning there.
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mod_clk]
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks mod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mod_clk]
set_false_path -hold -from [get_clocks mod_clk] -to [get_clocks core_clk]
