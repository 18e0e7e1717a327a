// ============================================================================
// rsp_buffer_port.sv    Client select for one spectrum buffer
// ============================================================================

module rsp_buffer_port (
  input  logic        clk,
  input  logic [1:0]  phase,

  // Input unit
  input  logic        in_wr_en,
  input  logic [8:0]  in_wr_point,
  input  logic [31:0] in_wr_data,

  // CFAR and pairing
  input  logic        cfar_rd_en,
  input  logic [8:0]  cfar_rd_point,
  input  logic        pair_rd_en,
  input  logic [8:0]  pair_rd_point,
  output logic [31:0] point_rd_data,

  // FFT
  input  logic        fft_rd_en,
  input  logic [7:0]  fft_rd_row_even,
  input  logic [7:0]  fft_rd_row_odd,
  output logic [31:0] fft_rd_data_even,
  output logic [31:0] fft_rd_data_odd,
  input  logic        fft_wr_en,
  input  logic [7:0]  fft_wr_row_even,
  input  logic [7:0]  fft_wr_row_odd,
  input  logic [31:0] fft_wr_data_even,
  input  logic [31:0] fft_wr_data_odd,

  // Even bank
  output logic        even_rd_en,
  output logic [7:0]  even_rd_addr,
  input  logic [31:0] even_rd_data,
  output logic        even_wr_en,
  output logic [7:0]  even_wr_addr,
  output logic [31:0] even_wr_data,

  // Odd bank
  output logic        odd_rd_en,
  output logic [7:0]  odd_rd_addr,
  input  logic [31:0] odd_rd_data,
  output logic        odd_wr_en,
  output logic [7:0]  odd_wr_addr,
  output logic [31:0] odd_wr_data
);

  localparam logic [1:0] PHASE_INPUT  = 2'd0;
  localparam logic [1:0] PHASE_FFT    = 2'd1;
  localparam logic [1:0] PHASE_DETECT = 2'd2;
  localparam logic [1:0] PHASE_PAIR   = 2'd3;

  // --------------------------------------------------------------------------
  // Point read select
  // --------------------------------------------------------------------------
  logic       point_rd_en;
  logic [8:0] point_rd_point;
  logic       point_rd_odd;

  always_comb begin
    if (phase == PHASE_PAIR) begin
      point_rd_en    = pair_rd_en;
      point_rd_point = pair_rd_point;
    end else begin
      point_rd_en    = cfar_rd_en && (phase == PHASE_DETECT);
      point_rd_point = cfar_rd_point;
    end
  end

  assign point_rd_odd = ^point_rd_point;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  always_comb begin
    if (phase == PHASE_FFT) begin
      even_rd_en   = fft_rd_en;
      even_rd_addr = fft_rd_row_even;
      odd_rd_en    = fft_rd_en;
      odd_rd_addr  = fft_rd_row_odd;
    end else begin
      even_rd_en   = point_rd_en & ~point_rd_odd;
      even_rd_addr = point_rd_point[8:1];
      odd_rd_en    = point_rd_en & point_rd_odd;
      odd_rd_addr  = point_rd_point[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------
  logic in_wr_odd;

  assign in_wr_odd = ^in_wr_point;

  always_comb begin
    if (phase == PHASE_FFT) begin
      even_wr_en   = fft_wr_en;
      even_wr_addr = fft_wr_row_even;
      even_wr_data = fft_wr_data_even;
      odd_wr_en    = fft_wr_en;
      odd_wr_addr  = fft_wr_row_odd;
      odd_wr_data  = fft_wr_data_odd;
    end else begin
      even_wr_en   = in_wr_en && (phase == PHASE_INPUT) && !in_wr_odd;
      even_wr_addr = in_wr_point[8:1];
      even_wr_data = in_wr_data;
      odd_wr_en    = in_wr_en && (phase == PHASE_INPUT) && in_wr_odd;
      odd_wr_addr  = in_wr_point[8:1];
      odd_wr_data  = in_wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // The bank of a point read follows the request by the three cycles of the
  // wrapper pipeline.
  logic [2:0] point_odd_delay;

  always_ff @(posedge clk) begin
    point_odd_delay <= {point_odd_delay[1:0], point_rd_odd};
  end

  assign point_rd_data    = point_odd_delay[2] ? odd_rd_data : even_rd_data;
  assign fft_rd_data_even = even_rd_data;
  assign fft_rd_data_odd  = odd_rd_data;

endmodule
