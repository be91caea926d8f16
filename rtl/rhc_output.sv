// Output stage and the ring of shot records in flight.
// A record enters the ring when it is decoded and is read twice: its dose goes to the correction with
// the lane sums, and the whole record goes out with the corrected dose. Four entries cover every shot
// between decode and output, since a shot spends 13 advance edges there and shots come four apart.
module rhc_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        test_enable,
    input  logic [63:0] record,
    input  logic        record_valid,
    input  logic        acc_valid,
    output logic [15:0] dose,
    input  logic        out_valid,
    input  logic [15:0] dose_out,
    output logic        shot_out_valid,
    output logic [63:0] shot_out_data,
    output logic        empty
);

    logic [2:0]       write_pointer;
    logic [2:0]       dose_pointer;
    logic [2:0]       shot_pointer;
    logic [3:0][63:0] entry;

    // Ring pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            dose_pointer  <= '0;
            shot_pointer  <= '0;
        end else if (advance) begin
            write_pointer <= write_pointer + {2'd0, record_valid};
            dose_pointer  <= dose_pointer + {2'd0, acc_valid};
            shot_pointer  <= shot_pointer + {2'd0, out_valid};
        end
    end

    // Ring entries
    for (genvar i = 0; i < 4; i++) begin : gen_entry
        logic entry_enable;

        assign entry_enable = advance & record_valid & (write_pointer[1:0] == 2'(i));

        rhc_gated_reg #(
            .WIDTH (64)
        ) u_entry (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (entry_enable),
            .test_enable (test_enable),
            .d           (record),
            .q           (entry[i])
        );
    end

    assign dose = entry[dose_pointer[1:0]][63:48];

    // Output registers
    logic output_enable;

    assign output_enable = advance & out_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_out_valid <= 1'b0;
        end else if (advance) begin
            shot_out_valid <= out_valid;
        end
    end

    rhc_gated_reg #(
        .WIDTH     (64),
        .HAS_RESET (1'b1)
    ) u_shot_out (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (output_enable),
        .test_enable (test_enable),
        .d           ({dose_out, entry[shot_pointer[1:0]][47:0]}),
        .q           (shot_out_data)
    );

    assign empty = (write_pointer == shot_pointer) & ~shot_out_valid;

endmodule
