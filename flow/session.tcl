# Bassoon-NVT session setup

source flow/config.tcl
set session_start [clock seconds]

# Load the cell and SRAM timing views, one set a corner.
proc open_libraries {corner_names} {
    set_thread_count $::threads
    suppress_message STA 1140
    define_corners {*}$corner_names
    foreach corner $corner_names {
        read_liberty -corner $corner $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        foreach master $::sram_masters {
            read_liberty -corner $corner $::kit_dir/$master.lib
        }
    }
    puts "session: $::threads threads, corners $corner_names"
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef $::kit_dir/$master.lef
    }
}

# Read a mode's SDC as sign-off reads it, and stop on any name that matches nothing.
proc read_mode_constraints {mode} {
    set sdc constraints/$mode.sdc
    puts "session: reading $sdc"
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_reported
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "STA-$id $message"
        ::sta::sta_warn_reported $id $message
    }
    set failed [catch { uplevel #0 [list source $sdc] } message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_reported ::sta::sta_warn
    if {$failed} {
        error "$sdc: $message"
    }
    if {[llength $::sdc_warnings]} {
        error "$sdc: [join $::sdc_warnings {; }]"
    }
}

proc set_layer_parasitics {} {
    source $::layer_rc
}

proc set_stage_dont_use {} {
    foreach pattern $::dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc write_checkpoint {name} {
    puts "session: writing $::build_dir/$name.odb after [expr {[clock seconds] - $::session_start}] s"
    write_db $::build_dir/$name.odb
}

# Connect the supply pins of cells added since the grid was built, and stop on any left open.
proc connect_supplies {} {
    global_connect
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "session: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "session: $open_pins supply pins unconnected"
    }
    puts "session: every supply pin connected"
}
