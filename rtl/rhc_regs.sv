// Configuration and status registers, table access and the access check.
// Every bus access arrives here as a one-cycle strobe with a stable request. The access is checked
// against size, alignment, the map and the corrector's state, and a refused access changes nothing.
module rhc_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        access,
    input  logic        access_write,
    input  logic [11:0] access_addr,
    input  logic [2:0]  access_size,
    input  logic [31:0] access_wdata,
    output logic [31:0] access_rdata,
    output logic        access_error,
    output logic        run,
    output logic [2:0]  time_step,
    output logic [15:0] dep_scale,
    output logic [3:0]  sum_shift,
    output logic [15:0] origin_x,
    output logic [15:0] origin_y,
    output logic        stripe_write,
    input  logic        stripe_pending,
    input  logic        clip,
    input  logic        clear_active,
    input  logic [9:0]  buffer_count,
    input  logic        inbuf_empty,
    input  logic        output_empty,
    input  logic [11:0] shot_time,
    output logic        weight_wr_en,
    output logic [5:0]  weight_index,
    output logic [13:0] weight_wr_data,
    input  logic [13:0] weight_rd_data,
    output logic        pwl_wr_en,
    output logic [4:0]  pwl_index,
    output logic [31:0] pwl_wr_data,
    input  logic [31:0] pwl_rd_data
);

    // Idle, registered
    // The access check takes idle from a register, which keeps the pointer compares of the input buffer and the
    // output stage out of the table write enables. Idle falls only on the edge after an access that sets run or
    // starts a stripe, and accesses are never on adjacent edges, so no access finds the register idle while a shot
    // is in flight. It rises a cycle after the pipeline drains.
    logic idle_now;
    logic idle;

    assign idle_now = ~run & inbuf_empty & output_empty & ~stripe_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= idle_now;
        end
    end

    // Address map
    logic register_space;
    logic weight_space;
    logic pwl_space;
    logic select_ctrl;
    logic select_stripe;
    logic select_status;
    logic select_time_step;
    logic select_dep_scale;
    logic select_sum_shift;
    logic select_origin;
    logic select_shot_time;

    assign register_space   = (access_addr[11:8] == 4'h0) & (access_addr[7:5] == 3'd0);
    assign weight_space     = access_addr[11:8] == 4'h1;
    assign pwl_space        = (access_addr[11:8] == 4'h2) & ~access_addr[7];
    assign select_ctrl      = register_space & (access_addr[4:2] == 3'd0);
    assign select_stripe    = register_space & (access_addr[4:2] == 3'd1);
    assign select_status    = register_space & (access_addr[4:2] == 3'd2);
    assign select_time_step = register_space & (access_addr[4:2] == 3'd3);
    assign select_dep_scale = register_space & (access_addr[4:2] == 3'd4);
    assign select_sum_shift = register_space & (access_addr[4:2] == 3'd5);
    assign select_origin    = register_space & (access_addr[4:2] == 3'd6);
    assign select_shot_time = register_space & (access_addr[4:2] == 3'd7);

    // Access check
    logic read_only;
    logic idle_only;
    logic bad_step;
    logic refused;
    logic write_strobe;

    assign read_only = select_status | select_shot_time;
    assign idle_only = select_stripe | select_time_step | select_dep_scale | select_sum_shift | select_origin
                       | weight_space | pwl_space;
    assign bad_step  = select_time_step & ((access_wdata[2:0] == 3'd0) | (access_wdata[2:0] > 3'd5));

    assign refused = (access_size != 3'b010) | (access_addr[1:0] != 2'b00)
                     | ~(register_space | weight_space | pwl_space)
                     | (access_write & (read_only | (idle_only & ~idle) | bad_step));

    assign access_error = refused;
    assign write_strobe = access & access_write & ~refused;

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (write_strobe & select_ctrl) begin
            run <= access_wdata[0];
        end
    end

    assign stripe_write = write_strobe & select_stripe & access_wdata[0];

    // STATUS.CLIPPED: set when a shot whose correction was limited loads the output register, cleared by a stripe
    // start. A start is accepted only while the block is idle, so no shot loads at the same edge.
    logic clipped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped <= 1'b0;
        end else if (stripe_write) begin
            clipped <= 1'b0;
        end else if (clip) begin
            clipped <= 1'b1;
        end
    end

    // Stripe setup
    logic time_step_enable;
    logic dep_scale_enable;
    logic sum_shift_enable;
    logic origin_enable;

    assign time_step_enable = write_strobe & select_time_step;
    assign dep_scale_enable = write_strobe & select_dep_scale;
    assign sum_shift_enable = write_strobe & select_sum_shift;
    assign origin_enable    = write_strobe & select_origin;

    rhc_gated_reg #(
        .WIDTH       (3),
        .HAS_RESET   (1'b1),
        .RESET_VALUE (3'd1)
    ) u_time_step (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (time_step_enable),
        .test_enable (test_enable),
        .d           (access_wdata[2:0]),
        .q           (time_step)
    );

    rhc_gated_reg #(
        .WIDTH     (16),
        .HAS_RESET (1'b1)
    ) u_dep_scale (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (dep_scale_enable),
        .test_enable (test_enable),
        .d           (access_wdata[15:0]),
        .q           (dep_scale)
    );

    rhc_gated_reg #(
        .WIDTH     (4),
        .HAS_RESET (1'b1)
    ) u_sum_shift (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sum_shift_enable),
        .test_enable (test_enable),
        .d           (access_wdata[3:0]),
        .q           (sum_shift)
    );

    rhc_gated_reg #(
        .WIDTH     (32),
        .HAS_RESET (1'b1)
    ) u_origin (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (origin_enable),
        .test_enable (test_enable),
        .d           (access_wdata),
        .q           ({origin_y, origin_x})
    );

    // Tables
    assign weight_wr_en   = write_strobe & weight_space;
    assign weight_index   = access_addr[7:2];
    assign weight_wr_data = access_wdata[13:0];
    assign pwl_wr_en      = write_strobe & pwl_space;
    assign pwl_index      = access_addr[6:2];
    assign pwl_wr_data    = access_wdata;

    // Read data
    always_comb begin
        access_rdata = 32'd0;
        if (weight_space) begin
            access_rdata = {18'd0, weight_rd_data};
        end else if (pwl_space) begin
            access_rdata = pwl_rd_data;
        end else begin
            case (access_addr[4:2])
                3'd0: access_rdata = {31'd0, run};
                3'd1: access_rdata = {31'd0, stripe_pending};
                3'd2: access_rdata = {6'd0, buffer_count, 12'd0, clipped, stripe_pending, clear_active, idle};
                3'd3: access_rdata = {29'd0, time_step};
                3'd4: access_rdata = {16'd0, dep_scale};
                3'd5: access_rdata = {28'd0, sum_shift};
                3'd6: access_rdata = {origin_y, origin_x};
                default: access_rdata = {20'd0, shot_time};
            endcase
        end
    end

endmodule
