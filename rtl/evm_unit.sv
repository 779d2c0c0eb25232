// ------------------------------------------------------------------------
// evm_unit.sv  Error and reference energy, budget compare
// ------------------------------------------------------------------------

module evm_unit
  import erne_pbr_pkg::*;
(
  input  logic                clk,

  input  logic                pass_start,
  input  logic                sample_valid,
  input  logic                sample_last,
  input  logic [SAMPLE_W-1:0] output_sample,
  input  logic [SAMPLE_W-1:0] original_sample,
  input  logic [15:0]         evm_budget,

  output logic                result_valid,
  output logic                within_budget
);

  localparam int ERROR_W            = 44;
  localparam int REFERENCE_W        = 42;
  localparam int BUDGET_W           = REFERENCE_W + 16;
  localparam int COMPARE_W          = ERROR_W + 16;
  localparam int HALF_W             = COMPARE_W / 2;

  // Low and high halves of the energies
  localparam int SAMPLE_ERROR_W     = 34;
  localparam int SAMPLE_REFERENCE_W = 32;
  localparam int ERROR_LOW_W        = ERROR_W / 2;
  localparam int ERROR_HIGH_W       = ERROR_W - ERROR_LOW_W;
  localparam int ERROR_UPPER_W      = SAMPLE_ERROR_W - ERROR_LOW_W;
  localparam int REFERENCE_LOW_W    = REFERENCE_W / 2;
  localparam int REFERENCE_HIGH_W   = REFERENCE_W - REFERENCE_LOW_W;
  localparam int REFERENCE_UPPER_W  = SAMPLE_REFERENCE_W - REFERENCE_LOW_W;

  // ----------------------------------------------------------------------
  // Difference
  // ----------------------------------------------------------------------

  // The original arrives one cycle ahead of the pass output. The magnitude of
  // the difference is kept, so that its square takes an unsigned multiplier.
  logic [SAMPLE_W-1:0] original_aligned;
  logic signed [16:0]  forward_i;
  logic signed [16:0]  forward_q;
  logic [15:0]         backward_i;
  logic [15:0]         backward_q;
  logic [15:0]         magnitude_i;
  logic [15:0]         magnitude_q;
  logic signed [15:0]  original_i;
  logic signed [15:0]  original_q;
  logic                difference_valid;
  logic                difference_last;

  assign forward_i  = 17'($signed(output_sample[15:0])) - 17'($signed(original_aligned[15:0]));
  assign forward_q  = 17'($signed(output_sample[31:16])) - 17'($signed(original_aligned[31:16]));
  assign backward_i = original_aligned[15:0] - output_sample[15:0];
  assign backward_q = original_aligned[31:16] - output_sample[31:16];

  always_ff @(posedge clk) begin
    original_aligned <= original_sample;
    magnitude_i      <= forward_i[16] ? backward_i : 16'(forward_i);
    magnitude_q      <= forward_q[16] ? backward_q : 16'(forward_q);
    original_i       <= original_aligned[15:0];
    original_q       <= original_aligned[31:16];
    difference_valid <= sample_valid;
    difference_last  <= sample_last;
  end

  // ----------------------------------------------------------------------
  // Squares
  // ----------------------------------------------------------------------

  logic [2*ROW_W-1:0]            error_rows_i;
  logic [2*ROW_W-1:0]            error_rows_q;
  logic [2*ROW_W-1:0]            reference_rows_i;
  logic [2*ROW_W-1:0]            reference_rows_q;
  logic [SAMPLE_ERROR_W-1:0]     error_square [4];
  logic [SAMPLE_REFERENCE_W-1:0] reference_square [4];
  logic                          square_valid;
  logic                          square_last;

  assign error_rows_i     = booth_carry_save(ROW_W'(magnitude_i), magnitude_i, 1'b0);
  assign error_rows_q     = booth_carry_save(ROW_W'(magnitude_q), magnitude_q, 1'b0);
  assign reference_rows_i = booth_carry_save(ROW_W'(original_i), original_i, 1'b1);
  assign reference_rows_q = booth_carry_save(ROW_W'(original_q), original_q, 1'b1);

  always_ff @(posedge clk) begin
    error_square[0]     <= SAMPLE_ERROR_W'(error_rows_i);
    error_square[1]     <= SAMPLE_ERROR_W'(error_rows_i >> ROW_W);
    error_square[2]     <= SAMPLE_ERROR_W'(error_rows_q);
    error_square[3]     <= SAMPLE_ERROR_W'(error_rows_q >> ROW_W);
    reference_square[0] <= SAMPLE_REFERENCE_W'(reference_rows_i);
    reference_square[1] <= SAMPLE_REFERENCE_W'(reference_rows_i >> ROW_W);
    reference_square[2] <= SAMPLE_REFERENCE_W'(reference_rows_q);
    reference_square[3] <= SAMPLE_REFERENCE_W'(reference_rows_q >> ROW_W);
    square_valid        <= difference_valid;
    square_last         <= difference_last;
  end

  logic [2*ROW_W-1:0]            error_partial;
  logic [2*ROW_W-1:0]            error_rows;
  logic [2*ROW_W-1:0]            reference_partial;
  logic [2*ROW_W-1:0]            reference_rows;
  logic [SAMPLE_ERROR_W-1:0]     error_sum;
  logic [SAMPLE_ERROR_W-1:0]     error_carry;
  logic [SAMPLE_REFERENCE_W-1:0] reference_sum;
  logic [SAMPLE_REFERENCE_W-1:0] reference_carry;
  logic [ERROR_LOW_W:0]          error_low;
  logic [ERROR_UPPER_W-1:0]      error_upper_sum;
  logic [ERROR_UPPER_W-1:0]      error_upper_carry;
  logic [REFERENCE_LOW_W:0]      reference_low;
  logic [REFERENCE_UPPER_W-1:0]  reference_upper_sum;
  logic [REFERENCE_UPPER_W-1:0]  reference_upper_carry;
  logic                          energy_valid;
  logic                          energy_last;

  assign error_partial     = carry_save_add(ROW_W'(error_square[0]), ROW_W'(error_square[1]),
                                            ROW_W'(error_square[2]));
  assign error_rows        = carry_save_add(ROW_W'(SAMPLE_ERROR_W'(error_partial)),
                                            ROW_W'(SAMPLE_ERROR_W'(error_partial >> ROW_W)),
                                            ROW_W'(error_square[3]));
  assign reference_partial = carry_save_add(ROW_W'(reference_square[0]), ROW_W'(reference_square[1]),
                                            ROW_W'(reference_square[2]));
  assign reference_rows    = carry_save_add(ROW_W'(SAMPLE_REFERENCE_W'(reference_partial)),
                                            ROW_W'(SAMPLE_REFERENCE_W'(reference_partial >> ROW_W)),
                                            ROW_W'(reference_square[3]));
  assign error_sum         = SAMPLE_ERROR_W'(error_rows);
  assign error_carry       = SAMPLE_ERROR_W'(error_rows >> ROW_W);
  assign reference_sum     = SAMPLE_REFERENCE_W'(reference_rows);
  assign reference_carry   = SAMPLE_REFERENCE_W'(reference_rows >> ROW_W);

  // Low half of each sample energy with its carry
  always_ff @(posedge clk) begin
    error_low             <= {1'b0, error_sum[ERROR_LOW_W-1:0]} + {1'b0, error_carry[ERROR_LOW_W-1:0]};
    error_upper_sum       <= error_sum[SAMPLE_ERROR_W-1:ERROR_LOW_W];
    error_upper_carry     <= error_carry[SAMPLE_ERROR_W-1:ERROR_LOW_W];
    reference_low         <= {1'b0, reference_sum[REFERENCE_LOW_W-1:0]}
                           + {1'b0, reference_carry[REFERENCE_LOW_W-1:0]};
    reference_upper_sum   <= reference_sum[SAMPLE_REFERENCE_W-1:REFERENCE_LOW_W];
    reference_upper_carry <= reference_carry[SAMPLE_REFERENCE_W-1:REFERENCE_LOW_W];
    energy_valid          <= square_valid;
    energy_last           <= square_valid & square_last;
  end

  // ----------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------

  // The high halves add the upper sample bits and the carry of the low
  // halves one cycle after the low halves.
  logic [ERROR_LOW_W-1:0]       error_energy_low;
  logic                         error_energy_carry;
  logic [ERROR_UPPER_W-1:0]     error_upper;
  logic [ERROR_HIGH_W-1:0]      error_energy_high;
  logic [REFERENCE_LOW_W-1:0]   reference_energy_low;
  logic                         reference_energy_carry;
  logic [REFERENCE_UPPER_W-1:0] reference_upper;
  logic [REFERENCE_HIGH_W-1:0]  reference_energy_high;
  logic                         upper_valid;
  logic                         upper_last;
  logic [ERROR_W-1:0]           error_energy;
  logic [REFERENCE_W-1:0]       reference_energy;
  logic                         energy_done;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      error_energy_low     <= '0;
      reference_energy_low <= '0;
    end else if (energy_valid) begin
      {error_energy_carry, error_energy_low}         <= {1'b0, error_energy_low} + {1'b0, error_low[ERROR_LOW_W-1:0]};
      {reference_energy_carry, reference_energy_low} <= {1'b0, reference_energy_low}
                                                      + {1'b0, reference_low[REFERENCE_LOW_W-1:0]};
    end
    error_upper     <= error_upper_sum + error_upper_carry + ERROR_UPPER_W'(error_low[ERROR_LOW_W]);
    reference_upper <= reference_upper_sum + reference_upper_carry + REFERENCE_UPPER_W'(reference_low[REFERENCE_LOW_W]);
    upper_valid     <= energy_valid;
    upper_last      <= energy_last;
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      error_energy_high     <= '0;
      reference_energy_high <= '0;
    end else if (upper_valid) begin
      error_energy_high     <= error_energy_high + ERROR_HIGH_W'(error_upper) + ERROR_HIGH_W'(error_energy_carry);
      reference_energy_high <= reference_energy_high + REFERENCE_HIGH_W'(reference_upper)
                             + REFERENCE_HIGH_W'(reference_energy_carry);
    end
    energy_done <= upper_last;
  end

  assign error_energy     = {error_energy_high, error_energy_low};
  assign reference_energy = {reference_energy_high, reference_energy_low};

  // ----------------------------------------------------------------------
  // Budget times reference energy
  // ----------------------------------------------------------------------

  logic [2*ROW_W-1:0]  budget_rows;
  logic [BUDGET_W-1:0] budget_sum;
  logic [BUDGET_W-1:0] budget_carry;
  logic [BUDGET_W-1:0] budget_energy;
  logic                part_done;
  logic                budget_done;

  assign budget_rows = booth_carry_save(ROW_W'(reference_energy), evm_budget, 1'b0);

  always_ff @(posedge clk) begin
    budget_sum    <= BUDGET_W'(budget_rows);
    budget_carry  <= BUDGET_W'(budget_rows >> ROW_W);
    part_done     <= energy_done;
    budget_energy <= budget_sum + budget_carry;
    budget_done   <= part_done;
  end

  // ----------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------

  // E * 65536 <= budget * P, compared in two halves over two cycles.
  logic [COMPARE_W-1:0] scaled_error;
  logic [COMPARE_W-1:0] scaled_budget;
  logic                 high_less;
  logic                 high_equal;
  logic                 low_less_equal;
  logic                 compare_done;

  assign scaled_error  = {error_energy, 16'b0};
  assign scaled_budget = COMPARE_W'(budget_energy);

  always_ff @(posedge clk) begin
    high_less      <= scaled_error[COMPARE_W-1:HALF_W] < scaled_budget[COMPARE_W-1:HALF_W];
    high_equal     <= scaled_error[COMPARE_W-1:HALF_W] == scaled_budget[COMPARE_W-1:HALF_W];
    low_less_equal <= scaled_error[HALF_W-1:0] <= scaled_budget[HALF_W-1:0];
    compare_done   <= budget_done;
  end

  always_ff @(posedge clk) begin
    within_budget <= high_less | (high_equal & low_less_equal);
    result_valid  <= compare_done;
  end

endmodule
