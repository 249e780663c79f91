# Bassoon-NVT floorplan and scan check

source flow/config.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/4_gpl.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses {}
puts "check_floorplan: $database"

proc miss {message} {
    lappend ::misses $message
    puts "check_floorplan: MISS $message"
}

proc microns {value} { expr {double($value) / $::dbu} }

# targets of the plan
set target_die {3236.32 2030.08}
set target_utilization 0.46
set target_aspect 1.6
set target_chains 8
set target_top_layer met4
set edge_rules {
    west  met3 {eq_* llr_in_*}
    east  met3 {est_* llr_out_*}
    north met2 {apb_* rpt_*}
    south met2 {clk rst_n scan_*}
}
set orientation_rules {
    *u_stats* MX
    *u_hist*  R0
    *u_class* MX
}

# settings of the flow
if {[list $die_width $die_height] ne $target_die} { miss "flow setting of the die is $die_width x $die_height" }
if {$scan_chains != $target_chains} { miss "flow setting scan_chains is $scan_chains" }
if {$signal_layers ne "met1-$target_top_layer"} { miss "flow setting signal_layers is $signal_layers" }

# outline and starting utilization
set die [$block getDieArea]
set die_size [list [format %.2f [microns [$die dx]]] [format %.2f [microns [$die dy]]]]
if {$die_size ne $target_die} { miss "die [join $die_size { x }] um, not the frozen [join $target_die { x }] um" }
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.05} { miss [format "core aspect %.3f, not about %.1f" $aspect $target_aspect] }
set area_report $report_dir/synth_area.txt
if {![file exists $area_report]} {
    miss "no synthesis area report $area_report"
} else {
    set file [open $area_report]
    set text [read $file]
    close $file
    if {![regexp {Chip area for module '\\?bassoon_nvt': ([0-9.]+)} $text -> synth_area]} {
        miss "no chip area in $area_report"
    } else {
        set start_utilization [expr {$synth_area / ($core_width * $core_height)}]
        puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f, utilization at the floorplan %.1f%%" \
            $core_width $core_height $aspect [expr {100 * $start_utilization}]]
        if {abs($start_utilization - $target_utilization) > 0.01} {
            miss [format "utilization at the floorplan %.1f%%, not about %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
        }
    }
}

# macros: orientation, legality and keep-outs
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != 10} { miss "[llength $macros] macros, not 10" }
set hard_blockages [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} continue; set blockage }]
set soft_blockages [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} { set blockage } else continue }]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set wanted ""
    foreach {pattern orientation} $orientation_rules {
        if {[string match $pattern $name]} { set wanted $orientation }
    }
    if {$wanted eq ""} {
        miss "macro $name has no role"
    } elseif {[$inst getOrient] ne $wanted} {
        miss "macro $name is [$inst getOrient], not $wanted"
    }
    if {![$inst isFixed]} { miss "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro $name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { miss "macro $name is off the 5 nm grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            miss "macro $name overlaps [$other getName]"
        }
    }
    set covered 0
    foreach blockage $hard_blockages {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo &&
            [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} { set covered 1 }
    }
    if {!$covered} { miss "macro $name has no placement blockage with its $macro_halo um halo" }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
            [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            miss "row [$row getName] enters the halo of $name"
            break
        }
    }
}
if {[llength $soft_blockages] < 7} { miss "[llength $soft_blockages] soft blockages, not one per channel between macros" }
puts "check_floorplan: [llength $macros] macros, [llength $hard_blockages] hard and [llength $soft_blockages] soft blockages"

# ports: edge and layer
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {edge layer patterns} $edge_rules {
        foreach pattern $patterns {
            if {$rule eq "" && [string match $pattern $name]} { set rule [list $edge $layer] }
        }
    }
    if {$rule eq ""} { miss "port $name has no edge"; continue }
    lassign $rule edge layer
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { miss "port $name is not placed"; continue }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set actual [[$shape getTechLayer] getName]
            set touches [dict create \
                west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] \
                south [expr {[$shape yMin] == [$die yMin]}] north [expr {[$shape yMax] == [$die yMax]}]]
            if {$actual ne $layer || ![dict get $touches $edge]} {
                miss "port $name is on $actual away from the $edge edge, not on $layer at it"
            }
        }
    }
}

# routing layers
set top_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_routing [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
puts "check_floorplan: signal routing $bottom_routing to $top_routing"
if {$bottom_routing ne "met1" || $top_routing ne $target_top_layer} {
    miss "signal routing layers are $bottom_routing to $top_routing, not met1 to $target_top_layer"
}

# scan chains
proc is_buffer {inst} {
    regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]
}

# Find the scan inputs and scan ports that a net reaches through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set scan_flops [lmap inst [$block getInsts] { if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { set inst } else continue }]
set sync_file [open $build_dir/1_synth.sync]
set first_stages {}
foreach path [split [string trim [read $sync_file]] "\n"] {
    set prefix "[string map {[ \\[ ] \\]} $path]."
    foreach inst $scan_flops {
        if {[string first $prefix [$inst getName]] != 0} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set other [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && $other ne $inst && [string first $prefix [$other getName]] == 0} {
                lappend first_stages $inst $other
            }
        }
    }
}
close $sync_file

set visited [dict create]
set lengths {}
for {set index 0} {$index < $target_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set ending ""
    while {$ending eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            miss "chain $index: [llength $loads] scan loads after [llength $chain] flip-flops"
            break
        }
        set load [lindex $loads 0]
        if {$load eq "scan_out\[$index\]"} { set ending $load; break }
        if {[string match scan_out* $load]} { miss "chain $index ends on $load"; break }
        if {[dict exists $visited $load]} { miss "chain $index meets [$load getName] twice"; break }
        dict set visited $load $index
        lappend chain $load
        set net [[$load findITerm Q] getNet]
    }
    set wanted_clock [expr {$index == $pclk_chain ? "apb_pclk" : "clk"}]
    foreach inst $chain {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ne $wanted_clock} {
            miss "chain $index holds [$inst getName] clocked from '$clock'"
            break
        }
    }
    foreach {first second} $first_stages {
        set at [lsearch -exact $chain $first]
        if {$at < 0} continue
        if {$at == [llength $chain] - 1} { miss "chain $index ends on synchronizer first stage [$first getName]" }
        if {[lindex $chain [expr {$at + 1}]] ne $second} { miss "chain $index leaves synchronizer [$first getName] for another flip-flop" }
    }
    lappend lengths [llength $chain]
}
puts "check_floorplan: chain lengths $lengths"
if {[dict size $visited] != [llength $scan_flops]} {
    miss "[expr {[llength $scan_flops] - [dict size $visited]}] of [llength $scan_flops] scan flip-flops are on no chain"
}
set core_lengths [lreplace $lengths $pclk_chain $pclk_chain]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
    miss "core chains are unbalanced: $core_lengths"
}

if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: PASS"
