// ============================================================================
// rsp_tb_stream_check.sv    Target stream and output value assertions
// ============================================================================

`timescale 1ns / 1ps

module rsp_tb_stream_check (
  input logic        clk,
  input logic        pclk,
  input logic        tck,
  input logic        judge,
  input logic        rst_n,
  input logic        presetn,
  input logic        trst_n,
  input logic        tgt_valid,
  input logic [63:0] tgt_data,
  input logic        tgt_ready,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        irq,
  input logic        tdo,
  input logic        scan_en,
  input logic [7:0]  scan_out
);

  logic        waiting;
  logic [63:0] waiting_data;
  realtime     clk_edge_time;
  realtime     pclk_edge_time;
  realtime     tck_edge_time;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge pclk) pclk_edge_time = $realtime;
  always @(negedge tck) tck_edge_time = $realtime;

  // --------------------------------------------------------------------------
  // Target stream
  // --------------------------------------------------------------------------

  // Sampled mid-cycle, so the values seen here are the ones of the next edge.
  // A core reset may drop tgt_valid, so the hold rule restarts after it.
  always @(negedge clk) begin
    if (judge && rst_n) begin
      assert (!$isunknown(tgt_valid))
        else $error("tgt_valid unknown");
      if (tgt_valid) begin
        assert (!$isunknown(tgt_data))
          else $error("tgt_data unknown while tgt_valid");
      end
      if (waiting) begin
        assert (tgt_valid)
          else $error("tgt_valid withdrawn without a transfer");
        assert (tgt_data == waiting_data)
          else $error("tgt_data changed from %h to %h while waiting", waiting_data, tgt_data);
      end
      waiting      = tgt_valid && !tgt_ready;
      waiting_data = tgt_data;
    end else begin
      waiting = 1'b0;
    end
  end

  // Outputs come from flip-flops, so tgt_ready must never reach them in the same cycle
  always @(tgt_valid or tgt_data) begin
    if (judge && rst_n) begin
      assert ($realtime == clk_edge_time)
        else $error("target output changed away from a clk edge");
    end
  end

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (judge && !scan_en) begin
      assert (scan_out == 8'h00)
        else $error("scan_out %h with scan_en low", scan_out);
    end
  end

  // --------------------------------------------------------------------------
  // APB and interrupt
  // --------------------------------------------------------------------------

  always @(negedge pclk) begin
    if (judge) begin
      assert (!$isunknown({apb_pready, apb_pslverr, irq}))
        else $error("APB response or irq unknown");
      if (apb_pready) begin
        assert (!$isunknown(apb_prdata))
          else $error("apb_prdata unknown while apb_pready");
      end
    end
  end

  always @(irq) begin
    if (judge && presetn) begin
      assert ($realtime == pclk_edge_time)
        else $error("irq changed away from a pclk edge");
    end
  end

  // --------------------------------------------------------------------------
  // TAP output
  // --------------------------------------------------------------------------

  always @(tdo) begin
    if (judge && trst_n) begin
      assert ($realtime == tck_edge_time)
        else $error("tdo changed away from a falling tck edge");
    end
  end

  always @(posedge tck) begin
    if (judge) begin
      assert (!$isunknown(tdo))
        else $error("tdo unknown");
    end
  end

endmodule
