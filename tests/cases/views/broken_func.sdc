# rhc functional mode with two faults for the hand-off SDC check: a misspelled port and no output delays on the
# corrected shot, so that the check must report an unmatched object and unconstrained endpoints

create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 0.020 [all_outputs]

set_input_delay -clock clk -max 3.5 [get_ports {shot_in_vaild shot_in_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {shot_in_vaild shot_in_data[*]}]
set_output_delay -clock clk -max 3.5 [get_ports shot_in_ready]
set_output_delay -clock clk -min 0.0 [get_ports shot_in_ready]
set_input_delay -clock clk -max 4.0 [get_ports shot_out_ready]
set_input_delay -clock clk -min 0.0 [get_ports shot_out_ready]

set_input_delay -clock hclk -max 9.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay -clock hclk -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay -clock hclk -max 9.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay -clock hclk -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay -clock clk -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock hclk -max 8.0 [get_ports {scan_in[8]}]
set_input_delay -clock hclk -min 0.0 [get_ports {scan_in[8]}]
set_output_delay -clock hclk -max 8.0 [get_ports {scan_out[8]}]
set_output_delay -clock hclk -min 0.0 [get_ports {scan_out[8]}]

set_max_delay -ignore_clock_latency 8.70 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_clock_groups -asynchronous -group clk -group hclk
