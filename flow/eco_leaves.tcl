# Bassoon-NVT ECO step: clock splits taken off the leaf nets whose registers' clock slew misses
#
# Run by flow/eco.tcl as a round's step (ECO_STEP=eco_leaves.tcl), on the source's extraction.
# Sign-off holds the clock slew at register pins to 0.15 ns at tt_025C_1v80. The clock moves of
# the electrical rounds (reparent_far_clock_buffers, flow/eco_electrical.tcl) hang each far pclk
# split on the nearest driver of the same level. On the layout of commit 19e88b3 that put the three
# splits east of the bridge on clknet_3_4_0_apb_pclk, whose registers lie west of its driver: the
# net spanned 317 um, with 0.10 pF of wire, and its 15 registers read up to 0.182 ns at
# tt_025C_1v80 on the extracted wires (runs/21_reset_mends.rst), while two other drivers of the
# level stand as near to those splits with room on their nets.
#
# This step takes each such net, over limit at the typical corner on the extracted wires, and hangs
# every clock buffer among its loads on the driver of the same level that is at most reach times
# as far from that buffer and whose own loads have the least slew, when that slew is under share
# of the limit. The registers stay where they are, and every buffer keeps its place in the tree,
# so the count of stages to each register does not change.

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
            if {![string is double -strict $slew]} { error "eco_leaves: no slew figure at [get_full_name $pin]: $slew" }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Move the clock buffers off the nets of pattern whose registers miss limit (ns) at the typical
# corner. Returns {buffer from to distance_from distance_to slew_from slew_to} a move.
proc relieve_clock_leaves {pattern limit reach share} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set level [lmap net [$block getNets] { if {[string match $pattern [$net getName]] && [$net getFirstOutput] ne "NULL"} { set net } else continue }]
    if {![llength $level]} { error "eco_leaves: no net matches $pattern" }
    set slews [dict create]
    foreach net $level { dict set slews [$net getName] [leaf_slew $net 0] }
    set moves {}
    foreach net $level {
        set over [leaf_slew $net 1]
        if {$over <= $limit} continue
        lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
        set buffers [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
        }]
        if {![llength $buffers]} {
            puts [format "eco_leaves: %s at %.3f ns has no clock buffer among its loads, left as it is" [$net getName] $over]
            continue
        }
        foreach iterm $buffers {
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set best ""
            foreach other $level {
                if {$other eq $net} continue
                set other_slew [dict get $slews [$other getName]]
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
                puts [format "eco_leaves: %s on %s (%.0f um) has no other driver in reach, left as it is" \
                    [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}]]
                continue
            }
            $iterm disconnect
            $iterm connect $best
            lappend ::eco_reroute_nets [$net getName] [$best getName]
            lappend moves [list [[$iterm getInst] getName] [$net getName] [$best getName] \
                [format %.0f [expr {double($distance) / $dbu}]] [format %.0f [expr {double($best_distance) / $dbu}]] \
                [format %.3f $over] [format %.3f $best_slew]]
            puts [format "eco_leaves: %s moved from %s (%.0f um, registers at %.3f ns) to %s (%.0f um, loads at %.3f ns)" \
                [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}] $over \
                [$best getName] [expr {double($best_distance) / $dbu}] $best_slew]
        }
    }
    return $moves
}

set leaf_moves [relieve_clock_leaves [setting ECO_LEAF_PATTERN clknet_3_*_0_apb_pclk] 0.15 1.1 0.8]
set file [open $report_dir/${eco_name}_leaves.txt w]
puts $file "# Generated by flow/eco.tcl (flow/eco_leaves.tcl): buffer, old net, new net, distance from each driver (um), worst register slew on the old net and load slew on the new one at $typical_corner (ns, before the move)"
foreach move $leaf_moves { puts $file [join $move " "] }
close $file
puts "eco: [llength $leaf_moves] clock buffers moved off leaf nets over the clock slew limit"
