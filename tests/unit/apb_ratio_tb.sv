// ------------------------------------------------------------------------
// apb_ratio_tb.sv  APB handshake at clk to pclk ratios
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module apb_ratio_tb;

  import erne_pbr_pkg::*;

  localparam int TAPS      = 16;
  localparam int TRANSFERS = 64;

  localparam int RATIOS = 6;
  real clk_periods [RATIOS];

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  real         clk_half = 0.4445;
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

  initial begin
    forever #(clk_half) clk = !clk;
  end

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
    .reset_early (),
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
    .pass_config_load   (1'b0),
    .output_config_load (1'b0),
    .pll_lock           (1'b0),
    .block_done         (1'b0),
    .last_result        (16'h0000),
    .underrun_set       (1'b0),
    .output_active      (1'b0)
  );

  // ----------------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------------

  // Registers without side effects, with their reset values and masks
  localparam int REGISTERS = 9;

  logic [11:0] addresses [REGISTERS];
  logic [31:0] resets [REGISTERS];
  logic [31:0] masks [REGISTERS];
  logic [11:0] unmapped [4];
  logic [31:0] model [REGISTERS];

  initial begin
    addresses = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h01C, 12'h020, 12'h040, 12'h044};
    resets    = '{32'h50425231, 32'h00000C00, 32'h00005A00, 32'h000001A3, 32'h00000800, 32'h0000136E,
                  32'h00000000, 32'h00000000, 32'h00000000};
    masks     = '{32'h00000000, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF,
                  32'h000000FF, 32'h0000FFFF, 32'h0000FFFF};
    unmapped  = '{12'h034, 12'h038, 12'h03C, 12'h068};
  end

  // ----------------------------------------------------------------------
  // Requests taken by the clk side
  // ----------------------------------------------------------------------

  logic        taken_write [$];
  logic [11:0] taken_address [$];
  logic [31:0] taken_data [$];

  always @(posedge clk) begin
    if (reg_request && !clk_reset) begin
      taken_write.push_back(reg_write);
      taken_address.push_back(reg_address);
      taken_data.push_back(reg_write_data);
    end
  end

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------

  int errors;
  int transfers;
  int wait_max;
  int held_cycles;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t: clk %0.3f ns: %s", $time, 2.0 * clk_half, text);
    end
  endtask

  always @(posedge pclk) begin
    if (apb_prdata !== 32'd0 && !(apb_pready && apb_psel && apb_penable && !apb_pwrite)) begin
      fail("prdata not 0 outside a completing read");
    end
  end

  // Cycles in which a transfer waits for the previous acknowledge to fall
  // after its first cycle of waiting (state APB_HOLD)
  always @(posedge pclk) begin
    if (dut_bridge.apb_state == 3'd1 && dut_bridge.acknowledge_seen) begin
      held_cycles++;
    end
  end

  task automatic transfer(input bit back_to_back, input bit write, input logic [11:0] address,
                          input logic [31:0] data, input int limit,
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
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > limit) begin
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
  endtask

  function automatic string direction(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // One transfer against the model and the clk side's record
  task automatic checked_transfer(input bit back_to_back, input bit write, input int index, input bit mapped,
                                  input logic [31:0] data, input int limit);
    logic [11:0] address;
    logic [31:0] read_data;
    logic [31:0] expected;
    bit          error;
    int          waits;
    address  = mapped ? addresses[index] : unmapped[index];
    expected = mapped && !write ? model[index] : 32'd0;
    transfer(back_to_back, write, address, data, limit, read_data, error, waits);
    if (waits < 0) begin
      fail($sformatf("transfer to 0x%03h hangs", address));
      return;
    end
    if (waits > wait_max) begin
      wait_max = waits;
    end
    if (error != !mapped || read_data !== expected) begin
      fail($sformatf("%s of 0x%03h: 0x%08h pslverr %0d, expected 0x%08h pslverr %0d",
                     direction(write), address, read_data, error, expected, !mapped));
    end

    // Exactly one request per transfer, before its pready
    if (taken_write.size() != 1) begin
      fail($sformatf("%s of 0x%03h: %0d requests taken by the clk side", direction(write), address, taken_write.size()));
    end else if (taken_write[0] != write || taken_address[0] != address || (write && taken_data[0] != data)) begin
      fail($sformatf("clk side took %s of 0x%03h data 0x%08h for a %s of 0x%03h", direction(taken_write[0]),
                     taken_address[0], taken_data[0], direction(write), address));
    end
    taken_write.delete();
    taken_address.delete();
    taken_data.delete();

    if (mapped && write) begin
      model[index] = data & masks[index];
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    real period;
    int  limit;
    int  held_before;
    errors         = 0;
    transfers      = 0;
    held_cycles    = 0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    rst_n          = 1'b0;
    presetn        = 1'b0;

    // Only the first clk period (ns) is the func ratio. The others lie
    // outside the specified clocks and are kept because the four-phase
    // handshake must not depend on the ratio. Only a clk near or below the
    // pclk rate keeps the acknowledge of one transfer high when the next
    // transfer starts, so only these runs show a transfer that completes on
    // the old acknowledge.
    clk_periods = '{0.889, 3.1, 7.3, 13.1, 23.7, 41.3};

    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      period   = clk_periods[ratio];
      clk_half = period / 2.0;
      wait_max = 0;
      held_before = held_cycles;

      // Both resets, at least 80 ns and 8 clk cycles, then enough for both
      // synchronizers to release
      rst_n   = 1'b0;
      presetn = 1'b0;
      #(80.0 + 8.0 * period);
      rst_n   = 1'b1;
      presetn = 1'b1;
      #(40.0 + 8.0 * period);
      for (int index = 0; index < REGISTERS; index++) begin
        model[index] = resets[index];
      end
      taken_write.delete();
      taken_address.delete();
      taken_data.delete();

      // Time-out in pclk cycles, growing with the clk period
      limit = 10 + int'(period);

      for (int n = 0; n < TRANSFERS; n++) begin
        int  kind;
        int  index;
        bit  back_to_back;
        kind         = $urandom_range(0, 19);
        index        = $urandom_range(1, REGISTERS - 1);
        back_to_back = $urandom_range(0, 3) != 0;
        if (kind < 9) begin
          checked_transfer(back_to_back, 1'b1, index, 1'b1, $urandom, limit);
        end else if (kind < 18) begin
          checked_transfer(back_to_back, 1'b0, $urandom_range(0, REGISTERS - 1), 1'b1, 32'd0, limit);
        end else begin
          checked_transfer(back_to_back, kind == 18, $urandom_range(0, 3), 1'b0, $urandom, limit);
        end
      end

      // Every register read back at the end of the ratio, back to back
      for (int index = 0; index < REGISTERS; index++) begin
        checked_transfer(1'b1, 1'b0, index, 1'b1, 32'd0, limit);
      end

      $display("clk %0.3f ns: %0d cycles waiting for the previous acknowledge, pready wait at most %0d",
               period, held_cycles - held_before, wait_max);
      if (period > 5.0 && held_cycles == held_before) begin
        fail("no transfer waited for the previous acknowledge to fall");
      end
    end

    $display("transfers %0d", transfers);
    if (errors == 0) begin
      $display("PASS apb_ratio_tb");
    end else begin
      $display("FAIL apb_ratio_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
