set flow_sdc constraints/dsync_top/flow.sdc
set extra_lefs [list $::env(PLATFORM_DIR)/lef/fakeram7_2048x39.lef build/dsync_cg/dsync_cg.lef]
set extra_libs {}
foreach corner {ss ff tt} {
    # The macros have one typical view, which serves every corner under its own derate.
    dict set extra_libs $corner \
        [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib build/dsync_cg/dsync_cg_$corner.lib]
}

# FLOORPLAN
# Four double tiles under the logic band. In each half the bank pairs stand in two rows, and the
# four partitions of the half lie flat in one column between them, two beside each macro row.
set block_masters {fakeram7_2048x39 dsync_cg}
set partition_pattern {^u_cg(\d+)$}
set macro_pattern {^u_ram(\d+)_(\d)\.}
# Between the macros of a pair and beside the column. Two halves of four macros, four channels
# and one partition each make the die 436 um square; channels of 10.8 um would make it 475 um.
set pin_channel 5.4
set tile_gap 5.4                         ;# between the halves and between the macro rows
# The descriptor and register pins of a partition face the modulator pins of the one above it,
# and the top reaches both only through the gap between them. At 10.8 um the router left shorts
# where a pin channel enters such a gap, so the gap takes the widest row multiple under 12 um.
set min_stack_gap 11.88
set max_channel 12.0
set band_height 20.0                     ;# least height of the logic band over every block
set band_above fakeram7_2048x39          ;# the band is all that lies north of the macro rows
set core_margin 2.16
set block_halo 1.08                      ;# rows stop this far from a hard block
# Rows stop 6 um above and below a hard block, so that the gaps between stacked partitions and
# between the macro rows hold no cells. They carry the wires to the partitions' north and south
# pins and across the halves, and repair buffers there made the router detour: a net of ts_now to
# partition 6 ran 41.6 fF between two buffers 28 um apart and reached 500 ps of slew.
set block_halo_y 6.0

# Pin edges, and the modulator ports in group order from west to east
set pin_regions {
    top:*    {eth_* ts_* apb_* core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
    bottom:* {mod*_t* mod_clk* mod_rst_n*}
}
set pin_order {
    {mod0_* mod_clk0 mod_rst_n0} {mod1_* mod_clk1 mod_rst_n1} {mod2_* mod_clk2 mod_rst_n2}
    {mod3_* mod_clk3 mod_rst_n3} {mod4_* mod_clk4 mod_rst_n4} {mod5_* mod_clk5 mod_rst_n5}
    {mod6_* mod_clk6 mod_rst_n6} {mod7_* mod_clk7 mod_rst_n7}
}
set pin_layers {hor M4 ver M5}

# Each macro's pins face its partition, and each partition's bank pins face its pair.
set facing_pins {
    {u_ram(\d)_\d\..*} {addr_in[0]} {u_cg\1}
    {u_cg(\d)} {buf_rd_en} {u_ram\1_0.u_macro}
}

# POWER GRID
set strap_pitch 5.4

# CLOCK TREE
# Trunks run on M4 to M7, and their wires are estimated as M5 rather than the platform's mean.
set clock_min_layer M4
set clock_wire_layer M5
set clock_max_skew 40
# Leaves aim at the libraries' own edge. Left to the clock-path limit of the constraints (100 ps),
# the tree builder aims at 75 ps, and the partition's core_clk tree came out 35 ps later.
set clock_sink_slew 37.5
set hold_margin 10
# The ECO's repairs keep setup this far inside the constraints. Sign-off's extraction read a
# crossing from u_cg6's last scan chain to scan_out[55] 10.7 ps later than the flow's, and hold
# repair for mode shift had padded it to 0.1 ps of its bound.
set eco_setup_margin 15

# Each sink cluster gets a BUFx6f. The tree builder otherwise drives each partition's clock pin
# through a BUFx2 of its own, and core_clk came out about 70 ps later at every register.
set clock_sink_buffer BUFx6f_ASAP7_75t_R

# The macros' clock pins leave the net while the tree is built. Each then hangs on the register
# tree two buffers above the leaf of its own bank port registers (u_ramG_B beside u_portG_B), or
# just below the group's port gate where the gated tree is shallower, through a buffer at its
# pin, so that the macro is clocked ahead of the registers that feed it. The driver of the net
# that it hangs on is made a BUFx12f at least.
set macro_clock_pins {fakeram7_2048x39 clk}
set macro_port_registers {{^u_ram(\d+)_(\d)\.} {^u_port\1_\2\.}}
set macro_clock_levels 2
set macro_clock_buffer BUFx6f_ASAP7_75t_R
set macro_tap_driver BUFx12f_ASAP7_75t_R

# In mode shift one clock reaches every tree. The Ethernet and APB trees get delay at their roots
# up to the mean arrival of core_clk, so that the crossings between them and core_clk hold there.
set delayed_clocks {eth_clk apb_clk}
set delay_reference core_clk
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_drive_buffer BUFx12f_ASAP7_75t_R     ;# the chain's buffer that drives the wire to the tree

# The modulator clocks get delay at their roots up to 322 ps of insertion at SS, with the
# partition's own tree as its view gives it. Flat timing read up to 18 ps more than the view
# there, and the partitions landed between 320 and 341 ps. The partition's shift constraints
# count on 315 ps at least.
set clock_insertion_targets {mod_clk* 322}

# The modulator clocks reach only the partitions, from the south edge up to the top of the
# columns. Their wires are held to M6 and M7 at twice the width there, since the router had put a
# third of the way to u_cg0 on M5.
set trunk_layers M6-M7
set trunk_width 2
set trunk_buffer BUFx12f_ASAP7_75t_R     ;# the least that may drive the last stretch to a partition
set trunk_stretch 100                    ;# um at most between trunk buffers, on the way up a pin channel
set trunk_pin_slew 90                    ;# ps at a partition's clock pin on the extracted routes, against 100

# ROUTING
set min_layer M2
set max_layer M7
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}   ;# one for each threshold implant

# SCAN
set chain_count 8
set chain_first 72
set chain_limit 1000
set chain_clock_order {eth_clk core_clk apb_clk}
set sync_inner_stages {*.meta?* *.sync?* *.retime?0?*}   ;# synchronizer stages before the last, never the end of a chain

# PLACEMENT
set place_density 0.62
set slvt_limit 0.35
