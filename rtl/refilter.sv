// ------------------------------------------------------------------------
// refilter.sv  Symmetric re-filter of the windowed correction
// ------------------------------------------------------------------------

module refilter
  import erne_pbr_pkg::*;
#(
  parameter int TAPS         = 16,
  parameter int SUM_STAGES   = 1,
  parameter int PAD_STAGES   = 0,
  parameter int CORRECTION_W = 19,
  parameter int CORRECTED_W  = 26
) (
  input  logic                           clk,

  input  logic [MAX_COEFFS-1:0][15:0]    coeff,
  input  logic signed [CORRECTION_W-1:0] correction_i,
  input  logic signed [CORRECTION_W-1:0] correction_q,
  input  logic [SAMPLE_W-1:0]            lag_sample,

  output logic signed [CORRECTED_W-1:0]  corrected_i,
  output logic signed [CORRECTED_W-1:0]  corrected_q
);

  localparam int PRODUCTS   = (TAPS + 1) / 2;
  localparam int PAIRS      = TAPS / 2;
  localparam int PRE_W      = CORRECTION_W + 1;
  localparam int SUM_W      = PRE_W + 16 + $clog2(MAX_COEFFS);
  localparam int SHIFT      = 14;
  localparam int ROUNDING   = 1 << (SHIFT - 1);
  localparam int LOW_W      = SUM_W / 2;
  localparam int HIGH_W     = SUM_W - LOW_W;

  // Each product gives two carry-save rows, and the rounding constant of rshr
  // is one more row. The rows are compressed by 3:2 levels in SUM_STAGES
  // stages. The final adder also takes the lagged sample shifted by SHIFT,
  // so the output is x + rshr(sum, 14) before saturation. It adds the low
  // half in one stage and the high half with the low carry in the next.
  localparam int ROWS       = 2 * PRODUCTS + 1;

  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows   = rows_after(rows);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS     = level_count(ROWS);
  localparam int SPLIT      = (SUM_STAGES == 1) ? LEVELS : (LEVELS + 1) / 2;

  if (SUM_STAGES < 1 || SUM_STAGES > 2) begin : g_stage_check
    $error("refilter: %0d sum stages, one or two accepted", SUM_STAGES);
  end
  if (CORRECTED_W != SUM_W - SHIFT) begin : g_width_check
    $error("refilter: output width %0d, sum gives %0d", CORRECTED_W, SUM_W - SHIFT);
  end
  if (PRODUCTS > MAX_COEFFS) begin : g_coeff_check
    $error("refilter: %0d taps exceed the coefficient registers", TAPS);
  end

  // ----------------------------------------------------------------------
  // One component
  // ----------------------------------------------------------------------

  for (genvar component = 0; component < 2; component++) begin : g_component
    logic signed [CORRECTION_W-1:0] correction;
    logic signed [CORRECTION_W-1:0] newest;
    logic signed [CORRECTION_W-1:0] delayed [TAPS-1];
    logic signed [CORRECTION_W-1:0] tap [TAPS];
    logic signed [PRE_W-1:0]        pre_sum [PRODUCTS];
    logic [2*ROW_W-1:0]             booth_rows [PRODUCTS];
    logic [SUM_W-1:0]               product_rows [ROWS];
    logic [SUM_W-1:0]               final_rows [2];
    logic [2*ROW_W-1:0]             final_sum;
    logic [SUM_W-1:0]               result_sum;
    logic [SUM_W-1:0]               result_carry;
    logic [LOW_W:0]                 low_total;
    logic [HIGH_W-1:0]              high_sum;
    logic [HIGH_W-1:0]              high_carry;
    logic signed [15:0]             sample;
    logic signed [SUM_W-1:0]        total;

    assign correction = (component == 0) ? correction_i : correction_q;
    assign sample     = (component == 0) ? lag_sample[15:0] : lag_sample[31:16];

    // Pad stage
    if (PAD_STAGES == 1) begin : g_pad
      always_ff @(posedge clk) begin
        newest <= correction;
      end
    end else begin : g_no_pad
      assign newest = correction;
    end

    // Delay line
    always_ff @(posedge clk) begin
      delayed[0] <= newest;
      for (int stage = 1; stage < TAPS - 1; stage++) begin
        delayed[stage] <= delayed[stage-1];
      end
    end

    always_comb begin
      tap[0] = newest;
      for (int stage = 1; stage < TAPS; stage++) begin
        tap[stage] = delayed[stage-1];
      end
    end

    // Pre-add of mirrored taps
    always_ff @(posedge clk) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pre_sum[pair] <= PRE_W'(tap[pair]) + PRE_W'(tap[TAPS-1-pair]);
      end
      if (PRODUCTS > PAIRS) begin
        pre_sum[PRODUCTS-1] <= PRE_W'(tap[PRODUCTS-1]);
      end
    end

    // Booth products in carry-save form
    for (genvar term = 0; term < PRODUCTS; term++) begin : g_product
      assign booth_rows[term] = booth_carry_save(ROW_W'(pre_sum[term]), coeff[term], 1'b1);

      always_ff @(posedge clk) begin
        product_rows[2*term]   <= SUM_W'(booth_rows[term]);
        product_rows[2*term+1] <= SUM_W'(booth_rows[term] >> ROW_W);
      end
    end

    assign product_rows[ROWS-1] = SUM_W'(ROUNDING);

    // Compressor levels, registered before level SPLIT when two stages are used
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT  = rows_at(level);
      localparam int GROUPS = COUNT / 3;
      localparam int REST   = COUNT % 3;
      localparam int NEXT   = rows_after(COUNT);

      logic [SUM_W-1:0] inputs [COUNT];
      logic [SUM_W-1:0] outputs [NEXT];

      for (genvar row = 0; row < COUNT; row++) begin : g_input
        if (level == 0) begin : g_first
          assign inputs[row] = product_rows[row];
        end else if (SUM_STAGES == 2 && level == SPLIT) begin : g_registered
          always_ff @(posedge clk) begin
            inputs[row] <= g_level[level-1].outputs[row];
          end
        end else begin : g_direct
          assign inputs[row] = g_level[level-1].outputs[row];
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [2*ROW_W-1:0] compressed;
        assign compressed = carry_save_add(ROW_W'(inputs[3*group]), ROW_W'(inputs[3*group+1]),
                                           ROW_W'(inputs[3*group+2]));
        assign outputs[2*group]   = SUM_W'(compressed);
        assign outputs[2*group+1] = SUM_W'(compressed >> ROW_W);
      end
      for (genvar rest = 0; rest < REST; rest++) begin : g_rest
        assign outputs[2*GROUPS+rest] = inputs[3*GROUPS+rest];
      end
    end

    // Final adder with the lagged sample
    assign final_sum = carry_save_add(ROW_W'(final_rows[0]), ROW_W'(final_rows[1]),
                                      ROW_W'(SUM_W'(sample) <<< SHIFT));
    assign result_sum   = SUM_W'(final_sum);
    assign result_carry = SUM_W'(final_sum >> ROW_W);

    always_ff @(posedge clk) begin
      final_rows[0] <= g_level[LEVELS-1].outputs[0];
      final_rows[1] <= g_level[LEVELS-1].outputs[1];
    end

    // Low half with its carry, then high half
    always_ff @(posedge clk) begin
      low_total  <= {1'b0, result_sum[LOW_W-1:0]} + {1'b0, result_carry[LOW_W-1:0]};
      high_sum   <= result_sum[SUM_W-1:LOW_W];
      high_carry <= result_carry[SUM_W-1:LOW_W];
      total      <= {high_sum + high_carry + HIGH_W'(low_total[LOW_W]), low_total[LOW_W-1:0]};
    end

    if (component == 0) begin : g_out_i
      assign corrected_i = CORRECTED_W'(total >>> SHIFT);
    end else begin : g_out_q
      assign corrected_q = CORRECTED_W'(total >>> SHIFT);
    end
  end

  if (PAD_STAGES < 0 || PAD_STAGES > 1) begin : g_pad_check
    $error("refilter: %0d pad stages, one at most", PAD_STAGES);
  end

endmodule
