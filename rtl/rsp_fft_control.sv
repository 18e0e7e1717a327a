// ============================================================================
// rsp_fft_control.sv    FFT address generator and pipeline control
// ============================================================================

module rsp_fft_control #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       abort,
  input  logic       start,
  input  logic [8:0] scale,
  output logic       busy,
  output logic       done,

  output logic [3:0] rd_en,
  output logic [7:0] rd_row_even,
  output logic [7:0] rd_row_odd,
  output logic [7:0] twiddle_index,

  output logic [3:0] operand_select,
  output logic       operand_swap,
  output logic       operand_scale,

  output logic [3:0] wr_en,
  output logic [7:0] wr_row_even,
  output logic [7:0] wr_row_odd
);

  localparam int LAST_PASS = (BUTTERFLY_UNITS == 2) ? 1 : 3;

  // Cycles from the read request to the butterfly input and to the write
  localparam int OPERAND_DELAY = 3;
  localparam int WRITE_DELAY   = 8;

  // --------------------------------------------------------------------------
  // Butterfly counters
  // --------------------------------------------------------------------------
  // A pass covers one buffer per unit. Every stage runs its passes in buffer
  // order, so a buffer is idle for at least one pass of 256 cycles between
  // its stages, and its write-backs have landed before it is read again.
  logic [7:0] butterfly;
  logic [1:0] pass;
  logic [3:0] stage;
  logic       issuing;

  logic start_accept;
  logic issue;
  logic pass_end;
  logic stage_end;
  logic last_issue;

  assign start_accept = start & ~busy & ~abort;
  assign issue        = (start_accept | issuing) & ~abort;
  assign pass_end     = (butterfly == 8'd255);
  assign stage_end    = pass_end && (pass == 2'(LAST_PASS));
  assign last_issue   = issue && stage_end && (stage == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly <= 8'd0;
      pass      <= 2'd0;
      stage     <= 4'd0;
      issuing   <= 1'b0;
    end else if (abort) begin
      butterfly <= 8'd0;
      pass      <= 2'd0;
      stage     <= 4'd0;
      issuing   <= 1'b0;
    end else begin
      issuing <= issue & ~last_issue;

      if (issue) begin
        butterfly <= butterfly + 8'd1;

        if (stage_end) begin
          pass  <= 2'd0;
          stage <= last_issue ? 4'd0 : stage + 4'd1;
        end else if (pass_end) begin
          pass <= pass + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand addresses
  // --------------------------------------------------------------------------
  // The top operand is the butterfly number with a 0 inserted at bit s, and
  // the bottom operand has a 1 there. Inserting the bit keeps the parity, so
  // the parity of the butterfly number gives the bank of the top operand.
  logic [8:0] below_stage;
  logic [8:0] stage_bit;
  logic       top_odd;
  logic [7:0] twiddle;

  // Bit 0 of a point is not part of its row
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] top_point;
  logic [8:0] bottom_point;
  /* verilator lint_on UNUSEDSIGNAL */

  assign below_stage  = 9'((10'd1 << stage) - 10'd1);
  assign stage_bit    = 9'(10'd1 << stage);
  assign top_point    = ({1'b0, butterfly} & below_stage)
                      | ({butterfly, 1'b0} & ~below_stage & ~stage_bit);
  assign bottom_point = top_point | stage_bit;
  assign top_odd      = ^butterfly;
  assign twiddle      = 8'((butterfly & below_stage[7:0]) << (4'd8 - stage));

  logic [3:0] pass_enable;

  always_comb begin
    if (BUTTERFLY_UNITS == 2) begin
      pass_enable = pass[0] ? 4'b1010 : 4'b0101;
    end else begin
      pass_enable = 4'(4'b0001 << pass);
    end
  end

  // --------------------------------------------------------------------------
  // Read request, cycle 0
  // --------------------------------------------------------------------------
  logic last_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= 4'd0;
      last_request <= 1'b0;
    end else if (abort) begin
      rd_en        <= 4'd0;
      last_request <= 1'b0;
    end else begin
      rd_en        <= issue ? pass_enable : 4'd0;
      last_request <= last_issue;
    end
  end

  logic swap_request;
  logic scale_request;

  always_ff @(posedge clk) begin
    rd_row_even   <= top_odd ? bottom_point[8:1] : top_point[8:1];
    rd_row_odd    <= top_odd ? top_point[8:1]    : bottom_point[8:1];
    twiddle_index <= twiddle;
    swap_request  <= top_odd;
    scale_request <= scale[stage];
  end

  // --------------------------------------------------------------------------
  // Enable delay line, cycles 1 to 8
  // --------------------------------------------------------------------------
  logic [3:0] enable_delay [1:WRITE_DELAY];
  logic       last_delay   [1:WRITE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= WRITE_DELAY; i++) begin
        enable_delay[i] <= 4'd0;
        last_delay[i]   <= 1'b0;
      end
    end else if (abort) begin
      for (int i = 1; i <= WRITE_DELAY; i++) begin
        enable_delay[i] <= 4'd0;
        last_delay[i]   <= 1'b0;
      end
    end else begin
      enable_delay[1] <= rd_en;
      last_delay[1]   <= last_request;
      for (int i = 2; i <= WRITE_DELAY; i++) begin
        enable_delay[i] <= enable_delay[i-1];
        last_delay[i]   <= last_delay[i-1];
      end
    end
  end

  assign operand_select = enable_delay[OPERAND_DELAY];
  assign wr_en          = enable_delay[WRITE_DELAY];

  // --------------------------------------------------------------------------
  // Row and side-band delay lines
  // --------------------------------------------------------------------------
  logic [7:0] row_even_delay [1:WRITE_DELAY];
  logic [7:0] row_odd_delay  [1:WRITE_DELAY];
  logic       swap_delay     [1:OPERAND_DELAY];
  logic       scale_delay    [1:OPERAND_DELAY];

  always_ff @(posedge clk) begin
    row_even_delay[1] <= rd_row_even;
    row_odd_delay[1]  <= rd_row_odd;
    for (int i = 2; i <= WRITE_DELAY; i++) begin
      row_even_delay[i] <= row_even_delay[i-1];
      row_odd_delay[i]  <= row_odd_delay[i-1];
    end

    swap_delay[1]  <= swap_request;
    scale_delay[1] <= scale_request;
    for (int i = 2; i <= OPERAND_DELAY; i++) begin
      swap_delay[i]  <= swap_delay[i-1];
      scale_delay[i] <= scale_delay[i-1];
    end
  end

  assign operand_swap  = swap_delay[OPERAND_DELAY];
  assign operand_scale = scale_delay[OPERAND_DELAY];
  assign wr_row_even   = row_even_delay[WRITE_DELAY];
  assign wr_row_odd    = row_odd_delay[WRITE_DELAY];

  // --------------------------------------------------------------------------
  // Busy and done
  // --------------------------------------------------------------------------
  // Done rises with the last write at the macro pin registers, and busy,
  // which opens the datapath clock gates, falls in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_delay[WRITE_DELAY];
      if (start_accept) begin
        busy <= 1'b1;
      end else if (last_delay[WRITE_DELAY]) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
