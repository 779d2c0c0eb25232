// ------------------------------------------------------------------------
// block_control.sv  Block and pass sequencing of the pass engine
// ------------------------------------------------------------------------

module block_control
  import erne_pbr_pkg::*;
#(
  parameter int REFILTER_TAPS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  pass_config_t        pass_config,
  output logic                pass_config_load,

  input  logic                block_full,
  output logic                half_release,

  output logic                input_lead_request,
  output logic                input_lead_half,
  output logic [INDEX_W-1:0]  input_lead_address,
  input  logic [SAMPLE_W-1:0] input_lead_data,
  output logic                input_lag_request,
  output logic                input_lag_half,
  output logic [INDEX_W-1:0]  input_lag_address,
  input  logic [SAMPLE_W-1:0] input_lag_data,

  output logic                work_lead_request,
  output logic [1:0]          work_lead_buffer,
  output logic [INDEX_W-1:0]  work_lead_address,
  input  logic [SAMPLE_W-1:0] work_lead_data,
  output logic                work_lag_request,
  output logic [1:0]          work_lag_buffer,
  output logic [INDEX_W-1:0]  work_lag_address,
  input  logic [SAMPLE_W-1:0] work_lag_data,
  output logic                work_write_request,
  output logic [1:0]          work_write_buffer,
  output logic [INDEX_W-1:0]  work_write_address,
  output logic [SAMPLE_W-1:0] work_write_data,

  output logic                block_ready,
  output logic [1:0]          ready_buffer,
  input  logic                output_release,

  output logic                block_done,
  output logic [15:0]         last_result
);

  // ----------------------------------------------------------------------
  // Pass timing
  // ----------------------------------------------------------------------

  // Cycles are counted from the lead read of a sample. Its windowed
  // correction is ready after CORRECTION_DELAY cycles, the re-filter needs
  // LOOK_AHEAD later samples, then pre-add, multiply and SUM_STAGES stages
  // before its final adder. The lagged sample meets the final adder after
  // the SRAM read and one select register, and the output takes the two
  // stages of the final adder, saturation and the write register.
  localparam int CORRECTION_DELAY = 32;
  localparam int FLAG_DELAY       = 7;
  localparam int GUARD            = 16;
  localparam int LOOK_AHEAD       = REFILTER_TAPS / 2;
  localparam int PRODUCTS         = (REFILTER_TAPS + 1) / 2;
  localparam int SUM_STAGES       = ($clog2(PRODUCTS) + 2) / 3;
  localparam int FILTER_STAGES    = 2 + SUM_STAGES;
  localparam int LAG_UNPADDED     = CORRECTION_DELAY + LOOK_AHEAD + FILTER_STAGES - SRAM_READ_LATENCY - 1;
  // One pad register on the correction input takes R off a multiple of four.
  localparam int PAD_STAGES       = (LAG_UNPADDED % 4 == 0) ? 1 : 0;
  localparam int LAG              = LAG_UNPADDED + PAD_STAGES;
  localparam int LATENCY          = LAG + SRAM_READ_LATENCY + 5;
  localparam int PASS_LAST        = BLOCK_SAMPLES - 1 + LATENCY;
  localparam int CYCLE_W          = $clog2(PASS_LAST + 1);

  localparam int GUARD_FIRST      = GUARD + LOOK_AHEAD + FLAG_DELAY;
  localparam int GUARD_LAST       = BLOCK_SAMPLES - 1 - GUARD - LOOK_AHEAD + FLAG_DELAY;
  localparam int MEASURE_FIRST    = LATENCY - 1;
  localparam int MEASURE_LAST     = LATENCY + BLOCK_SAMPLES - 2;

  localparam int CORRECTION_W     = 19;
  localparam int CORRECTED_W       = 26;

  // The lead and the lagged read of one buffer must fall in different banks.
  if (LAG % 4 == 0) begin : g_lag_check
    $error("block_control: lag %0d is a multiple of four at %0d taps", LAG, REFILTER_TAPS);
  end
  if (REFILTER_TAPS < 12 || REFILTER_TAPS > 20) begin : g_taps_check
    $error("block_control: %0d taps, 12 to 20 accepted", REFILTER_TAPS);
  end

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    WAIT,
    DONE
  } state_t;

  state_t             state;
  pass_config_t       active_config;
  logic [2:0]         pass_number;
  logic               copy_pass;
  logic [2:0]         accepted_pass;
  logic [1:0]         buffer_a;
  logic [1:0]         buffer_b;
  logic               engine_half;
  logic [1:0]         queued_halves;
  logic [3:0]         buffer_busy;
  logic [CYCLE_W-1:0] issue_cycle;

  logic               running;
  logic               first_pass;
  logic               pass_end;
  logic               start_block;
  logic [3:0]         buffer_free;
  logic [3:0]         buffer_ready;
  logic [1:0]         first_free;
  logic [1:0]         second_free;
  logic [2:0]         free_count;

  logic               result_valid;
  logic               within_budget;
  logic [7:0]         flag_count;
  logic               next_pass;
  logic               start_copy;
  logic [2:0]         decided_pass;
  logic               accept_a;

  assign running    = state == RUN;
  assign first_pass = pass_number == 3'd1;
  assign pass_end   = running & (issue_cycle == CYCLE_W'(PASS_LAST));

  // Free buffers
  logic [2:0] entry_valid;
  logic [1:0] entry_buffer [3];

  always_comb begin
    buffer_ready = '0;
    for (int entry = 0; entry < 3; entry++) begin
      if (entry_valid[entry]) begin
        buffer_ready[entry_buffer[entry]] = 1'b1;
      end
    end
  end

  assign buffer_free = ~buffer_busy & ~buffer_ready;

  always_comb begin
    first_free  = '0;
    second_free = '0;
    free_count  = '0;
    for (int buffer = 3; buffer >= 0; buffer--) begin
      if (buffer_free[buffer]) begin
        second_free = first_free;
        first_free  = 2'(buffer);
        free_count  = free_count + 1'b1;
      end
    end
  end

  assign start_block = (queued_halves != '0) & (free_count >= 3'd2);

  // Decision after an arithmetic pass
  always_comb begin
    next_pass    = 1'b0;
    start_copy   = 1'b0;
    decided_pass = pass_number;
    if (active_config.force_passes) begin
      next_pass = pass_number != 3'd4;
    end else if (within_budget) begin
      next_pass = (pass_number <= 3'(active_config.pass_limit)) & (flag_count != '0);
    end else if (!first_pass) begin
      decided_pass = pass_number - 1'b1;
    end else begin
      start_copy   = 1'b1;
      decided_pass = '0;
    end
  end

  // Odd passes and the copy pass write buffer A.
  assign accept_a = accepted_pass[0] | copy_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_block) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (pass_end && copy_pass) begin
            state <= DONE;
          end else if (pass_end) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (result_valid && (next_pass || start_copy)) begin
            state <= RUN;
          end else if (result_valid) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_block) begin
      buffer_a <= first_free;
      buffer_b <= second_free;
    end
    if (state == LOAD) begin
      active_config <= pass_config;
      pass_number   <= 3'd1;
      copy_pass     <= 1'b0;
    end
    if (state == WAIT && result_valid) begin
      accepted_pass <= decided_pass;
      if (next_pass) begin
        pass_number <= pass_number + 1'b1;
      end
      if (start_copy) begin
        copy_pass <= 1'b1;
      end
    end
    // The copy pass has no lead reads, so it starts at its first lagged read.
    if (running) begin
      issue_cycle <= issue_cycle + 1'b1;
    end else if (state == WAIT && result_valid && start_copy) begin
      issue_cycle <= CYCLE_W'(LAG);
    end else begin
      issue_cycle <= '0;
    end
  end

  assign pass_config_load = state == LOAD;
  assign half_release     = state == DONE;
  assign block_done       = state == DONE;

  // ----------------------------------------------------------------------
  // Buffer bookkeeping
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_halves <= '0;
      engine_half   <= 1'b0;
      buffer_busy   <= '0;
      last_result   <= '0;
    end else begin
      queued_halves <= queued_halves + 2'(block_full) - 2'(state == IDLE && start_block);
      if (state == IDLE && start_block) begin
        buffer_busy[first_free]  <= 1'b1;
        buffer_busy[second_free] <= 1'b1;
      end
      if (state == DONE) begin
        engine_half            <= ~engine_half;
        buffer_busy[buffer_a]  <= 1'b0;
        buffer_busy[buffer_b]  <= 1'b0;
        last_result            <= {flag_count, 1'b0, accepted_pass, copy_pass, pass_number};
      end
    end
  end

  // Accepted buffers, oldest first
  logic       queue_pop;
  logic       queue_push;
  logic [2:0] shifted_valid;
  logic [1:0] shifted_buffer [3];

  assign queue_pop  = output_release & entry_valid[0];
  assign queue_push = state == DONE;

  always_comb begin
    shifted_valid     = entry_valid;
    shifted_buffer[0] = entry_buffer[0];
    shifted_buffer[1] = entry_buffer[1];
    shifted_buffer[2] = entry_buffer[2];
    if (queue_pop) begin
      shifted_valid     = {1'b0, entry_valid[2:1]};
      shifted_buffer[0] = entry_buffer[1];
      shifted_buffer[1] = entry_buffer[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid;
      if (queue_push) begin
        if (!shifted_valid[0]) begin
          entry_valid[0] <= 1'b1;
        end else if (!shifted_valid[1]) begin
          entry_valid[1] <= 1'b1;
        end else begin
          entry_valid[2] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_buffer[entry] <= shifted_buffer[entry];
    end
    if (queue_push) begin
      if (!shifted_valid[0]) begin
        entry_buffer[0] <= ready_buffer;
      end else if (!shifted_valid[1]) begin
        entry_buffer[1] <= ready_buffer;
      end else begin
        entry_buffer[2] <= ready_buffer;
      end
    end
  end

  // The output unit queues the accepted buffer at the block_ready pulse and
  // releases buffers in the same order.
  assign block_ready  = queue_push;
  assign ready_buffer = accept_a ? buffer_a : buffer_b;

  // ----------------------------------------------------------------------
  // Read and write requests
  // ----------------------------------------------------------------------

  logic lead_phase;
  logic lag_phase;
  logic write_phase;

  assign lead_phase  = issue_cycle < CYCLE_W'(BLOCK_SAMPLES);
  assign lag_phase   = (issue_cycle >= CYCLE_W'(LAG)) & (issue_cycle < CYCLE_W'(LAG + BLOCK_SAMPLES));
  assign write_phase = issue_cycle >= CYCLE_W'(LATENCY);

  logic [INDEX_W-1:0] lead_address;
  logic [INDEX_W-1:0] lag_address;

  always_ff @(posedge clk) begin
    input_lead_request <= running & lead_phase & first_pass & !copy_pass;
    work_lead_request  <= running & lead_phase & !first_pass;
    input_lag_request  <= running & lag_phase;
    work_lag_request   <= running & lag_phase & !first_pass;
    work_write_request <= running & write_phase;
    lead_address       <= issue_cycle[INDEX_W-1:0];
    lag_address        <= INDEX_W'(issue_cycle - CYCLE_W'(LAG));
    work_write_address <= INDEX_W'(issue_cycle - CYCLE_W'(LATENCY));
  end

  assign input_lead_half    = engine_half;
  assign input_lag_half     = engine_half;
  assign input_lead_address = lead_address;
  assign input_lag_address  = lag_address;
  assign work_lead_address  = lead_address;
  assign work_lag_address   = lag_address;

  // Pass 2 and 4 read buffer A, pass 3 reads buffer B.
  assign work_lead_buffer  = pass_number[0] ? buffer_b : buffer_a;
  assign work_lag_buffer   = pass_number[0] ? buffer_b : buffer_a;
  assign work_write_buffer = (pass_number[0] | copy_pass) ? buffer_a : buffer_b;

  // ----------------------------------------------------------------------
  // Stage strobes of the units
  // ----------------------------------------------------------------------

  logic pass_start;
  logic guard_open;
  logic sample_valid;
  logic sample_last;

  always_ff @(posedge clk) begin
    pass_start   <= running & !copy_pass & (issue_cycle == '0);
    guard_open   <= running & !copy_pass & (issue_cycle >= CYCLE_W'(GUARD_FIRST))
                  & (issue_cycle <= CYCLE_W'(GUARD_LAST));
    sample_valid <= running & !copy_pass & (issue_cycle >= CYCLE_W'(MEASURE_FIRST))
                  & (issue_cycle <= CYCLE_W'(MEASURE_LAST));
    sample_last  <= running & !copy_pass & (issue_cycle == CYCLE_W'(MEASURE_LAST));
  end

  // ----------------------------------------------------------------------
  // Pass datapath
  // ----------------------------------------------------------------------

  logic engine_clk;

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (state != IDLE),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  logic [SAMPLE_W-1:0]            lead_sample;
  logic [31:0]                    power;
  logic [SAMPLE_W-1:0]            power_sample;
  logic                           flag_corrected;
  logic                           flag_peak;
  logic signed [CORRECTION_W-1:0] correction_i;
  logic signed [CORRECTION_W-1:0] correction_q;
  logic signed [CORRECTED_W-1:0]  corrected_i;
  logic signed [CORRECTED_W-1:0]  corrected_q;

  assign lead_sample = first_pass ? input_lead_data : work_lead_data;

  envelope_unit u_envelope_unit (
    .clk            (engine_clk),
    .pass_start     (pass_start),
    .guard_open     (guard_open),
    .lead_sample    (lead_sample),
    .floor_level    (active_config.floor_level),
    .ceiling_level  (active_config.ceiling_level),
    .power          (power),
    .power_sample   (power_sample),
    .flag_corrected (flag_corrected),
    .flag_peak      (flag_peak),
    .flag_count     (flag_count)
  );

  insertion_unit #(
    .CORRECTION_W (CORRECTION_W)
  ) u_insertion_unit (
    .clk            (engine_clk),
    .reset          (reset),
    .window_select  (active_config.window),
    .floor_level    (active_config.floor_level),
    .ceiling_level  (active_config.ceiling_level),
    .power          (power),
    .power_sample   (power_sample),
    .flag_corrected (flag_corrected),
    .flag_peak      (flag_peak),
    .correction_i   (correction_i),
    .correction_q   (correction_q)
  );

  // Lagged sample for the re-filter's final adder, original for the copy
  // pass and the EVM unit
  logic [SAMPLE_W-1:0] lag_sample;
  logic [SAMPLE_W-1:0] original_stage [3];

  always_ff @(posedge engine_clk) begin
    lag_sample        <= first_pass ? input_lag_data : work_lag_data;
    original_stage[0] <= input_lag_data;
    original_stage[1] <= original_stage[0];
    original_stage[2] <= original_stage[1];
  end

  refilter #(
    .TAPS         (REFILTER_TAPS),
    .SUM_STAGES   (SUM_STAGES),
    .PAD_STAGES   (PAD_STAGES),
    .CORRECTION_W (CORRECTION_W),
    .CORRECTED_W  (CORRECTED_W)
  ) u_refilter (
    .clk          (engine_clk),
    .coeff        (active_config.coeff),
    .correction_i (correction_i),
    .correction_q (correction_q),
    .lag_sample   (lag_sample),
    .corrected_i  (corrected_i),
    .corrected_q  (corrected_q)
  );

  // Pass output
  function automatic logic [15:0] saturate(input logic signed [CORRECTED_W-1:0] value);
    if (value > CORRECTED_W'(32767)) begin
      return 16'h7fff;
    end
    if (value < -CORRECTED_W'(32768)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [SAMPLE_W-1:0] output_sample;

  always_ff @(posedge engine_clk) begin
    if (copy_pass) begin
      output_sample <= original_stage[2];
    end else begin
      output_sample <= {saturate(corrected_q), saturate(corrected_i)};
    end
    work_write_data <= output_sample;
  end

  evm_unit u_evm_unit (
    .clk             (engine_clk),
    .pass_start      (pass_start),
    .sample_valid    (sample_valid),
    .sample_last     (sample_last),
    .output_sample   (output_sample),
    .original_sample (original_stage[2]),
    .evm_budget      (active_config.evm_budget),
    .result_valid    (result_valid),
    .within_budget   (within_budget)
  );

endmodule
