// ============================================================================
// scan_tb.sv    Scan shift and one capture on a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam logic [3:0] IR_SCAN_MODE = 4'b1010;
  localparam int         CHAINS       = 8;
  localparam int         MAX_SHIFT    = 4096;

  // ==========================================================================
  // One 40 ns source for all three clocks
  // ==========================================================================

  logic clock_source = 1'b0;
  logic clk_enable = 1'b1;
  logic pclk_enable = 1'b1;
  logic tck_enable = 1'b1;

  always #20 clock_source = ~clock_source;

  // Enables change only while the source is low, so no clock glitches
  wire clk  = clock_source & clk_enable;
  wire pclk = clock_source & pclk_enable;
  wire tck  = clock_source & tck_enable;

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  logic        tdo;
  logic [7:0]  scan_out;
  logic        tgt_valid;
  logic [63:0] tgt_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  mimetite_rsp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_tag     (2'b00),
    .smp_data    (64'd0),
    .tgt_valid   (tgt_valid),
    .tgt_data    (tgt_data),
    .tgt_ready   (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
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
  // TAP access
  // ==========================================================================

  // Inputs change 10 ns after the rising edge, inside the 0 to 18 ns that
  // the shift constraints give them, and scan_out is read 5 ns before the
  // next rising edge. Clock enables change only in the low phase.
  task automatic force_point();
    @(posedge clock_source);
    #10;
  endtask

  task automatic low_phase();
    @(negedge clock_source);
    #10;
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value);
    force_point();
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic set_scan_mode();
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, IR_SCAN_MODE[index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Scan enable protocol
  // ==========================================================================

  // The shift constraints give the falling-edge tdo flop a second cycle to
  // take scan_en, so tck must not fall within 40 ns of a scan_en change
  realtime scan_en_changed = -1000.0;
  int      protocol_errors = 0;

  always @(posedge scan_en or negedge scan_en) scan_en_changed = $realtime;

  always @(negedge tck) begin
    if ($realtime - scan_en_changed < 40.0) begin
      $display("FAIL protocol: tck fell %0.1f ns after scan_en changed", $realtime - scan_en_changed);
      protocol_errors++;
    end
  end

  // Every clock stops for one cycle, in which scan_en changes, and clk, or
  // every clock, runs again from the next rising edge
  task automatic change_enable(input logic value, input logic restart_all);
    low_phase();
    clk_enable  = 1'b0;
    pclk_enable = 1'b0;
    tck_enable  = 1'b0;
    force_point();
    scan_en = value;
    low_phase();
    clk_enable  = 1'b1;
    pclk_enable = restart_all;
    tck_enable  = restart_all;
    force_point();
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own maximal-length 16-bit LFSR sequence, so a
  // length error of any size shows as a shifted match
  logic [15:0] lfsr [CHAINS];
  logic        shift_in  [CHAINS][MAX_SHIFT];
  logic        shift_out [CHAINS][MAX_SHIFT];
  logic        unload    [CHAINS][MAX_SHIFT];

  // Called at a force point. Each cycle drives scan_in there and reads
  // scan_out before the next rising edge. A bit forced in the high phase
  // passes a falling-edge flop within its cycle, so a chain returns the
  // pattern after as many cycles as it has rising-edge flops.
  task automatic shift(input int cycles, input logic load);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load ? lfsr[chain][0] : 1'b0;
        if (load) begin
          shift_in[chain][cycle] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                         lfsr[chain][15:1]};
        end
      end
      #25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (load) begin
          shift_out[chain][cycle] = scan_out[chain];
        end else begin
          unload[chain][cycle] = scan_out[chain];
        end
      end
      force_point();
    end
  endtask

  function automatic string bits(input logic values [MAX_SHIFT], input int cycles);
    string text = "";
    for (int cycle = 0; cycle < cycles; cycle++) begin
      text = {text, values[cycle] ? "1" : "0"};
    end
    return text;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycles;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles) || cycles < 1 || cycles > MAX_SHIFT) begin
      $display("FAIL setup: +shift_cycles missing or beyond %0d", MAX_SHIFT);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end

    // Function-mode reset, then scan mode through the TAP
    repeat (8) force_point();
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    repeat (4) force_point();
    tms = 1'b0;
    repeat (2) force_point();
    set_scan_mode();
    repeat (2) force_point();

    // Load, after a cycle with every clock stopped in which scan_en rises
    change_enable(1'b1, 1'b1);
    shift(cycles, 1'b1);

    // All clocks stop for the cycle in which scan_en falls, then one
    // capture pulse on clk alone, resets held high by the protocol
    if (!$test$plusargs("no_dead_cycle")) begin
      change_enable(1'b0, 1'b0);
    end else begin
      scan_en = 1'b0;
      low_phase();
      pclk_enable = 1'b0;
      tck_enable  = 1'b0;
      force_point();
    end

    // Unload, from the cycle of the capture edge
    scan_en = 1'b1;
    fork
      begin
        low_phase();
        pclk_enable = 1'b1;
        tck_enable  = 1'b1;
      end
    join_none
    shift(cycles, 1'b0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d IN %s", chain, bits(shift_in[chain], cycles));
      $display("CHAIN %0d OUT %s", chain, bits(shift_out[chain], cycles));
      $display("CHAIN %0d UNLOAD %s", chain, bits(unload[chain], cycles));
    end
    $display("PROTOCOL %0d", protocol_errors);
    $display("DONE");
    $finish;
  end

endmodule
