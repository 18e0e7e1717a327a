// ============================================================================
// reset_tb.sv    Four-state reset release of the control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  parameter int BUTTERFLY_UNITS = 2;

  localparam real CLK_PERIOD  = 7.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD  = 50.0;

  localparam real RST_LENGTH    = 120.0;
  localparam real PRESET_LENGTH = 80.0;
  localparam real TRST_START    = 1.0;
  localparam real TRST_LENGTH   = 200.0;
  localparam real TCK_START     = 300.0;

  localparam int  SETTLE_CYCLES = 8;
  localparam real IDLE_END      = 5000.0;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'bx;

  logic        smp_valid = 1'b0;
  logic [1:0]  smp_tag = 2'b00;
  logic [63:0] smp_data = 64'd0;
  logic        tgt_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  logic        tgt_valid;
  logic [63:0] tgt_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        tdo;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2.0)  clk  = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // tck stays low until after the trst_n release, so that tdo is seen with
  // the TAP reset by trst_n alone
  initial begin
    #(TCK_START);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  initial #(RST_LENGTH)    rst_n   = 1'b1;
  initial #(PRESET_LENGTH) presetn = 1'b1;
  initial #(TRST_START)    trst_n  = 1'b0;
  initial #(TRST_LENGTH)   trst_n  = 1'b1;

  mimetite_rsp #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) dut (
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

  // ==========================================================================
  // Output watch
  // ==========================================================================

  localparam int OUTPUTS = 6;

  string names  [OUTPUTS] = '{"tgt_valid", "apb_pready", "apb_pslverr", "irq", "tdo", "scan_out"};
  string resets [OUTPUTS] = '{"rst_n", "presetn", "presetn", "presetn", "trst_n", "trst_n"};
  real   release_at [OUTPUTS] = '{RST_LENGTH, PRESET_LENGTH, PRESET_LENGTH, PRESET_LENGTH,
                                  TRST_LENGTH, TRST_LENGTH};
  real   period [OUTPUTS] = '{CLK_PERIOD, PCLK_PERIOD, PCLK_PERIOD, PCLK_PERIOD,
                              TCK_PERIOD, TCK_PERIOD};

  real   known_since [OUTPUTS];
  real   lost_at [OUTPUTS];
  logic  known [OUTPUTS];
  logic  checked [OUTPUTS];
  logic  settled [OUTPUTS];

  // Reduction XOR turns any X or Z bit into X
  function automatic logic is_known(int index);
    case (index)
      0:       return (^tgt_valid)   !== 1'bx;
      1:       return (^apb_pready)  !== 1'bx;
      2:       return (^apb_pslverr) !== 1'bx;
      3:       return (^irq)         !== 1'bx;
      4:       return (^tdo)         !== 1'bx;
      default: return (^scan_out)    !== 1'bx;
    endcase
  endfunction

  function automatic real deadline(int index);
    return release_at[index] + SETTLE_CYCLES * period[index];
  endfunction

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (is_known(index) && !known[index]) begin
        known_since[index] = $realtime;
      end
      if ($realtime >= deadline(index) && !checked[index]) begin
        checked[index] = 1'b1;
        settled[index] = is_known(index);
      end
      if (!is_known(index) && settled[index] && lost_at[index] < 0.0) begin
        lost_at[index] = $realtime;
      end
      known[index] = is_known(index);
    end
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known[index]       = 1'b0;
      checked[index]     = 1'b0;
      settled[index]     = 1'b0;
      known_since[index] = -1.0;
      lost_at[index]     = -1.0;
    end
  end

  // Every change and every clock edge is sampled, so a short X after the
  // deadline is not missed
  always @(tgt_valid or apb_pready or apb_pslverr or irq or tdo or scan_out) begin
    #0 sample();
  end

  always @(clk or pclk or tck) begin
    #0.1 sample();
  end

  // ==========================================================================
  // tdo with tck idle
  // ==========================================================================

  // From trst_n low until tck first rises, tdo must be 0
  real tdo_idle_miss = -1.0;

  initial begin
    #(TRST_START + 0.5);
    while ($realtime < TCK_START) begin
      if (tdo !== 1'b0 && tdo_idle_miss < 0.0) tdo_idle_miss = $realtime;
      #0.5;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  initial begin
    #(IDLE_END);
    sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      int  cycles;
      real since;

      since  = known_since[index] > release_at[index] ? known_since[index] : release_at[index];
      cycles = $rtoi((since - release_at[index]) / period[index] + 0.999);

      if (!settled[index]) begin
        $display("FAIL %s: unknown %0d cycles after %s release (%0.1f ns)",
                 names[index], SETTLE_CYCLES, resets[index], deadline(index));
        failed++;
      end else if (lost_at[index] >= 0.0) begin
        $display("FAIL %s: unknown again at %0.1f ns", names[index], lost_at[index]);
        failed++;
      end else begin
        $display("PASS %s: known %0d cycles after %s release, through %0.0f ns",
                 names[index], cycles, resets[index], IDLE_END);
        passed++;
      end
    end
    if (tdo_idle_miss >= 0.0) begin
      $display("FAIL tdo_idle: not 0 at %0.1f ns, with trst_n asserted at %0.1f ns and tck idle until %0.1f ns",
               tdo_idle_miss, TRST_START, TCK_START);
      failed++;
    end else begin
      $display("PASS tdo_idle: 0 from %0.1f ns after trst_n fell through %0.1f ns, tck idle",
               0.5, TCK_START);
      passed++;
    end
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
