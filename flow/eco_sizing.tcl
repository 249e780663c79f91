# Bassoon-NVT ECO: sizing of the gates on the worst setup paths, timed on extracted wires
#
# The resizer times a cell that it changes on an estimate of the cell's nets, and on the ECO
# level's timing rounds that estimate read up to 0.02 ns better than sign-off's extraction of the
# routed result. This step changes only the size of gates that are already placed and wired, so
# every net keeps its extracted wires and each trial is timed the way sign-off times it: it swaps
# a gate on a worst path for each other size of its function, keeps the one swap that gains the
# most worst setup slack without losing hold below the margin or adding a slew or capacitance
# miss, and repeats until the worst slack reaches the margin or no swap gains.

# The sizes of a cell's function that a swap may use: buffers and inverters take the clock
# families' sizes too, other cells their own family's. Delay cells are never swapped.
proc sizing_candidates {master banned} {
    set family [regsub {_\d+$} $master ""]
    set prefix [regsub {[a-z0-9]+$} $family ""]
    set kind [string range $family [string length $prefix] end]
    switch -- $kind {
        buf - clkbuf { set families [list ${prefix}buf ${prefix}clkbuf] }
        inv - clkinv { set families [list ${prefix}inv ${prefix}clkinv] }
        default { set families [list $family] }
    }
    set found {}
    foreach family $families {
        foreach cell [get_lib_cells -quiet */${family}_*] {
            set name [get_name $cell]
            if {![regexp "^${family}_\\d+\$" $name] || $name eq $master} continue
            if {[get_property $cell dont_use] || [is_banned $name $banned]} continue
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

# The gates that drive a pin of the worst paths, without registers, macros and the clock network.
proc sizing_gates {paths} {
    set registers [dict create]
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
    set gates {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $inst]} continue
            set db_inst [[ord::get_db_block] findInst $inst]
            if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} continue
            if {$inst ni $gates} { lappend gates $inst }
        }
    }
    return $gates
}

# Hold, slew and capacitance are checked on the best trials only, in order of setup gain, since
# each takes a search over the whole design.
proc sizing_checks {} {
    list [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Swap sizes until the worst setup slack reaches margin (ns), one swap per pass, at most passes.
# Hold may not fall below the lower of hold_floor (ns) and where it stood. Returns the swaps as
# {instance old new} triples.
proc size_worst_paths {margin hold_floor passes banned} {
    set swaps {}
    set start [clock seconds]
    lassign [sizing_checks] hold slews caps
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set setup [sta::worst_slack -max]
        if {$setup >= $margin} break
        # the paths within 10 ps of the worst, since a swap off them cannot raise the worst slack
        set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
            -slack_max [expr {min($margin, $setup + 0.010)}]]
        set trials {}
        foreach inst [sizing_gates $paths] {
            set master [get_property [get_cells $inst] ref_name]
            foreach candidate [sizing_candidates $master $banned] {
                replace_cell $inst $candidate
                set trial_setup [sta::worst_slack -max]
                if {$trial_setup > $setup + 0.001} { lappend trials [list $trial_setup $inst $master $candidate] }
            }
            replace_cell $inst $master
        }
        set best {}
        set hold_limit [expr {min($hold, $hold_floor)}]
        foreach trial [lsort -real -decreasing -index 0 $trials] {
            lassign $trial trial_setup inst master candidate
            replace_cell $inst $candidate
            lassign [sizing_checks] trial_hold trial_slews trial_caps
            if {$trial_hold >= $hold_limit && $trial_slews <= $slews && $trial_caps <= $caps} {
                set best [list $inst $master $candidate]
                lassign [list $trial_hold $trial_slews $trial_caps] hold slews caps
                break
            }
            puts [format "eco_sizing: pass %d, %s -> %s set aside: hold %.4f ns, %d slew and %d capacitance misses" \
                $pass $inst $candidate $trial_hold $trial_slews $trial_caps]
            replace_cell $inst $master
        }
        if {![llength $best]} {
            puts [format "eco_sizing: pass %d, no swap gains on setup %.4f ns (%d s)" $pass $setup [expr {[clock seconds] - $start}]]
            break
        }
        lappend swaps $best
        puts [format "eco_sizing: pass %d, %s %s -> %s, setup %.4f -> %.4f ns (%d s)" $pass {*}$best $setup $trial_setup \
            [expr {[clock seconds] - $start}]]
    }
    puts [format "eco_sizing: %d swaps, setup %.4f ns, hold %.4f ns, %d slew and %d capacitance misses" \
        [llength $swaps] [sta::worst_slack -max] $hold $slews $caps]
    return $swaps
}
