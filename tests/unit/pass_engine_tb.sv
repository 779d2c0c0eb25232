// ------------------------------------------------------------------------
// pass_engine_tb.sv  Unit testbench of the pass engine and buffers
// ------------------------------------------------------------------------

module pass_engine_tb
  import erne_pbr_pkg::*;
#(
  parameter int REFILTER_TAPS = 16,
  parameter int BLOCKS        = 14,
  parameter int RESET_BLOCK   = 9,
  parameter int SEED          = 1
);

  localparam int    LOOK_AHEAD = REFILTER_TAPS / 2;
  localparam int    HALF_TAPS  = (REFILTER_TAPS + 1) / 2;
  localparam int    MAX_BLOCKS = 24;
  localparam real   PI         = 3.14159265358979323846;

  // ----------------------------------------------------------------------
  // Clock, reset and device
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;
  logic reset_early;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (1'b0),
    .reset_early (reset_early),
    .reset       (reset)
  );

  logic                fe_valid = 1'b0;
  logic [15:0]         fe_i = '0;
  logic [15:0]         fe_q = '0;
  logic                fe_ready;
  logic                block_full;
  logic                half_release;
  logic                first_sample;
  logic                last_sample;
  pass_config_t        pass_config;
  logic                pass_config_load;

  logic                input_lead_request;
  logic                input_lead_half;
  logic [INDEX_W-1:0]  input_lead_address;
  logic [SAMPLE_W-1:0] input_lead_data;
  logic                input_lag_request;
  logic                input_lag_half;
  logic [INDEX_W-1:0]  input_lag_address;
  logic [SAMPLE_W-1:0] input_lag_data;

  logic                work_lead_request;
  logic [1:0]          work_lead_buffer;
  logic [INDEX_W-1:0]  work_lead_address;
  logic [SAMPLE_W-1:0] work_lead_data;
  logic                work_lag_request;
  logic [1:0]          work_lag_buffer;
  logic [INDEX_W-1:0]  work_lag_address;
  logic [SAMPLE_W-1:0] work_lag_data;
  logic                work_write_request;
  logic [1:0]          work_write_buffer;
  logic [INDEX_W-1:0]  work_write_address;
  logic [SAMPLE_W-1:0] work_write_data;

  logic                output_request = 1'b0;
  logic [1:0]          output_buffer = '0;
  logic [INDEX_W-1:0]  output_address = '0;
  logic [SAMPLE_W-1:0] output_data;

  logic                block_ready;
  logic [1:0]          ready_buffer;
  logic                output_release = 1'b0;
  logic                block_done;
  logic [15:0]         last_result;

  input_buffer u_input_buffer (
    .clk          (clk),
    .reset        (reset),
    .reset_early  (reset_early),
    .scan_en      (1'b0),
    .fe_valid     (fe_valid),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_ready     (fe_ready),
    .block_full   (block_full),
    .half_release (half_release),
    .first_sample (first_sample),
    .last_sample  (last_sample),
    .lead_request (input_lead_request),
    .lead_half    (input_lead_half),
    .lead_address (input_lead_address),
    .lead_data    (input_lead_data),
    .lag_request  (input_lag_request),
    .lag_half     (input_lag_half),
    .lag_address  (input_lag_address),
    .lag_data     (input_lag_data)
  );

  working_buffers u_working_buffers (
    .clk            (clk),
    .lead_request   (work_lead_request),
    .lead_buffer    (work_lead_buffer),
    .lead_address   (work_lead_address),
    .lead_data      (work_lead_data),
    .lag_request    (work_lag_request),
    .lag_buffer     (work_lag_buffer),
    .lag_address    (work_lag_address),
    .lag_data       (work_lag_data),
    .write_request  (work_write_request),
    .write_buffer   (work_write_buffer),
    .write_address  (work_write_address),
    .write_data     (work_write_data),
    .output_request (output_request),
    .output_buffer  (output_buffer),
    .output_address (output_address),
    .output_data    (output_data)
  );

  block_control #(
    .REFILTER_TAPS (REFILTER_TAPS)
  ) u_block_control (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .pass_config        (pass_config),
    .pass_config_load   (pass_config_load),
    .block_full         (block_full),
    .half_release       (half_release),
    .input_lead_request (input_lead_request),
    .input_lead_half    (input_lead_half),
    .input_lead_address (input_lead_address),
    .input_lead_data    (input_lead_data),
    .input_lag_request  (input_lag_request),
    .input_lag_half     (input_lag_half),
    .input_lag_address  (input_lag_address),
    .input_lag_data     (input_lag_data),
    .work_lead_request  (work_lead_request),
    .work_lead_buffer   (work_lead_buffer),
    .work_lead_address  (work_lead_address),
    .work_lead_data     (work_lead_data),
    .work_lag_request   (work_lag_request),
    .work_lag_buffer    (work_lag_buffer),
    .work_lag_address   (work_lag_address),
    .work_lag_data      (work_lag_data),
    .work_write_request (work_write_request),
    .work_write_buffer  (work_write_buffer),
    .work_write_address (work_write_address),
    .work_write_data    (work_write_data),
    .block_ready        (block_ready),
    .ready_buffer       (ready_buffer),
    .output_release     (output_release),
    .block_done         (block_done),
    .last_result        (last_result)
  );

  // ----------------------------------------------------------------------
  // Reference model of the pass arithmetic and decisions
  // ----------------------------------------------------------------------

  int           rsqrt_table [64];
  int           hann [32];
  int           hamming [32];

  pass_config_t block_config [MAX_BLOCKS];
  int           block_i [MAX_BLOCKS][1024];
  int           block_q [MAX_BLOCKS][1024];
  int           expected_i [MAX_BLOCKS][5][1024];
  int           expected_q [MAX_BLOCKS][5][1024];
  int           expected_passes [MAX_BLOCKS];
  int           expected_accepted [MAX_BLOCKS];
  logic [15:0]  expected_result [MAX_BLOCKS];
  int           expected_flags [MAX_BLOCKS];

  int           model_x_i [1024];
  int           model_x_q [1024];
  int           model_y_i [1024];
  int           model_y_q [1024];
  int           model_o_i [1024];
  int           model_o_q [1024];

  longint       first_error;
  longint       first_reference;

  // Model coverage
  int           cover_flags = 0;
  int           cover_zero = 0;
  int           cover_guard_first = 0;
  int           cover_guard_last = 0;
  int           cover_guard_outside = 0;
  int           cover_spacing = 0;
  int           cover_saturated = 0;
  int           cover_outcome [6];
  int           cover_boundary = 0;

  initial begin
    for (int k = 0; k < 64; k++) begin
      rsqrt_table[k] = (k < 16) ? 0 : $rtoi(65536.0 / $sqrt(k + 0.5) + 0.5);
    end
    for (int k = 0; k < 32; k++) begin
      hann[k]    = $rtoi(32768.0 * (0.5 - 0.5 * $cos(2.0 * PI * k / 32.0)) + 0.5);
      hamming[k] = $rtoi(32768.0 * (0.54 - 0.46 * $cos(2.0 * PI * k / 32.0)) + 0.5);
    end
  end

  function automatic longint rshr(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  task automatic model_pass(input pass_config_t config_set, output int flags, output bit in_budget,
                            output longint error_out, output longint reference_out);
    longint power [1024];
    longint window_i [1024];
    longint window_q [1024];
    longint taps [20];
    longint floor_square;
    longint ceiling_square;
    longint error_energy;
    longint reference_energy;
    int     last_flag;

    floor_square   = longint'(config_set.floor_level) * longint'(config_set.floor_level);
    ceiling_square = longint'(config_set.ceiling_level) * longint'(config_set.ceiling_level);
    for (int n = 0; n < 1024; n++) begin
      power[n]    = longint'(model_x_i[n]) * model_x_i[n] + longint'(model_x_q[n]) * model_x_q[n];
      window_i[n] = 0;
      window_q[n] = 0;
    end
    for (int j = 0; j < REFILTER_TAPS; j++) begin
      int index;
      index   = (j < HALF_TAPS) ? j : REFILTER_TAPS - 1 - j;
      taps[j] = longint'($signed(config_set.coeff[index]));
    end

    flags     = 0;
    last_flag = -1000;
    for (int n = 1; n < 1023; n++) begin
      bit minimum;
      bit peak;
      minimum = power[n] < floor_square && power[n] <= power[n-1] && power[n] < power[n+1];
      peak    = power[n] > ceiling_square && power[n] >= power[n-1] && power[n] > power[n+1];
      if ((minimum || peak) && (n == 16 + LOOK_AHEAD - 1 || n == 1023 - 16 - LOOK_AHEAD + 1)) begin
        cover_guard_outside = cover_guard_outside + 1;
      end
      if ((minimum || peak) && n >= 16 + LOOK_AHEAD && n <= 1023 - 16 - LOOK_AHEAD && n >= last_flag + 16) begin
        longint target;
        longint vector_i;
        longint vector_q;
        flags       = flags + 1;
        cover_flags = cover_flags + 1;
        if (power[n] == 0) begin
          cover_zero = cover_zero + 1;
        end
        if (n == 16 + LOOK_AHEAD) begin
          cover_guard_first = cover_guard_first + 1;
        end
        if (n == 1023 - 16 - LOOK_AHEAD) begin
          cover_guard_last = cover_guard_last + 1;
        end
        if (n == last_flag + 16) begin
          cover_spacing = cover_spacing + 1;
        end
        last_flag = n;
        target    = peak ? longint'(config_set.ceiling_level) : longint'(config_set.floor_level);
        if (power[n] == 0) begin
          vector_i = target;
          vector_q = 0;
        end else begin
          int     shift;
          longint normalized;
          int     index;
          longint unit_i;
          longint unit_q;
          shift = 0;
          while ((power[n] << shift) < (longint'(1) << 30)) begin
            shift = shift + 2;
          end
          normalized = power[n] << shift;
          index      = int'((normalized >> 26) & 63);
          unit_i     = rshr((longint'(model_x_i[n]) << (shift / 2)) * rsqrt_table[index], 14);
          unit_q     = rshr((longint'(model_x_q[n]) << (shift / 2)) * rsqrt_table[index], 14);
          vector_i   = rshr(unit_i * target, 15) - model_x_i[n];
          vector_q   = rshr(unit_q * target, 15) - model_x_q[n];
        end
        for (int k = 0; k < 32; k++) begin
          longint weight;
          weight = config_set.window ? hamming[k] : hann[k];
          window_i[n-16+k] = window_i[n-16+k] + rshr(vector_i * weight, 15);
          window_q[n-16+k] = window_q[n-16+k] + rshr(vector_q * weight, 15);
        end
      end
    end

    error_energy     = 0;
    reference_energy = 0;
    for (int n = 0; n < 1024; n++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < REFILTER_TAPS; j++) begin
        int index;
        index = n + LOOK_AHEAD - j;
        if (index >= 0 && index < 1024) begin
          sum_i = sum_i + taps[j] * window_i[index];
          sum_q = sum_q + taps[j] * window_q[index];
        end
      end
      model_y_i[n] = sat16(model_x_i[n] + rshr(sum_i, 14));
      model_y_q[n] = sat16(model_x_q[n] + rshr(sum_q, 14));
      if (model_y_i[n] != model_x_i[n] + rshr(sum_i, 14) || model_y_q[n] != model_x_q[n] + rshr(sum_q, 14)) begin
        cover_saturated = cover_saturated + 1;
      end
      error_energy = error_energy + longint'(model_y_i[n] - model_o_i[n]) * (model_y_i[n] - model_o_i[n])
                   + longint'(model_y_q[n] - model_o_q[n]) * (model_y_q[n] - model_o_q[n]);
      reference_energy = reference_energy + longint'(model_o_i[n]) * model_o_i[n]
                       + longint'(model_o_q[n]) * model_o_q[n];
    end
    in_budget     = (error_energy * 65536) <= (longint'(config_set.evm_budget) * reference_energy);
    error_out     = error_energy;
    reference_out = reference_energy;
  endtask

  task automatic model_block(input int block);
    pass_config_t config_set;
    int           pass;
    int           slot;
    int           flags;
    int           accepted_pass;
    bit           in_budget;
    bit           copy;
    bit           finished;
    longint       error_energy;
    longint       reference_energy;

    config_set = block_config[block];
    for (int n = 0; n < 1024; n++) begin
      model_o_i[n] = block_i[block][n];
      model_o_q[n] = block_q[block][n];
      model_x_i[n] = block_i[block][n];
      model_x_q[n] = block_q[block][n];
    end
    pass          = 1;
    slot          = 0;
    copy          = 1'b0;
    finished      = 1'b0;
    accepted_pass = 0;
    while (!finished) begin
      model_pass(config_set, flags, in_budget, error_energy, reference_energy);
      if (pass == 1 && slot == 0) begin
        first_error     = error_energy;
        first_reference = reference_energy;
      end
      for (int n = 0; n < 1024; n++) begin
        expected_i[block][slot][n] = model_y_i[n];
        expected_q[block][slot][n] = model_y_q[n];
        model_x_i[n] = model_y_i[n];
        model_x_q[n] = model_y_q[n];
      end
      slot = slot + 1;
      if (config_set.force_passes) begin
        if (pass < 4) begin
          pass = pass + 1;
        end else begin
          accepted_pass = 4;
          finished      = 1'b1;
          cover_outcome[0] = cover_outcome[0] + 1;
        end
      end else if (in_budget) begin
        if (pass < int'(config_set.pass_limit) + 1 && flags > 0) begin
          pass = pass + 1;
          cover_outcome[5] = cover_outcome[5] + 1;
        end else begin
          accepted_pass = pass;
          finished      = 1'b1;
          cover_outcome[flags > 0 ? 1 : 2] = cover_outcome[flags > 0 ? 1 : 2] + 1;
        end
      end else if (pass >= 2) begin
        accepted_pass = pass - 1;
        finished      = 1'b1;
        cover_outcome[3] = cover_outcome[3] + 1;
      end else begin
        cover_outcome[4] = cover_outcome[4] + 1;
        for (int n = 0; n < 1024; n++) begin
          expected_i[block][slot][n] = model_o_i[n];
          expected_q[block][slot][n] = model_o_q[n];
        end
        slot          = slot + 1;
        copy          = 1'b1;
        accepted_pass = 0;
        finished      = 1'b1;
      end
    end
    expected_passes[block]   = slot;
    expected_accepted[block] = copy ? slot - 1 : accepted_pass - 1;
    expected_flags[block]    = flags;
    expected_result[block]   = {8'(flags > 255 ? 255 : flags), 1'b0, 3'(accepted_pass), copy, 3'(pass)};
  endtask

  // ----------------------------------------------------------------------
  // Cases of the reference model
  // ----------------------------------------------------------------------

  // With +case=DIR the blocks, the configuration and LAST_RESULT of each block
  // come from a case folder, and the bench model still checks every write.
  string        case_dir;
  bit           case_mode = 1'b0;
  int           block_total = BLOCKS;
  int           reset_block = RESET_BLOCK;
  pass_config_t case_config;
  logic [43:0]  case_writes [64];
  logic [31:0]  case_input [MAX_BLOCKS * 1024];
  logic [15:0]  case_results [MAX_BLOCKS];

  initial begin
    int meta_file;
    if ($value$plusargs("case=%s", case_dir)) begin
      case_mode   = 1'b1;
      reset_block = MAX_BLOCKS;
      for (int line = 0; line < 64; line++) begin
        case_writes[line] = '1;
      end
      $readmemh({case_dir, "/config.hex"}, case_writes);
      $readmemh({case_dir, "/input.hex"}, case_input);
      $readmemh({case_dir, "/expect_blocks.hex"}, case_results);
      meta_file = $fopen({case_dir, "/meta.txt"}, "r");
      if (meta_file == 0 || $fscanf(meta_file, "blocks %d", block_total) != 1) begin
        $display("ERROR: no block count in %s/meta.txt", case_dir);
        errors      = errors + 1;
        block_total = 0;
      end
      apply_case_writes();
      $display("NOTE case %s with %0d blocks", case_dir, block_total);
    end
  end

  // Register writes up to the last COMMIT, by the register map
  task automatic apply_case_writes();
    pass_config_t              live;
    logic [16*MAX_COEFFS-1:0]  coefficients;
    live                      = '0;
    live.pass_limit           = 2'd3;
    live.floor_level          = 16'h0c00;
    live.ceiling_level        = 16'h5a00;
    live.evm_budget           = 16'h01a3;
    live.coeff[HALF_TAPS - 1] = (REFILTER_TAPS % 2 == 0) ? 16'd8192 : 16'd16384;
    case_config               = live;
    for (int line = 0; line < 64 && case_writes[line] != '1; line++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = case_writes[line][43:32];
      data    = case_writes[line][31:0];
      if (address == 12'h004) begin
        live.force_passes = data[0];
        live.window       = data[1];
        live.pass_limit   = data[3:2];
      end else if (address == 12'h008) begin
        live.floor_level = data[15:0];
      end else if (address == 12'h00c) begin
        live.ceiling_level = data[15:0];
      end else if (address == 12'h010) begin
        live.evm_budget = data[15:0];
      end else if (address >= 12'h040 && address < 12'h040 + 12'(4 * HALF_TAPS)) begin
        coefficients                                = live.coeff;
        coefficients[16 * ((address - 12'h040) >> 2) +: 16] = data[15:0];
        live.coeff                                  = coefficients;
      end else if (address == 12'h024 && data[0]) begin
        case_config = live;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  int seed_state = SEED;

  function automatic int random_range(int low, int high);
    seed_state = seed_state * 1103515245 + 12345;
    return low + int'((unsigned'(seed_state) >> 8) % unsigned'(high - low + 1));
  endfunction

  function automatic logic [15:0] clip16(real value);
    int rounded;
    rounded = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
    return 16'(sat16(longint'(rounded)));
  endfunction

  // Thresholds, taps and budget by block kind
  task automatic make_config(input int block, input int kind);
    pass_config_t config_set;
    int           centre;
    config_set               = '0;
    config_set.floor_level   = 16'd3072;
    config_set.ceiling_level = 16'd23040;
    config_set.evm_budget    = 16'h01a3;
    config_set.pass_limit    = 2'd3;
    config_set.window        = 1'(random_range(0, 1));
    centre                   = HALF_TAPS - 1;
    if (kind == 0) begin
      config_set.coeff[centre] = (REFILTER_TAPS % 2 == 0) ? 16'd8192 : 16'd16384;
    end else begin
      for (int j = 0; j < HALF_TAPS; j++) begin
        config_set.coeff[j] = 16'(random_range(-1500, 2500));
      end
      config_set.coeff[centre] = 16'(random_range(6000, 9000));
    end
    case (kind % 8)
      1: begin
        config_set.evm_budget   = 16'hffff;
        config_set.force_passes = 1'b1;
      end
      2: begin
        config_set.evm_budget = 16'd0;
      end
      3: begin
        config_set.evm_budget = 16'(random_range(20, 400));
        config_set.pass_limit = 2'(random_range(1, 3));
      end
      4: begin
        config_set.floor_level   = 16'd45000;
        config_set.ceiling_level = 16'd65535;
        config_set.evm_budget    = 16'hffff;
      end
      5: begin
        config_set.ceiling_level = 16'd1200;
        config_set.floor_level   = 16'd0;
        config_set.evm_budget    = 16'hffff;
        config_set.pass_limit    = 2'd1;
      end
      6: begin
        for (int j = 0; j < HALF_TAPS; j++) begin
          config_set.coeff[j] = 16'(random_range(-32768, 32767));
        end
        config_set.floor_level = 16'd20000;
        config_set.evm_budget  = 16'hffff;
      end
      7: begin
        config_set.evm_budget = 16'(random_range(0, 65535));
        config_set.pass_limit = 2'(random_range(0, 3));
      end
      default: begin
      end
    endcase
    block_config[block] = config_set;
  endtask

  // Multitone blocks give envelope minima and peaks; others test edges.
  task automatic make_block(input int block);
    int  kind;
    real frequency [3];
    real amplitude [3];
    real phase [3];
    kind = block % 8;
    make_config(block, block % 5 == 0 ? 0 : kind);
    for (int tone = 0; tone < 3; tone++) begin
      frequency[tone] = (random_range(-4000, 4000) + 0.5) / 40000.0;
      amplitude[tone] = random_range(4000, 11000);
      phase[tone]     = random_range(0, 6283) / 1000.0;
    end
    for (int n = 0; n < 1024; n++) begin
      real value_i;
      real value_q;
      value_i = 0.0;
      value_q = 0.0;
      for (int tone = 0; tone < 3; tone++) begin
        value_i = value_i + amplitude[tone] * $cos(2.0 * PI * frequency[tone] * n + phase[tone]);
        value_q = value_q + amplitude[tone] * $sin(2.0 * PI * frequency[tone] * n + phase[tone]);
      end
      if (kind == 4 || kind == 6) begin
        value_i = value_i * 1.3;
        value_q = value_q * 1.3;
      end
      block_i[block][n] = int'($signed(clip16(value_i)));
      block_q[block][n] = int'($signed(clip16(value_q)));
    end
    // Edge blocks: steady amplitude with dips just inside (block 2) or just
    // outside (kind 7) the guard, at 15 and 16 samples spacing, a zero
    // sample and full-scale samples.
    if (kind == 7 || block == 2) begin
      int dips [7];
      dips[0] = (block == 2) ? 16 + LOOK_AHEAD : 16 + LOOK_AHEAD - 1;
      dips[1] = (block == 2) ? 1023 - 16 - LOOK_AHEAD : 1023 - 16 - LOOK_AHEAD + 1;
      dips[2] = 300;
      dips[3] = 315;
      dips[4] = 331;
      dips[5] = 347;
      dips[6] = 500;
      for (int n = 0; n < 1024; n++) begin
        block_i[block][n] = 9000 + (n % 3) * 40;
        block_q[block][n] = -7000 + (n % 5) * 30;
      end
      for (int dip = 0; dip < 7; dip++) begin
        block_i[block][dips[dip]] = 500;
        block_q[block][dips[dip]] = -400;
      end
      block_i[block][600] = 0;
      block_q[block][600] = 0;
      block_i[block][700] = -32768;
      block_q[block][700] = -32768;
      block_i[block][701] = 32767;
      block_q[block][701] = 32767;
    end
    // Flat block without extrema, and an all-zero block
    if (block == 3) begin
      for (int n = 0; n < 1024; n++) begin
        block_i[block][n] = 6000;
        block_q[block][n] = -8000;
      end
    end
    if (block == 12) begin
      for (int n = 0; n < 1024; n++) begin
        block_i[block][n] = 0;
        block_q[block][n] = 0;
      end
    end
    if (case_mode) begin
      block_config[block] = case_config;
      for (int n = 0; n < 1024; n++) begin
        block_i[block][n] = int'($signed(case_input[block * 1024 + n][15:0]));
        block_q[block][n] = int'($signed(case_input[block * 1024 + n][31:16]));
      end
    end
    // Budget blocks: the smallest budget that keeps pass 1 within it (block
    // 11), or one less (block 5), so that the compare decides at its boundary.
    // Sample 0 is never flagged, so nudging it moves only P until that budget
    // is odd and its lowest bit decides. Trial runs of the model do not count
    // in the coverage.
    if (!case_mode && (block == 11 || block == 5)) begin
      longint budget;
      int     saved_cover [13];
      saved_cover = '{cover_flags, cover_zero, cover_guard_first, cover_guard_last, cover_guard_outside,
                      cover_spacing, cover_saturated, cover_outcome[0], cover_outcome[1], cover_outcome[2],
                      cover_outcome[3], cover_outcome[4], cover_outcome[5]};
      block_config[block].force_passes = 1'b0;
      model_block(block);
      budget = (first_reference > 0) ? (first_error * 65536 + first_reference - 1) / first_reference : -1;
      for (int attempt = 0; attempt < 16 && budget >= 0 && budget % 2 == 0; attempt++) begin
        block_i[block][0] = block_i[block][0] + 1;
        model_block(block);
        budget = (first_error * 65536 + first_reference - 1) / first_reference;
      end
      if (block == 5) begin
        budget = budget - 1;
      end
      {cover_flags, cover_zero, cover_guard_first, cover_guard_last, cover_guard_outside, cover_spacing,
       cover_saturated, cover_outcome[0], cover_outcome[1], cover_outcome[2], cover_outcome[3],
       cover_outcome[4], cover_outcome[5]} = {saved_cover[0], saved_cover[1], saved_cover[2], saved_cover[3],
                                              saved_cover[4], saved_cover[5], saved_cover[6], saved_cover[7],
                                              saved_cover[8], saved_cover[9], saved_cover[10], saved_cover[11],
                                              saved_cover[12]};
      if (budget >= 0 && budget <= 65535) begin
        block_config[block].evm_budget = 16'(budget);
        cover_boundary = cover_boundary + 1;
      end
    end
    model_block(block);
    if (case_mode && expected_result[block] != case_results[block]) begin
      $display("ERROR block %0d: bench model LAST_RESULT %04h, case file %04h", block, expected_result[block],
               case_results[block]);
      errors = errors + 1;
    end
  endtask

  // ----------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------

  int  fe_block = 0;
  int  fe_index = 0;
  int  blocks_generated = 0;
  bit  fe_enable = 1'b1;
  int  fe_burst = 0;

  // fe_ready against the halves that hold unreleased blocks, one edge late
  int  halves_held = 0;
  bit  ready_expected = 1'b0;
  bit  ready_checked = 1'b0;

  always @(posedge clk) begin
    if (ready_checked && fe_ready != ready_expected) begin
      $display("ERROR cycle %0d: fe_ready %0b with %0d halves held", cycle, fe_ready, halves_held);
      errors = errors + 1;
    end
    if (fe_valid && fe_ready && !reset) begin
      fe_index = fe_index + 1;
      if (fe_index == 1024) begin
        fe_index    = 0;
        fe_block    = fe_block + 1;
        halves_held = halves_held + 1;
      end
    end
    if (half_release && !reset) begin
      halves_held = halves_held - 1;
    end
    if (reset) begin
      halves_held = 0;
    end
    ready_expected = !reset_early && halves_held < 2;
    ready_checked  = rst_n;
    if (fe_index == 0 && blocks_generated == fe_block && fe_block < block_total) begin
      make_block(fe_block);
      blocks_generated = blocks_generated + 1;
    end
    if (fe_enable && fe_block < block_total && blocks_generated > fe_block) begin
      fe_valid <= (fe_block % 3 == 1) ? (random_range(0, 3) != 0) : 1'b1;
      fe_i     <= 16'(block_i[fe_block][fe_index]);
      fe_q     <= 16'(block_q[fe_block][fe_index]);
    end else begin
      fe_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Configuration per block
  // ----------------------------------------------------------------------

  int engine_block = 0;
  int engine_slot = 0;
  int engine_writes = 0;
  int errors = 0;
  int checked_writes = 0;
  int checked_reads = 0;
  int blocks_done = 0;
  int blocks_output = 0;

  always_comb begin
    pass_config = block_config[engine_block < MAX_BLOCKS ? engine_block : 0];
  end

  // ----------------------------------------------------------------------
  // Pass writes against the model
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset && pass_config_load) begin
      if (engine_block >= blocks_generated) begin
        $display("ERROR cycle %0d: pass 1 start of block %0d before it was sent", cycle, engine_block);
        errors = errors + 1;
      end
      engine_slot   = 0;
      engine_writes = 0;
    end
    if (!reset && work_write_request) begin
      int sample_i;
      int sample_q;
      sample_i = int'($signed(work_write_data[15:0]));
      sample_q = int'($signed(work_write_data[31:16]));
      if (engine_slot >= expected_passes[engine_block]) begin
        $display("ERROR cycle %0d: block %0d writes more passes than the model", cycle, engine_block);
        errors = errors + 1;
      end else if (work_write_address != INDEX_W'(engine_writes)
                || sample_i != expected_i[engine_block][engine_slot][engine_writes]
                || sample_q != expected_q[engine_block][engine_slot][engine_writes]) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: block %0d pass %0d write %0d address %0d: (%0d, %0d), model (%0d, %0d)",
                   cycle, engine_block, engine_slot + 1, engine_writes, work_write_address, sample_i, sample_q,
                   expected_i[engine_block][engine_slot][engine_writes],
                   expected_q[engine_block][engine_slot][engine_writes]);
        end
        errors = errors + 1;
      end
      checked_writes = checked_writes + 1;
      engine_writes  = engine_writes + 1;
      if (engine_writes == 1024) begin
        engine_writes = 0;
        engine_slot   = engine_slot + 1;
      end
    end
    if (!reset && block_done) begin
      if (engine_slot != expected_passes[engine_block]) begin
        $display("ERROR cycle %0d: block %0d ended after %0d passes, model %0d", cycle, engine_block,
                 engine_slot, expected_passes[engine_block]);
        errors = errors + 1;
      end
      engine_block = engine_block + 1;
      blocks_done  = blocks_done + 1;
    end
  end

  // LAST_RESULT one cycle after the block_done pulse
  bit done_previous = 1'b0;

  always @(posedge clk) begin
    done_previous <= block_done & !reset;
    if (!reset && done_previous) begin
      if (last_result != expected_result[engine_block - 1]) begin
        $display("ERROR cycle %0d: block %0d last_result %04h, model %04h", cycle, engine_block - 1,
                 last_result, expected_result[engine_block - 1]);
        errors = errors + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output side
  // ----------------------------------------------------------------------

  int        ready_queue [$];
  int        output_block = 0;
  int        output_wait = 0;
  int        output_count = 0;
  bit        output_busy = 1'b0;
  bit        pipe_valid [4];
  int        pipe_index [4];

  always @(posedge clk) begin
    bit finishing;
    finishing = 1'b0;
    if (pipe_valid[3]) begin
      int slot;
      int sample_i;
      int sample_q;
      slot     = expected_accepted[output_block];
      sample_i = int'($signed(output_data[15:0]));
      sample_q = int'($signed(output_data[31:16]));
      if (sample_i != expected_i[output_block][slot][pipe_index[3]]
          || sample_q != expected_q[output_block][slot][pipe_index[3]]) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: output block %0d sample %0d: (%0d, %0d), model (%0d, %0d)", cycle,
                   output_block, pipe_index[3], sample_i, sample_q, expected_i[output_block][slot][pipe_index[3]],
                   expected_q[output_block][slot][pipe_index[3]]);
        end
        errors = errors + 1;
      end
      checked_reads = checked_reads + 1;
      if (pipe_index[3] == 1023) begin
        output_release <= 1'b1;
        finishing      = 1'b1;
        output_busy    = 1'b0;
        output_block   = output_block + 1;
        blocks_output  = blocks_output + 1;
      end
    end else begin
      output_release <= 1'b0;
    end
    for (int stage = 3; stage > 0; stage--) begin
      pipe_valid[stage] = pipe_valid[stage-1];
      pipe_index[stage] = pipe_index[stage-1];
    end
    pipe_valid[0] = 1'b0;
    output_request <= 1'b0;
    if (block_ready && !reset) begin
      ready_queue.push_back(int'(ready_buffer));
    end
    if (reset) begin
      ready_queue.delete();
      output_busy  = 1'b0;
      output_count = 0;
      for (int stage = 0; stage < 4; stage++) begin
        pipe_valid[stage] = 1'b0;
      end
    end else if (!output_busy && !finishing && ready_queue.size() != 0) begin
      output_busy   = 1'b1;
      output_count  = 0;
      output_wait   = (output_block % 4 == 3) ? 7000 : random_range(0, 200);
      output_buffer <= 2'(ready_queue.pop_front());
    end else if (output_busy && output_wait > 0) begin
      output_wait = output_wait - 1;
    end else if (output_busy && output_count < 1024) begin
      output_request <= 1'b1;
      output_address <= INDEX_W'(output_count);
      pipe_valid[0]  = 1'b1;
      pipe_index[0]  = output_count;
      output_count   = output_count + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Pass timing
  // ----------------------------------------------------------------------

  int  pass_first_read = -1;
  int  pass_first_write = -1;
  int  pass_writes = 0;
  int  last_write_cycle = -1;
  int  block_first_read = -1;
  int  pass_cycles_max = 0;
  int  pass_cycles_min = 1 << 30;
  int  latency_max = 0;
  int  latency_min = 1 << 30;
  int  turnaround_max = 0;
  int  block_span_max = 0;
  int  passes_timed = 0;
  int  observed_lag = -1;
  bit  in_block = 1'b0;

  always @(posedge clk) begin
    bit any_read;
    any_read = input_lead_request | input_lag_request | work_lead_request | work_lag_request;
    if (reset) begin
      pass_first_read  = -1;
      pass_writes      = 0;
      in_block         = 1'b0;
      last_write_cycle = -1;
    end else begin
      if (input_lead_request && input_lag_request) begin
        observed_lag = int'(input_lead_address) - int'(input_lag_address);
      end
      if (work_lead_request && work_lag_request) begin
        if (int'(work_lead_address) - int'(work_lag_address) != observed_lag) begin
          $display("ERROR cycle %0d: lag differs between input and working reads", cycle);
          errors = errors + 1;
        end
      end
      if (any_read && pass_first_read < 0) begin
        pass_first_read = cycle;
        if (!in_block) begin
          block_first_read = cycle;
          in_block         = 1'b1;
        end else if (last_write_cycle >= 0 && cycle - last_write_cycle > turnaround_max) begin
          turnaround_max = cycle - last_write_cycle;
        end
      end
      if (work_write_request) begin
        if (pass_writes == 0) begin
          pass_first_write = cycle;
        end
        pass_writes = pass_writes + 1;
        if (pass_writes == 1024) begin
          int length;
          length           = cycle - pass_first_read + 1;
          last_write_cycle = cycle;
          passes_timed     = passes_timed + 1;
          if (length > pass_cycles_max) begin
            pass_cycles_max = length;
          end
          if (length < pass_cycles_min) begin
            pass_cycles_min = length;
          end
          if (pass_first_write - pass_first_read > latency_max) begin
            latency_max = pass_first_write - pass_first_read;
          end
          if (pass_first_write - pass_first_read < latency_min) begin
            latency_min = pass_first_write - pass_first_read;
          end
          pass_first_read = -1;
          pass_writes     = 0;
        end
      end
      if (block_done) begin
        if (u_block_control.active_config.force_passes && cycle - block_first_read + 1 > block_span_max) begin
          block_span_max = cycle - block_first_read + 1;
        end
        in_block         = 1'b0;
        last_write_cycle = -1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Threshold squares
  // ----------------------------------------------------------------------

  // The squares are built in stages after a load, and a wrong carry moves a
  // threshold by too little for the flags of random blocks to show it.
  always @(posedge clk) begin
    if (!reset && u_block_control.u_envelope_unit.guard_open) begin
      longint floor_level;
      longint ceiling_level;
      floor_level   = longint'(u_block_control.active_config.floor_level);
      ceiling_level = longint'(u_block_control.active_config.ceiling_level);
      if (longint'(u_block_control.u_envelope_unit.floor_square) != floor_level * floor_level
          || longint'(u_block_control.u_envelope_unit.ceiling_square) != ceiling_level * ceiling_level) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: threshold squares %0d and %0d, model %0d and %0d", cycle,
                   u_block_control.u_envelope_unit.floor_square, u_block_control.u_envelope_unit.ceiling_square,
                   floor_level * floor_level, ceiling_level * ceiling_level);
        end
        errors = errors + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port rules
  // ----------------------------------------------------------------------

  int first_samples = 0;
  int last_samples = 0;

  always @(posedge clk) begin
    if (reset && fe_ready) begin
      $display("ERROR cycle %0d: fe_ready high while the writer is in reset", cycle);
      errors = errors + 1;
    end
    if (!reset && first_sample) begin
      first_samples = first_samples + 1;
    end
    if (!reset && last_sample) begin
      last_samples = last_samples + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // rst_n alone in mid-traffic: blocks in flight are dropped and the stream
  // restarts with a new block after the reset.
  task automatic mid_traffic_reset();
    wait (engine_block == reset_block && engine_writes >= 300 && u_block_control.u_insertion_unit.slot_active != '0);
    @(posedge clk);
    fe_enable = 1'b0;
    rst_n     = 1'b0;
    repeat (90) @(posedge clk);
    // Release so that a window slot still running through the reset would
    // wrap to phase 0 and show at the start of the next pass.
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      if (u_block_control.u_insertion_unit.slot_active == '0
          || u_block_control.u_insertion_unit.slot_phase[0] == 5'd29) begin
        break;
      end
      @(posedge clk);
    end
    if (block_ready || work_write_request || fe_ready || u_block_control.entry_valid != '0) begin
      $display("ERROR cycle %0d: state survives rst_n", cycle);
      errors = errors + 1;
    end
    fe_index         = 0;
    fe_block         = blocks_generated;
    engine_block     = blocks_generated;
    output_block     = blocks_generated;
    engine_slot      = 0;
    engine_writes    = 0;
    rst_n            = 1'b1;
    fe_enable        = 1'b1;
    $display("NOTE cycle %0d: rst_n released, stream restarts at block %0d", cycle, blocks_generated);
  endtask

  initial begin
    int timeout;
    block_config[0] = '0;
    for (int outcome = 0; outcome < 6; outcome++) begin
      cover_outcome[outcome] = 0;
    end
    repeat (100) @(posedge clk);
    rst_n = 1'b1;
    if (reset_block < block_total) begin
      mid_traffic_reset();
    end
    timeout = 0;
    while (output_block < block_total && timeout < 200000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    repeat (20) @(posedge clk);
    if (output_block < block_total) begin
      $display("ERROR: time-out with %0d of %0d blocks output", output_block, block_total);
      errors = errors + 1;
    end
    if (observed_lag % 4 == 0) begin
      $display("ERROR: lead and lagged reads %0d apart share a bank", observed_lag);
      errors = errors + 1;
    end
    $display("RESULT taps %0d lag %0d latency %0d..%0d pass_cycles %0d..%0d turnaround_max %0d forced_block_span_max %0d",
             REFILTER_TAPS, observed_lag, latency_min, latency_max, pass_cycles_min, pass_cycles_max,
             turnaround_max, block_span_max);
    $display("RESULT taps %0d blocks %0d done %0d output %0d passes %0d writes %0d reads %0d first %0d last %0d",
             REFILTER_TAPS, block_total, blocks_done, blocks_output, passes_timed, checked_writes, checked_reads,
             first_samples, last_samples);
    $display("COVER taps %0d flags %0d zero %0d guard_first %0d guard_last %0d guard_outside %0d spacing_16 %0d saturated %0d",
             REFILTER_TAPS, cover_flags, cover_zero, cover_guard_first, cover_guard_last, cover_guard_outside,
             cover_spacing, cover_saturated);
    $display("COVER taps %0d forced %0d accept_at_limit %0d accept_no_flags %0d accept_previous %0d copy %0d continue %0d budget_boundary %0d",
             REFILTER_TAPS, cover_outcome[0], cover_outcome[1], cover_outcome[2], cover_outcome[3],
             cover_outcome[4], cover_outcome[5], cover_boundary);
    if (pass_cycles_max > 1080) begin
      $display("ERROR: pass of %0d cycles exceeds 1,080", pass_cycles_max);
      errors = errors + 1;
    end
    if (turnaround_max > 12) begin
      $display("ERROR: turnaround of %0d cycles exceeds 12", turnaround_max);
      errors = errors + 1;
    end
    if (block_span_max > 4352) begin
      $display("ERROR: four passes took %0d cycles, over 4,352", block_span_max);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS taps %0d", REFILTER_TAPS);
    end else begin
      $display("FAIL taps %0d with %0d errors", REFILTER_TAPS, errors);
    end
    $finish;
  end

endmodule
