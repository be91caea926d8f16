// Functional model of rhc_gated_reg for tests/rtl_equivalence/run.sh
// A gated bank loads on a clock edge when its enable or its test enable was high, as the kit's latch-based clock
// gate lets that edge through; this model writes it as an enable register, so that a bank behind a gate and an
// enable flip-flop can be proved equal.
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
    if (HAS_RESET) begin : gen_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) q <= RESET_VALUE;
            else if (enable | test_enable) q <= d;
        end
    end else begin : gen_plain
        always_ff @(posedge clk) begin
            if (enable | test_enable) q <= d;
        end
    end
endmodule
