// Reference model of the dose corrector, one shot at a time
package rhc_model_pkg;

  localparam int Columns = 64;
  localparam int Rows = 32;
  localparam int Banks = 4;
  localparam int Words = 512;
  localparam longint EnergyMax = (64'd1 << 20) - 1;
  localparam longint SumMax = (64'd1 << 24) - 1;
  localparam longint AgeLimit = 2048;

  class rhc_model;

    // Setup and tables
    int unsigned time_step;
    int unsigned dep_scale;
    int unsigned sum_shift;
    int unsigned origin_x;
    int unsigned origin_y;
    bit [13:0] weight [64];
    bit [31:0] pwl [32];

    // Time and scroll state
    // Times are kept unbounded here; the hardware holds them modulo 4096.
    longint now;
    int base;
    longint recycle_time [Columns];
    bit live [Columns];

    // Grid words
    longint energy [Banks][Words];
    longint stamp [Banks][Words];

    // Limits met by the last shot, and STATUS.CLIPPED as of the shots processed so far
    bit factor_below;
    bit factor_above;
    bit dose_saturated;
    bit shot_clipped;
    bit clipped;

    function new();
      reset();
    endfunction

    function void reset();
      time_step = 1;
      dep_scale = 0;
      sum_shift = 0;
      origin_x = 0;
      origin_y = 0;
      foreach (weight[i]) weight[i] = '0;
      foreach (pwl[i]) pwl[i] = 32'h0000_8000;
      now = 0;
      base = 0;
      foreach (recycle_time[p]) begin
        recycle_time[p] = 0;
        live[p] = 1'b0;
      end
      foreach (energy[b, a]) begin
        energy[b][a] = 0;
        stamp[b][a] = 0;
      end
      factor_below = 1'b0;
      factor_above = 1'b0;
      dose_saturated = 1'b0;
      shot_clipped = 1'b0;
      clipped = 1'b0;
    endfunction

    function bit [11:0] shot_time();
      return now[11:0];
    endfunction

    function void stripe_start();
      base = 0;
      foreach (recycle_time[p]) begin
        recycle_time[p] = now;
        live[p] = 1'b1;
      end
      now += time_step;
      clipped = 1'b0;
    endfunction

    // Grid geometry
    function bit in_grid(int column, int row);
      return row >= 0 && row < Rows && column >= base && column < base + Columns;
    endfunction

    function int bank_of(int column, int row);
      return (row & 1) * 2 + (column & 1);
    endfunction

    function int address_of(int column, int row);
      return ((row >> 1) & 15) * 32 + ((column & 63) >> 1);
    endfunction

    // Energy of a cell as seen at the current time, and its age
    function longint cell_energy(int column, int row, output longint age);
      int b;
      int a;
      int ring;
      age = 0;
      if (!in_grid(column, row)) return 0;
      b = bank_of(column, row);
      a = address_of(column, row);
      ring = column & 63;
      age = now - stamp[b][a];
      if (age >= AgeLimit) return 0;
      if (live[ring] && stamp[b][a] < recycle_time[ring]) return 0;
      return energy[b][a];
    endfunction

    // Window centre
    function void centre(bit [63:0] shot, output int column, output int row,
                         output int frac_x, output int frac_y);
      int qx;
      int qy;
      qx = int'(shot[15:0]) + int'(shot[39:33]) - int'(origin_x) - 32;
      qy = int'(shot[31:16]) + int'(shot[47:41]) - int'(origin_y) - 32;
      column = qx >>> 6;
      row = qy >>> 6;
      frac_x = qx & 63;
      frac_y = qy & 63;
    endfunction

    function bit [63:0] process(bit [63:0] shot);
      int c0x;
      int c0y;
      int fx;
      int fy;
      int top;
      longint sum;
      longint prod0 [2][2];
      longint dose;
      longint deposit;
      longint share;
      longint x_scaled;
      longint factor;
      longint slope;
      longint dose_out;
      int seg;
      int frac;

      centre(shot, c0x, c0y, fx, fy);
      dose = longint'(shot[63:48]);

      // Scroll before the window is read
      top = c0x + 2;
      if (top >= base + 48) begin
        int new_base;
        new_base = top - 47;
        for (int c = base; c < new_base && c < base + Columns; c++) begin
          recycle_time[c & 63] = now;
          live[c & 63] = 1'b1;
        end
        base = new_base;
      end

      // Window sum
      sum = 0;
      for (int dy = -1; dy <= 2; dy++) begin
        for (int dx = -1; dx <= 2; dx++) begin
          int cls;
          longint e;
          longint age;
          longint prod;
          cls = ((dx < 0 || dx > 1) ? 1 : 0) + ((dy < 0 || dy > 1) ? 2 : 0);
          e = cell_energy(c0x + dx, c0y + dy, age);
          prod = 0;
          if (e != 0) begin
            int bucket;
            bucket = int'(age[10:7]);
            prod = (e * longint'(weight[bucket * 4 + cls]) + (64'd1 << 13)) >> 14;
          end
          if (cls == 0) prod0[dy][dx] = prod;
          sum += prod;
        end
      end
      if (sum > SumMax) sum = SumMax;

      // Deposit and bilinear update
      deposit = dose * longint'(shot[39:32]) * longint'(shot[47:40]);
      deposit = (deposit * longint'(dep_scale) + (64'd1 << 23)) >> 24;
      if (deposit > EnergyMax) deposit = EnergyMax;
      for (int dy = 0; dy <= 1; dy++) begin
        for (int dx = 0; dx <= 1; dx++) begin
          longint weight_x;
          longint weight_y;
          longint updated;
          int b;
          int a;
          weight_x = (dx == 0) ? 64 - fx : fx;
          weight_y = (dy == 0) ? 64 - fy : fy;
          share = (deposit * weight_x * weight_y + (64'd1 << 11)) >> 12;
          if (in_grid(c0x + dx, c0y + dy)) begin
            updated = prod0[dy][dx] + share;
            if (updated > EnergyMax) updated = EnergyMax;
            b = bank_of(c0x + dx, c0y + dy);
            a = address_of(c0x + dx, c0y + dy);
            energy[b][a] = updated;
            stamp[b][a] = now;
          end
        end
      end

      // Correction
      x_scaled = sum >> sum_shift;
      if (x_scaled > 32767) x_scaled = 32767;
      seg = int'(x_scaled >> 10);
      frac = int'(x_scaled & 1023);
      slope = longint'($signed(pwl[seg][31:16]));
      factor = longint'(pwl[seg][15:0]) + ((slope * frac + 512) >>> 10);
      factor_below = factor < 0;
      factor_above = factor > 65535;
      if (factor_below) factor = 0;
      if (factor_above) factor = 65535;
      dose_out = (dose * factor + (64'd1 << 14)) >> 15;
      dose_saturated = dose_out > 65535;
      if (dose_saturated) dose_out = 65535;
      shot_clipped = factor_below || factor_above || dose_saturated;
      if (shot_clipped) clipped = 1'b1;

      now += time_step;
      return {dose_out[15:0], shot[47:0]};
    endfunction

  endclass

endpackage
