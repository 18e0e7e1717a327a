// ============================================================================
// rsp_fft.sv    FFT engine with butterfly units and buffer routing
// ============================================================================

module rsp_fft #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,
  input  logic             scan_en_gated,

  input  logic             start,
  output logic             done,
  input  logic [8:0]       scale,
  output logic             overflow,

  // Buffer rows, indexed ch0a, ch1a, ch0b, ch1b
  output logic [3:0]       fft_rd_en,
  output logic [7:0]       fft_rd_row_even,
  output logic [7:0]       fft_rd_row_odd,
  input  logic [3:0][31:0] fft_rd_data_even,
  input  logic [3:0][31:0] fft_rd_data_odd,
  output logic [3:0]       fft_wr_en,
  output logic [7:0]       fft_wr_row_even,
  output logic [7:0]       fft_wr_row_odd,
  output logic [3:0][31:0] fft_wr_data_even,
  output logic [3:0][31:0] fft_wr_data_odd
);

  // --------------------------------------------------------------------------
  // Address generator
  // --------------------------------------------------------------------------
  logic       busy;
  logic [7:0] twiddle_index;
  logic [3:0] operand_select;
  logic       operand_swap;
  logic       operand_scale;

  rsp_fft_control #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .start          (start),
    .scale          (scale),
    .busy           (busy),
    .done           (done),
    .rd_en          (fft_rd_en),
    .rd_row_even    (fft_rd_row_even),
    .rd_row_odd     (fft_rd_row_odd),
    .twiddle_index  (twiddle_index),
    .operand_select (operand_select),
    .operand_swap   (operand_swap),
    .operand_scale  (operand_scale),
    .wr_en          (fft_wr_en),
    .wr_row_even    (fft_wr_row_even),
    .wr_row_odd     (fft_wr_row_odd)
  );

  // --------------------------------------------------------------------------
  // Twiddle ROM
  // --------------------------------------------------------------------------
  logic        rom_clk;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  rsp_clock_gate u_rom_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en_gated),
    .gclk        (rom_clk)
  );

  rsp_twiddle_rom u_twiddle_rom (
    .clk        (rom_clk),
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  // --------------------------------------------------------------------------
  // Butterfly units
  // --------------------------------------------------------------------------
  // Unit u serves buffers 2u and 2u + 1 at U = 2, and unit 0 serves all four
  // at U = 1. The buffer select is one-hot and arrives with the read data.
  localparam int BUFFERS_PER_UNIT = 4 / BUTTERFLY_UNITS;

  logic [BUTTERFLY_UNITS-1:0][31:0] unit_wr_data_even;
  logic [BUTTERFLY_UNITS-1:0][31:0] unit_wr_data_odd;
  logic [BUTTERFLY_UNITS-1:0]       unit_saturated;

  for (genvar unit = 0; unit < BUTTERFLY_UNITS; unit++) begin : g_unit
    logic        unit_clk;
    logic [31:0] operand_even;
    logic [31:0] operand_odd;

    rsp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (busy),
      .test_enable (scan_en_gated),
      .gclk        (unit_clk)
    );

    always_comb begin
      operand_even = '0;
      operand_odd  = '0;
      for (int buffer = unit * BUFFERS_PER_UNIT; buffer < (unit + 1) * BUFFERS_PER_UNIT; buffer++) begin
        operand_even = operand_even | ({32{operand_select[buffer]}} & fft_rd_data_even[buffer]);
        operand_odd  = operand_odd  | ({32{operand_select[buffer]}} & fft_rd_data_odd[buffer]);
      end
    end

    rsp_butterfly u_butterfly (
      .clk          (unit_clk),
      .rd_data_even (operand_even),
      .rd_data_odd  (operand_odd),
      .swap         (operand_swap),
      .scale        (operand_scale),
      .twiddle_re   (twiddle_re),
      .twiddle_im   (twiddle_im),
      .wr_data_even (unit_wr_data_even[unit]),
      .wr_data_odd  (unit_wr_data_odd[unit]),
      .saturated    (unit_saturated[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Write-back routing
  // --------------------------------------------------------------------------
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_write
    assign fft_wr_data_even[buffer] = unit_wr_data_even[buffer / BUFFERS_PER_UNIT];
    assign fft_wr_data_odd[buffer]  = unit_wr_data_odd[buffer / BUFFERS_PER_UNIT];
  end

  // --------------------------------------------------------------------------
  // Overflow
  // --------------------------------------------------------------------------
  // The flag pulses once for every write-back cycle with a saturated result,
  // in the cycle in which that write is at the macro pin registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (abort) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (|fft_wr_en) & (|unit_saturated);
    end
  end

endmodule
