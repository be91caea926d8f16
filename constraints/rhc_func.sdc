# rhc functional mode

# Core clock
# Period of the speed grade, unless a timing run names a longer one
if {![info exists ::clk_period_ns]} {
    set ::clk_period_ns 8.70
}
create_clock -name clk -period $::clk_period_ns [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan is off in functional mode: every clock gate follows its enable and the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Shot in, west edge
set shot_in_inputs [get_ports {shot_in_valid shot_in_data[*]}]
set_input_delay {*}$core_edge -max 3.5 $shot_in_inputs
set_input_delay {*}$core_edge -min 0.0 $shot_in_inputs
set_output_delay {*}$core_edge -max 3.5 [get_ports shot_in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports shot_in_ready]

# Shot out, east edge
set shot_out_outputs [get_ports {shot_out_valid shot_out_data[*]}]
set_output_delay {*}$core_edge -max 4.3 $shot_out_outputs
set_output_delay {*}$core_edge -min 0.0 $shot_out_outputs
set_input_delay {*}$core_edge -max 4.0 [get_ports shot_out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports shot_out_ready]

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Scan ports, south edge
# Chains 0 to 7 run on clk and chain 8 on hclk. The ports only carry data in shift, and here they get the same share
# of the period as there (40 %), so that none is left unconstrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3.5 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.5 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$fabric_edge -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_edge -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[8]}]

# Core reset
# rst_n is asserted asynchronously and released through rhc_reset_sync, so it has no input delay. Its paths to the
# reset pins are held to one clk period instead, and its hold and removal checks are dropped, since the synchronizer
# takes the release.
set_max_delay -ignore_clock_latency $::clk_period_ns -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Core to fabric: read data and the response are loaded on the edge that raises the acknowledge, which needs two
# hclk edges through its synchronizer, so they have one hclk period to settle. Hold is not checked.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core: write data is loaded on the edge that raises the request (address and direction a cycle earlier),
# and the core takes it two clk edges after the synchronizer's first stage, so it has two core periods. Hold is not
# checked.
set_max_delay -ignore_clock_latency [expr {2 * $::clk_period_ns}] -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
