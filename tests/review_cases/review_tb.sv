// Directed cases for the release 1.1 lane and correction changes, every output checked against the reference model
`timescale 1ns / 1ps

// Behavioural clock gate for simulation
// The kit's cell takes its inputs through specify-block delays, which Verilator ignores, so we use
// the same latch and AND here.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Behavioural 4-to-1 multiplexer, the kit cell that the lanes instantiate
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

module rhc_review_tb;
  import rhc_model_pkg::*;

  localparam bit [11:0] Ctrl = 12'h000;
  localparam bit [11:0] Stripe = 12'h004;
  localparam bit [11:0] Status = 12'h008;
  localparam bit [11:0] TimeStep = 12'h00C;
  localparam bit [11:0] DepScale = 12'h010;
  localparam bit [11:0] SumShift = 12'h014;
  localparam bit [11:0] Origin = 12'h018;
  localparam bit [11:0] Weight = 12'h100;
  localparam bit [11:0] Pwl = 12'h200;

  // Pins
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic shot_in_valid = 1'b0;
  logic [63:0] shot_in_data = '0;
  logic shot_in_ready;
  logic shot_out_valid;
  logic [63:0] shot_out_data;
  logic shot_out_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [8:0] scan_out;

  always #4.00 clk = ~clk;

  initial begin
    #3.217;
    forever #10.0 hclk = ~hclk;
  end

  rhc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .shot_in_valid (shot_in_valid),
    .shot_in_data  (shot_in_data),
    .shot_in_ready (shot_in_ready),
    .shot_out_valid(shot_out_valid),
    .shot_out_data (shot_out_data),
    .shot_out_ready(shot_out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out)
  );

  rhc_model model = new();

  // Tallies
  int errors = 0;
  int compared = 0;
  int hand_planned = 0;
  int hand_checked = 0;
  int cases_done = 0;
  string case_name = "start";

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED [%s] at %0.1f ns: %s", case_name, $realtime, message);
  endfunction

  task automatic abandon(string message);
    fail(message);
    $display("review_tb: abandoned, %0d errors", errors);
    $fatal(1, "review_tb: run abandoned");
  endtask

  // Shot traffic
  // A shot carries its hand value (negative for none) and the number of idle cycles to leave after it.
  typedef struct {
    bit [63:0] record;
    int hand;
    int gap;
    string label;
  } shot_t;

  shot_t offered[$];
  shot_t in_flight[$];
  int gap = 0;
  int stall_pattern = 0;
  bit [31:0] stall_state = 32'h1D87;
  bit in_fire;
  bit out_fire;
  longint cycle = 0;

  always @(negedge clk) begin
    if (stall_pattern == 0) begin
      shot_out_ready = 1'b1;
    end else begin
      stall_state = stall_state * 1103515245 + 12345;
      shot_out_ready = stall_state[20:16] >= 5'(stall_pattern);
    end

    if (gap > 0) begin
      gap--;
      shot_in_valid = 1'b0;
    end else if (offered.size() > 0) begin
      shot_in_valid = 1'b1;
      shot_in_data = offered[0].record;
    end else begin
      shot_in_valid = 1'b0;
    end

    in_fire = shot_in_valid && shot_in_ready;
    out_fire = shot_out_valid && shot_out_ready;
  end

  always @(posedge clk) begin
    cycle++;
    if (in_fire) begin
      shot_t shot;
      shot = offered.pop_front();
      gap = shot.gap;
      in_flight.push_back('{model.process(shot.record), shot.hand, 0, shot.label});
    end

    if (out_fire) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("output %h with no shot in flight", shot_out_data));
      end else begin
        shot_t shot;
        shot = in_flight.pop_front();
        compared++;
        if (shot_out_data !== shot.record) begin
          fail($sformatf("%s: got %h, model %h (dose %0d, model %0d)", shot.label, shot_out_data,
                         shot.record, shot_out_data[63:48], shot.record[63:48]));
        end
        if (shot.hand >= 0) begin
          hand_checked++;
          $display("  %s: dose %0d, model %0d, expected %0d, delivered at cycle %0d", shot.label,
                   shot_out_data[63:48], shot.record[63:48], shot.hand, cycle);
          if (int'(shot_out_data[63:48]) != shot.hand) begin
            fail($sformatf("%s: dose %0d, expected %0d", shot.label, shot_out_data[63:48], shot.hand));
          end
        end
      end
    end
  end

  function automatic void send(int x, int y, int w, int h, int dose, int hand = -1, string label = "",
                               int after = 0);
    offered.push_back('{{dose[15:0], h[7:0], w[7:0], y[15:0], x[15:0]}, hand, after, label});
    if (hand >= 0) hand_planned++;
  endfunction

  // Shots far outside the grid rows, each advancing the shot time by one step
  function automatic void send_fillers(int count);
    repeat (count) send(320, 2560, 64, 64, 1000);
  endfunction

  task automatic wait_drained();
    int cycles = 0;
    while (offered.size() > 0 || in_flight.size() > 0 || shot_in_valid) begin
      @(negedge clk);
      if (++cycles > 20000) abandon($sformatf("%0d shots never left", offered.size() + in_flight.size()));
    end
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic bus(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      if (++waits > 100) abandon($sformatf("address phase to %h never taken", address));
    end

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      if (++waits > 200) abandon($sformatf("transfer to %h never completed", address));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bus(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write %h to %h answered ERROR", data, address));
      return;
    end

    if (address == Stripe && data[0]) model.stripe_start();
    else if (address == TimeStep) model.time_step = data[2:0];
    else if (address == DepScale) model.dep_scale = data[15:0];
    else if (address == SumShift) model.sum_shift = data[3:0];
    else if (address == Origin) begin
      model.origin_x = data[15:0];
      model.origin_y = data[31:16];
    end
    else if (address >= Weight && address < Pwl) model.weight[(address - Weight) >> 2] = data[13:0];
    else if (address >= Pwl && address < Pwl + 128) model.pwl[(address - Pwl) >> 2] = data;
  endtask

  task automatic read_status(output bit [31:0] status, output bit error);
    bus(1'b0, Status, '0, status, error);
  endtask

  // Core and fabric reset, then the grid clear
  task automatic restart(string name);
    bit [31:0] status;
    bit error;
    int polls = 0;
    case_name = name;
    $display("case %s", name);
    stall_pattern = 0;
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    model.reset();
    repeat (16) @(negedge clk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    do begin
      read_status(status, error);
      if (++polls > 400) abandon("grid clear never finished");
    end while (error || status[1]);
  endtask

  task automatic run();
    write_reg(Ctrl, 1);
  endtask

  // Clears RUN once every shot has left and waits for STATUS.IDLE, so tables may be written
  task automatic stop();
    bit [31:0] status;
    bit error;
    int polls = 0;
    wait_drained();
    write_reg(Ctrl, 0);
    do begin
      read_status(status, error);
      if (++polls > 50) abandon("block never idle");
    end while (error || !status[0]);
  endtask

  // Reads one class-0 word back
  // The probe has no area and is centred on the cell, and W[0] = 16383 with a PWL slope of -32768 in
  // the word's segment makes its dose move by about 58 for each unit of energy. The other cells of the
  // probe's window must read as zero or have zero weight.
  task automatic probe(int column, int row, int energy, string label);
    int sum;
    int fraction;
    int factor;
    stop();
    sum = (energy * 16383 + 8192) >> 14;
    fraction = sum & 1023;
    factor = 32768 + ((-32768 * fraction + 512) >>> 10);
    write_reg(Weight, 16383);
    write_reg(Pwl + 12'(4 * (sum >> 10)), 32'h8000_8000);
    run();
    send(64 * column + 32, 64 * row + 32, 0, 0, 60000, int'((longint'(60000) * factor + 16384) >> 15), label);
    wait_drained();
  endtask

  task automatic finish_case();
    stop();
    cases_done++;
  endtask

  // Worked example tables: TIME_STEP 5, DEP_SCALE 5000, W[4] = 0.9375, PWL[1] = 0.96875 and slope -700
  task automatic worked_example_tables();
    write_reg(TimeStep, 5);
    write_reg(DepScale, 5000);
    write_reg(Weight + 4 * 4, 16'h3C00);
    write_reg(Pwl + 4 * 1, 32'hFD44_7C00);
  endtask

  // Operand signedness: the reset table is exactly 1.0, so an addend or multiplier read as signed shows at once
  task automatic reset_table();
    restart("reset table");
    run();
    send(320, 192, 64, 64, 1000, 1000, "reset table, dose 1000");
    send(320, 192, 64, 64, 65535, 65535, "reset table, dose 65535");
    send(320, 192, 64, 64, 32768, 32768, "reset table, dose 32768");
    send(320, 192, 64, 64, 1, 1, "reset table, dose 1");
    send(320, 192, 64, 64, 0, 0, "reset table, dose 0");
    finish_case();
  endtask

  task automatic worked_example();
    restart("worked example");
    worked_example_tables();
    run();
    send(320, 192, 64, 64, 1000, 1000, "first shot on (5, 3), T 0");
    repeat (39) send(320, 1280, 64, 64, 1000);
    send(320, 192, 64, 64, 1000, 966, "second shot on (5, 3), T 200");
    probe(5, 3, 2366, "(5, 3) read back as 2366");
    finish_case();
  endtask

  // Cell time: P writes a cell that X later reads in another class while X's class-0 cell in that bank
  // lies outside the grid. The read has age 135 (bucket 1, weight 0x3000) and bucket 0 has zero weight
  // in that class, so a stale cell time of 0 gives dose 1000 instead of 981.
  task automatic cell_time(string name, int p_x, int p_y, int x_x, int x_y, int x_w, int x_h, int stalls,
                           int weight_index = 6);
    restart(name);
    worked_example_tables();
    write_reg(Weight + 12'(4 * weight_index), 16'h3000);
    write_reg(Pwl, 32'hFD44_8000);
    stall_pattern = stalls;
    run();
    send(p_x, p_y, 64, 64, 1000, 1000, "shot P, T 0");
    send_fillers(26);
    send(x_x, x_y, x_w, x_h, 1000, 981, "shot X, T 135");
    finish_case();
  endtask

  // Bypass lifetime: B follows A at the full rate on the same cells, and B's class-1 cell in the bank of
  // (column + 1, row) lies outside the grid, so its skipped read comes between the bypass and its use
  task automatic bypass(string name, int row, int stalls);
    restart(name);
    worked_example_tables();
    write_reg(Weight, 16'h3C00);
    stall_pattern = stalls;
    run();
    send(32, 64 * row, 64, 64, 1000, 1000, "shot A, T 0");
    send(32, 64 * row, 64, 64, 1000, 966, "shot B at full rate, T 5");
    probe(1, row, 1184, $sformatf("(1, %0d) read back as 1184", row));
    finish_case();
  endtask

  // Clamp priority: a negative factor clamps to zero, a factor above 65535 to full scale
  task automatic clamp();
    restart("clamp priority");
    write_reg(DepScale, 4096);
    write_reg(Weight, 16383);
    write_reg(Pwl, 32'h8000_0000);
    run();
    send(320, 192, 64, 64, 1023, 0, "deposit of 1023 on (5, 3)", 8);
    send(320, 192, 64, 64, 1000, 0, "frac 1023, factor -32736", 8);
    stop();
    for (int segment = 0; segment < 4; segment++) write_reg(Pwl + 12'(4 * segment), 32'h7FFF_FFFF);
    run();
    send(320, 192, 64, 64, 1000, 2000, "factor 97502, dose 1000", 8);
    send(320, 192, 64, 64, 65535, 65535, "factor above 65535, dose 65535", 8);
    finish_case();
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] data);
    bit error;
    bus(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %h answered ERROR", address));
  endtask

  // Table read-back
  // Every entry differs from every other in at least one bit that is set, so a read that takes in a
  // second entry's word shows up in the pattern of one of the passes.
  task automatic table_readback();
    bit [31:0] word;
    restart("table read-back");
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 32; i++) begin
        case (pass)
          0: word = 32'd1 << i;
          1: word = ~(32'd1 << i);
          default: word = {8'(i), 8'(~i), 8'(i * 37), 8'(i * 11 + 5)};
        endcase
        write_reg(Pwl + 12'(4 * i), word);
      end
      for (int i = 0; i < 32; i++) begin
        read_reg(Pwl + 12'(4 * i), word);
        if (word !== model.pwl[i]) fail($sformatf("PWL[%0d] pass %0d read %h, written %h", i, pass, word, model.pwl[i]));
      end
    end
    finish_case();
  endtask

  // Product rounding in lane 2
  // Each probe reads one cell of lane 2 (odd row, even column) through a class-0 weight chosen so that
  // E x W lies within 8 of the rounding carry and the weight's second radix-4 digit is positive and
  // takes bit 1 or bit 0 of E. A product one low changes the probe's dose by about 58.
  int rounding_probes;

  function automatic int carry_weight(longint energy, longint others);
    for (int w = 1; w < 16384; w++) begin
      bit [13:0] bits;
      bits = 14'(w);
      if (bits[3]) continue;
      if (!(((bits[2] ^ bits[1]) & energy[1]) | (bits[2] & bits[1] & energy[0]))) continue;
      if (((energy * w + 8192) & 16383) >= 8) continue;
      if (((energy * w + 8192) >> 14) + ((others * w + 8192) >> 14) + 4 > 32767) continue;
      return w;
    end
    return -1;
  endfunction

  task automatic rounding_carry(string name, int seed);
    int unsigned state;
    int planned_probes;
    restart(name);
    state = seed;
    write_reg(DepScale, 4096);
    run();
    for (int i = 0; i < 120; i++) begin
      state = state * 1103515245 + 12345;
      send(64 * (2 + state[19:15] % 28) + state[14:9], 64 * (state[28:24] % 28) + state[8:3], 32 + state[25:20],
           32 + state[31:26], 4000 + state[24:12]);
    end
    stop();
    for (int i = 0; i < 32; i++) write_reg(Pwl + 12'(4 * i), 32'h8000_8000);

    planned_probes = rounding_probes;
    for (int attempt = 0; attempt < 400 && rounding_probes - planned_probes < 24; attempt++) begin
      int column;
      int row;
      int bucket;
      int w;
      longint energy;
      longint age;
      longint others;
      longint other_age;
      state = state * 1103515245 + 12345;
      column = 2 * (2 + state[20:16] % 14);
      row = 2 * (state[27:24] % 14) + 1;
      energy = model.cell_energy(column, row, age);
      if (energy == 0) continue;
      bucket = int'(age[10:7]);

      // Class-0 neighbours in the same bucket take the same weight
      others = 0;
      for (int dy = 0; dy <= 1; dy++) begin
        for (int dx = 0; dx <= 1; dx++) begin
          longint e;
          if (dx == 0 && dy == 0) continue;
          e = model.cell_energy(column + dx, row + dy, other_age);
          if (e != 0 && int'(other_age[10:7]) == bucket) others += e;
        end
      end
      w = carry_weight(energy, others);
      if (w < 0) continue;

      for (int i = 0; i < 64; i++) if (model.weight[i] != 0) write_reg(Weight + 12'(4 * i), 0);
      write_reg(Weight + 12'(4 * (4 * bucket)), w);
      run();
      send(64 * column + 32, 64 * row + 32, 0, 0, 60000, -1,
           $sformatf("probe of (%0d, %0d), E %0d, W[%0d] = %0d", column, row, energy, 4 * bucket, w));
      stop();
      rounding_probes++;
    end
    if (rounding_probes - planned_probes < 24) fail($sformatf("only %0d carry probes found", rounding_probes - planned_probes));
    finish_case();
  endtask

  // Random weights and shots in every lane
  task automatic random_weights(string name, int seed, int shots);
    int unsigned state;
    restart(name);
    state = seed;
    write_reg(DepScale, 2000 + seed % 3000);
    write_reg(SumShift, 3);
    write_reg(TimeStep, 1 + seed % 3);
    for (int i = 0; i < 64; i++) begin
      state = state * 1103515245 + 12345;
      write_reg(Weight + 12'(4 * i), state[29:16]);
    end
    for (int i = 0; i < 32; i++) begin
      state = state * 1103515245 + 12345;
      write_reg(Pwl + 12'(4 * i), {state[31:20], state[7:4], 16'h6000 + state[19:8]});
    end
    run();
    for (int i = 0; i < shots; i++) begin
      state = state * 1103515245 + 12345;
      send(64 * (state[19:15] % 24) + state[14:9], 64 * (state[28:24] % 30) + state[8:3], state[25:20] * 2,
           state[31:26] * 2, state[24:9], -1, $sformatf("shot %0d", i));
    end
    finish_case();
  endtask

  // Wrapping scrolls
  // The recycle run goes from the old base's ring column to the new one's, so an old base on ring
  // column 50 to 63 and a new base on 49 or 50 make a run that wraps past 63 and ends next to or on
  // column 49. Between the scrolls the shots fill and read the columns on both sides of the base.
  task automatic wrapping_scrolls(string name, int seed);
    int unsigned state;
    int base;
    int target;
    restart(name);
    state = seed;
    write_reg(DepScale, 3000);
    write_reg(SumShift, 4);
    for (int i = 0; i < 64; i++) write_reg(Weight + 12'(4 * i), 14'h2000 + 14'(i * 97));
    for (int i = 0; i < 32; i++) write_reg(Pwl + 12'(4 * i), {16'hF000 + 16'(i * 301), 16'h7000 + 16'(i * 512)});
    run();

    base = 0;
    for (int scroll = 0; scroll < 14; scroll++) begin
      int old_ring;
      int new_ring;
      int next;
      state = state * 1103515245 + 12345;

      // Old base on ring column 50 .. 63, new base on 49 or 50 of the next turn
      old_ring = 50 + state[19:16] % 14;
      next = base + ((old_ring - base % 64 + 64) % 64);
      if (next == base && scroll > 0) next += 64;
      send(64 * (next + 45) + 32, 64 * (state[24:20] % 30) + 32, 64, 64, 20000, -1,
           $sformatf("scroll from base %0d to %0d", base, next));
      base = next;
      for (int i = 0; i < 12; i++) begin
        state = state * 1103515245 + 12345;
        send(64 * (base + state[21:16] % 44) + state[14:9], 64 * (state[28:24] % 30) + state[8:3], 32 + state[25:20],
             32 + state[31:26], 20000 + state[15:4]);
      end

      new_ring = 49 + state[1];
      target = base + ((new_ring - old_ring + 64) % 64);
      send(64 * (target + 45) + 32, 64 * (state[29:25] % 30) + 32, 64, 64, 20000, -1,
           $sformatf("scroll from base %0d to %0d", base, target));
      base = target;

      // Reads of the columns on ring 49 and their neighbours that lie in reach
      for (int column = base; column <= base + 45; column++) begin
        if (column % 64 < 47 || column % 64 > 51) continue;
        for (int row = 0; row < 30; row += 3) begin
          send(64 * column + 24, 64 * row + 24, 16, 16, 30000, -1, $sformatf("read of (%0d, %0d), base %0d", column, row, base));
        end
      end
      for (int i = 0; i < 12; i++) begin
        state = state * 1103515245 + 12345;
        send(64 * (base + state[21:16] % 44) + state[14:9], 64 * (state[28:24] % 30) + state[8:3], 32 + state[25:20],
             32 + state[31:26], 20000 + state[15:4]);
      end
      if (base > 800) begin
        stop();
        write_reg(Stripe, 1);
        run();
        base = 0;
      end
    end
    finish_case();
  endtask

  // Long scrolling run
  // Steps of any size up to past the ring, with TIME_STEP 5, so that stamps and word times wrap
  // modulo 4096 and columns retire while the grid scrolls.
  task automatic long_scrolling(string name, int seed, int shots);
    int unsigned state;
    int base;
    restart(name);
    state = seed;
    write_reg(DepScale, 3000);
    write_reg(SumShift, 4);
    write_reg(TimeStep, 5);
    for (int i = 0; i < 64; i++) write_reg(Weight + 12'(4 * i), 14'h3000 + 14'(i * 53));
    for (int i = 0; i < 32; i++) write_reg(Pwl + 12'(4 * i), {16'hF000 + 16'(i * 301), 16'h7000 + 16'(i * 512)});
    run();

    base = 0;
    for (int i = 0; i < shots; i++) begin
      int column;
      state = state * 1103515245 + 12345;
      if (state[31:28] == 0) column = base + 46 + state[22:16] % 80;
      else if (state[31:28] < 4) column = base + 46 + state[18:16];
      else column = base + state[21:16] % 46;
      send(64 * column + state[14:9] / 2, 64 * (state[27:23] % 31) + state[8:3], 64, state[25:20], 15000 + state[15:4], -1,
           $sformatf("shot %0d on column %0d, base %0d", i, column, base));
      if (column >= base + 46) base = column - 45;
      if (base > 800) begin
        stop();
        write_reg(Stripe, 1);
        run();
        base = 0;
      end
    end
    finish_case();
  endtask

  initial begin
    int planned;
    fork
      begin
        #10_000_000;
        abandon("watchdog: the run did not finish in 10 ms");
      end
    join_none

    repeat (4) @(negedge clk);
    reset_table();
    worked_example();
    cell_time("cell time", 320, 64, 320, 0, 64, 32, 0);
    cell_time("cell time under stalls", 320, 64, 320, 0, 64, 32, 12);
    cell_time("cell time at c0y = 31", 320, 1920, 320, 1984, 64, 64, 0);
    cell_time("cell time at c0x = base - 1", 64, 192, 0, 192, 0, 64, 0, 5);
    bypass("bypass", 3, 0);
    bypass("bypass under stalls", 3, 12);
    bypass("bypass at c0y = 0", 0, 0);
    bypass("bypass at c0y = 31", 31, 0);
    clamp();
    table_readback();
    rounding_carry("rounding carry in lane 2", 7);
    rounding_carry("rounding carry in lane 2, second seed", 1234567);
    random_weights("random weights", 99, 600);
    random_weights("random weights, second seed", 4242, 600);
    wrapping_scrolls("wrapping scrolls", 31);
    wrapping_scrolls("wrapping scrolls, second seed", 2718);
    long_scrolling("long scrolling run", 5, 4000);
    planned = 19;

    case_name = "end";
    if (cases_done != planned) fail($sformatf("%0d of %0d cases ran", cases_done, planned));
    if (hand_checked != hand_planned) fail($sformatf("%0d of %0d hand values checked", hand_checked, hand_planned));
    $display("review_tb: %0d cases, %0d shots compared with the model, %0d hand values, %0d errors",
             cases_done, compared, hand_checked, errors);
    if (errors != 0) $fatal(1, "review_tb: %0d errors", errors);
    $finish;
  end

endmodule
