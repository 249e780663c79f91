# Bassoon-NVT banned cell swap

# Groups for families that keep no allowed drive. Each member lists its cell family, its drive
# (1, or N for the drive of the banned cell) and its pin connections, in the order the signal
# flows. A connection names a pin of the banned cell or, with a leading "=", a net of the group.
set swap_groups {
    mux4 {
        lower {mux2 1 {A0 A0 A1 A1 S S0 X =lower}}
        upper {mux2 1 {A0 A2 A1 A3 S S0 X =upper}}
        out {mux2 N {A0 =lower A1 =upper S S1 X X}}
    }
    a2bb2o {
        nor {nor2 1 {A A1_N B A2_N Y =nor}}
        out {a21o N {A1 B1 A2 B2 B1 =nor X X}}
    }
    a2bb2oi {
        nor {nor2 1 {A A1_N B A2_N Y =nor}}
        out {a21oi N {A1 B1 A2 B2 B1 =nor Y Y}}
    }
    o2bb2a {
        nand {nand2 1 {A A1_N B A2_N Y =nand}}
        out {o21a N {A1 B1 A2 B2 B1 =nand X X}}
    }
    o2bb2ai {
        nand {nand2 1 {A A1_N B A2_N Y =nand}}
        out {o21ai N {A1 B1 A2 B2 B1 =nand Y Y}}
    }
}
set cell_prefix sky130_fd_sc_hd__

# The updated Liberty leaves the banned cells out, so their pins and functions come from the
# frozen kit's view.
set frozen_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Read the banned list: one cell a line, with or without the library prefix, glob patterns allowed.
proc read_banned_cells {file} {
    set channel [open $file]
    set patterns {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        if {![string match $::cell_prefix* $line]} { set line $::cell_prefix$line }
        lappend patterns $line
    }
    close $channel
    if {![llength $patterns]} { error "eco_swap: $file lists no cell" }
    return $patterns
}

proc is_banned {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# Liberty pins of a cell and their functions, supply pins left out. Inputs and clock gate outputs
# have no function. The view is the one loaded, or the frozen kit's.
proc liberty_pins {master {view loaded}} {
    if {$view eq "frozen"} { return [frozen_liberty_pins $master] }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} { error "eco_swap: $master has no Liberty view" }
    set pins [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {![$port is_pwr_gnd]} { dict set pins [$port name] [$port function] }
    }
    $iterator finish
    return $pins
}

proc frozen_liberty_pins {master} {
    if {![info exists ::frozen_liberty_text]} {
        set file [open $::frozen_liberty]
        set ::frozen_liberty_text [read $file]
        close $file
    }
    set start [string first "cell (\"$master\")" $::frozen_liberty_text]
    if {$start < 0} { error "eco_swap: $master is not in $::frozen_liberty" }
    set end [string first "\n    cell (" $::frozen_liberty_text [expr {$start + 1}]]
    set text [string range $::frozen_liberty_text $start [expr {$end < 0 ? "end" : $end}]]
    set pins [dict create]
    set marks [regexp -all -inline -indices {\n\s*pin \("\w+"\)} $text]
    foreach mark $marks next [lrange $marks 1 end] {
        set body [string range $text [lindex $mark 0] [expr {$next eq "" ? "end" : [lindex $next 0]}]]
        regexp {pin \("(\w+)"\)} $body -> pin
        set function ""
        regexp {\n\s*function : "([^"]*)"} $body -> function
        dict set pins $pin $function
    }
    if {![dict size $pins]} { error "eco_swap: no pins of $master in $::frozen_liberty" }
    return $pins
}

# the view that holds a cell
proc liberty_view {master} {
    expr {[get_lib_cells -quiet */$master] eq "" ? "frozen" : "loaded"}
}

# Evaluate a Liberty function (!, &, |, ^, and OpenSTA's * and +) on a dict of pin values.
proc evaluate_function {function values} {
    set expression [string map {* " && " + " || " & " && " | " || "} $function]
    set expression [regsub -all {[A-Za-z_]\w*} $expression {[dict get $values &]}]
    return [expr $expression]
}

# Compare two cells pin by pin, and each output's function on every input value. Both are read from
# one view, since the two views name a clock gate's inner pins differently.
proc same_pins {first second} {
    set view [expr {[liberty_view $first] eq "frozen" || [liberty_view $second] eq "frozen" ? "frozen" : "loaded"}]
    set pins [liberty_pins $first $view]
    set other [liberty_pins $second $view]
    if {[lsort [dict keys $pins]] ne [lsort [dict keys $other]]} { return 0 }
    set inputs [dict keys [dict filter $pins value {}]]
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set values [dict create]
        foreach pin $inputs bit [split [format %0*b [llength $inputs] $code] ""] { dict set values $pin $bit }
        dict for {pin function} $pins {
            if {($function eq "") != ([dict get $other $pin] eq "")} { return 0 }
            if {$function ne "" && [evaluate_function $function $values] != [evaluate_function [dict get $other $pin] $values]} {
                return 0
            }
        }
    }
    return 1
}

# Cells of the kit that a swap may use: a LEF master, a Liberty view, neither banned nor excluded.
proc allowed_masters {patterns} {
    set allowed {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![string match $::cell_prefix* $name] || [is_banned $name $patterns]} continue
            if {[is_banned $name $::dont_use] || [get_lib_cells -quiet */$name] eq ""} continue
            lappend allowed $name
        }
    }
    return $allowed
}

