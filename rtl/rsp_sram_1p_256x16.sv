// ============================================================================
// rsp_sram_1p_256x16.sv    Window macro with pin registers
// ============================================================================

module rsp_sram_1p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        scan_mode,

  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // Pin registers
  logic        rd_en_q;
  logic        wr_en_q;
  logic [7:0]  addr_q;
  logic [15:0] wr_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en & mem_enable;
      wr_en_q <= wr_en & mem_enable;
    end
  end

  // The write data comes from the held APB word and loads only under the
  // write request, which follows the synchronized APB request.
  always_ff @(posedge clk) begin
    addr_q <= addr;
    if (wr_en) begin
      wr_data_q <= wr_data;
    end
  end

  // Macro
  logic [15:0] dout;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en_q | wr_en_q),
    .A_WEN       (wr_en_q),
    .A_REN       (rd_en_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd | bist_wr),
    .A_BIST_WEN  (bist_wr),
    .A_BIST_REN  (bist_rd),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Read register with scan bypass
  // In scan mode the macro output is replaced by the pin registers, folded
  // into one word, so that capture observes every functional macro input
  // and no unknown macro value enters the chains.
  logic [15:0] scan_word;

  assign scan_word = wr_data_q
                   ^ {8'd0, addr_q}
                   ^ {6'd0, wr_en_q, rd_en_q, {8{1'b0}}};

  always_ff @(posedge clk) begin
    rd_data <= scan_mode ? scan_word : dout;
  end

  // BIST comparator
  assign bist_fail = bist_compare & (rd_data != {16{bist_expect}});

endmodule
