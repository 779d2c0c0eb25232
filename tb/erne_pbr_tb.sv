// ------------------------------------------------------------------------
// erne_pbr_tb.sv  Self-checking top-level testbench of Erne-PBR
// ------------------------------------------------------------------------

module erne_pbr_tb;

  import erne_pbr_bench_pkg::*;

  // ----------------------------------------------------------------------
  // Register map and limits
  // ----------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_FLOOR       = 12'h008;
  localparam logic [11:0] ADDR_CEILING     = 12'h00C;
  localparam logic [11:0] ADDR_EVM_BUDGET  = 12'h010;
  localparam logic [11:0] ADDR_OUT_STEP    = 12'h014;
  localparam logic [11:0] ADDR_OUT_MODULUS = 12'h018;
  localparam logic [11:0] ADDR_ENV_SCALE   = 12'h01C;
  localparam logic [11:0] ADDR_PLL_CONFIG  = 12'h020;
  localparam logic [11:0] ADDR_COMMIT      = 12'h024;
  localparam logic [11:0] ADDR_STATUS      = 12'h028;
  localparam logic [11:0] ADDR_BLOCKS_DONE = 12'h02C;
  localparam logic [11:0] ADDR_LAST_RESULT = 12'h030;
  localparam logic [11:0] ADDR_COEFF       = 12'h040;
  localparam int          COEFF_SLOTS      = 10;
  localparam logic [31:0] ID_VALUE         = 32'h5042_5231;

  localparam int REG_NONE   = 0;
  localparam int REG_RW     = 1;
  localparam int REG_RO     = 2;
  localparam int REG_WO     = 3;
  localparam int REG_STATUS = 4;
  localparam int REG_EMPTY  = 5;

  localparam int STATUS_PENDING  = 0;
  localparam int STATUS_LOCK     = 1;
  localparam int STATUS_UNDERRUN = 2;
  localparam int STATUS_ACTIVE   = 3;

  localparam int PASS_LIMIT_CYCLES    = 1080;
  localparam int LATENCY_LIMIT_CYCLES = 23;
  localparam int START_STROBES        = 1025;

  localparam int FAST_STEP    = 2048;
  localparam int FAST_MODULUS = 8192;
  localparam int LINE_STEP    = 2048;
  localparam int LINE_MODULUS = 9375;

  localparam int FE_LINE   = 0;
  localparam int FE_HIGH   = 1;
  localparam int FE_RANDOM = 2;

  // ----------------------------------------------------------------------
  // Cases, blocks and output records
  // ----------------------------------------------------------------------

  class bench_case;
    string       name;
    int          blocks;
    int          taps;
    logic [11:0] config_address [$];
    logic [31:0] config_data    [$];
    logic [31:0] samples        [];
    logic [11:0] envelope       [];
    logic [15:0] phase          [];
    logic [15:0] result         [];

    // Value the configuration leaves in a register
    function logic [31:0] field(logic [11:0] address, logic [31:0] fallback);
      logic [31:0] value = fallback;
      foreach (config_address[i]) begin
        if (config_address[i] == address) begin
          value = config_data[i];
        end
      end
      return value;
    endfunction
  endclass

  class block_ref;
    bench_case source;
    int        index        = 0;
    int        serial       = 0;
    bit        unchecked    = 0;
    longint    first_cycle  = -1;
    longint    last_cycle   = -1;
    longint    start_strobe = -1;
    int        out_buffer   = -1;
    longint    first_read   = -1;
    longint    last_read    = -1;
  endclass

  class env_event;
    longint   cycle      = 0;
    block_ref block;
    int       sample     = 0;
    longint   read_cycle = 0;
  endclass

  class strobe_record;
    longint   cycle  = 0;
    bit       stop   = 0;
    block_ref block;
    int       sample = -1;
  endclass

  // ----------------------------------------------------------------------
  // Clocks, resets and the design
  // ----------------------------------------------------------------------

  real         period_ns = 0.889;
  string       test_name = "workload";
  int unsigned seed      = 1;

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        pll_ref = 1'b0;
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        test_mode = 1'b0;

  logic        fe_valid = 1'b0;
  logic [15:0] fe_i     = '0;
  logic [15:0] fe_q     = '0;
  wire         fe_ready;
  wire         env_valid;
  wire  [11:0] env_data;

  // The master is in reset with presetn, so its select falls with the pin.
  logic        master_psel    = 1'b0;
  logic        master_penable = 1'b0;
  logic        apb_pwrite     = 1'b0;
  logic [11:0] apb_paddr      = '0;
  logic [31:0] apb_pwdata     = '0;
  wire         apb_psel       = master_psel & presetn;
  wire         apb_penable    = master_penable & presetn;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;
  wire         pll_rf;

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
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .pll_ref     (pll_ref),
    .pll_rf      (pll_rf)
  );

  // Split the period on the 1 ps grid.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  initial begin
    forever begin
      #13.02 pll_ref = ~pll_ref;
    end
  end

  always @(posedge clk) begin
    bench_cycle <= bench_cycle + 1;
  end

  // pll_rf is the PLL's rf_out, which its model drives from ref_in.
  int pll_ref_edges = 0;

  always @(pll_ref) begin
    #0.01;
    pll_ref_edges++;
    if (pll_rf !== pll_ref) begin
      fail($sformatf("pll_rf %b with pll_ref %b", pll_rf, pll_ref));
    end
  end

  // ----------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------

  int unsigned errors    = 0;
  bit          finishing = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, bench_cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("bench %0.3f ns cycle %0d: %s", $realtime, bench_cycle, text);
  endfunction

  // Bench-local generator, so that every simulator draws the same sequence
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // ----------------------------------------------------------------------
  // Case loading
  // ----------------------------------------------------------------------

  bench_case case_cache [string];

  function automatic int hex_value(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // Values of a hex file, one a line, after its comment lines
  function automatic bit read_hex(string path, int digits, ref logic [63:0] values [$]);
    int    fd;
    string line;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      logic [63:0] value = 0;
      int          count = 0;
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      for (int i = 0; i < line.len(); i++) begin
        int nibble = hex_value(line[i]);
        if (nibble < 0) begin
          break;
        end
        value = (value << 4) | 64'(nibble);
        count++;
      end
      if (count == 0) begin
        continue;
      end
      if (count != digits) begin
        fail($sformatf("%s: a line has %0d digits, not %0d", path, count, digits));
        $fclose(fd);
        return 0;
      end
      values.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bench_case load_case(string name);
    bench_case   loaded;
    string       folder = {"tests/cases/", name, "/"};
    logic [63:0] values [$];
    int          fd;
    string       line;
    string       key;
    int          number;

    if (case_cache.exists(name)) begin
      return case_cache[name];
    end
    loaded        = new();
    loaded.name   = name;
    loaded.blocks = 0;
    loaded.taps   = 16;

    fd = $fopen({folder, "meta.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no meta.txt", name));
    end else begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%s %d", key, number) == 2) begin
          if (key == "blocks") loaded.blocks = number;
          if (key == "taps") loaded.taps = number;
        end
      end
      $fclose(fd);
    end

    if (read_hex({folder, "config.hex"}, 11, values)) begin
      bit ended = 0;
      foreach (values[i]) begin
        if (values[i][43:0] == 44'hFFF_FFFF_FFFF) begin
          ended = 1;
          break;
        end
        loaded.config_address.push_back(values[i][43:32]);
        loaded.config_data.push_back(values[i][31:0]);
      end
      if (!ended) begin
        fail($sformatf("case %s: config.hex has no end line", name));
      end
    end
    if (read_hex({folder, "input.hex"}, 8, values)) begin
      loaded.samples = new[values.size()];
      foreach (values[i]) loaded.samples[i] = values[i][31:0];
    end
    if (read_hex({folder, "expect_env.hex"}, 3, values)) begin
      loaded.envelope = new[values.size()];
      foreach (values[i]) loaded.envelope[i] = values[i][11:0];
    end
    if (read_hex({folder, "expect_phase.hex"}, 4, values)) begin
      loaded.phase = new[values.size()];
      foreach (values[i]) loaded.phase[i] = values[i][15:0];
    end
    if (read_hex({folder, "expect_blocks.hex"}, 4, values)) begin
      loaded.result = new[values.size()];
      foreach (values[i]) loaded.result[i] = values[i][15:0];
    end

    if (loaded.blocks < 1 || loaded.samples.size() != loaded.blocks * 1024
        || loaded.envelope.size() != loaded.blocks * 1024 || loaded.phase.size() != loaded.blocks * 1024
        || loaded.result.size() != loaded.blocks) begin
      fail($sformatf("case %s: %0d blocks with %0d samples, %0d envelope, %0d phase and %0d result lines", name,
                     loaded.blocks, loaded.samples.size(), loaded.envelope.size(), loaded.phase.size(),
                     loaded.result.size()));
      loaded.blocks = 0;
    end
    case_cache[name] = loaded;
    return loaded;
  endfunction

  // ----------------------------------------------------------------------
  // Register shadow
  // ----------------------------------------------------------------------

  int          tap_count   = 16;
  int          coeff_count = 8;
  logic [31:0] live_value      [int];
  logic [31:0] committed_value [int];

  // Commits: transfer start and end cycles and the output rate they carry
  longint      commit_start_cycle [$];
  longint      commit_end_cycle   [$];
  int          commit_step        [$];
  int          commit_modulus     [$];

  function automatic void set_taps(int taps);
    tap_count   = taps;
    coeff_count = (taps + 1) / 2;
  endfunction

  function automatic int register_kind(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word >= ADDR_COEFF && word < ADDR_COEFF + 12'(4 * COEFF_SLOTS)) begin
      return (int'(word - ADDR_COEFF) / 4 < coeff_count) ? REG_RW : REG_EMPTY;
    end
    case (word)
      ADDR_ID, ADDR_BLOCKS_DONE, ADDR_LAST_RESULT:                               return REG_RO;
      ADDR_CONTROL, ADDR_FLOOR, ADDR_CEILING, ADDR_EVM_BUDGET, ADDR_OUT_STEP,
      ADDR_OUT_MODULUS, ADDR_ENV_SCALE, ADDR_PLL_CONFIG:                          return REG_RW;
      ADDR_COMMIT:                                                               return REG_WO;
      ADDR_STATUS:                                                               return REG_STATUS;
      default:                                                                   return REG_NONE;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_CONTROL:    return 32'h0000_000F;
      ADDR_PLL_CONFIG: return 32'h0000_00FF;
      default:         return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word >= ADDR_COEFF && word < ADDR_COEFF + 12'(4 * COEFF_SLOTS)) begin
      if (int'(word - ADDR_COEFF) / 4 == coeff_count - 1) begin
        return (tap_count % 2 == 0) ? 32'd8192 : 32'd16384;
      end
      return 32'h0;
    end
    case (word)
      ADDR_ID:          return ID_VALUE;
      ADDR_CONTROL:     return 32'h0000_000C;
      ADDR_FLOOR:       return 32'h0000_0C00;
      ADDR_CEILING:     return 32'h0000_5A00;
      ADDR_EVM_BUDGET:  return 32'h0000_01A3;
      ADDR_OUT_STEP:    return 32'h0000_0800;
      ADDR_OUT_MODULUS: return 32'h0000_249F;
      ADDR_ENV_SCALE:   return 32'h0000_136E;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic void log_commit(longint start_cycle, longint end_cycle);
    commit_start_cycle.push_back(start_cycle);
    commit_end_cycle.push_back(end_cycle);
    commit_step.push_back(int'(committed_value[int'(ADDR_OUT_STEP)]));
    commit_modulus.push_back(int'(committed_value[int'(ADDR_OUT_MODULUS)]));
  endfunction

  function automatic void reset_shadow();
    live_value.delete();
    committed_value.delete();
    for (int address = 0; address < 'h080; address += 4) begin
      if (register_kind(12'(address)) == REG_RW) begin
        live_value[address]      = reset_value(12'(address));
        committed_value[address] = reset_value(12'(address));
      end
    end
    log_commit(longint'(bench_cycle), longint'(bench_cycle));
  endfunction

  // Expected read value of a register
  function automatic logic [31:0] shadow_read(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    case (register_kind(word))
      REG_RW:  return live_value[int'(word)];
      REG_RO:  return (word == ADDR_ID) ? ID_VALUE : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          cut;
    bit          hung;
    int          waits;
    longint      start_cycle;
    longint      end_cycle;
  } apb_result_t;

  bit apb_busy     = 0;
  int apb_cuts     = 0;
  bit apb_checking = 0;

  always @(negedge presetn) begin
    apb_cuts++;
  end

  // Signals change 1 ns after a pclk edge. With start_now the setup phase
  // begins at once, for a transfer in the first cycle after a reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output apb_result_t result, input bit start_now = 0);
    int cuts;
    result.data  = '0;
    result.error = 0;
    result.cut   = 0;
    result.hung  = 0;
    result.waits = 0;
    while (apb_busy || presetn !== 1'b1) begin
      @(posedge pclk);
      start_now = 0;
    end
    apb_busy = 1;
    cuts     = apb_cuts;
    if (!start_now) begin
      @(posedge pclk);
      #1.0;
    end
    result.start_cycle = longint'(bench_cycle);

    // A master reset before the setup phase gives up the transfer.
    if (apb_cuts != cuts || presetn !== 1'b1) begin
      result.cut       = 1;
      result.end_cycle = longint'(bench_cycle);
      apb_busy = 0;
      return;
    end
    master_psel    = 1'b1;
    master_penable = 1'b0;
    apb_pwrite     = write;
    apb_paddr      = address;
    apb_pwdata     = write ? data : 32'(random_word());
    @(posedge pclk);
    if (apb_cuts != cuts) begin
      result.cut = 1;
    end else begin
      #1.0;
      master_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_cuts != cuts) begin
          result.cut = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          result.data  = apb_prdata;
          result.error = apb_pslverr;
          break;
        end
        result.waits++;
        if (result.waits > 60) begin
          fail($sformatf("APB %s of 0x%03h never ended", write ? "write" : "read", address));
          result.cut  = 1;
          result.hung = 1;
          break;
        end
      end
    end
    result.end_cycle = longint'(bench_cycle);
    #1.0;
    master_psel    = 1'b0;
    master_penable = 1'b0;
    apb_busy = 0;
  endtask

  // Transfers with no idle cycle between them: psel stays high, and the next
  // setup phase follows the cycle in which apb_pready ended the previous one.
  task automatic apb_back_to_back(input bit write [$], input logic [11:0] address [$], input logic [31:0] data [$],
                                  output apb_result_t results [$]);
    results.delete();
    while (apb_busy || presetn !== 1'b1) begin
      @(posedge pclk);
    end
    apb_busy = 1;
    @(posedge pclk);
    #1.0;
    foreach (address[i]) begin
      apb_result_t result;
      result.data  = '0;
      result.error = 0;
      result.cut   = 0;
      result.hung  = 0;
      result.waits = 0;
      result.start_cycle = longint'(bench_cycle);
      master_psel    = 1'b1;
      master_penable = 1'b0;
      apb_pwrite     = write[i];
      apb_paddr      = address[i];
      apb_pwdata     = write[i] ? data[i] : 32'(random_word());
      @(posedge pclk);
      #1.0;
      master_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          result.data  = apb_prdata;
          result.error = apb_pslverr;
          break;
        end
        result.waits++;
        if (result.waits > 60) begin
          fail($sformatf("APB %s of 0x%03h never ended", write[i] ? "write" : "read", address[i]));
          result.cut  = 1;
          result.hung = 1;
          break;
        end
      end
      result.end_cycle = longint'(bench_cycle);
      results.push_back(result);
      #1.0;
      if (result.hung) begin
        break;
      end
    end
    master_psel    = 1'b0;
    master_penable = 1'b0;
    apb_busy = 0;
  endtask

  // What a completed write does to the shadow
  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, apb_result_t result);
    logic [11:0] word = {address[11:2], 2'b00};
    if (result.cut || result.error) begin
      return;
    end
    if (register_kind(word) == REG_RW) begin
      live_value[int'(word)] = data & register_mask(word);
    end
    if (word == ADDR_COMMIT && data[0]) begin
      foreach (live_value[a]) begin
        committed_value[a] = live_value[a];
      end
      log_commit(result.start_cycle, result.end_cycle);
    end
  endfunction

  // Ordinary transfers: an error only off the map, and 3 to 6 wait states
  function automatic void check_transfer(bit write, logic [11:0] address, apb_result_t result);
    if (result.cut) begin
      return;
    end
    if (result.error !== (register_kind(address) == REG_NONE)) begin
      fail($sformatf("%s of 0x%03h: apb_pslverr %b", write ? "write" : "read", address, result.error));
    end
    if (result.waits < 3 || result.waits > 6) begin
      fail($sformatf("%s of 0x%03h: apb_pready after %0d cycles, not 3 to 6", write ? "write" : "read", address,
                     result.waits));
    end
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_transfer(1, address, data, result);
    check_transfer(1, address, result);
    shadow_write(address, data, result);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(0, address, 32'h0, result);
    check_transfer(0, address, result);
    data = result.data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected,
                     mask));
    end
  endtask

  // Every register against the shadow, and the counters at 0 after a reset
  task automatic check_registers(input string what, input bit after_reset);
    logic [31:0] data;
    for (int address = 0; address < 'h080; address += 4) begin
      int kind = register_kind(12'(address));
      if (kind == REG_NONE) begin
        continue;
      end
      if (kind == REG_STATUS) begin
        reg_read(12'(address), data);
        if (after_reset && (data & ~(32'h1 << STATUS_LOCK)) !== 32'h0) begin
          fail($sformatf("%s: STATUS reads 0x%08h", what, data));
        end
        if (data[31:4] !== '0 || data[STATUS_LOCK] !== pll_lock_level) begin
          fail($sformatf("%s: STATUS reads 0x%08h with the lock at %b", what, data, pll_lock_level));
        end
      end else if (kind == REG_RO && address != ADDR_ID) begin
        reg_read(12'(address), data);
        if ((after_reset && data !== 32'h0) || data[31:16] !== '0) begin
          fail($sformatf("%s: 0x%03h reads 0x%08h", what, address, data));
        end
      end else begin
        reg_expect(12'(address), shadow_read(12'(address)), 32'hFFFF_FFFF, what);
      end
    end
  endtask

  task automatic apply_config(input bench_case source, input bit with_commit);
    foreach (source.config_address[i]) begin
      if (source.config_address[i] != ADDR_COMMIT || with_commit) begin
        reg_write(source.config_address[i], source.config_data[i]);
      end
    end
  endtask

  task automatic commit();
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic set_rate(input int step, input int modulus, input bit with_commit);
    reg_write(ADDR_OUT_STEP, 32'(step));
    reg_write(ADDR_OUT_MODULUS, 32'(modulus));
    if (with_commit) begin
      commit();
    end
  endtask

  // apb_prdata is 0 except when a read ends, and apb_pready stays low in reset.
  int presetn_low_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      presetn_low_edges++;
    end else begin
      presetn_low_edges = 0;
    end
    if (apb_checking) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        fail("apb_pready or apb_pslverr unknown");
      end
      if (presetn_low_edges >= 2 && apb_pready !== 1'b0) begin
        fail("apb_pready not low while presetn is low");
      end
      if ((presetn_low_edges == 0 || presetn_low_edges >= 2)
          && !(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) && apb_prdata !== 32'h0) begin
        fail($sformatf("apb_prdata 0x%08h outside the last cycle of a read", apb_prdata));
      end
    end
  end

  // The response falls with presetn itself, not at the next pclk edge.
  int presetn_falls_checked = 0;

  always @(negedge presetn) begin
    #0.01;
    if (apb_checking) begin
      presetn_falls_checked++;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
        fail($sformatf("presetn fell, then apb_pready %b apb_pslverr %b apb_prdata 0x%08h", apb_pready, apb_pslverr,
                       apb_prdata));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------

  block_ref fe_queue [$];
  block_ref fe_block;
  bit       fe_active        = 0;
  int       fe_index         = 0;
  int       fe_mode          = FE_LINE;
  bit       fe_pause         = 1;
  int       fe_credit        = 0;
  int       fe_phase         = 0;
  int       fe_burst         = 0;
  int       block_serial     = 0;
  bit       values_unchecked = 0;

  // Complete blocks: waiting for output, waiting for LAST_RESULT, and all
  block_ref ready_queue  [$];
  block_ref result_queue [$];
  block_ref all_blocks   [$];

  // Reset of the clk domain, in bench cycles seen at the edges
  bit       clk_reset_active  = 0;
  longint   clk_reset_first   = -100;
  longint   clk_reset_release = -100;

  task automatic send_block(input bench_case source, input int index);
    block_ref block = new();
    block.source    = source;
    block.index     = index;
    block.serial    = block_serial++;
    block.unchecked = values_unchecked;
    fe_queue.push_back(block);
  endtask

  task automatic send_case(input bench_case source);
    for (int b = 0; b < source.blocks; b++) begin
      send_block(source, b);
    end
  endtask

  always @(posedge clk) begin
    logic [31:0] sample;
    bit          offer;

    // Transfer at this edge
    if (fe_valid === 1'b1 && fe_ready === 1'b1) begin
      if (!fe_active) begin
        fail("front end: sample taken with no block");
      end else begin
        if (fe_index == 0) begin
          fe_block.first_cycle = longint'(bench_cycle);
        end
        fe_index++;
        if (fe_index == 1024) begin
          fe_block.last_cycle = longint'(bench_cycle);
          ready_queue.push_back(fe_block);
          result_queue.push_back(fe_block);
          all_blocks.push_back(fe_block);
          fe_active = 0;
        end
      end
      if (fe_mode == FE_LINE && fe_credit > 0) begin
        fe_credit--;
      end
    end

    // The incomplete block dies with the reset once fe_ready has fallen.
    if (clk_reset_active && longint'(bench_cycle) == clk_reset_first + 3) begin
      fe_active = 0;
      fe_pause  = 1;
    end

    // Line-rate pacing, 2,048 samples every 9,375 cycles
    fe_phase += 2048;
    if (fe_phase >= 9375) begin
      fe_phase -= 9375;
      if (fe_mode == FE_LINE && fe_credit < 4) begin
        fe_credit++;
      end
    end

    if (!fe_active && fe_queue.size() > 0 && !fe_pause) begin
      fe_block  = fe_queue.pop_front();
      fe_index  = 0;
      fe_active = 1;
    end
    offer = 0;
    if (fe_active && !fe_pause) begin
      case (fe_mode)
        FE_LINE: offer = fe_credit > 0;
        FE_HIGH: offer = 1;
        default: begin
          if (fe_burst > 0) begin
            fe_burst--;
            offer = 1;
          end else begin
            offer = random_range(0, 99) < 45;
            if (random_range(0, 199) == 0) begin
              fe_burst = random_range(20, 400);
            end
          end
        end
      endcase
    end
    if (offer) begin
      sample = fe_block.source.samples[fe_block.index * 1024 + fe_index];
      fe_valid <= 1'b1;
      fe_i     <= sample[15:0];
      fe_q     <= sample[31:16];
    end else begin
      fe_valid <= 1'b0;
      if (fe_mode == FE_RANDOM) begin
        fe_i <= 16'(random_word());
        fe_q <= 16'(random_word());
      end
    end
  end

  function automatic bit fe_idle();
    return !fe_active && fe_queue.size() == 0;
  endfunction

  task automatic wait_sent(input int timeout_cycles);
    int cycles = 0;
    while (!fe_idle()) begin
      @(posedge clk);
      if (++cycles > timeout_cycles) begin
        fail($sformatf("front end: %0d blocks not taken in time", fe_queue.size() + fe_active));
        break;
      end
    end
  endtask

  task automatic wait_blocks(input int count, input int timeout_cycles);
    int cycles = 0;
    while (all_blocks.size() < count) begin
      @(posedge clk);
      if (++cycles > timeout_cycles) begin
        fail($sformatf("front end: %0d of %0d blocks taken", all_blocks.size(), count));
        break;
      end
    end
  endtask

  task automatic wait_samples(input int count);
    while (!fe_active || fe_index < count) begin
      @(posedge clk);
    end
  endtask

  // fe_ready is a register output, so it holds between clk edges.
  logic fe_ready_after_edge = 1'b0;

  always @(posedge clk) begin
    #0.05;
    fe_ready_after_edge = fe_ready;
  end

  always @(negedge clk) begin
    if (checking && fe_ready !== fe_ready_after_edge) begin
      fail("fe_ready changed between clk edges");
    end
  end

  // ----------------------------------------------------------------------
  // Output checker
  // ----------------------------------------------------------------------

  bit           checking            = 0;
  block_ref     out_block;
  bit           out_active          = 0;
  int           out_index           = 0;
  logic [11:0]  last_env            = 12'h000;
  env_event     env_events [$];
  strobe_record strobe_log [$];
  int unsigned  strobe_next         = 0;
  int           strobe_offset       = 0;
  bit           strobe_offset_known = 0;
  longint       reset_marks      [$];
  longint       reset_marks_seen [$];

  // FCW recursion
  bit           fcw_pending       = 0;
  env_event     fcw_pending_event;
  logic [15:0]  fcw_pending_value = 16'h0000;
  longint       fcw_pending_cycle = 0;
  int           fcw_remainder     = 0;
  logic [15:0]  fcw_last_phase    = 16'h0000;
  bit           fcw_unknown       = 0;
  int           fcw_checked       = 0;

  // Latency record
  int           env_latency_max  = 0;
  int           fcw_latency_max  = 0;
  int           latency_samples  = 0;
  int           latency_unclear  = 0;
  int           latency_mismatch = 0;
  int           fcw_latency_last = 0;

  function automatic bit in_clk_reset(longint cycle, int from, int to);
    return clk_reset_active && cycle >= clk_reset_first + from && cycle <= clk_reset_release + to;
  endfunction

  // The read of a sample's word in the working buffers, when exactly one
  // buffer read that word in the window before the output
  int output_read_buffer = -1;

  function automatic longint output_read_cycle(int sample, longint cycle);
    longint found = 0;
    int     hits  = 0;
    for (int id = 0; id < int'(sram_count); id++) begin
      if (sram_unit[id] == UNIT_WORK && sram_bank[id] == sample % 4) begin
        longint stamp = longint'(sram_last_read[id][sample / 4]);
        if (stamp > 0 && stamp - 1 <= cycle && stamp - 1 + 100 > cycle) begin
          hits++;
          found = stamp - 1;
          output_read_buffer = sram_group[id];
        end
      end
    end
    return (hits == 1) ? found : 0;
  endfunction

  function automatic void sample_output();
    longint now = longint'(bench_cycle);

    if (clk_reset_active && now == clk_reset_first + 4) begin
      ready_queue.delete();
      out_active = 0;
      out_index  = 0;
      reset_marks.push_back(now);
      reset_marks_seen.push_back(now);
    end
    if (in_clk_reset(now, 3, 2) && fe_ready !== 1'b0) begin
      fail("fe_ready not low in reset");
    end
    if (in_clk_reset(now, 4, 3)) begin
      if (env_valid !== 1'b0) begin
        fail("env_valid not low in reset");
      end
      if (env_data !== 12'h000) begin
        fail($sformatf("env_data 0x%03h in reset, not 0", env_data));
      end
      last_env = 12'h000;
      return;
    end

    if ($isunknown(fe_ready)) begin
      fail("fe_ready unknown");
    end
    if ($isunknown(env_valid)) begin
      fail("env_valid unknown");
    end else if (env_valid) begin
      env_event record = new();
      if (!out_active) begin
        if (ready_queue.size() == 0) begin
          fail("env_valid with no processed block");
          return;
        end
        out_block  = ready_queue.pop_front();
        out_index  = 0;
        out_active = 1;
        out_block.start_strobe = now;
      end
      if (!out_block.unchecked && env_data !== out_block.source.envelope[out_block.index * 1024 + out_index]) begin
        fail($sformatf("case %s block %0d sample %0d: env_data 0x%03h, expected 0x%03h", out_block.source.name,
                       out_block.index, out_index, env_data,
                       out_block.source.envelope[out_block.index * 1024 + out_index]));
      end
      record.cycle      = now;
      record.block      = out_block;
      record.sample     = out_index;
      record.read_cycle = output_read_cycle(out_index, now);
      env_events.push_back(record);
      if (record.read_cycle > 0) begin
        if (now - record.read_cycle > env_latency_max) begin
          env_latency_max = int'(now - record.read_cycle);
        end
        if (out_block.out_buffer < 0) begin
          out_block.out_buffer = output_read_buffer;
          out_block.first_read = record.read_cycle;
        end else if (out_block.out_buffer != output_read_buffer) begin
          fail($sformatf("block %0d read from working buffers %0d and %0d", out_block.serial, out_block.out_buffer,
                         output_read_buffer));
        end
        out_block.last_read = record.read_cycle;
      end else begin
        latency_unclear++;
      end
      out_index++;
      if (out_index == 1024) begin
        out_active = 0;
      end
      last_env = env_data;
    end else if (env_data !== last_env) begin
      fail($sformatf("env_data changed to 0x%03h without env_valid", env_data));
      last_env = env_data;
    end
  endfunction

  function automatic int floor_divide(int numerator, int denominator);
    int quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
      quotient--;
    end
    return quotient;
  endfunction

  function automatic void reset_fcw_state();
    fcw_pending    = 0;
    fcw_remainder  = 0;
    fcw_last_phase = 16'h0000;
    fcw_unknown    = 0;
  endfunction

  // Check the pending sample's FCW now that the gap to the next strobe is known.
  function automatic void close_pending(longint next_cycle);
    int          gap = int'(next_cycle - fcw_pending_cycle);
    block_ref    block = fcw_pending_event.block;
    logic [15:0] phase;
    int          step;
    int          total;
    int          expected;

    if (gap < 4 || gap > 8) begin
      fail($sformatf("strobes %0d cycles apart after block %0d sample %0d", gap, block.serial,
                     fcw_pending_event.sample));
      gap = (gap < 4) ? 4 : 8;
    end
    if (block.unchecked) begin
      fcw_unknown = 1;
    end
    if (!fcw_unknown) begin
      phase    = block.source.phase[block.index * 1024 + fcw_pending_event.sample];
      step     = int'($signed(16'(phase - fcw_last_phase)));
      total    = 4 * step + fcw_remainder;
      expected = floor_divide(total, gap);
      fcw_remainder  = total - expected * gap;
      fcw_last_phase = phase;
      fcw_checked++;
      if (fcw_pending_value !== 16'(expected)) begin
        fail($sformatf("case %s block %0d sample %0d: fcw 0x%04h, expected 0x%04h (gap %0d)", block.source.name,
                       block.index, fcw_pending_event.sample, fcw_pending_value, 16'(expected), gap));
      end
    end
    fcw_pending = 0;
  endfunction

  function automatic void handle_strobe(longint cycle, logic [15:0] value);
    strobe_record record = new();
    record.cycle  = cycle;
    record.sample = -1;

    if (in_clk_reset(cycle, 4, 3)) begin
      fail("FCW strobe in reset");
      return;
    end
    if (!strobe_offset_known) begin
      if (env_events.size() == 0) begin
        fail("FCW strobe before any env_valid");
        return;
      end
      strobe_offset       = int'(cycle - env_events[0].cycle);
      strobe_offset_known = 1;
      if (strobe_offset != 0) begin
        fail($sformatf("FCW strobe %0d cycles after env_valid of the same sample", strobe_offset));
      end
    end
    while (env_events.size() > 0 && env_events[0].cycle + strobe_offset < cycle) begin
      fail($sformatf("block %0d sample %0d: env_valid without an FCW strobe", env_events[0].block.serial,
                     env_events[0].sample));
      void'(env_events.pop_front());
    end

    if (env_events.size() > 0 && env_events[0].cycle + strobe_offset == cycle) begin
      env_event sample_event = env_events.pop_front();
      record.block  = sample_event.block;
      record.sample = sample_event.sample;
      record.stop   = 0;
      if (sample_event.read_cycle > 0) begin
        int fcw_latency = int'(cycle - sample_event.read_cycle);
        int env_latency = int'(sample_event.cycle - sample_event.read_cycle);
        latency_samples++;
        fcw_latency_last = fcw_latency;
        if (fcw_latency > fcw_latency_max) begin
          fcw_latency_max = fcw_latency;
        end
        if (fcw_latency != env_latency) begin
          latency_mismatch++;
        end
      end
      if (fcw_pending) begin
        if (fcw_pending_event.sample == 1023 && sample_event.sample != 0) begin
          fail("output goes on inside a block after the previous block's end");
        end
        close_pending(cycle);
      end else if (sample_event.sample != 0) begin
        fail($sformatf("output run starts at sample %0d", sample_event.sample));
      end
      fcw_pending       = 1;
      fcw_pending_event = sample_event;
      fcw_pending_value = value;
      fcw_pending_cycle = cycle;
    end else begin
      record.stop = 1;
      if (!fcw_pending) begin
        fail($sformatf("FCW strobe with fcw 0x%04h and no sample before it", value));
      end else begin
        if (fcw_pending_event.sample != 1023) begin
          fail($sformatf("stop strobe after sample %0d of block %0d", fcw_pending_event.sample,
                         fcw_pending_event.block.serial));
        end
        close_pending(cycle);
      end
      if (value !== 16'h0000) begin
        fail($sformatf("stop strobe with fcw 0x%04h", value));
      end
    end
    strobe_log.push_back(record);
  endfunction

  function automatic void process_strobes();
    longint now = longint'(bench_cycle);
    forever begin
      longint cycle = -1;
      if (strobe_next < pll_strobe_count) begin
        if (strobe_next >= 65536) begin
          fail("PLL strobe log full");
          strobe_next = pll_strobe_count;
        end else if (longint'(pll_strobe_cycle[strobe_next]) + 3 <= now) begin
          cycle = longint'(pll_strobe_cycle[strobe_next]);
        end
      end

      // A reset of the clk domain ends the recursion once the strobes before it are in.
      if (reset_marks.size() > 0 && (cycle < 0 || cycle >= reset_marks[0]) && reset_marks[0] + 3 <= now) begin
        void'(reset_marks.pop_front());
        env_events.delete();
        reset_fcw_state();
        continue;
      end
      if (cycle < 0) begin
        break;
      end
      handle_strobe(cycle, pll_fcw_log[strobe_next]);
      strobe_next++;
    end

    // Samples whose strobe never came, and runs without a stop strobe
    if (strobe_offset_known && env_events.size() > 0 && env_events[0].cycle + strobe_offset + 3 < now
        && (strobe_next >= pll_strobe_count
            || longint'(pll_strobe_cycle[strobe_next]) > env_events[0].cycle + strobe_offset)) begin
      fail($sformatf("block %0d sample %0d: env_valid without an FCW strobe", env_events[0].block.serial,
                     env_events[0].sample));
      void'(env_events.pop_front());
    end
    if (fcw_pending && fcw_pending_cycle + 8 + 3 < now && !in_clk_reset(now, 0, 3)
        && (strobe_next >= pll_strobe_count || longint'(pll_strobe_cycle[strobe_next]) > fcw_pending_cycle + 8)) begin
      fail($sformatf("no strobe within 8 cycles after block %0d sample %0d", fcw_pending_event.block.serial,
                     fcw_pending_event.sample));
      fcw_pending = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      sample_output();
      process_strobes();
    end
  end

  function automatic bit output_drained();
    return fe_idle() && ready_queue.size() == 0 && !out_active && !fcw_pending && env_events.size() == 0;
  endfunction

  task automatic wait_drained(input int timeout_cycles);
    int cycles = 0;
    while (!output_drained()) begin
      @(posedge clk);
      if (++cycles > timeout_cycles) begin
        fail($sformatf("output not drained: %0d blocks wait for output, %0d for fe_", ready_queue.size(),
                       fe_queue.size()));
        return;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Block results
  // ----------------------------------------------------------------------

  bit results_on      = 0;
  bit results_busy    = 0;
  int results_done    = 0;
  int results_checked = 0;

  // A transfer cut by presetn is tried again on the next round.
  bit results_pending = 0;

  task automatic check_results_once();
    apb_result_t result;
    block_ref    block;
    if (!results_pending) begin
      apb_transfer(0, ADDR_BLOCKS_DONE, 32'h0, result);
      if (result.cut) begin
        return;
      end
      check_transfer(0, ADDR_BLOCKS_DONE, result);
      if (result.data[15:0] == 16'(results_done)) begin
        return;
      end
      if (result.data[15:0] != 16'(results_done + 1)) begin
        fail($sformatf("BLOCKS_DONE went from %0d to %0d between two reads", results_done, result.data[15:0]));
        results_done = int'(result.data[15:0]);
        return;
      end
      results_done++;
      results_pending = 1;
    end
    apb_transfer(0, ADDR_LAST_RESULT, 32'h0, result);
    if (result.cut) begin
      return;
    end
    check_transfer(0, ADDR_LAST_RESULT, result);
    results_pending = 0;
    if (result_queue.size() == 0) begin
      fail($sformatf("BLOCKS_DONE %0d with no complete block", results_done));
      return;
    end
    block = result_queue.pop_front();
    if (!block.unchecked && result.data !== {16'h0, block.source.result[block.index]}) begin
      fail($sformatf("case %s block %0d: LAST_RESULT 0x%08h, expected 0x%04h", block.source.name, block.index,
                     result.data, block.source.result[block.index]));
    end
    results_checked++;
  endtask

  initial begin
    forever begin
      while (!results_on) begin
        @(posedge pclk);
      end
      results_busy = 1;
      check_results_once();
      results_busy = 0;
      repeat (2) @(posedge pclk);
    end
  end

  task automatic results_pause();
    results_on = 0;
    while (results_busy) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_results(input int timeout_cycles);
    int cycles = 0;
    while (result_queue.size() > 0) begin
      @(posedge clk);
      if (++cycles > timeout_cycles) begin
        fail($sformatf("%0d blocks without a LAST_RESULT", result_queue.size()));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // 80 ns and 90 clk cycles, with 50 ps so that the release misses a clk edge
  function automatic real reset_length_ns();
    real clk_cycles = 90.0 * period_ns;
    return ((clk_cycles > 80.0) ? clk_cycles : 80.0) + 0.05;
  endfunction

  // rst_n falls 0.2 ns after a clk edge, away from the edges where simulators differ.
  task automatic assert_rst_n(output real fell);
    @(clk);
    #0.2;
    rst_n = 1'b0;
    fell  = $realtime;
    clk_reset_release = 64'sh3FFF_FFFF_FFFF_FFFF;
    @(posedge clk);
    clk_reset_first  = longint'(bench_cycle);
    clk_reset_active = 1;
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    @(posedge clk);
    clk_reset_release = longint'(bench_cycle);
    sram_clear_history();
  endtask

  // The bench's view of a reset of the clk domain
  task automatic after_rst_n();
    reset_shadow();
    result_queue.delete();
    results_done    = 0;
    results_pending = 0;
    reset_fcw_state();
  endtask

  // The pclk side sees the release through its own synchronizer, so a
  // transfer a few pclk cycles later may still end with apb_pslverr.
  task automatic pulse_rst_n();
    real fell;
    assert_rst_n(fell);
    #(fell + reset_length_ns() - $realtime);
    release_rst_n();
    repeat (8) @(posedge clk);
    repeat (6) @(posedge pclk);
    after_rst_n();
  endtask

  task automatic pulse_presetn();
    presetn = 1'b0;
    #(reset_length_ns());
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  task automatic check_known(input string what);
    if ($isunknown(env_valid) || $isunknown(fe_ready) || $isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
      fail($sformatf("%s: control output unknown: env_valid %b fe_ready %b apb_pready %b apb_pslverr %b", what,
                     env_valid, fe_ready, apb_pready, apb_pslverr));
    end
  endtask

  int unsigned pll_x_base = 0;

  task automatic power_up();
    random_state   = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    pll_lock_level = 1'b0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(reset_length_ns() + 0.3);
    presetn = 1'b1;
    #1.37;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    repeat (3) @(posedge pclk);
    check_known("after the power-up reset");
    pll_x_base  = pll_x_errors;
    strobe_next = pll_strobe_count;
    sram_arm();
    reset_shadow();
    reset_fcw_state();
    apb_checking = 1;
    checking     = 1;
  endtask

  // ----------------------------------------------------------------------
  // Stream analysis
  // ----------------------------------------------------------------------

  int stream_checks = 0;
  int start_checks  = 0;

  function automatic longint ceil_divide(longint numerator, longint denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // Committed rate at a cycle: index into the commit log, or -1 while a
  // commit of another rate is in flight. A commit has acted once its
  // transfer has ended.
  function automatic int rate_at(longint cycle, output int step, output int modulus);
    int found = -1;
    step    = 0;
    modulus = 0;
    for (int i = 0; i < commit_end_cycle.size(); i++) begin
      if (commit_end_cycle[i] <= cycle) begin
        found = i;
      end
    end
    if (found < 0) begin
      return -1;
    end
    step    = commit_step[found];
    modulus = commit_modulus[found];
    for (int i = found + 1; i < commit_end_cycle.size(); i++) begin
      if (commit_start_cycle[i] <= cycle && (commit_step[i] != step || commit_modulus[i] != modulus)) begin
        return -1;
      end
    end
    return found;
  endfunction

  // Strobe times that an accumulator of this step and modulus can give:
  // the remainder after a strobe is tracked as a range.
  function automatic bit fits_accumulator(longint times [$], int step, int modulus);
    longint low  = 0;
    longint high = step - 1;
    if (step <= 0 || modulus < 4 * step || modulus > 8 * step) begin
      return 0;
    end
    for (int i = 1; i < times.size(); i++) begin
      longint gap  = times[i] - times[i - 1];
      longint from = modulus - gap * step;
      longint to   = modulus - (gap - 1) * step - 1;
      if (from > low) low = from;
      if (to < high) high = to;
      if (low > high) begin
        return 0;
      end
      low  = low + gap * step - modulus;
      high = high + gap * step - modulus;
    end
    return 1;
  endfunction

  // Start strobe of a block against the rule of 1,025 strobes. The model
  // strobe k of the stream shows at the PLL at origin + delay + ceil(kM/S).
  function automatic bit start_rule_holds(block_ref block, longint k, longint origin, int delay, int step,
                                          int modulus, longint start_cycle);
    longint latest_pass = -1;
    foreach (pass_last_write[p]) begin
      if (longint'(pass_last_write[p]) < start_cycle - fcw_latency_last) begin
        latest_pass = longint'(pass_last_write[p]);
      end
    end
    for (int x = -1; x <= 2; x++) begin
      longint limit  = block.last_cycle + x + fcw_latency_last - delay - origin;
      longint earlier = (limit < 0) ? 0 : (limit * step) / modulus;
      longint passed = k - earlier;
      longint needed = origin + delay + ceil_divide((earlier + START_STROBES) * modulus, step) - fcw_latency_last;
      bit     ready  = latest_pass >= 0 && latest_pass + 40 < needed;
      if (ready ? passed == START_STROBES : passed >= START_STROBES) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit reset_between(int index);
    foreach (reset_marks_seen[r]) begin
      if (reset_marks_seen[r] > strobe_log[index].cycle && reset_marks_seen[r] < strobe_log[index + 1].cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic analyse_streams();
    int     first;
    longint origin;
    bit     valid;
    int     step;
    int     modulus;
    bit     delay_fits [int];
    longint previous_stop;

    // Gaps inside each block against the committed rates
    for (int i = 0; i < strobe_log.size(); i++) begin
      longint times [$];
      bit     fitted = 0;
      if (strobe_log[i].stop || strobe_log[i].sample != 0) begin
        continue;
      end
      for (int j = i; j < strobe_log.size() && j < i + 1024; j++) begin
        if (strobe_log[j].stop || strobe_log[j].block != strobe_log[i].block || strobe_log[j].sample != j - i) begin
          break;
        end
        times.push_back(strobe_log[j].cycle);
      end
      if (times.size() < 1024) begin
        continue;
      end
      if (i + 1024 < strobe_log.size() && strobe_log[i + 1024].cycle - times[1023] <= 8) begin
        times.push_back(strobe_log[i + 1024].cycle);
      end
      for (int c = 0; c < commit_step.size(); c++) begin
        if (fits_accumulator(times, commit_step[c], commit_modulus[c])) begin
          fitted = 1;
        end
      end
      if (!fitted) begin
        fail($sformatf("block %0d: strobe gaps fit no committed OUT_STEP and OUT_MODULUS", strobe_log[i].block.serial));
      end
      stream_checks++;
    end

    if (latency_samples == 0) begin
      return;
    end

    // Runs end at a stop strobe; a run that starts after idle or a reset starts a stream.
    first = 0;
    previous_stop = -1;
    valid = 0;
    while (first < strobe_log.size()) begin
      block_ref head = strobe_log[first].block;
      int       last = first;
      bit       new_stream;
      while (last < strobe_log.size() - 1 && !strobe_log[last].stop && !reset_between(last)) begin
        last++;
      end
      if (strobe_log[first].stop) begin
        first = last + 1;
        continue;
      end

      new_stream = previous_stop < 0;
      if (previous_stop >= 0) begin
        longint ended = previous_stop - fcw_latency_last;
        if (head.first_cycle > ended + 8) begin
          new_stream = 1;
        end else if (head.first_cycle >= ended - 8) begin
          valid = 0;
        end
      end
      foreach (reset_marks_seen[r]) begin
        if (reset_marks_seen[r] > previous_stop && reset_marks_seen[r] < strobe_log[first].cycle) begin
          new_stream = 1;
        end
      end
      if (new_stream) begin
        origin = head.first_cycle;
        valid  = rate_at(origin - 2, step, modulus) >= 0;
        delay_fits.delete();
        for (int d = fcw_latency_last - 1; d <= fcw_latency_last + 4; d++) begin
          delay_fits[d] = 1;
        end
      end

      // The rate must hold from the stream start to this run's end.
      for (int c = 0; c < commit_end_cycle.size() && valid; c++) begin
        if (commit_end_cycle[c] > origin && commit_start_cycle[c] <= strobe_log[last].cycle
            && (commit_step[c] != step || commit_modulus[c] != modulus)) begin
          valid = 0;
        end
      end

      if (valid) begin
        bit any = 0;
        foreach (delay_fits[d]) begin
          bit     fits = delay_fits[d];
          longint k_previous = -1;
          for (int j = first; j <= last && fits; j++) begin
            longint offset = strobe_log[j].cycle - origin - d;
            longint k = (offset <= 0) ? 0 : (offset * step) / modulus;
            if (ceil_divide(k * modulus, step) != offset) begin
              k++;
            end
            if (offset <= 0 || ceil_divide(k * modulus, step) != offset || (j > first && k != k_previous + 1)) begin
              fits = 0;
            end else if (j == first && !start_rule_holds(head, k, origin, d, step, modulus, strobe_log[j].cycle)) begin
              fits = 0;
            end
            k_previous = k;
          end
          delay_fits[d] = fits;
          any |= fits;
        end
        if (!any) begin
          fail($sformatf("output of block %0d: strobes off the accumulator from the stream start or against the rule of %0d strobes",
                         head.serial, START_STROBES));
          valid = 0;
        end else begin
          start_checks++;
        end
      end
      previous_stop = strobe_log[last].cycle;
      first = last + 1;
    end
  endtask

  // ----------------------------------------------------------------------
  // End of a run
  // ----------------------------------------------------------------------

  task automatic finish_run();
    int     missing;
    longint longest;
    if (finishing) begin
      return;
    end
    finishing = 1;
    checking  = 0;

    foreach (sram_errors[i]) begin
      fail($sformatf("SRAM record: %s", sram_errors[i]));
    end
    if (sram_x_errors != 0) begin
      fail($sformatf("%0d SRAM requests with unknown controls", sram_x_errors));
    end
    if (pll_x_errors != pll_x_base) begin
      fail($sformatf("%0d PLL edges with unknown inputs after reset", pll_x_errors - pll_x_base));
    end
    if (pass_order_errors != 0) begin
      fail($sformatf("%0d pass writes out of address order", pass_order_errors));
    end
    longest = longest_pass(missing);
    if (missing != 0) begin
      fail($sformatf("%0d passes without a first read in the SRAM record", missing));
    end
    if (longest > PASS_LIMIT_CYCLES) begin
      fail($sformatf("pass of %0d cycles, over %0d", longest, PASS_LIMIT_CYCLES));
    end
    if (env_latency_max > LATENCY_LIMIT_CYCLES || fcw_latency_max > LATENCY_LIMIT_CYCLES) begin
      fail($sformatf("output latency %0d cycles to env_data and %0d to fcw, over %0d", env_latency_max,
                     fcw_latency_max, LATENCY_LIMIT_CYCLES));
    end
    if (latency_mismatch != 0) begin
      fail($sformatf("%0d samples with unequal envelope and FCW latency", latency_mismatch));
    end
    if (all_blocks.size() > 0 && latency_samples == 0) begin
      fail("no output sample could be timed from the SRAM record");
    end

    // A pass never writes the buffer that is being output.
    foreach (all_blocks[b]) begin
      foreach (pass_last_write[p]) begin
        if (all_blocks[b].out_buffer == pass_buffer[p] && all_blocks[b].first_read >= 0
            && longint'(pass_first_write[p]) <= all_blocks[b].last_read
            && longint'(pass_last_write[p]) >= all_blocks[b].first_read) begin
          fail($sformatf("pass writes working buffer %0d while block %0d is output from it", pass_buffer[p],
                         all_blocks[b].serial));
        end
      end
    end
    note($sformatf("%0d passes, longest %0d cycles; %0d samples timed (%0d not), latency %0d and %0d cycles",
                   pass_last_write.size(), longest, latency_samples, latency_unclear, env_latency_max,
                   fcw_latency_max));
    note($sformatf("%0d FCW values, %0d block rate checks, %0d stream start checks, %0d LAST_RESULT checks",
                   fcw_checked, stream_checks, start_checks, results_checked));
    note($sformatf("%0d pll_ref edges through the PLL, %0d presetn falls checked", pll_ref_edges,
                   presetn_falls_checked));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  // One case from idle to drain at the fastest output rate
  task automatic run_case(input bench_case source, input int mode);
    if (source.blocks == 0) begin
      return;
    end
    note($sformatf("case %s, %0d blocks", source.name, source.blocks));
    apply_config(source, 1);
    set_rate(FAST_STEP, FAST_MODULUS, 1);
    fe_mode    = mode;
    fe_pause   = 0;
    results_on = 1;
    send_case(source);
    wait_sent(source.blocks * 6000 + 20000);
    wait_drained(20000);
    wait_results(3000);
    results_pause();
  endtask

  task automatic reset_between_cases();
    results_pause();
    pulse_rst_n();
    check_registers("after rst_n", 1);
  endtask

  // ----------------------------------------------------------------------
  // 1. Sustained workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    bench_case   workload = load_case("workload");
    bench_case   forced   = load_case("forced");
    longint      longest_block = 0;
    longint      power_from;
    longint      power_to;
    int          missing;
    longint      longest;
    logic [31:0] status;
    int          first_fast;

    if (workload.blocks == 0 || forced.blocks == 0) begin
      return;
    end
    set_taps(workload.taps);
    reset_shadow();

    // Line rate, the workload case as configured
    apply_config(workload, 1);
    set_rate(LINE_STEP, LINE_MODULUS, 1);
    results_on = 1;
    fe_mode    = FE_LINE;
    fe_pause   = 0;
    send_case(workload);

    // The forced set is written live now and committed once the last
    // line-rate block has started its passes.
    apply_config(forced, 0);
    set_rate(FAST_STEP, FAST_MODULUS, 0);
    wait_blocks(1, 20000);
    power_from = all_blocks[0].first_cycle + 9375;
    wait_blocks(workload.blocks, workload.blocks * 6000);
    power_to = all_blocks[workload.blocks - 1].last_cycle;
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_UNDERRUN]) begin
      fail("UNDERRUN at the line rate");
    end
    repeat (200) @(posedge clk);
    commit();

    // fe_valid held high, four passes forced, strobes four cycles apart
    first_fast = all_blocks.size();
    fe_mode = FE_HIGH;
    for (int b = 0; b < 7; b++) begin
      send_block(forced, b % forced.blocks);
    end
    wait_sent(7 * 6000 + 20000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_ACTIVE] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%08h after the drain", status));
    end

    for (int i = first_fast + 2; i < all_blocks.size(); i++) begin
      if (all_blocks[i].last_cycle - all_blocks[i - 1].last_cycle > longest_block) begin
        longest_block = all_blocks[i].last_cycle - all_blocks[i - 1].last_cycle;
      end
    end
    longest = longest_pass(missing);
    analyse_streams();
    $display("FIGURE block_cycles %0d", longest_block);
    $display("FIGURE pass_cycles %0d", longest);
    $display("FIGURE envelope_latency_cycles %0d", env_latency_max);
    $display("FIGURE fcw_latency_cycles %0d", fcw_latency_max);
    $display("FIGURE line_rate_from_ns %0d", longint'(real'(power_from) * period_ns));
    $display("FIGURE line_rate_to_ns %0d", longint'(real'(power_to) * period_ns));
  endtask

  // ----------------------------------------------------------------------
  // 2. Pass decisions and 3. flags
  // ----------------------------------------------------------------------

  task automatic test_cases(input string names [$]);
    foreach (names[i]) begin
      bench_case source = load_case(names[i]);
      if (i == 0) begin
        set_taps(source.taps);
        reset_shadow();
      end else begin
        reset_between_cases();
      end
      run_case(source, FE_HIGH);
    end
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // 4. Registers, commit status and lock
  // ----------------------------------------------------------------------

  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h034, 12'h038, 12'h03C, 12'h068, 12'h06C, 12'h070, 12'h0FC, 12'h100, 12'h800,
                                   12'hFFC};
    apb_result_t result;
    bench_case   source = load_case("spacing");

    if (source.blocks == 0) begin
      return;
    end
    set_taps(source.taps);
    reset_shadow();

    // Reset values
    check_registers("reset values", 1);
    reg_expect(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT");

    // Field widths, and reads of the live value
    for (int address = 0; address < 'h080; address += 4) begin
      int kind = register_kind(12'(address));
      if (kind == REG_RW || kind == REG_EMPTY) begin
        reg_write(12'(address), 32'hFFFF_FFFF);
        reg_expect(12'(address), shadow_read(12'(address)), 32'hFFFF_FFFF, "all ones");
        reg_write(12'(address), 32'h0);
        reg_expect(12'(address), 32'h0, 32'hFFFF_FFFF, "all zeros");
        reg_write(12'(address), random_word());
        reg_expect(12'(address), shadow_read(12'(address)), 32'hFFFF_FFFF, "pattern");
      end
    end

    // Read-only registers ignore writes without an error.
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_BLOCKS_DONE, 32'hFFFF);
    reg_write(ADDR_LAST_RESULT, 32'hFFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    check_registers("after writes to read-only registers", 1);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_transfer(1, unmapped[i], 32'hFFFF_FFFF, result);
      if (result.error !== 1'b1 || result.cut) begin
        fail($sformatf("write of unmapped 0x%03h without apb_pslverr", unmapped[i]));
      end
      apb_transfer(0, unmapped[i], 32'h0, result);
      if (result.error !== 1'b1 || result.data !== 32'h0 || result.cut) begin
        fail($sformatf("read of unmapped 0x%03h: apb_pslverr %b data 0x%08h", unmapped[i], result.error,
                       result.data));
      end
    end
    check_registers("after unmapped writes", 1);

    // apb_paddr[1:0] is ignored.
    reg_write(ADDR_FLOOR | 12'h3, 32'h0000_1357);
    reg_expect(ADDR_FLOOR, 32'h0000_1357, 32'hFFFF_FFFF, "write with apb_paddr[1:0] = 3");
    reg_expect(ADDR_FLOOR | 12'h2, 32'h0000_1357, 32'hFFFF_FFFF, "read with apb_paddr[1:0] = 2");

    // Back-to-back transfers, reads of one register right after a transfer
    // of another
    begin
      bit          burst_write   [$];
      logic [11:0] burst_address [$];
      logic [31:0] burst_data    [$];
      apb_result_t burst_results [$];
      logic [11:0] order [16] = '{ADDR_FLOOR, ADDR_CEILING, ADDR_CEILING, ADDR_FLOOR, ADDR_CEILING, ADDR_ID,
                                  ADDR_EVM_BUDGET, ADDR_ENV_SCALE, ADDR_EVM_BUDGET, 12'h034, ADDR_ENV_SCALE,
                                  12'h03C, ADDR_FLOOR, ADDR_COEFF, ADDR_COEFF + 12'h4, ADDR_COEFF};
      bit          writes [16] = '{1, 0, 1, 0, 0, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0};
      foreach (order[i]) begin
        burst_write.push_back(writes[i]);
        burst_address.push_back(order[i]);
        burst_data.push_back(32'h0000_1000 * 32'(i + 1) + 32'(random_range(0, 'hFFF)));
      end
      apb_back_to_back(burst_write, burst_address, burst_data, burst_results);
      if (burst_results.size() != burst_address.size()) begin
        fail($sformatf("%0d of %0d back-to-back transfers ended", burst_results.size(), burst_address.size()));
      end
      foreach (burst_results[i]) begin
        check_transfer(burst_write[i], burst_address[i], burst_results[i]);
        if (burst_write[i]) begin
          shadow_write(burst_address[i], burst_data[i], burst_results[i]);
        end else if (burst_results[i].data !== shadow_read(burst_address[i])) begin
          fail($sformatf("back-to-back read %0d of 0x%03h: 0x%08h, expected 0x%08h", i, burst_address[i],
                         burst_results[i].data, shadow_read(burst_address[i])));
        end
      end
      check_registers("after back-to-back transfers", 1);
    end

    // PLL configuration reaches cfg only at a commit.
    reg_write(ADDR_PLL_CONFIG, 32'h0000_00A5);
    repeat (20) @(posedge clk);
    if (pll_cfg_seen !== 8'h00) begin
      fail($sformatf("PLL cfg 0x%02h before a commit", pll_cfg_seen));
    end
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << STATUS_PENDING, "COMMIT_PENDING before a commit");
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << STATUS_PENDING, "COMMIT_PENDING after a write of GO = 0");
    repeat (20) @(posedge clk);
    if (pll_cfg_seen !== 8'h00) begin
      fail("PLL cfg changed at a write of GO = 0");
    end

    // A commit while idle stays pending until a block has loaded it.
    apply_config(source, 0);
    set_rate(FAST_STEP, FAST_MODULUS, 0);
    commit();
    repeat (20) @(posedge clk);
    if (pll_cfg_seen !== 8'hA5) begin
      fail($sformatf("PLL cfg 0x%02h after the commit, not 0xA5", pll_cfg_seen));
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'h1 << STATUS_PENDING, "COMMIT_PENDING after a commit");
    repeat (2000) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1 << STATUS_PENDING, "COMMIT_PENDING while idle");
    reg_write(ADDR_PLL_CONFIG, 32'h0000_005A);
    repeat (20) @(posedge clk);
    if (pll_cfg_seen !== 8'hA5) begin
      fail("PLL cfg follows a live write");
    end

    fe_mode    = FE_LINE;
    fe_pause   = 0;
    results_on = 1;
    send_block(source, 0);
    wait_samples(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1 << STATUS_PENDING, "COMMIT_PENDING after the stream start");
    wait_blocks(1, 20000);
    repeat (600) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << STATUS_PENDING, "COMMIT_PENDING after pass 1 has started");

    // Lock flag
    for (int i = 0; i < 4; i++) begin
      pll_lock_level = ~pll_lock_level;
      repeat (4) @(posedge clk);
      reg_expect(ADDR_STATUS, 32'(pll_lock_level) << STATUS_LOCK, 32'h1 << STATUS_LOCK, "PLL_LOCK");
    end
    pll_lock_level = 1'b1;
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, 32'h1 << STATUS_ACTIVE, "OUTPUT_ACTIVE with a block waiting");

    send_block(source, 1);
    wait_sent(20000);
    repeat (3000) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, 32'h1 << STATUS_ACTIVE, "OUTPUT_ACTIVE during output");
    wait_drained(20000);
    wait_results(3000);
    results_pause();
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_LOCK, 32'hB, "STATUS after the drain");
    reg_expect(ADDR_BLOCKS_DONE, 32'h2, 32'hFFFF_FFFF, "BLOCKS_DONE");
    check_registers("live registers after traffic", 0);
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // 5. Commits across block starts
  // ----------------------------------------------------------------------

  task automatic write_junk(input bit pass_fields_only);
    logic [11:0] fields [8] = '{ADDR_CONTROL, ADDR_FLOOR, ADDR_CEILING, ADDR_EVM_BUDGET, ADDR_ENV_SCALE,
                                ADDR_OUT_STEP, ADDR_OUT_MODULUS, ADDR_PLL_CONFIG};
    int          choice = random_range(0, (pass_fields_only ? 4 : 8) + coeff_count - 1);
    int          named  = pass_fields_only ? 4 : 8;
    if (choice < named) begin
      reg_write(fields[choice], random_word());
    end else begin
      reg_write(ADDR_COEFF + 12'(4 * (choice - named)), random_word());
    end
  endtask

  task automatic restore_pass_fields(input bench_case source);
    reg_write(ADDR_CONTROL, source.field(ADDR_CONTROL, reset_value(ADDR_CONTROL)));
    reg_write(ADDR_FLOOR, source.field(ADDR_FLOOR, reset_value(ADDR_FLOOR)));
    reg_write(ADDR_CEILING, source.field(ADDR_CEILING, reset_value(ADDR_CEILING)));
    reg_write(ADDR_EVM_BUDGET, source.field(ADDR_EVM_BUDGET, reset_value(ADDR_EVM_BUDGET)));
    for (int j = 0; j < coeff_count; j++) begin
      logic [11:0] address = ADDR_COEFF + 12'(4 * j);
      reg_write(address, source.field(address, reset_value(address)));
    end
  endtask

  bit junk_on = 0;

  task automatic test_commit();
    bench_case coefficients = load_case("coefficients");
    bench_case hamming      = load_case("hamming");
    bench_case forced       = load_case("forced");

    if (coefficients.blocks < 2 || hamming.blocks < 2 || forced.blocks == 0) begin
      return;
    end
    set_taps(coefficients.taps);
    reset_shadow();

    // Live writes without a commit reach no block, during input, passes and output.
    apply_config(coefficients, 0);
    reg_write(ADDR_PLL_CONFIG, 32'h0000_003C);
    set_rate(FAST_STEP, FAST_MODULUS, 1);
    fe_mode    = FE_HIGH;
    fe_pause   = 0;
    results_on = 1;
    send_case(coefficients);
    junk_on = 1;
    fork
      while (junk_on) begin
        write_junk(0);
        repeat (random_range(0, 40)) @(posedge pclk);
      end
    join_none
    wait_sent(40000);
    wait_drained(30000);
    junk_on = 0;
    wait_results(3000);
    results_pause();
    repeat (20) @(posedge pclk);
    if (pll_cfg_seen !== 8'h3C) begin
      fail($sformatf("PLL cfg 0x%02h after live writes, not 0x3C", pll_cfg_seen));
    end
    check_registers("live values after writes without a commit", 0);

    // A commit in a block's passes reaches only later blocks: junk is
    // committed after pass 1 has started and the case set again before the
    // passes end.
    reset_between_cases();
    apply_config(forced, 1);
    set_rate(FAST_STEP, FAST_MODULUS, 1);
    fe_mode    = FE_HIGH;
    fe_pause   = 0;
    results_on = 1;
    for (int b = 0; b < forced.blocks; b++) begin
      int taken = all_blocks.size();
      send_block(forced, b);
      wait_blocks(taken + 1, 20000);
      results_pause();
      #300.0;
      repeat (3) write_junk(1);
      reg_write(ADDR_CONTROL, 32'h0000_0002);
      commit();
      reg_expect(ADDR_STATUS, 32'h1, 32'h1 << STATUS_PENDING, "COMMIT_PENDING after a commit in the passes");
      restore_pass_fields(forced);
      commit();
      results_on = 1;
      while (results_done < b + 1) begin
        @(posedge clk);
      end
    end
    wait_drained(30000);
    wait_results(3000);
    results_pause();
    reg_expect(ADDR_STATUS, 32'h1, 32'h1 << STATUS_PENDING, "COMMIT_PENDING with no block after the last commit");

    // A commit during a block's output changes nothing in that block, and the
    // next block takes the whole new set. Of two commits before it, the
    // later one counts.
    reset_between_cases();
    apply_config(hamming, 1);
    set_rate(FAST_STEP, FAST_MODULUS, 1);
    results_on = 1;
    fe_mode    = FE_HIGH;
    fe_pause   = 0;
    send_block(hamming, 0);
    send_block(hamming, 1);
    wait_blocks(all_blocks.size() + 2, 20000);
    while (all_blocks[all_blocks.size() - 1].start_strobe < 0 || out_index < 100) begin
      @(posedge clk);
    end
    results_pause();
    apply_config(coefficients, 0);
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    commit();
    reg_write(ADDR_CONTROL, coefficients.field(ADDR_CONTROL, reset_value(ADDR_CONTROL)));
    commit();
    results_on = 1;
    send_block(coefficients, 0);
    send_block(coefficients, 1);
    wait_sent(30000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // 6. Front-end stalls and bursts, drain, underrun and rate changes
  // ----------------------------------------------------------------------

  task automatic test_stream();
    bench_case source = load_case("edge_guard");

    if (source.blocks < 4) begin
      fail("the stream test needs a case of four blocks");
      return;
    end
    set_taps(source.taps);
    reset_shadow();

    // A rate committed while idle applies from the stream start.
    apply_config(source, 1);
    set_rate(1, 5, 1);
    results_on = 1;
    fe_mode    = FE_HIGH;
    fe_pause   = 0;
    send_block(source, 0);
    send_block(source, 1);
    wait_sent(40000);
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, 32'h1 << STATUS_ACTIVE, "OUTPUT_ACTIVE in a stream");
    wait_drained(30000);
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << STATUS_ACTIVE) | (32'h1 << STATUS_UNDERRUN), "STATUS after the drain");

    // Line rate with a stalling and bursting front end, then a block that
    // stalls at fe_ for longer than a block
    set_rate(LINE_STEP, LINE_MODULUS, 1);
    fe_mode = FE_RANDOM;
    send_block(source, 2);
    send_block(source, 3);
    send_block(source, 0);
    wait_blocks(all_blocks.size() + 2, 20000);
    wait_samples(300);
    fe_pause = 1;
    while (ready_queue.size() > 0 || out_active) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_UNDERRUN, 32'h1 << STATUS_UNDERRUN, "UNDERRUN after a late block");
    fe_pause = 0;
    wait_sent(20000);
    reg_write(ADDR_STATUS, 32'h0000_000B);
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_UNDERRUN, 32'h1 << STATUS_UNDERRUN, "UNDERRUN after a write of 0");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_UNDERRUN);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1 << STATUS_UNDERRUN, "UNDERRUN after its W1C");
    wait_drained(30000);

    // A burst after idle at the fastest rate, committed while idle
    set_rate(FAST_STEP, FAST_MODULUS, 1);
    fe_mode = FE_HIGH;
    send_block(source, 1);
    send_block(source, 0);
    wait_sent(20000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << STATUS_ACTIVE) | (32'h1 << STATUS_UNDERRUN), "STATUS at the end");
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // 7. rst_n alone
  // ----------------------------------------------------------------------

  // A transfer with rst_n falling at an offset from its start, negative for before
  task automatic apb_under_rst_n(input bit write, input real offset_ns);
    apb_result_t result;
    logic [31:0] original = 32'h0000_2468;
    logic [31:0] data;

    reg_write(ADDR_FLOOR, original);
    @(posedge pclk);
    #0.1;
    fork
      begin
        if (offset_ns < 0.0) #(-offset_ns);
        apb_transfer(write, ADDR_FLOOR, 32'h0000_1357, result);
      end
      begin
        if (offset_ns > 0.0) #(offset_ns);
        pulse_rst_n();
      end
    join
    repeat (4) @(posedge pclk);
    if (result.cut) begin
      fail("transfer cut by rst_n");
    end else if (result.error === 1'b1 ? result.data !== 32'h0 : (!write && result.data !== original)) begin
      fail($sformatf("%s with rst_n at %0.1f ns: apb_pslverr %b data 0x%08h", write ? "write" : "read", offset_ns,
                     result.error, result.data));
    end
    reg_read(ADDR_FLOOR, data);
    if (data !== reset_value(ADDR_FLOOR)) begin
      fail($sformatf("FLOOR 0x%08h after rst_n at %0.1f ns into a %s", data, offset_ns, write ? "write" : "read"));
    end
  endtask

  // rst_n across two back-to-back transfers, so that the reset also meets a
  // setup phase that follows the previous acknowledge at once
  int back_to_back_split = 0;

  task automatic back_to_back_under_rst_n(input real offset_ns);
    bit          write   [$];
    logic [11:0] address [$];
    logic [31:0] data    [$];
    apb_result_t results [$];
    logic [31:0] original = 32'h0000_2468;
    logic [31:0] value    = 32'h0000_1357;
    logic [31:0] floor_value;

    write   = '{1'b1, 1'b0};
    address = '{ADDR_FLOOR, ADDR_FLOOR};
    data    = '{value, 32'h0};
    reg_write(ADDR_FLOOR, original);
    @(posedge pclk);
    #0.1;
    fork
      apb_back_to_back(write, address, data, results);
      begin
        #(offset_ns);
        pulse_rst_n();
      end
    join
    repeat (4) @(posedge pclk);
    if (results.size() != 2) begin
      fail($sformatf("%0d of 2 back-to-back transfers ended with rst_n at %0.1f ns", results.size(), offset_ns));
      return;
    end
    foreach (results[i]) begin
      if (results[i].waits < 3 || results[i].waits > 6) begin
        fail($sformatf("back-to-back transfer %0d with rst_n at %0.1f ns: apb_pready after %0d cycles", i,
                       offset_ns, results[i].waits));
      end
    end
    if (results[0].data !== 32'h0) begin
      fail($sformatf("write with rst_n at %0.1f ns: apb_prdata 0x%08h", offset_ns, results[0].data));
    end
    if (results[1].error === 1'b1 ? results[1].data !== 32'h0
        : (results[1].data !== reset_value(ADDR_FLOOR) && (results[0].error || results[1].data !== value))) begin
      fail($sformatf("read after a %s write with rst_n at %0.1f ns: apb_pslverr %b data 0x%08h",
                     results[0].error ? "failed" : "completed", offset_ns, results[1].error, results[1].data));
    end
    if (!results[0].error && results[1].error) begin
      back_to_back_split++;
    end
    reg_read(ADDR_FLOOR, floor_value);
    if (floor_value !== reset_value(ADDR_FLOOR)) begin
      fail($sformatf("FLOOR 0x%08h after rst_n at %0.1f ns into back-to-back transfers", floor_value, offset_ns));
    end
  endtask

  // In test_mode the domain's reset follows the pin, so fe_ready falls at the
  // first clk edge after rst_n falls and rises at the first edge after it rises.
  task automatic rst_n_in_test_mode(input bench_case source);
    real fell;

    test_mode = 1'b1;
    repeat (8) @(posedge clk);
    #0.2;
    if (fe_ready !== 1'b1) begin
      fail("fe_ready low in test_mode before rst_n");
    end
    rst_n = 1'b0;
    fell  = $realtime;
    @(posedge clk);
    #0.05;
    if (fe_ready !== 1'b0 || env_valid !== 1'b0 || env_data !== 12'h000) begin
      fail($sformatf("test_mode, first clk edge after rst_n fell: fe_ready %b env_valid %b env_data 0x%03h",
                     fe_ready, env_valid, env_data));
    end
    last_env = 12'h000;
    #(fell + reset_length_ns() - $realtime);
    rst_n = 1'b1;
    @(posedge clk);
    #0.05;
    if (fe_ready !== 1'b1) begin
      fail("test_mode: fe_ready not high at the first clk edge after rst_n rose");
    end
    sram_clear_history();
    repeat (8) @(posedge clk);
    repeat (6) @(posedge pclk);
    after_rst_n();
    check_registers("after rst_n in test_mode", 1);

    // One block through the design, then back to the functional mode
    apply_config(source, 1);
    results_on = 1;
    fe_mode    = FE_HIGH;
    fe_pause   = 0;
    send_block(source, 0);
    wait_sent(20000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();
    test_mode = 1'b0;
  endtask

  task automatic test_reset_clk();
    bench_case   source = load_case("spacing");
    apb_result_t result;
    real         fell;

    if (source.blocks == 0) begin
      return;
    end
    set_taps(source.taps);
    reset_shadow();

    // Mid-traffic: a block in its passes or output, the next half taken
    apply_config(source, 1);
    results_on = 1;
    fe_mode    = FE_LINE;
    fe_pause   = 0;
    send_case(source);
    send_case(source);
    wait_blocks(1, 20000);
    wait_samples(512);
    results_pause();
    pulse_rst_n();
    check_registers("after rst_n in traffic", 1);
    repeat (2000) @(posedge clk);
    if (fe_ready !== 1'b1) begin
      fail("fe_ready low after rst_n with every buffer free");
    end

    // The queue goes on with whole blocks once the case is set again.
    apply_config(source, 1);
    results_on = 1;
    fe_pause   = 0;
    wait_blocks(all_blocks.size() + 2, 20000);
    while (!out_active) begin
      @(posedge clk);
    end
    repeat (1500) @(posedge clk);

    // In mid-output, with blocks still queued at fe_
    results_pause();
    send_case(source);
    pulse_rst_n();
    check_registers("after rst_n in output", 1);
    apply_config(source, 1);
    results_on = 1;
    fe_pause   = 0;
    wait_sent(60000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();

    // rst_n while the writer's clock gate is shut inside a block
    send_block(source, 0);
    wait_samples(300);
    fe_pause = 1;
    repeat (400) @(posedge clk);
    pulse_rst_n();
    apply_config(source, 1);
    results_on = 1;
    fe_mode    = FE_HIGH;
    fe_pause   = 0;
    send_block(source, 1);
    wait_sent(20000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();

    // rst_n across every cycle of a transfer
    for (int step = 0; step < 40; step++) begin
      apb_under_rst_n(step % 2 == 1, -14.0 + 2.9 * real'(step));
    end

    // rst_n across back-to-back transfers
    for (int step = 0; step < 53; step++) begin
      back_to_back_under_rst_n(2.3 * real'(step));
    end
    note($sformatf("%0d back-to-back pairs with the write completed and the read failed", back_to_back_split));
    if (back_to_back_split == 0) begin
      fail("rst_n never met the second of two back-to-back transfers alone");
    end

    // Transfers that start in reset end with an error.
    for (int write = 0; write < 2; write++) begin
      fork
        pulse_rst_n();
        begin
          #30.0;
          apb_transfer(write[0], ADDR_CEILING, 32'h0000_0101, result);
          if (result.error !== 1'b1 || result.data !== 32'h0) begin
            fail($sformatf("%s in rst_n: apb_pslverr %b data 0x%08h", write ? "write" : "read", result.error,
                           result.data));
          end
        end
      join
      reg_expect(ADDR_CEILING, reset_value(ADDR_CEILING), 32'hFFFF_FFFF, "CEILING after a transfer in reset");
    end

    // Access in the first pclk cycle after rst_n ends
    for (int write = 0; write < 2; write++) begin
      bit expect_value;
      assert_rst_n(fell);
      #(fell + reset_length_ns() - $realtime);
      rst_n = 1'b1;
      fork
        begin
          @(posedge clk);
          clk_reset_release = longint'(bench_cycle);
          sram_clear_history();
        end
      join_none
      @(posedge pclk);
      #1.0;
      apb_transfer(write[0], ADDR_FLOOR, 32'h0000_0777, result, 1);
      repeat (8) @(posedge clk);
      after_rst_n();
      if (!write && (result.error ? result.data !== 32'h0 : result.data !== reset_value(ADDR_FLOOR))) begin
        fail($sformatf("first read after rst_n: apb_pslverr %b data 0x%08h", result.error, result.data));
      end
      expect_value = write && !result.error && !result.cut;
      if (expect_value) begin
        live_value[int'(ADDR_FLOOR)] = 32'h0000_0777;
      end
      reg_expect(ADDR_FLOOR, live_value[int'(ADDR_FLOOR)], 32'hFFFF_FFFF, "FLOOR after the first access");
      note($sformatf("first %s after rst_n: apb_pslverr %b", write ? "write" : "read", result.error));
    end

    // A sample offered in the first cycle after rst_n ends
    fe_mode  = FE_LINE;
    assert_rst_n(fell);
    send_block(source, 1);
    #(fell + reset_length_ns() - $realtime);
    release_rst_n();
    fe_pause = 0;
    repeat (8) @(posedge clk);
    repeat (6) @(posedge pclk);
    after_rst_n();
    apply_config(source, 1);
    results_on = 1;
    wait_sent(20000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();

    // rst_n in test_mode
    rst_n_in_test_mode(source);
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // 8. presetn alone
  // ----------------------------------------------------------------------

  // presetn falls in the cycle in which apb_pready is high, and the response
  // must go low at once.
  task automatic presetn_in_response(input bit write, input logic [11:0] address, input logic [31:0] value);
    apb_result_t result;
    apb_result_t taken;
    bit          expect_error = register_kind(address) == REG_NONE;
    logic [31:0] expect_data  = (write || expect_error) ? 32'h0 : shadow_read(address);
    fork
      apb_transfer(write, address, value, result);
      begin
        @(posedge apb_pready);
        #2.0;
        if (apb_pslverr !== expect_error || apb_prdata !== expect_data) begin
          fail($sformatf("%s of 0x%03h: apb_pslverr %b apb_prdata 0x%08h before presetn", write ? "write" : "read",
                         address, apb_pslverr, apb_prdata));
        end
        presetn = 1'b0;
        #0.01;
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
          fail($sformatf("%s of 0x%03h cut by presetn: apb_pready %b apb_pslverr %b apb_prdata 0x%08h",
                         write ? "write" : "read", address, apb_pready, apb_pslverr, apb_prdata));
        end
        #(reset_length_ns());
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
      end
    join
    if (!result.cut) begin
      fail($sformatf("%s of 0x%03h not cut by presetn in its response", write ? "write" : "read", address));
    end

    // The acknowledge was seen, so a mapped write has taken effect.
    taken       = result;
    taken.cut   = 0;
    taken.error = expect_error;
    if (write) begin
      shadow_write(address, value, taken);
    end
  endtask

  task automatic test_reset_apb();
    bench_case   source = load_case("hamming");
    logic [31:0] data;
    apb_result_t result;

    if (source.blocks == 0) begin
      return;
    end
    set_taps(source.taps);
    reset_shadow();

    // Blocks in flight are unaffected, and so is the result monitor's polling.
    apply_config(source, 1);
    fe_mode    = FE_LINE;
    fe_pause   = 0;
    results_on = 1;
    send_case(source);
    for (int i = 0; i < 4; i++) begin
      repeat (random_range(2000, 4000)) @(posedge clk);
      #0.7;
      pulse_presetn();
      check_known("after presetn");
    end
    wait_sent(40000);
    wait_drained(30000);
    wait_results(3000);
    results_pause();
    check_registers("registers after presetn", 0);

    // presetn across every cycle of a write and of a read
    for (int step = 0; step < 60; step++) begin
      bit          write  = step % 2 == 0;
      logic [31:0] original = 32'h0000_1000 + 32'(step);
      logic [31:0] value  = 32'h0000_2000 + 32'(step);
      reg_write(ADDR_CEILING, original);
      reg_write(ADDR_FLOOR, 32'h0000_0300 + 32'(step));
      @(posedge pclk);
      #0.3;
      fork
        apb_transfer(write, ADDR_CEILING, value, result);
        begin
          #(0.7 + 3.3 * real'(step / 2));
          pulse_presetn();
        end
      join
      apb_transfer(0, ADDR_CEILING, 32'h0, result);
      data = result.data;
      if (result.cut || result.error) begin
        fail($sformatf("read after presetn %0.1f ns into a %s: cut %b apb_pslverr %b", 0.7 + 3.3 * real'(step / 2),
                       write ? "write" : "read", result.cut, result.error));
      end else if (write ? (data !== original && data !== value) : data !== original) begin
        fail($sformatf("CEILING 0x%08h after presetn %0.1f ns into a %s", data, 0.7 + 3.3 * real'(step / 2),
                       write ? "write" : "read"));
      end
      live_value[int'(ADDR_CEILING)] = data;
      reg_expect(ADDR_FLOOR, 32'h0000_0300 + 32'(step), 32'hFFFF_FFFF, "the read after a cut transfer");
    end

    // presetn in the response cycle, with and without apb_pslverr
    presetn_in_response(1, 12'h038, 32'hFFFF_FFFF);
    presetn_in_response(0, 12'h03C, 32'h0);
    presetn_in_response(0, ADDR_CEILING, 32'h0);
    presetn_in_response(1, ADDR_FLOOR, 32'h0000_0456);
    reg_expect(ADDR_FLOOR, 32'h0000_0456, 32'hFFFF_FFFF, "FLOOR written before presetn cut its response");

    // Access in the first pclk cycle after presetn ends
    for (int write = 0; write < 2; write++) begin
      presetn = 1'b0;
      #(reset_length_ns());
      @(negedge pclk);
      presetn = 1'b1;
      apb_transfer(write[0], ADDR_EVM_BUDGET, 32'h0000_0BEE, result, 1);
      if (result.hung || result.cut || result.error) begin
        fail($sformatf("%s in the first pclk cycle after presetn: %s", write ? "write" : "read",
                       result.hung ? "no apb_pready" : result.cut ? "cut" : "apb_pslverr"));
      end else if (write) begin
        live_value[int'(ADDR_EVM_BUDGET)] = 32'h0000_0BEE;
      end else if (result.data !== live_value[int'(ADDR_EVM_BUDGET)]) begin
        fail($sformatf("first read after presetn: 0x%08h", result.data));
      end
      reg_expect(ADDR_EVM_BUDGET, live_value[int'(ADDR_EVM_BUDGET)], 32'hFFFF_FFFF, "after the first access");
    end
    check_registers("after the presetn sweep", 0);
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // 9. Both resets from a random state
  // ----------------------------------------------------------------------

  task automatic test_reset_both();
    bench_case source = load_case("zero_flag");
    bench_case other  = load_case("saturation");

    if (source.blocks == 0 || other.blocks == 0) begin
      return;
    end
    set_taps(source.taps);
    reset_shadow();

    for (int round = 0; round < 3; round++) begin
      int step;

      // Random rate, committed while the output is idle, because a rate
      // changed inside a stream may break the gap of four cycles. The later
      // random commits then find the same rate in the live registers.
      step = random_range(1, 4096);
      set_rate(step, step * random_range(4, 8), 1'b1);

      // Random traffic and register writes
      values_unchecked = 1;
      fe_mode    = FE_RANDOM;
      fe_pause   = 0;
      results_on = 0;
      for (int b = random_range(1, 3); b > 0; b--) begin
        send_block(random_range(0, 1) ? source : other, random_range(0, 1));
      end
      for (int w = random_range(5, 30); w > 0; w--) begin
        logic [11:0] address = 12'(4 * random_range(0, 31));
        if (address == ADDR_OUT_STEP || address == ADDR_OUT_MODULUS) begin
          address = ADDR_COMMIT;
        end
        reg_write(address, random_word());
        repeat (random_range(0, 300)) @(posedge clk);
      end
      repeat (random_range(100, 6000)) @(posedge clk);

      // Both resets at their minimum length, in a random order and overlap
      fork
        begin
          #(real'(random_range(0, 300)) / 10.0);
          pulse_rst_n();
        end
        begin
          #(real'(random_range(0, 300)) / 10.0 + 0.13);
          pulse_presetn();
        end
      join
      fe_queue.delete();
      values_unchecked = 0;
      repeat (20) @(posedge pclk);
      check_known("after both resets");
      check_registers("after both resets", 1);
      repeat (3000) @(posedge clk);
      if (fe_ready !== 1'b1) begin
        fail("fe_ready low after both resets");
      end

      // A clean case afterwards
      results_done = 0;
      run_case(round % 2 ? other : source, FE_HIGH);
    end
    analyse_streams();
  endtask

  // ----------------------------------------------------------------------
  // Run selection and watchdog
  // ----------------------------------------------------------------------

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":   limit_us = 200.0;
      "decisions":  limit_us = 150.0;
      "flags":      limit_us = 250.0;
      "registers":  limit_us = 100.0;
      "commit":     limit_us = 200.0;
      "stream":     limit_us = 150.0;
      "reset_clk":  limit_us = 200.0;
      "reset_apb":  limit_us = 100.0;
      "reset_both": limit_us = 200.0;
      default:      limit_us = 10.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  always @(posedge clk) begin
    if (errors > 30 && !finishing) begin
      finish_run();
    end
  end

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    power_up();
    case (test_name)
      "workload":   test_workload();
      "decisions":  begin
        names = '{"forced", "copy_pass", "pass_limit_0", "pass_limit_1", "budget_edge"};
        test_cases(names);
      end
      "flags":      begin
        names = '{"edge_guard", "zero_flag", "spacing", "hamming", "saturation", "coefficients", "extremes", "tap_weights"};
        test_cases(names);
      end
      "registers":  test_registers();
      "commit":     test_commit();
      "stream":     test_stream();
      "reset_clk":  test_reset_clk();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
