# Bassoon-NVT detailed routing

source flow/session.tcl
open_libraries $corners
read_db $build_dir/7_grt.odb
set block [ord::get_db_block]
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
set_placement_padding -masters $tie_cell -left 1 -right 1
set route_args [list -output_drc $report_dir/8_drt_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break an antenna rule again, so repair and route once more if any is left.
# Each round is a further detailed route of about 40 minutes at this size, so one round is run
# here and what is left is counted below.
for {set round 1} {$round <= 1 && [check_antennas]} {incr round} {
    puts "route_detail: antenna repair round $round"
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
}

# Fill the rows only now, so that the antenna repair above still finds room for its diodes.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $report_dir/8_drt_legal.json

# count what is left
set antennas [check_antennas -report_file $report_dir/8_drt_antenna.txt]
set markers 0
if {[file exists $report_dir/8_drt_drc.rpt]} {
    set file [open $report_dir/8_drt_drc.rpt]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
    close $file
}
puts "route_detail: $markers DRC markers, $antennas antenna violations"

# The extractor drops the router's patches, so the checkpoint is written first.
write_checkpoint 8_drt

# extract and report both modes
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_drt.spef
set stage 8_drt
set parasitics_source "extracted parasitics at nominal RC"
set load_parasitics {foreach corner $corners { read_spef -corner $corner $build_dir/8_drt.spef }}
source flow/stage_timing.tcl
