// ============================================================================
// rsp_output.sv    Target list FIFO and output skid buffer
// ============================================================================

module rsp_output (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        scan_en_gated,
  input  logic [1:0]  phase_next,
  input  logic        abort_next,

  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_ready,

  output logic        list_enable,
  output logic        list_rd_en,
  output logic        list_wr_en,
  output logic [5:0]  list_addr,
  output logic [63:0] list_wr_data,
  input  logic [63:0] list_rd_data,

  output logic        tgt_valid,
  output logic [63:0] tgt_data,
  input  logic        tgt_ready,

  output logic        list_empty,
  output logic        discard_event,
  output logic [6:0]  discard_count
);

  localparam logic [1:0] PHASE_PAIR = 2'd3;

  // --------------------------------------------------------------------------
  // List pointers and port arbiter
  // --------------------------------------------------------------------------

  logic       gated_clk;
  logic [6:0] wr_ptr;
  logic [6:0] rd_ptr;
  logic [2:0] read_pipe;
  logic       skid_valid;

  logic       list_full;
  logic       list_has_word;
  logic       write;
  logic       read;
  logic [2:0] credit_used;

  assign list_full     = (wr_ptr[6] != rd_ptr[6]) & (wr_ptr[5:0] == rd_ptr[5:0]);
  assign list_has_word = (wr_ptr != rd_ptr);
  assign word_ready    = ~list_full & ~abort;
  assign write         = word_valid & word_ready;

  // Reads in flight and words held in the skid buffer never exceed its two
  // entries, so returning data can always be taken. The count uses only
  // registered state, which keeps tgt_ready off the read path.
  assign credit_used = 3'(list_rd_en) + 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2])
                     + 3'(tgt_valid) + 3'(skid_valid);

  // Solver write wins, the read is retried next cycle
  assign read = list_has_word & ~write & ~abort & (credit_used < 3'd2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= 7'd0;
      rd_ptr     <= 7'd0;
      list_wr_en <= 1'b0;
      list_rd_en <= 1'b0;
      read_pipe  <= 3'd0;
    end else if (abort) begin
      wr_ptr     <= 7'd0;
      rd_ptr     <= 7'd0;
      list_wr_en <= 1'b0;
      list_rd_en <= 1'b0;
      read_pipe  <= 3'd0;
    end else begin
      list_wr_en <= write;
      list_rd_en <= read;
      read_pipe  <= {read_pipe[1:0], list_rd_en};
      if (write) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
      if (read) begin
        rd_ptr <= rd_ptr + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    list_addr    <= write ? wr_ptr[5:0] : rd_ptr[5:0];
    list_wr_data <= word;
  end

  assign list_empty = ~list_has_word & ~list_rd_en & ~(|read_pipe);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Words can drain to the sink in any phase, so the gate also stays open
  // while the list, the macro reads or the skid buffer hold a word. The
  // list macro wrapper follows this enable one cycle later.
  logic       wake;
  logic [1:0] hold_q;
  logic       clock_enable_q;
  logic       draining;

  assign wake     = (phase_next == PHASE_PAIR) | abort_next;
  assign draining = list_has_word | list_rd_en | (|read_pipe) | tgt_valid | skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q         <= 2'b11;
      clock_enable_q <= 1'b1;
    end else begin
      hold_q         <= {hold_q[0], wake};
      clock_enable_q <= wake | (|hold_q) | draining;
    end
  end

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (scan_en_gated),
    .gclk        (gated_clk)
  );

  assign list_enable = clock_enable_q;

  // --------------------------------------------------------------------------
  // Discard on abort
  // --------------------------------------------------------------------------

  // Words still in the list or on their way out of the macro are discarded
  logic [6:0] discard_total;

  assign discard_total = (wr_ptr - rd_ptr) + 7'(list_rd_en) + 7'(read_pipe[0])
                       + 7'(read_pipe[1]) + 7'(read_pipe[2]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
    end else begin
      discard_event <= abort & (discard_total != 7'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    discard_count <= discard_total;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // tgt_ready only steers the load enables of the two registers below
  logic        arrive;
  logic [63:0] skid_data;

  assign arrive = read_pipe[2] & ~abort;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tgt_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tgt_valid  <= (tgt_valid & ~tgt_ready) | skid_valid | arrive;
      skid_valid <= skid_valid ? (~tgt_ready | arrive) : (arrive & tgt_valid & ~tgt_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((~tgt_valid | tgt_ready) & (skid_valid | arrive)) begin
      tgt_data <= skid_valid ? skid_data : list_rd_data;
    end
    if (arrive & tgt_valid & (skid_valid | ~tgt_ready)) begin
      skid_data <= list_rd_data;
    end
  end

endmodule
