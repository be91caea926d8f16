// Scrub window: the four advance edges after each step of the shot time
module rhc_scrub_window (
    input  logic clk,
    input  logic rst_n,
    input  logic advance,
    input  logic record_valid,
    input  logic stripe_pending,
    output logic scrub_enable,
    output logic step_allowed
);

    // The scrub only has to keep pace with T, which steps at the same edge as decode's shot clock, so the grid
    // banks' port B rests while the block is idle.
    logic [2:0] scrub_credit;
    logic       time_step;

    // A stripe start waits for the last of the four scrub edges of the previous step, since starts are not
    // spaced by the input buffer's read pacing as shots are.
    assign step_allowed = scrub_credit <= 3'd1;
    assign time_step    = record_valid | (stripe_pending & step_allowed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_credit <= 3'd0;
        end else if (advance & time_step) begin
            scrub_credit <= 3'd4;
        end else if (advance & (scrub_credit != 3'd0)) begin
            scrub_credit <= scrub_credit - 3'd1;
        end
    end

    assign scrub_enable = scrub_credit != 3'd0;

endmodule
