source flow/common.tcl

read_cell_views
read_libraries ss
read_verilog $build/1_synth.v
link_design $level
read_constraints

# CORE SIZE
# Cells are counted as they will stand after the scan swap: each DFFHQN as its SDFH twin and each
# asynchronous flip-flop with its scan multiplexer.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    } elseif {[string match DFFASRHQN* $name]} {
        set mux [$db findMaster AO22x1_ASAP7_75t_R]
        set scan_area [expr {$scan_area + [$mux getWidth] * [$mux getHeight] * 1e-6}]
    }
    set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}

# The outline, core and margins together, is 3:2 within a site. Its height is the root of
#   (height / aspect - 2 margin) (height - 2 margin) = core area
# rounded up to a whole row, and its width the nearest site to the height over the aspect.
set site_width 0.054
set row_height 0.27
set core_area [expr {$scan_area * $growth / $core_utilization}]
set a [expr {1.0 / $die_aspect}]
set b [expr {-2 * $core_margin * (1 + 1.0 / $die_aspect)}]
set c [expr {4 * $core_margin * $core_margin - $core_area}]
set die_height [expr {ceil((-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) / $row_height) * $row_height}]
set die_width [expr {round($die_height / $die_aspect / $site_width) * $site_width}]
if {$die_width > $die_width_max} {
    set die_width $die_width_max
    set height_max [expr {floor($die_width / $aspect_min / $row_height) * $row_height}]
    set die_height [expr {ceil(($core_area / ($die_width - 2 * $core_margin) + 2 * $core_margin) / $row_height - 1e-9) * $row_height}]
    set die_height [expr {min($die_height, $height_max)}]
    set expected [expr {$scan_area * $growth / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]
    if {$expected > $utilization_max} {
        error [format "%.1f um2 of cells would stand at %.1f%% in the widest outline, %.3f x %.3f um" \
            $scan_area [expr {100 * $expected}] $die_width $die_height]
    }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "scan-inserted cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
    $scan_area $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
place_level_pins $pin_regions

save_stage 2_floorplan
