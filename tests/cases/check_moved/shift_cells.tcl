# Shifted placement for the ECO placement check

# Read the frozen database and move every cell but the macros one site to the right, so that
# scripts/check_moved.tcl must fail on the copy. EVERY=20 moves only every twentieth cell, a copy
# that the check must pass.
set source [expr {[info exists ::env(ODB_FROZEN)] ? $::env(ODB_FROZEN) : "build/bassoon_nvt/6_final.odb"}]
set target [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/checks/check_moved/shifted.odb"}]
if {[file normalize $source] eq [file normalize $target]} { error "shift_cells: will not overwrite $source" }
set every [expr {[info exists ::env(EVERY)] ? $::env(EVERY) : 1}]
set_thread_count 4
read_db $source
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set count 0
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [incr index] % $every} continue
    # Taps are LOCKED, and a locked cell cannot move, so free each cell for the move.
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setPlacementStatus $status
    incr count
}

file mkdir [file dirname $target]
write_db $target
puts "shift_cells: $count cells moved by $site_width database units, written to $target"
