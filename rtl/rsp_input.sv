// ============================================================================
// rsp_input.sv    Sample intake, windowing and buffer writes
// ============================================================================

module rsp_input (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        abort_next,
  input  logic        scan_en_gated,

  input  logic        run,
  input  logic        busy,
  input  logic        accept,
  input  logic        accept_next,

  input  logic        smp_valid,
  input  logic [1:0]  smp_tag,
  input  logic [63:0] smp_data,

  output logic        win_rd_en,
  output logic [7:0]  win_rd_addr,
  input  logic [15:0] win_rd_data,

  output logic [3:0]  in_wr_en,
  output logic [8:0]  in_wr_point,
  output logic [31:0] in_wr_data0,
  output logic [31:0] in_wr_data1,

  output logic        open,
  output logic        meas_open,
  output logic        meas_open_next,
  output logic        input_done,
  output logic        drop,
  output logic        overrun,
  output logic        early_start,
  output logic        excess
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        smp_valid_q;
  logic [1:0]  smp_tag_q;
  logic [63:0] smp_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_tag_q  <= smp_tag;
    smp_data_q <= smp_data;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Outside acquisition only the port registers and the drop events stay
  // live. The write data registers shift out the last word for three cycles
  // after the FFT phase has begun, so the gate closes three cycles late.
  logic [1:0] accept_history_q;
  logic       clock_enable_q;
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_history_q <= 2'd0;
      clock_enable_q   <= 1'b1;
    end else begin
      accept_history_q <= {accept_history_q[0], accept};
      clock_enable_q   <= abort_next | accept_next | accept | (|accept_history_q);
    end
  end

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (scan_en_gated),
    .gclk        (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Word classification
  // --------------------------------------------------------------------------

  logic [9:0] step_a;
  logic [9:0] step_b;
  logic [1:0] spacing;
  logic       handover;

  logic       ramp;
  logic       first;
  logic [9:0] step;
  logic       offered;
  logic       held;
  logic       take_first;
  logic       take_next;
  logic       take;
  logic       drop_overrun;
  logic       drop_excess;
  logic       complete;

  assign ramp    = smp_tag_q[0];
  assign first   = smp_tag_q[1];
  assign step    = ramp ? step_b : step_a;
  assign offered = smp_valid_q & run & ~abort;

  // Words closer than four cycles would overlap in the shared multiplier.
  // After the last word of a measurement is taken the buffers belong to the
  // FFT, so words are dropped until the sequencer raises busy.
  assign held = busy | handover | (spacing != 2'd0);

  assign drop_overrun = offered & held;
  assign take_first   = offered & ~held & accept & first;
  assign take_next    = offered & ~held & accept & ~first & open & ~step[9];
  assign drop_excess  = offered & ~held & accept & ~first & (~open | step[9]);
  assign take         = take_first | take_next;

  assign meas_open_next = take_first;

  // Both ramps hold 512 words once this word is written
  assign complete = take_next
                  & (ramp ? (step_b == 10'd511) & step_a[9]
                          : (step_a == 10'd511) & step_b[9]);

  // Step counters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_a <= 10'd0;
      step_b <= 10'd0;
    end else if (abort) begin
      step_a <= 10'd0;
      step_b <= 10'd0;
    end else if (take_first) begin
      step_a <= ramp ? 10'd0 : 10'd1;
      step_b <= ramp ? 10'd1 : 10'd0;
    end else if (take_next) begin
      if (ramp) begin
        step_b <= step_b + 10'd1;
      end else begin
        step_a <= step_a + 10'd1;
      end
    end
  end

  // Measurement state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      open     <= 1'b0;
      handover <= 1'b0;
      spacing  <= 2'd0;
    end else if (abort) begin
      open     <= 1'b0;
      handover <= 1'b0;
      spacing  <= 2'd0;
    end else begin
      if (take_first) begin
        open <= 1'b1;
      end else if (complete) begin
        open <= 1'b0;
      end

      if (complete) begin
        handover <= 1'b1;
      end else if (busy) begin
        handover <= 1'b0;
      end

      if (take) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_open   <= 1'b0;
      early_start <= 1'b0;
      overrun     <= 1'b0;
      excess      <= 1'b0;
      drop        <= 1'b0;
    end else begin
      meas_open   <= take_first;
      early_start <= take_first & open;
      overrun     <= drop_overrun;
      excess      <= drop_excess;
      drop        <= drop_overrun | drop_excess;
    end
  end

  // --------------------------------------------------------------------------
  // Window read
  // --------------------------------------------------------------------------

  logic [8:0] n;
  logic [8:0] point;

  assign n = take_first ? 9'd0 : step[8:0];

  // Bit-reversed point
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      point[i] = n[8 - i];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_rd_en <= 1'b0;
    end else begin
      win_rd_en <= take;
    end
  end

  // Second half of the window mirrors the first
  always_ff @(posedge gated_clk) begin
    win_rd_addr <= n[8] ? ~n[7:0] : n[7:0];
  end

  // Word held until its coefficient returns
  logic [63:0] word_q;
  logic [8:0]  point_q;
  logic        ramp_q;
  logic        last_q;

  always_ff @(posedge gated_clk) begin
    if (take) begin
      word_q  <= smp_data_q;
      point_q <= point;
      ramp_q  <= ramp;
      last_q  <= complete;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Window read latency, then four multiplier issues
  logic [2:0] read_pipe;
  logic [3:0] mult_pipe;
  logic       returned;

  assign returned = read_pipe[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
      mult_pipe <= 4'd0;
    end else if (abort) begin
      read_pipe <= 3'd0;
      mult_pipe <= 4'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], win_rd_en};
      mult_pipe <= {mult_pipe[2:0], returned};
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------

  // Operands
  logic [15:0] coefficient_q;
  logic [15:0] coefficient;
  logic [47:0] operand_q;
  logic [15:0] operand;
  logic [8:0]  point_op;
  logic        ramp_op;
  logic        last_op;

  assign coefficient = returned ? win_rd_data : coefficient_q;
  assign operand     = returned ? word_q[63:48] : operand_q[47:32];

  // The operand register shifts in zeros after the fourth component, so the
  // multiplier stops toggling between words.
  always_ff @(posedge gated_clk) begin
    operand_q <= returned ? word_q[47:0] : {operand_q[31:0], 16'd0};
    if (returned) begin
      coefficient_q <= win_rd_data;
      point_op      <= point_q;
      ramp_op       <= ramp_q;
      last_op       <= last_q;
    end
  end

  // Partial products, low and high coefficient bytes
  logic signed [24:0] product_lo;
  logic signed [24:0] product_hi;

  always_ff @(posedge gated_clk) begin
    product_lo <= $signed(operand) * $signed({1'b0, coefficient[7:0]});
    product_hi <= $signed(operand) * $signed({1'b0, coefficient[15:8]});
  end

  // Sum and round, low bits dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = 32'(product_hi <<< 8) + 32'(product_lo) + 32'sd32768;

  // Results shift through the write data registers in the order I0, Q0, I1,
  // Q1 and are complete in the cycle in which in_wr_en is high.
  always_ff @(posedge gated_clk) begin
    {in_wr_data0, in_wr_data1} <= {in_wr_data0[15:0], in_wr_data1, product[31:16]};
    in_wr_point                <= point_op;
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  logic written;

  assign written = mult_pipe[3] & ~abort;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_wr_en   <= 4'd0;
      input_done <= 1'b0;
    end else begin
      in_wr_en   <= {ramp_op, ramp_op, ~ramp_op, ~ramp_op} & {4{written}};
      input_done <= written & last_op;
    end
  end

endmodule