# Pick the allowed drive of a family nearest to the wanted one, a larger one before a smaller.
proc nearest_drive {family drive allowed} {
    set drives {}
    foreach name $allowed {
        if {[regexp "^$::cell_prefix${family}_(\\d+)\$" $name -> size]} { lappend drives $size }
    }
    if {![llength $drives]} { return "" }
    set drives [lsort -integer $drives]
    foreach size $drives {
        if {$size >= $drive} { return $::cell_prefix${family}_$size }
    }
    return $::cell_prefix${family}_[lindex $drives end]
}

# Check that a group computes the banned cell's function for every input value.
proc check_group {banned members allowed} {
    set pins [liberty_pins $banned [liberty_view $banned]]
    set inputs [dict keys [dict filter $pins value {}]]
    set outputs [dict keys [dict filter $pins value ?*]]
    regexp {_(\d+)$} $banned -> drive
    set cells {}
    dict for {key member} $members {
        lassign $member family size connections
        set master [nearest_drive $family [expr {$size eq "N" ? $drive : $size}] $allowed]
        if {$master eq ""} { error "eco_swap: no allowed $family cell for $banned" }
        lappend cells $key $master $connections
    }
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set values [dict create]
        foreach pin $inputs bit [split [format %0*b [llength $inputs] $code] ""] {
            dict set values $pin $bit
        }
        set nets $values
        foreach {key master connections} $cells {
            set cell_pins [liberty_pins $master]
            set cell_values [dict create]
            set results {}
            foreach {pin target} $connections {
                if {![dict exists $cell_pins $pin]} { error "eco_swap: $master has no pin $pin" }
                if {[dict get $cell_pins $pin] eq ""} {
                    dict set cell_values $pin [dict get $nets $target]
                } else {
                    lappend results $target [dict get $cell_pins $pin]
                }
            }
            foreach {target function} $results {
                dict set nets $target [evaluate_function $function $cell_values]
            }
        }
        foreach pin $outputs {
            set want [evaluate_function [dict get $pins $pin] $values]
            if {![dict exists $nets $pin] || [dict get $nets $pin] != $want} {
                error "eco_swap: the group for $banned differs from it at [join [dict values $values] {}] on $pin"
            }
        }
    }
    return $cells
}

# Find the replacement of each banned master in the design: the nearest allowed drive of the same
# family with the same pins and functions, or else the family's group.
proc plan_swaps {patterns} {
    set allowed [allowed_masters $patterns]
    set plans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set banned [[$inst getMaster] getName]
        if {[dict exists $plans $banned] || ![is_banned $banned $patterns]} continue
        if {![regexp "^$::cell_prefix\(\\w+\)_(\\d+)\$" $banned -> family drive]} {
            error "eco_swap: $banned has no drive suffix"
        }
        set same [nearest_drive $family $drive $allowed]
        if {$same ne "" && [same_pins $same $banned]} {
            dict set plans $banned [list swap $same]
        } elseif {[dict exists $::swap_groups $family]} {
            dict set plans $banned [list group [check_group $banned [dict get $::swap_groups $family] $allowed]]
        } else {
            error "eco_swap: $banned has no allowed equivalent"
        }
        puts "eco_swap: $banned -> [lindex [dict get $plans $banned] 1]"
    }
    return $plans
}

# Swap every banned instance. A swap keeps the instance's name and its nets. A group takes the
# banned cell's place and its outer nets, and names its own cells and nets after the banned cell.
proc swap_banned_cells {patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set plans [plan_swaps $patterns]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set banned [[$inst getMaster] getName]
        if {![dict exists $plans $banned]} continue
        lassign [dict get $plans $banned] kind target
        dict incr counts $banned
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set outer [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set outer [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }

        # A master change on a cell that the loaded Liberty lacks stops OpenROAD (signal 11 in
        # the timing callback), so such a cell is made again under its own name instead.
        if {$kind eq "swap" && [liberty_view $banned] eq "loaded"} {
            if {![$inst swapMaster [$db findMaster $target]]} { error "eco_swap: cannot swap $name to $target" }
            continue
        }
        odb::dbInst_destroy $inst
        if {$kind eq "swap"} {
            set cell [odb::dbInst_create $block [$db findMaster $target] $name]
            dict for {pin net} $outer { [$cell findITerm $pin] connect $net }
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            continue
        }
        foreach {key master connections} $target {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_$key]
            foreach {pin net_name} $connections {
                if {[string index $net_name 0] eq "="} {
                    set net [$block findNet ${name}_[string range $net_name 1 end]]
                    if {$net eq "NULL"} { set net [odb::dbNet_create $block ${name}_[string range $net_name 1 end]] }
                } elseif {[dict exists $outer $net_name]} {
                    set net [dict get $outer $net_name]
                } else {
                    continue
                }
                [$cell findITerm $pin] connect $net
            }
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
    dict for {banned count} $counts { puts "eco_swap: $count $banned swapped" }
    return $counts
}

# List the instances of banned cells, for the check after the ECO.
proc banned_instances {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_banned [[$inst getMaster] getName] $patterns]} { lappend found [$inst getName] }
    }
    return $found
}
