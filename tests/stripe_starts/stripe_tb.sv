// Stripe starts without shots between them, then shots over cells written before them
`timescale 1ns / 1ps

module rhc_stripe_tb;
  import rhc_model_pkg::*;

  localparam bit [11:0] Ctrl = 12'h000;
  localparam bit [11:0] Stripe = 12'h004;
  localparam bit [11:0] Status = 12'h008;
  localparam bit [11:0] TimeStep = 12'h00C;
  localparam bit [11:0] DepScale = 12'h010;
  localparam bit [11:0] SumShift = 12'h014;
  localparam bit [11:0] ShotTime = 12'h01C;
  localparam bit [11:0] Weight = 12'h100;
  localparam bit [11:0] Pwl = 12'h200;
  localparam int Deposits = 40;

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

  // Clocks
  // The hclk phase of 3.217 ns never meets a clk edge at the 8.7 ns period that the cases use.
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    forever #(period_ns / 2.0) clk = ~clk;
  end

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
  int stripe_starts = 0;
  int exposed_reads = 0;
  longint oldest_exposed = 0;
  string phase = "start";

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED [%s] at %0.1f ns: %s", phase, $realtime, message);
  endfunction

  task automatic abandon(string message);
    fail(message);
    $display("stripe_tb: abandoned, %0d errors", errors);
    $fatal(1, "stripe_tb: run abandoned");
  endtask

  // Shot traffic
  typedef struct {
    bit [63:0] record;
    string label;
  } shot_t;

  shot_t offered[$];
  shot_t in_flight[$];
  bit in_fire;
  bit out_fire;
  longint cycle = 0;
  int spacing = 1;
  longint next_offer = 0;

  always @(negedge clk) begin
    if (offered.size() > 0 && cycle >= next_offer) begin
      shot_in_valid = 1'b1;
      shot_in_data = offered[0].record;
    end else begin
      shot_in_valid = 1'b0;
    end
    in_fire = shot_in_valid && shot_in_ready;
    out_fire = shot_out_valid && shot_out_ready;
  end

  // Class-0 words that hold energy past 4,096 units of true age, and whose 12-bit age would pass
  // both the age limit and the live column's recycle stamp. Only the scrub keeps such a word from
  // reading as fresh energy, so these reads are the ones that the test is about.
  function automatic void count_exposed(bit [63:0] record);
    int column;
    int row;
    int fx;
    int fy;
    model.centre(record, column, row, fx, fy);
    for (int dy = 0; dy <= 1; dy++) begin
      for (int dx = 0; dx <= 1; dx++) begin
        int b;
        int a;
        int ring;
        longint age;
        longint column_age;
        if (!model.in_grid(column + dx, row + dy)) continue;
        b = model.bank_of(column + dx, row + dy);
        a = model.address_of(column + dx, row + dy);
        ring = (column + dx) & 63;
        age = model.now - model.stamp[b][a];
        column_age = model.now - model.recycle_time[ring];
        if (model.energy[b][a] != 0 && age >= 4096 && age % 4096 < 2048 && age % 4096 <= column_age) begin
          exposed_reads++;
          if (age > oldest_exposed) oldest_exposed = age;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (in_fire) begin
      shot_t shot;
      shot = offered.pop_front();
      count_exposed(shot.record);
      shot.label = $sformatf("%s at T %0d", shot.label, model.now);
      in_flight.push_back('{model.process(shot.record), shot.label});
      next_offer = cycle + spacing - 1;
    end

    if (out_fire) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("output %h with no shot in flight", shot_out_data));
      end else begin
        shot_t shot;
        shot = in_flight.pop_front();
        compared++;
        if (shot_out_data !== shot.record) begin
          fail($sformatf("%s: got %h, model %h (dose %0d, model %0d)", shot.label, shot_out_data, shot.record,
                         shot_out_data[63:48], shot.record[63:48]));
        end
      end
    end
  end

  function automatic void send(bit [63:0] record, string label);
    offered.push_back('{record, label});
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
    else if (address >= Weight && address < Pwl) model.weight[(address - Weight) >> 2] = data[13:0];
    else if (address >= Pwl && address < Pwl + 128) model.pwl[(address - Pwl) >> 2] = data;
  endtask

  // Polls STATUS until IDLE, which a pending stripe start holds low
  task automatic wait_idle(string what);
    bit [31:0] status;
    bit error;
    int polls = 0;
    do begin
      bus(1'b0, Status, '0, status, error);
      if (++polls > 50) abandon($sformatf("block never idle after %s", what));
    end while (error || !status[0]);
  endtask

  task automatic stop();
    wait_drained();
    write_reg(Ctrl, 0);
    wait_idle("RUN cleared");
  endtask

  // Reset and grid clear
  task automatic restart();
    bit [31:0] status;
    bit error;
    int polls = 0;
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    model.reset();
    repeat (16) @(negedge clk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    do begin
      bus(1'b0, Status, '0, status, error);
      if (++polls > 400) abandon("grid clear never finished");
    end while (error || status[1]);
  endtask

  // Deposit places
  // Cells four apart in both axes, so no 2 x 2 update reaches another's, and every column short of
  // base + 46, so no shot scrolls the grid.
  bit [63:0] deposit_record [Deposits];

  task automatic plan_deposits(int unsigned seed);
    int unsigned state;
    int places [$];
    for (int place = 0; place < 88; place++) places.push_back(place);
    state = seed;
    for (int i = 0; i < Deposits; i++) begin
      int pick;
      int column;
      int row;
      bit [15:0] x;
      bit [15:0] y;
      bit [15:0] dose;
      state = state * 1103515245 + 12345;
      pick = int'(state[30:16]) % places.size();
      column = 1 + 4 * (places[pick] % 11);
      row = 1 + 4 * (places[pick] / 11);
      places.delete(pick);
      state = state * 1103515245 + 12345;
      x = 16'(64 * column + state[21:16]);
      y = 16'(64 * row + state[27:22]);
      dose = 16'(15000 + state[30:19]);
      deposit_record[i] = {dose, 8'd64, 8'd64, y, x};
    end
  endtask

  // Stripe starts with shot_out_ready held high, over 40 deposits on separate cells
  task automatic ready_high_case();
    longint first_deposit;
    longint first_cycle;
    write_reg(TimeStep, 5);
    write_reg(DepScale, 3000);
    write_reg(SumShift, 1);
    for (int i = 0; i < 64; i++) write_reg(Weight + 12'(4 * i), 14'h3000 + 14'(i * 53));
    write_reg(Weight, 14'h3FFF);
    for (int i = 0; i < 32; i++) write_reg(Pwl + 12'(4 * i), {16'hF000 + 16'(i * 301), 16'h7000 + 16'(i * 512)});
    plan_deposits(77);

    phase = "deposits";
    write_reg(Ctrl, 1);
    first_deposit = model.now;
    for (int i = 0; i < Deposits; i++) send(deposit_record[i], $sformatf("deposit %0d", i));
    stop();

    // Stripe starts up to the one at which the first deposit is 4,095 units old, so that its 12-bit
    // age wraps at the next step of T while every column is live with a recent recycle stamp
    phase = "stripe starts";
    first_cycle = cycle;
    while (model.now <= first_deposit + 4095) begin
      write_reg(Stripe, 1);
      wait_idle("a stripe start");
      stripe_starts++;
    end
    $display("stripe_tb: %0d stripe starts in %0d cycles, T from %0d to %0d, deposits %0d to %0d units old",
             stripe_starts, cycle - first_cycle, first_deposit + 5 * Deposits, model.now,
             model.now - first_deposit - 5 * (Deposits - 1), model.now - first_deposit);

    // Shots over the deposits in the order they were made, so that each finds its words just past the wrap, and a
    // second pass over the words that the first wrote
    phase = "shots after the stripe starts";
    write_reg(Ctrl, 1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < Deposits; i++) send(deposit_record[i], $sformatf("pass %0d over deposit %0d", pass, i));
    end
    stop();
  endtask

  // Raises shot_out_ready for exactly the given number of clk edges
  task automatic give_edges(int edges);
    @(negedge clk);
    shot_out_ready = 1'b1;
    repeat (edges) @(negedge clk);
    shot_out_ready = 1'b0;
  endtask

  // Stripe starts on short bursts of advance edges, as a sequencer gives them when it holds shot_out_ready low
  // while it has no use for shots. Every word of the first columns holds energy beforehand.
  task automatic burst_case(int edges, int starts, int columns, int scale, int shift);
    bit [31:0] status;
    bit [31:0] shot_time;
    bit error;
    longint first_start;
    int bursts = 0;

    write_reg(TimeStep, 1);
    write_reg(DepScale, scale);
    write_reg(SumShift, shift);
    for (int i = 0; i < 64; i++) write_reg(Weight + 12'(4 * i), 14'h3FFF);
    for (int i = 0; i < 32; i++) write_reg(Pwl + 12'(4 * i), {16'hFD00, 16'h8000 - 16'(i * 16'h300)});

    // One shot on the shared corner of each 2 x 2 block of cells, one every four cycles
    phase = "deposits";
    spacing = 4;
    write_reg(Ctrl, 1);
    for (int column = 0; column < columns; column += 2) begin
      for (int row = 0; row < 32; row += 2) begin
        send({16'd65535, 8'd64, 8'd64, 16'(64 * row + 32), 16'(64 * column + 32)},
             $sformatf("deposit on cells (%0d, %0d) to (%0d, %0d)", column, row, column + 1, row + 1));
      end
    end
    stop();
    spacing = 1;
    write_reg(TimeStep, 5);

    // A start that is still pending after a burst gets further bursts, and the next STRIPE write waits for
    // STATUS to show it idle with no start pending
    phase = "stripe starts";
    first_start = model.now;
    @(negedge clk);
    shot_out_ready = 1'b0;
    repeat (starts) begin
      int tries = 0;
      write_reg(Stripe, 1);
      do begin
        give_edges(edges);
        bursts++;
        if (++tries > 8) abandon($sformatf("stripe start %0d still pending after %0d bursts", stripe_starts, tries - 1));
        bus(1'b0, Status, '0, status, error);
      end while (error || status[2] || !status[0]);
      stripe_starts++;
    end

    bus(1'b0, ShotTime, '0, shot_time, error);
    if (error || shot_time[11:0] != model.shot_time()) begin
      fail($sformatf("SHOT_TIME reads %0d, model %0d", shot_time[11:0], model.shot_time()));
    end
    $display("stripe_tb: %0d stripe starts on %0d bursts of %0d advance edges, T from %0d to %0d, SHOT_TIME %0d",
             stripe_starts, bursts, edges, first_start, model.now, shot_time[11:0]);

    // Zero-area probes on cells four apart, columns outer, so no probe reads another's update
    phase = "shots after the stripe starts";
    @(negedge clk);
    shot_out_ready = 1'b1;
    write_reg(Ctrl, 1);
    for (int column = 1; column < columns; column += 4) begin
      for (int row = 1; row < 32; row += 4) begin
        send({16'd60000, 8'd0, 8'd0, 16'(64 * row + 32), 16'(64 * column + 32)},
             $sformatf("probe on cell (%0d, %0d)", column, row));
      end
    end
    stop();
  endtask

  initial begin
    string name;
    fork
      begin
        #10_000_000;
        abandon("watchdog: the run did not finish in 10 ms");
      end
    join_none

    if (!$value$plusargs("case=%s", name)) name = "";
    repeat (4) @(negedge clk);
    phase = "setup";
    $display("stripe_tb: case %s, clk period %0.3f ns", name, period_ns);
    restart();
    case (name)
      "ready_high": ready_high_case();
      "one_edge": burst_case(1, 734, 48, 6788, 3);
      "two_edges": burst_case(2, 708, 64, 2773, 5);
      default: abandon($sformatf("unknown case '%s'", name));
    endcase

    phase = "end";
    if (stripe_starts < 600) fail($sformatf("only %0d stripe starts", stripe_starts));
    if (exposed_reads == 0) fail("no shot read a word whose 12-bit age had wrapped");
    $display("stripe_tb: %0d class-0 reads of words past 4,096 units (oldest %0d) at cycles up to %0d",
             exposed_reads, oldest_exposed, cycle);
    $display("stripe_tb: %0d stripe starts, %0d shots compared with the model, %0d errors", stripe_starts, compared,
             errors);
    if (errors != 0) $fatal(1, "stripe_tb: %0d errors", errors);
    $finish;
  end

endmodule
