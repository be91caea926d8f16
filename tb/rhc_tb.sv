// Self-checking top-level testbench of the dose corrector
module rhc_tb;
  import rhc_model_pkg::*;

  localparam bit [1:0] TransIdle = 2'b00;
  localparam bit [1:0] TransBusy = 2'b01;
  localparam bit [1:0] TransNonseq = 2'b10;

  localparam int RespOkay = 0;
  localparam int RespError = 1;
  localparam int RespAbort = 2;

  localparam bit [11:0] AddrCtrl = 12'h000;
  localparam bit [11:0] AddrStripe = 12'h004;
  localparam bit [11:0] AddrStatus = 12'h008;
  localparam bit [11:0] AddrTimeStep = 12'h00C;
  localparam bit [11:0] AddrDepScale = 12'h010;
  localparam bit [11:0] AddrSumShift = 12'h014;
  localparam bit [11:0] AddrOrigin = 12'h018;
  localparam bit [11:0] AddrShotTime = 12'h01C;
  localparam bit [11:0] AddrWeight = 12'h100;
  localparam bit [11:0] AddrPwl = 12'h200;

  localparam int BufferDepth = 512;

  // Clocks, resets and pins
  real clk_period;
  real hclk_phase;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic shot_in_valid = 1'b0;
  logic [63:0] shot_in_data = '0;
  logic shot_in_ready;
  logic shot_out_valid;
  logic [63:0] shot_out_data;
  logic shot_out_ready = 1'b0;
  bit reset_seen = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TransIdle;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  rhc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .shot_in_valid(shot_in_valid),
    .shot_in_data(shot_in_data),
    .shot_in_ready(shot_in_ready),
    .shot_out_valid(shot_out_valid),
    .shot_out_data(shot_out_data),
    .shot_out_ready(shot_out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  int seed;
  rhc_model model;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clock generation
  // The plusarg period applies to clk; hclk gets a seed-dependent phase that never meets a clk edge.
  initial begin
    int phase_ps;
    clk_period = 8.70;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.70;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    phase_ps = 1000 + (seed * 3713) % 8000;
    if (phase_ps % 50 == 0) phase_ps += 7;
    hclk_phase = phase_ps / 1000.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(hclk_phase);
    forever #10.0 hclk = ~hclk;
  end

  // Reset epochs
  int core_epoch = 0;
  int fabric_epoch = 0;

  // Shot source
  typedef struct {
    bit [63:0] record;
    longint in_cycle;
    bit timed;
    bit clip;
  } expected_t;

  bit [63:0] send_queue[$];
  expected_t expected[$];
  int in_gap_min = 0;
  int in_gap_max = 0;
  int in_gap_count = 0;
  bit in_taken = 1'b0;
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  int ready_burst = 0;
  longint cycle = 0;
  longint edges_without_shot = 0;
  longint shots_in = 0;
  longint shots_out = 0;
  bit timed_shots = 1'b0;
  bit measure_interval = 1'b0;
  longint interval_first = -1;
  longint interval_last = -1;
  longint interval_count = 0;
  longint latency_max = 0;
  longint latency_log[$];
  bit out_presented = 1'b0;
  bit out_waiting = 1'b0;
  bit [63:0] out_held;
  int typed_check_count = 0;
  int typed_expect[$];
  bit show_shots = 1'b0;

  // STATUS.CLIPPED as the block must show it
  // The flag's value after each clk edge is kept as a list of its changes. A shot sets it at the edge
  // that loads the shot into the output register, which the scoreboard sees one edge later.
  bit clip_now = 1'b0;
  longint clip_edges[$];
  bit clip_values[$];
  int below_count = 0;
  int above_count = 0;
  int saturated_count = 0;
  int full_scale_count = 0;

  function automatic void clip_change(longint clock_edge, bit value);
    if (value == clip_now) return;
    clip_now = value;
    clip_edges.push_back(clock_edge);
    clip_values.push_back(value);
  endfunction

  function automatic bit clip_after(longint clock_edge);
    bit value;
    value = 1'b0;
    foreach (clip_edges[i]) if (clip_edges[i] <= clock_edge) value = clip_values[i];
    return value;
  endfunction

  // A read takes the flag as it stood after one of the edges from first to last
  function automatic bit clip_possible(longint first, longint last, bit value);
    if (clip_after(first) == value) return 1'b1;
    foreach (clip_edges[i]) begin
      if (clip_edges[i] > first && clip_edges[i] <= last && clip_values[i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Exact arrival gaps, and the edges at which accepted shots write the grid back
  int gap_plan[$];
  bit track_updates = 1'b0;
  longint update_edges[$];

  function automatic bit shot_rows_in_grid(bit [63:0] shot);
    int column;
    int row;
    int frac_x;
    int frac_y;
    model.centre(shot, column, row, frac_x, frac_y);
    return row >= 0 && row + 1 < 32;
  endfunction

  // Registered outputs must not move when the inputs change between clock edges
  logic ready_before_drive;
  logic valid_before_drive;
  logic [63:0] data_before_drive;

  always @(negedge clk) begin
    #1.0;
    if (rst_n && (shot_in_ready !== ready_before_drive || shot_out_valid !== valid_before_drive ||
                  shot_out_data !== data_before_drive)) begin
      fail("a shot port output changed between clock edges");
    end
  end

  always @(negedge clk) begin
    ready_before_drive = shot_in_ready;
    valid_before_drive = shot_out_valid;
    data_before_drive = shot_out_data;
    if (shot_in_valid && !in_taken && send_queue.size() > 0) begin
      // held until accepted; a flushed queue drops it
      shot_in_data = send_queue[0];
    end else begin
      in_taken = 1'b0;
      if (in_gap_count > 0) begin
        in_gap_count--;
        shot_in_valid = 1'b0;
        shot_in_data = {$urandom, $urandom};
      end else if (send_queue.size() > 0) begin
        shot_in_valid = 1'b1;
        shot_in_data = send_queue[0];
      end else begin
        shot_in_valid = 1'b0;
        shot_in_data = {$urandom, $urandom};
      end
    end

    if (ready_hold) begin
      shot_out_ready = 1'b0;
    end else if (ready_burst > 0) begin
      ready_burst--;
    end else if (ready_percent >= 100) begin
      shot_out_ready = 1'b1;
    end else begin
      shot_out_ready = ($urandom % 100) < ready_percent;
      if ($urandom % 16 == 0) ready_burst = $urandom % 24;
    end
  end

  // Handshakes and scoreboard
  always @(posedge clk) begin
    int held;
    bit delivered;
    held = expected.size();
    delivered = 1'b0;
    cycle++;

    if (shot_in_valid && shot_in_ready) begin
      expected_t entry;
      if (!rst_n) fail("shot accepted while the core is in reset");
      if (send_queue.size() == 0 || send_queue[0] != shot_in_data) begin
        fail("accepted shot is not the one offered");
      end else begin
        void'(send_queue.pop_front());
      end
      entry.record = model.process(shot_in_data);
      entry.clip = model.shot_clipped;
      if (model.factor_below) below_count++;
      if (model.factor_above) above_count++;
      if (model.dose_saturated && !model.factor_above) saturated_count++;
      if (!model.shot_clipped && entry.record[63:48] == 16'hFFFF) full_scale_count++;
      entry.in_cycle = cycle;
      entry.timed = timed_shots;
      expected.push_back(entry);
      shots_in++;
      in_taken = 1'b1;
      if (gap_plan.size() > 0) in_gap_count = gap_plan.pop_front();
      else in_gap_count = in_gap_min + ((in_gap_max > in_gap_min) ? int'($urandom % (in_gap_max - in_gap_min + 1)) : 0);
      if (track_updates && shot_rows_in_grid(shot_in_data)) update_edges.push_back(cycle + 9);
    end

    if (out_waiting && rst_n && reset_seen) begin
      if (!shot_out_valid) fail("shot_out_valid dropped while shot_out_ready was low");
      else if (shot_out_data != out_held) fail("shot_out_data changed while shot_out_ready was low");
    end

    if (shot_out_valid && !out_presented && rst_n && reset_seen) begin
      out_presented = 1'b1;
      if (expected.size() > 0 && expected[0].clip) clip_change(cycle - 1, 1'b1);
      if (expected.size() > 0 && expected[0].timed) begin
        longint latency;
        latency = cycle - 1 - expected[0].in_cycle;
        if (latency > latency_max) latency_max = latency;
        latency_log.push_back(latency);
      end
    end

    out_waiting = 1'b0;
    if (shot_out_valid && rst_n && reset_seen) begin
      if (shot_out_ready) begin
        out_presented = 1'b0;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output shot %h (lost or repeated)", shot_out_data));
        end else begin
          expected_t entry;
          entry = expected.pop_front();
          delivered = 1'b1;
          if (show_shots) $display("SHOT %0d %0d %h %h", shots_out, cycle, shot_out_data, entry.record);
          if (shot_out_data !== entry.record) begin
            fail($sformatf("shot %0d: got %h expected %h (dose %0d, expected %0d)", shots_out,
                           shot_out_data, entry.record, shot_out_data[63:48], entry.record[63:48]));
          end
          if (typed_expect.size() > 0) begin
            int typed;
            typed = typed_expect.pop_front();
            typed_check_count++;
            if (typed >= 0 && int'(shot_out_data[63:48]) != typed) begin
              fail($sformatf("hand-computed case %0d: dose %0d, hand value %0d", typed_check_count,
                             shot_out_data[63:48], typed));
            end
          end
        end
        shots_out++;
        if (measure_interval) begin
          if (interval_first < 0) interval_first = cycle;
          interval_last = cycle;
          interval_count++;
        end
      end else begin
        out_waiting = 1'b1;
        out_held = shot_out_data;
      end
    end

    if (held - int'(delivered) == 0) edges_without_shot++;
  end

  // Setup and table writes against shots in flight
  // A shot is in flight at a clk edge when it was accepted at an earlier edge and is not delivered at this
  // one. A write that the slave answers OKAY must have had an edge without one inside its transfer, so an
  // honest race with the last shot leaving never fails here.
  bit watch_pending = 1'b0;
  bit [11:0] watch_addr;
  longint watch_edges;
  longint watch_cycle;

  function automatic bit idle_only(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    return word == AddrStripe || word == AddrTimeStep || word == AddrDepScale || word == AddrSumShift ||
           word == AddrOrigin || is_table(word);
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      watch_pending = 1'b0;
    end else begin
      if (watch_pending && ahb_hreadyout) begin
        watch_pending = 1'b0;
        if (!ahb_hresp && edges_without_shot == watch_edges && cycle > watch_cycle) begin
          fail($sformatf("write %h to %h answered OKAY with a shot in flight at each of the %0d clk edges of its transfer",
                         ahb_hwdata, watch_addr, cycle - watch_cycle));
        end
      end
      if (ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite && idle_only(ahb_haddr)) begin
        watch_pending = 1'b1;
        watch_addr = ahb_haddr;
        watch_edges = edges_without_shot;
        watch_cycle = cycle;
      end
    end
  end

  // Core reset drops every accepted shot and returns the model to reset. Outputs are judged only once
  // the first reset has acted, since a netlist starts from random flip-flop states.
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    core_epoch++;
    if (model != null) model.reset();
    expected.delete();
    typed_expect.delete();
    send_queue.delete();
    out_presented = 1'b0;
    out_waiting = 1'b0;
    ctrl_run = 1'b0;
    clip_change(cycle, 1'b0);
  end

  always @(negedge hresetn) fabric_epoch++;

  // AHB-Lite master
  logic sampled_hready = 1'b1;
  logic sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = '0;
  bit ctrl_run = 1'b0;

  longint hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges++;
    sampled_hready = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    sampled_hrdata = ahb_hrdata;
  end

  task automatic bus_idle();
    ahb_hsel = $urandom % 2;
    ahb_htrans = TransIdle;
    ahb_haddr = $urandom;
    ahb_hwrite = $urandom % 2;
    ahb_hsize = 3'd2;
  endtask

  // One transfer. With align clear, the address phase is driven at once (first cycle after a reset).
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, input bit [1:0] trans, input bit select,
                              input bit align, output bit [31:0] rdata, output int resp);
    int start_fabric;
    int waits;
    bit error_first;
    longint driven_edge;
    longint first_edge;
    start_fabric = fabric_epoch;
    if (align) @(negedge hclk);
    resp = RespAbort;
    rdata = '0;
    if (!hresetn) return;
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = $urandom;
    driven_edge = hclk_edges;
    first_edge = cycle;

    waits = 0;
    do begin
      @(negedge hclk);
      if (fabric_epoch != start_fabric || !hresetn) begin
        bus_idle();
        return;
      end
      waits++;
      if (waits > 2000) begin
        fail("address phase never accepted");
        finish_bench();
      end
    end while (!sampled_hready || hclk_edges == driven_edge);

    bus_idle();
    ahb_hwdata = wdata;
    if (!select || trans == TransIdle || trans == TransBusy) begin
      @(negedge hclk);
      if (fabric_epoch != start_fabric || !hresetn) return;
      if (!sampled_hready || sampled_hresp) fail($sformatf("IDLE, BUSY or unselected transfer to %h was not OKAY at once", address));
      resp = RespOkay;
      return;
    end

    error_first = 1'b0;
    waits = 0;
    do begin
      @(negedge hclk);
      if (fabric_epoch != start_fabric || !hresetn) begin
        bus_idle();
        return;
      end
      if (error_first && !sampled_hready) fail("ERROR response longer than two cycles");
      if (sampled_hresp && !sampled_hready) error_first = 1'b1;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("transfer to %h never completed", address));
        finish_bench();
      end
    end while (!sampled_hready);

    if (sampled_hresp) begin
      if (!error_first) fail($sformatf("ERROR to %h without its first cycle", address));
      resp = RespError;
    end else begin
      if (error_first) fail("ERROR first cycle followed by OKAY");
      resp = RespOkay;
    end
    rdata = sampled_hrdata;
    if (!write && resp == RespOkay && address == AddrStatus && !clip_possible(first_edge, cycle - 1, rdata[3])) begin
      fail($sformatf("STATUS %h: CLIPPED is %0d, but the flag was %0d at every clk edge of the read", rdata, rdata[3], !rdata[3]));
    end
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output int resp);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, TransNonseq, 1'b1, 1'b1, unused, resp);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output int resp);
    ahb_transfer(1'b0, address, '0, 3'd2, TransNonseq, 1'b1, 1'b1, data, resp);
  endtask

  // Register map as the model sees it
  function automatic bit device_idle();
    return !ctrl_run && expected.size() == 0;
  endfunction

  function automatic bit is_table(bit [11:0] address);
    return (address >= AddrWeight && address < AddrWeight + 256) || (address >= AddrPwl && address < AddrPwl + 128);
  endfunction

  function automatic int predict_write(bit [11:0] address, bit [31:0] data);
    if (address[1:0] != 2'b00) return RespError;
    if (address == AddrCtrl) return RespOkay;
    if (address == AddrStatus || address == AddrShotTime) return RespError;
    if (address == AddrTimeStep) begin
      if (data[2:0] < 1 || data[2:0] > 5) return RespError;
      return device_idle() ? RespOkay : RespError;
    end
    if (address == AddrStripe || address == AddrDepScale || address == AddrSumShift || address == AddrOrigin || is_table(address)) begin
      return device_idle() ? RespOkay : RespError;
    end
    return RespError;
  endfunction

  // The start clears the flag at the write's own edge inside the transfer, and is logged here when the
  // write has completed. No read overlaps a write, and the block is idle, so no set can fall in between.
  function automatic void stripe_started();
    model.stripe_start();
    clip_change(cycle, 1'b0);
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data);
    if (address == AddrCtrl) ctrl_run = data[0];
    else if (address == AddrStripe) begin
      if (data[0]) stripe_started();
    end
    else if (address == AddrTimeStep) model.time_step = data[2:0];
    else if (address == AddrDepScale) model.dep_scale = data[15:0];
    else if (address == AddrSumShift) model.sum_shift = data[3:0];
    else if (address == AddrOrigin) begin
      model.origin_x = data[15:0];
      model.origin_y = data[31:16];
    end
    else if (address >= AddrWeight && address < AddrWeight + 256) model.weight[(address - AddrWeight) >> 2] = data[13:0];
    else if (address >= AddrPwl && address < AddrPwl + 128) model.pwl[(address - AddrPwl) >> 2] = data;
  endfunction

  // Value a read must return, where the model fixes it
  function automatic bit expected_read(bit [11:0] address, output bit [31:0] value);
    value = '0;
    if (address == AddrCtrl) value = {31'b0, ctrl_run};
    else if (address == AddrStripe) begin
      if (!device_idle() || ready_hold) return 1'b0;
    end
    else if (address == AddrTimeStep) value = model.time_step;
    else if (address == AddrDepScale) value = model.dep_scale;
    else if (address == AddrSumShift) value = model.sum_shift;
    else if (address == AddrOrigin) value = {model.origin_y[15:0], model.origin_x[15:0]};
    else if (address == AddrShotTime) begin
      if (!device_idle()) return 1'b0;
      value = {20'b0, model.shot_time()};
    end
    else if (address >= AddrWeight && address < AddrWeight + 256) value = {18'b0, model.weight[(address - AddrWeight) >> 2]};
    else if (address >= AddrPwl && address < AddrPwl + 128) value = model.pwl[(address - AddrPwl) >> 2];
    else return 1'b0;
    return 1'b1;
  endfunction

  // Checked register access
  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    int resp;
    int expect_resp;
    int epoch;
    epoch = core_epoch;
    expect_resp = predict_write(address, data);
    ahb_write(address, data, resp);
    if (core_epoch != epoch) return;
    if (resp != expect_resp) begin
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, resp, expect_resp));
    end
    if (resp == RespOkay) apply_write(address, data);
  endtask

  task automatic reg_read_check(input bit [11:0] address);
    int resp;
    bit [31:0] data;
    bit [31:0] value;
    ahb_read(address, data, resp);
    if (resp != RespOkay) begin
      fail($sformatf("read of %h: response %0d", address, resp));
    end else if (expected_read(address, value) && data !== value) begin
      fail($sformatf("read of %h: %h, expected %h", address, data, value));
    end
  endtask

  task automatic expect_error_write(input bit [11:0] address, input bit [31:0] data, input bit [2:0] size);
    int resp;
    bit [31:0] unused;
    ahb_transfer(1'b1, address, data, size, TransNonseq, 1'b1, 1'b1, unused, resp);
    if (resp != RespError) fail($sformatf("write %h to %h (size %0d) was not answered with ERROR", data, address, size));
  endtask

  task automatic expect_error_read(input bit [11:0] address, input bit [2:0] size);
    int resp;
    bit [31:0] unused;
    ahb_transfer(1'b0, address, '0, size, TransNonseq, 1'b1, 1'b1, unused, resp);
    if (resp != RespError) fail($sformatf("read of %h (size %0d) was not answered with ERROR", address, size));
  endtask

  task automatic read_status(output bit [31:0] status, output int resp);
    ahb_read(AddrStatus, status, resp);
  endtask

  task automatic check_some_registers(int count);
    reg_read_check(AddrCtrl);
    reg_read_check(AddrTimeStep);
    reg_read_check(AddrOrigin);
    for (int i = 0; i < count; i++) begin
      if ($urandom % 2 == 0) reg_read_check(AddrWeight + 12'(4 * ($urandom % 64)));
      else reg_read_check(AddrPwl + 12'(4 * ($urandom % 32)));
    end
  endtask

  task automatic check_all_registers();
    reg_read_check(AddrCtrl);
    reg_read_check(AddrTimeStep);
    reg_read_check(AddrDepScale);
    reg_read_check(AddrSumShift);
    reg_read_check(AddrOrigin);
    reg_read_check(AddrShotTime);
    for (int i = 0; i < 64; i++) reg_read_check(AddrWeight + 12'(4 * i));
    for (int i = 0; i < 32; i++) reg_read_check(AddrPwl + 12'(4 * i));
  endtask

  // Waits
  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic wait_clear(output bit seen_clearing);
    bit [31:0] status;
    int resp;
    int polls;
    seen_clearing = 1'b0;
    polls = 0;
    forever begin
      read_status(status, resp);
      if (resp == RespOkay) begin
        if (status[1]) begin
          seen_clearing = 1'b1;
          if (shot_in_ready) fail("shot_in_ready high during the grid clear");
        end else begin
          break;
        end
      end
      polls++;
      if (polls > 400) begin
        fail("grid clear never finished");
        finish_bench();
      end
    end
  endtask

  task automatic wait_drain(int limit_cycles);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || expected.size() > 0 || (shot_in_valid && !in_taken)) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("shots did not drain: %0d to send, %0d in flight", send_queue.size(), expected.size()));
        finish_bench();
      end
    end
    wait_clk(2);
  endtask

  task automatic check_idle_status();
    bit [31:0] status;
    int resp;
    read_status(status, resp);
    if (resp != RespOkay) fail("STATUS read failed");
    else if (status[0] != device_idle() || status[1] || status[2] || status[3] != model.clipped || status[25:16] != 0) begin
      fail($sformatf("STATUS %h when drained (run %0d)", status, ctrl_run));
    end
  endtask

  // Bring-up
  task automatic power_on();
    bit seen;
    // Both resets fall after a few clock cycles. The reset synchronizer then holds a one, so
    // its asynchronous clear reaches every flip-flop as an edge in a two-state simulator.
    wait_clk(4);
    wait_hclk(2);
    #1.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(4);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    wait_clk(3);
    rst_n = 1'b1;
    wait_clear(seen);
  endtask

  task automatic set_run(bit run);
    reg_write(AddrCtrl, {31'b0, run});
  endtask

  task automatic stop_and_drain();
    set_run(1'b0);
    wait_drain(400000);
  endtask

  // Tables
  task automatic program_tables(int style);
    for (int bucket = 0; bucket < 16; bucket++) begin
      for (int cls = 0; cls < 4; cls++) begin
        int value;
        if (style == 0) begin
          real spread [4] = '{0.96, 0.35, 0.35, 0.12};
          real decay;
          decay = 1.0 - 0.045 * bucket;
          value = int'(16383.0 * spread[cls] * decay * (0.9 + 0.1 * ($urandom % 1000) / 1000.0));
        end else begin
          value = $urandom % 16384;
        end
        reg_write(AddrWeight + 12'(4 * (bucket * 4 + cls)), value);
      end
    end
    for (int segment = 0; segment < 32; segment++) begin
      bit [31:0] value;
      if (style == 0) begin
        int base_value;
        int slope;
        base_value = 32768 - segment * 560 - int'($urandom % 64);
        slope = -(400 + int'($urandom % 400));
        value = {slope[15:0], base_value[15:0]};
      end else begin
        value = $urandom;
      end
      reg_write(AddrPwl + 12'(4 * segment), value);
    end
  endtask

  task automatic program_setup(int step, int scale, int shift, int origin_x, int origin_y);
    reg_write(AddrTimeStep, step);
    reg_write(AddrDepScale, scale);
    reg_write(AddrSumShift, shift);
    reg_write(AddrOrigin, {origin_y[15:0], origin_x[15:0]});
  endtask

  // Shots
  function automatic bit [63:0] make_shot(int x, int y, int w, int h, int dose);
    return {dose[15:0], h[7:0], w[7:0], y[15:0], x[15:0]};
  endfunction

  int walk_x = 0;

  // A shot near the walking position, mostly inside the grid rows
  function automatic bit [63:0] random_shot(int spread_x, int advance_x);
    int x;
    int y;
    int w;
    int h;
    int dose;
    int kind;
    kind = $urandom % 16;
    walk_x += int'($urandom % (advance_x + 1));
    x = model.origin_x + walk_x + int'($urandom % (spread_x + 1)) - spread_x / 2;
    y = model.origin_y + int'($urandom % 2200) - 80;
    w = (kind < 3) ? 255 : int'($urandom % 256);
    h = (kind < 5) ? 255 : int'($urandom % 256);
    dose = (kind == 7) ? 65535 : int'($urandom % 65536);
    if (kind == 9) begin
      w = 0;
      h = $urandom % 4;
    end
    if (x < 0) x = 0;
    if (x > 65535) x = 65535;
    if (y < 0) y = 0;
    if (y > 65535) y = 65535;
    return make_shot(x, y, w, h, dose);
  endfunction

  task automatic send_random(int count, int spread_x, int advance_x);
    for (int i = 0; i < count; i++) send_queue.push_back(random_shot(spread_x, advance_x));
  endtask

  task automatic set_traffic(int gap_min, int gap_max, int ready);
    in_gap_min = gap_min;
    in_gap_max = gap_max;
    ready_percent = ready;
    ready_burst = 0;
  endtask

  task automatic wait_sent(int limit_cycles);
    int waited;
    waited = 0;
    while (send_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("source stalled with %0d shots to send", send_queue.size()));
        finish_bench();
      end
    end
  endtask

  // Standard start of a run: random tables and setup
  task automatic start_random(int style);
    int scale;
    int origin_x;
    int origin_y;
    scale = 200 + int'($urandom % 3000);
    origin_x = $urandom % 3000;
    origin_y = $urandom % 20000;
    program_tables(style);
    program_setup(1 + int'($urandom % 5), scale, 3 + int'($urandom % 5), origin_x, origin_y);
    walk_x = 0;
  endtask

  // A shot one, two or three cycles behind a shot that found the pipeline idle waits for the
  // first one's window reads, and must still leave within the latency limit
  task automatic queued_latency();
    set_traffic(8, 8, 100);
    timed_shots = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int delay = 1; delay <= 3; delay++) begin
        longint lone;
        longint queued;
        latency_log.delete();
        gap_plan.push_back(delay - 1);
        send_random(2, 256, 48);
        wait_drain(1000);
        if (latency_log.size() != 2) begin
          fail($sformatf("queued pair with delay %0d: %0d latencies seen", delay, latency_log.size()));
          continue;
        end
        lone = latency_log[0];
        queued = latency_log[1];
        if (round == 0) $display("queued latency: lone shot %0d cycles, shot %0d cycle(s) behind it %0d cycles", lone, delay, queued);
        if (queued > 19) fail($sformatf("shot %0d cycle(s) behind a lone shot took %0d cycles", delay, queued));
      end
    end
    timed_shots = 1'b0;
  endtask

  // Workload: paced shots with the ready high, then back to back
  task automatic run_workload();
    real interval;
    power_on();
    start_random(0);
    set_run(1'b1);
    set_traffic(3, 3, 100);
    timed_shots = 1'b1;
    measure_interval = 1'b1;
    send_random(500, 256, 48);
    wait_sent(100000);
    timed_shots = 1'b0;
    set_traffic(0, 0, 100);
    send_random(1500, 256, 48);
    wait_drain(100000);
    measure_interval = 1'b0;
    interval = real'(interval_last - interval_first) / real'(interval_count - 1);
    queued_latency();
    $display("FIGURE shot_interval_cycles %0.3f", interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (interval > 4.0) fail($sformatf("mean shot interval %0.3f cycles exceeds 4", interval));
    if (latency_max > 19) fail($sformatf("latency %0d cycles exceeds 19", latency_max));
    stop_and_drain();
    check_idle_status();
    reg_read_check(AddrShotTime);
  endtask

  // Random arrivals and random backpressure, with table changes between bursts
  task automatic run_backpressure();
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      start_random(phase == 2 ? 1 : 0);
      set_run(1'b1);
      case (phase)
        0: set_traffic(0, 6, 60);
        1: set_traffic(0, 2, 30);
        2: set_traffic(0, 10, 85);
        default: set_traffic(0, 0, 50);
      endcase
      send_random(150, 64, 8);
      send_random(150, 512, 64);
      send_random(40, 40, 0);
      wait_sent(400000);
      stop_and_drain();
      check_idle_status();
      reg_read_check(AddrShotTime);
    end
  endtask

  // Back-to-back shots on one cell, with the deposit feeding the next window at once
  task automatic run_same_cell();
    int x;
    int y;
    power_on();
    program_tables(0);
    program_setup(1, 1500, 6, 500, 700);
    for (int phase = 0; phase < 4; phase++) begin
      set_run(1'b1);
      set_traffic(0, 0, phase < 2 ? 100 : 55);
      x = model.origin_x + 64 * (5 + phase * 7) + int'($urandom % 64);
      y = model.origin_y + 64 * (3 + phase * 6) + int'($urandom % 64);
      for (int i = 0; i < 120; i++) begin
        int dx;
        int dose;
        dx = (phase % 2 == 1) ? 64 * int'(i % 3) : 0;
        dose = (phase == 3) ? 65535 : 2000 + int'($urandom % 20000);
        send_queue.push_back(make_shot(x + dx, y, 64, 64, dose));
      end
      for (int i = 0; i < 60; i++) begin
        send_queue.push_back(make_shot(x + int'($urandom % 48), y + int'($urandom % 48), 100 + int'($urandom % 156), 255, 65535));
      end
      wait_sent(100000);
      stop_and_drain();
    end
    check_idle_status();
  endtask

  // Scrolling patterns; interval and latency must hold throughout
  task automatic line_pattern(int pattern, int count, int first_x);
    int x;
    int y;
    x = first_x;
    y = model.origin_y + 64 * (4 + int'($urandom % 20));
    for (int i = 0; i < count; i++) begin
      case (pattern)
        0: begin
          send_queue.push_back(make_shot(x, y, 255, 64 + int'($urandom % 192), 1000 + int'($urandom % 60000)));
          x += 255;
        end
        1: begin
          send_queue.push_back(make_shot(x, y, 64, 64, 1000 + int'($urandom % 60000)));
          x += 64;
        end
        2: begin
          send_queue.push_back(make_shot(x + 255 * (i % 8), model.origin_y + 640 + 255 * ((i / 8) % 8), 255, 255, 1000 + int'($urandom % 60000)));
          if (i % 64 == 63) x += 255 * 8;
        end
        default: begin
          send_queue.push_back(make_shot(x, y + 64 * int'($urandom % 4), 128, 128, 1000 + int'($urandom % 60000)));
          x += (i % 5 == 4) ? 64 * 70 : 64;
        end
      endcase
      if (x > 60000) x = model.origin_x + int'($urandom % 1000);
    end
  endtask

  task automatic run_lines();
    real interval;
    int x;
    power_on();
    start_random(0);
    program_setup(3, 900, 6, 0, 300);
    x = 0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      set_run(1'b1);
      set_traffic(3, 3, 100);
      timed_shots = 1'b1;
      line_pattern(pattern, 60, x);
      wait_sent(100000);
      wait_drain(100000);
      timed_shots = 1'b0;
      measure_interval = 1'b1;
      interval_first = -1;
      interval_count = 0;
      set_traffic(0, 0, 100);
      line_pattern(pattern, 200, x + 64 * 100);
      wait_drain(100000);
      measure_interval = 1'b0;
      interval = real'(interval_last - interval_first) / real'(interval_count - 1);
      $display("lines pattern %0d: mean interval %0.3f cycles, latency so far %0d cycles", pattern, interval, latency_max);
      if (interval > 4.0) fail($sformatf("pattern %0d: mean interval %0.3f exceeds 4", pattern, interval));
      stop_and_drain();
      reg_write(AddrStripe, 1);
      x = 0;
    end
    if (latency_max > 19) fail($sformatf("latency %0d cycles exceeds 19", latency_max));
  endtask

  // A deposit left to age, probed as a corner cell so that the probe never rewrites it
  task automatic probe(int column, int row);
    send_queue.push_back(make_shot(model.origin_x + 64 * (column + 1) + 32, model.origin_y + 64 * (row + 1) + 32, 0, 0, 40000));
  endtask

  task automatic advance_time(int units, int row);
    longint target;
    int x;
    target = model.now + units;
    x = 0;
    while (model.now + longint'(send_queue.size()) * model.time_step < target) begin
      send_queue.push_back(make_shot(model.origin_x + 64 * (2 + x % 50), model.origin_y + 64 * row, 64, 64, 3000 + int'($urandom % 3000)));
      x++;
      if (send_queue.size() > 200) wait_sent(100000);
    end
    wait_sent(100000);
    wait_drain(100000);
  endtask

  task automatic run_aging();
    longint deposit_time;
    power_on();
    for (int bucket = 0; bucket < 16; bucket++) begin
      for (int cls = 0; cls < 4; cls++) begin
        reg_write(AddrWeight + 12'(4 * (bucket * 4 + cls)), 16383 - bucket * 700 - cls * 50);
      end
    end
    for (int segment = 0; segment < 32; segment++) reg_write(AddrPwl + 12'(4 * segment), {16'hFC00, 16'(32768 - 900 * segment)});
    program_setup(5, 2000, 5, 800, 1200);

    for (int round = 0; round < 2; round++) begin
      set_run(1'b1);
      set_traffic(0, 0, 100);
      send_queue.push_back(make_shot(model.origin_x + 64 * 40 + 32, model.origin_y + 64 * 24 + 32, 64, 64, 50000));
      send_queue.push_back(make_shot(model.origin_x + 64 * 44, model.origin_y + 64 * 28, 64, 64, 50000));
      wait_drain(10000);
      deposit_time = model.now - 2 * model.time_step;
      probe(40, 24);
      probe(44, 28);
      wait_drain(10000);

      // near the age limit, in single steps
      advance_time(2030 - int'(model.now - deposit_time), 4);
      stop_and_drain();
      reg_write(AddrTimeStep, 1);
      set_run(1'b1);
      while (model.now - deposit_time < 2056) begin
        probe(40, 24);
        probe(44, 28);
        wait_drain(10000);
      end

      // past 4096 units, where a 12-bit age would wrap
      stop_and_drain();
      reg_write(AddrTimeStep, 5);
      set_run(1'b1);
      advance_time(4096 + 1 - int'(model.now - deposit_time) - 10, 4);
      for (int i = 0; i < 20; i++) begin
        probe(40, 24);
        probe(44, 28);
        wait_drain(10000);
      end
      $display("aging round %0d: probed up to age %0d", round, model.now - deposit_time);
      stop_and_drain();
    end

    recycle_ages();
    check_idle_status();
  endtask

  // Shots below the grid rows advance the time and write nothing
  task automatic advance_outside(longint target);
    while (model.now + longint'(send_queue.size()) * model.time_step < target) begin
      send_queue.push_back(make_shot(model.origin_x + 64 * 10, model.origin_y + 64 * 40, 64, 64, 1000));
      if (send_queue.size() > 200) wait_sent(100000);
    end
    wait_drain(100000);
  endtask

  task automatic set_step(int step);
    stop_and_drain();
    reg_write(AddrTimeStep, step);
    set_run(1'b1);
  endtask

  // Corner-centred shots give each of the four cells a quarter, so 32 of them cover two rows
  task automatic deposit_band(int row);
    for (int column = 0; column < 64; column += 2) begin
      send_queue.push_back(make_shot(model.origin_x + 64 * column + 32, model.origin_y + 64 * row + 32, 64, 64, 30000));
    end
    wait_drain(10000);
  endtask

  task automatic probe_band(int row);
    for (int column = 0; column < 64; column += 4) probe(column, row);
    wait_drain(10000);
  endtask

  task automatic recycle_ages();
    longint recycled;
    set_step(1);

    // a recycle stamp with bit 6 set, so that an error in the retire age shows
    while ((model.now + 32) % 128 < 64 || (model.now + 32) % 128 > 100) begin
      send_queue.push_back(make_shot(model.origin_x + 64 * 10, model.origin_y + 64 * 40, 64, 64, 1000));
      wait_drain(1000);
    end
    deposit_band(10);
    stop_and_drain();
    reg_write(AddrStripe, 1);
    recycled = model.now - model.time_step;
    set_step(5);

    // older than the recycle and younger than 2048: still hidden just before the live flag retires
    advance_outside(recycled + 1975);
    set_step(1);
    for (int sweep = 0; sweep < 4; sweep++) probe_band(10);

    // a column whose live flag was kept past 4096 units would hide fresh words
    set_step(5);
    advance_outside(recycled + 4096 - 50);
    set_step(1);
    deposit_band(20);
    advance_outside(recycled + 4096);
    for (int sweep = 0; sweep < 4; sweep++) probe_band(20);
    $display("recycle ages: probed up to %0d units after the stripe start", model.now - recycled);

    // The band above scrolled the grid and so recycled ring columns 0 to 16 again. Here a scroll to
    // base 40 right after a stripe start gives every ring column a recycle stamp at nearly one time.
    stop_and_drain();
    reg_write(AddrStripe, 1);
    recycled = model.now - model.time_step;
    set_step(5);
    send_queue.push_back(make_shot(model.origin_x + 64 * 85 + 32, model.origin_y + 64 * 40, 64, 64, 1000));
    advance_outside(recycled + 4096 - 60);
    set_step(1);
    deposit_span(12, 40, 84);
    advance_outside(recycled + 4096 + 8);
    for (int sweep = 0; sweep < 2; sweep++) probe_span(12, 40, 84);
    stop_and_drain();
  endtask

  task automatic deposit_span(int row, int first, int last);
    for (int column = first; column <= last; column += 2) begin
      send_queue.push_back(make_shot(model.origin_x + 64 * column + 32, model.origin_y + 64 * row + 32, 64, 64, 30000));
    end
    wait_drain(10000);
  endtask

  task automatic probe_span(int row, int first, int last);
    for (int column = first; column + 3 <= last + 1; column += 2) probe(column, row);
    wait_drain(10000);
  endtask

  // Hand-computed cases, whose working is kept with the test cases
  task automatic typed_shot(int x, int y, int w, int h, int dose, int dose_out);
    send_queue.push_back(make_shot(x, y, w, h, dose));
    typed_expect.push_back(dose_out);
  endtask

  task automatic run_centred();
    power_on();
    reg_write(AddrTimeStep, 1);
    for (int segment = 1; segment < 32; segment++) reg_write(AddrPwl + 12'(4 * segment), 32'h0000_8000);
    reg_write(AddrDepScale, 4096);
    reg_write(AddrWeight + 0, 8192);
    reg_write(AddrWeight + 4, 4096);
    reg_write(AddrWeight + 12, 16383);
    reg_write(AddrWeight + 4 * 63, 16383);
    reg_write(AddrPwl, 32'hF000_8000);
    set_run(1'b1);
    set_traffic(3, 3, 100);
    typed_shot(640, 320, 64, 64, 1000, 1000);
    typed_shot(640, 320, 64, 64, 1000, 939);
    typed_shot(704, 320, 64, 64, 1000, 954);
    typed_shot(1280, 352, 64, 64, 1001, 1001);
    typed_shot(1280, 320, 64, 64, 1000, 939);
    typed_shot(6400, 320, 64, 64, 1000, 1000);
    typed_shot(4736, 320, 64, 64, 1000, 1000);
    typed_shot(4736, 320, 64, 64, 1000, 939);
    typed_shot(640, 320, 64, 64, 1000, 1000);
    typed_shot(1280 + 16 + 32, 320 + 48 + 32, 0, 0, 2000, 2000);
    typed_shot(1280 + 16, 320 + 48, 64, 64, 2000, 2000);
    wait_drain(10000);
    if (typed_check_count != 11) fail("hand-computed cases not all seen");
    stop_and_drain();

    // same cases shifted by a stripe origin and after a stripe start
    reg_write(AddrStripe, 1);
    reg_write(AddrOrigin, {16'd36, 16'd100});
    set_run(1'b1);
    typed_shot(100 + 640, 36 + 320, 64, 64, 1000, 1000);
    typed_shot(100 + 640, 36 + 320, 64, 64, 1000, 939);
    typed_shot(100 + 1280, 36 + 352, 64, 64, 1001, 1001);
    typed_shot(100 + 1280, 36 + 320, 64, 64, 1000, 939);
    wait_drain(10000);
    stop_and_drain();

    // random fractions around the centre, checked by the model alone
    set_run(1'b1);
    for (int i = 0; i < 200; i++) begin
      send_queue.push_back(make_shot(100 + 640 + int'($urandom % 64) - 32, 36 + 320 + int'($urandom % 64) - 32,
                                     int'($urandom % 2) * 64, 64, 1000 + int'($urandom % 3000)));
    end
    wait_drain(20000);
    stop_and_drain();
    check_idle_status();
  endtask

  // Programming and every error response
  task automatic run_ahb();
    bit seen;
    bit [31:0] status;
    bit [31:0] data;
    int resp;
    bit [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h0FC, 12'h280, 12'h2FC, 12'h400, 12'h800, 12'hFFC};

    // reset values, including STATUS.CLEARING during the clear
    // Both resets fall after a few clock cycles. The reset synchronizer then holds a one, so
    // its asynchronous clear reaches every flip-flop as an edge in a two-state simulator.
    wait_clk(4);
    wait_hclk(2);
    #1.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(4);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    wait_clk(3);
    rst_n = 1'b1;
    wait_hclk(8);
    wait_clear(seen);
    if (!seen) fail("STATUS.CLEARING never seen after reset");
    check_idle_status();
    check_all_registers();
    reg_read_check(AddrStripe);

    // every register written and read back, unused bits set
    start_random(1);
    reg_write(AddrDepScale, 32'hABCD_1234);
    reg_write(AddrSumShift, 32'hFFFF_FFF7);
    reg_write(AddrWeight + 8, 32'hFFFF_FFFF);
    reg_write(AddrCtrl, 32'hFFFF_FFFE);
    check_all_registers();

    // sizes, alignment, unmapped and read-only addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error_write(AddrWeight + 20, $urandom, 3'(size));
      expect_error_read(AddrWeight + 20, 3'(size));
      expect_error_write(AddrCtrl, 1, 3'(size));
    end
    expect_error_write(AddrWeight + 1, $urandom, 3'd2);
    expect_error_write(AddrWeight + 2, $urandom, 3'd2);
    expect_error_write(AddrPwl + 3, $urandom, 3'd2);
    expect_error_read(AddrCtrl + 2, 3'd2);
    expect_error_read(AddrPwl + 1, 3'd2);
    foreach (unmapped[i]) begin
      expect_error_write(unmapped[i], $urandom, 3'd2);
      expect_error_read(unmapped[i], 3'd2);
    end
    expect_error_write(AddrStatus, 32'hFFFF_FFFF, 3'd2);
    expect_error_write(AddrShotTime, 32'h0000_0123, 3'd2);
    for (int step = 0; step < 8; step++) begin
      if (step >= 1 && step <= 5) continue;
      expect_error_write(AddrTimeStep, step, 3'd2);
    end
    for (int step = 1; step <= 5; step++) reg_write(AddrTimeStep, step);

    // IDLE, BUSY and unselected transfers change nothing
    begin
      bit [31:0] unused;
      ahb_transfer(1'b1, AddrWeight + 40, 32'h1111, 3'd2, TransIdle, 1'b1, 1'b1, unused, resp);
      ahb_transfer(1'b1, AddrWeight + 40, 32'h2222, 3'd2, TransBusy, 1'b1, 1'b1, unused, resp);
      ahb_transfer(1'b1, AddrWeight + 40, 32'h3333, 3'd2, TransNonseq, 1'b0, 1'b1, unused, resp);
      ahb_transfer(1'b1, AddrCtrl, 32'h1, 3'd2, TransNonseq, 1'b0, 1'b1, unused, resp);
    end
    check_all_registers();

    // setup and tables refused while running
    set_run(1'b1);
    expect_error_write(AddrTimeStep, 2, 3'd2);
    expect_error_write(AddrDepScale, 77, 3'd2);
    expect_error_write(AddrSumShift, 1, 3'd2);
    expect_error_write(AddrOrigin, 5, 3'd2);
    expect_error_write(AddrStripe, 1, 3'd2);
    expect_error_write(AddrWeight + 4 * 17, 99, 3'd2);
    expect_error_write(AddrPwl + 4 * 9, 99, 3'd2);
    reg_read_check(AddrWeight + 4 * 17);
    reg_read_check(AddrCtrl);

    // buffer fill with the output stalled: count and refusal while shots wait
    ready_hold = 1'b1;
    wait_clk(4);
    set_traffic(0, 0, 100);
    send_random(600, 128, 16);
    wait_clk(700);
    read_status(status, resp);
    if (resp != RespOkay || status[25:16] != BufferDepth || status[0]) fail($sformatf("STATUS %h with a full buffer", status));
    if (shot_in_ready) fail("shot_in_ready high with a full buffer");
    if (expected.size() != BufferDepth) fail($sformatf("%0d shots accepted into a buffer of %0d", expected.size(), BufferDepth));
    set_run(1'b0);
    expect_error_write(AddrWeight + 4 * 18, 99, 3'd2);
    expect_error_write(AddrStripe, 1, 3'd2);
    if (shot_in_ready) fail("shot_in_ready high with run clear");
    send_queue.delete();
    ready_hold = 1'b0;
    wait_drain(400000);
    check_idle_status();
    reg_read_check(AddrShotTime);

    // pipelined write then read of the same register
    begin
      bit [31:0] value;
      int waits;
      value = $urandom & 32'h3FFF;
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = AddrWeight + 4 * 33;
      ahb_htrans = TransNonseq;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      do @(negedge hclk); while (!sampled_hready);
      ahb_hwdata = value;
      ahb_hwrite = 1'b0;
      waits = 0;
      do begin
        @(negedge hclk);
        waits++;
      end while (!sampled_hready && waits < 2000);
      if (sampled_hresp) fail("pipelined write answered with ERROR");
      model.weight[33] = value[13:0];
      bus_idle();
      waits = 0;
      do begin
        @(negedge hclk);
        waits++;
      end while (!sampled_hready && waits < 2000);
      if (sampled_hresp || sampled_hrdata != value) fail($sformatf("pipelined read gave %h, expected %h", sampled_hrdata, value));
    end

    // stripe start at idle advances the shot time by one step
    reg_write(AddrStripe, 1);
    wait_clk(20);
    reg_read_check(AddrShotTime);
    reg_read_check(AddrStripe);

    // traffic with the programmed tables
    set_run(1'b1);
    set_traffic(0, 4, 70);
    send_random(200, 128, 24);
    wait_drain(100000);

    // any access while the core is in reset
    wait_hclk(2);
    #3.1;
    rst_n = 1'b0;
    wait_hclk(4);
    expect_error_read(AddrCtrl, 3'd2);
    expect_error_write(AddrWeight + 4, 5, 3'd2);
    expect_error_read(AddrStatus, 3'd2);
    rst_n = 1'b1;
    wait_clear(seen);
    check_all_registers();
  endtask

  // Resets
  task automatic core_reset_pulse(int extra_ns);
    real length;
    length = 120.0 + extra_ns + ($urandom % 1000) / 1000.0;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // CTRL is always writable, so a stop written in the first cycle must show at once
  task automatic first_cycle_stop();
    int resp;
    int read_resp;
    bit [31:0] data;
    bit [31:0] unused;
    bit run_before;
    run_before = ctrl_run;
    ahb_transfer(1'b1, AddrCtrl, 32'h0, 3'd2, TransNonseq, 1'b1, 1'b0, unused, resp);
    ahb_read(AddrCtrl, data, read_resp);
    if (read_resp != RespOkay) begin
      fail("CTRL read failed after a fabric reset");
    end else if (resp == RespOkay) begin
      if (data[0] != 1'b0) fail("stop written in the first cycle after a fabric reset answered OKAY without effect");
      ctrl_run = 1'b0;
    end else if (resp == RespError) begin
      if (data[0] != run_before) fail("stop written in the first cycle after a fabric reset answered ERROR but took effect");
    end else begin
      fail("first transfer after a fabric reset aborted");
    end
  endtask

  task automatic first_cycle_after_core_reset(int index);
    int resp;
    int read_resp;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] unused;
    value = $urandom & 32'h3FFF;
    ahb_transfer(1'b1, AddrWeight + 12'(4 * index), value, 3'd2, TransNonseq, 1'b1, 1'b0, unused, resp);
    ahb_read(AddrWeight + 12'(4 * index), data, read_resp);
    if (resp == RespOkay) begin
      if (read_resp == RespOkay && data[13:0] != value[13:0]) begin
        fail($sformatf("write in the first cycle after the core reset answered OKAY without effect (%h)", data));
      end
      model.weight[index] = value[13:0];
    end else if (read_resp == RespOkay && data[13:0] != model.weight[index]) begin
      fail($sformatf("write in the first cycle after the core reset answered ERROR but changed the weight (%h)", data));
    end
    ahb_transfer(1'b0, AddrCtrl, '0, 3'd2, TransNonseq, 1'b1, 1'b1, data, resp);
    if (resp == RespOkay && data != 0) fail($sformatf("CTRL reads %h after the core reset", data));
  endtask

  task automatic traffic_burst(int count);
    set_run(1'b1);
    set_traffic(0, int'($urandom % 6), 40 + int'($urandom % 61));
    send_random(count, 128, 16);
  endtask

  task automatic reprogram_after_core_reset();
    bit seen;
    wait_clear(seen);
    check_some_registers(16);
    start_random(0);
  endtask

  // Handshake edges of a transfer whose address phase is driven now, with the previous handshake back at
  // idle: the request rises at the hclk edge after the address phase, the core applies the access at the
  // third clk edge after that, and the slave samples the answer at the next hclk edge. Returns at the access.
  realtime handshake_applied;
  realtime handshake_sampled;

  task automatic follow_handshake();
    realtime raised;
    @(negedge hclk);
    @(posedge hclk);
    @(posedge hclk);
    raised = $realtime;
    repeat (3) @(posedge clk);
    handshake_applied = $realtime;
    handshake_sampled = raised + 20.0 * ($floor((handshake_applied - raised) / 20.0) + 1.0);
  endtask

  // Response to a transfer in flight when rst_n falls: the core's own answer once the slave has sampled
  // it, else ERROR
  function automatic int predict_core_reset(realtime fell_at, int answer);
    return (fell_at > handshake_sampled) ? answer : RespError;
  endfunction

  // A write to a weight with a reset asserted a chosen number of hclk cycles after its address phase
  task automatic reset_during_transfer(int kind, int delay_cycles, int sub_ns);
    int index;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] data;
    int resp;
    int read_resp;
    bit [11:0] shot_time_before;
    bit stripe;
    bit [31:0] unused;
    bit long_reset;
    realtime answered_at;
    realtime released_at;
    realtime fell_at;
    int answer;
    index = $urandom % 64;
    long_reset = (kind == 0) && (delay_cycles % 2 == 1);
    stripe = (kind == 1) && ($urandom % 2 == 1);
    value = ($urandom & 32'h3FFF) | 32'h1;
    old_value = {18'b0, model.weight[index]};
    shot_time_before = model.shot_time();
    answer = predict_write(AddrWeight + 12'(4 * index), value);
    wait_hclk(6);
    fork
      begin
        if (stripe) ahb_transfer(1'b1, AddrStripe, 1, 3'd2, TransNonseq, 1'b1, 1'b1, unused, resp);
        else ahb_transfer(1'b1, AddrWeight + 12'(4 * index), value, 3'd2, TransNonseq, 1'b1, 1'b1, unused, resp);
        answered_at = $realtime;
      end
      follow_handshake();
      begin
        @(negedge hclk);
        repeat (delay_cycles) @(posedge hclk);
        #(1.0 + sub_ns);
        fell_at = $realtime;
        if (kind == 0 || kind == 2) rst_n = 1'b0;
        if (kind == 1 || kind == 2) hresetn = 1'b0;
        #(120.0 + ($urandom % 500) / 100.0);
        if (long_reset) #1000.0;
        if (kind == 1 || kind == 2) begin
          @(posedge hclk);
          #1.0;
          hresetn = 1'b1;
        end
        if (kind == 0 || kind == 2) begin
          #(($urandom % 300) / 100.0);
          rst_n = 1'b1;
          released_at = $realtime;
        end
      end
    join
    wait_hclk(2);
    if (long_reset && answered_at > released_at) begin
      fail("a transfer in flight waited for the end of a long core reset instead of being answered");
    end
    if (kind == 0 && resp != predict_core_reset(fell_at, answer)) begin
      fail($sformatf("core reset %0.3f ns after the access (sampled at %0.3f ns): response %0d, expected %0d",
                     fell_at - handshake_applied, handshake_sampled - handshake_applied, resp,
                     predict_core_reset(fell_at, answer)));
    end

    if (kind == 1) begin
      // fabric alone: the write lands once or not at all
      if (stripe) begin
        bit [11:0] now_time;
        wait_clk(30);
        ahb_read(AddrShotTime, data, read_resp);
        now_time = data[11:0];
        if (read_resp != RespOkay) fail("SHOT_TIME read failed after a fabric reset");
        else if (now_time == shot_time_before + 12'(model.time_step)) stripe_started();
        else if (now_time != shot_time_before) begin
          fail($sformatf("stripe start in flight during a fabric reset: shot time %0d, before %0d, step %0d", now_time, shot_time_before, model.time_step));
        end
      end else begin
        ahb_read(AddrWeight + 12'(4 * index), data, read_resp);
        if (read_resp != RespOkay) fail("weight read failed after a fabric reset");
        else if (data == value) model.weight[index] = value[13:0];
        else if (data != old_value) fail($sformatf("write in flight during a fabric reset left %h (old %h, new %h)", data, old_value, value));
      end
    end else begin
      reprogram_after_core_reset_check(index, value, resp, kind);
    end
  endtask

  task automatic reprogram_after_core_reset_check(int index, bit [31:0] value, int resp, int kind);
    bit seen;
    bit [31:0] data;
    int read_resp;
    wait_clear(seen);
    ahb_read(AddrWeight + 12'(4 * index), data, read_resp);
    if (read_resp != RespOkay) fail("weight read failed after a core reset");
    else if (data != 0) begin
      fail($sformatf("weight %0d reads %h after a core reset (kind %0d, response %0d)", index, data, kind, resp));
    end
    check_some_registers(8);
  endtask

  // Core reset between an access and the hclk edge at which the slave samples its answer. Where that gap
  // is shorter than a clk cycle, an acknowledge that outlived the reset's assertion would still be sampled
  // and turn the ERROR into OKAY.
  task automatic reset_after_answer();
    int tight;
    int late;
    tight = 0;
    late = 0;
    for (int attempt = 0; attempt < 24 && (tight < 2 || late < 2); attempt++) begin
      int index;
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] unused;
      int resp;
      int read_resp;
      int answer;
      bit seen;
      realtime gap;
      realtime fell_at;
      index = $urandom % 64;
      value = ($urandom & 32'h3FFF) | 32'h1;
      answer = predict_write(AddrWeight + 12'(4 * index), value);
      wait_hclk(6 + attempt % 4);
      fork
        ahb_transfer(1'b1, AddrWeight + 12'(4 * index), value, 3'd2, TransNonseq, 1'b1, 1'b1, unused, resp);
        begin
          follow_handshake();
          gap = handshake_sampled - handshake_applied;
          if (gap < clk_period - 1.0 && tight < 2) begin
            #(gap / 2.0);
            tight++;
          end else if (attempt % 2 == 0) begin
            #(gap * (0.2 + ($urandom % 60) / 100.0));
          end else begin
            #(gap + 1.0 + ($urandom % 300) / 100.0);
            late++;
          end
          fell_at = $realtime;
          rst_n = 1'b0;
          #(120.0 + ($urandom % 100) / 100.0);
          rst_n = 1'b1;
        end
      join
      if (resp != predict_core_reset(fell_at, answer)) begin
        fail($sformatf("core reset %0.3f ns after the access, %0.3f ns before the slave sampled it: response %0d, expected %0d",
                       fell_at - handshake_applied, handshake_sampled - fell_at, resp, predict_core_reset(fell_at, answer)));
      end
      wait_clear(seen);
      ahb_read(AddrWeight + 12'(4 * index), data, read_resp);
      if (read_resp != RespOkay || data != 0) fail($sformatf("weight %0d reads %h after a core reset", index, data));
    end
    $display("core reset against an answered access: %0d resets inside a gap shorter than a clk cycle, %0d after the slave sampled", tight, late);
    if (tight < 2 || late < 2) fail($sformatf("core reset against an answered access: %0d tight and %0d late cases", tight, late));
  endtask

  task automatic run_resets();
    int kind;
    power_on();
    start_random(0);

    // each reset alone and both, in mid-traffic, at minimum length, with an access in the first cycle after
    for (int round = 0; round < 9; round++) begin
      int index;
      kind = round % 3;
      traffic_burst(100 + int'($urandom % 200));
      wait_clk(50 + int'($urandom % 400));
      index = $urandom % 64;
      #(($urandom % 8700) / 1000.0);
      if (kind == 0) begin
        // core alone: fabric keeps running, so a read goes on meanwhile
        core_reset_pulse(round < 3 ? 0 : int'($urandom % 60));
        first_cycle_after_core_reset(index);
        reprogram_after_core_reset();
      end else if (kind == 1) begin
        // fabric alone: the shot stream must not notice
        hresetn = 1'b0;
        #(80.0 + $urandom % 40);
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        first_cycle_stop();
        set_run(1'b1);
        wait_sent(400000);
        stop_and_drain();
      end else begin
        // both, overlapping, in either order
        fork
          core_reset_pulse(int'($urandom % 30));
          begin
            #(($urandom % 40000) / 1000.0);
            hresetn = 1'b0;
            #(80.0 + ($urandom % 20));
            @(posedge hclk);
            #1.0;
            hresetn = 1'b1;
          end
        join
        first_cycle_after_core_reset(index);
        reprogram_after_core_reset();
      end
      traffic_burst(60);
      wait_sent(400000);
      stop_and_drain();
    end

    // each cycle of a transfer between clocks, for each kind of reset
    for (kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 14; delay++) begin
        reset_during_transfer(kind, delay, int'($urandom % 18));
        if (kind != 1) start_random(0);
      end
      traffic_burst(80);
      wait_sent(400000);
      stop_and_drain();
    end
    reset_after_answer();
    check_all_registers();
  endtask

  // Every word of the grid is filled, left to pass the age limit, and rewritten in a shuffled
  // order while the scrub is clearing. A scrub write that lands after an update loses energy.
  task automatic stale_grid_race(int variant);
    int order[$];
    stop_and_drain();
    reg_write(AddrStripe, 1);
    set_run(1'b1);
    set_traffic(0, 0, 100);
    for (int row = 0; row < 32; row += 2) begin
      for (int column = 0; column < 64; column += 2) begin
        send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 64, 64, 8000 + 50 * column));
      end
    end
    wait_drain(40000);

    // the first words filled are just past the limit, the last ones reach it during the pass
    advance_outside(model.now - 512 + 2048 + 8 + 24 * variant);
    for (int i = 0; i < 512; i++) order.push_back(i);
    if (variant == 0) order.shuffle();
    set_traffic(0, variant, variant == 0 ? 100 : 75);
    foreach (order[i]) begin
      send_queue.push_back(make_shot(64 * (2 * (order[i] % 32)) + 32, 64 * (2 * (order[i] / 32)) + 32, 64, 64, 12000));
    end
    wait_drain(80000);
    set_traffic(0, 0, 100);
    for (int row = 0; row < 32; row += 2) begin
      for (int column = 0; column < 64; column += 2) begin
        send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 64, 64, 4000));
      end
    end
    wait_drain(40000);
    stop_and_drain();
  endtask

  // Scrub race, stripe start under a stall, fabric reset in a handshake, stop with shots buffered
  task automatic run_review();
    bit [31:0] data;
    int resp;
    power_on();

    // scrub against window reads: a band of cells aged across the limit, read and rewritten meanwhile
    for (int i = 0; i < 64; i++) reg_write(AddrWeight + 12'(4 * i), 12000 - 100 * (i / 4) + 37 * (i % 4));
    for (int segment = 0; segment < 32; segment++) reg_write(AddrPwl + 12'(4 * segment), {16'hFE00, 16'(32768 - 700 * segment)});
    program_setup(1, 3000, 4, 0, 0);
    set_run(1'b1);
    set_traffic(0, 0, 100);
    for (int column = 4; column < 44; column += 2) begin
      for (int row = 2; row < 30; row += 4) send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 64, 64, 20000 + column * 100));
    end
    wait_drain(20000);
    advance_time(2030, 31);
    for (int pass = 0; pass < 10; pass++) begin
      for (int column = 4; column < 44; column += 2) begin
        for (int row = 2; row < 30; row += 4) begin
          if ((column + row + pass) % 3 == 0) send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 64, 64, 5000));
          else send_queue.push_back(make_shot(64 * (column + 1) + 32, 64 * (row + 1) + 32, 0, 0, 30000));
        end
      end
      set_traffic(0, pass % 3, pass < 5 ? 100 : 60);
      wait_drain(40000);
    end
    stop_and_drain();

    stale_grid_race(0);
    stale_grid_race(1);

    // stripe start written while shot_out_ready is low
    ready_hold = 1'b1;
    wait_clk(4);
    reg_write(AddrStripe, 1);
    wait_clk(40);
    ahb_read(AddrStripe, data, resp);
    if (resp != RespOkay || data[0] != 1'b1) fail($sformatf("STRIPE reads %h with the start pending", data));
    ahb_read(AddrStatus, data, resp);
    if (resp != RespOkay || data[2] != 1'b1) fail($sformatf("STATUS %h with the start pending", data));
    ahb_read(AddrShotTime, data, resp);
    if (resp != RespOkay || data[11:0] != model.shot_time() - 12'(model.time_step)) fail($sformatf("SHOT_TIME %h moved before the stripe start ran", data));
    set_run(1'b1);
    for (int i = 0; i < 20; i++) send_queue.push_back(make_shot(64 * (4 + i % 10) + 32, 64 * 6 + 32, 64, 64, 9000));
    wait_clk(300);
    ready_hold = 1'b0;
    wait_drain(20000);
    ahb_read(AddrStripe, data, resp);
    if (resp != RespOkay || data[0] != 1'b0) fail("stripe start still pending after the stall");
    stop_and_drain();

    // fabric reset in each cycle of a handshake, for a weight and for a stripe start
    for (int delay = 0; delay < 14; delay++) begin
      reset_during_transfer(1, delay, int'($urandom % 18));
    end
    set_run(1'b1);
    set_traffic(0, 2, 80);
    send_random(100, 64, 8);
    wait_drain(40000);

    // run cleared with shots still buffered
    ready_hold = 1'b1;
    set_traffic(0, 0, 100);
    send_random(120, 64, 8);
    wait_sent(20000);
    set_run(1'b0);
    wait_clk(4);
    if (shot_in_ready) fail("shot_in_ready high after run was cleared");
    expect_error_write(AddrSumShift, 2, 3'd2);
    expect_error_write(AddrPwl + 4 * 7, 32'h1234_5678, 3'd2);
    ahb_read(AddrStatus, data, resp);
    if (resp != RespOkay || data[0] || data[25:16] != 120) fail($sformatf("STATUS %h with 120 shots buffered and run clear", data));
    send_queue.push_back(make_shot(100, 100, 64, 64, 100));
    wait_clk(40);
    if (expected.size() != 120) fail("a shot was accepted with run clear");
    send_queue.delete();
    wait_clk(4);
    ready_hold = 1'b0;
    wait_drain(20000);
    check_idle_status();
    reg_read_check(AddrShotTime);

    scrub_strike();
    scrub_wrap();
    reset_after_first_read();
  endtask

  // Core reset under a stall, then the stall released: the grid clear and the scrub behind it start
  // at a known edge. Returns the edge at which shot_in_ready rises, which is the scrub's first read.
  task automatic reset_under_stall(output longint ready_edge);
    stop_and_drain();
    ready_hold = 1'b1;
    wait_clk(2);
    rst_n = 1'b0;
    #(130.0);
    rst_n = 1'b1;
    wait_clk(4);
    set_traffic(0, 0, 100);
    program_tables(0);
    program_setup(5, 2500, 3, 0, 0);
    set_run(1'b1);
    ready_hold = 1'b0;
    do begin
      @(posedge clk);
      #0.5;
    end while (!shot_in_ready);
    ready_edge = cycle;
  endtask

  // The scrub's reads in the free edges, as the specification orders them, and the edge at which
  // each accepted shot writes its class-0 cells back (nine edges after its handshake)
  longint scrub_from_edge;
  int scrub_next;
  bit scrub_follow = 1'b0;

  always @(posedge clk) begin
    #0.2;
    if (scrub_follow && cycle >= scrub_from_edge) begin
      if (update_edges.size() > 0 && update_edges[0] == cycle) void'(update_edges.pop_front());
      else scrub_next = (scrub_next + 1) % 512;
    end
  end

  function automatic int scrub_read_at(longint clock_edge);
    int reads;
    reads = 0;
    for (longint e = cycle + 1; e < clock_edge; e++) if (!(e inside {update_edges})) reads++;
    if (clock_edge inside {update_edges}) return -1;
    return (scrub_next + reads) % 512;
  endfunction

  // An update that lands on the word the scrub read at the edge before must cancel the scrub's zero
  // write. Old words are placed where the scrub is known to read them one edge ahead of an update.
  task automatic scrub_strike();
    longint ready_edge;
    longint last_push;
    int targets[$];
    int columns[2] = '{32, 40};
    int done;
    longint fill_time;
    int hits;

    reset_under_stall(ready_edge);
    scrub_from_edge = ready_edge + 1;
    scrub_next = 1;
    update_edges.delete();
    track_updates = 1'b1;
    scrub_follow = 1'b1;

    // old words: one corner cell in every bank, at bank addresses with bit 4 set
    for (int row = 2; row < 30; row += 4) begin
      foreach (columns[i]) targets.push_back(row * 64 + columns[i]);
    end
    set_traffic(3, 3, 100);
    fill_time = model.now;
    foreach (targets[i]) begin
      send_queue.push_back(make_shot(64 * (targets[i] % 64) + 32, 64 * (targets[i] / 64) + 32, 64, 64, 60000));
    end
    wait_drain(2000);

    // young at every scrub pass until the last lap before the strike
    advance_outside(fill_time + 1990);
    while (scrub_next < 440 || scrub_next > 470) @(posedge clk);

    // then an aging shot every fourth edge, and each target exactly when the scrub reads it
    set_traffic(0, 0, 100);
    done = 0;
    hits = 0;
    last_push = cycle;
    while (done < targets.size()) begin
      int column;
      int row;
      int address;
      bit strike_soon;
      @(posedge clk);
      #0.5;
      column = targets[done] % 64;
      row = targets[done] / 64;
      address = (row / 2) * 32 + column / 2;
      strike_soon = 1'b0;
      for (int k = 1; k <= 3; k++) if (scrub_read_at(cycle + 9 + k) == address) strike_soon = 1'b1;
      if (cycle + 1 - last_push < 4) continue;
      if (scrub_read_at(cycle + 9) == address && model.now + 5 - (fill_time + 5 * done) >= 2112) begin
        send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 64, 64, 50000));
        last_push = cycle + 1;
        done++;
        hits++;
      end else if (!strike_soon) begin
        send_queue.push_back(make_shot(64 * 10, 64 * 40, 64, 64, 1000));
        last_push = cycle + 1;
      end
      if (cycle > ready_edge + 20000) begin
        fail("scrub strike did not finish");
        break;
      end
    end
    wait_drain(2000);
    scrub_follow = 1'b0;
    track_updates = 1'b0;

    // the targets must hold the strike's deposit
    foreach (targets[i]) begin
      send_queue.push_back(make_shot(64 * (targets[i] % 64) + 32, 64 * (targets[i] / 64) + 32, 64, 64, 30000));
    end
    wait_drain(2000);
    $display("scrub strike: %0d old words updated one edge after their scrub read", hits);
    stop_and_drain();
  endtask

  // Two of every three words are filled, and one hot cell takes an update every fourth edge while the
  // others pass the age limit. That mix keeps the scrub's zero writes waiting behind each other, and a
  // word that the scrub skipped would pass 4096 units and read as fresh.
  task automatic scrub_wrap();
    longint fill_time;
    stop_and_drain();
    reg_write(AddrStripe, 1);
    reg_write(AddrTimeStep, 1);
    set_run(1'b1);
    set_traffic(0, 0, 100);
    fill_time = model.now;
    for (int row = 0; row < 32; row += 2) begin
      for (int column = 0; column <= 44; column += 2) begin
        if ((16 * row + column / 2) % 3 != 2) send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 64, 64, 40000));
      end
      wait_sent(4000);
    end
    set_step(5);
    while (model.now + longint'(send_queue.size()) * model.time_step < fill_time + 246 + 4096 + 60) begin
      send_queue.push_back(make_shot(64 * 20 + 32, 64 * 14 + 32, 64, 64, 20000));
      if (send_queue.size() > 100) wait_sent(4000);
    end
    wait_drain(10000);
    for (int row = 1; row < 32; row += 4) begin
      for (int column = 1; column <= 45; column += 4) begin
        send_queue.push_back(make_shot(64 * column + 32, 64 * row + 32, 0, 0, 40000));
      end
    end
    wait_drain(10000);
    $display("scrub wrap: probed %0d units after the fill began", model.now - fill_time);
    stop_and_drain();
  endtask

  // A core reset that lands between a shot's class-0 command and its first window read leaves
  // stale command registers behind. No grid word may change until the next shot.
  task automatic reset_after_first_read();
    longint ready_edge;
    bit seen;
    longint accepted;
    reset_under_stall(ready_edge);
    send_queue.push_back(make_shot(64 * 10 + 32, 64 * 8 + 32, 64, 64, 60000));
    wait_drain(2000);

    accepted = shots_in;
    send_queue.push_back(make_shot(64 * 20 + 32, 64 * 16 + 32, 64, 64, 60000));
    wait (shots_in == accepted + 1);
    repeat (4) @(posedge clk);
    #1.0;
    ready_hold = 1'b1;
    wait_clk(3);
    rst_n = 1'b0;
    #(130.0);
    rst_n = 1'b1;
    wait_clk(4);
    ready_hold = 1'b0;
    wait_clear(seen);
    program_tables(0);
    program_setup(5, 2500, 3, 0, 0);
    set_run(1'b1);
    wait_clk(200);
    for (int i = 0; i < 4; i++) send_queue.push_back(make_shot(64 * 10 + 32, 64 * 8 + 32, 64, 64, 60000));
    wait_drain(2000);
    stop_and_drain();
  endtask

  // STATUS.CLIPPED
  // Every shot sits on the centre of cell (10, 8). A shot of size 0 deposits nothing, and one of 64 x 64
  // deposits its dose, which the next shot there reads at half weight. So the window sum of a shot stays
  // below 1024, and segment 0 with its slope decides every factor.
  task automatic read_clipped(output bit value);
    bit [31:0] status;
    int resp;
    read_status(status, resp);
    if (resp != RespOkay) fail("STATUS read failed");
    value = status[3];
  endtask

  task automatic clip_stripe(bit [31:0] segment);
    bit value;
    stop_and_drain();
    reg_write(AddrStripe, 1);
    read_clipped(value);
    if (value) fail("CLIPPED still set after a stripe start");
    reg_write(AddrPwl, segment);
    set_run(1'b1);
  endtask

  task automatic clip_shot(int size, int dose);
    send_queue.push_back(make_shot(64 * 10 + 32 - size / 2, 64 * 8 + 32 - size / 2, size, size, dose));
  endtask

  // Drained and stopped, the flag reads the same twice, since reads have no side effect
  task automatic check_clipped(bit intended, string label);
    bit first;
    bit second;
    wait_drain(20000);
    stop_and_drain();
    if (model.clipped != intended) fail($sformatf("%s: the shots do not reach the case (model flag %0d)", label, model.clipped));
    read_clipped(first);
    read_clipped(second);
    if (first != model.clipped || second != model.clipped) begin
      fail($sformatf("%s: CLIPPED read %0d then %0d, model %0d", label, first, second, model.clipped));
    end
    $display("clipped: %s, CLIPPED %0d", label, first);
  endtask

  task automatic clip_cases();
    set_traffic(3, 3, 100);

    clip_stripe(32'h0000_8000);
    clip_shot(0, 65535);
    clip_shot(0, 40000);
    clip_shot(64, 200);
    clip_shot(0, 1000);
    check_clipped(1'b0, "factor 1.0, dose_out up to exactly 65535");

    clip_stripe(32'h0000_FFFF);
    clip_shot(0, 32767);
    clip_shot(0, 32768);
    check_clipped(1'b0, "factor 65535 unclamped, dose_out exactly 65535");

    clip_stripe(32'h0000_0000);
    clip_shot(0, 50000);
    check_clipped(1'b0, "factor 0 unclamped");

    clip_stripe(32'h0000_8001);
    clip_shot(0, 65533);
    check_clipped(1'b0, "dose_out exactly 65535 at a factor above 1.0");
    set_run(1'b1);
    clip_shot(0, 65534);
    check_clipped(1'b1, "dose saturated by one");

    clip_stripe(32'h7FFF_FFFF);
    clip_shot(64, 200);
    check_clipped(1'b0, "factor 65535 at the start of its segment");
    set_run(1'b1);
    clip_shot(0, 1000);
    check_clipped(1'b1, "factor above 65535");

    clip_stripe(32'h8000_0010);
    clip_shot(64, 200);
    clip_shot(0, 1000);
    check_clipped(1'b1, "factor below 0");

    clip_stripe(32'h0000_C000);
    clip_shot(0, 30000);
    clip_shot(0, 50000);
    clip_shot(0, 20000);
    check_clipped(1'b1, "dose saturated, then a shot that is not limited");

    // a start written under a stall clears the flag at once, not when the start runs
    ready_hold = 1'b1;
    wait_clk(4);
    reg_write(AddrStripe, 1);
    begin
      bit [31:0] status;
      int resp;
      read_status(status, resp);
      if (resp != RespOkay || status[3] || !status[2]) fail($sformatf("STATUS %h after a stripe start written under a stall", status));
    end
    ready_hold = 1'b0;
    wait_clk(4);
    reg_write(AddrPwl, 32'h0000_8000);
    set_run(1'b1);
    clip_shot(0, 65535);
    check_clipped(1'b0, "stripe start under a stall");
  endtask

  // A lone shot that saturates, with the stall starting the given number of edges after its handshake.
  // The shot loads the output register at edge 16, so a stall from edge 16 holds it in the factor register.
  task automatic lone_clipping_shot(int stall_edge, output longint accepted_edge);
    longint accepted;
    clip_stripe(32'h0000_C000);
    accepted = shots_in;
    clip_shot(0, 50000);
    wait (shots_in == accepted + 1);
    accepted_edge = cycle;
    do begin
      @(posedge clk);
      #0.5;
    end while (cycle < accepted_edge + stall_edge - 1);
    ready_hold = 1'b1;
  endtask

  task automatic clip_stall();
    longint accepted_edge;
    bit value;
    for (int stall_edge = 12; stall_edge <= 18; stall_edge++) begin
      lone_clipping_shot(stall_edge, accepted_edge);
      wait_clk(4);
      read_clipped(value);
      if (value != (stall_edge > 16)) fail($sformatf("stall from edge %0d: CLIPPED %0d during the stall", stall_edge, value));
      ready_hold = 1'b0;
      check_clipped(1'b1, $sformatf("stall from edge %0d after the handshake, CLIPPED %0d during it", stall_edge, value));
      if (clip_edges[$] != accepted_edge + 16 && stall_edge > 16) fail($sformatf("lone shot loaded at edge %0d", clip_edges[$] - accepted_edge));
    end
  endtask

  // The stall ends so that the shot loads one edge before, at or after the edge at which the core takes
  // a STATUS read. The core takes it at the third clk edge after the request rises.
  task automatic clip_same_edge();
    longint accepted_edge;
    longint access_edge;
    bit [31:0] data;
    int resp;
    bit value;
    for (int offset = -1; offset <= 1; offset++) begin
      lone_clipping_shot(16, accepted_edge);
      wait_hclk(8);
      fork
        ahb_read(AddrStatus, data, resp);
        begin
          @(negedge hclk);
          @(posedge hclk);
          @(posedge hclk);
          for (int k = 1; k <= 3; k++) begin
            @(posedge clk);
            #0.5;
            if (k == 3) access_edge = cycle;
            if (k == 2 + offset) ready_hold = 1'b0;
          end
        end
      join
      if (clip_edges[$] != access_edge + offset) begin
        fail($sformatf("read against a set: the shot loaded at edge %0d, the read at %0d", clip_edges[$], access_edge));
      end
      if (resp != RespOkay || data[3] != (offset < 0)) begin
        fail($sformatf("shot loaded %0d edge(s) after the STATUS read: CLIPPED %0d", offset, data[3]));
      end
      read_clipped(value);
      if (!value) fail($sformatf("shot loaded %0d edge(s) after the STATUS read: next read gives CLIPPED 0", offset));
      $display("clipped: shot loaded %0d edge(s) after the STATUS read, CLIPPED %0d, then %0d", offset, data[3], value);
    end
    stop_and_drain();
  endtask

  // Core reset with the flag set, once idle and once in traffic under backpressure
  task automatic clip_reset();
    bit seen;
    bit value;
    clip_stripe(32'h0000_C000);
    clip_shot(0, 50000);
    check_clipped(1'b1, "before a core reset");
    wait_hclk(2);
    core_reset_pulse(0);
    wait_clear(seen);
    read_clipped(value);
    if (value) fail("CLIPPED set after a core reset");

    reg_write(AddrPwl, 32'h0000_C000);
    set_run(1'b1);
    set_traffic(0, 2, 60);
    for (int i = 0; i < 40; i++) clip_shot(64 * int'(i % 2), 50000 + 100 * i);
    for (int waited = 0; !clip_now || expected.size() < 4; waited++) begin
      @(negedge clk);
      if (waited > 4000) begin
        fail("no clipped shot in traffic before the core reset");
        break;
      end
    end
    core_reset_pulse(0);
    wait_clear(seen);
    read_clipped(value);
    if (value) fail("CLIPPED set after a core reset in traffic");
    if (model.clipped) fail("model flag set after a core reset");
    set_traffic(3, 3, 100);
  endtask

  task automatic run_clipped();
    $display("clipped: tests start");
    reg_write(AddrTimeStep, 1);
    reg_write(AddrDepScale, 4096);
    reg_write(AddrSumShift, 0);
    reg_write(AddrOrigin, 0);
    reg_write(AddrWeight, 8192);
    clip_cases();
    clip_stall();
    clip_same_edge();
    clip_reset();
    $display("clipped: %0d shots with the factor below 0, %0d above 65535, %0d with the dose saturated alone, %0d at exactly 65535 unclipped",
             below_count, above_count, saturated_count, full_scale_count);
    if (below_count == 0 || above_count == 0 || saturated_count == 0 || full_scale_count == 0) fail("a clip case was not reached");
  endtask

  // Random shots and backpressure after a stripe start, with one shot in the middle that saturates.
  // STATUS is read all the while, and every read is compared with the flag at its clk edges.
  task automatic clip_backpressure();
    int strike;
    int zeros;
    int ones;
    bit drained;
    $display("clipped: tests start");
    stop_and_drain();
    reg_write(AddrStripe, 1);
    for (int segment = 0; segment < 32; segment++) reg_write(AddrPwl + 12'(4 * segment), 32'h0000_C000);
    set_run(1'b1);
    set_traffic(0, 3, 50);
    strike = 100 + int'($urandom % 100);
    for (int i = 0; i < 300; i++) begin
      bit [63:0] shot;
      shot = random_shot(256, 16);
      shot[63:48] = (i == strike) ? 16'(43691 + $urandom % 21845) : 16'($urandom % 43691);
      send_queue.push_back(shot);
    end
    zeros = 0;
    ones = 0;
    drained = 1'b0;
    fork
      begin
        wait_drain(400000);
        drained = 1'b1;
      end
      while (!drained) begin
        bit value;
        read_clipped(value);
        if (value) ones++;
        else zeros++;
      end
    join
    $display("clipped: %0d STATUS reads under backpressure before the set and %0d after it", zeros, ones);
    if (zeros == 0 || ones == 0) fail("the set under backpressure fell outside the reads");
    check_clipped(1'b1, "one shot saturated under backpressure");
  endtask

  // Segment table read back with alternate segments all ones and all zeros, then the other way round.
  // A segment whose bus select leaks into the read of another one then shows in every bit.
  task automatic segment_read_patterns();
    for (int pass = 0; pass < 2; pass++) begin
      for (int segment = 0; segment < 32; segment++) begin
        reg_write(AddrPwl + 12'(4 * segment), (segment % 2 == pass) ? 32'hFFFF_FFFF : 32'h0000_0000);
      end
      for (int segment = 0; segment < 32; segment++) reg_read_check(AddrPwl + 12'(4 * segment));
    end
  endtask

  // Main
  initial begin
    real limit_ns;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    show_shots = $test$plusargs("shots");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("rhc_tb: test %s, seed %0d, clk period %0.3f ns, hclk phase %0.3f ns", test_name, seed, clk_period, hclk_phase);

    limit_ns = 3.0e6;
    fork
      begin
        #(limit_ns);
        fail("watchdog: the run did not finish");
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": begin
        run_backpressure();
        clip_backpressure();
      end
      "same_cell": run_same_cell();
      "lines": run_lines();
      "aging": run_aging();
      "centred": begin
        run_centred();
        run_clipped();
      end
      "ahb": begin
        run_ahb();
        segment_read_patterns();
      end
      "resets": run_resets();
      "review": run_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("rhc_tb: %0d shots in, %0d out, %0d cycles", shots_in, shots_out, cycle);
    finish_bench();
  end

endmodule
