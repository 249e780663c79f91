# Bassoon-NVT clock tree

source flow/session.tcl
open_libraries $corners
read_db $build_dir/5_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_mode_constraints func
set_layer_parasitics
set_stage_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc microns {value} { expr {double($value) / $::dbu} }

# Take the SRAM clock pins off the core net. The tree builder would give the macros a tree of
# their own, clocked well apart from the registers, so they join the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# build the clk and pclk trees
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -apply_ndr none \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# check that the core tree starts in the middle of the logic band
set band_bottom 0
set band_top [microns [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *u_hist* [$inst getName]]} { set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}] }
    if {[string match *u_stats* [$inst getName]]} { set band_top [expr {min($band_top, [microns [$box yMin]])}] }
}
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} { error "cts: no root buffer clkbuf_0_clk" }
lassign [$root getLocation] x y
set core [$block getCoreArea]
set band_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set band_y [expr {($band_bottom + $band_top) / 2}]
puts [format "cts: clk root at %.1f %.1f, middle of the band at %.1f %.1f" [microns $x] [microns $y] $band_x $band_y]
if {[microns $y] < $band_bottom || [microns $y] > $band_top} {
    error "cts: the clk root lies outside the band from $band_bottom to $band_top um"
}

source flow/clock_chains.tcl

# Drive each tree from a buffer at its port. The board's driver alone gave the clk trunk a slew
# of 1.85 ns at the slow corner, far over the design's 0.5 ns limit.
foreach port {clk apb_pclk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_cell ${port}_port_buffer $net [$net getITerms] sky130_fd_sc_hd__clkbuf_16 $location
}

estimate_parasitics -placement
report_spread "tree built"

# Size the tree's drivers before the leaves are balanced
# Upper nets of the tree spanned up to 580 by 709 um. Sign-off holds register clock pins to
# 150 ps at tt_025C_1v80, about 0.22 ns at ss_100C_1v60, so sinks get 0.18 ns here to leave room
# for the routed wires, and every other clock net 0.45 ns against the 0.5 ns limit.
source flow/clock_drivers.tcl
set clock_slew_limit 0.45
set clock_sink_limit 0.18
size_clock_drivers $clock_slew_limit "tree" {estimate_parasitics -placement} 1 $clock_sink_limit
report_spread "tree sized"

