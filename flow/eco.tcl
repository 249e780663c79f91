# Bassoon-NVT ECO on the routed database

source flow/session.tcl
source flow/clock_drivers.tcl
source flow/eco_swap.tcl
# Useful skew (flow/eco_skew.tcl) and an extraction at each corner's RC are steps that a run asks for.
set skew [expr {[setting ECO_SKEW ""] ne ""}]
set corner_rc [expr {[setting ECO_CORNER_RC ""] ne ""}]
set electrical [expr {[setting ECO_ELECTRICAL ""] ne ""}]
set clock_moves [expr {[setting ECO_CLOCK_MOVES ""] ne ""}]
set prune [expr {[setting ECO_PRUNE ""] ne ""}]
# A sizing round (flow/eco_sizing.tcl) swaps the sizes of gates on the worst setup paths, timed on
# the extracted wires, in place of the clock driver sizing, useful skew and repair.
set path_sizing [expr {[setting ECO_PATH_SIZING ""] ne ""}]
# The electrical round's slew and capacitance margins in percent, for repair_design.
set repair_margins [list -slew_margin [setting ECO_SLEW_MARGIN 20] -cap_margin [setting ECO_CAP_MARGIN 10]]
# A repeater round (flow/eco_repeat.tcl) puts repeaters on the routed path of the nets over the
# slew limit, in place of the clock driver sizing, useful skew and repair.
set route_repeat [expr {[setting ECO_ROUTE_REPEAT ""] ne ""}]
# A hoist round (flow/eco_hoist.tcl) hangs the clock repeaters that stand behind a split of leaf
# buffers (the name pattern of the leaf buffers) beside that split, in place of the clock driver
# sizing, useful skew and repair.
set clock_hoist [setting ECO_CLOCK_HOIST ""]
# An edge-margin round repairs the paths from the decoder inputs against their input delay raised by
# a margin in ns, so that the frozen design keeps that much setup slack on them for the kit
# update's cost (doc/plan.rst, "Margin for the update"). Only its useful skew and repair see the
# raised delay; every figure that it reports is timed under the SDC as written.
set edge_margin [setting ECO_EDGE_MARGIN 0]
# Such a round may first rebuild the fanout trees of the select nets on those paths
# (flow/eco_fanout.tcl).
set fanout_trees [expr {[setting ECO_FANOUT_TREES ""] ne ""}]
if {$electrical || $clock_moves || $prune || $route_repeat || $clock_hoist ne "" || $fanout_trees
    || [setting ECO_STEP ""] ne ""} { source flow/eco_electrical.tcl }
if {$fanout_trees} { source flow/eco_fanout.tcl }
if {$path_sizing || $route_repeat} { source flow/eco_sizing.tcl }
if {$route_repeat || $clock_hoist ne ""} { source flow/eco_repeat.tcl }
if {$clock_hoist ne ""} { source flow/eco_hoist.tcl }
if {$skew} {
    source flow/clock_chains.tcl
    source flow/eco_skew.tcl
}
open_libraries $corners
set eco_name [setting ECO_NAME 9_eco]
set kit_update [setting ECO_KIT_UPDATE ""]
set typical_corner [lsearch -inline -not -regexp $corners "^($slow_corner|$fast_corner)\$"]
file mkdir $report_dir

# time each step
set step_start [clock seconds]
set step_times {}
proc step_done {name} {
    set seconds [expr {[clock seconds] - $::step_start}]
    lappend ::step_times $name $seconds
    puts "eco: $name took $seconds s"
    set ::step_start [clock seconds]
}

# Slack, slew and capacitance misses, and the register clock pins over 150 ps at the typical
# corner, in both modes. The parasitics already loaded stay, since both SDCs set the same loads.
set eco_figures [dict create]
set eco_reroute_nets {}
proc measure {label} {
    set scenes [list [sta::find_scene $::typical_corner]]
    foreach mode {func shift} {
        read_mode_constraints $mode
        set over 0
        set worst 0.0
        foreach pin [all_registers -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            set vertex [lindex [$pin vertices] 0]
            set pin_worst 0.0
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
                if {![string is double -strict $slew]} { error "eco: no slew figure for [get_full_name $pin]: $slew" }
                set pin_worst [expr {max($pin_worst, $slew)}]
            }
            if {$pin_worst > 0.150} { incr over }
            set worst [expr {max($worst, $pin_worst)}]
        }
        set values [dict create setup [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
            hold [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] \
            slew_misses [sta::max_slew_violation_count] capacitance_misses [sta::max_capacitance_violation_count] \
            clock_pins_over $over clock_slew $worst]
        dict set ::eco_figures $label $mode $values
        dict with values {
            puts [format "eco: %s, %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), %d slew and %d capacitance misses,\
                %d register clock pins over 150 ps at %s (worst %.3f ns)" $label $mode $setup $setup_tns $hold $hold_tns \
                $slew_misses $capacitance_misses $clock_pins_over $::typical_corner $clock_slew]
        }
    }
}

