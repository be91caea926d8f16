# Detailed route, then antenna repair until clean
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

if {![grt::have_routes]} {
    error "no global routes in 5_1_grt.odb"
}
set route_args [list -output_drc $::env(REPORTS)/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
dump_step detailed_route

# Each antenna round reroutes only the nets it touched
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas_on_all sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
if {![design_is_routed]} {
    error "nets left unrouted"
}

report_design_area
estimate_parasitics -placement
report_flow_targets 5_2_route
save_stage 5_2_route.odb
