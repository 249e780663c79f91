# Shrunken die for the outline check
# Writes a copy of a placed database whose die is 10 um narrower than the frozen one, so that
# scripts/check_floorplan.tcl must report a miss on it:
#   ODB_IN=build/bassoon_nvt/4_gpl.odb ODB_OUT=build/cases/shrunk_die.odb openroad -exit tests/cases/check_floorplan/shrink_die.tcl
#   ODB=build/cases/shrunk_die.odb openroad -exit scripts/check_floorplan.tcl
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 10 * $dbu}] [$die yMax]]
file mkdir [file dirname $::env(ODB_OUT)]
write_db $::env(ODB_OUT)
