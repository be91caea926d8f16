// Proof models of the grid bank and the kit's 4-to-1 multiplexer
// A port's read data changes only at an edge where that port is selected, as in the macro, and takes
// any value there. Both lanes of the miter are handed the same value, which the miter allows only while
// their bank commands agree.
module rhc_sram (
    input  logic        clk,
    input  logic        test_hold,
    input  logic        a_enable,
    input  logic [8:0]  a_addr,
    output logic [31:0] a_rdata,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    wire [31:0] a_fresh;
    wire [31:0] b_fresh;

    always_ff @(posedge clk) begin
        if (a_enable & ~test_hold) a_rdata <= a_fresh;
        if (b_enable & ~test_hold) b_rdata <= b_fresh;
    end

endmodule

module sg13g2_mux4_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic A2,
    input  logic A3,
    input  logic S0,
    input  logic S1
);
    assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule
