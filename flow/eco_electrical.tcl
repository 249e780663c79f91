# Bassoon-NVT electrical repair on the routed database

set diode_cell sky130_fd_sc_hd__diode_2

# Lift the case analysis on the scan controls for a repair. Both modes hold scan_en and scan_mode
# constant, and the resizer leaves constant nets alone, so their fanout trees kept the small
# buffers of placement over spans of up to 2.4 mm.
proc free_scan_controls {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}

# Nets with a pin over the slew or capacitance limit at the slow corner, read from the report.
proc slow_nets {limit} {
    set report $::report_dir/${::eco_name}_slow_pins.rpt
    set_max_transition $limit [current_design]
    set_max_transition $limit -clock_path [all_clocks]
    report_check_types -max_slew -max_capacitance -violators -corner $::slow_corner > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set nets [dict create]
    set unread 0
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            if {[get_ports -quiet [lindex $line 0]] ne ""} continue
            incr unread
            puts "eco: no pin [lindex $line 0] in $report"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [[sta::sta_to_db_net $net] getName] 1 }
    }
    if {$unread} { error "eco: $unread pins of $report not found" }
    return [dict keys $nets]
}

# Split a load list into groups whose bounding box spans at most span um, along the longer side.
proc load_groups {iterms span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[llength $iterms] == 1 || $dx + $dy <= $span * $dbu} { return [list $iterms] }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }]
    set high [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]
    concat [load_groups $low $span] [load_groups $high $span]
}

# Mean location of a group of pins in um.
proc group_center {iterms} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    list [expr {double($x) / [llength $iterms] / $dbu}] [expr {double($y) / [llength $iterms] / $dbu}]
}

# Add a buffer named eco_slew_<k> driven by net at x y (um), move the loads (iterms) to its
# output, and return its output net.
proc slew_buffer {net master x y {loads {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # A database that has had this repair already holds eco_slew cells: take the next free name.
    while {[$block findInst eco_slew_[incr ::slew_buffer_count]] ne "NULL" || [$block findNet eco_slew_${::slew_buffer_count}_out] ne "NULL"} {}
    set cell [odb::dbInst_create $block $master eco_slew_$::slew_buffer_count]
    set out [odb::dbNet_create $block eco_slew_${::slew_buffer_count}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    return $out
}

# The macros as boxes in um, each grown by the macro halo, and a grid of step um over the die
# whose cells are marked where their centre falls in a box.
proc macro_grid {step} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu - $::macro_halo}] [expr {double([$box yMin]) / $dbu - $::macro_halo}] \
            [expr {double([$box xMax]) / $dbu + $::macro_halo}] [expr {double([$box yMax]) / $dbu + $::macro_halo}]]
    }
    set die [$block getDieArea]
    set nx [expr {int(ceil(double([$die xMax]) / $dbu / $step))}]
    set ny [expr {int(ceil(double([$die yMax]) / $dbu / $step))}]
    set blocked [lrepeat [expr {$nx * $ny}] 0]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {max(0, int($x0 / $step))}]} {$i < min($nx, int($x1 / $step) + 1)} {incr i} {
            set x [expr {($i + 0.5) * $step}]
            if {$x < $x0 || $x > $x1} continue
            for {set j [expr {max(0, int($y0 / $step))}]} {$j < min($ny, int($y1 / $step) + 1)} {incr j} {
                set y [expr {($j + 0.5) * $step}]
                if {$y >= $y0 && $y <= $y1} { lset blocked [expr {$j * $nx + $i}] 1 }
            }
        }
    }
    set ::macro_grid [dict create step $step nx $nx ny $ny boxes $boxes blocked $blocked]
}

# Whether the segment from a to b (um, along one axis) enters a macro box.
proc segment_blocked {ax ay bx by} {
    foreach box [dict get $::macro_grid boxes] {
        lassign $box x0 y0 x1 y1
        if {max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} { return 1 }
    }
    return 0
}

