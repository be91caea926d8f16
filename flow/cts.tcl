# Clock trees for clk and hclk, then setup and hold repair against the built trees
source [file dirname [info script]]/common.tcl
load_stage 3_3_repair.odb

# Trees
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks. Each clock gate drives
# at most 16 registers, and its own small tree is built below it.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets
split_clock_fanout
estimate_parasitics -placement
detailed_placement

# Constraints again, now against the built tree
# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_controls
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair at both corners
repair_drv
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffering -skip_last_gasp
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

# Sign-off constraints for the reports
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 4_1_cts
report_corners 4_1_cts
report_stall 4_1_cts
report_clock_gates 4_1_cts
save_stage 4_1_cts.odb
