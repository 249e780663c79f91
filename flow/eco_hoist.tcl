# Bassoon-NVT: clock repeaters hung beside the split they were put behind
#
# A repeater round (flow/eco_repeat.tcl) cuts a slow clock net by a clock buffer that takes the
# far loads. On a split of a register tree, whose loads are leaf buffers, the leaves behind that
# repeater sit one stage deeper than the split's other leaves, and their registers come late by the
# repeater's delay: on the ECO level, the sixteen rpt_data port registers behind one such repeater
# came 0.38 to 0.43 ns after the mean clk arrival at ss_100C_1v60, over the 0.3 ns of review case
# R7. Hanging the repeater on the split's input net, beside the split, gives those leaves the depth
# of their siblings again. The move is kept only where every pin of that input net and of the
# repeater's own net stays under a share of the slew limit on the estimated wires, since the
# router may take the new wire round a macro.

# Repeaters (cells named eco_repeat_*) on a clock net whose driver is a tree buffer, whose loads
# are all leaf buffers (leaf_pattern), and that leave at least one sibling leaf on the driver.
proc deep_clock_repeaters {leaf_pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match eco_repeat_* [$inst getName]] || ![string match *clkbuf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set split [$driver getInst]
        if {![string match *clkbuf* [[$split getMaster] getName]] || [string match delaybuf_* [$split getName]]} continue
        set split_input [$split findITerm A]
        if {$split_input eq "NULL" || [$split_input getNet] eq "NULL" || [[$split_input getNet] getFirstOutput] eq "NULL"} continue
        set out [[$inst findITerm X] getNet]
        set own_leaves 1
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && ![string match $leaf_pattern [[$iterm getInst] getName]]} { set own_leaves 0 }
        }
        set siblings 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match $leaf_pattern [[$iterm getInst] getName]]} { incr siblings }
        }
        if {$own_leaves && $siblings} { lappend found [list $inst $net [$split_input getNet]] }
    }
    return $found
}

# The worst slew over the input pins of a net, at any corner.
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
    return $worst
}

# Hang each deep repeater on its split's input net, estimate the changed nets again, and put back
# every move that leaves a pin over share * limit. extracted holds each corner's extracted SPEF
# (estimate_changed writes its own files from it). Returns the changes and the SPEFs now loaded.
proc hoist_clock_repeaters {leaf_pattern limit share frozen extracted} {
    set changes {}
    set moved {}
    foreach entry [deep_clock_repeaters $leaf_pattern] {
        lassign $entry inst net parent
        set input [$inst findITerm A]
        $input disconnect
        $input connect $parent
        lappend ::eco_reroute_nets [$net getName] [$parent getName]
        lappend moved $entry
    }
    if {![llength $moved]} {
        puts "eco: no clock repeater behind a split of leaf buffers ($leaf_pattern)"
        return [list $changes $extracted]
    }
    set spefs [estimate_changed $frozen $extracted]
    set undone 0
    foreach entry $moved {
        lassign $entry inst net parent
        set out [[$inst findITerm X] getNet]
        set slew [expr {max([net_worst_slew $parent], [net_worst_slew $out])}]
        if {$slew > $share * $limit} {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $net
            incr undone
            puts [format "eco: %s kept on %s, on %s it would see %.3f ns" [$inst getName] [$net getName] [$parent getName] $slew]
            lappend changes [list [$inst getName] kept 0]
        } else {
            puts [format "eco: %s moved from %s to %s beside its split (worst slew %.3f ns)" [$inst getName] [$net getName] \
                [$parent getName] $slew]
            lappend changes [list [$inst getName] hoisted 1]
        }
    }
    if {$undone} { set spefs [estimate_changed $frozen $extracted] }
    return [list $changes $spefs]
}