# The free grid cell nearest to a point (um).
proc free_cell {x y} {
    dict with ::macro_grid {
        set i0 [expr {min($nx - 1, max(0, int($x / $step)))}]
        set j0 [expr {min($ny - 1, max(0, int($y / $step)))}]
        for {set r 0} {$r < max($nx, $ny)} {incr r} {
            for {set i [expr {$i0 - $r}]} {$i <= $i0 + $r} {incr i} {
                for {set j [expr {$j0 - $r}]} {$j <= $j0 + $r} {incr j} {
                    if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} continue
                    if {max(abs($i - $i0), abs($j - $j0)) != $r} continue
                    if {![lindex $blocked [expr {$j * $nx + $i}]]} { return [expr {$j * $nx + $i}] }
                }
            }
        }
    }
    error "eco: no free grid cell near $x $y"
}

# The points of a path from the point from to the point to (um) that keeps off the macros: the
# L along x and then y where that enters no macro, else the shortest path over the free cells
# of the macro grid.
proc macro_path {from to} {
    lassign $from fx fy
    lassign $to tx ty
    if {![segment_blocked $fx $fy $tx $fy] && ![segment_blocked $tx $fy $tx $ty]} { return [list $from [list $tx $fy] $to] }
    dict with ::macro_grid {
        set start [free_cell $fx $fy]
        set goal [free_cell $tx $ty]
        set parent [dict create $start -1]
        set queue [list $start]
        for {set head 0} {$head < [llength $queue]} {incr head} {
            set cell [lindex $queue $head]
            if {$cell == $goal} break
            set i [expr {$cell % $nx}]
            set j [expr {$cell / $nx}]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set ni [expr {$i + $di}]
                set nj [expr {$j + $dj}]
                if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} continue
                set next [expr {$nj * $nx + $ni}]
                if {[lindex $blocked $next] || [dict exists $parent $next]} continue
                dict set parent $next $cell
                lappend queue $next
            }
        }
        if {![dict exists $parent $goal]} { error "eco: no path round the macros from $from to $to" }
        set points [list $to]
        for {set cell $goal} {$cell >= 0} {set cell [dict get $parent $cell]} {
            set points [linsert $points 0 [list [expr {($cell % $nx + 0.5) * $step}] [expr {($cell / $nx + 0.5) * $step}]]]
        }
    }
    return [linsert $points 0 $from]
}

# Repeat net from the point from toward the point to (um) every reach um, and return the net that
# arrives within reach of to. reach 0 adds nothing. The repeaters follow the L along x and then y,
# or with ECO_SLEW_DETOUR set a path that keeps off the macros: a repeater that the L put on a
# macro was legalized beside it, so that one buffer still drove the whole detour round the macro
# (eco_slew_279 to eco_slew_280 across g_512x32[1].u_hist, runs/14_electrical_rounds.rst).
proc repeat_toward {net master from to reach} {
    if {!$reach} { return $net }
    if {[setting ECO_SLEW_DETOUR ""] ne ""} { return [repeat_round_macros $net $master $from $to $reach] }
    lassign $from fx fy
    lassign $to tx ty
    set dx [expr {abs($tx - $fx)}]
    set dy [expr {abs($ty - $fy)}]
    set count [expr {int(ceil(($dx + $dy) / double($reach))) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$i * $reach}]
        if {$along <= $dx} {
            set x [expr {$fx + ($tx > $fx ? $along : -$along)}]
            set y $fy
        } else {
            set x $tx
            set y [expr {$fy + ($ty > $fy ? 1 : -1) * ($along - $dx)}]
        }
        set net [slew_buffer $net $master $x $y]
        incr ::slew_repeaters
    }
    return $net
}

