// Original decode against a mutated copy, each seen through the lanes' zero rule
module miter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              advance,
    input  logic [63:0]       record,
    input  logic              record_valid,
    input  logic [15:0]       origin_x,
    input  logic [15:0]       origin_y,
    input  logic [2:0]        time_step,
    input  logic [15:0]       dep_scale,
    input  logic              stripe_write,
    input  logic [3:0][11:0]  word_stamp
);

    logic              stripe_pending [2];
    logic              clear_active [2];
    logic [8:0]        clear_addr [2];
    logic [11:0]       time_now [2];
    logic              cmd_valid [2];
    logic [1:0]        cmd_class [2];
    logic [11:0]       cmd_time [2];
    logic [3:0]        cmd_in_grid [2];
    logic [3:0][8:0]   cmd_addr [2];
    logic [3:0]        cmd_live [2];
    logic [3:0][11:0]  cmd_col_age [2];
    logic [3:0][19:0]  dep_energy [2];

    rhc_decode u_original (
        .clk            (clk),
        .rst_n          (rst_n),
        .advance        (advance),
        .test_enable    (1'b0),
        .record         (record),
        .record_valid   (record_valid),
        .origin_x       (origin_x),
        .origin_y       (origin_y),
        .time_step      (time_step),
        .dep_scale      (dep_scale),
        .stripe_write   (stripe_write),
        .stripe_pending (stripe_pending[0]),
        .clear_active   (clear_active[0]),
        .clear_addr     (clear_addr[0]),
        .time_now       (time_now[0]),
        .cmd_valid      (cmd_valid[0]),
        .cmd_class      (cmd_class[0]),
        .cmd_time       (cmd_time[0]),
        .cmd_in_grid    (cmd_in_grid[0]),
        .cmd_addr       (cmd_addr[0]),
        .cmd_live       (cmd_live[0]),
        .cmd_col_age    (cmd_col_age[0]),
        .dep_energy     (dep_energy[0])
    );

    rhc_decode_mutant u_mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .advance        (advance),
        .test_enable    (1'b0),
        .record         (record),
        .record_valid   (record_valid),
        .origin_x       (origin_x),
        .origin_y       (origin_y),
        .time_step      (time_step),
        .dep_scale      (dep_scale),
        .stripe_write   (stripe_write),
        .stripe_pending (stripe_pending[1]),
        .clear_active   (clear_active[1]),
        .clear_addr     (clear_addr[1]),
        .time_now       (time_now[1]),
        .cmd_valid      (cmd_valid[1]),
        .cmd_class      (cmd_class[1]),
        .cmd_time       (cmd_time[1]),
        .cmd_in_grid    (cmd_in_grid[1]),
        .cmd_addr       (cmd_addr[1]),
        .cmd_live       (cmd_live[1]),
        .cmd_col_age    (cmd_col_age[1]),
        .dep_energy     (dep_energy[1])
    );

    // Zero rule of rhc_lane for a word with any stamp: outside the grid, aged 2048 or more, or live and
    // older than its column. The live flag reaches nothing else in a lane.
    logic [3:0] zero [2];

    for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
        for (genvar b = 0; b < 4; b++) begin : gen_bank
            logic [11:0] age;

            assign age = cmd_time[copy] - word_stamp[b];
            assign zero[copy][b] = ~cmd_in_grid[copy][b] | age[11] | (cmd_live[copy][b] & (age > cmd_col_age[copy][b]));
        end
    end

    // From a core reset on, every output and every zero decision must agree
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) started <= 1'b1;
    end

    initial assume (!rst_n);

    always_comb begin
        if (started && rst_n) begin
            assert (stripe_pending[0] == stripe_pending[1]);
            assert (clear_active[0] == clear_active[1]);
            assert (clear_addr[0] == clear_addr[1]);
            assert (time_now[0] == time_now[1]);
            assert (cmd_valid[0] == cmd_valid[1]);
            assert (cmd_class[0] == cmd_class[1]);
            assert (cmd_time[0] == cmd_time[1]);
            assert (cmd_in_grid[0] == cmd_in_grid[1]);
            assert (cmd_addr[0] == cmd_addr[1]);
            assert (cmd_col_age[0] == cmd_col_age[1]);
            assert (dep_energy[0] == dep_energy[1]);
            assert (zero[0] == zero[1]);
        end
    end

endmodule
