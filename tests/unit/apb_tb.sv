// ------------------------------------------------------------------------
// apb_tb.sv  APB bridge and register file with both resets
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module apb_tb;

  import erne_pbr_pkg::*;

  parameter int TAPS    = 16;
  parameter int OFFSETS = 48;

  localparam int COEFFS = (TAPS + 1) / 2;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        clk_reset;
  logic        clk_reset_early;
  logic        pclk_reset;
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  pass_config_t   pass_config;
  output_config_t output_config;
  logic [7:0]  pll_config;
  logic        pass_config_load;
  logic        output_config_load;
  logic        pll_lock;
  logic        block_done;
  logic [15:0] last_result;
  logic        underrun_set;
  logic        output_active;
  logic [16*MAX_COEFFS-1:0] committed_coeff;

  assign committed_coeff = pass_config.coeff;

  // clk 889 ps; pclk 10 ns with an offset so that edges drift apart
  always #0.4445 clk = !clk;

  initial begin
    #3.3;
    forever #5 pclk = !pclk;
  end

  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_clk_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (1'b0),
    .reset_early (clk_reset_early),
    .reset       (clk_reset)
  );

  reset_sync #(
    .ASYNC_ASSERT (1)
  ) u_pclk_reset_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (1'b0),
    .reset_early (),
    .reset       (pclk_reset)
  );

  apb_bridge dut_bridge (
    .pclk           (pclk),
    .pclk_reset     (pclk_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .clk_reset      (clk_reset),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  register_file #(
    .REFILTER_TAPS (TAPS)
  ) dut_registers (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_en            (1'b0),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .pass_config        (pass_config),
    .output_config      (output_config),
    .pll_config         (pll_config),
    .pass_config_load   (pass_config_load),
    .output_config_load (output_config_load),
    .pll_lock           (pll_lock),
    .block_done         (block_done),
    .last_result        (last_result),
    .underrun_set       (underrun_set),
    .output_active      (output_active)
  );

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------

  int errors;
  int transfers;
  int waits_four;
  int resets_with_error;
  int resets_same_cycle;
  int resets_without_error;
  int presets_taken;
  int presets_dropped;
  int wait_min;
  int wait_max;
  bit wait_checked;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endtask

  // Returns the number of wait cycles, or -1 if pready never came. With
  // back_to_back set, the setup phase follows the completing cycle.
  bit back_to_back;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int waits);
    if (!back_to_back) begin
      @(posedge pclk);
      #1;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      // presetn resets the whole bus, the master included: a master in reset
      // gives the transfer up at its next edge
      if (!presetn) begin
        waits = -1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 40) begin
        waits = -1;
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    transfers++;
    if (wait_checked && waits >= 0) begin
      if (waits < wait_min) wait_min = waits;
      if (waits > wait_max) wait_max = waits;
      if (waits == 4) waits_four++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] unused;
    bit error;
    int waits;
    transfer(1'b1, address, data, unused, error, waits);
    if (waits < 0) begin
      fail($sformatf("write of 0x%03h hangs", address));
    end else if (error != error_expected) begin
      fail($sformatf("write of 0x%03h: pslverr %0d", address, error));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input bit error_expected);
    logic [31:0] data;
    bit error;
    int waits;
    transfer(1'b0, address, 32'd0, data, error, waits);
    if (waits < 0) begin
      fail($sformatf("read of 0x%03h hangs", address));
    end else if (error != error_expected || data !== expected) begin
      fail($sformatf("read of 0x%03h: 0x%08h pslverr %0d, expected 0x%08h pslverr %0d", address, data, error, expected, error_expected));
    end
  endtask

  // ----------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------

  // pready low while presetn is low, at once
  always @(negedge presetn) begin
    #0.05;
    if (apb_pready) begin
      fail("pready high after presetn fell");
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready) begin
      fail("pready high while presetn is low");
    end
    if (apb_prdata !== 32'd0 && !(apb_pready && apb_psel && apb_penable && !apb_pwrite)) begin
      fail("prdata not 0 outside a completing read");
    end
  end

  // The clk side takes no request before it has seen the request low
  // since its own reset ended
  bit request_low_seen;

  always @(posedge clk) begin
    if (clk_reset) begin
      request_low_seen <= 1'b0;
    end else begin
      if (!dut_bridge.request_seen) begin
        request_low_seen <= 1'b1;
      end
      if (reg_request && !request_low_seen) begin
        fail("request taken before it was seen low after the clk reset");
      end
    end
  end

  // No request rises while the APB side sees the clk domain in reset
  always @(posedge pclk) begin
    logic request_before;
    logic reset_seen_before;
    request_before    = dut_bridge.request;
    reset_seen_before = dut_bridge.clk_reset_seen;
    #0.1;
    if (dut_bridge.request && !request_before && reset_seen_before) begin
      fail("request raised while the clk domain was seen in reset");
    end
  end

  // First acknowledge and first reset indication seen by the APB side
  // during a transfer, to check which one decides its outcome
  realtime ack_first;
  realtime reset_first;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable) begin
      if (dut_bridge.acknowledge_seen && dut_bridge.apb_state == 3'd2 && ack_first < 0) begin
        ack_first = $realtime;
      end
      if (dut_bridge.clk_reset_seen && reset_first < 0) begin
        reset_first = $realtime;
      end
    end
  end

  // Writes that reach the register file
  int   taken_writes;
  logic [11:0] taken_address;
  logic [31:0] taken_data;

  always @(posedge clk) begin
    if (reg_request && reg_write && !clk_reset) begin
      taken_writes++;
      taken_address = reg_address;
      taken_data    = reg_write_data;
    end
  end

  // W1C of UNDERRUN and a set in the same cycle
  bit underrun_with_clear;
  bit underrun_pulse;

  assign underrun_set = underrun_pulse || (underrun_with_clear && reg_request && reg_write && reg_address == 12'h028);

  // Loads in the commit cycle
  bit loads_with_commit;
  bit pass_load_pulse;
  bit output_load_pulse;

  assign pass_config_load   = pass_load_pulse || (loads_with_commit && reg_request && reg_write && reg_address == 12'h024);
  assign output_config_load = output_load_pulse || (loads_with_commit && reg_request && reg_write && reg_address == 12'h024);

  localparam int PULSE_PASS_LOAD   = 0;
  localparam int PULSE_OUTPUT_LOAD = 1;
  localparam int PULSE_BLOCK_DONE  = 2;
  localparam int PULSE_UNDERRUN    = 3;

  task automatic pulse_clk(input int which);
    @(negedge clk);
    case (which)
      PULSE_PASS_LOAD:   pass_load_pulse   = 1'b1;
      PULSE_OUTPUT_LOAD: output_load_pulse = 1'b1;
      PULSE_BLOCK_DONE:  block_done        = 1'b1;
      default:           underrun_pulse    = 1'b1;
    endcase
    @(negedge clk);
    pass_load_pulse   = 1'b0;
    output_load_pulse = 1'b0;
    block_done        = 1'b0;
    underrun_pulse    = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Expected values
  // ----------------------------------------------------------------------

  function automatic logic [15:0] coeff_reset(input int tap);
    if (tap != COEFFS - 1) begin
      return 16'd0;
    end
    return (TAPS % 2 == 0) ? 16'd8192 : 16'd16384;
  endfunction

  task automatic check_reset_values();
    check_read(12'h000, 32'h50425231, 1'b0);
    check_read(12'h004, 32'h0000000C, 1'b0);
    check_read(12'h008, 32'h00000C00, 1'b0);
    check_read(12'h00C, 32'h00005A00, 1'b0);
    check_read(12'h010, 32'h000001A3, 1'b0);
    check_read(12'h014, 32'h00000800, 1'b0);
    check_read(12'h018, 32'h0000249F, 1'b0);
    check_read(12'h01C, 32'h0000136E, 1'b0);
    check_read(12'h020, 32'h00000000, 1'b0);
    check_read(12'h024, 32'h00000000, 1'b0);
    check_read(12'h02C, 32'h00000000, 1'b0);
    for (int tap = 0; tap < MAX_COEFFS; tap++) begin
      check_read(12'(12'h040 + 4 * tap), {16'd0, coeff_reset(tap)}, 1'b0);
    end
    if (pass_config.floor_level !== 16'h0C00 || pass_config.pass_limit !== 2'd3 || output_config.out_modulus !== 16'h249F
        || output_config.env_scale !== 16'h136E || pll_config !== 8'd0 || committed_coeff[16*(COEFFS-1) +: 16] !== coeff_reset(COEFFS - 1)) begin
      fail("committed set not at reset values");
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset cases
  // ----------------------------------------------------------------------

  // rst_n falls at an offset after the setup phase of a read or a write
  task automatic rst_n_during_transfer(input bit write, input real offset);
    logic [31:0] data;
    bit error;
    int waits;
    int writes_before;
    bit ack_decides;
    write_register(12'h008, 32'h0000_1357, 1'b0);
    writes_before = taken_writes;
    ack_first   = -1.0;
    reset_first = -1.0;
    fork
      transfer(write, 12'h008, 32'h0000_2468, data, error, waits);
      begin
        @(posedge pclk);
        #(offset);
        rst_n = 1'b0;
        #80;
        rst_n = 1'b1;
      end
    join
    if (waits < 0) begin
      fail($sformatf("transfer hangs with rst_n at +%0.1f ns", offset));
    end else if (!error && !write && data !== 32'h0000_1357) begin
      fail($sformatf("read completed without error at +%0.1f ns with 0x%08h", offset, data));
    end else if (error && data !== 32'd0) begin
      fail("erroneous read returned data");
    end
    ack_decides = ack_first >= 0 && (reset_first < 0 || ack_first <= reset_first);
    if (waits >= 0 && error == ack_decides) begin
      fail($sformatf("rst_n at +%0.1f ns: pslverr %0d, acknowledge seen at %0t, reset seen at %0t", offset, error, ack_first, reset_first));
    end
    if (ack_first >= 0 && ack_first == reset_first) begin
      resets_same_cycle++;
    end
    if (error) begin
      resets_with_error++;
    end else begin
      resets_without_error++;
    end
    wait (rst_n);
    // The first access after the reset may still find the clk domain in
    // reset, and then ends with pslverr
    transfer(1'b0, 12'h008, 32'd0, data, error, waits);
    if (waits < 0 || (!error && data !== 32'h0000_0C00) || (error && data !== 32'd0)) begin
      fail($sformatf("first access after rst_n: 0x%08h pslverr %0d waits %0d", data, error, waits));
    end
    repeat (3) @(posedge pclk);
    check_read(12'h008, 32'h0000_0C00, 1'b0);
  endtask

  // A short rst_n pulse at an offset from the setup phase of a write
  task automatic rst_n_short_pulse(input real offset);
    logic [31:0] data;
    bit error;
    int waits;
    fork
      transfer(1'b1, 12'h008, 32'h0000_2468, data, error, waits);
      begin
        @(posedge pclk);
        #(11.0 + offset);
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
      end
    join
    if (waits < 0) begin
      fail($sformatf("write hangs with a short rst_n at %0.1f ns", offset));
    end
    repeat (6) @(posedge pclk);
    check_read(12'h008, 32'h0000_0C00, 1'b0);
  endtask

  // presetn falls at an offset after the pclk edge ahead of a write's setup
  // phase, so the sweep starts before the bridge takes the write
  task automatic presetn_during_write(input real offset);
    logic [31:0] data;
    bit error;
    int waits;
    int writes_before;
    write_register(12'h00C, 32'h0000_1111, 1'b0);
    writes_before = taken_writes;
    fork
      begin
        transfer(1'b1, 12'h00C, 32'h0000_2222, data, error, waits);
      end
      begin
        @(posedge pclk);
        #(offset);
        presetn = 1'b0;
        #80;
        presetn = 1'b1;
      end
    join
    // A cut transfer never sees pready, and the master, reset with the bus,
    // gives it up
    if (waits >= 0 && error) begin
      fail("write cut by presetn ended with pslverr");
    end
    repeat (3) @(posedge pclk);
    check_read(12'h00C, (taken_writes != writes_before) ? 32'h0000_2222 : 32'h0000_1111, 1'b0);
    if (taken_writes != writes_before) begin
      presets_taken++;
    end else begin
      presets_dropped++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    bit error;
    int waits;
    errors               = 0;
    transfers            = 0;
    waits_four           = 0;
    back_to_back         = 1'b0;
    wait_min             = 100;
    wait_max             = 0;
    wait_checked         = 1'b1;
    taken_writes         = 0;
    resets_with_error    = 0;
    resets_same_cycle    = 0;
    resets_without_error = 0;
    presets_taken        = 0;
    presets_dropped      = 0;
    apb_psel             = 1'b0;
    apb_penable          = 1'b0;
    apb_pwrite           = 1'b0;
    apb_paddr            = '0;
    apb_pwdata           = '0;
    pll_lock             = 1'b0;
    block_done           = 1'b0;
    last_result          = 16'h0000;
    output_active        = 1'b0;
    underrun_pulse       = 1'b0;
    underrun_with_clear  = 1'b0;
    loads_with_commit    = 1'b0;
    pass_load_pulse      = 1'b0;
    output_load_pulse    = 1'b0;
    rst_n                = 1'b0;
    presetn              = 1'b0;
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #50;

    // Reset values, live and committed
    check_reset_values();

    // Write and read back; the committed set waits for the commit
    write_register(12'h004, 32'hFFFF_FFF3, 1'b0);
    write_register(12'h008, 32'hABCD_1234, 1'b0);
    write_register(12'h00C, 32'h0000_7000, 1'b0);
    write_register(12'h010, 32'h0000_0222, 1'b0);
    write_register(12'h014, 32'h0000_0400, 1'b0);
    write_register(12'h018, 32'h0000_1000, 1'b0);
    write_register(12'h01C, 32'h0000_2000, 1'b0);
    write_register(12'h020, 32'h0000_01A5, 1'b0);
    for (int tap = 0; tap < MAX_COEFFS; tap++) begin
      write_register(12'(12'h040 + 4 * tap), 32'(16'h1000 + tap), 1'b0);
    end
    check_read(12'h004, 32'h0000_0003, 1'b0);
    check_read(12'h008, 32'h0000_1234, 1'b0);
    check_read(12'h00C, 32'h0000_7000, 1'b0);
    check_read(12'h010, 32'h0000_0222, 1'b0);
    check_read(12'h014, 32'h0000_0400, 1'b0);
    check_read(12'h018, 32'h0000_1000, 1'b0);
    check_read(12'h01C, 32'h0000_2000, 1'b0);
    check_read(12'h020, 32'h0000_00A5, 1'b0);
    for (int tap = 0; tap < MAX_COEFFS; tap++) begin
      check_read(12'(12'h040 + 4 * tap), (tap < COEFFS) ? 32'(16'h1000 + tap) : 32'd0, 1'b0);
    end
    if (pass_config.floor_level !== 16'h0C00 || output_config.out_step !== 16'h0800 || pll_config !== 8'd0) begin
      fail("committed set changed without a commit");
    end

    // Commit copies every field; pending clears after both loads
    write_register(12'h024, 32'h0000_0001, 1'b0);
    if (pass_config.force_passes !== 1'b1 || pass_config.window !== 1'b1 || pass_config.pass_limit !== 2'd0
        || pass_config.floor_level !== 16'h1234 || pass_config.ceiling_level !== 16'h7000 || pass_config.evm_budget !== 16'h0222
        || output_config.out_step !== 16'h0400 || output_config.out_modulus !== 16'h1000 || output_config.env_scale !== 16'h2000
        || pll_config !== 8'hA5) begin
      fail("commit did not copy the live set");
    end
    for (int tap = 0; tap < MAX_COEFFS; tap++) begin
      if (committed_coeff[16*tap +: 16] !== ((tap < COEFFS) ? 16'(16'h1000 + tap) : 16'd0)) begin
        fail($sformatf("committed coefficient %0d is 0x%04h", tap, committed_coeff[16*tap +: 16]));
      end
    end
    check_read(12'h028, 32'h0000_0001, 1'b0);
    pulse_clk(PULSE_PASS_LOAD);
    check_read(12'h028, 32'h0000_0001, 1'b0);
    pulse_clk(PULSE_OUTPUT_LOAD);
    check_read(12'h028, 32'h0000_0000, 1'b0);

    // Loads in the commit cycle took the previous set and do not count
    write_register(12'h008, 32'h0000_4321, 1'b0);
    loads_with_commit = 1'b1;
    write_register(12'h024, 32'h0000_0001, 1'b0);
    loads_with_commit = 1'b0;
    check_read(12'h028, 32'h0000_0001, 1'b0);
    check_read(12'h028, 32'h0000_0001, 1'b0);
    pulse_clk(PULSE_OUTPUT_LOAD);
    pulse_clk(PULSE_PASS_LOAD);
    check_read(12'h028, 32'h0000_0000, 1'b0);
    if (pass_config.floor_level !== 16'h4321) begin
      fail("second commit not taken");
    end

    // A write of 0 to COMMIT commits nothing
    write_register(12'h008, 32'h0000_5555, 1'b0);
    write_register(12'h024, 32'h0000_0000, 1'b0);
    if (pass_config.floor_level !== 16'h4321) begin
      fail("COMMIT written with 0 committed");
    end

    // Unmapped addresses: pslverr, read 0, write without effect
    check_read(12'h034, 32'd0, 1'b1);
    check_read(12'h03C, 32'd0, 1'b1);
    check_read(12'h068, 32'd0, 1'b1);
    check_read(12'hFFC, 32'd0, 1'b1);
    write_register(12'h0C8, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h034, 32'hFFFF_FFFF, 1'b1);
    check_read(12'h008, 32'h0000_5555, 1'b0);

    // Byte offsets are ignored
    check_read(12'h00B, 32'h0000_5555, 1'b0);

    // Read-only registers ignore writes without error
    write_register(12'h000, 32'h1234_5678, 1'b0);
    write_register(12'h02C, 32'h0000_FFFF, 1'b0);
    write_register(12'h030, 32'h0000_FFFF, 1'b0);
    check_read(12'h000, 32'h50425231, 1'b0);
    check_read(12'h02C, 32'h0000_0000, 1'b0);

    // Status inputs, block counter and last result
    pll_lock      = 1'b1;
    output_active = 1'b1;
    last_result   = 16'hA5C3;
    repeat (3) pulse_clk(PULSE_BLOCK_DONE);
    check_read(12'h028, 32'h0000_000A, 1'b0);
    check_read(12'h02C, 32'h0000_0003, 1'b0);
    check_read(12'h030, 32'h0000_A5C3, 1'b0);
    pll_lock      = 1'b0;
    output_active = 1'b0;

    // UNDERRUN: set, W1C, and a set in the cycle of the clear wins
    pulse_clk(PULSE_UNDERRUN);
    check_read(12'h028, 32'h0000_0004, 1'b0);
    write_register(12'h028, 32'h0000_0000, 1'b0);
    check_read(12'h028, 32'h0000_0004, 1'b0);
    write_register(12'h028, 32'h0000_0004, 1'b0);
    check_read(12'h028, 32'h0000_0000, 1'b0);
    pulse_clk(PULSE_UNDERRUN);
    underrun_with_clear = 1'b1;
    write_register(12'h028, 32'h0000_0004, 1'b0);
    underrun_with_clear = 1'b0;
    check_read(12'h028, 32'h0000_0004, 1'b0);
    write_register(12'h028, 32'h0000_0004, 1'b0);
    check_read(12'h028, 32'h0000_0000, 1'b0);

    // Back-to-back transfers wait for the previous handshake to end
    back_to_back = 1'b1;
    for (int n = 0; n < 8; n++) begin
      write_register(12'h010, 32'(n), 1'b0);
      check_read(12'h010, 32'(n), 1'b0);
    end
    check_read(12'h034, 32'd0, 1'b1);
    check_read(12'h000, 32'h50425231, 1'b0);
    back_to_back = 1'b0;
    if (waits_four == 0) begin
      fail("no transfer waited for the previous handshake");
    end

    // Transfers in reset: rst_n low, each at its minimum of 80 ns
    rst_n = 1'b0;
    #40;
    write_register(12'h008, 32'h0000_7777, 1'b1);
    check_read(12'h008, 32'd0, 1'b1);
    #40;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    check_reset_values();

    // rst_n at offsets across a transfer, for reads and writes
    for (int step = 0; step < OFFSETS; step++) begin
      rst_n_during_transfer(step % 2 == 1, 0.3 + 65.0 * step / OFFSETS);
    end

    // rst_n pulses of 20 ns, shorter than the minimum, around the setup
    // phase of a write: the clk side must not take the request after its
    // reset, so the write never lands
    for (int step = 0; step < 16; step++) begin
      rst_n_short_pulse(-6.0 + 1.1 * step);
    end

    // presetn at offsets across a write, from before its setup edge, whose cut
    // transfers the master gives up
    wait_checked = 1'b0;
    for (int step = 0; step < 24; step++) begin
      presetn_during_write(0.2 + 2.3 * step);
    end

    // Both resets together, then normal operation
    fork
      begin
        rst_n   = 1'b0;
        presetn = 1'b0;
        #80;
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    join
    repeat (2) @(posedge pclk);
    transfer(1'b0, 12'h000, 32'd0, data, error, waits);
    if (waits < 0 || (!error && data !== 32'h50425231)) begin
      fail("first access after both resets");
    end
    repeat (4) @(posedge pclk);
    check_reset_values();

    $display("transfers %0d, wait cycles %0d..%0d outside presetn, %0d with 4", transfers, wait_min, wait_max, waits_four);
    $display("rst_n cases: %0d with pslverr, %0d completed normally, %0d with acknowledge and reset seen together", resets_with_error, resets_without_error, resets_same_cycle);
    $display("presetn cases: %0d writes taken, %0d dropped", presets_taken, presets_dropped);
    if (wait_min < 3 || wait_max > 6) begin
      fail("pready outside three to six cycles after the access phase started");
    end
    if (resets_with_error == 0 || resets_without_error == 0 || presets_taken == 0 || presets_dropped == 0) begin
      fail("reset offsets did not reach both outcomes");
    end
    if (errors == 0) begin
      $display("PASS apb_tb TAPS=%0d", TAPS);
    end else begin
      $display("FAIL apb_tb TAPS=%0d: %0d errors", TAPS, errors);
    end
    $finish;
  end

endmodule
