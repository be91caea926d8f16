// Lane against the copy with fetch_read stuck at 1, compared at the lane's ports in functional mode
module miter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         cmd_valid,
    input  logic [1:0]   cmd_class,
    input  logic [11:0]  cmd_time,
    input  logic         cmd_in_grid,
    input  logic [8:0]   cmd_addr,
    input  logic         cmd_live,
    input  logic [11:0]  cmd_col_age,
    input  logic [223:0] weight_row,
    input  logic [19:0]  dep_energy,
    input  logic [11:0]  time_now,
    input  logic         clear_active,
    input  logic [8:0]   clear_addr
);

    logic [21:0] acc [2];
    logic        acc_valid [2];

    rhc_lane u_original (
        .clk          (clk),
        .rst_n        (rst_n),
        .advance      (advance),
        .test_enable  (1'b0),
        .cmd_valid    (cmd_valid),
        .cmd_class    (cmd_class),
        .cmd_time     (cmd_time),
        .cmd_in_grid  (cmd_in_grid),
        .cmd_addr     (cmd_addr),
        .cmd_live     (cmd_live),
        .cmd_col_age  (cmd_col_age),
        .weight_row   (weight_row),
        .dep_energy   (dep_energy),
        .time_now     (time_now),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .acc          (acc[0]),
        .acc_valid    (acc_valid[0])
    );

    rhc_lane_mutant u_mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .advance      (advance),
        .test_enable  (1'b0),
        .cmd_valid    (cmd_valid),
        .cmd_class    (cmd_class),
        .cmd_time     (cmd_time),
        .cmd_in_grid  (cmd_in_grid),
        .cmd_addr     (cmd_addr),
        .cmd_live     (cmd_live),
        .cmd_col_age  (cmd_col_age),
        .weight_row   (weight_row),
        .dep_energy   (dep_energy),
        .time_now     (time_now),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .acc          (acc[1]),
        .acc_valid    (acc_valid[1])
    );

    // One bank behind both lanes
    always_comb begin
        assume (u_original.u_bank.a_fresh == u_mutant.u_bank.a_fresh);
        assume (u_original.u_bank.b_fresh == u_mutant.u_bank.b_fresh);
    end

    // From a core reset on, the ports and bank commands must agree
    logic first = 1'b1;
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        if (!rst_n) started <= 1'b1;
    end

    always_comb begin
        if (first) assume (!rst_n);
    end

    always_comb begin
        if (started && rst_n) begin
            assert (acc[0] == acc[1]);
            assert (acc_valid[0] == acc_valid[1]);
            assert (u_original.port_a_enable == u_mutant.port_a_enable);
            assert (u_original.port_b_enable == u_mutant.port_b_enable);
            assert (u_original.port_b_write == u_mutant.port_b_write);
            assert (u_original.port_b_addr == u_mutant.port_b_addr);
            assert (u_original.port_b_wdata == u_mutant.port_b_wdata);
        end
    end

    // Induction strengthening
    // Every register agrees in the two lanes except the captured read word and the term's energy. The
    // read word can differ only while the cell stage holds no read of the bank (the mutant also captures
    // during reset and after skipped reads), and the energy only while the term's digits are all zero,
    // which makes the product the constant alone. The bounded check on the bad mutant leaves these out,
    // so that it has to fail at the ports. They hold from power-up, where both copies start alike.
`ifdef STRENGTHEN
    always_comb begin
        assert (u_original.fetch_valid == u_mutant.fetch_valid);
        assert (u_original.fetch_class == u_mutant.fetch_class);
        assert (u_original.fetch_in_grid == u_mutant.fetch_in_grid);
        assert (u_original.fetch_live == u_mutant.fetch_live);
        assert (u_original.fetch_bypass == u_mutant.fetch_bypass);
        assert (u_original.fetch_read == u_mutant.fetch_read);
        assert (u_original.fetch_col_age == u_mutant.fetch_col_age);
        assert (u_original.bypass_word == u_mutant.bypass_word);
        assert (u_original.cell_valid == u_mutant.cell_valid);
        assert (u_original.cell_class == u_mutant.cell_class);
        assert (u_original.cell_in_grid == u_mutant.cell_in_grid);
        assert (u_original.cell_live == u_mutant.cell_live);
        assert (u_original.cell_bypass == u_mutant.cell_bypass);
        assert (u_original.cell_time == u_mutant.cell_time);
        assert (u_original.cell_col_age == u_mutant.cell_col_age);
        assert (u_original.term_valid == u_mutant.term_valid);
        assert (u_original.term_class == u_mutant.term_class);
        assert (u_original.term_in_grid == u_mutant.term_in_grid);
        assert (u_original.term_top == u_mutant.term_top);
        assert (u_original.term_single == u_mutant.term_single);
        assert (u_original.term_double == u_mutant.term_double);
        assert (u_original.term_negative == u_mutant.term_negative);
        assert (u_original.product_valid == u_mutant.product_valid);
        assert (u_original.product_class == u_mutant.product_class);
        assert (u_original.product_in_grid == u_mutant.product_in_grid);
        assert (u_original.product == u_mutant.product);
        assert (u_original.acc == u_mutant.acc);
        assert (u_original.acc_valid == u_mutant.acc_valid);
        assert (u_original.update_addr == u_mutant.update_addr);
        assert (u_original.update_time == u_mutant.update_time);
        assert (u_original.scrub_addr == u_mutant.scrub_addr);
        assert (u_original.scrub_read_pending == u_mutant.scrub_read_pending);
        assert (u_original.scrub_read_addr == u_mutant.scrub_read_addr);
        assert (u_original.scrub_word_valid == u_mutant.scrub_word_valid);
        assert (u_original.scrub_word_stale == u_mutant.scrub_word_stale);
        assert (u_original.scrub_word_addr == u_mutant.scrub_word_addr);
        assert (u_original.scrub_word == u_mutant.scrub_word);
        assert (u_original.scrub_pending == u_mutant.scrub_pending);
        assert (u_original.scrub_pending_addr == u_mutant.scrub_pending_addr);
        assert (u_original.port_a_data == u_mutant.port_a_data);
        assert (u_original.port_b_data == u_mutant.port_b_data);
        assert (u_original.fetch_read == (u_original.fetch_valid & u_original.fetch_in_grid & ~u_original.fetch_bypass));
        assert (!(u_original.cell_valid & u_original.cell_in_grid & ~u_original.cell_bypass)
                | (u_original.cell_read_word == u_mutant.cell_read_word));
        assert ((u_original.term_energy == u_mutant.term_energy)
                | ((u_original.term_single | u_original.term_double | u_original.term_negative) == 7'd0 & ~u_original.term_top));
    end
`endif

endmodule
