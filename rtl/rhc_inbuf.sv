// Input buffer: 512 shots in two macros, written from the pins and read at most once every four cycles.
// The write side follows the shot handshake and ignores the stall, while the read side moves only on
// advance edges. A read is requested one advance edge ahead, so the macro enable is advance and a flop.
module rhc_inbuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        test_enable,
    input  logic        shot_in_valid,
    input  logic [63:0] shot_in_data,
    output logic        shot_in_ready,
    input  logic        run,
    input  logic        clearing,
    input  logic        stripe_pending,
    output logic [63:0] record,
    output logic        record_valid,
    output logic [9:0]  count,
    output logic        empty
);

    logic        accept;
    logic [9:0]  write_pointer;
    logic [9:0]  read_pointer;
    logic [9:0]  read_pointer_next;
    logic [9:0]  count_after_write;
    logic        read_request;
    logic        read_request_next;
    logic        read_valid;
    logic [1:0]  gap;
    logic [1:0]  gap_next;
    logic        more_to_read;
    logic        read_enable;
    logic        record_enable;
    logic [31:0] high_word;
    logic [31:0] low_word;

    // Write side
    assign accept = shot_in_valid & shot_in_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (accept) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    assign count             = write_pointer - read_pointer;
    assign count_after_write = count + {9'd0, accept};

    // A read at this edge is left out, so that ready never waits for shot_out_ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_in_ready <= 1'b0;
        end else begin
            shot_in_ready <= run & ~clearing & (count_after_write < 10'd512);
        end
    end

    // Read pacing
    assign read_pointer_next = read_pointer + {9'd0, read_request};
    assign gap_next          = read_request ? 2'd0 : (gap == 2'd3) ? 2'd3 : gap + 2'd1;
    assign more_to_read      = accept | (write_pointer != read_pointer_next);
    assign read_request_next = more_to_read & (gap_next == 2'd3) & ~clearing & ~stripe_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            gap          <= 2'd3;
            read_request <= 1'b0;
            read_valid   <= 1'b0;
            record_valid <= 1'b0;
        end else if (advance) begin
            read_pointer <= read_pointer_next;
            gap          <= gap_next;
            read_request <= read_request_next;
            read_valid   <= read_request;
            record_valid <= read_valid;
        end
    end

    assign empty = (count == 10'd0) & ~read_request & ~read_valid & ~record_valid & ~shot_in_ready;

    // Buffer macros
    assign read_enable = advance & read_request;

    rhc_sram u_ib0 (
        .clk       (clk),
        .test_hold (test_enable),
        .a_enable  (read_enable),
        .a_addr    (read_pointer[8:0]),
        .a_rdata   (high_word),
        .b_enable  (accept),
        .b_write   (1'b1),
        .b_addr    (write_pointer[8:0]),
        .b_wdata   (shot_in_data[63:32]),
        .b_rdata   ()
    );

    rhc_sram u_ib1 (
        .clk       (clk),
        .test_hold (test_enable),
        .a_enable  (read_enable),
        .a_addr    (read_pointer[8:0]),
        .a_rdata   (low_word),
        .b_enable  (accept),
        .b_write   (1'b1),
        .b_addr    (write_pointer[8:0]),
        .b_wdata   (shot_in_data[31:0]),
        .b_rdata   ()
    );

    // Read data register
    assign record_enable = advance & read_valid;

    rhc_gated_reg #(
        .WIDTH (64)
    ) u_record (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (record_enable),
        .test_enable (test_enable),
        .d           ({high_word, low_word}),
        .q           (record)
    );

endmodule
