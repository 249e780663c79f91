# Bassoon-NVT ECO step: repeater chains on the decoder-input paths
#
# Run by flow/eco.tcl as a round's step (ECO_STEP=eco_chains.tcl), on the source's extraction and
# under the decoder inputs' raised input delay. The est_data inputs reach their capture registers
# in u_update, 1.46 mm from their pins, through chains of nine buffers that successive rounds
# grew one at a time (slew repair, placement and timing repair), several of them side by side
# with a few fF between them. This step takes such a chain apart and puts in its place the count
# and size of repeaters, at equal steps along the way from the chain's driver to its sink, that
# give the sink the best setup slack, on wires estimated from placement. A chain is a run of buffers on a worst path in which every
# buffer drives one sink and the driver ahead of it drives that buffer alone.

source flow/eco_fanout.tcl

# The single sink of an output pin's net, or "" when it has none or several.
proc chain_single_sink {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set sinks [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    expr {[llength $sinks] == 1 ? [lindex $sinks 0] : ""}
}

proc chain_output {inst} {
    lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0
}

# Chains on the worst paths from ports with setup slack under slack_max (ns): a list of
# {driver_iterm buffer_names sink_iterm}. The input buffers of the ports (input*) stay as drivers.
proc chain_runs {ports slack_max} {
    set block [ord::get_db_block]
    set runs {}
    set taken {}
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $slack_max] {
        set chain {}
        set driver ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set removable [expr {[fanout_buffer $inst] && ![string match input* [$inst getName]]
                && [$inst getName] ni $taken}]
            if {$removable && $driver ne "" && [chain_single_sink $iterm] ne ""} {
                lappend chain [$inst getName]
                continue
            }
            # the run ends here: keep it if it had two buffers or more
            if {[llength $chain] >= 2} {
                lappend runs [list $driver $chain [chain_single_sink [chain_output [$block findInst [lindex $chain end]]]]]
                lappend taken {*}$chain
            }
            set chain {}
            set driver [expr {[chain_single_sink $iterm] ne "" ? $iterm : ""}]
        }
        if {[llength $chain] >= 2} {
            lappend runs [list $driver $chain [chain_single_sink [chain_output [$block findInst [lindex $chain end]]]]]
            lappend taken {*}$chain
        }
    }
    return $runs
}

# Put count repeaters of master at equal steps along the way (x first, then y) from the driver to
# the sink, the one nearest the sink first; returns their names.
proc chain_build {driver sink count master} {
    lassign [fanout_location $driver] x0 y0
    lassign [fanout_location $sink] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set made {}
    set loads [list [fanout_pin $sink]]
    for {set i $count} {$i >= 1} {incr i -1} {
        set along [expr {$length * $i / ($count + 1.0)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set name [fanout_buffer_at [$driver getNet] $loads $master $x $y]
        lappend made $name
        set loads [list [sta::find_pin $name/A]]
    }
    return $made
}

# The setup slack at a sink with every net estimated from placement: the resizer leaves the nets
# that remove_buffers joins and insert_buffer makes on the wires they had or on none, which made one
# repeater over 1.46 mm look best in a first trial. The step's caller loads the extraction again.
proc chain_slack {sink} {
    estimate_parasitics -placement
    fanout_slack [list $sink]
}

# Rebuild each chain with the count and size of repeaters that give its sink the best setup slack
# (a larger count only where it gains more than 2 ps). Returns
# {sink old_buffers count master slack_before slack_after} a chain.
proc rebuild_chains {ports slack_max counts masters} {
    set rebuilt {}
    foreach run [chain_runs $ports $slack_max] {
        lassign $run driver buffers sink
        if {$driver eq "" || $sink eq ""} { error "eco_chains: a chain without its driver or sink" }
        set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
        set before [chain_slack $sink]
        fanout_remove $buffers
        if {[$driver getNet] ne [$sink getNet]} { error "eco_chains: $sink_name not joined to its driver" }
        set best {}
        foreach count $counts {
            foreach master $masters {
                set made [chain_build $driver $sink $count $master]
                set slack [chain_slack $sink]
                puts [format "eco_chains: %s, %d of %s: %.3f ns" $sink_name $count \
                    [regsub {^sky130_fd_sc_hd__} $master ""] $slack]
                if {![llength $best] || $slack > [lindex $best 0] + 0.002} { set best [list $slack $count $master] }
                fanout_remove $made
            }
        }
        lassign $best slack count master
        chain_build $driver $sink $count $master
        set after [chain_slack $sink]
        puts [format "eco_chains: %s rebuilt, %d buffers -> %d of %s, setup %.3f -> %.3f ns" $sink_name \
            [llength $buffers] $count $master $before $after]
        lappend rebuilt [list $sink_name [llength $buffers] $count $master $before $after]
    }
    return $rebuilt
}

set chains [rebuild_chains $decoder_inputs 0.0 {1 2 3 4 5 6} \
    {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}]
set file [open $report_dir/${eco_name}_chains.txt w]
puts $file "# Generated by flow/eco.tcl (flow/eco_chains.tcl): sink, old buffers, repeaters, cell, setup before and after (ns, raised input delay, wires estimated from placement)"
foreach chain $chains { puts $file [join $chain " "] }
close $file
puts "eco: [llength $chains] repeater chains rebuilt on the decoder-input paths"
