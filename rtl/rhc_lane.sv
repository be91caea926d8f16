// Evaluation lane with its own grid bank
//
// Port A reads one window cell per commanded edge. Two edges later the lane has the cell's age, its zero
// rule and its weight from the broadcast row, then the rounded product, and after the fourth class the
// window's partial sum. The class-0 product plus the deposit share goes back through port B four edges after
// its read, and a read that meets that write on one address takes the write data instead of the macro's.
// Port B also clears the bank after reset and, in edges left free while decode allows it, scrubs words that are
// too old to be read.
module rhc_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         test_enable,
    input  logic         cmd_valid,
    input  logic [1:0]   cmd_class,
    input  logic [11:0]  cmd_time,
    input  logic         cmd_in_grid,
    input  logic [8:0]   cmd_addr,
    input  logic         cmd_live,
    input  logic [11:0]  cmd_col_age,
    input  logic [223:0] weight_row,
    input  logic [19:0]  dep_energy,
    input  logic [11:0]  time_now,
    input  logic         scrub_enable,
    input  logic         clear_active,
    input  logic [8:0]   clear_addr,
    output logic [21:0]  acc,
    output logic         acc_valid
);

    // The scrub waits 64 units past the read limit of 2048, because decode may already have moved
    // time_now on while an earlier shot still has reads to make.
    localparam logic [11:0] SCRUB_AGE = 12'd2112;

    localparam logic [19:0] ENERGY_MAX = 20'hFFFFF;

    logic        port_a_enable;
    logic [31:0] port_a_data;
    logic        port_b_enable;
    logic        port_b_write;
    logic [8:0]  port_b_addr;
    logic [31:0] port_b_wdata;
    logic [31:0] port_b_data;

    logic        update_due;
    logic        update_write;
    logic [8:0]  update_addr;
    logic [11:0] update_time;
    logic [19:0] update_energy;
    logic [31:0] update_word;

    logic        read_wanted;
    logic        read_bypass;
    logic        read_request;

    logic        fetch_valid;
    logic [1:0]  fetch_class;
    logic        fetch_in_grid;
    logic        fetch_live;
    logic        fetch_bypass;
    logic        fetch_read;
    logic [10:0] fetch_col_age;
    logic [31:0] bypass_word;

    logic        cell_valid;
    logic [1:0]  cell_class;
    logic        cell_in_grid;
    logic        cell_live;
    logic        cell_bypass;
    logic [11:0] cell_time;
    logic [10:0] cell_col_age;
    logic [31:0] cell_read_word;
    logic [31:0] cell_word;
    logic [11:0] cell_age;
    logic        cell_zero;
    logic [13:0] cell_row_weight;
    logic [13:0] cell_weight;
    logic [14:0] cell_digit_bits;
    logic [6:0]  cell_single;
    logic [6:0]  cell_double;
    logic [6:0]  cell_negative;

    logic        term_valid;
    logic [1:0]  term_class;
    logic        term_in_grid;
    logic [19:0] term_energy;
    logic        term_top;
    logic [6:0]  term_single;
    logic [6:0]  term_double;
    logic [6:0]  term_negative;
    logic [6:0][21:0] partial;
    logic [33:0] product_sum;

    logic        product_valid;
    logic [1:0]  product_class;
    logic        product_in_grid;
    logic        product_first;
    logic [19:0] product;
    logic [21:0] sum_base;
    logic [21:0] sum;
    logic [21:0] acc_next;

    logic        scrub_write;
    logic        scrub_read;
    logic [8:0]  scrub_addr;
    logic        scrub_read_pending;
    logic [8:0]  scrub_read_addr;
    logic        scrub_word_valid;
    logic        scrub_word_stale;
    logic [8:0]  scrub_word_addr;
    logic [31:0] scrub_word;
    logic [11:0] scrub_word_age;
    logic        scrub_word_due;
    logic        scrub_word_moves;
    logic        scrub_word_holds;
    logic        scrub_word_loads;
    logic        scrub_pending;
    logic [8:0]  scrub_pending_addr;
    logic        scrub_pending_frees;
    logic        scrub_pending_blocked;
    logic        update_meets_read;
    logic        update_meets_word;
    logic        update_meets_pending;

    // Grid bank
    rhc_sram u_bank (
        .clk       (clk),
        .test_hold (test_enable),
        .a_enable  (port_a_enable),
        .a_addr    (cmd_addr),
        .a_rdata   (port_a_data),
        .b_enable  (port_b_enable),
        .b_write   (port_b_write),
        .b_addr    (port_b_addr),
        .b_wdata   (port_b_wdata),
        .b_rdata   (port_b_data)
    );

    // Class-0 write-back
    assign update_due = product_valid & product_first & product_in_grid;
    assign update_write = update_due & ~clear_active;
    assign update_energy = sum[20] ? ENERGY_MAX : sum[19:0];
    assign update_word = {update_time, update_energy};

    rhc_gated_reg #(
        .WIDTH (21)
    ) u_update_target (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & cmd_valid & (cmd_class == 2'd0)),
        .test_enable (test_enable),
        .d           ({cmd_addr, cmd_time}),
        .q           ({update_addr, update_time})
    );

    // Window read with bypass
    // The macro does not resolve a read and a write of one address at one edge, so such a read is
    // dropped and the lane keeps the word being written instead.
    assign read_wanted = cmd_valid & cmd_in_grid;
    assign read_bypass = read_wanted & update_write & (cmd_addr == update_addr);
    assign read_request = read_wanted & ~read_bypass;
    assign port_a_enable = advance & read_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_class <= 2'd0;
            fetch_in_grid <= 1'b0;
            fetch_live <= 1'b0;
            fetch_bypass <= 1'b0;
            fetch_read <= 1'b0;
        end else if (advance) begin
            fetch_valid <= cmd_valid;
            fetch_class <= cmd_class;
            fetch_in_grid <= cmd_in_grid;
            fetch_live <= cmd_live & ~cmd_col_age[11];
            fetch_bypass <= read_bypass;
            fetch_read <= read_request;
        end
    end

    // A column 2048 or more units old cannot hold a word that is younger than the column and still
    // counts, so its live flag is dropped and its age keeps 11 bits.
    rhc_gated_reg #(
        .WIDTH (11)
    ) u_fetch_col_age (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & cmd_valid),
        .test_enable (test_enable),
        .d           (cmd_col_age[10:0]),
        .q           (fetch_col_age)
    );

    rhc_gated_reg #(
        .WIDTH (32)
    ) u_bypass_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & read_bypass),
        .test_enable (test_enable),
        .d           (update_word),
        .q           (bypass_word)
    );

    // Read data capture
    // Nothing sits between the macro's output and this register, since the access leaves only about
    // half a nanosecond at the slow corner.
    rhc_gated_reg #(
        .WIDTH (32)
    ) u_cell_read_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & fetch_read),
        .test_enable (test_enable),
        .d           (port_a_data),
        .q           (cell_read_word)
    );

    // The update target's time serves as the fetch stage's shot time. It is loaded at the class-0 read
    // and reloaded at the next shot's, which comes four advance edges later at the earliest.
    rhc_gated_reg #(
        .WIDTH (23)
    ) u_cell_time (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & fetch_valid),
        .test_enable (test_enable),
        .d           ({update_time, fetch_col_age}),
        .q           ({cell_time, cell_col_age})
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
            cell_class <= 2'd0;
            cell_in_grid <= 1'b0;
            cell_live <= 1'b0;
            cell_bypass <= 1'b0;
        end else if (advance) begin
            cell_valid <= fetch_valid;
            cell_class <= fetch_class;
            cell_in_grid <= fetch_in_grid;
            cell_live <= fetch_live;
            cell_bypass <= fetch_bypass;
        end
    end

    // Age and zero rule
    assign cell_word = cell_bypass ? bypass_word : cell_read_word;
    assign cell_age = cell_time - cell_word[31:20];
    assign cell_zero = ~cell_in_grid | cell_age[11] | (cell_live & (cell_age[10:0] > cell_col_age));

    // Weight select
    // Every weight bit is selected through two levels of the kit's 4-to-1 multiplexers, because synthesis
    // builds the same 16-to-1 select from NAND gates with about six times the cells.
    for (genvar j = 0; j < 14; j++) begin : gen_weight_bit
        logic [3:0] quarter;

        for (genvar q = 0; q < 4; q++) begin : gen_quarter
            sg13g2_mux4_1 u_quarter (
                .A0 (weight_row[14 * (4 * q) + j]),
                .A1 (weight_row[14 * (4 * q + 1) + j]),
                .A2 (weight_row[14 * (4 * q + 2) + j]),
                .A3 (weight_row[14 * (4 * q + 3) + j]),
                .S0 (cell_age[7]),
                .S1 (cell_age[8]),
                .X  (quarter[q])
            );
        end

        sg13g2_mux4_1 u_bucket (
            .A0 (quarter[0]),
            .A1 (quarter[1]),
            .A2 (quarter[2]),
            .A3 (quarter[3]),
            .S0 (cell_age[9]),
            .S1 (cell_age[10]),
            .X  (cell_row_weight[j])
        );
    end

    // A cell that reads as zero gets weight zero, which makes its rounded product zero.
    assign cell_weight = cell_zero ? 14'd0 : cell_row_weight;

    // Radix-4 recoding of the weight
    // Bits 2i+1, 2i and 2i-1 give digit i from -2 to 2, so seven signed partial products and the top
    // weight bit replace fourteen rows in the product. The digits are registered ahead of the multiply
    // to keep their decode and fan-out out of that stage.
    assign cell_digit_bits = {cell_weight, 1'b0};

    for (genvar i = 0; i < 7; i++) begin : gen_digit
        logic [2:0] digit;

        assign digit = cell_digit_bits[2 * i +: 3];
        assign cell_single[i] = digit[1] ^ digit[0];
        assign cell_double[i] = (digit == 3'b100) | (digit == 3'b011);
        assign cell_negative[i] = digit[2];
    end

    rhc_gated_reg #(
        .WIDTH (42)
    ) u_term (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & cell_valid),
        .test_enable (test_enable),
        .d           ({cell_word[19:0], cell_weight[13], cell_single, cell_double, cell_negative}),
        .q           ({term_energy, term_top, term_single, term_double, term_negative})
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_class <= 2'd0;
            term_in_grid <= 1'b0;
        end else if (advance) begin
            term_valid <= cell_valid;
            term_class <= cell_class;
            term_in_grid <= cell_in_grid;
        end
    end

    // Rounded product
    // Each row's sign extension is replaced by its inverted sign bit, and the constant takes back the
    // 2^21 per row that this adds and holds the rounding half.
    localparam logic [33:0] PRODUCT_CONSTANT = 34'h2000 - (34'h1555 << 21);

    for (genvar i = 0; i < 7; i++) begin : gen_partial
        logic [21:0] magnitude;

        assign magnitude = ({22{term_single[i]}} & {2'd0, term_energy})
            | ({22{term_double[i]}} & {1'b0, term_energy, 1'b0});
        assign partial[i] = term_negative[i] ? ~magnitude : magnitude;
    end

    always_comb begin
        product_sum = PRODUCT_CONSTANT + (term_top ? {term_energy, 14'd0} : 34'd0);
        for (int i = 0; i < 7; i++) begin
            product_sum = product_sum + ({12'd0, ~partial[i][21], partial[i][20:0]} << (2 * i))
                + (34'(term_negative[i]) << (2 * i));
        end
    end

    rhc_gated_reg #(
        .WIDTH (20)
    ) u_product (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & term_valid),
        .test_enable (test_enable),
        .d           (product_sum[33:14]),
        .q           (product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_class <= 2'd0;
            product_in_grid <= 1'b0;
        end else if (advance) begin
            product_valid <= term_valid;
            product_class <= term_class;
            product_in_grid <= term_in_grid;
        end
    end

    // Window accumulator and update sum
    // One adder serves both. For class 0 it adds the deposit share to the product for the write-back,
    // and the accumulator starts from the product alone. The share is taken straight from decode's
    // register, which holds it from S+2 until the next shot's S+2, four advance edges later at the earliest.
    assign product_first = product_class == 2'd0;
    assign sum_base = product_first ? {2'd0, dep_energy} : acc;
    assign sum = sum_base + {2'd0, product};
    assign acc_next = product_first ? {2'd0, product} : sum;

    rhc_gated_reg #(
        .WIDTH     (22),
        .HAS_RESET (1'b1)
    ) u_acc (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & product_valid),
        .test_enable (test_enable),
        .d           (acc_next),
        .q           (acc)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else if (advance) begin
            acc_valid <= product_valid & (product_class == 2'd3);
        end
    end

    // Scrub decision
    // A word read by the scrub is zeroed only if it still holds energy, is old enough and no update has
    // written it since the scrub read it. One zero write waits in the pending slot; when a second one
    // finds the slot full, the read behind it is thrown away and the sweep steps back to repeat it.
    assign update_meets_read = update_write & (update_addr == scrub_read_addr);
    assign update_meets_word = update_write & (update_addr == scrub_word_addr);
    assign update_meets_pending = update_write & (update_addr == scrub_pending_addr);
    assign scrub_word_age = time_now - scrub_word[31:20];
    assign scrub_word_due = scrub_word_valid & ~scrub_word_stale & ~update_meets_word & (scrub_word[19:0] != 20'd0) & (scrub_word_age >= SCRUB_AGE);
    assign scrub_pending_blocked = read_wanted & (cmd_addr == scrub_pending_addr);
    assign scrub_write = ~clear_active & ~update_due & scrub_pending & ~scrub_pending_blocked;
    assign scrub_pending_frees = ~scrub_pending | scrub_write | update_meets_pending;
    assign scrub_word_moves = scrub_word_due & scrub_pending_frees;
    assign scrub_word_holds = scrub_word_due & ~scrub_pending_frees;
    assign scrub_word_loads = scrub_read_pending & ~scrub_word_holds;
    assign scrub_read = scrub_enable & ~clear_active & ~update_due & ~scrub_write & ~scrub_word_holds;

    // Port B: clear, then update, then scrub
    assign port_b_write = clear_active | update_due | scrub_write;
    assign port_b_enable = advance & (port_b_write | scrub_read);

    always_comb begin
        if (clear_active) begin
            port_b_addr = clear_addr;
        end else if (update_due) begin
            port_b_addr = update_addr;
        end else if (scrub_write) begin
            port_b_addr = scrub_pending_addr;
        end else begin
            port_b_addr = scrub_addr;
        end
    end

    assign port_b_wdata = update_write ? update_word : 32'd0;

    // Scrub sweep
    rhc_gated_reg #(
        .WIDTH (32)
    ) u_scrub_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & scrub_word_loads),
        .test_enable (test_enable),
        .d           (port_b_data),
        .q           (scrub_word)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_addr <= 9'd0;
            scrub_read_pending <= 1'b0;
            scrub_read_addr <= 9'd0;
        end else if (advance) begin
            if (scrub_read) begin
                scrub_addr <= scrub_addr + 9'd1;
            end else if (scrub_read_pending & scrub_word_holds) begin
                scrub_addr <= scrub_read_addr;
            end
            scrub_read_pending <= scrub_read;
            scrub_read_addr <= scrub_addr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_word_valid <= 1'b0;
            scrub_word_stale <= 1'b0;
            scrub_word_addr <= 9'd0;
        end else if (advance) begin
            if (clear_active) begin
                scrub_word_valid <= 1'b0;
            end else if (scrub_word_loads) begin
                scrub_word_valid <= 1'b1;
                scrub_word_stale <= update_meets_read;
                scrub_word_addr <= scrub_read_addr;
            end else if (!scrub_word_holds) begin
                scrub_word_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_pending <= 1'b0;
            scrub_pending_addr <= 9'd0;
        end else if (advance) begin
            if (clear_active) begin
                scrub_pending <= 1'b0;
            end else if (scrub_word_moves) begin
                scrub_pending <= 1'b1;
                scrub_pending_addr <= scrub_word_addr;
            end else if (scrub_pending_frees) begin
                scrub_pending <= 1'b0;
            end
        end
    end

    // Same-address collision check
    // The macro does not resolve a read and a write of one address at one edge, and its simulation model
    // hides that, so the bypass and the scrub postponement are checked here at every edge.
    always_ff @(posedge clk) begin
        assert (!(port_a_enable & port_b_enable & port_b_write & (cmd_addr == port_b_addr)))
            else $error("grid bank read and write of address %0d at one edge", cmd_addr);
    end

endmodule
