set flow_sdc constraints/dsync_cg/flow.sdc
set extra_lefs {}
set extra_libs {ss {} ff {} tt {}}

# FLOORPLAN
# The partition is 3:2 lying flat, two to a macro row at the top. Its core is sized from the
# scan-inserted cell area so that the final layout stands at 58% utilization: the tree, repair
# and taps added 7.5% to that area in the layout of the upright outline.
set die_aspect [expr {2.0 / 3.0}]        ;# height over width
set core_utilization 0.58
set growth 1.075
# One row between the die edge and the core: the outline is held by the top's width, and the
# margin holds no ring, only the pin stubs.
set core_margin 0.27
# The top's square follows the partition's width. The restamp's state after a loss (stretch
# counts, two held PCRs per flow and 32 offset entries) needs a core of about 137.5 um at 58%,
# so the width follows the area up to this limit. A larger core takes height instead, down to an
# aspect of 1.49, and then the utilization rises, up to a point above 58%.
set die_width_max 138.0
set aspect_min 1.49
set utilization_max 0.59

# Pin sides follow the top floorplan: the logic band lies north, the bank pair west when the
# partition is placed unmirrored, and the modulator ports south.
set pin_regions {
    top:*    {core_clk core_rst_n test_mode scan_en scan_in* scan_out* desc_* ts_now* cfg_* cred_*}
    left:*   {buf_*}
    bottom:* {mod_clk mod_rst_n m_*}
}
set pin_layers {hor M4 ver M5}

# POWER GRID
set supply_pin_layer M6
set strap_pitch 5.4

# CLOCK TREE
# Trunks run on M4 to M6, and their wires are estimated as M5 rather than the platform's mean.
set clock_min_layer M4
set clock_wire_layer M5
set clock_max_skew 40
# Leaves aim at the libraries' own edge. Left to the clock-path limit of the constraints (100 ps),
# the tree builder aims at 75 ps, and the partition's core_clk tree came out 35 ps later.
set clock_sink_slew 37.5
# Extraction takes about 5 ps of hold from the repaired estimate, and flat timing another 4 to 6
# inside the block.
set hold_margin 15
set eco_setup_margin 0
set clock_sink_buffer {}
set macro_clock_pins {}
set delayed_clocks {}                    ;# mod_clk keeps its own insertion target
set clock_insertion_targets {}
set trunk_layers {}
set trunk_width 1
set trunk_buffer {}

# ROUTING
set min_layer M2
set max_layer M6
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}   ;# one for each threshold implant

# SCAN
# Chains run from scan_in[n] to scan_out[n], n counted from chain_first.
set chain_count 9
set chain_first 0
set chain_limit 1000
set chain_clock_order {core_clk mod_clk}
set sync_inner_stages {*.meta?* *.sync?* *.retime?0?*}   ;# synchronizer stages before the last, never the end of a chain

# PLACEMENT
set place_density 0.62
set slvt_limit 0.35
