# Fill, parasitics, final timing and the views that sign-off and the GDS stream read
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage $::env(FINAL_INPUT)

# Fill cells only: decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement $fill_cells
check_placement

# Supplies of every cell
# global_connect leaves dont_touch cells alone, and the stall trunk's buffers were inserted after the grid's last
# connection, so signoff-9 found their 32 supply pins on no net. The flag is lifted for the connection.
set kept [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Views for the stream and for the record, written before extraction drops the router's patches
set base $::env(RESULTS)/6_final
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_sdc -no_timestamp $base.sdc

# Timing on extracted parasitics, scaled for each corner as sign-off scales them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef_stable $base.spef
dict for {corner scale} $corner_rc_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef_stable ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
}
report_stage 6_final
report_flow_targets 6_final
report_corners 6_final
report_stall 6_final
report_clock_gates 6_final
