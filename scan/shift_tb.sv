// Flush of every scan chain of the gate-level netlist
`timescale 1ns / 1ps
module shift_tb;
  localparam int Chains = 9;
  localparam int MaxLength = 4096;
  localparam int Pattern = 1024;
  localparam time Period = 40ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  always #(Period / 2) clk = ~clk;
  always #(Period / 2) hclk = ~hclk;

  // Functional inputs idle, resets released, shift mode
  rhc dut (
      .clk(clk),
      .rst_n(1'b1),
      .hclk(hclk),
      .hresetn(1'b1),
      .shot_in_valid(1'b0),
      .shot_in_data(64'd0),
      .shot_in_ready(),
      .shot_out_valid(),
      .shot_out_data(),
      .shot_out_ready(1'b0),
      .ahb_hsel(1'b0),
      .ahb_haddr(12'd0),
      .ahb_htrans(2'd0),
      .ahb_hwrite(1'b0),
      .ahb_hsize(3'd0),
      .ahb_hwdata(32'd0),
      .ahb_hready(1'b1),
      .ahb_hrdata(),
      .ahb_hreadyout(),
      .ahb_hresp(),
      .scan_en(1'b1),
      .scan_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  int length[Chains];
  bit invert[Chains];
  bit pattern[Chains][Pattern];
  int errors[Chains];

  // Chain lengths and polarity, one "chain length inverting" line each
  initial begin
    string path;
    int file;
    int chain;
    int count;
    int flag;
    int longest;
    int total;

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=<file>");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int line = 0; line < Chains; line++) begin
      if ($fscanf(file, "%d %d %d", chain, count, flag) != 3) $fatal(1, "%s: too few chains", path);
      if (chain != line || count < 1 || count > MaxLength) $fatal(1, "%s: bad line %0d", path, line + 1);
      length[chain] = count;
      invert[chain] = flag[0];
    end
    $fclose(file);

    longest = 0;
    foreach (length[c]) longest = length[c] > longest ? length[c] : longest;
    if (Pattern <= longest) $fatal(1, "pattern of %0d bits is not longer than a chain of %0d", Pattern, longest);

    foreach (pattern[c, b]) pattern[c][b] = 1'($urandom);

    // Drive bit n at falling edge n, after sampling the output of the rising edges so far
    for (int edge_count = 0; edge_count <= Pattern + longest; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < Chains; c++) begin
        int bit_index;
        bit_index = edge_count - length[c];
        if (bit_index >= 0 && bit_index < Pattern) begin
          if (scan_out[c] !== (pattern[c][bit_index] ^ invert[c])) begin
            if (errors[c] < 4)
              $display("chain %0d: bit %0d came out as %b after %0d cycles, expected %b", c, bit_index,
                       scan_out[c], length[c], pattern[c][bit_index] ^ invert[c]);
            errors[c]++;
          end
        end
        scan_in[c] <= edge_count < Pattern ? pattern[c][edge_count] : 1'b0;
      end
    end

    total = 0;
    for (int c = 0; c < Chains; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], Pattern, errors[c]);
      total += errors[c];
    end
    if (total != 0) $fatal(1, "SHIFT FAIL: %0d wrong bits", total);
    $display("SHIFT PASS");
    $finish;
  end
endmodule
