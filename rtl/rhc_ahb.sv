// AHB-Lite slave on hclk: every transfer becomes one four-phase request to the core.
// The slave inserts wait states until the acknowledge returns and answers ERROR in two cycles for a
// refused access or while the core is in reset. The request registers have no reset and load only
// for a new transfer, so a fabric reset in mid-handshake can never change what the core applies.
module rhc_ahb (
    input  logic        hclk,
    input  logic        hresetn,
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
    input  logic        core_running,
    output logic        request,
    input  logic        acknowledge,
    output logic [11:0] request_addr,
    output logic        request_write,
    output logic [2:0]  request_size,
    output logic [31:0] request_wdata,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    typedef enum logic [2:0] {
        IDLE,
        START,
        WAIT,
        DONE,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ    = 2'b11;

    state_t state;
    state_t state_next;

    // Crossings from the core
    logic acknowledge_sync;
    logic core_ready;

    rhc_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // The core counts as in reset until the synchronizer has seen otherwise.
    rhc_sync u_core_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_running),
        .q     (core_ready)
    );

    // Transfer acceptance
    logic accepting;
    logic address_phase;
    logic request_start;
    logic request_done;
    logic request_abort;

    assign accepting     = (state == IDLE) | (state == DONE) | (state == ERROR_LAST);
    assign address_phase = accepting & ahb_hsel & ahb_hready & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ));
    assign request_start = (state == START) & core_ready & ~acknowledge_sync;
    assign request_done  = (state == WAIT) & acknowledge_sync;
    assign request_abort = (state == WAIT) & ~acknowledge_sync & ~core_ready;

    always_comb begin
        state_next = state;
        case (state)
            IDLE, DONE, ERROR_LAST: begin
                state_next = address_phase ? START : IDLE;
            end
            START: begin
                if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (request_start) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (request_done) begin
                    state_next = response_error ? ERROR_FIRST : DONE;
                end else if (request_abort) begin
                    state_next = ERROR_FIRST;
                end
            end
            ERROR_FIRST: begin
                state_next = ERROR_LAST;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state         <= IDLE;
            request       <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            state         <= state_next;
            request       <= request_start | (request & ~request_done & ~request_abort);
            ahb_hreadyout <= (state_next == IDLE) | (state_next == DONE) | (state_next == ERROR_LAST);
            ahb_hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
        end
    end

    // Request registers, loaded only for a new transfer
    always_ff @(posedge hclk) begin
        if (address_phase) begin
            request_addr  <= ahb_haddr;
            request_write <= ahb_hwrite;
            request_size  <= ahb_hsize;
        end
    end

    always_ff @(posedge hclk) begin
        if (request_start) begin
            request_wdata <= ahb_hwdata;
        end
    end

    // Read data
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hrdata <= '0;
        end else if (request_done & ~request_write) begin
            ahb_hrdata <= response_rdata;
        end
    end

endmodule
