source flow/common.tcl

read_cell_views
read_libraries ss
read_verilog $build/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HARD BLOCKS
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $partition_pattern $name -> group]} {
        dict set partitions $group $name
    } elseif {[regexp $macro_pattern $name -> group bank]} {
        dict set macros $group $bank $name
    }
}
if {[dict size $partitions] != 8 || [dict size $macros] != 8} {
    error "expected 8 partitions and 8 bank pairs, found [dict size $partitions] and [dict size $macros]"
}
proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [size_of [dict get $partitions 0]] partition_width partition_height
lassign [size_of [dict get $macros 0 0]] macro_width macro_height

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set site_width 0.054
set row_height 0.27

# TILES
# One half is [pair][column][pair], the pairs of its two groups in each row. The column holds the
# four partitions of the half with equal gaps, as close as the tiles allow, centred on the seam
# between the two macro rows. A column taller than the rows reaches into the logic band, and a
# die taller than the two halves are wide would be squared by margins at its west and east edges.
set half_width [snap [expr {4 * $macro_width + 4 * $pin_channel + $partition_width}] $site_width]
set rows_height [expr {2 * $macro_height + $tile_gap}]
set stack_gap [expr {($rows_height - 4 * $partition_height) / 3}]
set stack_gap [expr {min($max_channel, max($min_stack_gap, $stack_gap))}]
set stack_gap [expr {floor($stack_gap / $row_height) * $row_height}]
set column_height [expr {4 * $partition_height + 3 * $stack_gap}]
set below [expr {max(0.0, ($column_height - $rows_height) / 2)}]
set blocks_height [expr {max($rows_height, $column_height)}]

# The core is square, with the logic band over the tiles. With flat partitions the two halves set
# the side, and the band takes the height that the tiles leave. Width to spare would first widen
# the gap between the halves, up to the limit, and then go to both edges of the core.
set side [snap [expr {max(2 * $half_width + $tile_gap, $blocks_height + $band_height)}] $row_height]
set middle_gap [expr {min($max_channel, $side - 2 * $half_width)}]
set middle_gap [expr {floor($middle_gap / $site_width) * $site_width}]
set die [expr {$side + 2 * $core_margin}]
set left [snap [expr {$core_margin + ($side - 2 * $half_width - $middle_gap) / 2}] $site_width]
set bottom [snap $core_margin $row_height]
puts [format "partition %.2f x %.2f um, stack gap %.2f um, middle gap %.2f um, core %.2f um square, band %.2f um" \
    $partition_width $partition_height $stack_gap $middle_gap $side [expr {$side - $blocks_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die $die] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# PLACEMENT OF THE BLOCKS
# West pairs are turned (R180) so that their pins face east with the read data at the top, east
# pairs stand as drawn with their pins west. The upper partition of each tile is as drawn with
# its bank pins west; the lower one is mirrored (MY) so that they face east.
set macro_rows [list [expr {$bottom + $below + $macro_height + $tile_gap}] [expr {$bottom + $below}]]
set seam [expr {$bottom + $below + $macro_height + $tile_gap / 2}]
for {set half 0} {$half < 2} {incr half} {
    set x0 [expr {$left + $half * ($half_width + $middle_gap)}]
    set column_x [expr {$x0 + 2 * $macro_width + 2 * $pin_channel}]
    set east_x [expr {$column_x + $partition_width + $pin_channel}]
    for {set row 0} {$row < 2} {incr row} {
        set west_group [expr {4 * $half + 2 * $row}]
        set east_group [expr {$west_group + 1}]
        set y [lindex $macro_rows $row]
        place_macro -macro_name [dict get $macros $west_group 1] -location [list $x0 $y] -orientation R180
        place_macro -macro_name [dict get $macros $west_group 0] \
            -location [list [expr {$x0 + $macro_width + $pin_channel}] $y] -orientation R180
        place_macro -macro_name [dict get $macros $east_group 0] -location [list $east_x $y] -orientation R0
        place_macro -macro_name [dict get $macros $east_group 1] \
            -location [list [expr {$east_x + $macro_width + $pin_channel}] $y] -orientation R0
    }
    set column_top [snap [expr {$seam + $column_height / 2 - $bottom}] $row_height]
    for {set slot 0} {$slot < 4} {incr slot} {
        set group [expr {4 * $half + $slot}]
        set y [expr {$bottom + $column_top - ($slot + 1) * $partition_height - $slot * $stack_gap}]
        place_macro -macro_name [dict get $partitions $group] -location [list $column_x $y] \
            -orientation [expr {$slot % 2 ? "MY" : "R0"}]
    }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $block_halo -halo_width_y $block_halo_y

# PINS
# Each modulator group takes an eighth of the south edge, group 0 at the west end.
set regions [list top:* [dict get $pin_regions top:*]]
set eighth [expr {$die / 8}]
for {set group 0} {$group < 8} {incr group} {
    lappend regions [format "bottom:%.3f-%.3f" [expr {$group * $eighth + 1}] [expr {($group + 1) * $eighth - 1}]] \
        [list mod${group}_* mod_clk$group mod_rst_n$group]
}
place_level_pins $regions

save_stage 2_floorplan
