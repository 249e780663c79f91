# Bassoon-NVT cost of the kit update on the edge paths

source flow/session.tcl
set threads [setting THREADS 4]
set database [setting ODB $build_dir/8_drt.odb]
open_libraries $corners
read_db $database
set ::clock_tree_built 1
read_mode_constraints func
puts "kit_cost: $database"

# paths that keep 35% of the core period inside the block
set groups {
    decoder_inputs {-from {est_* llr_out_ready}}
    llr_inputs     {-from {llr_in_*}}
    llr_outputs    {-to {llr_out_*}}
}

proc worst_setup {spec} {
    lassign $spec direction pattern
    set worst ""
    foreach path [find_timing_paths $direction [get_ports $pattern] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -corner $::slow_corner] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "kit_cost: no path $direction $pattern" }
    return $worst
}

# extract with the installed and the raised rules
set rules [list installed $rcx_rules updated [setting UPDATED_RULES build/kit_update/rcx_patterns.rules]]
set slacks [dict create]
foreach {label file} $rules {
    if {![file exists $file]} { error "kit_cost: no rules $file" }
    extract_parasitics -ext_model_file $file
    set spef $build_dir/kit_cost_$label.spef
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
    dict for {name spec} $groups {
        dict set slacks $name $label [worst_setup $spec]
    }
}

# report
puts [format "kit_cost: %-16s %10s %10s %10s" paths installed updated cost]
dict for {name values} $slacks {
    set installed [dict get $values installed]
    set updated [dict get $values updated]
    puts [format "kit_cost: %-16s %+10.3f %+10.3f %10.3f" $name $installed $updated [expr {$installed - $updated}]]
}