# repeat_toward along the path of macro_path
proc repeat_round_macros {net master from to reach} {
    if {![info exists ::macro_grid]} { macro_grid 20.0 }
    set points [macro_path $from $to]
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    if {[llength $points] > 3} { incr ::slew_detours }
    set count [expr {int(ceil($length / double($reach))) - 1}]
    set along 0.0
    set next $reach
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set span [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$count > 0 && $next <= $along + $span} {
            set t [expr {($next - $along) / $span}]
            set net [slew_buffer $net $master [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
            incr ::slew_repeaters
            incr count -1
            set next [expr {$next + $reach}]
        }
        set along [expr {$along + $span}]
    }
    return $net
}

# Rebuild the nets that miss the limits on routed wires. Diodes go, since the nets are routed
# again and the antenna rounds put back what the new wires need. A signal net's loads get a buffer
# for each group within span um, and an SRAM output one buffer at the pin, so that the macro
# drives only a short stub. With a reach (um), each group's buffer is fed by a chain of repeaters
# from the driver, one every reach um, since a group buffer 500 to 750 um from its driver still
# missed the limit on routed wires (eco_slew_114/A 0.92 ns at ss_100C_1v60,
# runs/14_electrical_rounds.rst). A clock net is routed again without a new buffer, which would move
# its registers' arrival.
proc rebuild_slow_nets {nets span buffer_cell {reach 0}} {
    set ::slew_repeaters 0
    set ::slew_detours 0
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffered 0
    set rerouted 0
    set diodes 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "eco: $name has no driving cell, left as it is"
            continue
        }

        # remove the diodes
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::diode_cell} {
                $iterm disconnect
                odb::dbInst_destroy $inst
                incr diodes
            }
        }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads]} continue

        # route a clock net again
        if {[$net getSigType] eq "CLOCK"} {
            lappend ::eco_reroute_nets $name
            incr rerouted
            continue
        }

        # buffer an SRAM output at its pin
        set from [group_center [list $driver]]
        if {[[[$driver getInst] getMaster] isBlock]} {
            set groups [list $loads]
        } else {
            set groups [load_groups $loads $span]
        }
        set master [[ord::get_db] findMaster $buffer_cell]
        set count 0
        foreach group $groups {
            set at [expr {[[[$driver getInst] getMaster] isBlock] ? $from : [group_center $group]}]
            slew_buffer [repeat_toward $net $master $from $at $reach] $master {*}$at $group
            incr count
        }
        incr buffered $count
    }
    puts "eco: [llength $nets] slow nets, $buffered buffers and $::slew_repeaters repeaters added ($::slew_detours chains round a macro),\
        $rerouted clock nets to route again, $diodes diodes removed"
}

# Number the antenna diodes ANTENNA_1 to ANTENNA_n again, in their old order. OpenROAD's antenna
# repair names a new diode ANTENNA_<k> from the first free k on without looking again, so after
# diodes are removed its k runs into a name that is taken, the cell is not created and the repair
# stops with a segmentation fault (RepairAntennas::setDiodeLoc; in runs/10_electrical_round.rst
# the first free number was 88 and ANTENNA_99 was taken, for 135 violations). The round renumbers
# after it has counted its changes and cleared the changed nets' wires, since the count goes by
# name: renumbered before it, 4,763 renamed diodes counted as moved cells and their nets were
# routed again (runs/12_electrical_round.rst).
proc renumber_diodes {} {
    set block [ord::get_db_block]
    set diodes {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { lappend diodes [list $number $inst] }
    }
    set diodes [lsort -integer -index 0 $diodes]
    set renamed {}
    set k 0
    foreach entry $diodes {
        lassign $entry number inst
        if {$number != [incr k]} {
            if {![$inst rename eco_diode_renumber_$k]} { error "eco: cannot rename [$inst getName]" }
            lappend renamed $k $inst
        }
    }
    foreach {k inst} $renamed {
        if {![$inst rename ANTENNA_$k]} { error "eco: cannot rename [$inst getName] to ANTENNA_$k" }
    }
    puts "eco: [llength $diodes] antenna diodes numbered 1 to $k, [expr {[llength $renamed] / 2}] renamed"
}