# Raise the functional mode's input delay of the decoder inputs by the edge margin, from the value
# that constraints/func.sdc gives them.
proc raise_edge_delays {} {
    if {$::edge_margin == 0} return
    set file [open constraints/func.sdc]
    set text [read $file]
    close $file
    set found [regexp -all -inline -line {^set_input_delay \{\*\}\$core_arrival -max (\S+) \$decoder_inputs$} $text]
    if {[llength $found] != 2} { error "eco: constraints/func.sdc gives no single -max input delay of \$decoder_inputs" }
    set delay [expr {[lindex $found 1] + $::edge_margin}]
    uplevel #0 [list set_input_delay {*}$::core_arrival -max $delay $::decoder_inputs]
    puts [format "eco: decoder input delay %s ns raised to %.3f ns for the repair" [lindex $found 1] $delay]
}

# Mend hold in each mode where it fell below the margin.
proc mend_hold {} {
    foreach mode {shift func} {
        read_mode_constraints $mode
        if {[sta::worst_slack -min] < $::hold_margin} {
            repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_repair_utilization
        }
    }
}

# Load the extracted parasitics over a placement estimate. Nets that the repair changes are then
# estimated again, and every other net keeps its extracted wires. Edits made outside the resizer
# leave the estimate stale (EST-0104 in the next repair), so they are followed by a new load.
# spefs holds a SPEF for each corner.
proc load_parasitics {spefs} {
    estimate_parasitics -placement
    read_mode_constraints func
    dict for {corner spef} $spefs { read_spef -corner $corner $spef }
}

# Estimate again the nets whose pins changed since the record frozen (flow/eco_electrical.tcl),
# over the extracted SPEF of each corner with those nets taken out, and return the new SPEFs.
proc estimate_changed {frozen extracted} {
    set stale [changed_nets $frozen]
    set kept [dict create]
    dict for {corner spef} $extracted {
        spef_without $spef $stale $::build_dir/${::eco_name}_kept_$corner.spef
        dict set kept $corner $::build_dir/${::eco_name}_kept_$corner.spef
    }
    load_parasitics $kept
    return $kept
}

# Master, place and connections of a cell, to find what the repair changed.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

# Run a command with every placed cell held, so that only the cells it adds move.
proc hold_cells {args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [$inst getName]
        }
    }
    uplevel 1 $args
    foreach name $held { [[ord::get_db_block] findInst $name] setPlacementStatus PLACED }
}

# Disconnect and connect again the first pin of each named net, so that the incremental global
# router takes the net up.
proc touch_nets {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
}

# The cells that the placement check reports against the padding rules, from its report file.
proc padding_failures {report} {
    file delete -force $report
    # The check writes its report from the database's DPL markers, which keep those of every earlier
    # check, in this session or in the round that wrote the database, and writes it even when it
    # passes: a round's antenna step read the padding failures of its legalization step again.
    # Clear them first, and read the report only when the check fails.
    set markers [[ord::get_db_block] findMarkerCategory DPL]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    if {![catch {check_placement -report_file_name $report}]} { return {} }
    if {![file exists $report]} { error "eco: the placement check failed and wrote no $report" }
    set file [open $report]
    set text [read $file]
    close $file
    # the padding category runs to the next category of the report, or to its end
    if {![regexp {"Padding_failures"(.*)$} $text -> section]} { return {} }
    regsub {"[A-Za-z_]+_failures".*$} $section "" section
    set names {}
    foreach {-> quoted} [regexp -all -inline {"type":\s*"inst",\s*"name":\s*"([^"]+)"} $section] {
        # a JSON string: the report writes each backslash of an escaped name as two
        set name [string map [list "\\\\" "\\" "\\\"" "\"" "\\/" "/"] $quoted]
        if {[[ord::get_db_block] findInst $name] eq "NULL"} { error "eco: no cell $name of the padding report" }
        lappend names $name
    }
    if {![llength $names]} { error "eco: a padding section without cells in $report" }
    lsort -unique $names
}

