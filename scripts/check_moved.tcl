# ECO placement check

source flow/config.tcl
set frozen_path [setting ODB_FROZEN build/bassoon_nvt/6_final.odb]
set eco_path [setting ODB build/bassoon_nvt_eco/6_final.odb]
set floor [setting KEPT_FLOOR 0.90]
set_thread_count [expr {min([setting THREADS 4], 4)}]
puts "check_moved: $eco_path against $frozen_path, floor [format %.0f%% [expr {100 * $floor}]]"

proc fail {message} {
    puts "check_moved: FAIL $message"
    exit 1
}

foreach path [list $frozen_path $eco_path] {
    if {![file isfile $path]} { fail "no database $path" }
}
if {[file normalize $frozen_path] eq [file normalize $eco_path]} { fail "both databases are $eco_path" }

# Sort an instance as a standard cell, a tap, fill or a macro. Taps are fixed at the floorplan
# and fill is taken out and put back by every ECO, so neither is counted.
proc kind {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type eq "CORE_SPACER" || [regexp {__(fill|decap)_\d+$} [$master getName]]} { return fill }
    if {$type eq "CORE_WELLTAP" || [$master getName] eq $::tap_cell} { return tap }
    return cell
}

proc open_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "$path holds no design" }
    return [list $database [$chip getBlock]]
}

# note the frozen standard cells
lassign [open_block $frozen_path] frozen_database frozen_block
set frozen [dict create]
set frozen_kinds [dict create cell 0 tap 0 fill 0 macro 0]
foreach inst [$frozen_block getInsts] {
    set kind [kind $inst]
    dict incr frozen_kinds $kind
    if {$kind ne "cell"} continue
    dict set frozen [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
odb::dbDatabase_destroy $frozen_database
set total [dict size $frozen]
if {$total == 0} { fail "$frozen_path holds no standard cell" }
puts "check_moved: frozen $total standard cells, [dict get $frozen_kinds tap] taps and [dict get $frozen_kinds fill] fill cells left out"

# compare them with the ECO database
lassign [open_block $eco_path] eco_database eco_block
set kept 0
set resized 0
set moved {}
set removed {}
dict for {name place} $frozen {
    set inst [$eco_block findInst $name]
    if {$inst eq "NULL" || [kind $inst] ne "cell"} {
        lappend removed $name
        continue
    }
    lassign $place location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
        continue
    }
    incr kept
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set added 0
foreach inst [$eco_block getInsts] {
    if {[kind $inst] eq "cell" && ![dict exists $frozen [$inst getName]]} { incr added }
}

# report and judge
set share [expr {double($kept) / $total}]
puts "check_moved: $kept kept in place ($resized of them resized), [llength $moved] moved, [llength $removed] removed, $added added"
foreach name [lrange $moved 0 4] { puts "check_moved: moved $name" }
foreach name [lrange $removed 0 4] { puts "check_moved: removed $name" }
set summary [format "%.2f%% of the frozen standard cells kept in place, floor %.0f%%" [expr {100 * $share}] [expr {100 * $floor}]]
if {$share < $floor} { fail $summary }
puts "check_moved: PASS $summary"
