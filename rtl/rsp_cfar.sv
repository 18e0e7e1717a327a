// ============================================================================
// rsp_cfar.sv    CA-CFAR peak detector for one ramp
// ============================================================================

module rsp_cfar (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        scan_en_gated,

  input  logic        start,
  output logic        done,

  input  logic [7:0]  factor,
  input  logic [16:0] floor,

  output logic        cfar_rd_en,
  output logic [8:0]  cfar_rd_point,
  input  logic [31:0] rd_data_ch0,
  input  logic [31:0] rd_data_ch1,

  output logic        list_wr_en,
  output logic [5:0]  list_addr,
  output logic [63:0] list_wr_data,

  output logic [6:0]  peak_count,
  output logic        overflow
);

  // --------------------------------------------------------------------------
  // Point reads
  // --------------------------------------------------------------------------

  logic       active;
  logic [9:0] reads_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfar_rd_en <= 1'b0;
      reads_left <= 10'd0;
    end else if (abort) begin
      cfar_rd_en <= 1'b0;
      reads_left <= 10'd0;
    end else if (start) begin
      cfar_rd_en <= 1'b1;
      reads_left <= 10'd547;
    end else if (cfar_rd_en) begin
      cfar_rd_en <= (reads_left != 10'd0);
      reads_left <= reads_left - 10'd1;
    end
  end

  // Bins 494 to 511, 0 to 511 and 0 to 17, wrapping at 512
  always_ff @(posedge clk) begin
    if (start) begin
      cfar_rd_point <= 9'd494;
    end else if (cfar_rd_en) begin
      cfar_rd_point <= cfar_rd_point + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Three read cycles, input register, max and min, cell value
  logic [3:0] read_pipe;
  logic       order_valid;
  logic       cell_valid;
  logic       decide_valid;
  logic       test_valid;
  logic [5:0] fill;
  logic       window_full;

  assign window_full = (fill >= 6'd36);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe    <= 4'd0;
      order_valid  <= 1'b0;
      cell_valid   <= 1'b0;
      decide_valid <= 1'b0;
      test_valid   <= 1'b0;
      fill         <= 6'd0;
    end else if (abort | start) begin
      read_pipe    <= 4'd0;
      order_valid  <= 1'b0;
      cell_valid   <= 1'b0;
      decide_valid <= 1'b0;
      test_valid   <= 1'b0;
      fill         <= 6'd0;
    end else begin
      read_pipe    <= {read_pipe[2:0], cfar_rd_en};
      order_valid  <= read_pipe[3];
      cell_valid   <= order_valid;
      decide_valid <= cell_valid & window_full;
      test_valid   <= decide_valid;
      if (cell_valid & (fill != 6'd37)) begin
        fill <= fill + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cell value
  // --------------------------------------------------------------------------

  // Larger and halved smaller magnitude of I and Q per channel
  logic [15:0] component [4];
  logic [15:0] magnitude [4];
  logic [15:0] larger [2];
  logic [14:0] smaller_half [2];

  // The spectrum words arrive from the far macro edge, so they are
  // registered here before the magnitude logic.
  always_ff @(posedge clk) begin
    component[0] <= rd_data_ch0[31:16];
    component[1] <= rd_data_ch0[15:0];
    component[2] <= rd_data_ch1[31:16];
    component[3] <= rd_data_ch1[15:0];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = component[i][15] ? -component[i] : component[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (magnitude[2*c] >= magnitude[2*c+1]) begin
        larger[c]       <= magnitude[2*c];
        smaller_half[c] <= magnitude[2*c+1][15:1];
      end else begin
        larger[c]       <= magnitude[2*c+1];
        smaller_half[c] <= magnitude[2*c][15:1];
      end
    end
  end

  // M = mag(X0) + mag(X1)
  logic [16:0] cell_value;

  always_ff @(posedge clk) begin
    cell_value <= 17'(larger[0]) + 17'(larger[1]) + 17'(smaller_half[0]) + 17'(smaller_half[1]);
  end

  // --------------------------------------------------------------------------
  // Sliding window
  // --------------------------------------------------------------------------

  // window[1] holds the newest cell M[k + 18] and window[37] the oldest
  // M[k - 18], with the cell under test M[k] in window[19]. The running sum
  // covers window[1..16] and window[22..37].
  logic        window_clk;
  logic [16:0] window [1:37];
  logic [21:0] noise_sum;
  logic [16:0] enter_lead;
  logic [16:0] leave_lead;
  logic [16:0] enter_lag;
  logic [16:0] leave_lag;

  rsp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (cell_valid | start),
    .test_enable (scan_en_gated),
    .gclk        (window_clk)
  );

  // Cells are counted out of the sum only once they have entered it, so the
  // window needs no clear at start.
  assign enter_lead = cell_value;
  assign leave_lead = (fill >= 6'd16) ? window[16] : 17'd0;
  assign enter_lag  = (fill >= 6'd21) ? window[21] : 17'd0;
  assign leave_lag  = (fill == 6'd37) ? window[37] : 17'd0;

  always_ff @(posedge window_clk) begin
    window[1] <= cell_value;
    for (int i = 2; i <= 37; i++) begin
      window[i] <= window[i-1];
    end
  end

  always_ff @(posedge window_clk) begin
    if (start) begin
      noise_sum <= 22'd0;
    end else begin
      noise_sum <= noise_sum + 22'(enter_lead) - 22'(leave_lead) + 22'(enter_lag) - 22'(leave_lag);
    end
  end

  // --------------------------------------------------------------------------
  // Peak test
  // --------------------------------------------------------------------------

  // Neighbour and floor tests, threshold partial products
  logic [16:0] peak_value;
  logic [8:0]  bin;
  logic [8:0]  peak_bin;
  logic        above_prev;
  logic        above_next;
  logic        above_floor;
  logic [20:0] threshold_lo;
  logic [20:0] threshold_hi;

  always_ff @(posedge clk) begin
    peak_value   <= window[19];
    peak_bin     <= bin;
    above_prev   <= (window[19] > window[20]);
    above_next   <= (window[19] >= window[18]);
    above_floor  <= (window[19] >= floor);
    threshold_lo <= noise_sum[21:5] * factor[3:0];
    threshold_hi <= noise_sum[21:5] * factor[7:4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= 9'd0;
    end else if (abort | start) begin
      bin <= 9'd0;
    end else if (decide_valid) begin
      bin <= bin + 9'd1;
    end
  end

  // 8 * M[k] > F * (S[k] >> 5)
  logic [25:0] margin;
  logic        peak;

  assign margin = {6'd0, peak_value, 3'd0} - ({1'b0, threshold_hi, 4'd0} + 26'(threshold_lo));
  assign peak   = test_valid & above_prev & above_next & above_floor & ~margin[25] & (margin != 26'd0);

  // --------------------------------------------------------------------------
  // Peak list
  // --------------------------------------------------------------------------

  logic list_full;
  logic dropped;

  assign list_full = peak_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_wr_en <= 1'b0;
      peak_count <= 7'd0;
      overflow   <= 1'b0;
      dropped    <= 1'b0;
    end else if (abort | start) begin
      list_wr_en <= 1'b0;
      peak_count <= 7'd0;
      overflow   <= 1'b0;
      dropped    <= 1'b0;
    end else begin
      list_wr_en <= peak & ~list_full;
      overflow   <= peak & list_full & ~dropped;
      if (peak & ~list_full) begin
        peak_count <= peak_count + 7'd1;
      end
      if (peak & list_full) begin
        dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    list_addr    <= peak_count[5:0];
    list_wr_data <= {38'd0, peak_value, peak_bin};
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic pipe_busy;

  assign pipe_busy = cfar_rd_en | (|read_pipe) | order_valid | cell_valid | decide_valid | test_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else if (abort) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= active & ~start & ~pipe_busy;
      if (start) begin
        active <= 1'b1;
      end else if (~pipe_busy) begin
        active <= 1'b0;
      end
    end
  end

endmodule
