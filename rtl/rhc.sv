// Resist-heating dose corrector
module rhc #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        shot_in_valid,
    input  logic [63:0] shot_in_data,
    output logic        shot_in_ready,
    output logic        shot_out_valid,
    output logic [63:0] shot_out_data,
    input  logic        shot_out_ready,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // The stall reaches every enable through one gate at most, so it has nothing in front of it.
    logic advance;
    logic core_rst_n;

    assign advance  = shot_out_ready;
    assign scan_out = '0;

    rhc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    // Bus slave and handshake
    logic        request;
    logic        acknowledge;
    logic [11:0] request_addr;
    logic        request_write;
    logic [2:0]  request_size;
    logic [31:0] request_wdata;
    logic [31:0] response_rdata;
    logic        response_error;
    logic        access;
    logic [31:0] access_rdata;
    logic        access_error;

    rhc_ahb u_ahb (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .core_running   (core_rst_n),
        .request        (request),
        .acknowledge    (acknowledge),
        .request_addr   (request_addr),
        .request_write  (request_write),
        .request_size   (request_size),
        .request_wdata  (request_wdata),
        .response_rdata (response_rdata),
        .response_error (response_error)
    );

    rhc_cdc u_cdc (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .request        (request),
        .acknowledge    (acknowledge),
        .access         (access),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .response_rdata (response_rdata),
        .response_error (response_error)
    );

    // Registers
    logic        run;
    logic [2:0]  time_step;
    logic [15:0] dep_scale;
    logic [3:0]  sum_shift;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic        stripe_write;
    logic        stripe_pending;
    logic        clear_active;
    logic [8:0]  clear_addr;
    logic [9:0]  buffer_count;
    logic        inbuf_empty;
    logic        output_empty;
    logic [11:0] time_now;
    logic        weight_wr_en;
    logic [5:0]  weight_index;
    logic [13:0] weight_wr_data;
    logic [13:0] weight_rd_data;
    logic        pwl_wr_en;
    logic [4:0]  pwl_index;
    logic [31:0] pwl_wr_data;
    logic [31:0] pwl_rd_data;
    logic        clip;

    rhc_regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .access         (access),
        .access_write   (request_write),
        .access_addr    (request_addr),
        .access_size    (request_size),
        .access_wdata   (request_wdata),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .run            (run),
        .time_step      (time_step),
        .dep_scale      (dep_scale),
        .sum_shift      (sum_shift),
        .origin_x       (origin_x),
        .origin_y       (origin_y),
        .stripe_write   (stripe_write),
        .stripe_pending (stripe_pending),
        .clip           (clip),
        .clear_active   (clear_active),
        .buffer_count   (buffer_count),
        .inbuf_empty    (inbuf_empty),
        .output_empty   (output_empty),
        .shot_time      (time_now),
        .weight_wr_en   (weight_wr_en),
        .weight_index   (weight_index),
        .weight_wr_data (weight_wr_data),
        .weight_rd_data (weight_rd_data),
        .pwl_wr_en      (pwl_wr_en),
        .pwl_index      (pwl_index),
        .pwl_wr_data    (pwl_wr_data),
        .pwl_rd_data    (pwl_rd_data)
    );

    // Input buffer
    logic [63:0] record;
    logic        record_valid;

    rhc_inbuf u_inbuf (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .advance        (advance),
        .test_enable    (scan_en),
        .shot_in_valid  (shot_in_valid),
        .shot_in_data   (shot_in_data),
        .shot_in_ready  (shot_in_ready),
        .run            (run),
        .clearing       (clear_active),
        .stripe_pending (stripe_pending),
        .record         (record),
        .record_valid   (record_valid),
        .count          (buffer_count),
        .empty          (inbuf_empty)
    );

    // Decode and command stream
    logic                   scrub_enable;
    logic                   step_allowed;
    logic                   cmd_valid;
    logic [1:0]             cmd_class;
    logic [11:0]            cmd_time;
    logic [LANES-1:0]       cmd_in_grid;
    logic [LANES-1:0][8:0]  cmd_addr;
    logic [LANES-1:0]       cmd_live;
    logic [LANES-1:0][11:0] cmd_col_age;
    logic [LANES-1:0][19:0] dep_energy;

    rhc_decode u_decode (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .advance        (advance),
        .test_enable    (scan_en),
        .record         (record),
        .record_valid   (record_valid),
        .origin_x       (origin_x),
        .origin_y       (origin_y),
        .time_step      (time_step),
        .dep_scale      (dep_scale),
        .stripe_write   (stripe_write),
        .step_allowed   (step_allowed),
        .stripe_pending (stripe_pending),
        .clear_active   (clear_active),
        .clear_addr     (clear_addr),
        .time_now       (time_now),
        .cmd_valid      (cmd_valid),
        .cmd_class      (cmd_class),
        .cmd_time       (cmd_time),
        .cmd_in_grid    (cmd_in_grid),
        .cmd_addr       (cmd_addr),
        .cmd_live       (cmd_live),
        .cmd_col_age    (cmd_col_age),
        .dep_energy     (dep_energy)
    );

    rhc_scrub_window u_scrub_window (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .advance        (advance),
        .record_valid   (record_valid),
        .stripe_pending (stripe_pending),
        .scrub_enable   (scrub_enable),
        .step_allowed   (step_allowed)
    );

    // Weight table
    logic [223:0] weight_row;

    rhc_weights u_weights (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .advance     (advance),
        .test_enable (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_class   (cmd_class),
        .wr_en       (weight_wr_en),
        .wr_index    (weight_index),
        .wr_data     (weight_wr_data),
        .rd_index    (weight_index),
        .rd_data     (weight_rd_data),
        .weight_row  (weight_row)
    );

    // Lanes, one per grid bank
    logic [LANES-1:0][21:0] lane_acc;
    logic [LANES-1:0]       lane_acc_valid;

    for (genvar b = 0; b < LANES; b++) begin : gen_lane
        rhc_lane u_lane (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .advance      (advance),
            .test_enable  (scan_en),
            .cmd_valid    (cmd_valid),
            .cmd_class    (cmd_class),
            .cmd_time     (cmd_time),
            .cmd_in_grid  (cmd_in_grid[b]),
            .cmd_addr     (cmd_addr[b]),
            .cmd_live     (cmd_live[b]),
            .cmd_col_age  (cmd_col_age[b]),
            .weight_row   (weight_row),
            .dep_energy   (dep_energy[b]),
            .time_now     (time_now),
            .scrub_enable (scrub_enable),
            .clear_active (clear_active),
            .clear_addr   (clear_addr),
            .acc          (lane_acc[b]),
            .acc_valid    (lane_acc_valid[b])
        );
    end

    // Correction
    logic [15:0] ring_dose;
    logic [15:0] dose_out;
    logic        out_valid;

    rhc_correct u_correct (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .advance      (advance),
        .test_enable  (scan_en),
        .lane_acc     (lane_acc),
        .acc_valid    (lane_acc_valid[0]),
        .dose         (ring_dose),
        .sum_shift    (sum_shift),
        .pwl_wr_en    (pwl_wr_en),
        .pwl_wr_index (pwl_index),
        .pwl_wr_data  (pwl_wr_data),
        .pwl_rd_index (pwl_index),
        .pwl_rd_data  (pwl_rd_data),
        .dose_out     (dose_out),
        .out_valid    (out_valid),
        .clip         (clip)
    );

    // Output stage
    rhc_output u_output (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .advance        (advance),
        .test_enable    (scan_en),
        .record         (record),
        .record_valid   (record_valid),
        .acc_valid      (lane_acc_valid[0]),
        .dose           (ring_dose),
        .out_valid      (out_valid),
        .dose_out       (dose_out),
        .shot_out_valid (shot_out_valid),
        .shot_out_data  (shot_out_data),
        .empty          (output_empty)
    );

endmodule
