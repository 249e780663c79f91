# Bassoon-NVT ECO check cases

source flow/session.tcl
source flow/eco_swap.tcl
open_libraries tt_025C_1v80
read_physical_libraries
set cases tests/cases
set failures 0

proc expect {name outcome script} {
    set failed [catch { uplevel #0 $script } message]
    set seen [expr {$failed ? "fail" : "pass"}]
    if {$seen eq $outcome} {
        puts "eco_checks: ok   $name ($seen[expr {$failed ? ": $message" : ""}])"
    } else {
        puts "eco_checks: MISS $name (expected $outcome, seen $seen: $message)"
        incr ::failures
    }
}

# every group template against the Liberty function of each drive it replaces
set banned [read_banned_cells $cases/eco_banned_cells.txt]
set allowed [allowed_masters $banned]
foreach family [dict keys $swap_groups] {
    foreach drive {1 2 4} {
        if {[catch { liberty_pins $cell_prefix${family}_$drive [liberty_view $cell_prefix${family}_$drive] }]} continue
        expect "group for ${family}_$drive" pass [list check_group $cell_prefix${family}_$drive [dict get $swap_groups $family] $allowed]
    }
}

# a group with its selects crossed must be refused
set crossed [dict get $swap_groups mux4]
dict set crossed out {mux2 N {A0 =lower A1 =upper S S0 X X}}
expect "group with crossed selects" fail [list check_group ${cell_prefix}mux4_1 $crossed $allowed]

# a group that needs a banned cell must be refused
expect "group of banned cells" fail [list check_group ${cell_prefix}mux4_1 [dict get $swap_groups mux4] \
    [allowed_masters [concat $banned ${cell_prefix}mux2_*]]]

# the drive-1 clock cells keep their family
foreach cell {clkbuf_1 clkinv_1 dlclkp_1 sdlclkp_1 clkdlybuf4s50_1} {
    regexp {^(.*)_1$} $cell -> family
    expect "swap for $cell" pass [list if {![same_pins [nearest_drive $family 1 $allowed] $cell_prefix$cell]} { error "pins differ" }]
}

# a cell with the same pins and another function must be refused
expect "or2_1 for and2_1" fail [list if {![same_pins ${cell_prefix}or2_1 ${cell_prefix}and2_1]} { error "pins or functions differ" }]

# the router's message on a pin without access point, and a message that is not one
set source [read [open flow/eco.tcl]]
if {![regexp {\nproc pins_without_access .*?\n\}\n} $source procedure]} { error "eco_checks: no pins_without_access in flow/eco.tcl" }
eval $procedure
expect "DRT-1231 message" pass {
    set pins [pins_without_access tests/cases/eco_drt1231.log]
    if {$pins ne [list {u_regs.g_factor\[29\].factor\[0\]$_DFF_PN0_/RESET_B}]} { error "read $pins" }
}
expect "other router message" fail {
    set pins [pins_without_access tests/cases/eco_grt_congestion.log]
    if {![llength $pins]} { error "no pin read" }
}

# a layout of five cells, two of them banned
read_def $cases/eco_banned.def

# the cells that fail the padding, from the placement check's report: the report of one ECO round
# (eco_padding.json, written by check_placement in an ECO-level timing round, with the cell's name
# changed to one of eco_banned.def), a padding section without a cell, and one that names a cell
# the design does not have. The placement check is stood in for by a copy of the case's report,
# failing as the check does unless the case passes.
if {![regexp {\nproc padding_failures .*?\n\}\n} $source procedure]} { error "eco_checks: no padding_failures in flow/eco.tcl" }
eval $procedure
proc padding_case {case {outcome fail}} {
    rename ::check_placement ::check_placement_kept
    set body "file copy -force [list $case] \[lindex \$args end\]"
    if {$outcome eq "fail"} { append body "; error {DPL-0033 detailed placement checks failed}" }
    proc ::check_placement {args} $body
    set failed [catch { padding_failures build/eco_checks_padding.json } result]
    rename ::check_placement {}
    rename ::check_placement_kept ::check_placement
    if {$failed} { error $result }
    return $result
}
file mkdir build
expect "padding report of a round" pass {
    set names [padding_case tests/cases/eco_padding.json]
    if {$names ne {banned_gate}} { error "read $names" }
}
# a cell whose name has escaped brackets, which the report writes with each backslash doubled
# (eco_padding_escaped.json, after the names of a frozen round's report, with an overlap section
# ahead of the padding one); the cell stands in the layout for this case alone
set escaped_name {clkbuf_1_0__f_u_regs.g_factor\[46\].factor_clk}
set escaped [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${cell_prefix}clkbuf_2] $escaped_name]
expect "padding report naming a cell with escaped brackets" pass {
    set names [padding_case tests/cases/eco_padding_escaped.json]
    if {[llength $names] != 1 || [lindex $names 0] ne $escaped_name} { error "read $names" }
}
odb::dbInst_destroy $escaped
# a check that passes and still writes the markers of an earlier check (a round's report)
expect "padding report of a check that passed" pass {
    set names [padding_case tests/cases/eco_padding.json pass]
    if {[llength $names]} { error "read $names" }
}
expect "padding section without a cell" fail { padding_case tests/cases/eco_padding_no_cell.json }
expect "padding report naming no cell of the design" fail { padding_case tests/cases/eco_padding_unknown.json }

# the layout's two banned cells must fail the check after the ECO
expect "banned cells in eco_banned.def" fail {
    set found [banned_instances $banned]
    if {[llength $found]} { error "[llength $found] banned cells: [join $found {, }]" }
}
# and the swap must clear them: the gate keeps its name, the mux becomes three mux2 cells
swap_banned_cells $banned
expect "swap of eco_banned.def" pass {
    set found [banned_instances $banned]
    set cells [lsort [lmap inst [[ord::get_db_block] getInsts] { string cat [$inst getName]:[[$inst getMaster] getName] }]]
    if {[llength $found] || [llength $cells] != 5 || [lsearch $cells banned_gate:${cell_prefix}sdlclkp_2] < 0} { error "left $found, cells $cells" }
}

if {$failures} {
    puts "eco_checks: FAIL, $failures misses"
    exit 1
}
puts "eco_checks: PASS"
