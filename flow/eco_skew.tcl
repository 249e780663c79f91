# Bassoon-NVT useful skew for the ECO
#
# A register that captures a late input path can take its clock later, when the paths that it
# launches have slack to give. The ECO puts a delay cell between a leaf clock net's feed and its
# driver, where every register on the leaf misses setup, and keeps the slowest cell of the ladder
# that still improves the leaf's worst setup slack, keeps its worst hold slack at hold_floor or
# above and keeps each register within offset_limit of its clock's mean arrival at every corner.
# The leaf's driver still drives its registers, so their clock-pin slew does not change.

set skew_ladder {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set skew_count 0

# worst setup and hold slack over every signal pin of the instances, launch and capture side
proc skew_slacks {insts} {
    set setup 1e9
    set hold 1e9
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            foreach {side var} {slack_max setup slack_min hold} {
                set slack [get_property $pin $side]
                if {![string is double -strict $slack]} continue
                set $var [expr {min([set $var], $slack)}]
            }
        }
    }
    list $setup $hold
}

# farthest offset of the instances' clock arrivals from the clock's mean, over the corners
proc skew_offset {insts means} {
    set worst 0.0
    foreach inst $insts {
        dict for {corner mean} $means {
            set worst [expr {max($worst, abs([rise_arrival [$inst getName]/CLK $corner] - $mean))}]
        }
    }
    return $worst
}

proc skew_leaves {hold_floor offset_limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    sta::worst_slack -max

    # mean arrival of clk at its registers at each corner
    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL" || [[clock_root [[$inst findITerm CLK] getNet]] getName] ne "clk"} continue
        lappend registers $inst
    }
    set means [dict create]
    foreach corner $::corners {
        set sum 0.0
        foreach inst $registers { set sum [expr {$sum + [rise_arrival [$inst getName]/CLK $corner]}] }
        dict set means $corner [expr {$sum / [llength $registers]}]
    }

    # leaves of the registers that miss setup
    set leaves [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[[$end pin] is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [[$end pin] instance]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf ne "NULL"} { dict set leaves [$leaf getName] 1 }
    }
    set skewed 0
    dict for {name -} $leaves {
        set leaf [$block findNet $name]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
            puts "eco: skew leaves $name alone, not driven by a clock buffer"
            continue
        }
        set sinks [lmap iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
        if {[llength [lmap inst $sinks { if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} { set inst } else continue }]]} {
            puts "eco: skew leaves $name alone, it clocks more than registers"
            continue
        }
        lassign [skew_slacks $sinks] setup hold
        if {$setup >= 0} continue
        set start [list $setup $hold [skew_offset $sinks $means]]

        # a delay cell between the feed and the leaf's driver, stepped up the ladder
        set buffer [$driver getInst]
        set feed [[$buffer findITerm A] getNet]
        # A database that has had an ECO already holds clock_skew cells: take the next free name.
        while {[$block findInst clock_skew_[incr ::skew_count]] ne "NULL" || [$block findNet clock_skew_${::skew_count}_out] ne "NULL"} {}
        set name_cell clock_skew_$::skew_count
        set cell [odb::dbInst_create $block [$db findMaster [lindex $::skew_ladder 0]] $name_cell]
        set net [odb::dbNet_create $block ${name_cell}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $cell setLocation {*}[$buffer getLocation]
        $cell setPlacementStatus PLACED
        set kept ""
        set best $start
        foreach master $::skew_ladder {
            $cell swapMaster [$db findMaster $master]
            sta::worst_slack -max
            lassign [skew_slacks $sinks] setup hold
            set offset [skew_offset $sinks $means]
            if {$setup <= [lindex $best 0] + 0.005 || $hold < $hold_floor || $offset > $offset_limit} break
            set kept $master
            set best [list $setup $hold $offset]
        }
        if {$kept eq ""} {
            [$buffer findITerm A] disconnect
            [$cell findITerm A] disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            [$buffer findITerm A] connect $feed
            sta::worst_slack -max
            puts [format "eco: skew leaves %s alone, setup %.3f ns, hold %.3f ns, offset %.3f ns" $name {*}$start]
            continue
        }
        $cell swapMaster [$db findMaster $kept]
        incr skewed
        puts [format "eco: skew on %s (%d registers): %s, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns, offset %.3f -> %.3f ns" \
            $name [llength $sinks] [regsub {^sky130_fd_sc_hd__} $kept ""] [lindex $start 0] [lindex $best 0] \
            [lindex $start 1] [lindex $best 1] [lindex $start 2] [lindex $best 2]]
    }
    sta::worst_slack -max
    puts "eco: [dict size $leaves] leaves with setup misses, $skewed given a delay cell"
    return $skewed
}

# Synchronizer stages on one leaf
# The net between a synchronizer's two stages is kept untouched (flow/sync_pairs.tcl), so no hold
# buffer can go there, and the hold check between them rests on their clock skew alone. Where the
# stages sit on different leaves and the second misses hold by the margin, the first stage moves to
# the second's leaf, if both leaves are behind the same clock gates. The first stage launches only
# into the second, and its own input is a crossing, so no other path changes.
proc gates_above {net} {
    set gates {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    lappend gates [$net getName]
}

proc share_sync_leaves {sync_file margin} {
    set block [ord::get_db_block]
    set file [open $sync_file]
    set paths [split [string trim [read $file]] "\n"]
    close $file
    sta::worst_slack -min
    set moved 0
    foreach path $paths {
        set prefix "[string map {[ \\[ ] \\]} $path]."
        set members [lmap inst [$block getInsts] { if {[string first $prefix [$inst getName]] == 0} { set inst } else continue }]
        set pairs {}
        foreach first $members {
            set q [$first findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
            foreach load [[$q getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $members && [$load getInst] ne $first} {
                    lappend pairs $first [$load getInst]
                }
            }
        }
        if {[llength $pairs] != 2} { error "eco: synchronizer $path has [expr {[llength $pairs] / 2}] stage pairs" }
        lassign $pairs first second
        set first_leaf [[$first findITerm CLK] getNet]
        set second_leaf [[$second findITerm CLK] getNet]
        set slack [get_property [sta::find_pin [$second getName]/D] slack_min]
        if {$first_leaf eq $second_leaf || $slack >= $margin} continue
        if {[gates_above $first_leaf] ne [gates_above $second_leaf]} {
            puts [format "eco: %s misses hold by %.3f ns behind other clock gates than its first stage, left" [$second getName] $slack]
            continue
        }
        [$first findITerm CLK] disconnect
        [$first findITerm CLK] connect $second_leaf
        sta::worst_slack -min
        puts [format "eco: %s moved from %s to %s, hold at %s from %.3f to %.3f ns" [$first getName] [$first_leaf getName] \
            [$second_leaf getName] [$second getName] $slack [get_property [sta::find_pin [$second getName]/D] slack_min]]
        incr moved
    }
    puts "eco: [llength $paths] synchronizers, $moved first stages moved to their second stage's leaf"
    return $moved
}