# Repair antennas with every placed cell held, then place again the diodes that stand within the
# padding of a tie cell. repair_antennas ignores the padding, and the final placement check would
# stop the round on such a diode. The check names only the tie cell, so its row is searched.
proc repair_antennas_padded {} {
    hold_cells repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set reach [$site getWidth]
    set diodes {}
    foreach name [padding_failures $::report_dir/${::eco_name}_diode_padding.json] {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
            set other [$inst getBBox]
            if {[$other yMin] == [$box yMin] && [$other xMin] < $x1 && [$other xMax] > $x0} {
                lappend diodes [$inst getName]
            }
        }
    }
    if {![llength $diodes]} return
    set diodes [lsort -unique $diodes]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $diodes} {
            $inst setPlacementStatus LOCKED
            lappend held [$inst getName]
        }
    }
    detailed_placement
    foreach name $held { [$block findInst $name] setPlacementStatus PLACED }
    puts "eco: [llength $diodes] diodes beside tie cells placed again: $diodes"
}

# Take the pins that the router reports without an access point.
proc pins_without_access {log} {
    set file [open $log]
    set text [read $file]
    close $file
    set pins {}
    foreach {-> pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return $pins
}

# Clear the wires of a pin's net, or, when widening, of every net on its cell once that net has
# none.
proc clear_pin_nets {pin {widen 1}} {
    set block [ord::get_db_block]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set nets [list [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]]
    if {$widen && ([lindex $nets 0] eq "NULL" || [[lindex $nets 0] getWire] eq "NULL")} {
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    }
    set cleared 0
    foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Route, and when the router stops on a pin without an access point, clear the wires around it and
# route again. The router meets such a pin on a routed net whose pin lies across the edge of a
# routing window, whatever the ECO changed, so the pins are kept in a list that every later run
# clears ahead of routing. A router stopped so keeps its violation markers, and a second route in
# the same session ends on thousands that no window takes up again (6,595 in one trial). The
# route is therefore taken up again by a new session from the checkpoint before routing.
#
# An antenna round's routing, and every routing of a session that takes up a stuck one, stops after
# a fixed number of iterations. One antenna round held 4 shorts from iteration 16 to 43, up to 9
# minutes an iteration, on the 11 diodes it had inserted; no antenna round that converged went past
# iteration 11. A round's main routing stops after a larger number: one kit round held a single
# met1 short from iteration 21 to at least 53 (stubborn-tile iterations of 3 to 13 minutes), and
# no main routing that converged went past iteration 26 (one held a single marker from iteration 7
# to 25), none of the frozen level's past 19. The nets of the markers left are then cleared and
# routed again in a new session.
set stuck_iterations 14
set main_iterations 28
proc route_eco {label} {
    set log $::report_dir/${::eco_name}_$label.log
    set report $::report_dir/${::eco_name}_drc.rpt
    set iterations $::main_iterations
    if {[string match antenna_* $label] || [file exists $::report_dir/${::eco_name}_stuck.txt]} {
        set iterations $::stuck_iterations
    }
    set options [list -droute_end_iter $iterations]
    utl::teeFileBegin $log
    set failed [catch { detailed_route -output_drc $report -save_guide_updates -verbose 1 {*}$options } message]
    utl::teeFileEnd
    if {!$failed} {
        set nets [marker_nets $report]
        if {![llength $nets]} return
        incr ::attempt
        if {$::attempt > 6} { error "eco: detailed routing stopped $::attempt times" }
        file copy -force $report $::report_dir/${::eco_name}_${label}_drc.rpt
        set file [open $::report_dir/${::eco_name}_stuck.txt a]
        puts $file [list $label $nets]
        close $file
        set cleared 0
        foreach name $nets { incr cleared [clear_net $name] }
        puts "eco: $label left markers on [llength $nets] nets after $iterations iterations, $cleared cleared"
        if {!$cleared} { error "eco: nothing left to clear after $label" }
        step_done "stuck $label"
        resume_route
    }
    if {!$failed} return
    set pins [pins_without_access $log]
    if {![llength $pins]} { error $message }
    incr ::attempt
    if {$::attempt > 6} { error "eco: detailed routing stopped $::attempt times" }
    set cleared 0
    set file [open $::report_dir/${::eco_name}_no_access.txt a]
    foreach pin $pins {
        incr cleared [clear_pin_nets $pin]
        puts $file $pin
    }
    close $file
    puts "eco: $label stopped on $pins without access, $cleared nets cleared"
    if {!$cleared} { error "eco: nothing left to clear around $pins" }
    step_done "stopped $label"
    resume_route
}

# Take up the routing in a new session from a checkpoint of this one.
proc resume_route {} {
    save_repair
    write_checkpoint ${::eco_name}_grt
    puts "eco: routing again in a new session, attempt [expr {$::attempt + 1}]"
    exec env ECO_RESUME=route ECO_ATTEMPT=$::attempt openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
    exit 0
}

# The signal nets named by the router's DRC report, which lists each marker's sources.
proc marker_nets {report} {
    if {![file exists $report]} { error "eco: the router wrote no DRC report $report" }
    set file [open $report]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set nets {}
    set markers 0
    foreach line [split $text \n] {
        if {[regexp {^\s*violation type:} $line]} { incr markers }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            regsub {^net:} $source {} name
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $name }
        }
    }
    set nets [lsort -unique $nets]
    if {$markers && ![llength $nets]} { error "eco: $markers markers in $report name no signal net" }
    return $nets
}

