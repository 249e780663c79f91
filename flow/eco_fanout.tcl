# Bassoon-NVT ECO: fanout trees of the select nets on the decoder-input paths
#
# The decoder's ready input reaches the load enables of the 144 llr_out_data registers through
# buffer trees that timing repair grew one move at a time: up to three levels of mixed sizes under
# a gate that sits beside the registers. This step takes such a tree apart and hangs its sinks on
# one level of equal buffers, each at the centre of a cluster of sinks, choosing the cluster count
# and the buffer size that give the sinks the best setup slack. A tree is taken only where its
# root and every sink lie within a box of reach (um), so that no repeater of a long wire is lost.

# A buffer that a tree may lose: a buffer or clock buffer that is neither kept untouched nor fixed
# (the ECO holds its placed cells LOCKED while it repairs, which a tree's buffers may leave).
proc fanout_buffer {inst} {
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM COVER}} { return 0 }
    regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

# The buffers below a net and the sinks that they reach, as {buffers sinks} of dbInsts and dbITerms.
proc fanout_tree {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[fanout_buffer $inst]} {
            lappend buffers $inst
            set out [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
            if {[$out getNet] eq "NULL"} continue
            lassign [fanout_tree [$out getNet]] below_buffers below_sinks
            lappend buffers {*}$below_buffers
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks $iterm
        }
    }
    list $buffers $sinks
}

proc fanout_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc fanout_pin {iterm} { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# worst setup slack at the sinks' pins (ns)
proc fanout_slack {sinks} {
    set worst 1e9
    foreach iterm $sinks {
        set slack [get_property [fanout_pin $iterm] slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Gate outputs on the paths from the ports with setup slack under zero whose buffer tree reaches
# at least min_sinks sinks, all within reach of the gate.
proc fanout_roots {ports min_sinks reach} {
    set block [ord::get_db_block]
    set roots {}
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[fanout_buffer $inst] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] in [dict keys $roots]} continue
            lassign [fanout_tree $net] buffers sinks
            if {[llength $sinks] < $min_sinks || ![llength $buffers]} continue
            lassign [fanout_location $iterm] x0 y0
            set far 0
            foreach sink $sinks {
                lassign [fanout_location $sink] x y
                if {abs($x - $x0) > $reach || abs($y - $y0) > $reach} { set far 1; break }
            }
            if {$far} continue
            dict set roots [$net getName] $iterm
        }
    }
    return [dict values $roots]
}

# Split the sinks into k clusters by location (Lloyd's iterations from centres spread along x).
proc fanout_clusters {sinks k} {
    set points [lmap sink $sinks { fanout_location $sink }]
    set order [lsort -real -index 0 $points]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lindex $order [expr {int(($i + 0.5) * [llength $order] / $k)}]]
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set groups [lrepeat $k {}]
        foreach sink $sinks point $points {
            lassign $point x y
            set best 0
            set best_distance 1e12
            for {set i 0} {$i < $k} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $i; set best_distance $distance }
            }
            lset groups $best [concat [lindex $groups $best] [list $sink]]
        }
        set moved 0
        for {set i 0} {$i < $k} {incr i} {
            set group [lindex $groups $i]
            if {![llength $group]} continue
            set sx 0.0
            set sy 0.0
            foreach sink $group { lassign [fanout_location $sink] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
            set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            if {$centre ne [lindex $centres $i]} { set moved 1 }
            lset centres $i $centre
        }
        if {!$moved} break
    }
    set clusters {}
    foreach group $groups centre $centres { if {[llength $group]} { lappend clusters [list $centre $group] } }
    return $clusters
}

# Hang the sinks of net on one buffer of master for each of k clusters; returns the new buffers.
# The resizer makes each change, so it estimates the nets that it touches.
proc fanout_buffer_at {net pins master x y} {
    while {[[ord::get_db_block] findInst fanout_[incr ::fanout_count]] ne "NULL"} {}
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name fanout_$::fanout_count -net_name fanout_${::fanout_count}_out
    # the resizer may name the buffer its own way: take the new driver of the first load
    set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $master]} {
        error "eco_fanout: no buffer inserted on [$net getName]"
    }
    [$driver getInst] getName
}

proc fanout_build {net sinks k master} {
    set made {}
    foreach cluster [fanout_clusters $sinks $k] {
        lassign $cluster centre group
        lappend made [fanout_buffer_at $net [lmap sink $group { fanout_pin $sink }] $master {*}$centre]
    }
    return $made
}

