// ============================================================================
// rsp_sram_2p_256x32.sv    Spectrum bank macro with pin registers
// ============================================================================

module rsp_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        scan_mode,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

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
  logic [7:0]  rd_addr_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en & mem_enable;
      wr_en_q <= wr_en & mem_enable;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // Macro
  logic [31:0] dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en_q),
    .A_WEN       (1'b0),
    .A_REN       (rd_en_q),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_rd),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en_q),
    .B_WEN       (wr_en_q),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wr_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_wr),
    .B_BIST_WEN  (bist_wr),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   (32'hFFFF_FFFF)
  );

  // Read register with scan bypass
  // In scan mode the macro output is replaced by the pin registers, folded
  // into one word, so that capture observes every functional macro input
  // and no unknown macro value enters the chains.
  logic [31:0] scan_word;

  assign scan_word = wr_data_q
                   ^ {16'd0, wr_addr_q, rd_addr_q}
                   ^ {30'd0, wr_en_q, rd_en_q};

  always_ff @(posedge clk) begin
    rd_data <= scan_mode ? scan_word : dout;
  end

  // BIST comparator
  assign bist_fail = bist_compare & (rd_data != {32{bist_expect}});


endmodule