# Clear the wires of one net by name.
proc clear_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    return 1
}

# Keep the figures, times and changes so far for a session that takes up the routing.
proc save_repair {} {
    set file [open $::report_dir/${::eco_name}_repair.txt w]
    puts $file [list figures $::eco_figures step_times $::step_times changes $::changes]
    close $file
}

# The ECO reads the frozen database, or in a kit update the final database of the frozen level,
# and writes to its own build folder. A later round of the kit update reads a database of that
# folder.
set eco_source [setting ECO_SOURCE [expr {$kit_update eq "" ? "8_drt" : "build/$design_name/6_final"}]]
if {[file tail $eco_source] eq $eco_source} { set eco_source $build_dir/$eco_source }
if {$kit_update ne "" && [file normalize $build_dir] eq [file normalize build/$design_name]} {
    error "eco: a kit update writes to a build folder of its own, not to $build_dir"
}
if {$kit_update ne ""} { set banned [read_banned_cells $kit_update/banned_cells.txt] }

# Extract the source under the kit's new rules, since its SPEF has the old ones, or at each corner
# with the RC corner's rules that sign-off extracts it with (max at the slow corner, nominal at
# typical, min at the fast), from the updated kit in a kit update. The flow's one nominal
# extraction read 0.06 ns of setup better at the slow corner than sign-off. After an extraction in
# the same session the router stopped on untouched SRAM pin nets (DRT-1010, "Unsupported
# non-orthogonal wire"), so this runs in a session of its own.
set corner_rules [dict create $slow_corner max $typical_corner nom $fast_corner min]
set calibre_dir [expr {$kit_update eq "" ? "$::env(PDK_ROOT)/sky130A/libs.tech/openlane" : $kit_update}]
if {[setting ECO_EXTRACT_ONLY ""] ne ""} {
    read_db $eco_source.odb
    if {$corner_rc} {
        dict for {corner rc} $corner_rules {
            extract_parasitics -ext_model_file $calibre_dir/rules.openrcx.sky130A.$rc.calibre
            write_spef $build_dir/${eco_name}_source_$corner.spef
        }
    } else {
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $build_dir/${eco_name}_source.spef
    }
    exit
}

