# Bassoon-NVT clock tree check

source flow/session.tcl
set database [setting ODB $build_dir/6_cts.odb]
set spef [setting SPEF ""]
set port_limit 0.3
set capture_margin 0.05
set slew_override [setting CLOCK_SLEW_LIMIT ""]
set misses 0
puts "check_clocks: $database, [expr {$spef eq {} ? {placement parasitics} : $spef}]"
if {$slew_override ne ""} { puts "check_clocks: clock pin slew held to $slew_override ns instead of the limit from STA" }

open_libraries $corners
read_db $database
set block [ord::get_db_block]
set macro_cells [lsort -unique [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue }]]
set_layer_parasitics
set ::clock_tree_built 1

proc miss {message} {
    incr ::misses
    puts "check_clocks: MISS $message"
}

proc load_parasitics {} {
    if {$::spef eq ""} {
        estimate_parasitics -placement
    } else {
        foreach corner $::corners { read_spef -corner $corner $::spef }
    }
}

# Arrival of the rising clock edge as a rise at a clock pin, by clock and corner, midway between
# the early and the late arrival as sign-off takes it.
proc rise_arrivals {pin} {
    set times [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict lappend times [list $clock $corner] [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    dict map {key values} $times { expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2} }
}

proc clock_pin_of {inst} {
    set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
    return [sta::find_pin "[[$iterm getInst] getName]/CLK"]
}

# Read the max transition check of every pin on a net at one corner. The limit is the one STA
# applies at that pin, the design's set_max_transition or a tighter Liberty value.
proc slew_checks {figures_name net corner} {
    upvar $figures_name figures
    sta::redirect_string_begin
    set failed [catch { report_check_types -max_slew -verbose -net $net -scenes $corner -digits 4 -max_count 1000000 } message]
    set text [sta::redirect_string_end]
    if {$failed} { error "report_check_types on [get_full_name $net]: $message" }
    set headers [regexp -all -line {^Pin } $text]
    set parsed 0
    foreach {-> pin limit slew} [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner \S+\)\nmax slew\s+(\S+)\nslew\s+(\S+)$} $text] {
        dict set figures $pin [list $slew $limit]
        incr parsed
    }
    if {$parsed != $headers} { error "unparsed slew report on [get_full_name $net]: $text" }
}

proc format_row {values} {
    format "  %-6s %-13s %9s %8s %8s %8s %8s %9s %10s  %s" {*}$values
}

# macro read ports and the registers that take their data
set captures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout(\d)} [[$iterm getMTerm] getName] -> port] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || [[$register getMaster] isBlock] || [$register findITerm CLK] eq "NULL"} continue
            dict lappend captures [list [$inst getName] $port] \
                [list [sta::find_pin "[$register getName]/CLK"] [sta::find_pin "[$register getName]/[[$load getMTerm] getName]"]]
        }
    }
}
puts "check_clocks: [dict size $captures] SRAM read ports, [llength [concat {*}[dict values $captures]]] capture registers"

