// ------------------------------------------------------------------------
// envelope_unit.sv  Sample power, extremum flags and corrected flags
// ------------------------------------------------------------------------

module envelope_unit
  import erne_pbr_pkg::*;
(
  input  logic                clk,

  input  logic                pass_start,
  input  logic                guard_open,
  input  logic [SAMPLE_W-1:0] lead_sample,
  input  logic [15:0]         floor_level,
  input  logic [15:0]         ceiling_level,

  output logic [31:0]         power,
  output logic [SAMPLE_W-1:0] power_sample,
  output logic                flag_corrected,
  output logic                flag_peak,
  output logic [7:0]          flag_count
);

  localparam int SPACING = 16;

  // ----------------------------------------------------------------------
  // Threshold squares
  // ----------------------------------------------------------------------

  // The squares are ready three cycles after the thresholds are loaded,
  // three cycles before the power of the first sample of a pass.
  logic [2*ROW_W-1:0] floor_rows;
  logic [2*ROW_W-1:0] ceiling_rows;
  logic [31:0]        floor_sum;
  logic [31:0]        floor_carry;
  logic [31:0]        ceiling_sum;
  logic [31:0]        ceiling_carry;
  logic [16:0]        floor_low;
  logic [15:0]        floor_high_sum;
  logic [15:0]        floor_high_carry;
  logic [16:0]        ceiling_low;
  logic [15:0]        ceiling_high_sum;
  logic [15:0]        ceiling_high_carry;
  logic [31:0]        floor_square;
  logic [31:0]        ceiling_square;

  assign floor_rows   = booth_carry_save(ROW_W'(floor_level), floor_level, 1'b0);
  assign ceiling_rows = booth_carry_save(ROW_W'(ceiling_level), ceiling_level, 1'b0);

  always_ff @(posedge clk) begin
    floor_sum     <= 32'(floor_rows);
    floor_carry   <= 32'(floor_rows >> ROW_W);
    ceiling_sum   <= 32'(ceiling_rows);
    ceiling_carry <= 32'(ceiling_rows >> ROW_W);
  end

  // Low halves with their carries, then high halves
  always_ff @(posedge clk) begin
    floor_low          <= {1'b0, floor_sum[15:0]} + {1'b0, floor_carry[15:0]};
    floor_high_sum     <= floor_sum[31:16];
    floor_high_carry   <= floor_carry[31:16];
    ceiling_low        <= {1'b0, ceiling_sum[15:0]} + {1'b0, ceiling_carry[15:0]};
    ceiling_high_sum   <= ceiling_sum[31:16];
    ceiling_high_carry <= ceiling_carry[31:16];
    floor_square       <= {floor_high_sum + floor_high_carry + 16'(floor_low[16]), floor_low[15:0]};
    ceiling_square     <= {ceiling_high_sum + ceiling_high_carry + 16'(ceiling_low[16]), ceiling_low[15:0]};
  end

  // ----------------------------------------------------------------------
  // Power
  // ----------------------------------------------------------------------

  // Both squares leave the first stage as carry-save rows.
  logic signed [15:0]   sample_i;
  logic signed [15:0]   sample_q;
  logic [2*ROW_W-1:0]   i_rows;
  logic [2*ROW_W-1:0]   q_rows;
  logic [31:0]          i_sum;
  logic [31:0]          i_carry;
  logic [31:0]          q_sum;
  logic [31:0]          q_carry;
  logic [2*ROW_W-1:0]   power_partial;
  logic [2*ROW_W-1:0]   power_rows;
  logic [SAMPLE_W-1:0]  product_sample;

  assign sample_i = lead_sample[15:0];
  assign sample_q = lead_sample[31:16];
  assign i_rows   = booth_carry_save(ROW_W'(sample_i), sample_i, 1'b1);
  assign q_rows   = booth_carry_save(ROW_W'(sample_q), sample_q, 1'b1);

  always_ff @(posedge clk) begin
    i_sum          <= 32'(i_rows);
    i_carry        <= 32'(i_rows >> ROW_W);
    q_sum          <= 32'(q_rows);
    q_carry        <= 32'(q_rows >> ROW_W);
    product_sample <= lead_sample;
  end

  assign power_partial = carry_save_add(ROW_W'(i_sum), ROW_W'(i_carry), ROW_W'(q_sum));
  assign power_rows    = carry_save_add(ROW_W'(32'(power_partial)), ROW_W'(32'(power_partial >> ROW_W)),
                                        ROW_W'(q_carry));

  always_ff @(posedge clk) begin
    power        <= 32'(power_rows) + 32'(power_rows >> ROW_W);
    power_sample <= product_sample;
  end

  // ----------------------------------------------------------------------
  // Neighbour and threshold compares
  // ----------------------------------------------------------------------

  logic [31:0] power_previous;
  logic        below;
  logic        above;
  logic        rising;
  logic        falling;
  logic        below_previous;
  logic        above_previous;
  logic        rising_previous;
  logic        falling_previous;

  always_ff @(posedge clk) begin
    power_previous   <= power;
    below            <= power < floor_square;
    above            <= power > ceiling_square;
    rising           <= power > power_previous;
    falling          <= power < power_previous;
    below_previous   <= below;
    above_previous   <= above;
    rising_previous  <= rising;
    falling_previous <= falling;
  end

  // ----------------------------------------------------------------------
  // Flag decision
  // ----------------------------------------------------------------------

  // The decision is for the sample before the newest compare, whose
  // rising and falling bits relate it to the sample after it.
  logic       minimum;
  logic       peak;
  logic       corrected;
  logic [4:0] spacing;

  assign minimum   = below_previous & !rising_previous & rising;
  assign peak      = above_previous & !falling_previous & falling;
  assign corrected = (minimum | peak) & guard_open & (spacing >= 5'(SPACING));

  always_ff @(posedge clk) begin
    flag_corrected <= corrected;
    flag_peak      <= peak;
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      spacing    <= 5'(SPACING);
      flag_count <= '0;
    end else begin
      if (corrected) begin
        spacing <= 5'd1;
      end else if (spacing < 5'(SPACING)) begin
        spacing <= spacing + 1'b1;
      end
      if (corrected && flag_count != 8'hff) begin
        flag_count <= flag_count + 1'b1;
      end
    end
  end

endmodule
