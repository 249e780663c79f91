# Bassoon-NVT clock delay chains

# Walk up a clock net through the tree's buffers. Returns the first clock gate's input net, or
# the net driven by the clock port when no gate is met.
proc net_above_gate {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} { return [[$inst findITerm CLK] getNet] }
        if {![string match *buf* $master]} { error "cts: $master [$inst getName] in the clock path of [$net getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set net [[[$driver getInst] findITerm [expr {[string match *dlclkp* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return $net
}

# Arrival of the rising clock edge at a pin and corner, midway between early and late.
proc rise_arrival {pin corner} {
    set times {}
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \^(?:min|max) \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} { error "cts: no clock arrives at $pin at $corner" }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}
}

proc mean_arrival {iterms corner} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]}] }
    expr {$sum / [llength $iterms]}
}

# Report the spread of clk at its registers at the slow corner.
proc report_spread {label} {
    sta::worst_slack -max
    set times {}
    foreach inst [$::block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
        if {[[clock_root [[$inst findITerm CLK] getNet]] getName] ne "clk"} continue
        lappend times [rise_arrival [$inst getName]/CLK $::slow_corner]
    }
    puts [format "cts: %s, clk at %d registers from %.3f to %.3f ns, mean %.3f ns at %s" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $::slow_corner]
}

# delay chains
# A chain feeds a set of clock pins from a tree net. Its steps run from a fast driver to a driver
# with three delay cells above it, roughly in order of delay, and each step changes only the cell
# nearest the feed.
set chain_steps {
    {sky130_fd_sc_hd__clkbuf_8}
    {sky130_fd_sc_hd__clkbuf_4}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s18_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s25_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s18_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
}
set delay_count 0

# Parasitics are estimated from placement until a stage sets chain_refresh to its own command.
set chain_refresh {estimate_parasitics -placement}

proc insert_cell {name feed loads master location} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    return $cell
}

# Move a chain to a step: swap the cell nearest the feed, add one above it, or take it out. Every
# cell of a chain sits by its loads. Delay cells placed by the feed's driver drove up to 700 um of
# wire to the rest of the chain, at up to 2.1 ns of slew at the slow corner.
proc set_step {chain step feed location} {
    set masters [lindex $::chain_steps $step]
    if {![llength $chain]} {
        lappend chain [insert_cell "clock_delay_[incr ::delay_count]" $feed [dict get $location loads] [lindex $masters end] \
            [dict get $location xy]]
    } elseif {[llength $masters] > [llength $chain]} {
        lappend chain [insert_cell "clock_delay_[incr ::delay_count]" $feed [list [[lindex $chain end] findITerm A]] \
            [lindex $masters end] [dict get $location xy]]
    } elseif {[llength $masters] < [llength $chain]} {
        set top [lindex $chain end]
        set below [[[lindex $chain end-1] findITerm A] getNet]
        [[lindex $chain end-1] findITerm A] disconnect
        [$top findITerm A] disconnect
        odb::dbInst_destroy $top
        odb::dbNet_destroy $below
        [[lindex $chain end-1] findITerm A] connect $feed
        set chain [lrange $chain 0 end-1]
    }
    [lindex $chain end] swapMaster [[ord::get_db] findMaster [lindex $masters end]]
    return $chain
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Step chains until each one's shortfall (a command that returns the ns of delay still wanted)
# lies within its window, and return them for a later round. A chain may also step back where
# both sides are allowed, and one that would return to a step it has tried keeps the better of
# the two. Every chain is measured in each round, since a chain on a net that also feeds others
# moves them too.
proc settle {items label} {
    global chain_refresh
    set items [lmap item $items {
        if {![dict exists $item chain]} {
            if {[dict exists $item relay]} {
                set driver [[[dict get $item feed] getFirstOutput] getInst]
                set relay [insert_cell "clock_relay_[incr ::delay_count]" [dict get $item feed] {} [dict get $item relay] \
                    [$driver getLocation]]
                dict set item feed [[$relay findITerm X] getNet]
            }
            dict set item chain [set_step {} 0 [dict get $item feed] $item]
            dict set item step 0
            while {[dict get $item step] < [dict get $item first]} {
                dict set item step [expr {[dict get $item step] + 1}]
                dict set item chain [set_step [dict get $item chain] [dict get $item step] [dict get $item feed] $item]
            }
        }
        dict set item tried {}
        set item
    }]
    set last_step [expr {[llength $::chain_steps] - 1}]
    for {set round 1} {$round <= 20} {incr round} {
        uplevel #0 $chain_refresh
        sta::worst_slack -max
        set moved 0
        set short_count 0
        set items [lmap item $items {
            set short [{*}[dict get $item shortfall]]
            set step [dict get $item step]
            dict set item tried $step $short
            set next $step
            if {$short > [dict get $item window]} {
                set next [expr {min($step + 1, $last_step)}]
                if {$next == $step} { incr short_count }
            } elseif {[dict get $item both_sides] && $short < -[dict get $item window]} {
                set next [expr {max($step - 1, 0)}]
            }
            if {$next != $step && [dict exists $item tried $next]} {
                if {abs([dict get $item tried $next]) >= abs($short) || (![dict get $item both_sides] && [dict get $item tried $next] > 0)} {
                    set next $step
                }
            }
            if {$next != $step} {
                dict set item chain [set_step [dict get $item chain] $next [dict get $item feed] $item]
                dict set item step $next
                incr moved
            }
            set item
        }]
        puts "cts: $label, round $round, $moved of [llength $items] chains stepped"
        if {!$moved} break
    }
    uplevel #0 $chain_refresh
    sta::worst_slack -max
    if {$short_count} { puts "cts: $label, $short_count chains still short on their slowest step" }
    return $items
}

# registers that take an SRAM port's read data straight from its pins
proc capture_registers {macro port} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match dout$port* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} { lappend registers $inst }
        }
    }
    return [lsort -unique $registers]
}

# How far a macro clock pin still is from leading its capture registers by their hold time plus
# capture_lead, at the worst corner.
proc capture_shortfall {macro_pin registers} {
    set data_pins [lmap register $registers { sta::find_pin [$register getName]/D }]
    set lead 1e9
    foreach corner $::corners {
        set holds [dict create]
        foreach end [find_timing_paths -to $data_pins -path_delay min -group_path_count 1000 -endpoint_path_count 1 -scenes $corner] {
            dict set holds [get_full_name [$end pin]] [expr {[$end margin] * 1e9}]
        }
        set macro_time [rise_arrival $macro_pin $corner]
        foreach register $registers {
            set hold [dict get $holds [get_full_name [sta::find_pin [$register getName]/D]]]
            set lead [expr {min($lead, $macro_time - [rise_arrival [$register getName]/CLK $corner] - $hold)}]
        }
    }
    expr {$::capture_lead - $lead}
}
