# Bassoon-NVT ECO step: the clock tree mended where the clock rounds left it deep or slow
#
# Run by flow/eco.tcl as a round's step (ECO_STEP=eco_clock_tree.tcl), on the source's extraction.
# On the layout of commit 19e88b3 the clock rounds left three kinds of miss that sign-off reads
# (runs/21_reset_mends.rst):
#
# - Clock slew. The clock moves of the electrical rounds (reparent_far_clock_buffers,
#   flow/eco_electrical.tcl) hang each far pclk split on the nearest driver of the same level. That
#   put the three splits east of the bridge on clknet_3_4_0_apb_pclk, whose registers lie west of its
#   driver: the net spanned 317 um, with 0.10 pF of wire, and its 15 registers read up to 0.182 ns
#   at tt_025C_1v80 against sign-off's 0.15 ns, while two other drivers of the level stand as near
#   to those splits with room on their nets. relieve_clock_leaves hangs such splits on the driver
#   of the same level, at most reach times as far, whose loads have the least slew.
# - pclk port registers late. The repeater rounds cut the long net of a moved pclk split by three
#   repeaters along its routed path, which went 700 um east round the stats macros and back, so
#   u_bridge.prdata[3] was clocked 1.97 ns after the mean of the pclk port registers at
#   ss_100C_1v60 against sign-off's 0.6 ns. rehang_behind_repeaters hangs each split that stands
#   behind such repeaters on the nearest driver of the pclk level, as the clock moves do.
# - clk port registers late. A repeater round put a clock buffer behind a register-tree buffer of
#   the third level, so the leaves behind it sit one stage deeper than their siblings and the
#   u_report.rpt_data registers came 0.55 ns after the mean clk arrival (sign-off allows 0.5 ns,
#   review case R7 0.3 ns). hoist_level_repeaters hangs such a repeater on that buffer's input net,
#   beside it, as flow/eco_hoist.tcl does on the ECO level, and puts it back where a pin of the
#   nets it joins would exceed a share of the slew limit on the estimated wires.
#
# Clock buffers left with no load are then taken out, with their antenna diodes. The registers
# stay where they are.
#
# The step also takes two misses of the data nets that sign-off read on the edge-margin round's
# final database: the nets with a pin over 0.499 ns of slew at ss_100C_1v60 on the extraction get
# the second repeater round's treatment (flow/eco_repeat.tcl, with fit sizing), and every net with
# a driver and loads but no wire is given to the router again. The edge-margin round left
# fanout_1027_out22045, a net of its fanout trees, with no wire and no guide, and no check of the
# round saw it; sign-off's routing, parasitics and LVS checks did (runs/21_reset_mends.rst).

source flow/eco_sizing.tcl
source flow/eco_repeat.tcl

# flow/eco.tcl gives a step's nets to the global router by touching them once the router follows
# changes (touch_nets). The router then takes up only the nets it holds, and it held no
# fanout_1027_out22045: a scratch session on the final database that touched it, or every pin of
# it, had the router reroute 0 nets, while a net built anew after the router's start, with the same
# pins and name, was routed (83 guides). So, for this step's round, a net without wire or guide is
# built anew at that point in place of being touched; every other net is touched as before.
rename ::touch_nets ::touch_nets_of_flow
proc ::touch_nets {names} {
    set block [ord::get_db_block]
    set touched {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] || [llength [$net getITerms]] < 2} {
            lappend touched $name
            continue
        }
        set iterms [$net getITerms]
        set fresh [odb::dbNet_create $block ${name}_anew]
        $fresh setSigType [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
        puts "eco_clock_tree: $name built anew for the router"
    }
    ::touch_nets_of_flow $touched
}

