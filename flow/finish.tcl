# Bassoon-NVT final views

source flow/session.tcl
open_libraries $corners
# The make rule names the round that it streams.
set finish_source [setting FINISH_SOURCE ""]
if {$finish_source eq ""} { error "finish: FINISH_SOURCE names no database" }
read_db $build_dir/$finish_source.odb
set block [ord::get_db_block]
set_layer_parasitics

# database, DEF and netlist under the names that sign-off reads
write_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.def and $build_dir/6_final.v"

# stream the layout with the kit's cell and SRAM layouts
set sram_gds [lmap master $sram_masters { string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds }]
set sram_lefs [lmap master $sram_masters { string cat $kit_dir/$master.lef }]
exec klayout -zz -r flow/stream_gds.py \
    -rd def_file=$build_dir/6_final.def -rd gds_file=$build_dir/6_final.gds -rd top=$design_name \
    -rd template=$platform_dir/sky130hd.lyt -rd layer_props=$platform_dir/sky130hd.lyp \
    -rd tech_copy=$build_dir/klayout.lyt -rd lef_files=[join [concat $tech_lef $cell_lef $sram_lefs]] \
    -rd cell_gds=[join [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $sram_gds]] \
    -rd png_file=$report_dir/route.png >@ stdout 2>@ stderr

# extract and report both modes
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
set stage 6_final
set parasitics_source "extracted parasitics at nominal RC"
set load_parasitics {foreach corner $corners { read_spef -corner $corner $build_dir/6_final.spef }}
source flow/stage_timing.tcl
