// ------------------------------------------------------------------------
// envelope_unit_tb.sv  Envelope unit flags and flag count
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module envelope_unit_tb;

  import erne_pbr_pkg::*;

  // Latencies from the cycle in which a sample is presented
  localparam int POWER_DELAY = 1;
  localparam int FLAG_DELAY  = 4;
  localparam int SPACING     = 16;

  // Passes: a block-sized pass, a run far longer than a block that drives
  // the flag count past 255, and a pass of repeated powers
  localparam int PASSES = 3;
  localparam int CYCLES = 9400;

  logic                clk = 1'b0;
  logic                pass_start;
  logic                guard_open;
  logic [SAMPLE_W-1:0] lead_sample;
  logic [15:0]         floor_level;
  logic [15:0]         ceiling_level;
  logic [31:0]         power;
  logic [SAMPLE_W-1:0] power_sample;
  logic                flag_corrected;
  logic                flag_peak;
  logic [7:0]          flag_count;

  always #0.4445 clk = !clk;

  envelope_unit dut (
    .clk            (clk),
    .pass_start     (pass_start),
    .guard_open     (guard_open),
    .lead_sample    (lead_sample),
    .floor_level    (floor_level),
    .ceiling_level  (ceiling_level),
    .power          (power),
    .power_sample   (power_sample),
    .flag_corrected (flag_corrected),
    .flag_peak      (flag_peak),
    .flag_count     (flag_count)
  );

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Per cycle: sample, pass start, guard and thresholds
  logic [31:0] sample_at  [CYCLES];
  bit          start_at   [CYCLES];
  bit          guard_at   [CYCLES];
  logic [15:0] floor_at   [CYCLES];
  logic [15:0] ceiling_at [CYCLES];

  int pass_first [PASSES];
  int pass_last  [PASSES];

  function automatic logic [15:0] amplitude(input int kind);
    case (kind)
      0:       return 16'($urandom_range(0, 4000)) * (($urandom_range(0, 1) == 1) ? -16'sd1 : 16'sd1);
      1:       return 16'($urandom_range(0, 65535));
      default: return 16'($urandom_range(20000, 32767)) * (($urandom_range(0, 1) == 1) ? -16'sd1 : 16'sd1);
    endcase
  endfunction

  // A few values, so that neighbours often have the same power
  function automatic logic [15:0] repeated_value();
    logic [15:0] values [8];
    values = '{16'd0, 16'd1000, -16'sd1000, 16'd3000, -16'sd3000, 16'd20000, 16'h8000, 16'h7FFF};
    return values[$urandom_range(0, 7)];
  endfunction

  task automatic build_stimulus();
    int run_kind;
    pass_first = '{40, 1300, 7600};
    pass_last  = '{1239, 7499, 9299};
    for (int c = 0; c < CYCLES; c++) begin
      sample_at[c]  = $urandom;
      start_at[c]   = 1'b0;
      guard_at[c]   = 1'b0;
      floor_at[c]   = 16'h0C00;
      ceiling_at[c] = 16'h5A00;
    end

    // Pass 0: reset thresholds, runs of small, mixed and large samples
    run_kind = 0;
    for (int c = pass_first[0]; c <= pass_last[0]; c++) begin
      if (c % 37 == 0) begin
        run_kind = $urandom_range(0, 2);
      end
      sample_at[c] = {amplitude(run_kind), amplitude(run_kind)};
      guard_at[c]  = c >= pass_first[0] + 28 && c <= pass_last[0] - 28;
    end

    // Pass 1: every local minimum and peak qualifies, with the guard shut
    // for a while in the middle
    for (int c = pass_first[1]; c <= pass_last[1]; c++) begin
      floor_at[c]   = 16'h7FFF;
      ceiling_at[c] = 16'h0001;
      guard_at[c]   = c >= pass_first[1] + 16 && !(c >= 3000 && c < 3100);
    end

    // Pass 2: repeated powers, some exactly at a threshold
    for (int c = pass_first[2]; c <= pass_last[2]; c++) begin
      sample_at[c]  = {repeated_value(), repeated_value()};
      floor_at[c]   = 16'd3000;
      ceiling_at[c] = 16'd20000;
      guard_at[c]   = c >= pass_first[2] + 16;
    end

    // Thresholds change at a pass start, the guard stays shut until the
    // squares have settled
    for (int p = 0; p < PASSES; p++) begin
      start_at[pass_first[p]] = 1'b1;
      for (int c = pass_first[p] - 8; c < pass_first[p]; c++) begin
        floor_at[c]   = floor_at[pass_first[p]];
        ceiling_at[c] = ceiling_at[pass_first[p]];
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  // Flag rules of the specification on the sample stream, with the guard of
  // the cycle that decides and the spacing and count of the pass.
  longint sample_power [CYCLES];
  bit     exp_corrected [CYCLES];
  bit     exp_peak [CYCLES];
  int     exp_count [CYCLES];

  int corrected_in_pass [PASSES];
  int saturated_cycles;

  function automatic longint power_of(input logic [31:0] word);
    longint i;
    longint q;
    i = longint'($signed(word[15:0]));
    q = longint'($signed(word[31:16]));
    return i * i + q * q;
  endfunction

  task automatic build_model();
    int     count;
    int     previous_flag;
    int     pass;
    int     n;
    longint floor_square;
    longint ceiling_square;
    bit     minimum;
    bit     peak;
    for (int c = 0; c < CYCLES; c++) begin
      sample_power[c]  = power_of(sample_at[c]);
      exp_corrected[c] = 1'b0;
      exp_peak[c]      = 1'b0;
      exp_count[c]     = 0;
    end
    count            = 0;
    previous_flag    = -1000;
    pass             = -1;
    saturated_cycles = 0;
    for (int p = 0; p < PASSES; p++) begin
      corrected_in_pass[p] = 0;
    end
    for (int c = FLAG_DELAY + 1; c < CYCLES - 1; c++) begin
      n = c - FLAG_DELAY;
      floor_square   = longint'(floor_at[n]) * longint'(floor_at[n]);
      ceiling_square = longint'(ceiling_at[n]) * longint'(ceiling_at[n]);
      minimum = sample_power[n] < floor_square && sample_power[n] <= sample_power[n-1] && sample_power[n] < sample_power[n+1];
      peak    = sample_power[n] > ceiling_square && sample_power[n] >= sample_power[n-1] && sample_power[n] > sample_power[n+1];
      if (start_at[c]) begin
        pass          = pass + 1;
        count         = 0;
        previous_flag = -1000;
      end else if ((minimum || peak) && guard_at[c] && n >= previous_flag + SPACING) begin
        exp_corrected[c] = 1'b1;
        exp_peak[c]      = peak;
        previous_flag    = n;
        corrected_in_pass[pass]++;
        // LAST_RESULT[15:8] saturates at 255
        if (count < 255) begin
          count++;
        end
      end
      exp_count[c] = count;
      if (count == 255) begin
        saturated_cycles++;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run and checks
  // ----------------------------------------------------------------------

  int errors;
  int checked;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", checked, text);
    end
  endtask

  task automatic drive(input int c);
    pass_start    = start_at[c];
    guard_open    = guard_at[c];
    lead_sample   = sample_at[c];
    floor_level   = floor_at[c];
    ceiling_level = ceiling_at[c];
  endtask

  // Outputs after the edge that ends cycle c
  task automatic check(input int c);
    checked = c;
    if (c > POWER_DELAY) begin
      if (power !== 32'(sample_power[c - POWER_DELAY])) begin
        fail($sformatf("power 0x%08h, model 0x%08h", power, 32'(sample_power[c - POWER_DELAY])));
      end
      if (power_sample !== sample_at[c - POWER_DELAY]) begin
        fail("power_sample is not the sample of the power");
      end
    end
    if (c >= pass_first[0]) begin
      if (flag_corrected !== exp_corrected[c]) begin
        fail($sformatf("flag_corrected %0d for sample %0d, model %0d", flag_corrected, c - FLAG_DELAY, exp_corrected[c]));
      end else if (flag_corrected && flag_peak !== exp_peak[c]) begin
        fail($sformatf("flag_peak %0d for sample %0d, model %0d", flag_peak, c - FLAG_DELAY, exp_peak[c]));
      end
      if (flag_count !== 8'(exp_count[c])) begin
        fail($sformatf("flag_count %0d, model %0d", flag_count, exp_count[c]));
      end
    end
  endtask

  initial begin
    errors  = 0;
    checked = 0;
    build_stimulus();
    build_model();

    drive(0);
    for (int c = 0; c < CYCLES - 1; c++) begin
      @(negedge clk);
      check(c);
      drive(c + 1);
    end

    $display("corrected flags per pass: %0d %0d %0d, count held at 255 for %0d cycles",
             corrected_in_pass[0], corrected_in_pass[1], corrected_in_pass[2], saturated_cycles);
    if (corrected_in_pass[0] == 0 || corrected_in_pass[2] == 0) begin
      fail("a pass had no corrected flag");
    end
    if (corrected_in_pass[1] < 300 || saturated_cycles < 1000) begin
      fail("the long run did not hold the count at 255");
    end
    if (errors == 0) begin
      $display("PASS envelope_unit_tb");
    end else begin
      $display("FAIL envelope_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
