// Register bank behind clock gates of at most 16 flip-flops each
module rhc_gated_reg #(
    parameter int               WIDTH       = 16,
    parameter bit               HAS_RESET   = 1'b0,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic             test_enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int GROUP  = 16;
    localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        localparam int LOW  = g * GROUP;
        localparam int HIGH = (LOW + GROUP > WIDTH) ? WIDTH - 1 : LOW + GROUP - 1;

        logic             gated_clk;
        logic [HIGH:LOW]  bits;

        rhc_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        if (HAS_RESET) begin : gen_reset
            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= RESET_VALUE[HIGH:LOW];
                end else begin
                    bits <= d[HIGH:LOW];
                end
            end
        end else begin : gen_plain
            always_ff @(posedge gated_clk) begin
                bits <= d[HIGH:LOW];
            end
        end

        assign q[HIGH:LOW] = bits;
    end

endmodule
