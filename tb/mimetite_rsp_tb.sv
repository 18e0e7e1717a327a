// ============================================================================
// mimetite_rsp_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module mimetite_rsp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h010;
  localparam logic [11:0] REG_TARGET_COUNT   = 12'h014;
  localparam logic [11:0] REG_DISCARD_COUNT  = 12'h018;
  localparam logic [11:0] REG_MEAS_COUNT     = 12'h01C;
  localparam logic [11:0] REG_SCALE          = 12'h020;
  localparam logic [11:0] REG_CFAR_FACTOR    = 12'h024;
  localparam logic [11:0] REG_CFAR_FLOOR     = 12'h028;
  localparam logic [11:0] REG_RANGE_BIN      = 12'h02C;
  localparam logic [11:0] REG_RANGE_PHASE    = 12'h030;
  localparam logic [11:0] REG_VELOCITY_BIN   = 12'h034;
  localparam logic [11:0] REG_VELOCITY_PHASE = 12'h038;
  localparam logic [11:0] REG_AZIMUTH_GAIN   = 12'h03C;
  localparam logic [11:0] REG_WINDOW         = 12'h400;

  localparam logic [31:0] ID_VALUE     = 32'h4D52_5350;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;

  // Status bits
  localparam logic [31:0] ST_DONE        = 32'h0000_0001;
  localparam logic [31:0] ST_OVERRUN     = 32'h0000_0002;
  localparam logic [31:0] ST_EARLY_START = 32'h0000_0004;
  localparam logic [31:0] ST_EXCESS      = 32'h0000_0008;
  localparam logic [31:0] ST_MBIST_ABORT = 32'h0000_0080;
  localparam logic [31:0] ST_BUSY        = 32'h0001_0000;
  localparam logic [31:0] ST_OPEN        = 32'h0002_0000;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_SCAN_MODE  = 4'b1010;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  // MBIST_STAT fields
  localparam int MBIST_DONE    = 0;
  localparam int MBIST_FAIL    = 1;
  localparam int MBIST_RUNNING = 26;

  // Minimum reset lengths and budgets
  localparam real PRESETN_LOW_NS = 80.0;
  localparam real TRST_LOW_NS    = 200.0;
  localparam real CORE_RESET_NS  = 120.0;
  localparam int  LATENCY_BUDGET = 8108;
  localparam int  FFT_CYCLES     = 4608;
  localparam int  CFAR_START     = 4628;  // clk cycles from the last sample word

  localparam int MAX_CFG = 1024;
  localparam int MAX_SMP = 4096;
  localparam int MAX_EXP = 256;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [1:0]  smp_tag;
  logic [63:0] smp_data;
  logic        tgt_valid;
  logic [63:0] tgt_data;
  logic        tgt_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mimetite_rsp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_tag     (smp_tag),
    .smp_data    (smp_data),
    .tgt_valid   (tgt_valid),
    .tgt_data    (tgt_data),
    .tgt_ready   (tgt_ready),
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
    .irq         (irq),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic judge;

  // A netlist with scan chains shows them at scan_out while the gated scan
  // enable is high, where the RTL ties scan_out low
  logic scan_chains_seen;

  always @(negedge clk) begin
    if (scan_en && scan_out !== 8'h00) scan_chains_seen = 1'b1;
  end

  rsp_tb_stream_check u_check (
    .clk         (clk),
    .pclk        (pclk),
    .tck         (tck),
    .judge       (judge),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .trst_n      (trst_n),
    .tgt_valid   (tgt_valid),
    .tgt_data    (tgt_data),
    .tgt_ready   (tgt_ready),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  string case_name;
  int    errors;
  logic  clk_held;
  logic  tck_held;
  real   clk_period_ns;
  real   clk_quarter_ns;
  real   pclk_offset_ns;
  real   tck_offset_ns;
  real   core_reset_ns;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns [%s/%s] %s", $realtime, test_name, case_name, message);
    if (errors >= 25) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A held clk ends its high phase and then stays low
  task automatic run_clk();
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || !clk_held) clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  endtask

  // A held tck stays low and resumes on its own grid
  task automatic run_tck();
    #(tck_offset_ns);
    forever begin
      if (!tck_held) tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  endtask

  // Inputs of the clk domain change a quarter period after the edge
  task automatic clk_step();
    @(posedge clk);
    #(clk_quarter_ns);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) clk_step();
  endtask

  task automatic pclk_wait(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1.0;
  endtask

  // Held clk, released for single edges. APB accesses and sample words need
  // a running clk and are not made meanwhile.
  task automatic clk_hold();
    clk_held = 1'b1;
    if (clk) @(negedge clk);
    #1.0;
  endtask

  task automatic clk_pulse(input int edges = 1);
    repeat (edges) begin
      clk_held = 1'b0;
      @(posedge clk);
      clk_held = 1'b1;
      @(negedge clk);
      #1.0;
    end
  endtask

  task automatic clk_release();
    clk_held = 1'b0;
    clk_step();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [71:0] cfg_lines [MAX_CFG];
  logic [71:0] smp_lines [MAX_SMP];
  logic [71:0] exp_lines [MAX_EXP];
  logic [71:0] time_lines [MAX_EXP];
  int          cfg_count;
  int          smp_count;
  int          exp_target_count;
  logic [31:0] exp_sticky;
  logic [15:0] window_image [256];

  // Unused entries keep bit 71, which no line of at most 17 digits can set.
  // Every case's vectors are in tests/cases.
  task automatic load_case(input string name);
    string prefix;
    int    exp_lines_count;

    case_name = name;
    prefix    = {"tests/cases/", name};
    for (int i = 0; i < MAX_CFG; i++) cfg_lines[i] = {1'b1, 71'd0};
    for (int i = 0; i < MAX_SMP; i++) smp_lines[i] = {1'b1, 71'd0};
    for (int i = 0; i < MAX_EXP; i++) exp_lines[i] = {1'b1, 71'd0};
    for (int i = 0; i < MAX_EXP; i++) time_lines[i] = {1'b1, 71'd0};
    $readmemh({prefix, ".cfg.hex"}, cfg_lines);
    $readmemh({prefix, ".smp.hex"}, smp_lines);
    $readmemh({prefix, ".exp.hex"}, exp_lines);
    $readmemh({prefix, ".time.hex"}, time_lines);

    cfg_count = 0;
    while (cfg_count < MAX_CFG && !cfg_lines[cfg_count][71]) cfg_count++;
    smp_count = 0;
    while (smp_count < MAX_SMP && !smp_lines[smp_count][71]) smp_count++;
    exp_lines_count = 0;
    while (exp_lines_count < MAX_EXP && !exp_lines[exp_lines_count][71]) exp_lines_count++;

    if (cfg_count == 0 || smp_count == 0 || exp_lines_count < 2) begin
      fail($sformatf("case %s: missing or empty file (cfg %0d, smp %0d, exp %0d lines)",
                     name, cfg_count, smp_count, exp_lines_count));
      $display("BENCH FAIL case files of %s not readable", name);
      $finish;
    end

    exp_target_count = int'(exp_lines[0][31:0]);
    exp_sticky       = {24'h0, exp_lines[1][7:0]};
    if (exp_lines_count != exp_target_count + 2 || exp_target_count > 64) begin
      fail($sformatf("case %s: exp file has %0d lines for %0d targets",
                     name, exp_lines_count, exp_target_count));
    end
    if (exp_target_count > 0 && (time_lines[exp_target_count - 1][71] || !time_lines[exp_target_count][71])) begin
      fail($sformatf("case %s: time file does not give %0d targets", name, exp_target_count));
    end
    if (cfg_lines[cfg_count - 1][43:32] != REG_CTRL) begin
      fail($sformatf("case %s: cfg does not end with CTRL", name));
    end

    for (int i = 0; i < cfg_count; i++) begin
      if (cfg_lines[i][43:32] >= REG_WINDOW && cfg_lines[i][43:32] < 12'h800) begin
        window_image[cfg_lines[i][41:34]] = cfg_lines[i][15:0];
      end
    end
    note($sformatf("case %s: %0d writes, %0d words, %0d targets, sticky %02h",
                   name, cfg_count, smp_count, exp_target_count, exp_sticky[7:0]));
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_cycles_min;
  int apb_cycles_max;
  int apb_strict;
  int samples_active;

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // The master follows presetn like the hub's own and drops the access
  task automatic apb_transfer(input  logic        write,
                              input  logic [11:0] addr,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output logic        error,
                              output int          cycles,
                              output logic        aborted);
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = 32'h0;
    cycles  = 0;

    @(posedge pclk);
    #1.0;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'h0;

    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      apb_idle();
      aborted = 1'b1;
      return;
    end
    #1.0;
    apb_penable = 1'b1;

    forever begin
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        apb_idle();
        aborted = 1'b1;
        return;
      end
      cycles++;
      if (apb_pready) break;
      if (cycles >= 80) begin
        fail($sformatf("APB %s %03h: no apb_pready after %0d cycles",
                       write ? "write" : "read", addr, cycles));
        apb_idle();
        aborted = 1'b1;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;

    @(posedge pclk or negedge presetn);
    #1.0;
    apb_idle();
  endtask

  // Access time is counted over the access phase, the ready cycle included.
  // Back-to-back, a request waits for the previous acknowledge to fall, and
  // the caller allows one more cycle than the stated range.
  task automatic check_access_time(input logic [11:0] addr, input int cycles, input int extra = 0);
    int limit;

    limit = ((addr >= REG_WINDOW && samples_active > 0) ? 7 : 6) + extra;
    if (cycles < apb_cycles_min) apb_cycles_min = cycles;
    if (cycles > apb_cycles_max) apb_cycles_max = cycles;
    if (apb_strict > 0 && (cycles < 4 || cycles > limit)) begin
      fail($sformatf("APB %03h took %0d cycles, outside 4 to %0d", addr, cycles, limit));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    logic        aborted;

    apb_transfer(1'b1, addr, data, rdata, error, cycles, aborted);
    if (aborted) begin
      fail($sformatf("APB write %03h aborted", addr));
    end else begin
      if (error) fail($sformatf("APB write %03h = %08h got apb_pslverr", addr, data));
      check_access_time(addr, cycles);
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic        error;
    int          cycles;
    logic        aborted;

    apb_transfer(1'b0, addr, 32'h0, data, error, cycles, aborted);
    if (aborted) begin
      fail($sformatf("APB read %03h aborted", addr));
    end else begin
      if (error) fail($sformatf("APB read %03h got apb_pslverr", addr));
      check_access_time(addr, cycles);
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;

    apb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("read %03h: expected %08h, seen %08h", addr, expected, data));
    end
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    logic        aborted;

    apb_transfer(write, addr, wdata, rdata, error, cycles, aborted);
    if (aborted || !error) begin
      fail($sformatf("APB %s %03h: expected apb_pslverr", write ? "write" : "read", addr));
    end
  endtask

  // A burst keeps apb_psel high from each access phase into the next setup phase
  localparam int BURST_MAX = 32;

  logic        burst_write  [BURST_MAX];
  logic [11:0] burst_addr   [BURST_MAX];
  logic [31:0] burst_wdata  [BURST_MAX];
  logic [31:0] burst_rdata  [BURST_MAX];
  logic        burst_error  [BURST_MAX];
  int          burst_cycles [BURST_MAX];

  task automatic apb_burst(input int count);
    @(posedge pclk);
    #1.0;
    for (int i = 0; i < count; i++) begin
      int cycles;

      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = burst_write[i];
      apb_paddr   = burst_addr[i];
      apb_pwdata  = burst_write[i] ? burst_wdata[i] : 32'h0;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;

      cycles = 0;
      forever begin
        @(negedge pclk);
        cycles++;
        if (apb_pready) break;
        if (cycles >= 80) begin
          fail($sformatf("burst access %0d to %03h: no apb_pready after %0d cycles", i, burst_addr[i], cycles));
          apb_idle();
          return;
        end
      end
      burst_rdata[i]  = apb_prdata;
      burst_error[i]  = apb_pslverr;
      burst_cycles[i] = cycles;
      @(posedge pclk);
      #1.0;
    end
    apb_idle();
  endtask

  // A response outside an access phase would complete an access that was never issued
  always @(negedge pclk) begin
    if (judge && presetn && apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access phase");
    end
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================

  real last_word_time;
  int  last_word_cycle;
  int  words_sent;

  // Called at a drive point, returns at the next one
  task automatic send_word(input logic [1:0] tag, input logic [63:0] data);
    smp_valid = 1'b1;
    smp_tag   = tag;
    smp_data  = data;
    @(posedge clk);
    last_word_time = $realtime;
    #(clk_quarter_ns);
    last_word_cycle = clk_count;
    smp_valid = 1'b0;
    smp_tag   = 2'($urandom);
    smp_data  = {$urandom, $urandom};
  endtask

  task automatic send_samples(input int first, input int count, input int stop_on_flag);
    samples_active++;
    clk_step();
    for (int i = first; i < first + count && i < smp_count; i++) begin
      if (stop_on_flag > 0 && stop_traffic > 0) break;
      send_word(smp_lines[i][65:64], smp_lines[i][63:0]);
      words_sent = i + 1;
      clk_wait(3);
    end
    samples_active--;
  endtask

  // ==========================================================================
  // Target sink
  // ==========================================================================

  logic [63:0] expected_targets [$];
  int          received_count;
  real         last_target_time;
  int          ready_mode;
  int          ready_left;
  int          ready_pattern;
  int          stop_traffic;
  int          clk_count;
  int          target_cycles [$];
  int          sink_collect;
  logic [63:0] collected_targets [$];

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // Random mode mixes long stalls, bursts and per-cycle coin tosses
  task automatic run_ready();
    forever begin
      clk_step();
      case (ready_mode)
        READY_HIGH: tgt_ready = 1'b1;
        READY_LOW:  tgt_ready = 1'b0;
        default: begin
          if (ready_left == 0) begin
            ready_pattern = int'($urandom_range(0, 5));
            ready_left    = (ready_pattern == 1) ? int'($urandom_range(50, 400))
                                                 : int'($urandom_range(4, 80));
          end
          ready_left--;
          case (ready_pattern)
            0:       tgt_ready = 1'b1;
            1:       tgt_ready = 1'b0;
            2:       tgt_ready = ~tgt_ready;
            3:       tgt_ready = ($urandom_range(0, 3) == 0);
            4:       tgt_ready = ($urandom_range(0, 3) != 0);
            default: tgt_ready = $urandom_range(0, 1) == 1;
          endcase
        end
      endcase
    end
  endtask

  always @(posedge clk) clk_count++;

  // Values at mid-cycle are the ones of the next edge, where the word moves
  always @(negedge clk) begin
    if (judge && rst_n && tgt_valid && tgt_ready) begin
      received_count++;
      last_target_time = $realtime + clk_period_ns / 2.0;
      target_cycles.push_back(clk_count);
      if (sink_collect > 0) begin
        collected_targets.push_back(tgt_data);
      end else if (expected_targets.size() == 0) begin
        fail($sformatf("unexpected target %016h", tgt_data));
      end else begin
        logic [63:0] expected;
        expected = expected_targets.pop_front();
        if (tgt_data !== expected) begin
          fail($sformatf("target %0d: expected %016h, seen %016h",
                         received_count, expected, tgt_data));
        end
      end
    end
  end

  // ==========================================================================
  // TAP
  // ==========================================================================

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  int         tap_abort;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Reference state of the TAP, and tdo held low outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (judge && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo high in TAP state %s", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo gate edges. The constraints drop the setup check from the TAP state
  // bit that gates tdo, which is sound only while the tdo flop holds 0
  // wherever that bit changes: at the rising edge into Update-DR or
  // Update-IR, and from the rising edge out of Capture-DR or Capture-IR to
  // the next falling edge.
  logic tdo_gate_opened;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_gate_opened = 1'b0;
    end else begin
      if (judge && tms && tdo !== 1'b0
          && (tap_state == TAP_EXIT1_DR || tap_state == TAP_EXIT2_DR
              || tap_state == TAP_EXIT1_IR || tap_state == TAP_EXIT2_IR)) begin
        fail($sformatf("tdo %b at the edge from %s into Update", tdo, tap_state.name()));
      end
      tdo_gate_opened = judge && (tap_state == TAP_CAPTURE_DR || tap_state == TAP_CAPTURE_IR);
    end
  end

  always @(tdo) begin
    if (judge && tdo_gate_opened && tdo !== 1'b0) fail("tdo rose after the edge out of Capture");
  end

  always @(negedge tck) begin
    if (judge && tdo_gate_opened && tdo !== 1'b0) fail("tdo high at the falling edge after Capture");
    tdo_gate_opened = 1'b0;
  end

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    data_out = 1'b0;
    if (tap_abort > 0) return;
    @(negedge tck);
    #1.0;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #1.0;
  endtask

  // Parks tck low after its current or next falling edge. tap_step waits
  // for a falling edge, so it is not called until tck_release, and the
  // first rising edge after the release takes tms as it stands.
  task automatic tck_hold();
    tck_held = 1'b1;
    if (tck) @(negedge tck);
    #1.0;
  endtask

  task automatic tck_release();
    tck_held = 1'b0;
  endtask

  task automatic tap_goto_idle();
    logic unused;

    if (tap_state == TAP_RESET) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic unused;

    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_bypass_shift_dr();
    logic unused;

    tap_load_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Shift-DR, five tck cycles with tms high reach Test-Logic-Reset at
  // the fifth rising edge, and tck is parked after the fifth falling edge
  task automatic tap_reset_by_tms_parked();
    logic unused;

    repeat (5) tap_step(1'b1, 1'b0, unused);
    tck_hold();
    if (tap_state != TAP_RESET) fail("reference TAP model not in Test-Logic-Reset");
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;

    tap_goto_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;

    tap_shift_ir(code, captured);
    if (tap_abort == 0 && captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured));
    end
  endtask

  task automatic tap_shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic unused;

    data_out = 32'h0;
    tap_goto_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_expect_idcode(input string label);
    logic [31:0] captured;

    tap_shift_dr(32'h0, 32, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", label, captured, IDCODE_VALUE));
    end
  endtask

  // A bypass register captures 0 and delays tdi by one tck
  task automatic tap_expect_bypass(input string label);
    logic [31:0] pattern;
    logic [31:0] captured;

    pattern = {23'h0, 9'($urandom)};
    tap_shift_dr(pattern, 10, captured);
    if (captured[0] !== 1'b0 || captured[9:1] !== pattern[8:0]) begin
      fail($sformatf("%s: bypass gave %03h for %03h", label, captured[9:0], pattern[8:0]));
    end
  endtask

  task automatic tap_set_bit(input logic [3:0] code, input logic value, output logic previous);
    logic [31:0] captured;

    tap_load_ir(code);
    tap_shift_dr({31'h0, value}, 1, captured);
    previous = captured[0];
  endtask

  // trst_n low for its minimum, released 5 ns after a falling tck edge
  task automatic pulse_tap_reset();
    trst_n = 1'b0;
    #(TRST_LOW_NS);
    @(negedge tck);
    #5.0;
    trst_n = 1'b1;
  endtask

  task automatic mbist_set(input logic value);
    logic previous;

    tap_set_bit(IR_MBIST_CTRL, value, previous);
  endtask

  task automatic mbist_read_status(output logic [31:0] status);
    tap_load_ir(IR_MBIST_STAT);
    tap_shift_dr(32'h0, 32, status);
  endtask

  // Capture-DR of MBIST_STAT with a single held-clk edge between the
  // Select-DR and Capture-DR edges, too late for the status synchronizer.
  // The TAP starts in Run-Test/Idle with MBIST_STAT loaded.
  task automatic mbist_capture_late(output logic [31:0] status);
    logic unused;

    status = 32'h0;
    tap_step(1'b1, 1'b0, unused);
    clk_pulse();
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) tap_step(i == 31, 1'b0, status[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Polls until done and checks a clean result. The caller starts MBIST just
  // before, so the first poll must already find it running.
  task automatic mbist_wait_pass(input string label);
    logic [31:0] status;
    int          polls;

    polls = 0;
    tap_load_ir(IR_MBIST_STAT);
    forever begin
      tap_shift_dr(32'h0, 32, status);
      polls++;
      if (status[MBIST_DONE]) break;
      if (status !== (32'h1 << MBIST_RUNNING)) begin
        fail($sformatf("%s: MBIST_STAT %08h before done, expected running only", label, status));
      end
      if (polls > 40) begin
        fail($sformatf("%s: MBIST not done, MBIST_STAT %08h", label, status));
        return;
      end
    end
    if (polls < 2) fail($sformatf("%s: MBIST done at the first poll, running never seen", label));
    if (status[MBIST_FAIL] || status[13:2] != 12'h0 || status[MBIST_RUNNING]) begin
      fail($sformatf("%s: MBIST_STAT %08h, expected done without fail", label, status));
    end

    tap_shift_dr(32'h0, 32, status);
    if (status[MBIST_DONE] !== 1'b1 || status[MBIST_RUNNING] !== 1'b0) begin
      fail($sformatf("%s: MBIST_STAT %08h on the poll after done", label, status));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(PRESETN_LOW_NS);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #300.0;
    fork
      begin
        clk_step();
        rst_n = 1'b1;
      end
      begin
        pclk_wait(1);
        presetn = 1'b1;
      end
      begin
        @(negedge tck);
        #5.0;
        trst_n = 1'b1;
      end
    join
    clk_wait(12);
    pclk_wait(4);
    judge = 1'b1;
  endtask

  // ==========================================================================
  // Measurements
  // ==========================================================================

  int meas_expected;

  task automatic apply_config(input int with_window, input int with_fields = 1);
    for (int i = 0; i < cfg_count; i++) begin
      logic [11:0] addr;

      addr = cfg_lines[i][43:32];
      if (addr >= REG_WINDOW ? with_window > 0 : (addr == REG_CTRL || with_fields > 0)) begin
        apb_write(addr, cfg_lines[i][31:0]);
      end
    end
  endtask

  // Working configuration fields, SCALE to AZIMUTH_GAIN
  logic [31:0] staged_fields [8];

  task automatic stage_case_fields();
    for (int i = 0; i < cfg_count; i++) begin
      logic [11:0] addr;

      addr = cfg_lines[i][43:32];
      if (addr >= REG_SCALE && addr <= REG_AZIMUTH_GAIN) staged_fields[(addr - REG_SCALE) >> 2] = cfg_lines[i][31:0];
    end
  endtask

  task automatic write_fields(input logic [31:0] fields [8]);
    foreach (fields[i]) apb_write(REG_SCALE + 12'(4 * i), fields[i]);
  endtask

  task automatic expect_case_targets();
    for (int i = 0; i < exp_target_count; i++) expected_targets.push_back(exp_lines[i + 2][63:0]);
    target_cycles.delete();
  endtask

  // With tgt_ready held high, each target leaves in its cycle of the
  // back-end timing, counted from the first target of the measurement
  task automatic check_target_cycles();
    if (target_cycles.size() != exp_target_count) begin
      fail($sformatf("%0d target cycles recorded for %0d targets", target_cycles.size(), exp_target_count));
      return;
    end
    for (int i = 0; i < exp_target_count; i++) begin
      int seen;

      seen = target_cycles[i] - target_cycles[0];
      if (seen != int'(time_lines[i][31:0])) begin
        fail($sformatf("target %0d left %0d cycles after the first, expected %0d",
                       i, seen, int'(time_lines[i][31:0])));
      end
    end
  endtask

  // Waits for DONE with the buffers free, and for every queued target unless stalled
  task automatic wait_measurement(input int timeout_cycles, input int wait_targets = 1);
    logic [31:0] status;
    real         deadline;

    deadline = $realtime + timeout_cycles * clk_period_ns;
    forever begin
      if (wait_targets == 0 || expected_targets.size() == 0) begin
        apb_read(REG_STATUS, status);
        if ((status & ST_DONE) != 0 && (status & ST_BUSY) == 0) break;
      end else begin
        clk_wait(64);
      end
      if ($realtime > deadline) begin
        apb_read(REG_STATUS, status);
        fail($sformatf("measurement not complete: %0d targets missing, STATUS %08h",
                       expected_targets.size(), status));
        if (wait_targets > 0) expected_targets.delete();
        break;
      end
    end
  endtask

  task automatic check_result(input logic [31:0] sticky, input int drops, input int targets);
    apb_expect(REG_STATUS, sticky);
    apb_expect(REG_TARGET_COUNT, targets);
    apb_expect(REG_DROP_COUNT, drops);
    apb_expect(REG_MEAS_COUNT, meas_expected);
  endtask

  task automatic clear_status();
    apb_write(REG_STATUS, 32'hFF);
    apb_write(REG_DROP_COUNT, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
  endtask

  // Configure, send, collect and check one case with the sink as it stands
  task automatic run_case(input string name, input int timeout_cycles);
    load_case(name);
    apply_config(1);
    expect_case_targets();
    send_samples(0, smp_count, 0);
    wait_measurement(timeout_cycles);
    meas_expected++;
    check_result(exp_sticky, 0, exp_target_count);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int  latency;
    real fft_start;

    ready_mode = READY_HIGH;
    run_case("workload", 3 * LATENCY_BUDGET);
    if (exp_target_count != 64) fail($sformatf("workload has %0d targets, not 64", exp_target_count));
    check_target_cycles();

    if (errors > 0) return;
    latency   = int'((last_target_time - last_word_time) / clk_period_ns);
    fft_start = last_word_time + 8 * clk_period_ns;
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE fft_start_ns %0d", longint'(fft_start));
    $display("FIGURE fft_end_ns %0d", longint'(fft_start + FFT_CYCLES * clk_period_ns));
    if (latency > LATENCY_BUDGET) note($sformatf("latency %0d over the budget of %0d", latency, LATENCY_BUDGET));
  endtask

  // --------------------------------------------------------------------------
  // scenes
  // --------------------------------------------------------------------------

  // Every case but the first gets its configuration fields during the FFT of
  // the one before, and every case sees stray values written while its words
  // arrive. Neither write may reach the measurement in progress.
  task automatic test_scenes();
    string       names [9];
    logic [31:0] stray [8];
    logic [31:0] status;

    names = '{"random1", "random2", "overflow", "random3", "edge", "edge_low", "multimatch", "floor", "handover"};
    stray = '{32'h000, 32'hFF, 32'h1FFFF, 32'h1234, 32'h8000, 32'h7FFF, 32'hC3C3, 32'h0001};
    ready_mode = READY_HIGH;
    foreach (names[i]) begin
      if (i + 1 < $size(names)) begin
        load_case(names[i + 1]);
        stage_case_fields();
      end
      load_case(names[i]);
      apply_config(1, i == 0);
      expect_case_targets();
      words_sent = 0;
      fork
        send_samples(0, smp_count, 0);
        begin
          while (words_sent < 300) clk_step();
          write_fields(stray);
          apb_read(REG_STATUS, status);
          if ((status & ST_OPEN) == 0) fail($sformatf("stray fields not written during input, STATUS %08h", status));
        end
      join

      if (i + 1 < $size(names)) begin
        clk_wait(100);
        write_fields(staged_fields);
        apb_read(REG_STATUS, status);
        if ((status & ST_BUSY) == 0) fail($sformatf("next fields not written during the FFT, STATUS %08h", status));
      end
      wait_measurement(3 * LATENCY_BUDGET);
      meas_expected++;
      check_result(exp_sticky, 0, exp_target_count);
      check_target_cycles();
      clear_status();
    end
  endtask

  // --------------------------------------------------------------------------
  // threshold
  // --------------------------------------------------------------------------

  // Cells of both ramps at 0.94 and 1.06 times the CA-CFAR threshold, above
  // the floor and with a factor of 4.5, whose two nibbles each make a
  // partial product of the threshold. Only the cells above it are peaks and
  // pair into targets; a threshold off by one partial product adds or loses
  // a target.
  task automatic test_threshold();
    ready_mode = READY_HIGH;
    run_case("threshold", 3 * LATENCY_BUDGET);
    check_target_cycles();
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [31:0] status;
    int          first_received;

    // Random consumer on one measurement
    ready_mode = READY_RANDOM;
    run_case("workload", 40 * LATENCY_BUDGET);
    clear_status();

    // Stalled consumer: the first list fills, the second measurement waits
    ready_mode = READY_LOW;
    apply_config(1);
    expect_case_targets();
    send_samples(0, smp_count, 0);
    wait_measurement(3 * LATENCY_BUDGET, 0);
    meas_expected++;
    if (!tgt_valid) fail("no target presented to a stalled consumer");
    apb_write(REG_STATUS, 32'hFF);

    first_received = received_count;
    expect_case_targets();
    send_samples(0, smp_count, 0);
    clk_wait(100);

    // Words of a third measurement meet busy buffers
    send_samples(0, 64, 0);
    clk_wait(LATENCY_BUDGET);
    apb_read(REG_STATUS, status);
    if ((status & ST_BUSY) == 0 || (status & ST_DONE) != 0) begin
      fail($sformatf("second measurement not held by the full list, STATUS %08h", status));
    end
    if (received_count != first_received) fail("target accepted with tgt_ready low");

    ready_mode = READY_RANDOM;
    wait_measurement(60 * LATENCY_BUDGET);
    meas_expected++;
    check_result(exp_sticky | ST_OVERRUN, 64, exp_target_count);
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  task automatic expect_reset_registers();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_DROP_COUNT, 32'h0);
    apb_expect(REG_TARGET_COUNT, 32'h0);
    apb_expect(REG_DISCARD_COUNT, 32'h0);
    apb_expect(REG_MEAS_COUNT, 32'h0);
    apb_expect(REG_SCALE, 32'h1FF);
    apb_expect(REG_CFAR_FACTOR, 32'h30);
    apb_expect(REG_CFAR_FLOOR, 32'h100);
  endtask

  // Core reset at a drive point, after which the stream checks restart
  task automatic core_reset_mid_traffic(input string label);
    clk_step();
    pulse_core_reset();
    expected_targets.delete();
    if (tgt_valid) fail($sformatf("%s: tgt_valid still high after the core reset", label));
    clk_wait(3);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic        error;
    int          cycles;
    logic        aborted;
    int          target_mark;

    ready_mode = READY_HIGH;
    load_case("workload");
    apply_config(1);

    // During sample input
    stop_traffic = 0;
    fork
      send_samples(0, smp_count, 1);
      begin
        clk_wait(300 * 4);
        stop_traffic = 1;
        core_reset_mid_traffic("input");

        // First cycle after the reset ends
        fork
          send_word(2'b10, smp_lines[0][63:0]);
          begin
            apb_transfer(1'b0, REG_ID, 32'h0, data, error, cycles, aborted);
            if (aborted || (!error && data !== ID_VALUE)) begin
              fail($sformatf("read right after the reset: %08h, pslverr %0b", data, error));
            end
          end
        join

        // Further words meet RUN = 0
        stop_traffic = 0;
        send_samples(300, 40, 0);
      end
    join
    pclk_wait(8);
    expect_reset_registers();

    // During the FFT
    apply_config(0);
    expect_case_targets();
    send_samples(0, smp_count, 0);
    clk_wait(1000);
    core_reset_mid_traffic("FFT");
    clk_wait(LATENCY_BUDGET);
    pclk_wait(8);
    expect_reset_registers();

    // During target output
    apply_config(0);
    expect_case_targets();
    target_mark = received_count;
    send_samples(0, smp_count, 0);
    while (received_count < target_mark + 10) clk_step();
    ready_mode = READY_LOW;
    clk_wait(100);
    if (!tgt_valid) fail("no target presented before the output reset");
    core_reset_mid_traffic("output");
    ready_mode = READY_HIGH;
    clk_wait(3000);
    pclk_wait(8);
    expect_reset_registers();

    // Full function with the kept window
    apply_config(0);
    expect_case_targets();
    send_samples(0, smp_count, 0);
    wait_measurement(3 * LATENCY_BUDGET);
    meas_expected = 1;
    check_result(exp_sticky, 0, exp_target_count);

    // Reset in each pclk cycle of a handshake
    for (int cycle = 0; cycle < 9; cycle++) begin
      logic [7:0]  index;
      logic [15:0] fresh;
      logic [31:0] seen;

      index = 8'(cycle * 29 + 3);
      fresh = ~window_image[index];
      fork
        begin
          apb_transfer(1'b1, REG_WINDOW + {2'b00, index, 2'b00}, {16'h0, fresh}, data, error, cycles, aborted);
        end
        begin
          @(posedge pclk);
          repeat (cycle) @(posedge pclk);
          #5.0;
          pulse_core_reset();
        end
      join
      if (aborted) fail($sformatf("window write with reset in cycle %0d aborted", cycle));
      pclk_wait(10);
      apb_read(REG_WINDOW + {2'b00, index, 2'b00}, seen);
      if (error ? (seen[15:0] !== window_image[index])
                : (seen[15:0] !== window_image[index] && seen[15:0] !== fresh)) begin
        fail($sformatf("window write with reset in cycle %0d: old %04h, new %04h, seen %04h, pslverr %0b",
                       cycle, window_image[index], fresh, seen[15:0], error));
      end
      window_image[index] = seen[15:0];

      fork
        begin
          apb_transfer(1'b0, REG_WINDOW + {2'b00, index, 2'b00}, 32'h0, data, error, cycles, aborted);
        end
        begin
          @(posedge pclk);
          repeat (cycle) @(posedge pclk);
          #5.0;
          pulse_core_reset();
        end
      join
      if (aborted || (!error && data !== {16'h0, window_image[index]})) begin
        fail($sformatf("window read with reset in cycle %0d: %08h, pslverr %0b", cycle, data, error));
      end
      pclk_wait(10);

      fork
        begin
          apb_transfer(1'b0, REG_ID, 32'h0, data, error, cycles, aborted);
        end
        begin
          @(posedge pclk);
          repeat (cycle) @(posedge pclk);
          #5.0;
          pulse_core_reset();
        end
      join
      if (aborted || (!error && data !== ID_VALUE)) begin
        fail($sformatf("ID read with reset in cycle %0d: %08h, pslverr %0b", cycle, data, error));
      end
      pclk_wait(10);
    end
    apb_expect(REG_ID, ID_VALUE);

    // Rows not written in the loop above keep their old coefficients
    for (int i = 0; i < 256; i++) apb_expect(REG_WINDOW + 12'(4 * i), {16'h0, window_image[i]});
  endtask

  // --------------------------------------------------------------------------
  // reset_apb
  // --------------------------------------------------------------------------

  task automatic apb_reset_in_handshake(input int cycle, input logic write, input logic [11:0] addr,
                                        input logic [31:0] wdata);
    logic [31:0] data;
    logic        error;
    int          cycles;
    logic        aborted;

    fork
      apb_transfer(write, addr, wdata, data, error, cycles, aborted);
      begin
        @(posedge pclk);
        repeat (cycle) @(posedge pclk);
        #5.0;
        presetn = 1'b0;
        #0.5;
        if (apb_pready || irq) fail($sformatf("apb_pready or irq high with presetn low (cycle %0d)", cycle));
        #(PRESETN_LOW_NS - 0.5);
        presetn = 1'b1;
      end
    join
    if (!aborted) begin
      if (error) fail($sformatf("access completed before presetn with pslverr (cycle %0d)", cycle));
      if (!write && data !== ID_VALUE) fail($sformatf("ID read %08h before presetn (cycle %0d)", data, cycle));
    end

    // Setup phase right after the release waits and is served
    apb_transfer(1'b0, REG_ID, 32'h0, data, error, cycles, aborted);
    if (aborted || error || data !== ID_VALUE) begin
      fail($sformatf("first read after presetn: %08h, pslverr %0b, aborted %0b", data, error, aborted));
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;

    ready_mode = READY_HIGH;
    load_case("workload");
    apply_config(1);

    // A sticky bit with its enable keeps irq high
    clk_step();
    send_word(2'b00, 64'h0);
    apb_write(REG_IRQ_ENABLE, 32'h08);
    pclk_wait(6);
    if (!irq) fail("irq low with EXCESS enabled");

    expect_case_targets();
    fork
      send_samples(0, smp_count, 0);
      begin
        previous = 32'h08;
        for (int cycle = 0; cycle < 9; cycle++) begin
          value = (previous == 32'h08) ? 32'h88 : 32'h08;
          apb_reset_in_handshake(cycle, 1'b1, REG_IRQ_ENABLE, value);
          apb_read(REG_IRQ_ENABLE, data);
          if (data !== previous && data !== value) begin
            fail($sformatf("IRQ_ENABLE %08h after presetn, expected %08h or %08h", data, previous, value));
          end
          previous = data;
          apb_reset_in_handshake(cycle, 1'b0, REG_ID, 32'h0);
          pclk_wait(4);
          if (!irq) fail($sformatf("irq not restored after presetn (cycle %0d)", cycle));
        end

        // Reset with the bus idle. The first access after it may wait for the synchronizer.
        pclk_wait(3);
        pulse_apb_reset();
        begin
          logic        error;
          int          cycles;
          logic        aborted;

          apb_transfer(1'b0, REG_ID, 32'h0, data, error, cycles, aborted);
          if (aborted || error || data !== ID_VALUE) begin
            fail($sformatf("read after an idle presetn: %08h, pslverr %0b", data, error));
          end
        end
        apb_expect(REG_ID, ID_VALUE);
      end
    join
    wait_measurement(3 * LATENCY_BUDGET);
    meas_expected++;
    check_result(exp_sticky | ST_EXCESS, 1, exp_target_count);
  endtask

  // --------------------------------------------------------------------------
  // reset_all
  // --------------------------------------------------------------------------

  int tap_traffic_running;
  int apb_traffic_running;

  task automatic random_apb_traffic();
    logic [31:0] data;
    logic        error;
    int          cycles;
    logic        aborted;
    logic [11:0] addr;

    apb_traffic_running = 1;
    while (stop_traffic == 0) begin
      addr = 12'($urandom_range(0, 15) * 4);
      if ($urandom_range(0, 3) == 0) begin
        apb_transfer(1'b1, REG_IRQ_ENABLE, $urandom, data, error, cycles, aborted);
      end else begin
        apb_transfer(1'b0, addr, 32'h0, data, error, cycles, aborted);
      end
    end
    apb_traffic_running = 0;
  endtask

  task automatic random_tap_traffic(input int allow_mbist);
    logic [31:0] data;
    logic [3:0]  codes [5];

    codes = '{IR_IDCODE, IR_MBIST_STAT, IR_BYPASS, 4'b0110, IR_MBIST_CTRL};
    tap_traffic_running = 1;
    while (stop_traffic == 0) begin
      logic [3:0] code;
      logic [3:0] captured;

      code = codes[$urandom_range(0, allow_mbist > 0 ? 4 : 3)];
      tap_shift_ir(code, captured);
      if (code == IR_MBIST_CTRL) begin
        tap_shift_dr({31'h0, $urandom_range(0, 7) == 0}, 1, data);
      end else begin
        tap_shift_dr($urandom, int'($urandom_range(1, 32)), data);
      end
    end
    tap_traffic_running = 0;
  endtask

  // Rounds end in sample input, in the FFT, in target output and in MBIST
  task automatic test_reset_all();
    int stop_point;
    int target_mark;

    load_case("workload");
    for (int round = 0; round < 4; round++) begin
      apply_config(1);
      expect_case_targets();
      ready_mode   = READY_RANDOM;
      stop_traffic = 0;
      target_mark  = received_count + int'($urandom_range(1, 40));
      case (round)
        0:       stop_point = int'($urandom_range(100, 4000));
        1:       stop_point = int'($urandom_range(4200, 4096 + FFT_CYCLES));
        2:       stop_point = 0;
        default: stop_point = int'($urandom_range(200, 2500));
      endcase
      fork
        send_samples(0, smp_count, 1);
        random_apb_traffic();
      join_none
      if (round < 3) begin
        fork
          random_tap_traffic((round < 2) ? 1 : 0);
        join_none
      end
      if (round == 2) begin
        while (received_count < target_mark && stop_point < 4096 + 3 * LATENCY_BUDGET) begin
          clk_step();
          stop_point++;
        end
      end else if (round == 3) begin
        clk_wait(400 * 4);
        mbist_set(1'b1);
        clk_wait(stop_point);
      end else begin
        clk_wait(stop_point);
      end
      note($sformatf("round %0d: reset after %0d cycles, %0d targets received",
                     round, stop_point, received_count));

      // All three resets from one instant, each at its own minimum length
      @(negedge tck);
      #5.0;
      stop_traffic = 1;
      tap_abort    = 1;
      tms          = 1'b0;
      expected_targets.delete();
      fork
        begin
          presetn = 1'b0;
          #(PRESETN_LOW_NS);
          presetn = 1'b1;
        end
        begin
          rst_n = 1'b0;
          #(core_reset_ns);
          rst_n = 1'b1;
        end
        begin
          trst_n = 1'b0;
          #(TRST_LOW_NS - 1.0);
          if (tap_traffic_running > 0) fail("TAP traffic still running at the reset release");
          tap_abort = 0;
          #1.0;
          trst_n = 1'b1;
        end
      join

      // IR and IDCODE scans from the first tck edge, with tms already low
      @(posedge tck);
      #1.0;
      if (tap_state != TAP_IDLE) fail("reference TAP model not in Run-Test/Idle after the first edge");
      tap_load_ir(IR_IDCODE);
      tap_expect_idcode("after trst_n");
      while (apb_traffic_running > 0 || samples_active > 0) pclk_wait(1);

      ready_mode = READY_HIGH;
      clk_wait(8);
      pclk_wait(8);
      if (tgt_valid) fail("tgt_valid high after reset");
      if (irq) fail("irq high after reset");
      expect_reset_registers();
      begin
        logic [31:0] status;
        logic        previous;

        mbist_read_status(status);
        if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h after reset", status));
        tap_set_bit(IR_MBIST_CTRL, 1'b0, previous);
        if (previous !== 1'b0) fail("MBIST bit set after reset");
        tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
        if (previous !== 1'b0) fail("scan-mode bit set after reset");
      end
    end

    meas_expected = 0;
    run_case("workload", 3 * LATENCY_BUDGET);
  endtask

  // --------------------------------------------------------------------------
  // mbist
  // --------------------------------------------------------------------------

  // A withdrawn request leaves MBIST idle and the window open to APB
  task automatic mbist_withdrawn(input string label);
    logic [31:0] status;
    logic [31:0] data;
    logic        error;
    int          cycles;
    logic        aborted;

    mbist_read_status(status);
    if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h after a %s", status, label));
    apb_transfer(1'b0, REG_WINDOW + 12'h0FC, 32'h0, data, error, cycles, aborted);
    if (aborted || error) fail($sformatf("window read refused after a %s", label));
  endtask

  // The MBIST bit is set on the falling tck edge in Update-DR and trst_n
  // falls half a clk period after the second clk edge that follows, well
  // before the rising edge that leaves Update-DR. The controller has then
  // seen the bit for two edges: enough to abort and clear RUN, too few to
  // raise BIST_EN, so no macro is written and the window keeps its rows.
  task automatic mbist_set_at_update_fall();
    logic [7:0]  rows [4];
    logic [15:0] values [4];
    logic [31:0] control;
    logic [31:0] status;
    logic        unused;
    realtime     update_fall;

    rows   = '{8'd0, 8'd5, 8'd130, 8'd255};
    values = '{16'h1234, 16'h5A5A, 16'hC3C3, 16'h0F0F};
    foreach (rows[i]) begin
      window_image[rows[i]] = values[i];
      apb_write(REG_WINDOW + {2'b00, rows[i], 2'b00}, {16'h0, values[i]});
    end
    apb_write(REG_CTRL, 32'h1);

    tap_load_ir(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    update_fall = $realtime;
    repeat (2) @(posedge clk);
    #(clk_period_ns / 2.0);
    if ($realtime - update_fall > 20.0) fail("trst_n too close to the rising edge that leaves Update-DR");
    pulse_tap_reset();
    tap_goto_idle();
    clk_wait(8);

    apb_read(REG_CTRL, control);
    if (control !== 32'h0) fail($sformatf("CTRL %08h after a request set at the falling edge in Update-DR", control));
    apb_expect(REG_STATUS, 32'h0);
    foreach (rows[i]) apb_expect(REG_WINDOW + {2'b00, rows[i], 2'b00}, {16'h0, values[i]});
    mbist_read_status(status);
    if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h after a request of two clk edges", status));
  endtask

  // MBIST stopped by five tck cycles with tms high, with tck parked once
  // Test-Logic-Reset is reached
  task automatic mbist_stopped_by_tms();
    logic [31:0] data;
    logic        error;
    int          cycles;
    logic        aborted;

    pulse_tap_reset();
    mbist_set(1'b1);
    clk_wait(40);
    apb_expect_error(1'b0, REG_WINDOW + 12'h014, 32'h0);

    tap_bypass_shift_dr();
    tap_reset_by_tms_parked();
    clk_wait(40);
    apb_transfer(1'b0, REG_WINDOW + 12'h014, 32'h0, data, error, cycles, aborted);
    if (aborted || error) fail("window read refused after Test-Logic-Reset by tms, tck parked");
    tck_release();
    mbist_withdrawn("Test-Logic-Reset by tms");
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] discard;
    logic [63:0] presented;
    int          drained;
    int          base_meas;

    // Bit changes on falling tck edges
    mbist_set_at_update_fall();
    mbist_stopped_by_tms();

    // Requests cut short by trst_n, from before the core sees them to past the start
    tap_goto_idle();
    for (int delay = 0; delay < 24; delay++) begin
      mbist_set(1'b1);
      #(5.0 * delay);
      pulse_tap_reset();
      mbist_read_status(status);
      if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h after a request of %0d ns", status, 5 * delay));
    end

    // Requests withdrawn in 2.5 ns steps out to 600 ns, idle and during input
    load_case("workload");
    for (int point = 0; point < 320; point++) begin
      int busy;
      int delay;

      busy  = (point >= 240) ? 1 : 0;
      delay = busy ? 3 * (point - 240) : point;
      if (busy) apb_write(REG_CTRL, 32'h1);
      words_sent = 0;
      fork
        if (busy) send_samples(0, 120, 0);
        begin
          if (busy) while (words_sent < 40) clk_step();
          mbist_set(1'b1);
          #(2.5 * delay);
          pulse_tap_reset();
        end
      join
      mbist_withdrawn($sformatf("request of %0.1f ns%s", 2.5 * delay, busy ? " during input" : ""));
    end

    // Requests withdrawn by Update-DR, 0 to 31 tck after the one that set them
    for (int wait_tck = 0; wait_tck < 32; wait_tck++) begin
      logic [31:0] unused_dr;
      logic        unused;

      mbist_set(1'b1);
      repeat (wait_tck) tap_step(1'b0, 1'b0, unused);
      tap_shift_dr(32'h0, 1, unused_dr);
      mbist_withdrawn($sformatf("request withdrawn after %0d tck", wait_tck));
    end
    clear_status();

    // Core reset with the request held: the controller starts afresh
    for (int point = 0; point < 16; point++) begin
      mbist_set(1'b1);
      clk_wait(3 * point);
      pulse_core_reset();
      clk_wait(200);
      mbist_read_status(status);
      if (status !== (32'h1 << MBIST_RUNNING)) begin
        fail($sformatf("MBIST_STAT %08h after a core reset %0d cycles into the request", status, 3 * point));
      end
      mbist_set(1'b0);
      mbist_withdrawn($sformatf("core reset %0d cycles into the request", 3 * point));
    end

    // Scan mode withdraws a held request, which starts again once it clears
    for (int point = 0; point < 4; point++) begin
      logic previous;

      mbist_set(1'b1);
      clk_wait(600 * point);
      tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
      mbist_read_status(status);
      if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h with scan mode set over a request", status));
      tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
      mbist_read_status(status);
      if (status !== (32'h1 << MBIST_RUNNING)) fail($sformatf("MBIST_STAT %08h after scan mode cleared", status));
      mbist_set(1'b0);
      mbist_withdrawn("request held through scan mode");
    end

    // Requests withdrawn in 15 ns steps while the FFT holds the buffers. The
    // floor at full scale keeps any measurement that survives free of targets.
    apb_write(REG_CFAR_FLOOR, 32'h1FFFF);
    for (int point = 0; point < 8; point++) begin
      apb_write(REG_CTRL, 32'h1);
      send_samples(0, smp_count, 0);
      clk_wait(100 + 29 * point);
      mbist_set(1'b1);
      #(15.0 * point);
      pulse_tap_reset();
      mbist_withdrawn($sformatf("request of %0.1f ns during the FFT", 15.0 * point));
      clk_wait(FFT_CYCLES);
    end
    pulse_core_reset();
    clk_wait(8);
    clear_status();

    // Running flag edge by edge, clk held between edges. The first request
    // is withdrawn one edge before running rises, which then stays high for
    // that one edge.
    clk_hold();
    for (int point = 0; point < 2; point++) begin
      mbist_set(1'b1);
      for (int count = 1; count <= 6; count++) begin
        if (point == 0 && count == 6) mbist_set(1'b0);
        clk_pulse();
        mbist_read_status(status);
        if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h at clk edge %0d of request %0d", status, count, point));
      end
      mbist_capture_late(status);
      if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h two tck edges after running rose", status));
      mbist_read_status(status);
      if (status !== (32'h1 << MBIST_RUNNING)) begin
        fail($sformatf("MBIST_STAT %08h at clk edge 7 of request %0d", status, point));
      end

      if (point == 1) begin
        clk_pulse(40);
        mbist_set(1'b0);
        clk_pulse(2);
        mbist_read_status(status);
        if (status !== (32'h1 << MBIST_RUNNING)) fail($sformatf("MBIST_STAT %08h at clk edge 2 of a stop", status));
      end
      clk_pulse();
      tap_shift_dr(32'h0, 32, status);
      if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h at clk edge 3 of withdrawal %0d", status, point));
      clk_pulse(4);
      mbist_read_status(status);
      if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h at clk edge 7 of withdrawal %0d", status, point));
    end
    clk_release();
    mbist_withdrawn("withdrawal with clk held");

    // Run stopped halfway, then a full run
    mbist_set(1'b1);
    mbist_read_status(status);
    if (status !== (32'h1 << MBIST_RUNNING)) fail($sformatf("MBIST_STAT %08h after start", status));
    clk_wait(1000);
    mbist_read_status(status);
    if (status !== (32'h1 << MBIST_RUNNING)) fail($sformatf("MBIST_STAT %08h in mid-run", status));
    mbist_set(1'b0);
    mbist_read_status(status);
    if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h after a stop in mid-run", status));
    clk_wait(3000);
    mbist_read_status(status);
    if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h long after a stop in mid-run", status));

    // Stops spread over the run and packed around its end. A stop that meets
    // the end may find March C- finished, which must then read as a pass.
    begin
      int finished;

      finished = 0;
      for (int point = 0; point < 110; point++) begin
        logic previous;

        mbist_set(1'b1);
        clk_wait((point < 30) ? 97 * point : 2430 + (point - 30));
        tap_set_bit(IR_MBIST_CTRL, 1'b0, previous);
        if (previous !== 1'b1) fail("MBIST bit lost during the run");
        mbist_read_status(status);
        if (status === 32'h1) finished++;
        else if (status !== 32'h0) fail($sformatf("MBIST_STAT %08h after stop %0d", status, point));
      end
      note($sformatf("MBIST stopped at 110 points, %0d found it finished", finished));
      if (finished < 5 || finished > 100) fail("MBIST stops do not straddle the end of the run");
    end

    mbist_set(1'b1);
    mbist_wait_pass("first run");
    mbist_set(1'b0);
    clk_wait(8);

    // Start with targets queued and the consumer stalled
    load_case("workload");
    apply_config(1);
    ready_mode = READY_LOW;
    expect_case_targets();
    send_samples(0, smp_count, 0);
    wait_measurement(3 * LATENCY_BUDGET, 0);
    meas_expected++;
    if (!tgt_valid) fail("no target presented before MBIST");
    presented = tgt_data;

    apb_strict = 0;
    mbist_set(1'b1);
    clk_wait(20);
    if (!tgt_valid || tgt_data !== presented) fail("presented target lost at MBIST start");
    apb_expect(REG_CTRL, 32'h0);
    apb_read(REG_STATUS, status);
    if ((status & ST_MBIST_ABORT) == 0) fail($sformatf("MBIST_ABORT not set, STATUS %08h", status));
    apb_read(REG_DISCARD_COUNT, discard);

    // Window closed to APB, samples ignored
    apb_expect_error(1'b0, REG_WINDOW + 12'h010, 32'h0);
    apb_expect_error(1'b1, REG_WINDOW + 12'h010, 32'h1234);
    clk_step();
    for (int i = 0; i < 4; i++) begin
      send_word({i == 0, 1'b0}, {$urandom, $urandom});
      clk_wait(3);
    end
    apb_expect(REG_DROP_COUNT, 32'h0);

    // The skid buffer drains, nothing else leaves
    ready_mode = READY_HIGH;
    clk_wait(200);
    drained = exp_target_count - expected_targets.size();
    expected_targets.delete();
    note($sformatf("MBIST start: %0d targets drained, DISCARD_COUNT %0d", drained, discard));
    if (drained < 1 || drained > 2 || drained + int'(discard) != exp_target_count) begin
      fail($sformatf("MBIST start: %0d targets delivered, DISCARD_COUNT %0d, %0d targets",
                     drained, discard, exp_target_count));
    end
    mbist_wait_pass("run with targets queued");
    apb_expect(REG_DISCARD_COUNT, discard);
    mbist_set(1'b0);
    clk_wait(8);
    apb_strict = 1;
    apb_expect(REG_STATUS, exp_sticky | ST_MBIST_ABORT);
    apb_write(REG_DISCARD_COUNT, 32'h0);
    apb_expect(REG_DISCARD_COUNT, 32'h0);
    clear_status();

    // Start during sample input, stopped by Test-Logic-Reset
    apply_config(1);
    fork
      send_samples(0, 400, 0);
      begin
        clk_wait(200 * 4);
        mbist_set(1'b1);
      end
    join
    clk_wait(1000);
    apb_strict = 0;
    apb_read(REG_STATUS, status);
    if (status !== ST_MBIST_ABORT) fail($sformatf("STATUS %08h after MBIST during input", status));
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_DISCARD_COUNT, 32'h0);
    apb_expect(REG_DROP_COUNT, 32'h0);
    tap_logic_reset();
    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr(32'h0, 1, data);
    if (data[0] !== 1'b0) fail("MBIST bit not cleared by Test-Logic-Reset");
    clk_wait(8);
    apb_strict = 1;
    clear_status();

    // Window loaded again
    apb_read(REG_MEAS_COUNT, data);
    base_meas     = int'(data);
    meas_expected = base_meas;
    ready_mode    = READY_HIGH;
    run_case("workload", 3 * LATENCY_BUDGET);
  endtask

  // --------------------------------------------------------------------------
  // errors
  // --------------------------------------------------------------------------

  // irq must follow within a few pclk cycles of the core change
  task automatic expect_irq(input logic level, input string label);
    for (int i = 0; i < 6; i++) begin
      if (irq === level) return;
      @(negedge pclk);
    end
    if (irq !== level) fail($sformatf("%s: irq %0b, expected %0b", label, irq, level));
  endtask

  task automatic test_errors();
    int          count_a;
    int          count_b;
    int          excess_sent;
    logic [31:0] status;
    logic [31:0] sticky;

    ready_mode = READY_HIGH;
    load_case("workload");

    // Words while RUN is 0
    clk_step();
    for (int i = 0; i < 8; i++) begin
      send_word({i == 0, i[0]}, {$urandom, $urandom});
      clk_wait(3);
    end
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_DROP_COUNT, 32'h0);

    // No measurement open, irq masked then enabled
    apply_config(1);
    clk_step();
    send_word(2'b00, 64'h0);
    clk_wait(10);
    apb_expect(REG_STATUS, ST_EXCESS);
    apb_expect(REG_DROP_COUNT, 32'h1);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h08);
    expect_irq(1'b1, "EXCESS enabled");
    apb_write(REG_STATUS, 32'h08);
    apb_expect(REG_STATUS, 32'h0);
    expect_irq(1'b0, "EXCESS cleared");
    clk_step();
    send_word(2'b01, 64'h0);
    expect_irq(1'b1, "second EXCESS");
    apb_write(REG_DROP_COUNT, 32'h1234);
    apb_expect(REG_DROP_COUNT, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h04);
    expect_irq(1'b0, "EXCESS masked");
    apb_write(REG_STATUS, 32'hFF);

    // Partial measurement
    send_samples(0, 100, 0);
    apb_expect(REG_STATUS, ST_OPEN);

    // Full measurement with dropped words woven in
    expect_case_targets();
    count_a     = 0;
    count_b     = 0;
    excess_sent = 0;
    samples_active++;
    clk_step();
    for (int i = 0; i < smp_count; i++) begin
      logic [1:0] tag;

      tag = smp_lines[i][65:64];
      send_word(tag, smp_lines[i][63:0]);
      if (tag[0]) count_b++;
      else count_a++;
      if (i == 50 || i == 100 || i == 150) begin
        int gap;

        gap = i / 50;
        clk_wait(gap - 1);
        send_word({1'b0, ~tag[0]}, {$urandom, $urandom});
        clk_wait(3 - gap);
      end else if (excess_sent == 0 && i + 1 < smp_count && (count_a == 512) != (count_b == 512)) begin
        clk_wait(3);
        send_word({1'b0, count_b == 512}, {$urandom, $urandom});
        excess_sent = 1;
        clk_wait(3);
      end else begin
        clk_wait(3);
      end
    end
    samples_active--;
    expect_irq(1'b1, "EARLY_START");
    if (excess_sent == 0) fail("no place for an excess word in the workload");

    // Words while the buffers are busy
    clk_wait(8);
    for (int i = 0; i < 3; i++) begin
      send_word({i == 0, 1'b0}, {$urandom, $urandom});
      clk_wait(3);
    end
    apb_read(REG_STATUS, status);
    if ((status & ST_BUSY) == 0) fail($sformatf("BUSY not set after the last word, STATUS %08h", status));
    wait_measurement(3 * LATENCY_BUDGET);
    meas_expected++;
    sticky = exp_sticky | ST_OVERRUN | ST_EARLY_START | ST_EXCESS;
    check_result(sticky, 6 + excess_sent, exp_target_count);

    // Write-one-to-clear, one bit at a time
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, sticky);
    apb_write(REG_STATUS, ST_OVERRUN);
    apb_expect(REG_STATUS, sticky & ~ST_OVERRUN);
    apb_write(REG_STATUS, ST_EARLY_START);
    expect_irq(1'b0, "EARLY_START cleared");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0);

    // DROP_COUNT saturates
    clk_step();
    smp_tag   = 2'b00;
    smp_valid = 1'b1;
    clk_wait(65540);
    smp_valid = 1'b0;
    clk_wait(8);
    apb_expect(REG_DROP_COUNT, 32'hFFFF);
    apb_read(REG_STATUS, status);
    if ((status & ST_EXCESS) == 0 || (status & (ST_OPEN | ST_BUSY)) != 0) begin
      fail($sformatf("STATUS %08h after a stream of excess words", status));
    end
    apb_write(REG_DROP_COUNT, 32'h0);
    apb_expect(REG_DROP_COUNT, 32'h0);
    apb_expect(REG_MEAS_COUNT, meas_expected);
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [11:0] rw_addr  [10];
    logic [31:0] rw_mask  [10];
    logic [31:0] rw_reset [10];
    logic [11:0] unmapped [10];
    logic [31:0] data;
    logic [31:0] pattern;

    ready_mode = READY_HIGH;
    expect_reset_registers();
    apb_expect(REG_RANGE_BIN, 32'h0);
    apb_expect(REG_RANGE_PHASE, 32'h0);
    apb_expect(REG_VELOCITY_BIN, 32'h0);
    apb_expect(REG_VELOCITY_PHASE, 32'h0);
    apb_expect(REG_AZIMUTH_GAIN, 32'h0);

    // Read-write registers
    rw_addr  = '{REG_CTRL, REG_IRQ_ENABLE, REG_SCALE, REG_CFAR_FACTOR, REG_CFAR_FLOOR,
                 REG_RANGE_BIN, REG_RANGE_PHASE, REG_VELOCITY_BIN, REG_VELOCITY_PHASE, REG_AZIMUTH_GAIN};
    rw_mask  = '{32'h1, 32'hFF, 32'h1FF, 32'hFF, 32'h1FFFF,
                 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    rw_reset = '{32'h0, 32'h0, 32'h1FF, 32'h30, 32'h100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    foreach (rw_addr[i]) begin
      apb_write(rw_addr[i], 32'hFFFF_FFFF);
      apb_expect(rw_addr[i], rw_mask[i]);
      apb_write(rw_addr[i], 32'h0);
      apb_expect(rw_addr[i], 32'h0);
      pattern = $urandom;
      apb_write(rw_addr[i], pattern);
      apb_write(rw_addr[i], pattern);
      apb_expect(rw_addr[i], pattern & rw_mask[i]);
      apb_write(rw_addr[i], rw_reset[i]);
    end
    if (irq) fail("irq high with no sticky bit set");

    // Read-only and clear-on-write registers
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0);
    apb_write(REG_TARGET_COUNT, 32'hFFFF_FFFF);
    apb_expect(REG_TARGET_COUNT, 32'h0);
    apb_write(REG_MEAS_COUNT, 32'hFFFF_FFFF);
    apb_expect(REG_MEAS_COUNT, 32'h0);
    apb_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
    apb_expect(REG_DROP_COUNT, 32'h0);
    apb_write(REG_DISCARD_COUNT, 32'hFFFF_FFFF);
    apb_expect(REG_DISCARD_COUNT, 32'h0);

    // Window write and read back
    for (int i = 0; i < 256; i++) begin
      window_image[i] = 16'($urandom);
      apb_write(REG_WINDOW + 12'(i * 4), {16'($urandom), window_image[i]});
    end
    for (int i = 0; i < 256; i++) apb_expect(REG_WINDOW + 12'(i * 4), {16'h0, window_image[i]});

    // Unmapped addresses, some of them aliases of mapped ones
    unmapped = '{12'h040, 12'h07C, 12'h100, 12'h204, 12'h3FC, 12'h800, 12'h804, 12'h820, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_SCALE, 32'h1FF);
    apb_expect(REG_WINDOW, {16'h0, window_image[0]});
    apb_expect(REG_WINDOW + 12'h3FC, {16'h0, window_image[255]});

    // Back-to-back bursts of mixed reads and writes against a register image
    for (int round = 0; round < 6; round++) begin
      logic [31:0] image [10];
      int          count;

      for (int i = 2; i < 10; i++) image[i] = rw_reset[i];
      for (int i = 2; i < 10; i++) apb_write(rw_addr[i], image[i]);
      count = (round == 0) ? 8 : BURST_MAX;
      for (int i = 0; i < count; i++) begin
        int slot;
        int window_index;

        // Round 0 writes one register twice and reads it back between and after
        slot         = (round == 0) ? 2 : int'($urandom_range(0, 10));
        window_index = int'($urandom_range(0, 255));
        burst_write[i] = (round == 0) ? (i % 3 != 1) : ($urandom_range(0, 1) == 1);
        burst_wdata[i] = $urandom;
        if (slot < 2) begin
          burst_write[i] = 1'b0;
          burst_addr[i]  = (slot == 0) ? REG_ID : REG_MEAS_COUNT;
        end else if (slot == 10) begin
          burst_addr[i]  = REG_WINDOW + 12'(4 * window_index);
        end else begin
          burst_addr[i]  = rw_addr[slot];
        end
      end
      apb_burst(count);

      for (int i = 0; i < count; i++) begin
        logic [31:0] expected;
        int          slot;

        slot = -1;
        for (int j = 2; j < 10; j++) if (burst_addr[i] == rw_addr[j]) slot = j;
        if (burst_addr[i] >= REG_WINDOW) begin
          if (burst_write[i]) window_image[burst_addr[i][9:2]] = burst_wdata[i][15:0];
          expected = {16'h0, window_image[burst_addr[i][9:2]]};
        end else if (slot >= 0) begin
          if (burst_write[i]) image[slot] = burst_wdata[i] & rw_mask[slot];
          expected = image[slot];
        end else begin
          expected = (burst_addr[i] == REG_ID) ? ID_VALUE : 32'h0;
        end
        if (burst_error[i]) fail($sformatf("burst %0d access %0d to %03h got apb_pslverr", round, i, burst_addr[i]));
        if (!burst_write[i] && burst_rdata[i] !== expected) begin
          fail($sformatf("burst %0d read %0d of %03h: expected %08h, seen %08h",
                         round, i, burst_addr[i], expected, burst_rdata[i]));
        end
        check_access_time(burst_addr[i], burst_cycles[i], 1);
      end
      for (int i = 2; i < 10; i++) apb_expect(rw_addr[i], image[i]);
      for (int i = 0; i < count; i++) begin
        if (burst_addr[i] >= REG_WINDOW) apb_expect(burst_addr[i], {16'h0, window_image[burst_addr[i][9:2]]});
      end
    end
    for (int i = 2; i < 10; i++) apb_write(rw_addr[i], rw_reset[i]);

    // Window traffic against the input unit, with the window unchanged
    load_case("workload");
    apply_config(1);
    expect_case_targets();
    fork
      send_samples(0, smp_count, 0);
      begin
        clk_wait(8);
        while (samples_active > 0) begin
          int index;

          index = int'($urandom_range(0, 255));
          if ($urandom_range(0, 1) == 0) begin
            apb_expect(REG_WINDOW + 12'(index * 4), {16'h0, window_image[index]});
          end else begin
            apb_write(REG_WINDOW + 12'(index * 4), {16'h0, window_image[index]});
          end
          if ($urandom_range(0, 7) == 0) begin
            int sent_before;

            sent_before = words_sent;
            apb_read(REG_STATUS, data);
            if (sent_before > 0 && words_sent < smp_count - 2 && (data & ST_OPEN) == 0) begin
              fail($sformatf("OPEN clear during input, STATUS %08h", data));
            end
          end
        end
      end
    join
    wait_measurement(3 * LATENCY_BUDGET);
    meas_expected++;
    check_result(exp_sticky, 0, exp_target_count);
  endtask

  // --------------------------------------------------------------------------
  // tap
  // --------------------------------------------------------------------------

  task automatic expect_tdo_low(input real span_ns, input string label);
    repeat (int'(span_ns / 5.0)) begin
      if (tdo !== 1'b0) begin
        fail($sformatf("tdo %b %s", tdo, label));
        return;
      end
      #5.0;
    end
  endtask

  // trst_n with tck stopped just after tdo took the first IDCODE bit
  task automatic tap_reset_tck_stopped();
    logic unused;

    tap_load_ir(IR_IDCODE);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tck_hold();
    if (tdo !== IDCODE_VALUE[0]) fail($sformatf("tdo %b on the first IDCODE bit", tdo));

    trst_n = 1'b0;
    #0.1;
    expect_tdo_low(TRST_LOW_NS, "with trst_n low and tck stopped");
    trst_n = 1'b1;
    expect_tdo_low(100.0, "after trst_n with tck stopped");
    tck_release();
  endtask

  // Scan mode cleared by five tck cycles with tms high, clk held and
  // scan_en high. On a netlist the chains of the tck and pclk domains shift
  // meanwhile, the TAP's shift registers among them, so BYPASS is loaded
  // and Shift-DR reached first, outputs are not judged, and every domain
  // is reset after.
  task automatic scan_mode_stopped_by_tms();
    logic previous;

    pulse_tap_reset();
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    if (previous !== 1'b1) fail("scan-mode bit not set");
    tap_bypass_shift_dr();

    clk_hold();
    judge   = 1'b0;
    scan_in = 8'hA5;
    scan_en = 1'b1;
    tap_reset_by_tms_parked();
    #100.0;
    if (scan_out !== 8'h00) fail($sformatf("scan_out %02h after Test-Logic-Reset by tms, tck parked", scan_out));

    scan_en = 1'b0;
    scan_in = 8'h00;
    tck_release();
    clk_held = 1'b0;
    power_up();
  endtask

  task automatic test_tap();
    logic [31:0] data;
    logic [3:0]  captured;
    logic        previous;

    ready_mode = READY_HIGH;

    // Defaults after trst_n
    tap_goto_idle();
    tap_expect_idcode("IDCODE after trst_n");
    tap_load_ir(IR_BYPASS);
    tap_expect_bypass("BYPASS");
    tap_load_ir(IR_IDCODE);
    tap_expect_idcode("IDCODE loaded");
    mbist_read_status(data);
    if (data !== 32'h0) fail($sformatf("MBIST_STAT %08h after reset", data));

    // Scans through the pause states
    tap_load_ir(IR_IDCODE);
    begin
      logic        unused;
      logic [31:0] captured_dr;
      logic [3:0]  captured_ir;

      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 16; i++) tap_step(i == 15, 1'b0, captured_dr[i]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 16; i < 32; i++) tap_step(i == 31, 1'b0, captured_dr[i]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (captured_dr !== IDCODE_VALUE) fail($sformatf("IDCODE %08h through Pause-DR", captured_dr));

      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, IR_BYPASS[0], captured_ir[0]);
      tap_step(1'b1, IR_BYPASS[1], captured_ir[1]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, IR_BYPASS[2], captured_ir[2]);
      tap_step(1'b1, IR_BYPASS[3], captured_ir[3]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (captured_ir !== 4'b0001) fail($sformatf("Capture-IR gave %04b through Pause-IR", captured_ir));
      tap_expect_bypass("BYPASS through Pause-IR");
    end

    // Unassigned codes select bypass
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8 || code == 9 || code == 10) continue;
      tap_load_ir(4'(code));
      tap_expect_bypass($sformatf("code %04b", code));
    end

    // Bits read back through Capture-DR
    tap_set_bit(IR_MBIST_CTRL, 1'b0, previous);
    if (previous !== 1'b0) fail("MBIST bit set after reset");
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    if (previous !== 1'b0) fail("scan-mode bit set after reset");
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    if (previous !== 1'b1) fail("scan-mode bit not set");

    // Scan mode holds MBIST idle
    mbist_set(1'b1);
    clk_wait(3000);
    mbist_read_status(data);
    if (data !== 32'h0) fail($sformatf("MBIST_STAT %08h with scan mode set", data));
    mbist_set(1'b0);
    tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
    tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
    if (previous !== 1'b0) fail("scan-mode bit not cleared");

    // Test-Logic-Reset by tms from the middle of an IR scan
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    begin
      logic unused;

      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, unused);
      tap_step(1'b0, 1'b1, unused);
      repeat (5) tap_step(1'b1, 1'b1, unused);
      if (tap_state != TAP_RESET) fail("reference TAP model not in Test-Logic-Reset");
    end
    tap_expect_idcode("IDCODE after Test-Logic-Reset");
    tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
    if (previous !== 1'b0) fail("scan-mode bit kept through Test-Logic-Reset");

    // Resets with tck stopped
    scan_mode_stopped_by_tms();
    tap_reset_tck_stopped();

    // Scan mode set and cleared leaves function intact
    load_case("workload");
    apply_config(1);
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    clk_wait(20);
    tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
    tap_shift_ir(IR_BYPASS, captured);
    expect_case_targets();
    send_samples(0, smp_count, 0);
    wait_measurement(3 * LATENCY_BUDGET);
    meas_expected++;
    check_result(exp_sticky, 0, exp_target_count);

    test_scan_enable_detect();
  endtask

  // Gated scan enable across the CFAR start, on two equal ramps. Whatever the
  // open window gates take, both lists must agree, and with RANGE_BIN = 4096
  // alone the range field of an equal-bin pair is its half-bin position.
  // clk stands still during the TAP scans.
  task automatic test_scan_enable_detect();
    logic [31:0] status;
    logic [31:0] count;
    logic        previous;
    int          edges;

    load_case("mirror");
    apply_config(1);
    sink_collect = 1;
    collected_targets.delete();
    send_samples(0, smp_count, 0);
    while (clk_count < last_word_cycle + CFAR_START - 8) clk_step();

    clk_hold();
    edges = clk_count;
    tap_set_bit(IR_SCAN_MODE, 1'b1, previous);
    judge = 1'b0;
    scan_chains_seen = 1'b0;
    scan_en = 1'b1;
    clk_pulse(20);
    scan_en = 1'b0;
    tap_set_bit(IR_SCAN_MODE, 1'b0, previous);
    if (clk_count != edges + 20) fail($sformatf("%0d clk edges with clk held, expected 20", clk_count - edges));
    clk_release();

    // On a netlist the chains shifted every register in those edges, so the
    // block is reset and the detectors' agreement is judged on the RTL alone
    if (scan_chains_seen) begin
      note("scan chains shifted with the gated scan enable high, block reset, lists not compared");
      sink_collect = 0;
      power_up();
      clk_wait(20);
      return;
    end
    judge = 1'b1;

    wait_measurement(3 * LATENCY_BUDGET);
    clk_wait(200);
    sink_collect = 0;
    meas_expected++;
    apb_read(REG_STATUS, status);
    apb_read(REG_TARGET_COUNT, count);
    note($sformatf("scan enable across the CFAR start: STATUS %08h, %0d targets", status, count));
    if (status[5] !== status[6]) fail($sformatf("peak lists overflow unequally, STATUS %08h", status));
    if (collected_targets.size() != int'(count)) begin
      fail($sformatf("%0d targets delivered, TARGET_COUNT %0d", collected_targets.size(), count));
    end
    if (status[5] && count != 64) fail($sformatf("both lists overflow but %0d targets", count));
    foreach (collected_targets[i]) begin
      logic [63:0] word;
      logic [15:0] half_bin;

      word     = collected_targets[i];
      half_bin = (word[15:7] < 9'd256) ? 16'(2 * word[15:7]) : 16'(2 * word[15:7]) - 16'd1024;
      if (word[63:48] !== half_bin || word[47:16] !== 32'h0 || word[6:1] !== 6'(i)
          || word[0] !== (i == collected_targets.size() - 1)) begin
        fail($sformatf("target %0d %016h is not an equal-bin pair", i, word));
      end
    end
    apb_write(REG_STATUS, 32'hFF);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic watchdog();
    #8_000_000.0;
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, test_name);
    $finish;
  endtask

  initial begin
    int seed;

    judge          = 1'b0;
    clk            = 1'b0;
    clk_held       = 1'b0;
    tck_held       = 1'b0;
    clk_count      = 0;
    sink_collect   = 0;
    last_word_cycle = 0;
    pclk           = 1'b0;
    tck            = 1'b0;
    rst_n          = 1'b0;
    presetn        = 1'b0;
    trst_n         = 1'b0;
    smp_valid      = 1'b0;
    smp_tag        = 2'b00;
    smp_data       = 64'h0;
    tgt_ready      = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 12'h0;
    apb_pwdata     = 32'h0;
    tms            = 1'b1;
    tdi            = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'h00;
    scan_chains_seen = 1'b0;
    tap_state      = TAP_RESET;
    tap_abort      = 0;
    errors         = 0;
    received_count = 0;
    ready_mode     = READY_HIGH;
    ready_left     = 0;
    ready_pattern  = 0;
    stop_traffic   = 0;
    samples_active = 0;
    apb_strict     = 1;
    apb_cycles_min = 1000;
    apb_cycles_max = 0;
    meas_expected  = 0;
    case_name      = "-";
    last_word_time   = 0.0;
    words_sent       = 0;
    last_target_time = 0.0;
    tap_traffic_running = 0;
    apb_traffic_running = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.5;
    clk_quarter_ns = clk_period_ns / 4.0;
    core_reset_ns  = (16.0 * clk_period_ns > CORE_RESET_NS) ? 16.0 * clk_period_ns : CORE_RESET_NS;

    // Phases are kept off the clk edges, which fall on multiples of 1.25 ns at 7.5 ns
    case (test_name)
      "workload":     begin seed = 11; pclk_offset_ns =  3.3; tck_offset_ns = 11.7; end
      "scenes":       begin seed = 12; pclk_offset_ns =  7.1; tck_offset_ns = 23.3; end
      "backpressure": begin seed = 13; pclk_offset_ns = 12.6; tck_offset_ns =  4.1; end
      "reset_core":   begin seed = 14; pclk_offset_ns =  5.8; tck_offset_ns = 37.3; end
      "reset_apb":    begin seed = 15; pclk_offset_ns = 16.4; tck_offset_ns = 19.6; end
      "reset_all":    begin seed = 16; pclk_offset_ns =  9.7; tck_offset_ns = 42.8; end
      "mbist":        begin seed = 17; pclk_offset_ns =  1.3; tck_offset_ns = 28.4; end
      "errors":       begin seed = 18; pclk_offset_ns = 14.2; tck_offset_ns =  8.9; end
      "registers":    begin seed = 19; pclk_offset_ns = 18.9; tck_offset_ns = 33.1; end
      "tap":          begin seed = 20; pclk_offset_ns = 10.4; tck_offset_ns = 47.6; end
      "threshold":    begin seed = 22; pclk_offset_ns =  6.9; tck_offset_ns = 31.7; end
      default:        begin seed = 21; pclk_offset_ns =  2.2; tck_offset_ns = 13.3; end
    endcase
    void'($urandom(seed));
    $display("RUN test=%s period_ns=%0.3f pclk_offset_ns=%0.1f tck_offset_ns=%0.1f",
             test_name, clk_period_ns, pclk_offset_ns, tck_offset_ns);

    fork
      run_clk();
      run_pclk();
      run_tck();
      run_ready();
      watchdog();
    join_none

    power_up();
    case (test_name)
      "workload":     test_workload();
      "scenes":       test_scenes();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_all":    test_reset_all();
      "mbist":        test_mbist();
      "errors":       test_errors();
      "registers":    test_registers();
      "tap":          test_tap();
      "threshold":    test_threshold();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    clk_wait(20);
    if (expected_targets.size() != 0) fail($sformatf("%0d targets never delivered", expected_targets.size()));
    if (apb_cycles_max > 0) begin
      note($sformatf("APB access phase %0d to %0d pclk cycles, %0d targets received",
                     apb_cycles_min, apb_cycles_max, received_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
