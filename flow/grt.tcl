# Global route, repair against its parasitics, antenna repair
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/chains.tcl
set ::clock_tree_built 1
load_stage 4_1_cts.odb

# Routing resources
# Metal2 carries most pin access and Metal3 its escapes, so more of their tracks are held back from the router.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A congested result is written for inspection and stops the flow
set congestion $::env(REPORTS)/5_1_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    save_stage 5_1_grt-failed.odb
    error "global route: $message"
}
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
dump_step global_route

# Repair against the routed parasitics
free_test_controls
repair_drv
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
dump_step repair_1

# Setup repair strung 32 single rebuffer cells in series on one decode path, which then failed by 0.56 ns. Such long
# runs are removed, their wires get repeaters from design-rule repair, and setup is repaired again. Removing every
# chained pair as well took the staging out of large fanouts and left decode at -1.19 ns, and so did a second repair
# by sizing only in route-5; with buffering allowed, the same database reached -0.11 ns.
global_route -start_incremental
remove_long_buffer_chains
repair_drv
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
dump_step repair_2

# Antennas
repair_antennas_on_all sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
dump_step antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt

read_sdc $sdc_file
estimate_parasitics -global_routing
report_stage 5_1_grt
report_flow_targets 5_1_grt
report_corners 5_1_grt
report_stall 5_1_grt
save_stage 5_1_grt.odb
