// Activity monitors bound into the design for tests/power/run.sh

// Accesses and pin toggles of one SRAM macro
module rhc_power_macro (
    input logic        clk,
    input logic        a_select,
    input logic [8:0]  a_addr,
    input logic [31:0] a_rdata,
    input logic        b_select,
    input logic        b_write,
    input logic [8:0]  b_addr,
    input logic [31:0] b_wdata,
    input logic [31:0] b_rdata
);

    longint a_reads = 0;
    longint b_reads = 0;
    longint b_writes = 0;
    longint both_ports = 0;
    longint a_addr_toggles = 0;
    longint a_dout_toggles = 0;
    longint b_addr_toggles = 0;
    longint b_din_toggles = 0;
    longint b_dout_toggles = 0;
    longint a_select_toggles = 0;
    longint b_select_toggles = 0;
    longint a_repeats = 0;

    bit          started = 1'b0;
    bit          a_select_last;
    bit          b_select_last;
    logic [8:0]  recent_addr [4];
    bit   [3:0]  recent_valid = 4'd0;
    bit          repeated;
    logic [8:0]  a_addr_last;
    logic [31:0] a_rdata_last;
    logic [8:0]  b_addr_last;
    logic [31:0] b_wdata_last;
    logic [31:0] b_rdata_last;

    // Port A of every macro only reads (A_WEN is tied low), so a select on A is a read.
    always @(posedge clk) begin
        if (a_select) begin
            a_reads++;
        end
        if (b_select & !b_write) begin
            b_reads++;
        end
        if (b_select & b_write) begin
            b_writes++;
        end
        if (a_select & b_select) begin
            both_ports++;
        end

        // A read of an address that one of this port's last four reads already fetched
        if (a_select) begin
            repeated = 1'b0;
            for (int i = 0; i < 4; i++) begin
                repeated |= recent_valid[i] & (recent_addr[i] == a_addr);
            end
            if (repeated) begin
                a_repeats++;
            end
            recent_addr[3] = recent_addr[2];
            recent_addr[2] = recent_addr[1];
            recent_addr[1] = recent_addr[0];
            recent_addr[0] = a_addr;
            recent_valid = {recent_valid[2:0], 1'b1};
        end

        if (started) begin
            a_addr_toggles += longint'($countones(a_addr ^ a_addr_last));
            a_dout_toggles += longint'($countones(a_rdata ^ a_rdata_last));
            b_addr_toggles += longint'($countones(b_addr ^ b_addr_last));
            b_din_toggles += longint'($countones(b_wdata ^ b_wdata_last));
            b_dout_toggles += longint'($countones(b_rdata ^ b_rdata_last));
            a_select_toggles += (a_select != a_select_last) ? 1 : 0;
            b_select_toggles += (b_select != b_select_last) ? 1 : 0;
        end

        started = 1'b1;
        a_addr_last = a_addr;
        a_rdata_last = a_rdata;
        b_addr_last = b_addr;
        b_wdata_last = b_wdata;
        b_rdata_last = b_rdata;
        a_select_last = a_select;
        b_select_last = b_select;
    end

    final begin
        $display("POWER macro %m a_reads %0d b_reads %0d b_writes %0d both %0d a_addr %0d a_dout %0d b_addr %0d b_din %0d b_dout %0d a_men %0d b_men %0d a_repeats %0d",
            a_reads, b_reads, b_writes, both_ports, a_addr_toggles, a_dout_toggles, b_addr_toggles, b_din_toggles,
            b_dout_toggles, a_select_toggles, b_select_toggles, a_repeats);
    end

endmodule

// Port B of one grid bank by cause, and the scrub window check
// A port B access is expected only while the clear runs, in the four advance edges after a step of the shot
// time T, or when an update or a scrub write is due. T is watched at its register's output, so the check does
// not depend on how the RTL builds its window.
module rhc_power_bank (
    input logic        clk,
    input logic        advance,
    input logic [11:0] time_now,
    input logic        clear_active,
    input logic        update_due,
    input logic        scrub_write,
    input logic        b_select,
    input logic        b_write
);

    longint clear_writes = 0;
    longint update_writes = 0;
    longint scrub_writes = 0;
    longint window_reads = 0;
    longint outside_reads = 0;
    longint outside_accesses = 0;
    longint cycle = 0;

    bit          started = 1'b0;
    logic [11:0] time_last;
    bit          advance_last = 1'b0;
    int          edges_since_step = 4;
    bit          allowed;
    string       kind;

    always @(posedge clk) begin
        cycle++;

        // Advance edges since T last stepped, as seen in this cycle
        if (started & (time_now != time_last)) begin
            edges_since_step = 0;
        end else if (advance_last & (edges_since_step < 4)) begin
            edges_since_step++;
        end
        started = 1'b1;
        time_last = time_now;
        advance_last = advance;

        if (b_select) begin
            if (b_write & clear_active) begin
                clear_writes++;
            end else if (b_write & update_due) begin
                update_writes++;
            end else if (b_write) begin
                scrub_writes++;
            end else if (edges_since_step < 4) begin
                window_reads++;
            end else begin
                outside_reads++;
            end

            allowed = clear_active | (edges_since_step < 4) | update_due | scrub_write;
            if (!allowed) begin
                outside_accesses++;
                kind = b_write ? "write" : "read";
                if (outside_accesses <= 3) begin
                    $display("POWER outside %m cycle %0d at %0.3f ns: port B %0s, T stepped %0d or more advance edges ago",
                        cycle, $realtime, kind, edges_since_step);
                end
            end
        end
    end

    final begin
        $display("POWER bank %m clear_writes %0d update_writes %0d scrub_writes %0d window_reads %0d outside_reads %0d outside %0d",
            clear_writes, update_writes, scrub_writes, window_reads, outside_reads, outside_accesses);
    end

endmodule

// Pipeline occupancy, stalls and idle cycles of the core
module rhc_power_pipeline (
    input logic       clk,
    input logic       advance,
    input logic       clear_active,
    input logic [9:0] buffer_count,
    input logic       read_request,
    input logic       read_valid,
    input logic       record_valid,
    input logic       cmd_valid,
    input logic       fetch_valid,
    input logic       cell_valid,
    input logic       term_valid,
    input logic       product_valid,
    input logic       acc_valid,
    input logic       out_valid,
    input logic       output_empty,
    input logic       shot_out_valid,
    input logic       shot_out_ready,
    input logic [3:0] bank_b_read
);

    longint cycles = 0;
    longint stalled = 0;
    longint clearing = 0;
    longint record_cycles = 0;
    longint cmd_cycles = 0;
    longint fetch_cycles = 0;
    longint cell_cycles = 0;
    longint term_cycles = 0;
    longint product_cycles = 0;
    longint out_cycles = 0;
    longint shot_out_cycles = 0;
    longint idle = 0;
    longint delivered = 0;
    longint idle_b_reads = 0;

    logic busy;

    // The output ring holds every shot from decode to the output register, so with the buffer's read side
    // and the decode input it covers every stage.
    assign busy = (buffer_count != 10'd0) | read_request | read_valid | record_valid | ~output_empty | cmd_valid
        | fetch_valid | cell_valid | term_valid | product_valid | acc_valid | out_valid | shot_out_valid;

    always @(posedge clk) begin
        cycles++;
        stalled += advance ? 0 : 1;
        clearing += clear_active ? 1 : 0;
        record_cycles += record_valid ? 1 : 0;
        cmd_cycles += cmd_valid ? 1 : 0;
        fetch_cycles += fetch_valid ? 1 : 0;
        cell_cycles += cell_valid ? 1 : 0;
        term_cycles += term_valid ? 1 : 0;
        product_cycles += product_valid ? 1 : 0;
        out_cycles += out_valid ? 1 : 0;
        shot_out_cycles += shot_out_valid ? 1 : 0;
        delivered += (shot_out_valid & shot_out_ready) ? 1 : 0;
        if (!busy & !clear_active) begin
            idle++;
            idle_b_reads += longint'($countones(bank_b_read));
        end
    end

    final begin
        $display("POWER pipeline cycles %0d stalled %0d clear %0d record %0d cmd %0d fetch %0d cell %0d term %0d product %0d out %0d shot_out %0d idle %0d delivered %0d idle_b_reads %0d",
            cycles, stalled, clearing, record_cycles, cmd_cycles, fetch_cycles, cell_cycles, term_cycles, product_cycles,
            out_cycles, shot_out_cycles, idle, delivered, idle_b_reads);
    end

endmodule

bind rhc_sram rhc_power_macro u_power_macro (
    .clk      (clk),
    .a_select (a_select),
    .a_addr   (a_addr),
    .a_rdata  (a_rdata),
    .b_select (b_select),
    .b_write  (b_write),
    .b_addr   (b_addr),
    .b_wdata  (b_wdata),
    .b_rdata  (b_rdata)
);

bind rhc_lane rhc_power_bank u_power_bank (
    .clk          (clk),
    .advance      (advance),
    .time_now     (time_now),
    .clear_active (clear_active),
    .update_due   (update_due),
    .scrub_write  (scrub_write),
    .b_select     (u_bank.b_select),
    .b_write      (u_bank.b_write)
);

bind rhc rhc_power_pipeline u_power_pipeline (
    .clk            (clk),
    .advance        (advance),
    .clear_active   (clear_active),
    .buffer_count   (buffer_count),
    .read_request   (u_inbuf.read_request),
    .read_valid     (u_inbuf.read_valid),
    .record_valid   (record_valid),
    .cmd_valid      (cmd_valid),
    .fetch_valid    (gen_lane[0].u_lane.fetch_valid),
    .cell_valid     (gen_lane[0].u_lane.cell_valid),
    .term_valid     (gen_lane[0].u_lane.term_valid),
    .product_valid  (gen_lane[0].u_lane.product_valid),
    .acc_valid      (gen_lane[0].u_lane.acc_valid),
    .out_valid      (out_valid),
    .output_empty   (output_empty),
    .shot_out_valid (shot_out_valid),
    .shot_out_ready (shot_out_ready),
    .bank_b_read    ({gen_lane[3].u_lane.u_bank.b_select & ~gen_lane[3].u_lane.u_bank.b_write,
                      gen_lane[2].u_lane.u_bank.b_select & ~gen_lane[2].u_lane.u_bank.b_write,
                      gen_lane[1].u_lane.u_bank.b_select & ~gen_lane[1].u_lane.u_bank.b_write,
                      gen_lane[0].u_lane.u_bank.b_select & ~gen_lane[0].u_lane.u_bank.b_write})
);
