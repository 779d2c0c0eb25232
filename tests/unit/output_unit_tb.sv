// ------------------------------------------------------------------------
// output_unit_tb.sv  Output unit against a cycle model of the rules
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module output_unit_tb;

  import erne_pbr_pkg::*;

  localparam int BLOCKS  = 7;
  localparam int LATENCY = 21;

  // Cycles after the output goes idle by which the last stop strobe has
  // left the pipeline, above the latency limit of 23
  localparam int GATE_DRAIN = 32;

  logic                clk = 1'b0;
  logic                reset;
  output_config_t      output_config;
  logic                output_config_load;
  logic [7:0]          pll_config;
  logic                first_sample;
  logic                last_sample;
  logic                block_ready;
  logic [1:0]          ready_buffer;
  logic                output_release;
  logic                read_request;
  logic [1:0]          read_buffer;
  logic [INDEX_W-1:0]  read_address;
  logic [SAMPLE_W-1:0] read_data;
  logic                underrun_set;
  logic                output_active;
  logic                env_valid;
  logic [11:0]         env_data;
  logic [15:0]         pll_fcw;
  logic                pll_fcw_strobe;
  logic [7:0]          pll_cfg;

  always #0.4445 clk = !clk;

  output_unit dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .output_config      (output_config),
    .output_config_load (output_config_load),
    .pll_config         (pll_config),
    .first_sample       (first_sample),
    .last_sample        (last_sample),
    .block_ready        (block_ready),
    .ready_buffer       (ready_buffer),
    .output_release     (output_release),
    .read_request       (read_request),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .read_data          (read_data),
    .underrun_set       (underrun_set),
    .output_active      (output_active),
    .env_valid          (env_valid),
    .env_data           (env_data),
    .pll_fcw            (pll_fcw),
    .pll_fcw_strobe     (pll_fcw_strobe),
    .pll_cfg            (pll_cfg)
  );

  // ----------------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------------

  // Per block: cycle of the first and last sample, of block_ready, and the
  // buffer. The committed output fields change at the cycles of the table.
  localparam int CONFIGS = 6;

  int block_first    [BLOCKS];
  int block_last     [BLOCKS];
  int block_ready_at [BLOCKS];
  int block_buffer   [BLOCKS];
  int config_cycle   [CONFIGS];
  int config_step    [CONFIGS];
  int config_modulus [CONFIGS];
  int config_scale   [CONFIGS];
  logic [31:0] block_data [BLOCKS][1024];
  int reset_at;

  initial begin
    // Stream A at the line rate, new rate and scale from block 1, and
    // block 2 late, which gives an underrun
    block_first[0] = 100;   block_last[0] = 1123;  block_ready_at[0] = 3000;  block_buffer[0] = 0;
    block_first[1] = 1600;  block_last[1] = 2623;  block_ready_at[1] = -1;    block_buffer[1] = 1;
    block_first[2] = 3100;  block_last[2] = 4123;  block_ready_at[2] = 16000; block_buffer[2] = 2;
    config_cycle[0] = 1;     config_step[0] = 2048; config_modulus[0] = 9375; config_scale[0] = 16'h136E;
    config_cycle[1] = 7000;  config_step[1] = 2048; config_modulus[1] = 9000; config_scale[1] = 16'h2000;
    // Stream B with gaps 6 and 7, slow input, the last sample on a strobe,
    // and large phase steps
    block_first[3] = 26000; block_last[3] = -1;    block_ready_at[3] = 29100; block_buffer[3] = 3;
    config_cycle[2] = 25000; config_step[2] = 1000; config_modulus[2] = 6500; config_scale[2] = 16'hFFFF;
    // Stream C with gaps 7 and 8, two blocks back to back
    block_first[4] = 44000; block_last[4] = 45023; block_ready_at[4] = 46000; block_buffer[4] = 0;
    block_first[5] = 45100; block_last[5] = 46123; block_ready_at[5] = 50000; block_buffer[5] = 1;
    config_cycle[3] = 43000; config_step[3] = 1000; config_modulus[3] = 7500; config_scale[3] = 16'h136E;
    config_cycle[4] = 55000; config_step[4] = 1000; config_modulus[4] = 8000; config_scale[4] = 16'hA5C3;
    // Block 6 begins in the cycle in which block 5 ends, so the end is an
    // underrun, and its output at 4 cycles is cut by a reset
    block_first[6] = -1;    block_last[6] = -1;    block_ready_at[6] = -1;    block_buffer[6] = 2;
    config_cycle[5] = 77000; config_step[5] = 2048; config_modulus[5] = 8192; config_scale[5] = 16'h136E;
    reset_at = 80000;

    for (int b = 0; b < BLOCKS; b++) begin
      for (int n = 0; n < 1024; n++) begin
        block_data[b][n] = $urandom;
      end
    end
    // Phase steps near half a turn, zero samples and full-scale corners
    for (int n = 0; n < 1024; n++) begin
      block_data[3][n] = (n % 2 == 0) ? {16'd0, 16'd20000} : {16'hFFFF, 16'(-20000)};
      if (n % 7 == 3) begin
        block_data[3][n] = {16'd1, 16'(-20000)};
      end
    end
    block_data[4][10] = 32'h0000_0000;
    block_data[4][11] = 32'h8000_8000;
    block_data[4][12] = 32'h0000_8000;
    block_data[4][13] = 32'h8000_0000;
    block_data[4][14] = 32'h7FFF_7FFF;
    block_data[4][15] = 32'h0000_0000;
  end

  // Model state
  bit m_idle;
  bit m_running;
  int m_index;
  int m_block;
  int m_acc;
  bit m_strobe;
  int m_step;
  int m_modulus;
  int m_scale;
  int m_pending [$];
  int m_strobes [BLOCKS];

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  int cycle;
  logic [31:0] buffer_memory [4][1024];
  logic [31:0] read_pipe [3];
  logic        read_pipe_valid [3];

  // Some events are placed on cycles that the model predicts: m_strobe
  // already holds the strobe of the current cycle.
  always @(negedge clk) begin
    first_sample = 1'b0;
    last_sample  = 1'b0;
    block_ready  = 1'b0;
    ready_buffer = 2'd0;
    reset        = (cycle < 20) || (cycle >= reset_at && cycle < reset_at + 90);

    if (block_ready_at[1] < 0 && m_strobe && !m_idle && !m_running && m_pending.size() > 0 && m_pending[0] == 0) begin
      if (block_ready_at[0] < cycle && m_strobes[0] + 1 >= 1025) begin
        block_ready_at[1] = cycle;
      end
    end
    if (block_last[3] < 0 && m_strobe && cycle >= 29069) begin
      block_last[3] = cycle;
    end
    if (block_first[6] < 0 && m_strobe && m_running && m_block == 5 && m_index == 1024) begin
      block_first[6]    = cycle;
      block_last[6]     = cycle + 1023;
      block_ready_at[6] = cycle + 1123;
    end
    for (int b = 0; b < BLOCKS; b++) begin
      if (cycle == block_first[b]) begin
        first_sample = 1'b1;
      end
      if (cycle == block_last[b]) begin
        last_sample = 1'b1;
      end
      if (cycle == block_ready_at[b]) begin
        block_ready  = 1'b1;
        ready_buffer = 2'(block_buffer[b]);
        for (int n = 0; n < 1024; n++) begin
          buffer_memory[block_buffer[b]][n] = block_data[b][n];
        end
      end
    end
    for (int c = 0; c < CONFIGS; c++) begin
      if (cycle == config_cycle[c]) begin
        output_config.out_step    = 16'(config_step[c]);
        output_config.out_modulus = 16'(config_modulus[c]);
        output_config.env_scale   = 16'(config_scale[c]);
      end
    end
    pll_config = 8'(cycle / 1000);
    read_data  = read_pipe_valid[2] ? read_pipe[2] : $urandom;
  end

  always @(posedge clk) begin
    read_pipe[2]       <= read_pipe[1];
    read_pipe[1]       <= read_pipe[0];
    read_pipe[0]       <= buffer_memory[read_buffer][read_address];
    read_pipe_valid[2] <= read_pipe_valid[1];
    read_pipe_valid[1] <= read_pipe_valid[0];
    read_pipe_valid[0] <= read_request;
  end

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  int angle [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                     652, 326, 163, 81, 41, 20, 10, 5};

  function automatic int wrap20(input int value);
    int low;
    low = value & 32'hFFFFF;
    return (low >= 32'h80000) ? low - 32'h100000 : low;
  endfunction

  // Returns {magnitude, phase}
  function automatic logic [33:0] cordic_model(input logic [31:0] word);
    int i;
    int q;
    int x;
    int y;
    int z;
    int x_new;
    int y_new;
    i = int'($signed(word[15:0]));
    q = int'($signed(word[31:16]));
    if (i < 0) begin
      x = wrap20(-i * 4);
      y = wrap20(-q * 4);
      z = 32'h80000;
    end else begin
      x = i * 4;
      y = q * 4;
      z = 0;
    end
    for (int k = 0; k < 16; k++) begin
      if (y >= 0) begin
        x_new = x + (y >>> k);
        y_new = y - (x >>> k);
        z     = z + angle[k];
      end else begin
        x_new = x - (y >>> k);
        y_new = y + (x >>> k);
        z     = z - angle[k];
      end
      x = wrap20(x_new);
      y = wrap20(y_new);
      z = z & 32'hFFFFF;
    end
    return {18'(x >>> 2), 16'(((z + 8) >>> 4) & 32'hFFFF)};
  endfunction

  function automatic int floor_divide(input int a, input int n);
    int q;
    q = a / n;
    if (a % n != 0 && a < 0) begin
      q = q - 1;
    end
    return q;
  endfunction

  // Expected reads and output events
  int exp_read_cycle [$];
  int exp_read_buffer [$];
  int exp_read_address [$];
  int exp_event_cycle [$];
  int exp_event_stop [$];
  logic [31:0] exp_event_word [$];
  int exp_event_scale [$];
  int exp_event_gap [$];
  int last_event_strobe;
  int exp_underrun [$];
  int exp_release [$];
  int exp_load [$];
  int exp_idle_from;

  // Checker state
  int errors;
  int events_checked;
  int phase_previous;
  int remainder;
  int read_cycles [$];
  int env_latency_min;
  int env_latency_max;
  int fcw_latency_min;
  int fcw_latency_max;
  int gap_seen [9];
  int env_spacing_bad;
  int stop_count;
  int underrun_count;
  int quiet_cycles;
  int quiet_edges;
  int active_until;
  int gated_edges;
  int counted_edges;
  int drain_edges;
  int drain_edges_max;
  bit quiet_edge;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic expect_read(input int strobe_cycle, input int buffer, input int address);
    exp_read_cycle.push_back(strobe_cycle + 1);
    exp_read_buffer.push_back(buffer);
    exp_read_address.push_back(address);
  endtask

  // Close the gap of the previous event with this strobe
  task automatic note_strobe(input int strobe_cycle);
    if (exp_event_gap.size() > 0 && exp_event_gap[exp_event_gap.size() - 1] < 0) begin
      exp_event_gap[exp_event_gap.size() - 1] = strobe_cycle - last_event_strobe;
    end
  endtask

  task automatic expect_event(input int strobe_cycle, input int stop, input logic [31:0] word, input int scale);
    exp_event_cycle.push_back(strobe_cycle + 1 + LATENCY);
    exp_event_stop.push_back(stop);
    exp_event_word.push_back(word);
    exp_event_scale.push_back(scale);
    exp_event_gap.push_back(stop ? 0 : -1);
    last_event_strobe = strobe_cycle;
  endtask

  // The rate fields take effect from the next addition, the scale from
  // the first sample of the block
  bit m_load;

  task automatic start_block(input int strobe_cycle);
    m_block   = m_pending.pop_front();
    m_running = 1'b1;
    m_index   = 1;
    m_load    = 1'b1;
    m_scale   = output_config.env_scale;
    exp_load.push_back(strobe_cycle);
    expect_read(strobe_cycle, block_buffer[m_block], 0);
    expect_event(strobe_cycle, 0, block_data[m_block][0], m_scale);
  endtask

  task automatic model_cycle();
    bit strobe_now;
    bit ready_head;
    int head;
    strobe_now = m_strobe;
    m_load     = 1'b0;

    if (strobe_now) begin
      note_strobe(cycle);
      for (int p = 0; p < m_pending.size(); p++) begin
        if (block_last[m_pending[p]] >= 0 && block_last[m_pending[p]] < cycle) begin
          m_strobes[m_pending[p]]++;
        end
      end
    end

    if (strobe_now && !m_idle) begin
      ready_head = m_pending.size() > 0 && block_ready_at[m_pending[0]] >= 0 && block_ready_at[m_pending[0]] < cycle;
      if (m_running && m_index < 1024) begin
        expect_read(cycle, block_buffer[m_block], m_index);
        expect_event(cycle, 0, block_data[m_block][m_index], m_scale);
        if (m_index == 1023) begin
          exp_release.push_back(cycle + 4);
        end
        m_index++;
      end else if (m_running) begin
        if (ready_head) begin
          start_block(cycle);
        end else begin
          expect_event(cycle, 1, 32'd0, 0);
          m_running = 1'b0;
          if (m_pending.size() > 0 || first_sample) begin
            exp_underrun.push_back(cycle + 1);
          end else begin
            m_idle        = 1'b1;
            exp_idle_from = cycle + 1;
          end
        end
      end else if (ready_head) begin
        head = m_pending[0];
        if (block_last[head] >= 0 && block_last[head] < cycle && m_strobes[head] >= 1025) begin
          start_block(cycle);
        end
      end
    end

    // Accumulator, strobe visible in the next cycle
    if (m_idle && first_sample) begin
      m_idle    = 1'b0;
      m_acc     = 0;
      m_strobe  = 1'b0;
      m_step    = output_config.out_step;
      m_modulus = output_config.out_modulus;
      m_scale   = output_config.env_scale;
      exp_load.push_back(cycle);
    end else if (!m_idle) begin
      m_acc = m_acc + m_step;
      m_strobe = m_acc >= m_modulus;
      if (m_strobe) begin
        m_acc = m_acc - m_modulus;
      end
    end else begin
      m_strobe = 1'b0;
    end
    if (m_load) begin
      m_step    = output_config.out_step;
      m_modulus = output_config.out_modulus;
    end

    if (first_sample) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (block_first[b] == cycle) begin
          m_pending.push_back(b);
          m_strobes[b] = 0;
        end
      end
    end
  endtask

  task automatic model_reset();
    m_idle    = 1'b1;
    m_running = 1'b0;
    m_acc     = 0;
    m_strobe  = 1'b0;
    m_step    = 0;
    m_modulus = 0;
    m_pending.delete();
    exp_read_cycle.delete();
    exp_read_buffer.delete();
    exp_read_address.delete();
    exp_event_cycle.delete();
    exp_event_stop.delete();
    exp_event_word.delete();
    exp_event_scale.delete();
    exp_event_gap.delete();
    exp_underrun.delete();
    exp_release.delete();
    exp_load.delete();
    read_cycles.delete();
    phase_previous = 0;
    remainder      = 0;
    exp_idle_from  = 0;
  endtask

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  task automatic check_event();
    logic [33:0] polar;
    int magnitude;
    int phase;
    int envelope;
    int step;
    int advance;
    int fcw;
    int gap;
    if (exp_event_cycle.size() == 0 || exp_event_cycle[0] != cycle) begin
      if (env_valid || pll_fcw_strobe) begin
        fail($sformatf("unexpected output strobe env_valid %0d fcw_strobe %0d", env_valid, pll_fcw_strobe));
      end
      if (exp_event_cycle.size() > 0 && exp_event_cycle[0] < cycle) begin
        fail($sformatf("missing output event of cycle %0d", exp_event_cycle[0]));
        void'(exp_event_cycle.pop_front());
        void'(exp_event_stop.pop_front());
        void'(exp_event_word.pop_front());
        void'(exp_event_scale.pop_front());
        void'(exp_event_gap.pop_front());
      end
      return;
    end

    void'(exp_event_cycle.pop_front());
    events_checked++;
    if (!pll_fcw_strobe) begin
      fail("FCW strobe missing");
    end

    if (exp_event_stop.pop_front() != 0) begin
      void'(exp_event_word.pop_front());
      void'(exp_event_scale.pop_front());
      void'(exp_event_gap.pop_front());
      stop_count++;
      if (env_valid) begin
        fail("env_valid on the stop strobe");
      end
      if (pll_fcw !== 16'd0) begin
        fail($sformatf("stop strobe FCW %0d", pll_fcw));
      end
      return;
    end

    polar     = cordic_model(exp_event_word.pop_front());
    magnitude = int'(polar[33:16]);
    phase     = int'(polar[15:0]);
    envelope  = int'((longint'(magnitude) * longint'(exp_event_scale.pop_front()) + 64'sd32768) >>> 16);
    if (envelope > 4095) begin
      envelope = 4095;
    end
    gap = exp_event_gap.pop_front();
    if (gap < 4 || gap > 8) begin
      fail($sformatf("strobe gap %0d outside 4 to 8", gap));
      gap = 4;
    end
    gap_seen[gap]++;
    step = (phase - phase_previous) & 32'hFFFF;
    if (step >= 32768) begin
      step = step - 65536;
    end
    advance = 4 * step + remainder;
    fcw = floor_divide(advance, gap);
    remainder = advance - fcw * gap;
    phase_previous = phase;

    if (!env_valid) begin
      fail("env_valid missing");
    end else if (int'(env_data) != envelope) begin
      fail($sformatf("env_data %0d, model %0d", env_data, envelope));
    end
    if (pll_fcw !== 16'(fcw)) begin
      fail($sformatf("fcw %0d, model %0d (advance %0d, gap %0d)", $signed(pll_fcw), fcw, advance, gap));
    end

    // Latency from the read of the same sample
    if (read_cycles.size() == 0) begin
      fail("output without a read");
    end else begin
      int latency;
      latency = cycle - read_cycles.pop_front();
      if (latency < env_latency_min) env_latency_min = latency;
      if (latency > env_latency_max) env_latency_max = latency;
      if (latency < fcw_latency_min) fcw_latency_min = latency;
      if (latency > fcw_latency_max) fcw_latency_max = latency;
    end

    // Stream A runs at 2,048/9,375 and then 2,048/9,000
    if (cycle < 25000 && gap != 4 && gap != 5) begin
      env_spacing_bad++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  // The gated clock must stop once the output is idle, its pipeline has
  // drained and neither a first sample nor a ready block is at the inputs.
  // The edge of a cycle is counted at the following falling edge, after the
  // decision that the rising-edge block has made for it.
  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  always @(negedge clk) begin
    if (gated_edges != counted_edges) begin
      if (quiet_edge) begin
        quiet_edges++;
        if (quiet_edges <= 5) begin
          fail("gated clock running while the output is idle");
        end
      end else if (m_idle && !reset) begin
        drain_edges++;
        if (drain_edges > drain_edges_max) drain_edges_max = drain_edges;
      end
    end
    if (!m_idle || reset) begin
      drain_edges = 0;
    end
    counted_edges = gated_edges;
  end

  logic [11:0] env_held;
  logic [15:0] fcw_held;
  logic        reset_previous;
  bit          model_active;

  always @(posedge clk) begin
    quiet_edge = !reset && !first_sample && !block_ready && m_idle && cycle > active_until + GATE_DRAIN;
    if (quiet_edge) begin
      quiet_cycles++;
    end
    if (reset) begin
      model_reset();
      active_until = cycle;
      if (cycle > 20 && (env_data !== 12'd0 || pll_fcw !== 16'd0 || env_valid || pll_fcw_strobe || output_active)) begin
        if (cycle > reset_at + 4) begin
          fail("outputs not cleared in reset");
        end
      end
    end else begin
      model_active = !m_idle;
      model_cycle();
      if (!m_idle) begin
        active_until = cycle;
      end

      // Reads
      if (read_request) begin
        read_cycles.push_back(cycle);
        if (exp_read_cycle.size() == 0 || exp_read_cycle[0] != cycle) begin
          fail("unexpected read");
        end else begin
          void'(exp_read_cycle.pop_front());
          if (int'(read_buffer) != exp_read_buffer.pop_front() || int'(read_address) != exp_read_address.pop_front()) begin
            fail($sformatf("read of buffer %0d address %0d", read_buffer, read_address));
          end
        end
      end else if (exp_read_cycle.size() > 0 && exp_read_cycle[0] <= cycle) begin
        fail("read missing");
        void'(exp_read_cycle.pop_front());
        void'(exp_read_buffer.pop_front());
        void'(exp_read_address.pop_front());
      end

      check_event();

      // Held values between strobes
      if (!env_valid && env_data !== env_held) begin
        fail("env_data changed without env_valid");
      end
      if (!pll_fcw_strobe && pll_fcw !== fcw_held) begin
        fail("fcw changed without a strobe");
      end

      // Underrun, release, loads, idle
      if (underrun_set) begin
        underrun_count++;
        if (exp_underrun.size() == 0 || exp_underrun[0] != cycle) begin
          fail("unexpected underrun_set");
        end else begin
          void'(exp_underrun.pop_front());
        end
      end
      if (output_release) begin
        if (exp_release.size() == 0 || exp_release[0] != cycle) begin
          fail("unexpected output_release");
        end else begin
          void'(exp_release.pop_front());
        end
      end
      if (output_config_load) begin
        if (exp_load.size() == 0 || exp_load[0] != cycle) begin
          fail("unexpected output_config_load");
        end else begin
          void'(exp_load.pop_front());
        end
      end
      if (output_active != model_active) begin
        fail($sformatf("output_active %0d, model %0d", output_active, model_active));
      end
      if (!reset_previous && pll_cfg !== 8'((cycle - 1) / 1000)) begin
        fail("pll_cfg is not pll_config one cycle later");
      end
    end
    env_held       <= env_data;
    fcw_held       <= pll_fcw;
    reset_previous <= reset;
    cycle          <= cycle + 1;
  end

  initial begin
    cycle           = 0;
    errors          = 0;
    events_checked  = 0;
    env_latency_min = 1000;
    env_latency_max = 0;
    fcw_latency_min = 1000;
    fcw_latency_max = 0;
    stop_count      = 0;
    underrun_count  = 0;
    quiet_cycles    = 0;
    quiet_edges     = 0;
    active_until    = 0;
    gated_edges     = 0;
    counted_edges   = 0;
    drain_edges     = 0;
    drain_edges_max = 0;
    quiet_edge      = 1'b0;
    env_spacing_bad = 0;
    for (int g = 0; g < 9; g++) begin
      gap_seen[g] = 0;
    end
    for (int p = 0; p < 3; p++) begin
      read_pipe_valid[p] = 1'b0;
    end
    output_config.out_step    = 16'd2048;
    output_config.out_modulus = 16'd9375;
    output_config.env_scale   = 16'h136E;
    wait (cycle == reset_at + 3000);
    if (exp_event_cycle.size() != 0 || exp_read_cycle.size() != 0 || exp_underrun.size() != 0 || exp_release.size() != 0) begin
      fail("expected events left at the end");
    end
    $display("events %0d, stops %0d, underruns %0d", events_checked, stop_count, underrun_count);
    $display("gaps 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d", gap_seen[4], gap_seen[5], gap_seen[6], gap_seen[7], gap_seen[8]);
    $display("latency read to env_data %0d..%0d, read to fcw %0d..%0d cycles", env_latency_min, env_latency_max, fcw_latency_min, fcw_latency_max);
    if (env_latency_min != LATENCY || env_latency_max != LATENCY || fcw_latency_min != LATENCY || fcw_latency_max != LATENCY) begin
      fail($sformatf("latency is not %0d on both paths", LATENCY));
    end
    $display("clock gate: %0d idle cycles checked, %0d with an edge, at most %0d edges after going idle",
             quiet_cycles, quiet_edges, drain_edges_max);
    if (quiet_cycles < 5000) begin
      fail("too few idle cycles to check the clock gate");
    end
    if (quiet_edges != 0) begin
      fail($sformatf("gated clock ran in %0d idle cycles", quiet_edges));
    end
    if (stop_count != 4 || underrun_count != 2) begin
      fail("expected four stop strobes and two underruns");
    end
    if (block_ready_at[1] < 0 || block_last[3] < 0 || block_first[6] < 0) begin
      fail("a predicted event was not placed");
    end
    if (gap_seen[4] == 0 || gap_seen[5] == 0 || gap_seen[6] == 0 || gap_seen[7] == 0 || gap_seen[8] == 0) begin
      fail("not every gap from 4 to 8 was seen");
    end
    if (env_spacing_bad != 0) begin
      fail($sformatf("%0d env_valid spacings outside 4 or 5 at 2048/9375", env_spacing_bad));
    end
    if (errors == 0) begin
      $display("PASS output_unit_tb");
    end else begin
      $display("FAIL output_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
