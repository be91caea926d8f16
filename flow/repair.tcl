# Placement repair: slew, capacitance and fanout, then setup in two passes, then legal placement
source [file dirname [info script]]/common.tcl
load_stage 3_2_stitch.odb

# Spare cells, fixed before legalization so that repair, the trees and routing work around them
source [file dirname [info script]]/spares.tcl
dump_step spares

source [file dirname [info script]]/read_registers.tcl

# Clock gates with their registers
# The tree builder moves each clock gate to the middle of the registers that it clocks: in release-2 up to 330 um
# from where the placer had left it, beside its enable logic. The nets into the gates, the enable and the scan
# enable, had by then been buffered here for the old places, and the tree stage's repair saw them on placement
# estimates only: one scan-enable buffer (sg13g2_buf_1) was left driving eight pins of the segment table over 460 um,
# 0.776 ns of slew on estimates and 1.040 ns extracted, over the flow's target of 1.0 ns. The gates move to the middle
# of their registers here, before design-rule repair builds those nets' buffers, as the plan places them.
set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {max($distance, [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
    $inst setLocation $x $y
    incr moved
}
detailed_placement
puts [format "clock gates moved to the middle of their registers: %d, the farthest by %.0f um" $moved $distance]

# Free test controls, so that their unbuffered slew does not spoil every macro enable
free_test_controls

# Ports
# Each port that switches gets a buffer at its pin, so that a register placed among its own fan-in does not drive
# the port wire. In route-1 the shot output registers drove up to 455 fF of it.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
source [file dirname [info script]]/stall_tree.tcl
detailed_placement

estimate_parasitics -placement
repair_drv
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Second pass against the constraints as signed off, where the stall paths to the clock gates lead
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_last_gasp
detailed_placement
mirror_cells
check_placement -verbose

# Supplies reach every cell and macro
check_power_grid -net VDD
check_power_grid -net VSS

# Constraints as signed off: no unconstrained endpoint, no name that matches nothing
estimate_parasitics -placement
set setup_report $::env(REPORTS)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
    puts [read [open $setup_report]]
    error "check_setup found faults in the constraints, see $setup_report"
}

report_stage 3_3_repair
report_flow_targets 3_3_repair 0
set file $::env(REPORTS)/3_3_repair_paths.rpt
report_checks -corner $repair_corner -path_delay max -group_path_count 1 -digits 3 > $file
report_worst_slack -max -digits 3 >> $file
report_tns -digits 3 >> $file

# Stall paths and macro reads
set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
set gate_enables [get_pins -hierarchical */GATE]
set macro_enables [get_pins -of_objects $macros -filter "name =~ *_MEN"]
set macro_reads [get_pins -of_objects $macros -filter "name =~ A_DOUT*"]
report_checks -corner $repair_corner -from [get_ports shot_out_ready] -to $gate_enables -digits 3 >> $file
report_checks -corner $repair_corner -from [get_ports shot_out_ready] -to $macro_enables -digits 3 >> $file
report_checks -corner $repair_corner -through $macro_reads -digits 3 >> $file

save_stage 3_3_repair.odb
