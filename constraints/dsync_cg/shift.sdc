source /opt/signoff/sdc.tcl

# CLOCKS
# One 100 MHz shift clock drives both clock ports, so chains may pass between the domains. It is
# defined on each port alone, so that each port can carry the time at which the top brings it
# there. The two are one clock and are timed together.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk_mod -period 10000 [get_ports mod_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Edges on every pin of the clock trees, from the physical plan
set_max_transition -clock_path 100 [all_clocks]

# The top builds core_clk to 595 ps at every register of both levels and each mod_clkK to at
# least 315 ps at SS, so its trees bring the shift clock to core_clk up to 155 ps after mod_clk.
# The source latencies are those budgets less this partition's own trees, so that the hold repair
# of the paths from the modulator side into the core side counts with them. The trees are faster
# at TT and FF, where the same figures only add hold delay.
set_clock_latency -source 325 [get_clocks scan_clk]
set_clock_latency -source 170 [get_clocks scan_clk_mod]

# 5% on-chip variation on cells and wires
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TEST CONTROLS
# Shift holds every flip-flop on its scan input with the clock gates open and the reset
# synchronizers bypassed. The raw resets stay released while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n mod_rst_n}]

# SCAN PORTS
# Every chain starts on the core side. A chain that ends on the modulator side is timed against
# the clock of its last flip-flop, found among the start points of the port's fan-in.
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set modulator_side [lmap cell [all_registers -clock scan_clk_mod -cells] {get_full_name $cell}]
foreach port [get_ports scan_out*] {
    set clock scan_clk
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_full_name [get_cells -of_objects $pin]] in $modulator_side} {
            set clock scan_clk_mod
        }
    }
    set_output_delay {*}[at_mean_arrival $clock] -max 4000 $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
}

# FUNCTIONAL PORTS
# They keep their functional share of the shift period, so that no port is left untimed.
set data_inputs [get_ports {desc_* ts_now* cfg_* buf_*} -filter "direction == input"]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set data_outputs [get_ports {desc_* cred_* cfg_* buf_*} -filter "direction == output"]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk_mod] -max 4000 [get_ports m_*]
set_output_delay {*}[at_mean_arrival scan_clk_mod] -min 0 [get_ports m_*]
