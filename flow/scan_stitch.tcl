# Bassoon-NVT scan stitching

set dbu [$block getDbUnitsPerMicron]
set scan_flops [lmap inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set inst
}]
puts "scan_stitch: [llength $scan_flops] scan flip-flops"

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            error "scan_stitch: clock of [[$iterm getInst] getName] comes from $master_name"
        }
    }
    error "scan_stitch: clock of [[$iterm getInst] getName] is too deep"
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Group the registers by clock, a synchronizer's two stages as one unit. Every chain then holds
# registers of one clock and one edge, so none needs a lockup latch.
set seconds [dict values $sync_pairs]
set units [dict create clk {} apb_pclk {}]
foreach inst $scan_flops {
    if {$inst in $seconds} continue
    if {[$inst findITerm CLK] eq "NULL"} {
        error "scan_stitch: [$inst getName] is not clocked on a rising edge"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $units $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    set members [expr {[dict exists $sync_pairs $inst] ? [list $inst [dict get $sync_pairs $inst]] : [list $inst]}]
    dict lappend units $port [list {*}[center_of $inst] $members]
}

# Order units up the west half of a strip and back down its east half, so that both ends of the
# chain lie near the scan ports on the south edge.
proc serpentine {strip} {
    set band 10.0
    set xs [lsort -real [lmap unit $strip { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $strip {
        lassign $unit x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$x < $middle ? $row : -$row}]
        set sweep [expr {($row % 2) ? -$x : $x}]
        if {$x < $middle} {
            lappend west [list $key $sweep [lindex $unit 2]]
        } else {
            lappend east [list $key $sweep [lindex $unit 2]]
        }
    }
    set ordered {}
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $west]] { lappend ordered {*}[lindex $unit 2] }
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $east]] { lappend ordered {*}[lindex $unit 2] }
    return $ordered
}

proc unit_size {unit} { llength [lindex $unit 2] }

# split the core clock registers into balanced strips by x
set core_units [lsort -real -index 0 [dict get $units clk]]
set core_total 0
foreach unit $core_units { incr core_total [unit_size $unit] }
set core_chains [expr {$scan_chains - 1}]
set chains {}
set strip {}
set taken 0
foreach unit $core_units {
    lappend strip $unit
    incr taken [unit_size $unit]
    if {$taken >= round(double([llength $chains] + 1) * $core_total / $core_chains)} {
        lappend chains [serpentine $strip]
        set strip {}
    }
}
if {[llength $strip]} { lappend chains [serpentine $strip] }
lappend chains [serpentine [dict get $units apb_pclk]]
if {[llength $chains] != $scan_chains} {
    error "scan_stitch: built [llength $chains] chains"
}

# connect the chains
# Put a buffer between a scan port and the chain, placed just inside the core beside the port,
# as buffer_ports did for every other port. It skipped these, which were unused or tied so far.
proc port_buffer {name port input output} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer_cell] ${name}_buffer]
    if {$buffer eq "NULL"} { error "scan_stitch: cannot create ${name}_buffer" }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set report [open $report_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]
    set in_name "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"

    # Name the port buffers and chain nets without brackets. OpenSTA finds no instance or net
    # named like scan_in[6]_buffer in a SPEF, so such nets go without parasitics in sign-off.
    set in_label scan_in_$index
    set out_label scan_out_$index

    # feed the first flip-flop from its port
    set in_net [[$block findBTerm $in_name] getNet]
    if {[llength [$in_net getITerms]]} {
        error "scan_stitch: $in_name already drives logic"
    }
    set source [odb::dbNet_create $block ${in_label}_chain]
    port_buffer $in_label $in_name $in_net $source

    foreach inst $chain {
        # The net between synchronizer stages is kept from repair; lift that while it gains its
        # scan load.
        set kept [$source isDoNotTouch]
        $source setDoNotTouch 0
        [$inst findITerm SCD] connect $source
        $source setDoNotTouch $kept
        set source [[$inst findITerm Q] getNet]
    }

    # Remove the tie that drives the output in the RTL and drive it from the last flip-flop.
    set out_net [[$block findBTerm $out_name] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne $tie_cell} {
            error "scan_stitch: $out_name is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    port_buffer $out_label $out_name $source $out_net

    puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "scan_stitch: chain $index, [llength $chain] flip-flops"
}
close $report