# remove_buffers takes every buffer of the design when given no name, so an empty list stops here.
# The ECO holds its placed cells LOCKED, which a tree's buffers leave first.
proc fanout_remove {names} {
    if {![llength $names]} { error "eco_fanout: no buffer to remove" }
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "eco_fanout: no buffer $name to remove" }
        $inst setPlacementStatus PLACED
    }
    remove_buffers {*}$names
}

# The sizes of a root gate that a tree may give it: its own family and, for an inverter or buffer,
# the clock family, at its size or above.
proc fanout_driver_sizes {master} {
    regexp {^(.*__)([a-z0-9]+)_(\d+)$} $master -> prefix family size
    set families [list $family]
    if {$family in {inv clkinv}} { set families {inv clkinv} }
    if {$family in {buf clkbuf}} { set families {buf clkbuf} }
    set sizes {}
    foreach name $families {
        foreach cell [get_lib_cells -quiet */${prefix}${name}_*] {
            set cell_name [get_name $cell]
            if {![regexp "_(\\d+)\$" $cell_name -> cell_size] || $cell_size < $size || [get_property $cell dont_use]} continue
            lappend sizes $cell_name
        }
    }
    lsort -unique $sizes
}

# One candidate: k clusters of master under the root, a trunk buffer of trunk between the root and
# the cluster buffers unless trunk is empty, the root gate at driver. Returns the new buffers.
proc fanout_candidate {iterm sinks k master trunk driver} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $driver} { replace_cell [$inst getName] $driver }
    set made [fanout_build $net $sinks $k $master]
    if {$trunk ne ""} {
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach name $made {
            lappend pins [sta::find_pin $name/A]
            lassign [[[ord::get_db_block] findInst $name] getLocation] x y
            set sx [expr {$sx + $x / 1000.0}]
            set sy [expr {$sy + $y / 1000.0}]
        }
        lappend made [fanout_buffer_at $net $pins $trunk [expr {$sx / [llength $made]}] [expr {$sy / [llength $made]}]]
    }
    return $made
}

# Rebuild each root's tree with the cluster count, buffer size, trunk and root size that give its
# sinks the best worst setup slack, which may be below the old tree's: the old tree is not kept.
# Returns {net old_buffers k master trunk driver slack_before slack_after} a tree.
set fanout_count 0
proc rebuild_fanout_trees {ports min_sinks reach counts masters trunks} {
    set rebuilt {}
    set done {}
    # a rebuilt tree may leave the worst paths on another tree, so the roots are found again
    for {set pass 1} {$pass <= 3} {incr pass} {
    set roots [lmap iterm [fanout_roots $ports $min_sinks $reach] { if {[[$iterm getNet] getName] in $done} continue; set iterm }]
    if {![llength $roots]} break
    foreach iterm $roots {
        set net [$iterm getNet]
        lappend done [$net getName]
        set inst [$iterm getInst]
        set original [[$inst getMaster] getName]
        lassign [fanout_tree $net] buffers sinks
        set before [fanout_slack $sinks]
        fanout_remove [lmap buffer $buffers { $buffer getName }]
        set best {}
        foreach driver [fanout_driver_sizes $original] {
            foreach k $counts {
                foreach master $masters {
                    foreach trunk $trunks {
                        set made [fanout_candidate $iterm $sinks $k $master $trunk $driver]
                        set slack [fanout_slack [concat $sinks [list $iterm]]]
                        puts [format "eco_fanout: %s, %s, %d clusters of %s, trunk %s: %.3f ns" [$net getName] \
                            [regsub {^sky130_fd_sc_hd__} $driver ""] $k [regsub {^sky130_fd_sc_hd__} $master ""] \
                            [expr {$trunk eq "" ? "none" : [regsub {^sky130_fd_sc_hd__} $trunk ""]}] $slack]
                        if {![llength $best] || $slack > [lindex $best 0] + 0.002} { set best [list $slack $k $master $trunk $driver] }
                        fanout_remove $made
                    }
                }
            }
        }
        lassign $best slack k master trunk driver
        fanout_candidate $iterm $sinks $k $master $trunk $driver
        set after [fanout_slack $sinks]
        puts [format "eco_fanout: %s rebuilt, %d sinks, %d buffers -> %d clusters of %s, trunk %s, root %s -> %s, setup %.3f -> %.3f ns" \
            [$net getName] [llength $sinks] [llength $buffers] $k $master [expr {$trunk eq "" ? "none" : $trunk}] $original $driver $before $after]
        lappend rebuilt [list [$net getName] [llength $buffers] $k $master $trunk $driver $before $after]
    }
    }
    return $rebuilt
}
