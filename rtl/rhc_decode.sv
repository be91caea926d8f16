// Shot decode, grid scroll and the command stream to the lanes.
// A record is decoded into its window and scrolled against the grid base in one cycle, and the window
// goes to the lanes as four class commands on the next four advance edges. The deposit is formed on one
// shared multiplier over the decode edge and the two after it, and two share multipliers give two of the
// four bilinear shares on each of the next two edges, in time for the class-0 write-back. The 64 ring
// columns keep a recycle stamp and a live flag, so that a scroll of any distance takes one cycle and no
// macro write.
module rhc_decode (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              advance,
    input  logic              test_enable,
    input  logic [63:0]       record,
    input  logic              record_valid,
    input  logic [15:0]       origin_x,
    input  logic [15:0]       origin_y,
    input  logic [2:0]        time_step,
    input  logic [15:0]       dep_scale,
    input  logic              stripe_write,
    input  logic              step_allowed,
    output logic              stripe_pending,
    output logic              clear_active,
    output logic [8:0]        clear_addr,
    output logic [11:0]       time_now,
    output logic              cmd_valid,
    output logic [1:0]        cmd_class,
    output logic [11:0]       cmd_time,
    output logic [3:0]        cmd_in_grid,
    output logic [3:0][8:0]   cmd_addr,
    output logic [3:0]        cmd_live,
    output logic [3:0][11:0]  cmd_col_age,
    output logic [3:0][19:0]  dep_energy
);

    // Record fields
    logic [15:0] shot_x;
    logic [15:0] shot_y;
    logic [7:0]  shot_width;
    logic [7:0]  shot_height;
    logic [15:0] shot_dose;

    assign shot_x      = record[15:0];
    assign shot_y      = record[31:16];
    assign shot_width  = record[39:32];
    assign shot_height = record[47:40];
    assign shot_dose   = record[63:48];

    // Shot time, base and stripe start
    logic [11:0] shot_clock;
    logic [10:0] base;
    logic [10:0] base_next;
    logic        stripe_start;
    logic        time_enable;

    assign stripe_start = stripe_pending & step_allowed;
    assign time_enable  = advance & (record_valid | stripe_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stripe_pending <= 1'b0;
        end else begin
            stripe_pending <= stripe_write | (stripe_pending & ~(advance & step_allowed));
        end
    end

    // The shot time and the base sit behind clock gates, so that the stall reaches them only at the gates'
    // enables. As enable flip-flops, synthesis folded the enable into the increment's carry chain, and the
    // stall then ran through the whole chain.
    rhc_gated_reg #(
        .WIDTH     (23),
        .HAS_RESET (1'b1)
    ) u_time (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (time_enable),
        .test_enable (test_enable),
        .d           ({shot_clock + {9'd0, time_step}, stripe_start ? 11'd0 : base_next}),
        .q           ({shot_clock, base})
    );

    assign time_now = shot_clock;

    // Shot centre against the cell centres
    logic [18:0]        centre_x;
    logic [18:0]        centre_y;
    logic signed [13:0] column;
    logic signed [13:0] row;
    logic signed [13:0] base_signed;
    logic               scroll;
    logic [3:0]         column_in_grid;
    logic [3:0]         column_recycled;
    logic [3:0]         row_in_grid;

    assign centre_x    = {3'd0, shot_x} + {12'd0, shot_width[7:1]} - {3'd0, origin_x} - 19'd32;
    assign centre_y    = {3'd0, shot_y} + {12'd0, shot_height[7:1]} - {3'd0, origin_y} - 19'd32;
    assign column      = {centre_x[18], centre_x[18:6]};
    assign row         = {centre_y[18], centre_y[18:6]};
    assign base_signed = {3'd0, base};

    // Window columns and rows, offsets -1 .. 2 at index 0 .. 3
    assign scroll = column >= base_signed + 14'sd46;

    for (genvar j = 0; j < 4; j++) begin : gen_window_edge
        localparam logic signed [13:0] LOW  = 14'sd1 - 14'(j);
        localparam logic signed [13:0] HIGH = 14'sd32 - 14'(j);
        localparam logic signed [13:0] NEW  = 14'sd65 - 14'(j);

        assign column_in_grid[j]  = scroll | (column >= base_signed + LOW);
        assign column_recycled[j] = column >= base_signed + NEW;
        assign row_in_grid[j]     = (row >= LOW) & (row <= HIGH);
    end

    logic [10:0] scroll_base;

    assign scroll_base = column[10:0] - 11'd45;
    assign base_next   = scroll ? scroll_base : base;

    // Decode stage registers
    // The window fields hold until the next record's decode edge, four advance edges on at the earliest,
    // so the weights and shares read the fractions and parities from here. scaled_dose is dose * scale
    // from the shared multiplier below.
    logic [5:0]  window_column;
    logic [4:0]  window_row;
    logic [3:0]  window_column_in_grid;
    logic [3:0]  window_column_recycled;
    logic [3:0]  window_row_in_grid;
    logic [10:0] window_old_base;
    logic [11:0] window_time;
    logic [5:0]  fraction_x;
    logic [5:0]  fraction_y;
    logic [31:0] scaled_dose;
    logic [15:0] area;
    logic [15:0] area_next;
    logic [31:0] multiplier_out;
    logic        decode_enable;

    assign area_next = shot_width * shot_height;

    assign decode_enable = advance & record_valid;

    rhc_gated_reg #(
        .WIDTH (106)
    ) u_decode_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (decode_enable),
        .test_enable (test_enable),
        .d           ({column[5:0], row[4:0], column_in_grid, column_recycled, row_in_grid, base, shot_clock,
                       centre_x[5:0], centre_y[5:0], multiplier_out, area_next}),
        .q           ({window_column, window_row, window_column_in_grid, window_column_recycled,
                       window_row_in_grid, window_old_base, window_time, fraction_x,
                       fraction_y, scaled_dose, area})
    );

    // Stage valid flags and the class sequence
    logic       decode_valid;
    logic       product_valid;
    logic       deposit_valid;
    logic       column_valid;
    logic       current_valid;
    logic [1:0] current_class;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_valid  <= 1'b0;
            product_valid <= 1'b0;
            deposit_valid <= 1'b0;
            column_valid  <= 1'b0;
            current_valid <= 1'b0;
            current_class <= 2'd0;
        end else if (advance) begin
            decode_valid  <= record_valid;
            product_valid <= decode_valid;
            deposit_valid <= product_valid;
            column_valid  <= deposit_valid;
            if (record_valid) begin
                current_valid <= 1'b1;
                current_class <= 2'd0;
            end else if (current_valid) begin
                current_valid <= current_class != 2'd3;
                current_class <= current_class + 2'd1;
            end
        end
    end

    // The deposit shares one multiplier over three edges and reads the window fields until the energy
    // edge, which holds only while records arrive four advance edges apart, so that spacing is checked.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(record_valid & (decode_valid | product_valid | deposit_valid)))
                else $error("record at decode less than four advance edges after the one before");
        end
    end

    // Column and row pairs by parity: classes 1 and 3 take the outer columns, 2 and 3 the outer rows
    logic       outer_columns;
    logic       outer_rows;
    logic [4:0] column_half;
    logic [3:0] row_half;
    logic [1:0][4:0] column_index;
    logic [1:0][1:0] column_offset;
    logic [1:0][3:0] row_index;
    logic [1:0][1:0] row_offset;

    assign outer_columns = current_class[0];
    assign outer_rows    = current_class[1];
    assign column_half   = window_column[5:1];
    assign row_half      = window_row[4:1];

    always_comb begin
        if (outer_columns) begin
            column_index[0]  = column_half + {4'd0, ~window_column[0]};
            column_index[1]  = window_column[0] ? column_half + 5'd1 : column_half - 5'd1;
            column_offset[0] = window_column[0] ? 2'd0 : 2'd3;
            column_offset[1] = window_column[0] ? 2'd3 : 2'd0;
        end else begin
            column_index[0]  = column_half + {4'd0, window_column[0]};
            column_index[1]  = column_half;
            column_offset[0] = window_column[0] ? 2'd2 : 2'd1;
            column_offset[1] = window_column[0] ? 2'd1 : 2'd2;
        end
    end

    always_comb begin
        if (outer_rows) begin
            row_index[0]  = row_half + {3'd0, ~window_row[0]};
            row_index[1]  = window_row[0] ? row_half + 4'd1 : row_half - 4'd1;
            row_offset[0] = window_row[0] ? 2'd0 : 2'd3;
            row_offset[1] = window_row[0] ? 2'd3 : 2'd0;
        end else begin
            row_index[0]  = row_half + {3'd0, window_row[0]};
            row_index[1]  = row_half;
            row_offset[0] = window_row[0] ? 2'd2 : 2'd1;
            row_offset[1] = window_row[0] ? 2'd1 : 2'd2;
        end
    end

    // Recycle stamps and live flags of the ring columns
    logic [63:0]       recycle_mask;
    logic [11:0]       recycle_time;
    logic [63:0][11:0] stamp;
    logic [63:0]       live;
    logic [1:0][11:0]  pair_stamp;
    logic [1:0]        pair_live;

    assign pair_stamp[0] = stamp[{column_index[0], 1'b0}];
    assign pair_stamp[1] = stamp[{column_index[1], 1'b1}];
    assign pair_live[0]  = live[{column_index[0], 1'b0}];
    assign pair_live[1]  = live[{column_index[1], 1'b1}];

    // Commands per bank, bank = {row parity, column parity}
    logic [3:0]       bank_in_grid;
    logic [3:0][8:0]  bank_addr;
    logic [3:0]       bank_live;
    logic [3:0][11:0] bank_col_age;

    for (genvar b = 0; b < 4; b++) begin : gen_bank_command
        localparam int CP = b % 2;
        localparam int RP = b / 2;

        logic recycled;

        assign recycled        = window_column_recycled[column_offset[CP]];
        assign bank_in_grid[b] = window_column_in_grid[column_offset[CP]] & window_row_in_grid[row_offset[RP]];
        assign bank_addr[b]    = {row_index[RP], column_index[CP]};
        assign bank_live[b]    = recycled | pair_live[CP];
        assign bank_col_age[b] = recycled ? 12'd0 : window_time - pair_stamp[CP];
    end

    logic command_enable;

    assign command_enable = advance & current_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end else if (advance) begin
            cmd_valid <= current_valid;
        end
    end

    rhc_gated_reg #(
        .WIDTH (106)
    ) u_command (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (command_enable),
        .test_enable (test_enable),
        .d           ({current_class, window_time, bank_in_grid, bank_addr, bank_live, bank_col_age}),
        .q           ({cmd_class, cmd_time, cmd_in_grid, cmd_addr, cmd_live, cmd_col_age})
    );

    // Columns that the scroll hands over, from the old base up to the new one on the ring
    // The run covers ring columns old .. new - 1, which wraps past column 63 when the new base's ring
    // column lies below the old one, and a distance of 64 or more covers the whole ring. Without a
    // scroll the distance is zero and so is the mask.
    logic [10:0] scroll_distance;
    logic [5:0]  run_start;
    logic [5:0]  run_end;
    logic        run_all;
    logic        run_wraps;
    logic [63:0] start_edge;
    logic [63:0] end_edge;
    logic [63:0] scroll_mask;
    logic [63:0] recycle_mask_next;
    logic        recycle_time_enable;

    assign scroll_distance = base - window_old_base;
    assign run_start       = window_old_base[5:0];
    assign run_end         = base[5:0];
    assign run_all         = scroll_distance[10:6] != 5'd0;
    assign run_wraps       = run_end < run_start;

    for (genvar i = 0; i < 64; i++) begin : gen_scroll_mask
        assign start_edge[i]  = 6'(i) >= run_start;
        assign end_edge[i]    = 6'(i) >= run_end;
        assign scroll_mask[i] = run_all | (run_wraps ? start_edge[i] | ~end_edge[i] : start_edge[i] & ~end_edge[i]);
    end

    assign recycle_mask_next   = decode_valid ? scroll_mask : {64{stripe_start}};
    assign recycle_time_enable = advance & (decode_valid | stripe_start);

    rhc_gated_reg #(
        .WIDTH       (64),
        .HAS_RESET   (1'b1)
    ) u_recycle_mask (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance),
        .test_enable (test_enable),
        .d           (recycle_mask_next),
        .q           (recycle_mask)
    );

    rhc_gated_reg #(
        .WIDTH (12)
    ) u_recycle_time (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (recycle_time_enable),
        .test_enable (test_enable),
        .d           (decode_valid ? window_time : shot_clock),
        .q           (recycle_time)
    );

    // Live sweep, one column per advance cycle. A column is retired at age 3072 rather than 2048,
    // because the shot whose commands are still going out trails the shot clock by one step.
    logic [5:0]  sweep_column;
    logic [11:0] sweep_age;
    logic        sweep_retire;

    assign sweep_age    = shot_clock - stamp[sweep_column];
    assign sweep_retire = sweep_age >= 12'd3072;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_column <= '0;
        end else if (advance) begin
            sweep_column <= sweep_column + 6'd1;
        end
    end

    for (genvar p = 0; p < 64; p++) begin : gen_column
        logic stamp_enable;

        assign stamp_enable = advance & recycle_mask[p];

        rhc_gated_reg #(
            .WIDTH     (12),
            .HAS_RESET (1'b1)
        ) u_stamp (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (stamp_enable),
            .test_enable (test_enable),
            .d           (recycle_time),
            .q           (stamp[p])
        );

        logic live_flag;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                live_flag <= 1'b0;
            end else if (advance) begin
                live_flag <= recycle_mask[p] | (live_flag & ~(sweep_retire & (sweep_column == 6'(p))));
            end
        end

        assign live[p] = live_flag;
    end

    // Deposit: dose * scale * width * height, rounded at bit 24 and saturated to 20 bits
    // One 16 x 16 multiplier takes dose * scale at decode, then the low and the high half of the scaled
    // dose times the area on the next two edges. Bits 15:0 of the low product sit below every later
    // term and cannot carry into the rounded result, so only its upper half is added back, with the
    // rounding bit, in the multiplier's own adder tree. The sum stays below 2^32. The stage flags
    // choose the operands, and the record's operands are the default, to keep record_valid out of it.
    logic [15:0] multiplier_a;
    logic [15:0] multiplier_b;
    logic [15:0] multiplier_addend;
    logic [7:0]  multiplier_round;
    logic [31:0] partial;
    logic [19:0] deposit;
    logic        deposit_over;
    logic        product_enable;
    logic        deposit_enable;

    always_comb begin
        if (decode_valid) begin
            multiplier_a = scaled_dose[15:0];
        end else if (product_valid) begin
            multiplier_a = scaled_dose[31:16];
        end else begin
            multiplier_a = shot_dose;
        end
    end

    assign multiplier_b      = (decode_valid | product_valid) ? area : dep_scale;
    assign multiplier_addend = product_valid ? partial[31:16] : 16'd0;
    assign multiplier_round  = {product_valid, 7'd0};
    assign multiplier_out    = multiplier_a * multiplier_b + {16'd0, multiplier_addend} + {24'd0, multiplier_round};

    assign product_enable = advance & decode_valid;

    rhc_gated_reg #(
        .WIDTH (32)
    ) u_partial (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (product_enable),
        .test_enable (test_enable),
        .d           (multiplier_out),
        .q           (partial)
    );

    // The saturation is kept as a flag and applied where the deposit enters the share products.
    assign deposit_enable = advance & product_valid;

    rhc_gated_reg #(
        .WIDTH (21)
    ) u_deposit (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (deposit_enable),
        .test_enable (test_enable),
        .d           ({multiplier_out[31:28] != 4'd0, multiplier_out[27:8]}),
        .q           ({deposit_over, deposit})
    );

    // Bilinear weights, U1.12, one row of banks per edge: row parity 0 at the deposit edge, 1 after it
    // In each row the far column takes fx * wy and the near column 64 * wy - fx * wy.
    logic             weight_row;
    logic [6:0]       weight_y;
    logic [12:0]      weight_far;
    logic [12:0]      weight_near;
    logic [1:0][12:0] weight_next;
    logic [1:0][12:0] weight;
    logic             weight_enable;

    assign weight_row  = deposit_valid;
    assign weight_y    = (window_row[0] ^ weight_row) ? {1'b0, fraction_y} : 7'd64 - {1'b0, fraction_y};
    assign weight_far  = fraction_x * weight_y;
    assign weight_near = {weight_y, 6'd0} - weight_far;

    for (genvar m = 0; m < 2; m++) begin : gen_weight
        localparam logic CP = 1'(m);

        assign weight_next[m] = (window_column[0] ^ CP) ? weight_far : weight_near;
    end

    assign weight_enable = advance & (product_valid | deposit_valid);

    rhc_gated_reg #(
        .WIDTH (26)
    ) u_weight (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (weight_enable),
        .test_enable (test_enable),
        .d           (weight_next),
        .q           (weight)
    );

    // Shares, rounded at bit 12: banks 0 and 1 one edge early and held, banks 2 and 3 at the energy edge
    logic [19:0]      deposit_level;
    logic [1:0][19:0] share;
    logic [1:0][19:0] share_low;
    logic             share_enable;
    logic             energy_enable;

    assign deposit_level = deposit | {20{deposit_over}};

    for (genvar m = 0; m < 2; m++) begin : gen_share
        assign share[m] = 20'((deposit_level * weight[m] + 33'd2048) >> 12);
    end

    assign share_enable = advance & deposit_valid;

    rhc_gated_reg #(
        .WIDTH (40)
    ) u_share_low (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (share_enable),
        .test_enable (test_enable),
        .d           (share),
        .q           (share_low)
    );

    assign energy_enable = advance & column_valid;

    rhc_gated_reg #(
        .WIDTH (80)
    ) u_energy (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (energy_enable),
        .test_enable (test_enable),
        .d           ({share, share_low}),
        .q           (dep_energy)
    );

    // Grid clear after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_addr   <= '0;
        end else if (advance & clear_active) begin
            clear_active <= clear_addr != 9'd511;
            clear_addr   <= clear_addr + 9'd1;
        end
    end

endmodule