# Resume at detailed routing from the checkpoint after global routing.
set resume [expr {[setting ECO_RESUME ""] eq "route"}]
set attempt [setting ECO_ATTEMPT 0]
read_db [expr {$resume ? "$build_dir/${eco_name}_grt.odb" : "$eco_source.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
set_layer_parasitics
set_stage_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# The tie cells keep a site free on each side in every session, the resumed ones too: the antenna
# repair places its diodes under this padding, and one diode that the source's antenna repair put
# against a conb_1 before the padding was set failed the final placement check (DPL-0033).
set_placement_padding -masters $tie_cell -left 1 -right 1
if {$kit_update ne ""} {
    foreach pattern $banned {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}
step_done "reading"

if {$resume} {
    set file [open $report_dir/${eco_name}_repair.txt]
    set repair [read $file]
    close $file
    set eco_figures [dict get $repair figures]
    set step_times [dict get $repair step_times]
    set changes [dict get $repair changes]
    puts "eco: resumed at detailed routing from $build_dir/${eco_name}_grt.odb"
} else {
    # a new round starts with no stuck routing of an earlier run
    file delete -force $report_dir/${eco_name}_stuck.txt

    # take out the fill
    remove_fillers

    # extract the source under the new rules or at each corner's RC
    set source_spef [dict create]
    if {$kit_update ne "" || $corner_rc} {
        exec env ECO_EXTRACT_ONLY=1 openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
        foreach corner $corners {
            dict set source_spef $corner $build_dir/${eco_name}_source[expr {$corner_rc ? "_$corner" : ""}].spef
        }
        step_done "extraction of the source"
    } else {
        foreach corner $corners { dict set source_spef $corner $eco_source.spef }
    }

    # Repair the antennas left on the source's wires first. Their diodes then load the nets
    # before the slew repair, and are routed with the changed nets instead of in a detailed
    # route of their own.
    set antennas [check_antennas]
    if {$antennas} {
        repair_antennas_padded
        step_done "antenna repair on $antennas source nets"
    }

    # Note every cell, and hold the placed ones by name, since the repair may remove some.
    set frozen [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set frozen [$inst getName] [cell_state $inst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }

    # The router follows every change from here on. It clears the wires of the nets that change
    # itself, and frees their tracks as it does.
    # Rebuild the fanout trees on the decoder-input paths that miss the raised input delay
    # (flow/eco_fanout.tcl) before the global router follows the changes: its incremental routes
    # lost a segment at a pin (GRT-0703) when the resizer took buffers out under it. The nets that
    # this changed are then touched, so that the router takes them up, and estimated from then on.
    if {$fanout_trees} {
        load_parasitics $source_spef
        read_mode_constraints func
        raise_edge_delays
        set trees [rebuild_fanout_trees $decoder_inputs 32 300 {6 9 12} \
            {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} {{} sky130_fd_sc_hd__buf_16}]
        set file [open $report_dir/${eco_name}_fanout.txt w]
        puts $file "# Generated by flow/eco.tcl (flow/eco_fanout.tcl): net, old buffers, clusters, buffer, trunk, root cell, setup before and after (ns, raised input delay)"
        foreach tree $trees { puts $file [join $tree " "] }
        close $file
        set fanout_nets [changed_nets $frozen]
        step_done "fanout trees"
    }
    # A round may take a step of its own here (ECO_STEP names a script under flow/), on the
    # source's extraction and under the raised input delay. The nets that it changes are given to
    # the router as the fanout trees' are.
    set round_step [setting ECO_STEP ""]
    if {$round_step ne ""} {
        load_parasitics $source_spef
        read_mode_constraints func
        raise_edge_delays
        source flow/$round_step
        set step_nets [changed_nets $frozen]
        step_done "step $round_step"
    }
    global_route -start_incremental
    if {$fanout_trees} {
        touch_nets $fanout_nets
        set source_spef [estimate_changed $frozen $source_spef]
        puts "eco: [llength $fanout_nets] nets of the fanout trees given to the router"
    }
    if {$round_step ne ""} {
        touch_nets $step_nets
        set source_spef [estimate_changed $frozen $source_spef]
        puts "eco: [llength $step_nets] nets of the step given to the router"
    }

    # swap the banned cells
    if {$kit_update ne ""} {
        swap_banned_cells $banned
        step_done "banned cell swap"
    }
    load_parasitics $source_spef
    step_done "parasitics"
    measure before
    step_done "measuring"

    # Hang the pclk splits that sit far from their drivers on nearer ones of the same level, and
    # estimate the changed clock nets again.
    if {$clock_moves && !$electrical} {
        reparent_far_clock_buffers clknet_3_*_0_apb_pclk 300
        set source_spef [estimate_changed $frozen $source_spef]
        step_done "clock moves"
    }

    # Take out the delay cells on paths short of setup where the extracted hold allows it, with
    # room for the estimate of the joined nets under the hold margin, and estimate those nets again.
    if {$prune} {
        prune_hold_cells {} $setup_margin [expr {$hold_margin + 0.02}]
        set source_spef [estimate_changed $frozen $source_spef]
        measure pruned
        step_done "delay cells on setup-short paths"
    }

    # Rebuild the nets that miss the slew or capacitance limit on their routed wires, and hang the
    # pclk splits that sit far from their drivers on nearer ones of the same level. Every changed
    # net, the resizer's too, is estimated from then on, since its extracted wires no longer fit.
    # A second pass takes the nets that the first pass's repair left.
    if {$electrical} {
        reparent_far_clock_buffers clknet_3_*_0_apb_pclk 300
        set extracted $source_spef
        for {set pass 1} {$pass <= 3} {incr pass} {
            read_mode_constraints func
            free_scan_controls
            set nets [slow_nets 0.5]
            if {$pass == 3 || ![llength $nets]} break
            rebuild_slow_nets $nets 200 sky130_fd_sc_hd__buf_8 [setting ECO_SLEW_REACH 0]
            set source_spef [estimate_changed $frozen $extracted]
            free_scan_controls
            repair_design -max_utilization $max_repair_utilization {*}$repair_margins
            step_done "electrical pass $pass"
        }
        puts "eco: [llength $nets] nets over the limits after the electrical passes"
        set source_spef [estimate_changed $frozen $extracted]
    }

    # In a sizing round, swap gate sizes on the worst setup paths with every net on its extracted
    # wires, at the setup margin and with hold kept at the hold margin.
    if {$path_sizing} {
        read_mode_constraints func
        set sizing_swaps [size_worst_paths $setup_margin $hold_margin 20 [expr {$kit_update eq "" ? {} : $banned}]]
        set file [open $report_dir/${eco_name}_sizing.txt w]
        puts $file "# Generated by flow/eco.tcl (flow/eco_sizing.tcl): instance, old master, new master"
        foreach swap $sizing_swaps { puts $file [join $swap " "] }
        close $file
        measure sized
        step_done "path sizing"
    } elseif {$clock_hoist ne ""} {
        # Clock repeaters beside their splits where the slew at every pin stays under 0.8 of the
        # limit on the estimated wires, and hold mended after in each mode.
        read_mode_constraints func
        lassign [hoist_clock_repeaters $clock_hoist [setting ECO_REPEAT_LIMIT 0.5] 0.8 $frozen $source_spef] hoists source_spef
        set file [open $report_dir/${eco_name}_hoist.txt w]
        puts $file "# Generated by flow/eco.tcl (flow/eco_hoist.tcl): repeater, change, cells moved to the split's input net"
        foreach hoist $hoists { puts $file [join $hoist " "] }
        close $file
        measure hoisted
        step_done "clock repeaters beside their splits"
        mend_hold
        measure repaired
        step_done "hold after the hoist"
    } elseif {$route_repeat} {
        # Repeaters on the routed paths of the nets with a pin over the slew limit, less a margin for
        # the difference between this extraction and sign-off's, with the scan controls free so
        # that their nets count too. Hold is mended after, in each mode, where a repeater on a clock
        # net took it below the margin.
        read_mode_constraints func
        free_scan_controls
        set repeat_limit [setting ECO_REPEAT_LIMIT 0.45]
        set nets [repeat_slow_nets $repeat_limit]
        set repeats [repeat_on_routes $nets $repeat_limit [setting ECO_REPEAT_CELL sky130_fd_sc_hd__buf_8] \
            [setting ECO_REPEAT_CLOCK_CELL sky130_fd_sc_hd__clkbuf_8] [expr {[setting ECO_REPEAT_CLOCKS ""] ne ""}] \
            [expr {$kit_update eq "" ? {} : $banned}] [expr {[setting ECO_REPEAT_UPSIZE ""] ne ""}] \
            [expr {[setting ECO_REPEAT_FIT ""] ne ""}]]
        set file [open $report_dir/${eco_name}_repeat.txt w]
        puts $file "# Generated by flow/eco.tcl (flow/eco_repeat.tcl): net, change, cells added or resized"
        foreach repeat $repeats { puts $file [join $repeat " "] }
        close $file
        set source_spef [estimate_changed $frozen $source_spef]
        measure repeated
        step_done "repeaters on [llength $nets] routed nets"
        mend_hold
        measure repaired
        step_done "hold after the repeaters"
    } else {
        # Size the clock buffers first, so that timing repair sees their arrivals. Sign-off holds the
        # clock slew at register pins to 0.15 ns at tt_025C_1v80, about 0.24 ns at ss_100C_1v60.
        read_mode_constraints func
        size_clock_drivers 0.47 "eco" {} 0 0.24
        load_parasitics $source_spef
        step_done "clock driver sizing"


        # Delay the clock of leaves whose registers all miss setup where their other paths allow it.
        # Hold may fall to skew_hold_floor, since the hold repair below follows.
        if {$skew} {
            read_mode_constraints func
            raise_edge_delays
            skew_leaves -0.10 0.25
            share_sync_leaves build/$design_name/1_synth.sync $hold_margin
            load_parasitics $source_spef
            step_done "useful skew"
        }

        # Keep every register at its size. A resized register takes its clock leaf, reset and scan
        # enable nets back to the router, and those long nets cost the most to route again.
        set register_families [lsort -unique [lmap cell [all_registers -cells] { regsub {_\d+$} [get_property $cell ref_name] "" }]]
        foreach family $register_families {
            set_dont_use [get_lib_cells -quiet */${family}_*]
        }
        puts "eco: [llength $register_families] register families kept at their size"

        # repair each mode under its own SDC
        foreach mode {shift func} {
            read_mode_constraints $mode
            if {$electrical} {
                free_scan_controls
                repair_design -max_utilization $max_repair_utilization {*}$repair_margins
                read_mode_constraints $mode
            } else {
                repair_design -max_utilization $max_repair_utilization
            }
            if {$mode eq "func"} { raise_edge_delays }
            repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
            repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization
        }
        measure repaired
        step_done "repair"
    }

    # In the electrical round, take out the delay cells on paths short of setup where hold allows,
    # and mend any hold miss that two such cells in series leave.
    if {$electrical && [prune_hold_cells $frozen $setup_margin 0.02]} {
        foreach mode {shift func} {
            read_mode_constraints $mode
            if {[sta::worst_slack -min] < 0} { repair_timing -hold -hold_margin 0 -max_utilization $max_repair_utilization }
        }
        measure pruned
        step_done "delay cells on setup-short paths"
    }

    # Legalize the new and resized cells around the others, and the cells that fail the tie cells'
    # padding: a kit round whose routing was taken up in a new session had checked its placement
    # there without the padding, and left a conb_1 against an antenna diode.
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    set padded [padding_failures $report_dir/${eco_name}_padding.json]
    foreach name $padded { [$block findInst $name] setPlacementStatus PLACED }
    if {[llength $padded]} { puts "eco: [llength $padded] cells that fail the padding legalized again: $padded" }
    detailed_placement
    set still 0
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        if {[$inst getLocation] eq [lindex [dict get $frozen $name] 1]} { incr still }
    }
    set in_place [expr {100.0 * $still / [llength $locked]}]
    step_done "legalization"

    # sort the changes
    set changes [dict create added 0 resized 0 moved 0 rewired 0 removed 0]
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {![dict exists $frozen $name]} {
            set kind added
            set old_pins {}
        } else {
            lassign [dict get $frozen $name] master location orient old_pins
            dict unset frozen $name
            if {$master ne [lindex $state 0]} {
                set kind resized
            } elseif {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
                set kind moved
            } elseif {$old_pins ne [lindex $state 3]} {
                set kind rewired
            } else {
                continue
            }
        }
        dict incr changes $kind
        foreach {pin net} [concat $old_pins [lindex $state 3]] { dict set changed_nets $net 1 }
    }
    dict for {name state} $frozen {
        dict incr changes removed
        foreach {pin net} [lindex $state 3] { dict set changed_nets $net 1 }
    }
    foreach name $::eco_reroute_nets { dict set changed_nets $name 1 }
    dict set changes nets [dict size $changed_nets]
    dict set changes in_place_pct [format %.1f $in_place]
    puts [format "eco: %d cells added, %d resized, %d moved, %d rewired, %d removed, %d nets changed,\
        %s%% of the placed cells at their frozen locations" {*}[dict values $changes]]

    # Route the changed nets globally. The congestion that this leaves is local and is left to the
    # detailed router, since the global router's own cure clears the wires of every net crossing
    # it and legalizes the whole design.
    utl::teeFileBegin $report_dir/${eco_name}_grt.log
    global_route -end_incremental -allow_congestion -verbose
    utl::teeFileEnd
    set wired 0
    dict for {name value} $changed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wired
        }
    }
    puts "eco: $wired changed nets still wired after global routing, cleared"
    step_done "global routing"

    # With the changes counted by name, number the diodes again for the antenna repair
    # (flow/eco_electrical.tcl).
    if {$electrical} { renumber_diodes }

    save_repair
    write_checkpoint ${eco_name}_grt

    # After the electrical passes, whose diodes leave this session, the antenna repair stopped
    # with a segmentation fault (RepairAntennas::setDiodeLoc, after 59 minutes of detailed
    # routing). Routing therefore goes on in a new session from the checkpoint.
    if {$electrical} {
        puts "eco: routing in a new session"
        exec env ECO_RESUME=route ECO_ATTEMPT=$::attempt openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
        exit 0
    }
}

