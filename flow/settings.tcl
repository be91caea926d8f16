# rhc flow settings, by stage (microns unless stated)

# Threads of every step that writes a result, fixed so that a rebuild repeats the layout (read by flow/Makefile)
set flow_threads 8

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
set sdc_file [file normalize [file dirname [info script]]/../constraints/rhc_func.sdc]

# Floorplan
# The outline was fixed at release 1.1's RTL freeze from the placed area of the recovered RTL, grown by the clock
# tree and later repair as in release 1.0 (see the specification's Floorplan section), and grown again at release 1.3
# for the spare cells, at 1.6:1, so that cells and macros fill about 52 % of the core less the keep-out: a die of
# 2,376 x 1,485 um, with about 20 um around the core for the ring. The core holds 4,865 sites of 0.48 um and 382 rows
# of 3.78 um.
set die_area {0 0 2376 1485}
set core_area {20.16 18.90 2355.36 1462.86}
set site CoreSite

# Macros: instance, role, lower-left x (or west), row (north, south or a y), orientation.
# The north row sits flush with the core's top edge, the south row with its bottom edge and the input buffer with
# its west edge. The banks leave 60 um between them, and the strip of rows between the north-east bank's halo and the
# keep-out is wide enough (100 um) for a TopMetal1 strap to feed its rails. The input buffer pair
# faces across 120 um at mid-height.
set macro_plan {
    {gen_lane[0].u_lane.u_bank.u_macro  G0   655 north R0}
    {gen_lane[1].u_lane.u_bank.u_macro  G1  1400 north R0}
    {gen_lane[2].u_lane.u_bank.u_macro  G2   655 south MX}
    {gen_lane[3].u_lane.u_bank.u_macro  G3  1400 south MX}
    {u_inbuf.u_ib0.u_macro             IB0  west 795.5 R0}
    {u_inbuf.u_ib1.u_macro             IB1  west 455.5 MX}
}
# Halos: the pin edge gets the narrow one so that the read-data registers sit close to the pins
set halo_pin_edge 10
set halo_other 40

# North-east keep-out for the chip's process monitor: no cells, no routing below Metal4
set keepout {2226 1335 2376 1485}
set keepout_layers {Metal1 Metal2 Metal3}

# Pins: edge, range along it, ports (bus names match every bit)
# Shots enter and leave at mid-height, and the clock enters in the gap between the south banks.
set pin_plan {
    {left   675.5 795.5 {shot_in_valid shot_in_data shot_in_ready}}
    {right  655.5 815.5 {shot_out_valid shot_out_data shot_out_ready}}
    {bottom  40   600   {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
                         ahb_hrdata ahb_hreadyout ahb_hresp hclk hresetn
                         scan_en scan_mode scan_in scan_out}}
    {bottom 1350 1390   {clk rst_n}}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set metal5_stripe_width 2.0
set metal5_stripe_pitch 30.24
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6

# Scan
set scan_chains 9

# Placement
set place_density 0.60
set signal_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# Spare cells
# A group on each point of a staggered grid, every second line shifted by half the x pitch. A point on a macro, a
# halo or the keep-out moves to the nearest place on the rows within the search window (x and y), or is dropped.
# Each group is two rows of cells; a tie cell holds at most spare_tie_fanout inputs.
set spare_pitch {240 200}
set spare_origin {40 140}
set spare_search {80 60}
set spare_rows {
    {{sg13g2_sdfrbpq_1 dff} {sg13g2_sdfrbpq_1 dff}}
    {{sg13g2_inv_2 inv} {sg13g2_inv_2 inv} {sg13g2_buf_2 buf} {sg13g2_nand2_1 nand2} {sg13g2_nor2_1 nor2}
     {sg13g2_a21oi_1 a21oi} {sg13g2_mux2_1 mux2} {sg13g2_xor2_1 xor2} {sg13g2_tielo tielo} {sg13g2_tielo tielo}
     {sg13g2_tielo tielo}}
}
set spare_tie_fanout 8

# Repair
set setup_margin 0.0
set repair_corner slow
# Design-rule targets of the flow only, tighter than Liberty's: route-1 left single gates driving 1 mm of wire at
# 1.4 ns of slew at global route, which extraction then made 2.7 ns and 215 fF, with the register's setup time half
# as long again. Sign-off keeps Liberty's limits.
set flow_max_slew 1.0
set max_wire_length 500
set drv_margin 20
# Stall tree: trunk nodes every 300 um along the channel between the north and south macro rows, at the height of
# the shot pins, and branches of at most 8 loads a buffer
set stall_trunk_pitch 300.0
set stall_trunk_y 735.5
set stall_trunk_buffer sg13g2_buf_16
set stall_branch_buffer sg13g2_buf_8
set stall_leaf_buffer sg13g2_buf_4
set stall_fanout 8
# The SRAM Liberty's max_capacitance on every output pin (pF)
set sram_output_max_cap 0.064
# Estimated wire capacitance follows sign-off's corners, which scale the extracted values by about 11 %.
set corner_rc_scale {slow 1.12 fast 0.88}

# Clock tree
# The design's clock gate cell (the specification's Clocking section), placed in the middle of its registers
set clock_gate_master sg13g2_slgcp_1
# Liberty's fanout limit of 8 binds leaf clusters; a clock gate leads its registers by 0.3 to 0.6 ns in the stall budget.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Largest load (pF) of each clock buffer size after the tree is built, about 100 ps of slew at slow; above the last
# bound a buffer keeps its size.
set clock_buffer_loads {sg13g2_buf_4 0.045 sg13g2_buf_8 0.100 sg13g2_buf_16 100}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Setup margin after the tree: route-3 lost 0.48 ns from the tree to global route and got 0.2 ns back once extracted.
set cts_setup_margin 0.25
set hold_margin 0.05
# Hold uncertainty at the SRAMs' clock pins while the tree and global-route stages repair hold. From the tree stage
# to the extracted route-5, macro pins lost up to 0.14 ns of hold slack (lane 0's write data, whose macro clock ran
# through seven delay buffers of the builder's macro tree) and register pins kept theirs. The SRAM pins now hang on
# leaves of the registers' tree and share its path, so they get 0.05 ns more than the registers: at 0.20, hold repair
# put a 0.7 ns delay cell on lane 0's enable and its stall path lost setup (-0.220 ns).
set macro_hold_uncertainty 0.10
# Clock nets drive at most this many pins; the tree builder left 16 at the hclk root in route-1.
set clock_max_fanout 8
set gate_lead {0.3 0.6}
# SRAM clock pins join a free-running leaf net of the registers' tree within this reach (um), and get a buffer of
# their own if they arrive more than the tolerance (ns) before the registers' mean.
set sram_clock_reach 150
set sram_clock_tolerance 0.05
# Leaf nets whose sinks span more than this (um, half perimeter) are split at the leaf's own level.
set clock_leaf_span 250
# Leaf nets that arrive more than the threshold (ns) before the registers' mean get a buffer, in up to three rounds.
set clock_trim_threshold 0.10
set clock_trim_buffer sg13g2_buf_4
set clock_trim_rounds 3

# Global route
# Metal2 0.65, Metal3 0.5 and 0.15 above held back routed twice as fast as a flat 0.2 on blocks of this size.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 30

# Detailed route and fill
set route_iterations 64
set antenna_rounds 3
# Post-route ECO rounds at most
set eco_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
