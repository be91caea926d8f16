// Core side of the bus handshake: one access per request, answered from registers held until the next one
module rhc_cdc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    output logic        acknowledge,
    output logic        access,
    input  logic [31:0] access_rdata,
    input  logic        access_error,
    output logic [31:0] response_rdata,
    output logic        response_error
);

    logic request_sync;

    rhc_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign access = request_sync & ~acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // The response has no reset: it loads only with an access, so a fabric reset never disturbs it.
    always_ff @(posedge clk) begin
        if (access) begin
            response_rdata <= access_rdata;
            response_error <= access_error;
        end
    end

endmodule
