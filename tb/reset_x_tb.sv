// ------------------------------------------------------------------------
// reset_x_tb.sv  Four-state output check across resets
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  import erne_pbr_bench_pkg::*;

  parameter int IDLE_CYCLES  = 600;
  parameter int RESET_NS     = 100;
  parameter int APB_TIMEOUT  = 20;
  parameter int STREAM_LIMIT = 60000;
  parameter int MAX_MESSAGES = 20;
  parameter int MAX_ERRORS   = 1000;
  parameter int LIMIT_US     = 400;

  // Reset latencies of specification section 7.1, in clk edges after rst_n falls
  localparam int FE_READY_LOW_EDGE = 3;
  localparam int LOGIC_RESET_EDGE  = 4;

  localparam logic [31:0] ID_VALUE = 32'h5042_5231;

  // ----------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        pll_ref = 1'b0;
  logic        rst_n;
  logic        presetn;

  logic        fe_valid;
  logic [15:0] fe_i;
  logic [15:0] fe_q;
  logic        fe_ready;
  logic        env_valid;
  logic [11:0] env_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        pll_rf;

  // clk 889 ps, pclk 10 ns
  initial begin
    forever begin
      #0.444 clk = 1'b1;
      #0.445 clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5 pclk = !pclk;
  end

  always #10.7 pll_ref = !pll_ref;

  erne_pbr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_valid    (fe_valid),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_ready    (fe_ready),
    .env_valid   (env_valid),
    .env_data    (env_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pll_ref     (pll_ref),
    .pll_rf      (pll_rf)
  );

  // ----------------------------------------------------------------------
  // Cycle counts
  // ----------------------------------------------------------------------

  longint unsigned clk_cycle = 0;
  longint unsigned pclk_cycle = 0;
  longint unsigned clk_since_release = 0;
  longint unsigned pclk_since_release = 0;
  int unsigned     clk_reset_edges = 0;
  int unsigned     pclk_reset_edges = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    bench_cycle <= bench_cycle + 1;
    if (rst_n === 1'b0) begin
      clk_reset_edges   <= clk_reset_edges + 1;
      clk_since_release <= 0;
    end else begin
      clk_reset_edges   <= 0;
      clk_since_release <= clk_since_release + 1;
    end
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    if (presetn === 1'b0) begin
      pclk_reset_edges   <= pclk_reset_edges + 1;
      pclk_since_release <= 0;
    end else begin
      pclk_reset_edges   <= 0;
      pclk_since_release <= pclk_since_release + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Error record
  // ----------------------------------------------------------------------

  string       phase = "power-up reset";
  int unsigned errors = 0;
  int unsigned x_errors = 0;
  string       first_error = "";
  int unsigned clk_samples = 0;
  int unsigned pclk_samples = 0;
  int unsigned apb_reads_checked = 0;
  int unsigned env_strobes_checked = 0;
  int unsigned samples_sent = 0;
  int unsigned scan_out_unknown = 0;

  function automatic void verdict();
    $display("reset_x_tb: %0d clk and %0d pclk samples, %0d APB reads and %0d env_valid strobes checked, %0d samples sent",
             clk_samples, pclk_samples, apb_reads_checked, env_strobes_checked, samples_sent);
    $display("reset_x_tb: scan_out unknown in %0d clk samples, not an error in func mode (last %b)",
             scan_out_unknown, scan_out);
    if (errors == 0) begin
      $display("PASS reset_x_tb: no unknown or wrong output in %0d clk cycles", clk_cycle);
    end else begin
      $display("FAIL reset_x_tb: %0d error(s), %0d unknown; first: %s", errors, x_errors, first_error);
    end
    $finish;
  endfunction

  function automatic string since(string name, logic level, longint unsigned low_edges, longint unsigned high_edges);
    if (level === 1'b0) begin
      return $sformatf("edge %0d with %s low", low_edges, name);
    end
    return $sformatf("%0d after %s release", high_edges, name);
  endfunction

  function automatic void fail(string message, bit unknown);
    string line;
    line = $sformatf("%s: %s (clk cycle %0d, %s; pclk cycle %0d, %s; %0t)", phase, message,
                     clk_cycle, since("rst_n", rst_n, clk_reset_edges, clk_since_release),
                     pclk_cycle, since("presetn", presetn, pclk_reset_edges, pclk_since_release), $realtime);
    if (errors == 0) begin
      first_error = line;
    end
    errors++;
    if (unknown) begin
      x_errors++;
    end
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR %s", line);
    end
    if (errors >= MAX_ERRORS) begin
      verdict();
    end
  endfunction

  function automatic string bits(logic [31:0] value, int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  function automatic void expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hffff_ffff : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      fail($sformatf("%s is %s", name, bits(value, width)), 1'b1);
    end
  endfunction

  function automatic void expect_value(string name, logic [31:0] value, logic [31:0] expected, int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hffff_ffff : ((32'd1 << width) - 1);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s is %s, %0d expected", name, bits(value, width), expected), $isunknown(value & mask));
    end
  endfunction

  // ----------------------------------------------------------------------
  // clk-domain outputs
  // ----------------------------------------------------------------------

  // Checks start once the power-up reset has reached each output and then
  // run in every cycle, through later resets too.
  bit          fe_ready_defined = 0;
  bit          env_defined = 0;
  bit          env_seen = 0;
  int unsigned env_strobes = 0;
  logic [11:0] env_data_held;

  always @(negedge clk) begin
    clk_samples++;
    if (rst_n === 1'b0 && clk_reset_edges >= FE_READY_LOW_EDGE) begin
      fe_ready_defined = 1'b1;
      expect_value("fe_ready in reset", fe_ready, 0, 1);
    end else if (fe_ready_defined) begin
      expect_known("fe_ready", fe_ready, 1);
    end

    if (rst_n === 1'b0 && clk_reset_edges >= LOGIC_RESET_EDGE) begin
      env_defined = 1'b1;
      env_seen    = 1'b0;
      expect_value("env_valid in reset", env_valid, 0, 1);
      expect_value("env_data in reset", env_data, 0, 12);
    end else if (env_defined) begin
      expect_known("env_valid", env_valid, 1);
      if (env_valid === 1'b1) begin
        env_seen = 1'b1;
        env_strobes++;
      end

      // 0 after reset until the first strobe, then held between strobes
      if (env_seen) begin
        expect_known("env_data", env_data, 12);
        if (env_valid === 1'b1) begin
          env_strobes_checked++;
        end else begin
          expect_value("env_data between strobes", env_data, env_data_held, 12);
        end
      end else begin
        expect_value("env_data before the first strobe", env_data, 0, 12);
      end
    end

    env_data_held = env_data;
    expect_known("pll_rf", pll_rf, 1);

    // scan_out shows the last register of each chain, which has no defined
    // value in func mode, so it is only required to be driven.
    for (int chain = 0; chain < 16; chain++) begin
      if (scan_out[chain] === 1'bz) begin
        fail($sformatf("scan_out[%0d] is z", chain), 1'b1);
      end
    end
    if ($isunknown(scan_out)) begin
      scan_out_unknown++;
    end
  end

  // ----------------------------------------------------------------------
  // pclk-domain outputs
  // ----------------------------------------------------------------------

  // presetn asserts the domain's reset at once, so these are checked from
  // the first sample. apb_prdata is 0 except where a read ends.
  always @(negedge pclk) begin
    pclk_samples++;
    expect_known("apb_pready", apb_pready, 1);
    expect_known("apb_pslverr", apb_pslverr, 1);
    if (presetn === 1'b0) begin
      expect_value("apb_pready in reset", apb_pready, 0, 1);
      expect_value("apb_prdata in reset", apb_prdata, 0, 32);
    end else if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0) begin
      expect_known("apb_prdata at a read", apb_prdata, 32);
      apb_reads_checked++;
    end else begin
      expect_value("apb_prdata outside a read", apb_prdata, 0, 32);
    end
  end

  // ----------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------

  // The models count unknown enables and strobes at their edges. Counting
  // starts at the first release of rst_n.
  int unsigned pll_x_base = 0;

  function automatic void arm_models();
    pll_x_base = pll_x_errors;
    sram_armed = 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int unsigned waits;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no apb_pready within %0d cycles at 0x%03h", APB_TIMEOUT, address), 1'b0);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  task automatic apb_read(input logic [11:0] address, input bit error_expected, output logic [31:0] read_data);
    logic error;
    apb_transfer(1'b0, address, '0, read_data, error);
    expect_known($sformatf("read data of 0x%03h", address), read_data, 32);
    expect_value($sformatf("apb_pslverr of 0x%03h", address), error, error_expected, 1);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    expect_value($sformatf("apb_pslverr of write 0x%03h", address), error, 0, 1);
  endtask

  task automatic wait_clk(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Samples of a block follow a slow chirp with a moving amplitude.
  task automatic stream(input int unsigned target);
    real angle;
    real amplitude;
    int unsigned cycles;
    cycles = 0;
    @(posedge clk);
    while (samples_sent < target && cycles < STREAM_LIMIT) begin
      if (fe_valid === 1'b1 && fe_ready === 1'b1) begin
        samples_sent++;
      end
      angle     = 0.02 * samples_sent + 0.00003 * samples_sent * samples_sent;
      amplitude = 9000.0 + 8000.0 * $sin(0.011 * samples_sent);
      fe_valid <= (samples_sent < target) && (cycles % 97 != 13);
      fe_i     <= 16'($rtoi(amplitude * $cos(angle)));
      fe_q     <= 16'($rtoi(amplitude * $sin(angle)));
      cycles++;
      @(posedge clk);
    end
    fe_valid <= 1'b0;
    fe_i     <= '0;
    fe_q     <= '0;
    if (samples_sent < target) begin
      fail($sformatf("only %0d of %0d samples taken in %0d cycles", samples_sent, target, cycles), 1'b0);
    end
  endtask

  task automatic wait_strobes(input int unsigned count);
    int unsigned cycles;
    cycles = 0;
    while (env_strobes < count && cycles < STREAM_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (env_strobes < count) begin
      fail($sformatf("only %0d of %0d env_valid strobes in %0d cycles", env_strobes, count, cycles), 1'b0);
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  int unsigned stream_blocks = 0;

  initial begin
    #(LIMIT_US * 1000.0);
    fail($sformatf("simulation time limit of %0d us", LIMIT_US), 1'b0);
    verdict();
  end

  initial begin
    logic [31:0] read_data;

    if (!$value$plusargs("stream=%d", stream_blocks)) begin
      stream_blocks = 0;
    end

    // Power-up: every register unknown, idle inputs, both resets low
    rst_n       = 1'b0;
    presetn     = 1'b0;
    fe_valid    = 1'b0;
    fe_i        = '0;
    fe_q        = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    #(RESET_NS);
    #0.3;
    rst_n = 1'b1;
    phase = "idle after power-up";
    arm_models();
    #3.4;
    presetn = 1'b1;
    wait_clk(IDLE_CYCLES);

    phase = "APB after power-up";
    apb_read(12'h000, 1'b0, read_data);
    expect_value("ID", read_data, ID_VALUE, 32);
    apb_read(12'h004, 1'b0, read_data);
    expect_value("CONTROL", read_data, 32'h0000_000C, 32);
    apb_write(12'h008, 32'h0000_0D00);
    apb_read(12'h008, 1'b0, read_data);
    expect_value("FLOOR", read_data, 32'h0000_0D00, 32);
    apb_write(12'h024, 32'h0000_0001);
    apb_read(12'h028, 1'b0, read_data);
    apb_read(12'h800, 1'b1, read_data);
    expect_value("unmapped read", read_data, 0, 32);

    if (stream_blocks > 0) begin
      phase = "stream";
      stream(stream_blocks * 1024);
      wait_strobes(stream_blocks * 1024);
      wait_clk(IDLE_CYCLES);

      // rst_n while a block is output and the next ones are taken in
      phase = "rst_n in a stream";
      fork
        stream((stream_blocks + 2) * 1024);
      join_none
      wait_strobes(stream_blocks * 1024 + 300);
      @(negedge clk);
      #0.2;
      rst_n = 1'b0;
      #(RESET_NS);
      disable fork;
      fe_valid <= 1'b0;
      #0.1;
      rst_n = 1'b1;
      phase = "stream after rst_n";
      env_strobes = 0;
      stream(samples_sent + 1024);
      wait_strobes(1024);
      wait_clk(IDLE_CYCLES);
    end

    // rst_n alone, with a transfer that meets it
    phase = "rst_n alone";
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    apb_read(12'h000, 1'b1, read_data);
    expect_value("read in rst_n reset", read_data, 0, 32);
    #(RESET_NS);
    #0.1;
    rst_n = 1'b1;
    phase = "idle after rst_n";
    wait_clk(IDLE_CYCLES);
    apb_read(12'h004, 1'b0, read_data);
    expect_value("CONTROL after rst_n", read_data, 32'h0000_000C, 32);

    // presetn alone
    phase = "presetn alone";
    #2.9;
    presetn = 1'b0;
    #(RESET_NS);
    #0.6;
    presetn = 1'b1;
    phase = "idle after presetn";
    wait_clk(IDLE_CYCLES);
    apb_read(12'h000, 1'b0, read_data);
    expect_value("ID after presetn", read_data, ID_VALUE, 32);
    wait_clk(IDLE_CYCLES);

    // Verdict
    phase = "end";
    if (pll_x_errors != pll_x_base) begin
      fail($sformatf("%0d PLL edges with unknown fcw_strobe, cfg or strobed fcw",
                     pll_x_errors - pll_x_base), 1'b1);
    end
    if (sram_x_errors != 0) begin
      fail($sformatf("%0d SRAM edges with unknown enable or address, first at clk cycle %0d",
                     sram_x_errors, sram_first_x_cycle), 1'b1);
    end
    if (apb_reads_checked == 0) begin
      fail("no APB read data was checked", 1'b0);
    end
    if (stream_blocks > 0 && env_strobes_checked == 0) begin
      fail("no env_data was checked at a strobe", 1'b0);
    end

    verdict();
  end

endmodule
