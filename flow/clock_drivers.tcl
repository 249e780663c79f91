# Bassoon-NVT clock driver sizing

# Drive each half of a clock net's loads, split along the net's longer side, from a buffer of its
# own at the half's centroid.
proc split_clock_net {net master} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
    set half [expr {[llength $keyed] / 2}]
    foreach group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
        set x 0
        set y 0
        foreach entry $group {
            lassign [[[lindex $entry 1] getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set name clock_split_[incr ::clock_split_count]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType CLOCK
        foreach entry $group {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $out
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $cell setPlacementStatus PLACED
    }
}

# Upsize the clock buffers and clock gates whose nets miss the slew limit at the slow corner, or
# sink_limit where they clock registers, and split a net that still misses it on the largest
# buffer. Delay cells keep their size, since their delay is what
# the chain wants. Extracted parasitics stay valid for a resized driver but not for a split net,
# so an ECO passes an empty refresh and no split.
proc size_clock_drivers {limit label {refresh {estimate_parasitics -placement}} {allow_split 1} {sink_limit ""}} {
    if {$sink_limit eq ""} { set sink_limit $limit }
    set ladder {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_16}
    set gate_ladders {
        {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
        {sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4}
    }
    set db [ord::get_db]
    for {set round 1} {$round <= 4} {incr round} {
        set sized 0
        set split 0
        set left {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
            set worst 0.0
            set fanout 0
            set net_limit $limit
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *clkbuf* [[[$iterm getInst] getMaster] getName]] \
                    && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
                    set net_limit $sink_limit
                }
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                incr fanout
            }
            if {$worst <= $net_limit} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set step [lsearch $ladder $master]
            set gate_ladder [lsearch -inline $gate_ladders *$master*]
            set gate_step [lsearch $gate_ladder $master]
            if {$gate_step >= 0 && $gate_step < [llength $gate_ladder] - 1} {
                $inst swapMaster [$db findMaster [lindex $gate_ladder [expr {$gate_step + 1}]]]
                incr sized
            } elseif {$step >= 0 && $step < [llength $ladder] - 1} {
                $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
                incr sized
            } elseif {$allow_split && $step == [llength $ladder] - 1 && $fanout > 1} {
                split_clock_net $net [lindex $ladder end]
                incr split
            } else {
                lappend left [format "%s (%s, %.3f ns against %.3f ns)" [$net getName] [[$inst getMaster] getName] $worst $net_limit]
            }
        }
        {*}$refresh
        puts "clock_drivers: $label, round $round, $sized clock buffers upsized, $split nets split"
        if {!$sized && !$split} break
    }
    foreach entry $left { puts "clock_drivers: $label, $entry still over" }
}