# Hang a clock buffer that sits far from its driver on the nearest driver of the same tree level,
# where that is less than half as far. A level is the set of nets that match the pattern.
proc reparent_far_clock_buffers {pattern reach} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set level [lmap net [$block getNets] { if {[string match $pattern [$net getName]] && [$net getFirstOutput] ne "NULL"} { set net } else continue }]
    set moved 0
    foreach net $level {
        lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach * $dbu} continue
            set best ""
            set best_distance $distance
            foreach other $level {
                if {$other eq $net} continue
                lassign [[$other getFirstOutput] getAvgXY] -> other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq "" || $best_distance > $distance / 2} continue
            $iterm disconnect
            $iterm connect $best
            lappend ::eco_reroute_nets [$net getName] [$best getName]
            incr moved
            puts [format "eco: %s moved from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$net getName] \
                [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
        }
    }
    return $moved
}

# Nets whose pins changed since a record of cell_state by cell name.
proc changed_nets {recorded} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $recorded $name]} {
            set old [dict get $recorded $name]
            dict unset recorded $name
            if {[lindex $old 3] eq [lindex $state 3]} continue
            foreach {pin net} [lindex $old 3] { dict set nets $net 1 }
        }
        foreach {pin net} [lindex $state 3] { dict set nets $net 1 }
    }
    dict for {name state} $recorded {
        foreach {pin net} [lindex $state 3] { dict set nets $net 1 }
    }
    foreach name $::eco_reroute_nets { dict set nets $name 1 }
    dict keys $nets
}

# Write a copy of a SPEF without the nets that changed, so that they are estimated again.
proc spef_without {spef nets out} {
    set file [open $out.nets w]
    puts $file [join $nets \n]
    close $file
    exec python3 flow/spef_drop.py $spef $out.nets $out
}

# Take out the delay cells that this round's hold repair put on paths short of setup, where the
# hold slack through the cell, less its own delay, stays at hold_floor or more in both modes. The
# round's upsizing speeds up paths that sat at the hold margin, and the hold repair answered some
# of them on the data pins of the LLR output registers, which have the least setup slack; taken out
# on the routed database of the fifth attempt, 12 such cells gave back 0.3 ns of setup and left
# hold unchanged (runs/12_electrical_round.rst). frozen holds the cells of the source by name.
proc prune_hold_cells {frozen setup_floor hold_floor} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $frozen [$inst getName]]} continue
        if {![string match sky130_fd_sc_hd__dlygate* [[$inst getMaster] getName]]} continue
        lappend candidates [$inst getName]
    }
    set removable [dict create]
    foreach name $candidates { dict set removable $name 1 }
    foreach mode {func shift} {
        read_mode_constraints $mode
        foreach name $candidates {
            if {![dict exists $removable $name]} continue
            set in [get_pins $name/A]
            set out [get_pins $name/X]
            set setup [get_property $out slack_max]
            set hold [get_property $out slack_min]
            # a cell on no timed path in func mode is on no setup-short path
            if {$mode eq "func" && (![string is double -strict $setup] || $setup >= $setup_floor)} {
                dict unset removable $name
                continue
            }
            # a mode with no hold check through the cell does not need it
            if {![string is double -strict $hold] || $hold > 1e20} continue
            set delay [expr {min([get_property $out arrival_min_rise], [get_property $out arrival_min_fall]) \
                - min([get_property $in arrival_min_rise], [get_property $in arrival_min_fall])}]
            if {$hold - $delay < $hold_floor} { dict unset removable $name }
        }
    }
    set names [dict keys $removable]
    puts "eco: [llength $candidates] delay cells added by the round, [llength $names] on paths short of setup taken out"
    if {[llength $names]} { remove_buffers {*}$names }
    return [llength $names]
}
