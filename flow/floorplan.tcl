# Bassoon-NVT floorplan

source flow/session.tcl
open_libraries $corners
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# find the macros by function
proc macros_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
                error "floorplan: no index in [$inst getName]"
            }
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set stats_macros [macros_matching *u_stats*]
set history_macros [macros_matching *u_hist*]
set class_macros [macros_matching *u_class*]
if {[llength $stats_macros] != 4 || [llength $history_macros] != 4 || [llength $class_macros] != 2} {
    error "floorplan: expected 4 stats, 4 history and 2 class macros"
}

proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# Put a macro's top edge macro_top_offset (0.3 um) above a multiple of 6.9 um, the global
# router's gcell pitch, picking the position nearest the wanted bottom edge. The macros' met2
# and met4 obstructions end 0.62 um inside their edges: at 0.3 um they stay in the gcell row
# below the boundary, and the row above, which the top-edge pins route out through, keeps its
# vertical tracks. At 0.8 um they reached 0.18 um into that row and closed its vertical tracks
# to all but the pin gaps (117 overflowing gcell edges along the stats row).
proc on_track_bottom {inst wanted_bottom} {
    set height [height_of $inst]
    set steps [expr {round(($wanted_bottom + $height - $::macro_top_offset) / $::macro_top_pitch)}]
    set bottom [expr {$steps * $::macro_top_pitch + $::macro_top_offset - $height}]
    return [expr {round($bottom * 200) / 200.0}]
}

proc on_site {x} {
    expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}
}

proc place_row {macros left bottom orientation} {
    set x $left
    foreach inst $macros {
        place_macro -macro_name [$inst getName] -location [list [on_site $x] $bottom] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [width_of $inst] + $::macro_spacing}]
    }
}

# stats row along the north edge, read ports facing down
set row_width [expr {4 * [width_of [lindex $stats_macros 0]] + 3 * $macro_spacing}]
set row_left [expr {$core_left + ($core_width - $row_width) / 2}]
set stats_bottom [on_track_bottom [lindex $stats_macros 0] \
    [expr {$core_top - $edge_channel - [height_of [lindex $stats_macros 0]]}]]
place_row $stats_macros $row_left $stats_bottom MX

# history row along the south edge, read ports facing up
set history_bottom [on_track_bottom [lindex $history_macros 0] [expr {$core_bottom + $edge_channel}]]
place_row $history_macros $row_left $history_bottom R0
set history_top [expr {$history_bottom + [height_of [lindex $history_macros 0]]}]

# class pair east in the middle band, read ports facing the LLR path below
set class_width [expr {2 * [width_of [lindex $class_macros 0]] + $macro_spacing}]
set class_left [expr {$row_left + $row_width - $class_width}]
set class_bottom [on_track_bottom [lindex $class_macros 0] [expr {$history_top + $llr_band}]]
place_row $class_macros $class_left $class_bottom MX
foreach inst [concat $stats_macros $history_macros $class_macros] {
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %-4s at %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# keep cells off the macros and their halos
foreach inst [concat $stats_macros $history_macros $class_macros] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cover the channels between neighbouring macros with soft blockages, so that the placer keeps
# them for the address wires and repair buffers instead of filling their mouths with logic.
set channels 0
foreach row [list $stats_macros $history_macros $class_macros] {
    foreach left_inst [lrange $row 0 end-1] right_inst [lrange $row 1 end] {
        set left_box [$left_inst getBBox]
        set right_box [$right_inst getBBox]
        set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
        $blockage setSoft
        incr channels
    }
}
puts "floorplan: hard blockages on [expr {[llength [$block getBlockages]] - $channels}] macros, $channels soft channels"

# rows and taps
# Drop row pieces under 15 um, which would hold cells out of a tap's reach.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$tap_distance + 1}]
tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

# swap flip-flops for scan flip-flops
source flow/scan_replace.tcl

write_checkpoint 2_floorplan
