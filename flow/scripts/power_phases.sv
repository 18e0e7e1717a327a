// ============================================================================
// power_phases.sv    Port events and input record of the workload
// ============================================================================

`timescale 1ns / 1ps

// Bound into the testbench, which stays the top module as in the other
// netlist simulations
module power_phases_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [1:0]  smp_tag,
  input logic [63:0] smp_data,
  input logic        tgt_valid,
  input logic        tgt_ready,
  input logic        pclk,
  input logic        presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        scan_en,
  input logic [7:0]  scan_in
);

  real first_word_ns  = -1.0;
  real last_target_ns = -1.0;
  int  words          = 0;
  int  targets        = 0;

  // Words and targets move at a rising clk edge
  always @(posedge clk) begin
    if (rst_n && smp_valid) begin
      if (words == 0) first_word_ns = $realtime;
      words++;
    end
    if (rst_n && tgt_valid && tgt_ready) begin
      last_target_ns = $realtime;
      targets++;
    end
  end

  // --------------------------------------------------------------------------
  // Input record
  // --------------------------------------------------------------------------

  // With +power_inputs=FILE every change of the inputs is written as the
  // time in ps and the inputs in the order that the netlist replay reads
  int record;

  wire [131:0] inputs = {clk, rst_n, smp_valid, smp_tag, smp_data, tgt_ready, pclk, presetn,
                         apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, tck, trst_n,
                         tms, tdi, scan_en, scan_in};

  initial begin
    string path;

    record = 0;
    if ($value$plusargs("power_inputs=%s", path)) begin
      record = $fopen(path, "w");
      if (record == 0) $display("FAIL cannot write %s", path);
    end
  end

  // The time is scaled in a variable of its own, because Verilator 5.046
  // takes $realtime as whole ns inside a product
  always @(inputs) begin
    real now_ps;

    now_ps = $realtime;
    now_ps = now_ps * 1000.0;
    if (record != 0) $fdisplay(record, "%0.0f %h", now_ps, inputs);
  end

  final begin
    if (record != 0) $fclose(record);
    $display("PORT first_word_ns %0.3f", first_word_ns);
    $display("PORT last_target_ns %0.3f", last_target_ns);
    $display("PORT end_ns %0.3f", $realtime);
    $display("PORT words %0d targets %0d", words, targets);
  end

endmodule

bind mimetite_rsp_tb power_phases_probe probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .smp_valid   (smp_valid),
  .smp_tag     (smp_tag),
  .smp_data    (smp_data),
  .tgt_valid   (tgt_valid),
  .tgt_ready   (tgt_ready),
  .pclk        (pclk),
  .presetn     (presetn),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pwdata  (apb_pwdata),
  .tck         (tck),
  .trst_n      (trst_n),
  .tms         (tms),
  .tdi         (tdi),
  .scan_en     (scan_en),
  .scan_in     (scan_in)
);
