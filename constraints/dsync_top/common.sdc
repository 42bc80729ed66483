source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.888 [get_ports core_clk]
create_clock -name eth_clk -period 2560 [get_ports eth_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
for {set k 0} {$k < 8} {incr k} {
    create_clock -name mod_clk$k -period 4882.8125 [get_ports mod_clk$k]
}

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks eth_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -setup 146.5 [get_clocks mod_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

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

# ETHERNET INGRESS
set eth_inputs [get_ports {eth_tvalid eth_tdata* eth_tkeep* eth_tlast eth_tuser}]
set_input_delay {*}[at_mean_arrival eth_clk] -max 1150 $eth_inputs
set_input_delay {*}[at_mean_arrival eth_clk] -min 0 $eth_inputs

# TIMESTAMP
set_input_delay {*}[at_mean_arrival core_clk] -max 310 [get_ports ts_count*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports ts_count*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs

# MODULATOR OUTPUTS
for {set k 0} {$k < 8} {incr k} {
    set_output_delay {*}[at_mean_arrival mod_clk$k] -max 2440 [get_ports mod${k}_t*]
    set_output_delay {*}[at_mean_arrival mod_clk$k] -min 0 [get_ports mod${k}_t*]
}

# RESETS
# The raw resets assert the synchronizers asynchronously, and their release passes the
# synchronizer, which decides the cycle, so they have no hold check. Their only other paths run
# through the test bypass of each synchronizer to the registers, which matters only while the
# chains shift and capture at 100 MHz. Both kinds are bounded to one shift period, counted from
# the port's delay. Ingress and APB resets keep the budgets of their interfaces.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival eth_clk] -max 1150 [get_ports eth_rst_n]
set_input_delay {*}[at_mean_arrival eth_clk] -min 0 [get_ports eth_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 [get_ports apb_preset_n]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports apb_preset_n]
for {set k 0} {$k < 8} {incr k} {
    set_input_delay {*}[at_mean_arrival mod_clk$k] 0 [get_ports mod_rst_n$k]
}
set resets [get_ports {core_rst_n eth_rst_n apb_preset_n mod_rst_n*}]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# In functional mode the scan ports carry nothing, so they keep only 50 ps outside, and the rest
# of the period is left to the route between the north edge and the partitions. A chain that
# starts on the Ethernet side is timed against eth_clk, the clock of its first flip-flop, found
# among the end points of the port's fan-out. Against core_clk that input would be a crossing,
# bounded to one core_clk period from the mean arrival of core_clk, and the hold buffers that
# mode shift needs there would not fit.
set ingress_side [lmap cell [all_registers -clock eth_clk -cells] {get_full_name $cell}]
foreach port [get_ports scan_in*] {
    set clock core_clk
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_full_name [get_cells -of_objects $pin]] in $ingress_side} {
            set clock eth_clk
        }
    }
    set_input_delay {*}[at_mean_arrival $clock] -max 50 $port
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
}
set_output_delay {*}[at_mean_arrival core_clk] -max 50 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]

# CROSSINGS
# All functional clocks are asynchronous. Ingress crosses to core_clk through the Gray-pointer
# FIFO, APB through the request and acknowledge handshake, each behind synchronizers. Every such
# path is bounded to one core_clk period, the shortest clock on either side, which keeps a Gray
# pointer from changing twice in flight. The synchronizer decides the capturing edge, so hold has
# no meaning there.
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks eth_clk] -to [get_clocks core_clk]
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks eth_clk]
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks eth_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks eth_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The top holds no register on a modulator clock. Its only paths between core_clk and mod_clkK
# enter or leave a partition's scan chains through the scan ports, which shift in mode shift
# alone. They are bounded like the crossings inside the partition.
for {set k 0} {$k < 8} {incr k} {
    set_max_delay 888.888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mod_clk$k]
    set_max_delay 888.888 -ignore_clock_latency -from [get_clocks mod_clk$k] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mod_clk$k]
    set_false_path -hold -from [get_clocks mod_clk$k] -to [get_clocks core_clk]
}
