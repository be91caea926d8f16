# Global placement
source [file dirname [info script]]/common.tcl
load_stage 2_3_pdn.odb

# Timing-driven placement is left off: with scan flops on IHP it stalls, and repair follows anyway.
global_placement -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage 3_1_place
save_stage 3_1_place.odb
