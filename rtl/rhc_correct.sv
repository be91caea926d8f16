// Dose correction from the window sum
//
// The four lane sums are added, shifted and clamped to a 15-bit index whose top five bits pick a segment
// of the piecewise-linear table and whose low ten bits interpolate along it. The resulting U1.15 factor
// scales the shot's dose, which is taken together with the lane sums and carried down the three stages.
module rhc_correct (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             advance,
    input  logic             test_enable,
    input  logic [3:0][21:0] lane_acc,
    input  logic             acc_valid,
    input  logic [15:0]      dose,
    input  logic [3:0]       sum_shift,
    input  logic             pwl_wr_en,
    input  logic [4:0]       pwl_wr_index,
    input  logic [31:0]      pwl_wr_data,
    input  logic [4:0]       pwl_rd_index,
    output logic [31:0]      pwl_rd_data,
    output logic [15:0]      dose_out,
    output logic             out_valid,
    output logic             clip
);

    localparam logic [31:0] SEGMENT_RESET = 32'h0000_8000;

    logic [31:0][31:0]  segment;
    logic [31:0]        read_select;
    logic [31:0]        lookup_select;

    logic [23:0]        window_sum;
    logic               sum_valid;
    logic [23:0]        shifted_sum;
    logic [15:0]        sum_dose;
    logic [14:0]        index;
    logic [31:0]        segment_word;

    logic               lookup_valid;
    logic [15:0]        lookup_base;
    logic [15:0]        lookup_slope;
    logic [9:0]         lookup_fraction;
    logic [15:0]        lookup_dose;
    logic signed [15:0] slope;
    logic signed [10:0] fraction;
    logic signed [27:0] ramp;
    logic [18:0]        factor_wide;

    logic               factor_valid;
    logic [18:0]        factor_sum;
    logic [15:0]        factor_dose;
    logic [17:0]        scaled;
    logic [15:0]        dose_product;
    logic [15:0]        dose_full;
    logic [15:0]        dose_next;

    // Segment table
    for (genvar i = 0; i < 32; i++) begin : gen_segment
        rhc_gated_reg #(
            .WIDTH       (32),
            .HAS_RESET   (1'b1),
            .RESET_VALUE (SEGMENT_RESET)
        ) u_segment (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (pwl_wr_en & (pwl_wr_index == 5'(i))),
            .test_enable (test_enable),
            .d           (pwl_wr_data),
            .q           (segment[i])
        );
    end

    // Bus read and lookup selects
    // Both selects are written as a decoded AND-OR over the 32 segments. Synthesis maps an indexed select to a
    // mux tree of more than twice the cells.
    for (genvar i = 0; i < 32; i++) begin : gen_select
        assign read_select[i]   = pwl_rd_index == 5'(i);
        assign lookup_select[i] = index[14:10] == 5'(i);
    end

    for (genvar b = 0; b < 32; b++) begin : gen_read_bit
        logic [31:0] column;

        for (genvar i = 0; i < 32; i++) begin : gen_column
            assign column[i] = segment[i][b];
        end

        assign pwl_rd_data[b]  = |(column & read_select);
        assign segment_word[b] = |(column & lookup_select);
    end

    // Lane sum and shift
    // Four 22-bit sums cannot pass 24 bits, so the 24-bit window sum needs no saturation.
    assign window_sum = {2'd0, lane_acc[0]} + {2'd0, lane_acc[1]} + {2'd0, lane_acc[2]} + {2'd0, lane_acc[3]};

    rhc_gated_reg #(
        .WIDTH (40)
    ) u_sum (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & acc_valid),
        .test_enable (test_enable),
        .d           ({window_sum >> sum_shift, dose}),
        .q           ({shifted_sum, sum_dose})
    );

    // Segment lookup
    assign index = (shifted_sum[23:15] != 9'd0) ? 15'h7FFF : shifted_sum[14:0];

    rhc_gated_reg #(
        .WIDTH (58)
    ) u_lookup (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & sum_valid),
        .test_enable (test_enable),
        .d           ({segment_word, index[9:0], sum_dose}),
        .q           ({lookup_slope, lookup_base, lookup_fraction, lookup_dose})
    );

    // Factor
    // The base enters the product's sum shifted up by ten bits, so that one carry-propagate adder serves the
    // multiply, the rounding and the base. Its low ten bits are zero, so the shift after the sum still gives the
    // base plus the rounded product exactly. With two adders in series the stage missed the slow corner by 0.7 ns.
    assign slope = lookup_slope;
    assign fraction = {1'b0, lookup_fraction};
    assign ramp = slope * fraction + $signed({1'b0, lookup_base, 10'd0}) + 28'sd512;
    assign factor_wide = 19'(ramp >>> 10);

    rhc_gated_reg #(
        .WIDTH (35)
    ) u_factor (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & lookup_valid),
        .test_enable (test_enable),
        .d           ({factor_wide, lookup_dose}),
        .q           ({factor_sum, factor_dose})
    );

    // Corrected dose
    // The factor is registered before its clamp, and the clamp picks one of three doses at the end of the stage: zero,
    // the dose at the full-scale factor, or the dose at the registered factor. With the clamp in front of the factor
    // register, the multiply-add's last carry drove all sixteen factor bits, and the stage missed the slow corner by
    // 0.4 ns after routing. In front of the product, each clamp flag would drive all of its partial products.
    assign scaled = 18'((factor_dose * factor_sum[15:0] + 33'd16384) >> 15);
    assign dose_product = (scaled[17:16] != 2'd0) ? 16'hFFFF : scaled[15:0];

    // Dose at the full-scale factor
    // (dose * 0xFFFF + 2^14) >> 15 is twice the dose, less one above 2^14, and saturates from 2^15 on, so it
    // needs no multiplier.
    always_comb begin
        if (factor_dose[15]) begin
            dose_full = 16'hFFFF;
        end else if (factor_dose > 16'd16384) begin
            dose_full = {factor_dose[14:0], 1'b0} - 16'd1;
        end else begin
            dose_full = {factor_dose[14:0], 1'b0};
        end
    end

    always_comb begin
        if (factor_sum[18]) begin
            dose_next = 16'd0;
        end else if (factor_sum[17:16] != 2'd0) begin
            dose_next = dose_full;
        end else begin
            dose_next = dose_product;
        end
    end

    // The output register in the output stage takes this product directly, which keeps the
    // latency at 16 cycles.
    assign dose_out = dose_next;

    assign out_valid = factor_valid;

    // Clip flag
    // A shot's correction is limited when its factor is clamped (below 0 or above 65535) or its dose saturates at
    // 65535; the flag is raised at the edge at which such a shot loads the output register.
    assign clip = advance & factor_valid
                  & (factor_sum[18] | (factor_sum[17:16] != 2'd0) | (scaled[17:16] != 2'd0));

    // Stage valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            lookup_valid <= 1'b0;
            factor_valid <= 1'b0;
        end else if (advance) begin
            sum_valid <= acc_valid;
            lookup_valid <= sum_valid;
            factor_valid <= lookup_valid;
        end
    end

endmodule
