// Two-port 512 x 32 SRAM: port A reads, port B reads or writes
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

    logic a_select;
    logic b_select;

    // Both ports stay idle while scan shifts, since the macro is outside the chains.
    assign a_select = a_enable & ~test_hold;
    assign b_select = b_enable & ~test_hold;

    // The read-delay trim pins stay at 1 and the BIST port is unused, as the macro's datasheet asks.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_select),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_select),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
