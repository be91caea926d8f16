// Weight table and row broadcast to the lanes
//
// The 64 weights (index bucket * 4 + class) sit in flip-flops written from the register block. For every
// window read the class is registered at the command edge, and one edge later the sixteen weights of that
// class are registered as the row that every lane indexes by its own age bucket in the same cycle.
module rhc_weights (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         test_enable,
    input  logic         cmd_valid,
    input  logic [1:0]   cmd_class,
    input  logic         wr_en,
    input  logic [5:0]   wr_index,
    input  logic [13:0]  wr_data,
    input  logic [5:0]   rd_index,
    output logic [13:0]  rd_data,
    output logic [223:0] weight_row
);

    logic [63:0][13:0] weight;
    logic              row_load;
    logic [1:0]        row_class;
    logic [3:0]        class_select;
    logic [223:0]      row_next;

    // Table
    for (genvar i = 0; i < 64; i++) begin : gen_entry
        rhc_gated_reg #(
            .WIDTH     (14),
            .HAS_RESET (1'b1)
        ) u_entry (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (wr_en & (wr_index == 6'(i))),
            .test_enable (test_enable),
            .d           (wr_data),
            .q           (weight[i])
        );
    end

    assign rd_data = weight[rd_index];

    // Class in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_load <= 1'b0;
            row_class <= 2'd0;
        end else if (advance) begin
            row_load <= cmd_valid;
            row_class <= cmd_class;
        end
    end

    // Row broadcast
    // The class select is written as a decoded AND-OR. Synthesis maps the indexed form to a mux tree of about
    // twice the cells.
    for (genvar c = 0; c < 4; c++) begin : gen_class
        assign class_select[c] = row_class == 2'(c);
    end

    for (genvar j = 0; j < 16; j++) begin : gen_row
        for (genvar b = 0; b < 14; b++) begin : gen_row_bit
            assign row_next[14 * j + b] = |({weight[4 * j + 3][b], weight[4 * j + 2][b], weight[4 * j + 1][b],
                                              weight[4 * j][b]} & class_select);
        end
    end

    rhc_gated_reg #(
        .WIDTH (224)
    ) u_row (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & row_load),
        .test_enable (test_enable),
        .d           (row_next),
        .q           (weight_row)
    );

endmodule