# Worst slew in ns at the typical corner over the input loads of a net, or with registers set over
# the clock pins of its registers alone, or 0 if there is none.
proc leaf_slew {net registers} {
    set scenes [list [sta::find_scene $::typical_corner]]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$registers && ([[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock])} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
            if {![string is double -strict $slew]} { error "eco_clock_tree: no slew figure at [get_full_name $pin]: $slew" }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Move the clock buffers off the nets of pattern whose registers miss limit (ns) at the typical
# corner, onto drivers whose loads' slew (::clock_tree_slews, before any change, raised by 0.01 ns
# for each buffer moved there) is under share of the limit. Returns {buffer from to
# distance_from distance_to slew_from slew_to} a move.
proc relieve_clock_leaves {pattern limit reach share} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set level [level_nets $pattern]
    set moves {}
    foreach net $level {
        set over [leaf_slew $net 1]
        if {$over <= $limit} continue
        lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
        set buffers [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
        }]
        if {![llength $buffers]} {
            puts [format "eco_clock_tree: %s at %.3f ns has no clock buffer among its loads, left as it is" [$net getName] $over]
            continue
        }
        foreach iterm $buffers {
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set best ""
            foreach other $level {
                if {$other eq $net} continue
                set other_slew [dict get $::clock_tree_slews [$other getName]]
                if {$other_slew >= $share * $limit} continue
                lassign [[$other getFirstOutput] getAvgXY] -> other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance > $reach * $distance} continue
                if {$best eq "" || $other_slew < $best_slew} {
                    set best $other
                    set best_slew $other_slew
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} {
                puts [format "eco_clock_tree: %s on %s (%.0f um) has no other driver in reach, left as it is" \
                    [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}]]
                continue
            }
            $iterm disconnect
            $iterm connect $best
            dict set ::clock_tree_slews [$best getName] [expr {$best_slew + 0.01}]
            lappend ::eco_reroute_nets [$net getName] [$best getName]
            lappend moves [list [[$iterm getInst] getName] [$net getName] [$best getName] \
                [format %.0f [expr {double($distance) / $dbu}]] [format %.0f [expr {double($best_distance) / $dbu}]] \
                [format %.3f $over] [format %.3f $best_slew]]
            puts [format "eco_clock_tree: %s moved from %s (%.0f um, registers at %.3f ns) to %s (%.0f um, loads at %.3f ns)" \
                [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}] $over \
                [$best getName] [expr {double($best_distance) / $dbu}] $best_slew]
        }
    }
    return $moves
}

# The worst slew in ns over the input pins of a net, at any corner loaded.
proc tree_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Nets with a driver and at least one load that have no wire: their names.
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
        set driven [llength [$net getBTerms]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driven 1 }
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$driven && $loads} { lappend found [$net getName] }
    }
    return $found
}

# The nets of pattern that have a driver.
proc level_nets {pattern} {
    set found [lmap net [[ord::get_db_block] getNets] {
        if {[string match $pattern [$net getName]] && [$net getFirstOutput] ne "NULL"} { set net } else continue
    }]
    if {![llength $found]} { error "eco_clock_tree: no net matches $pattern" }
    return $found
}

# Hang each clock split (clock_split_*) that a repeater (eco_repeat_*) drives, within the tree
# below the nets of pattern, on the driver of those nets nearest to it, or one at most 1.1 times
# as far whose loads have less slew (ns at the typical corner, before any change), when it is
# within reach um. Returns {split old_net new_net distance} a move.
proc rehang_behind_repeaters {pattern reach} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set level [level_nets $pattern]
    set names [lmap net $level { $net getName }]
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match clock_split_* [$inst getName]]} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        if {![string match eco_repeat_* [[$driver getInst] getName]]} continue
        # walk up through the repeaters and splits to a net of the level
        set up $net
        for {set step 0} {$step < 12 && [$up getName] ni $names} {incr step} {
            set above [[[$up getFirstOutput] getInst] findITerm A]
            if {$above eq "NULL" || [$above getNet] eq "NULL" || [[$above getNet] getFirstOutput] eq "NULL"} break
            set up [$above getNet]
        }
        if {[$up getName] ni $names} continue
        lassign [$input getAvgXY] -> x y
        set distances [dict create]
        foreach other $level {
            lassign [[$other getFirstOutput] getAvgXY] -> other_x other_y
            dict set distances [$other getName] [expr {abs($x - $other_x) + abs($y - $other_y)}]
        }
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 1]
        if {$nearest > $reach * $dbu} {
            puts [format "eco_clock_tree: %s behind %s, no %s driver within %.0f um, left as it is" [$inst getName] \
                [[$driver getInst] getName] $pattern $reach]
            continue
        }
        set best ""
        foreach other $level {
            if {[dict get $distances [$other getName]] > 1.1 * $nearest} continue
            set slew [dict get $::clock_tree_slews [$other getName]]
            if {$best eq "" || $slew < $best_slew} {
                set best $other
                set best_slew $slew
            }
        }
        $input disconnect
        $input connect $best
        dict set ::clock_tree_slews [$best getName] [expr {$best_slew + 0.01}]
        lappend ::eco_reroute_nets [$net getName] [$best getName]
        set distance [expr {double([dict get $distances [$best getName]]) / $dbu}]
        lappend moves [list [$inst getName] [$net getName] [$best getName] [format %.0f $distance]]
        puts [format "eco_clock_tree: %s moved from %s (behind %s) to %s (%.0f um)" [$inst getName] [$net getName] \
            [[$driver getInst] getName] [$best getName] $distance]
    }
    return $moves
}