# Balance the core tree's leaves
# The tree builder balances gated branches against free ones only roughly, which left about
# 1.8 ns of skew at the slow corner here. The registers of each net in the clk tree get a delay
# chain until their mean arrival is within balance_window of the latest such group.
set balance_window 0.08
sta::worst_slack -max
set leaves [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
set leaf_times [dict create]
dict for {name iterms} $leaves {
    set net [$block findNet $name]
    if {[[clock_root $net] getName] ne "clk"} {
        dict unset leaves $name
        continue
    }
    dict set leaf_times $name [mean_arrival $iterms $slow_corner]
}
set latest [tcl::mathfunc::max {*}[dict values $leaf_times]]
set items {}
dict for {name iterms} $leaves {
    if {[dict get $leaf_times $name] >= $latest - $balance_window} continue
    lappend items [dict create name $name feed [$block findNet $name] loads $iterms xy [centroid $iterms] \
        first 1 window $balance_window both_sides 1 \
        shortfall [list apply {{target iterms} { expr {$target - [mean_arrival $iterms $::slow_corner]} }} $latest $iterms]]
}
puts [format "cts: %d of %d clk leaves more than %.2f ns ahead of the latest at %.3f ns" \
    [llength $items] [dict size $leaves] $balance_window $latest]
set leaf_items [settle $items "leaf balance"]
report_spread "leaves balanced"

# Hang each SRAM clock pin on the net that feeds its capture registers' clock gate, behind a
# chain that clocks the macro after those registers. The macro's read data changes soon after its
# rising edge, and its Liberty has only falling-edge arcs on dout, so no timing check sees a
# capture register clocked after the macro. A port whose data passes through logic before any
# register shares the feed of the macro's other port.
set capture_lead 0.10
set halo [expr {round($macro_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set feeds [dict create]
set ports {}
foreach entry $sram_clock_pins {
    lassign $entry iterm original
    set macro [$iterm getInst]
    set registers [capture_registers $macro [string index [[$iterm getMTerm] getName] end]]
    set counts [dict create]
    foreach register $registers { dict incr counts [[net_above_gate [[$register findITerm CLK] getNet]] getName] }
    if {[dict size $counts]} {
        set feed [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        if {[[net_above_gate [$block findNet $feed]] getName] ne $original} { error "cts: $feed is gated or does not come from $original" }
        dict set feeds $macro $feed
    }
    lappend ports [list $iterm $registers]
}
set items {}
foreach entry $ports {
    lassign $entry iterm registers
    set macro [$iterm getInst]
    if {![dict exists $feeds $macro]} { error "cts: no capture register behind either port of [$macro getName]" }
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    set pin [$iterm getBBox]
    set box [$macro getBBox]
    if {[$pin yMax] == [$box yMax]} {
        set y [expr {[$box yMax] + $halo + $row_height}]
    } else {
        set y [expr {[$box yMin] - $halo - 2 * $row_height}]
    }
    # A strong relay by the feed's driver takes the clock across to the chain beside the macro.
    set item [dict create name $name feed [$block findNet [dict get $feeds $macro]] loads [list $iterm] \
        relay sky130_fd_sc_hd__clkbuf_8 \
        xy [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $y] first 5 window 0 both_sides 0 \
        shortfall [list capture_shortfall $name $registers]]
    if {![llength $registers]} {
        dict set item first 0
        dict set item window $balance_window
        dict set item both_sides 1
        dict set item shortfall [list apply {{target pin} { expr {$target - [rise_arrival $pin $::slow_corner]} }} $latest $name]
    }
    lappend items $item
}
set sram_items [settle $items "SRAM clocks"]
foreach item $sram_items {
    if {[dict get $item both_sides]} {
        puts [format "cts: %s at %.3f ns, the latest leaf at %.3f ns" [dict get $item name] \
            [rise_arrival [dict get $item name] $slow_corner] $latest]
    } else {
        set lead [expr {$capture_lead - [{*}[dict get $item shortfall]]}]
        puts [format "cts: %s trails its capture registers by %.3f ns beyond their hold time" [dict get $item name] $lead]
        if {$lead < $capture_lead} { error "cts: [dict get $item name] is clocked too early for its capture registers" }
    }
}
puts "cts: $delay_count delay cells in the core tree"
report_spread "SRAM clocks hung"

# Read the SDC again, so that the port budgets count from the tree's mean arrival, and repair
# each mode under its own SDC. Freeing the test pins, as placement does, would now time scan_en
# from a register's clock arrival into the pclk registers, a path that exists in neither mode.
set ::clock_tree_built 1
foreach mode {shift func} {
    read_mode_constraints $mode
    estimate_parasitics -placement
    puts "cts: $mode setup [sta::worst_slack -max -corner $slow_corner] ns, hold [sta::worst_slack -min -corner $fast_corner] ns before repair"
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization
}
report_spread "timing repaired"

# legalize
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_spread "legalized"

# Step again the chains that legalization moved out of their window, and legalize what changed.
set leaf_items [settle $leaf_items "leaf touch-up"]
set sram_items [settle $sram_items "SRAM touch-up"]

# size the chains' nets, and step the chains once more
size_clock_drivers $clock_slew_limit "chains" {estimate_parasitics -placement} 1 $clock_sink_limit
set leaf_items [settle $leaf_items "leaf touch-up after sizing"]
set sram_items [settle $sram_items "SRAM touch-up after sizing"]
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_cts_legal.json
estimate_parasitics -placement
report_spread "touched up"
puts "cts: func setup [sta::worst_slack -max -corner $slow_corner] ns, hold [sta::worst_slack -min -corner $fast_corner] ns at the end"

write_checkpoint 6_cts

# report both modes
set stage 6_cts
set parasitics_source "placement parasitics"
set load_parasitics {estimate_parasitics -placement}
source flow/stage_timing.tcl