foreach mode {func shift} {
    load_parasitics
    read_mode_constraints $mode
    load_parasitics
    set_propagated_clock [all_clocks]
    sta::worst_slack -max
    puts "check_clocks: $mode mode, measuring"

    # every register of each clock
    set registers [dict create]
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[$pin instance] cell] name] in $macro_cells} continue
        dict for {key time} [rise_arrivals $pin] {
            lassign $key clock corner
            dict set arrivals [get_full_name $pin] $clock $corner $time
            dict lappend registers [list $clock $corner] $time
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![$clock is_propagated]} { miss "$mode: $name is not propagated" }
        if {![dict exists $registers [list $name $slow_corner]]} { miss "$mode: $name reaches no register" }
    }

    # Port registers are the first register behind each input and the one driving each output.
    # Paths bounded by set_max_delay -ignore_clock_latency (crossings, resets) are left out, since
    # the clock arrival does not count on them.
    set port_registers [dict create]
    set inputs [all_inputs -no_clocks]
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes $slow_corner] {
        if {[$end check_role] ne "setup" || [$end is_path_delay]} continue
        set pin [clock_pin_of [[$end pin] instance]]
        if {$pin ne ""} { dict set port_registers [get_full_name $pin] 1 }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint -scenes $slow_corner] {
        if {![$end is_output_delay] || [$end is_path_delay]} continue
        # The path's pins run from the output back through the launching register to the clock
        # port, so the launching register is the first register clock pin met on the way back. A
        # path from an input port without a register between is a feedthrough and has none.
        set start ""
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} continue
            set clock_pin [clock_pin_of [$pin instance]]
            if {$clock_pin ne "" && [get_full_name $clock_pin] eq [get_full_name $pin]} {
                set start $pin
                break
            }
        }
        if {$start ne ""} {
            dict set port_registers [get_full_name $start] 1
        } elseif {![[lindex [[$end path] pins] end] is_top_level_port]} {
            miss "$mode: no launching register found for [get_full_name [$end pin]]"
        }
    }
    puts "check_clocks: $mode mode, [dict size $port_registers] port registers"
    if {![dict size $port_registers]} { miss "$mode: no port register found" }

    # skew, insertion delay and port registers per clock and corner
    puts [format_row {clock corner registers min_ns mean_ns max_ns skew_ns port_regs spread_ns result}]
    foreach clock {clk pclk} {
        foreach corner $corners {
            if {![dict exists $registers [list $clock $corner]]} continue
            set times [dict get $registers [list $clock $corner]]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set count 0
            set spread 0.0
            set worst ""
            foreach name [dict keys $port_registers] {
                if {![dict exists $arrivals $name $clock $corner]} continue
                incr count
                set off [expr {[dict get $arrivals $name $clock $corner] - $mean}]
                if {abs($off) > abs($spread)} { set spread $off; set worst $name }
            }
            set result [expr {abs($spread) <= $port_limit ? "ok" : "MISS"}]
            puts [format_row [list $clock $corner [llength $times] [format %.3f $low] [format %.3f $mean] \
                [format %.3f $high] [format %.3f [expr {$high - $low}]] $count [format %+.3f $spread] $result]]
            if {$result ne "ok"} { miss "$mode $clock $corner: port register $worst is [format %+.3f $spread] ns off the mean" }
        }
    }

    # SRAM read ports: the macro clock must come later than its capture registers by their hold time
    set holds [dict create]
    set data_pins [lmap entry [concat {*}[dict values $captures]] { lindex $entry 1 }]
    foreach corner $corners {
        foreach end [find_timing_paths -to $data_pins -path_delay min -group_path_count 100000 -endpoint_path_count 1 -scenes $corner] {
            dict set holds [get_full_name [$end pin]] $corner [expr {[$end margin] * 1e9}]
        }
    }
    puts [format "  %-34s %4s %9s  %-23s %s" macro port registers "margin over hold (ns)" result]
    dict for {key loads} $captures {
        lassign $key macro port
        set macro_times [rise_arrivals [sta::find_pin "$macro/clk$port"]]
        set margins {}
        set result ok
        set late_register "a register without a measurement"
        foreach corner $corners {
            set margin ""
            foreach load $loads {
                lassign $load clock_pin data_pin
                set register_times [rise_arrivals $clock_pin]
                if {![dict exists $holds [get_full_name $data_pin] $corner] || ![dict exists $macro_times [list clk $corner]] \
                    || ![dict exists $register_times [list clk $corner]]} {
                    miss "$mode $corner: no clock arrival or hold check for [get_full_name $data_pin] behind $macro/clk$port"
                    continue
                }
                set value [expr {[dict get $macro_times [list clk $corner]] - [dict get $register_times [list clk $corner]] \
                    - [dict get $holds [get_full_name $data_pin] $corner]}]
                if {$margin eq "" || $value < $margin} { set margin $value; set late [get_full_name [$clock_pin instance]] }
            }
            if {$margin eq ""} { set result MISS; continue }
            lappend margins [format %+.3f $margin]
            if {$margin < $capture_margin} {
                set result MISS
                set late_register $late
            }
        }
        puts [format "  %-34s %4s %9d  %-23s %s" $macro $port [llength $loads] [join $margins " "] $result]
        if {$result ne "ok"} { miss "$mode: $macro/clk$port is less than $capture_margin ns behind $late_register plus its hold time" }
    }

    # clock network pins of each clock
    # Every cell pin on a net of the clock network is taken: tree buffers, clock gates, antenna
    # diodes, and register and SRAM clock pins. The clock port itself is driven from outside.
    set network_pins [dict create]
    set network_nets [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set network_pins $name {}
        dict set network_nets $name {}
        foreach db_net [sta::find_clk_nets $clock] {
            set net ""
            foreach iterm [$db_net getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq ""} {
                    miss "$mode $name: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    continue
                }
                dict lappend network_pins $name [get_full_name $pin]
                set net [$pin net]
            }
            if {$net ne ""} { dict lappend network_nets $name $net }
        }
    }
    set checked [dict create]
    foreach pins [dict values $network_pins] { foreach pin $pins { dict set checked $pin 1 } }
    set register_pins [lmap pin [all_registers -edge_triggered -clock_pins] { get_full_name $pin }]
    set outside [lmap pin $register_pins { if {[dict exists $checked $pin]} continue; set pin }]
    if {[llength $outside]} {
        miss "$mode: [llength $outside] register or SRAM clock pins lie on no clock network, first [lindex $outside 0]"
    }

    # slew at every clock network pin against its max transition
    puts [format "  %-6s %-13s %6s %9s %9s %6s %-6s  %s" clock corner pins slew_ns limit_ns over result "worst pin"]
    dict for {name pins} $network_pins {
        if {![llength $pins]} { miss "$mode $name: no clock network found"; continue }
        foreach corner $corners {
            # A session that lost its parasitics would show every clock net as a bare pin load.
            set scene [sta::find_scene $corner]
            set wire 0.0
            foreach net [dict get $network_nets $name] { set wire [expr {$wire + [$net wire_capacitance $scene max]}] }
            if {$wire <= 0.0} { miss "$mode $name $corner: the clock nets carry no wire capacitance" }

            set figures [dict create]
            foreach net [dict get $network_nets $name] {
                if {[catch { slew_checks figures $net $corner } message]} {
                    miss "$mode $name $corner: $message"
                }
            }
            set over {}
            set missing {}
            set worst ""
            set worst_slack ""
            foreach pin $pins {
                if {![dict exists $figures $pin]} { lappend missing $pin; continue }
                lassign [dict get $figures $pin] slew limit
                if {$slew_override ne ""} { set limit $slew_override }
                set slack [expr {$limit - $slew}]
                if {$slack < 0} { lappend over $pin }
                if {$worst eq "" || $slack < $worst_slack} {
                    lassign [list $pin $slack $slew $limit] worst worst_slack worst_slew worst_limit
                }
            }
            set result [expr {[llength $over] || [llength $missing] ? "MISS" : "ok"}]
            if {$worst eq ""} {
                puts [format "  %-6s %-13s %6d %9s %9s %6d %-6s" $name $corner [llength $pins] - - 0 $result]
            } else {
                puts [format "  %-6s %-13s %6d %9.4f %9.4f %6d %-6s  %s" $name $corner [llength $pins] \
                    $worst_slew $worst_limit [llength $over] $result $worst]
            }
            if {[llength $over]} {
                miss [format "%s %s %s: %d clock pins over their max transition, worst %s at %.4f ns against %.4f ns" \
                    $mode $name $corner [llength $over] $worst $worst_slew $worst_limit]
            }
            if {[llength $missing]} {
                miss "$mode $name $corner: [llength $missing] clock pins have no slew figure, first [lindex $missing 0]"
            }
        }
    }
}

if {$misses} {
    puts "check_clocks: FAIL, $misses misses"
    exit 1
}
puts "check_clocks: PASS"