# Hang each repeater (eco_repeat_*) that a buffer of driver_pattern drives on that buffer's input
# net, estimate the changed nets again from the extracted SPEFs, and put back every move that leaves
# a pin of either net over share * limit (ns) at any corner. Returns {repeater old_net new_net
# outcome worst_slew} a repeater.
proc hoist_level_repeaters {driver_pattern limit share frozen extracted} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match eco_repeat_* [$inst getName]] || ![string match *clkbuf* [[$inst getMaster] getName]]} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        if {![string match $driver_pattern [[$driver getInst] getName]]} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} continue
        $input disconnect
        $input connect $parent
        lappend ::eco_reroute_nets [$net getName] [$parent getName]
        lappend moved [list $inst $net $parent]
    }
    if {![llength $moved]} { return {} }
    estimate_changed $frozen $extracted
    set results {}
    set undone 0
    foreach entry $moved {
        lassign $entry inst net parent
        set slew [expr {max([tree_net_slew $parent], [tree_net_slew [[$inst findITerm X] getNet]])}]
        set outcome hoisted
        if {$slew > $share * $limit} {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $net
            set outcome kept
            incr undone
        }
        lappend results [list [$inst getName] [$net getName] [$parent getName] $outcome [format %.3f $slew]]
        puts [format "eco_clock_tree: %s %s, from %s to %s (worst slew %.3f ns there)" [$inst getName] $outcome \
            [$net getName] [$parent getName] $slew]
    }
    return $results
}

# Take out the clock buffers whose output drives nothing but antenna diodes, with those diodes and
# the net, until none is left. Returns the names of the buffers.
proc remove_dead_clock_buffers {} {
    set block [ord::get_db_block]
    set removed {}
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm X]
            if {$out eq "NULL"} continue
            set net [$out getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} continue
            set loads 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr loads }
                }
            }
            if {!$loads} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set net [[$inst findITerm X] getNet]
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} { lappend ::eco_reroute_nets [$input getName] }
            lappend removed [$inst getName]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { odb::dbInst_destroy [$iterm getInst] }
                }
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }
    }
    puts "eco_clock_tree: [llength $removed] clock buffers without loads taken out: $removed"
    return $removed
}

set pclk_level clknet_3_*_0_apb_pclk
set ::clock_tree_slews [dict create]
foreach net [level_nets $pclk_level] { dict set ::clock_tree_slews [$net getName] [leaf_slew $net 0] }
read_mode_constraints func
free_scan_controls
set slow_nets [repeat_slow_nets 0.499]
set repeats [repeat_on_routes $slow_nets 0.499 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16 1 {} 0 1]
read_mode_constraints func
set leaf_moves [relieve_clock_leaves $pclk_level 0.15 1.1 0.8]
set split_moves [rehang_behind_repeaters $pclk_level 300]
set hoists [hoist_level_repeaters clkbuf_3_*__f_clk_regs 0.5 0.8 $frozen $source_spef]
set dead [remove_dead_clock_buffers]
set unrouted [unrouted_nets]
lappend ::eco_reroute_nets {*}$unrouted
puts "eco_clock_tree: [llength $unrouted] nets with loads and no wire given to the router: $unrouted"
set file [open $report_dir/${eco_name}_clock_tree.txt w]
puts $file "# Generated by flow/eco.tcl (flow/eco_clock_tree.tcl)"
puts $file "# leaf moves: buffer, old net, new net, distance from each driver (um), worst register slew on the old net and load slew on the new one at $typical_corner (ns, before the move)"
foreach move $leaf_moves { puts $file "leaf [join $move { }]" }
puts $file "# splits behind repeaters: split, old net, new net, distance (um)"
foreach move $split_moves { puts $file "split [join $move { }]" }
puts $file "# repeaters behind third-level clk buffers: repeater, old net, new net, outcome, worst slew (ns)"
foreach hoist $hoists { puts $file "hoist [join $hoist { }]" }
puts $file "# nets over 0.499 ns at the slow corner: net, change, cells added or resized"
foreach repeat $repeats { puts $file "slew [join $repeat { }]" }
puts $file "# clock buffers without loads taken out"
foreach name $dead { puts $file "removed $name" }
puts $file "# nets with loads and no wire, given to the router"
foreach name $unrouted { puts $file "unrouted $name" }
close $file
puts "eco: [llength $leaf_moves] leaf moves, [llength $split_moves] splits moved from behind repeaters,\
    [llength [lsearch -all -index 3 $hoists hoisted]] of [llength $hoists] repeaters hoisted, [llength $dead] dead clock buffers taken out,\
    [llength $repeats] slow nets mended, [llength $unrouted] nets without wire given to the router"
