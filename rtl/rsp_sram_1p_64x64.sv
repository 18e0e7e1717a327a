// ============================================================================
// rsp_sram_1p_64x64.sv    List macro with pin registers
// ============================================================================

module rsp_sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        scan_mode,
  input  logic        scan_en_gated,
  input  logic        enable_next,
  input  logic        mbist_active,

  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [5:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // Clock gate
  // The list inputs can still settle two cycles after enable_next falls,
  // because the detector's list word is a free-running register, and the
  // pin registers take them one cycle later. The gate is held open for
  // three cycles to cover both. A macro read opens it for the read register.
  logic        rd_en_q;
  logic [2:0]  hold_q;
  logic        clock_enable_q;
  logic        gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q         <= 3'b111;
      clock_enable_q <= 1'b1;
    end else begin
      hold_q         <= {hold_q[1:0], enable_next};
      clock_enable_q <= enable_next | (|hold_q) | rd_en_q | mbist_active;
    end
  end

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (scan_en_gated),
    .gclk        (gated_clk)
  );

  // Pin registers
  logic        wr_en_q;
  logic [5:0]  addr_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en & mem_enable;
      wr_en_q <= wr_en & mem_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    addr_q    <= addr;
    wr_data_q <= wr_data;
  end

  // BIST rows beyond the 64 of this macro are skipped
  logic       bist_in_range;
  logic [1:0] bist_in_range_q;

  assign bist_in_range = (bist_addr[7:6] == 2'b00);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_in_range_q <= 2'b00;
    end else begin
      bist_in_range_q <= {bist_in_range_q[0], bist_in_range};
    end
  end

  // Macro
  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en_q | wr_en_q),
    .A_WEN       (wr_en_q),
    .A_REN       (rd_en_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  ((bist_rd | bist_wr) & bist_in_range),
    .A_BIST_WEN  (bist_wr),
    .A_BIST_REN  (bist_rd),
    .A_BIST_ADDR (bist_addr[5:0]),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read register with scan bypass
  // In scan mode the macro output is replaced by the pin registers, folded
  // into one word, so that capture observes every functional macro input
  // and no unknown macro value enters the chains.
  logic [63:0] scan_word;

  assign scan_word = wr_data_q
                   ^ {58'd0, addr_q}
                   ^ {56'd0, wr_en_q, rd_en_q, {6{1'b0}}};

  always_ff @(posedge gated_clk) begin
    rd_data <= scan_mode ? scan_word : dout;
  end

  // BIST comparator
  assign bist_fail = bist_compare & bist_in_range_q[1] & (rd_data != {64{bist_expect}});

endmodule
