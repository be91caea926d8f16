# STATUS.CLIPPED as a metal-only change on release 1.3's routed database
#
# The flag's next state is ~stripe_write & (clipped | output_enable & limited), and the STATUS read ORs
# access & case2 & else & clipped into bit 3 of the response register's data. Every input already has a net in
# the start's netlist. The nets are named by that netlist, so each one is checked against its driver first.
set block [ord::get_db_block]

# Existing nets and the cells that drive them
set stripe_write_a [tapped_net _17223_ sg13g2_nand3_1]
set stripe_write_b [tapped_net _17225_ sg13g2_inv_1]
set output_enable  [tapped_net u_output.output_enable sg13g2_inv_4]
set limited        [tapped_net _17188_ sg13g2_nand2_1]
set case2_n        [tapped_net _18535_ sg13g2_inv_1]
set else_n         [tapped_net _16240_ sg13g2_inv_1]
set access         [tapped_net _16253_ sg13g2_nor2b_2]
set rdata3_d       [tapped_net _00211_ sg13g2_o21ai_1]
set response       [$block findInst {u_cdc.response_rdata\[3\]$_DFFE_PP_}]
if {$response eq "NULL" || [[$response findITerm D] getNet] ne $rdata3_d} {
    error "u_cdc.response_rdata\[3\] is not loaded from _00211_"
}

# Flag register and its next state, in spare_g27 beside the factor register
set flag      [group_spare 27 dff]
set hold      [group_spare 27 a21oi]
set set_or    [group_spare 27 inv]
set clear_mux [group_spare 27 mux2]
set flag_buf  [group_spare 27 buf]
take_spare $flag
take_spare $hold
take_spare $set_or
take_spare $clear_mux {A1}
take_spare $flag_buf

set clipped      [new_net eco_clipped]
set clipped_far  [new_net eco_clipped_far]
set flag_hold_n  [new_net eco_clipped_hold_n]
set flag_hold    [new_net eco_clipped_hold]
set flag_next    [new_net eco_clipped_next]
set stripe_write [new_net eco_stripe_write]
set stripe_far   [new_net eco_stripe_write_far]

connect $flag Q $clipped
connect $hold A1 $output_enable
connect $hold A2 $limited
connect $hold B1 $clipped
connect $hold Y $flag_hold_n
connect $set_or A $flag_hold_n
connect $set_or Y $flag_hold
connect $clear_mux A0 $flag_hold
connect $clear_mux S $stripe_far
connect $clear_mux X $flag_next
connect $flag D $flag_next
connect $flag_buf A $clipped
connect $flag_buf X $clipped_far

# Stripe write, in spare_g24 beside the stripe-pending register: both terms are low only on an accepted write of 1
set stripe_nor [group_spare 24 nor2]
set stripe_buf [group_spare 24 buf]
take_spare $stripe_nor
take_spare $stripe_buf
connect $stripe_nor A $stripe_write_a
connect $stripe_nor B $stripe_write_b
connect $stripe_nor Y $stripe_write
connect $stripe_buf A $stripe_write
connect $stripe_buf X $stripe_far

# STATUS select, in spare_g14 between the two decode nets
set select_nor  [group_spare 14 nor2]
set select_nand [group_spare 14 nand2]
set select_buf  [group_spare 14 buf]
take_spare $select_nor
take_spare $select_nand
take_spare $select_buf

set status_select [new_net eco_status_select]
set status_read_n [new_net eco_status_clipped_n]
set status_far_n  [new_net eco_status_clipped_far_n]
connect $select_nor A $case2_n
connect $select_nor B $else_n
connect $select_nor Y $status_select
connect $select_nand A $status_select
connect $select_nand B $clipped_far
connect $select_nand Y $status_read_n
connect $select_buf A $status_read_n
connect $select_buf X $status_far_n

# Read data bit 3, in spare_g02 beside the response register: D' = D | access & select & clipped
set access_inv [group_spare 02 inv]
set read_and   [group_spare 02 a21oi]
set read_or    [group_spare 02 mux2]
take_spare $access_inv
take_spare $read_and
take_spare $read_or

set access_n   [new_net eco_access_n]
set read_bit   [new_net eco_status_clipped]
set rdata3_new [new_net eco_response_rdata3_d]
connect $access_inv A $access
connect $access_inv Y $access_n
connect $read_and A1 $status_far_n
connect $read_and A2 $status_far_n
connect $read_and B1 $access_n
connect $read_and Y $read_bit
connect $read_or A0 $rdata3_d
connect $read_or A1 $read_bit
connect $read_or S $read_bit
connect $read_or X $rdata3_new
[$response findITerm D] disconnect
connect $response D $rdata3_new

# Reset from the core reset of the nearest functional register
set reset_net [neighbour_net $flag RESET_B]
connect $flag RESET_B $reset_net

# Scan: the flag joins the core chain of the nearest clk register, ahead of it
set chain_next [join_chain $flag]

# Setup and hold at each corner of every path that ends on a pin the edit drives
set edit_endpoints [lmap {inst pin} [list $flag D $flag SCD $response D $chain_next SCD] { string cat [$inst getName] / $pin }]
proc report_edit_paths {file} {
    global edit_endpoints
    set out [open $file w]
    puts $out "endpoint                                     corner  setup (ns)  hold (ns)"
    foreach pin $edit_endpoints {
        foreach corner {slow fast} {
            set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner -sort_by_slack] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner -sort_by_slack] 0] slack]
            puts $out [format "%-44s %-7s %10.3f %10.3f" $pin $corner $setup $hold]
        }
    }
    close $out
    foreach pin $edit_endpoints {
        report_checks -to [get_pins $pin] -path_delay min_max
    }
}