# Clear the nets of the pins that stopped the router in earlier runs.
if {[file exists $report_dir/${eco_name}_no_access.txt]} {
    set file [open $report_dir/${eco_name}_no_access.txt]
    set cleared 0
    foreach pin [lsort -unique [split [string trim [read $file]] \n]] { incr cleared [clear_pin_nets $pin 0] }
    close $file
    puts "eco: $cleared nets cleared on pins that stopped the router before"
}

# route and repair antennas on the new wires
route_eco route
step_done "detailed routing"

# keep the routed database ahead of the antenna rounds
if {$electrical || $clock_moves} { write_checkpoint ${eco_name}_drt }
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    puts "eco: antenna repair round $round"
    repair_antennas_padded
    route_eco antenna_$round
    step_done "antenna round $round"
}

# fill and connect
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose -report_file_name $report_dir/${eco_name}_legal.json

# count what is left
set antennas [check_antennas -report_file $report_dir/${eco_name}_antenna.txt]
if {![file exists $report_dir/${eco_name}_drc.rpt]} { error "eco: the router wrote no DRC report" }
set file [open $report_dir/${eco_name}_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
puts "eco: $markers DRC markers, $antennas antenna violations"
if {$kit_update ne ""} {
    set left [banned_instances $banned]
    if {[llength $left]} { error "eco: [llength $left] banned cells left, first [lindex $left 0]" }
    puts "eco: no banned cell left"
}
step_done "fill and checks"

# The extractor drops the router's patches, so the checkpoint is written first.
write_checkpoint $eco_name
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$eco_name.spef
step_done "extraction"

# report both modes
set stage $eco_name
set parasitics_source "extracted parasitics at nominal RC"
set load_parasitics {foreach corner $corners { read_spef -corner $corner $build_dir/$eco_name.spef }}
source flow/stage_timing.tcl
measure after
step_done "timing reports"

# summary
set misses {}
if {$markers} { lappend misses "$markers DRC markers" }
if {$antennas} { lappend misses "$antennas antenna violations" }
foreach mode {func shift} {
    dict with eco_figures after $mode {
        if {$setup < 0} { lappend misses [format "%s setup %.3f ns" $mode $setup] }
        if {$hold < 0} { lappend misses [format "%s hold %.3f ns" $mode $hold] }
        if {$slew_misses || $capacitance_misses} { lappend misses "$mode $slew_misses slew and $capacitance_misses capacitance misses" }
        if {$clock_pins_over} { lappend misses "$mode $clock_pins_over register clock pins over 150 ps" }
    }
}
set file [open $report_dir/${eco_name}_summary.txt w]
puts $file "# Generated by flow/eco.tcl from [file tail $eco_source].odb[expr {$kit_update eq "" ? "" : ", kit update $kit_update"}]"
puts $file "\nchanges:"
dict for {key value} $changes { puts $file [format "  %-16s %s" $key $value] }
puts $file [format "  %-16s %s\n  %-16s %s" drc_markers $markers antenna_nets $antennas]
puts $file "\n[format "%-10s %-6s %9s %9s %9s %9s %6s %6s %6s %9s" stage mode setup_ns tns_ns hold_ns tns_ns slew cap clock clock_ns]"
dict for {label modes} $eco_figures {
    dict for {mode values} $modes {
        dict with values {
            puts $file [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f %6d %6d %6d %9.3f" $label $mode $setup $setup_tns $hold $hold_tns \
                $slew_misses $capacitance_misses $clock_pins_over $clock_slew]
        }
    }
}
puts $file "\nsteps:"
foreach {name seconds} $step_times { puts $file [format "  %-24s %6d s" $name $seconds] }
close $file
foreach miss $misses { puts "eco: MISS $miss" }
puts "eco: [llength $misses] misses, summary in $report_dir/${eco_name}_summary.txt"
