# Bassoon-NVT global routing

source flow/session.tcl
open_libraries $corners
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints func
set_layer_parasitics
set_stage_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the far loads of each SRAM output
# An SRAM output may drive 27.56 fF, and one that fed its capture register and logic across the
# die drove 177 fF on the first route. Loads within sram_near_load of the pin stay on it, the rest
# move behind a buffer just outside the macro's face.
set dbu [$block getDbUnitsPerMicron]
set sram_near_load [expr {round(40 * $dbu)}]
set sram_buffer_count 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set far {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_box [[$load getInst] getBBox]
            set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $pin_x) + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $pin_y)}]
            if {$distance > $sram_near_load} { lappend far $load }
        }
        if {![llength $far]} continue
        set name sram_out_buffer_[incr sram_buffer_count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
        set out [odb::dbNet_create $block ${name}_out]
        foreach load $far {
            $load disconnect
            $load connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        if {[$pin yMax] == [$box yMax]} {
            set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
        } else {
            set y [expr {[$box yMin] - round($macro_halo * $dbu) - $row_height}]
        }
        $buffer setLocation $pin_x $y
        $buffer setPlacementStatus PLACED
    }
}
connect_supplies
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
puts "route_global: $sram_buffer_count SRAM outputs buffered for their far loads"

# Reserve a little of met1 and met2 for pin access and leave met3 and met4 whole. The heavier
# cuts that halved detailed routing elsewhere (0.6, 0.45, 0.2, 0.15) overflowed the north channel
# here by 22,800 gcell edges, and 0.3, 0.2, 0.05, 0.05 still had overflow after 40 rounds.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# route
utl::teeFileBegin $report_dir/7_grt_congestion.txt
global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_grt_congestion.rpt -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
puts "route_global: func setup [sta::worst_slack -max -corner $slow_corner] ns, hold [sta::worst_slack -min -corner $fast_corner] ns after routing"


# Repair slew and timing with the routed parasitics, each mode under its own SDC. The resizer
# routes the nets that it changes, and the incremental route takes those that legalization moves.
# A wire length cap of 360 um, the met2 antenna length on the smallest gate input, had repaired
# none of 61,276 nets after 14 minutes, so long nets are left to the antenna repair below.
foreach mode {shift func} {
    read_mode_constraints $mode
    estimate_parasitics -global_routing
    repair_design -max_utilization $max_repair_utilization
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
puts "route_global: func setup [sta::worst_slack -max -corner $slow_corner] ns, hold [sta::worst_slack -min -corner $fast_corner] ns after repair"

# Step the SRAM clock chains again on routed parasitics
# Chains set on placement parasitics lost up to 0.75 ns of their lead once the capture
# registers' clock wires were extracted, and two ports broke the capture rule (review case S1).
# Each port with capture registers at its pins keeps its chain, found by walking up from the
# macro pin to the relay, and is stepped until it trails those registers by capture_lead. This
# comes after the repair of both modes, since the resizer stops with EST-0104 after these edits.
source flow/clock_chains.tcl
set capture_lead 0.30
set delay_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_(?:delay|relay|split)_(\d+)$} [$inst getName] -> number]} { set delay_count [expr {max($delay_count, $number)}] }
}
set sram_items {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$macro findITerm $pin_name]
        set registers [capture_registers $macro [string index $pin_name end]]
        if {![llength $registers]} continue
        set chain {}
        set net [$iterm getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
            lappend chain [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq "NULL" || ![string match clock_relay_* [[$driver getInst] getName]] || ![llength $chain]} {
            error "route_global: no delay chain and relay above [$macro getName]/$pin_name"
        }
        set masters [lmap cell $chain { [$cell getMaster] getName }]
        set step [lsearch -exact $chain_steps $masters]
        if {$step < 0} {
            # a resized chain takes the step of its delay cells and length
            set pattern [lmap master $masters { regsub {clkbuf_\d+} $master clkbuf_* }]
            for {set step [expr {[llength $chain_steps] - 1}]} {$step >= 0} {incr step -1} {
                set candidate [lindex $chain_steps $step]
                if {[llength $candidate] != [llength $pattern]} continue
                set same 1
                foreach want $pattern have $candidate { if {![string match $want $have]} { set same 0 } }
                if {$same} break
            }
            if {$step < 0} { error "route_global: chain of [$macro getName]/$pin_name matches no step ($masters)" }
        }
        set name "[$macro getName]/$pin_name"
        lappend sram_items [dict create name $name feed $net loads [list $iterm] chain $chain step $step \
            xy [[lindex $chain 0] getLocation] first $step window 0 both_sides 0 \
            shortfall [list capture_shortfall $name $registers]]
    }
}
set chain_refresh {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
global_route -start_incremental
set sram_items [settle $sram_items "SRAM clocks on routed parasitics"]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach item $sram_items {
    set lead [expr {$capture_lead - [{*}[dict get $item shortfall]]}]
    puts [format "route_global: %s trails its capture registers by %.3f ns beyond their hold time" [dict get $item name] $lead]
}
puts "route_global: func setup [sta::worst_slack -max -corner $slow_corner] ns, hold [sta::worst_slack -min -corner $fast_corner] ns after the SRAM clocks"

# Repair antennas last. The resizer stops with EST-0104 (inconsistent parasitics state) once
# cells have been added outside it, by the antenna repair or by the chain steps above, so the hold
# and slew that the diodes and the later SRAM clocks cost are repaired on the routed database.
# The incremental route after 3,031 diodes stopped with GRT-0232 (congestion too high), so the
# repair may leave congestion for the detailed router to resolve.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose -report_file_name $report_dir/7_grt_legal.json
estimate_parasitics -global_routing
puts "route_global: func setup [sta::worst_slack -max -corner $slow_corner] ns, hold [sta::worst_slack -min -corner $fast_corner] ns at the end"

write_checkpoint 7_grt

# report both modes
set stage 7_grt
set parasitics_source "global routing parasitics"
set load_parasitics {estimate_parasitics -global_routing}
if {[catch { source flow/stage_timing.tcl } message]} {
    puts "route_global: MISS the stage report stopped after the checkpoint was written: $message"
}
