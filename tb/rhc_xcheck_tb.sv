// Four-state power-up check: no control output is unknown after reset, and no output while idle
`timescale 1ns/1ps
module rhc_xcheck_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic        shot_in_valid = 1'b0;
  logic [63:0] shot_in_data = '0;
  logic        shot_in_ready;
  logic        shot_out_valid;
  logic [63:0] shot_out_data;
  logic        shot_out_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  rhc dut (.*);

  always #4.00 clk = ~clk;

  initial begin
    #3.1;
    forever #10.0 hclk = ~hclk;
  end

  // Resets at their minimum lengths, both asserted from power-up
  bit   released = 1'b0;
  int   errors = 0;
  int   control_checks = 0;
  int   idle_checks = 0;

  initial begin
`ifndef XCHECK_SKIP_RESET
    #2.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #120.0;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    rst_n = 1'b1;
`else
    #123.0;
`endif
    // the core leaves reset through its synchronizer, two clk edges later
    repeat (3) @(posedge clk);
    released = 1'b1;
  end

  // An X or Z in any bit makes the reduction unknown
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // Control outputs after reset, every edge of their own clock
  always @(negedge clk) begin
    if (released) begin
      control_checks++;
      if (unknown({shot_in_ready, shot_out_valid})) begin
        errors++;
        if (errors < 10) $display("XCHECK: control output unknown at %0.2f ns: shot_in_ready=%b shot_out_valid=%b", $realtime, shot_in_ready, shot_out_valid);
      end
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      control_checks++;
      if (unknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors < 10) $display("XCHECK: control output unknown at %0.2f ns: ahb_hreadyout=%b ahb_hresp=%b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Every output while idle: no shot, no transfer
  always @(negedge clk) begin
    if (released) begin
      idle_checks++;
      if (unknown({shot_in_ready, shot_out_valid, shot_out_data, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out})) begin
        errors++;
        if (errors < 10) $display("XCHECK: output unknown while idle at %0.2f ns: shot_out_data=%h ahb_hrdata=%h scan_out=%b",
                                  $realtime, shot_out_data, ahb_hrdata, scan_out);
      end
    end
  end

  // Past the grid clear (512 cycles), so that its end is covered as well
  initial begin
    #6000.0;
    if (control_checks == 0 || idle_checks == 0) begin
      $display("XCHECK FAIL: nothing was checked");
    end else if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs after reset", errors);
    end else begin
      $display("XCHECK PASS: %0d control and %0d idle checks after reset, all outputs known", control_checks, idle_checks);
    end
    $finish;
  end

endmodule
