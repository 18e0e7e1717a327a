// ============================================================================
// rsp_solver.sv    Range, velocity and azimuth of a paired target
// ============================================================================

module rsp_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        scan_en_gated,
  input  logic [1:0]  phase_next,
  input  logic        abort_next,
  input  logic        meas_open,

  input  logic        angle_valid,
  output logic        angle_ready,
  input  logic [8:0]  angle_a,
  input  logic [8:0]  angle_b,
  input  logic [5:0]  angle_index,
  input  logic        angle_last,
  input  logic [15:0] phase_ab,
  input  logic [15:0] phase_ch,

  input  logic [15:0] range_bin,
  input  logic [15:0] range_phase,
  input  logic [15:0] velocity_bin,
  input  logic [15:0] velocity_phase,
  input  logic [15:0] azimuth_gain,

  output logic        word_valid,
  output logic [63:0] word,
  input  logic        word_ready,

  output logic        idle
);

  localparam logic [1:0] PHASE_PAIR = 2'd3;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The idle operand registers follow RANGE_BIN, whose working copy loads
  // when a measurement opens, so that cycle wakes the gate as well. The
  // product registers settle two cycles after the last wake.
  logic       wake;
  logic [1:0] hold_q;
  logic       clock_enable_q;
  logic       gated_clk;

  assign wake = (phase_next == PHASE_PAIR) | abort_next | meas_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q         <= 2'b11;
      clock_enable_q <= 1'b1;
    end else begin
      hold_q         <= {hold_q[0], wake};
      clock_enable_q <= wake | (|hold_q);
    end
  end

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (scan_en_gated),
    .gclk        (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        held;
  logic [8:0]  held_a;
  logic [9:0]  held_half_bin;
  logic [5:0]  held_index;
  logic        held_last;
  logic [15:0] held_phase_ab;
  logic [15:0] held_phase_ch;

  assign angle_ready = !held;

  // Half-bin position, 2a + d taken as a signed 10-bit number
  logic [8:0] bin_step;
  logic [9:0] half_bin;

  assign bin_step = angle_b - angle_a;
  assign half_bin = {angle_a, 1'b0}
                  + ((bin_step == 9'd1)   ? 10'd1    : 10'd0)
                  + ((bin_step == 9'd511) ? 10'h3FF  : 10'd0);

  always_ff @(posedge gated_clk) begin
    if (angle_valid && angle_ready) begin
      held_a        <= angle_a;
      held_half_bin <= half_bin;
      held_index    <= angle_index;
      held_last     <= angle_last;
      held_phase_ab <= phase_ab;
      held_phase_ch <= phase_ch;
    end
  end

  // --------------------------------------------------------------------------
  // Product issue
  // --------------------------------------------------------------------------

  // Products: 0 RANGE_BIN * hs, 1 RANGE_PHASE * phase_ab, 2 VELOCITY_BIN * hs,
  // 3 VELOCITY_PHASE * phase_ab, 4 AZIMUTH_GAIN * phase_ch. Each takes two
  // steps, low byte then high byte of the value.
  logic       issuing;
  logic [3:0] issue_step;
  logic [3:0] step;
  logic [2:0] term;
  logic       issue;
  logic       pipe_busy;

  assign step  = issuing ? issue_step : 4'd0;
  assign term  = step[3:1];
  assign issue = issuing || (held && !pipe_busy && !word_valid);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      issuing    <= 1'b0;
      issue_step <= 4'd0;
    end else if (abort) begin
      held       <= 1'b0;
      issuing    <= 1'b0;
      issue_step <= 4'd0;
    end else begin
      if (angle_valid && angle_ready) begin
        held <= 1'b1;
      end else if (issue && step == 4'd9) begin
        held <= 1'b0;
      end
      if (issue) begin
        issuing    <= (step != 4'd9);
        issue_step <= step + 4'd1;
      end
    end
  end

  // Operand select
  logic [15:0] constant_op;
  logic [15:0] value_op;
  logic [8:0]  value_byte;

  always_comb begin
    case (term)
      3'd0:    constant_op = range_bin;
      3'd1:    constant_op = range_phase;
      3'd2:    constant_op = velocity_bin;
      3'd3:    constant_op = velocity_phase;
      default: constant_op = azimuth_gain;
    endcase
  end

  always_comb begin
    case (term)
      3'd0,
      3'd2:    value_op = {{6{held_half_bin[9]}}, held_half_bin};
      3'd1,
      3'd3:    value_op = held_phase_ab;
      default: value_op = held_phase_ch;
    endcase
  end

  assign value_byte = step[0] ? {value_op[15], value_op[15:8]} : {1'b0, value_op[7:0]};

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  logic               mul_valid;
  logic [3:0]         mul_step;
  logic signed [15:0] mul_constant;
  logic signed [8:0]  mul_value;

  logic               part_valid;
  logic [3:0]         part_step;
  logic signed [24:0] partial;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid  <= 1'b0;
      part_valid <= 1'b0;
    end else if (abort) begin
      mul_valid  <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      mul_valid  <= issue;
      part_valid <= mul_valid;
    end
  end

  assign pipe_busy = mul_valid || part_valid;

  always_ff @(posedge gated_clk) begin
    mul_step     <= step;
    mul_constant <= constant_op;
    mul_value    <= value_byte;
  end

  always_ff @(posedge gated_clk) begin
    part_step <= mul_step;
    partial   <= mul_constant * mul_value;
  end

  // The bin term is at most 2^24 and the phase term 2^30 in magnitude, so
  // no partial sum overflows 32 bits.
  logic signed [31:0] sum;
  logic signed [31:0] sum_base;
  logic signed [31:0] sum_next;
  logic               sum_first;
  logic               sum_final;

  assign sum_first = (part_step == 4'd0) || (part_step == 4'd4) || (part_step == 4'd8);
  assign sum_final = (part_step == 4'd3) || (part_step == 4'd7) || (part_step == 4'd9);
  assign sum_base  = sum_first ? 32'sd0 : sum;
  assign sum_next  = sum_base + (part_step[0] ? (32'(partial) <<< 8) : 32'(partial));

  always_ff @(posedge gated_clk) begin
    if (part_valid) begin
      sum <= sum_next;
    end
  end

  // Scale and saturate
  logic signed [19:0] bin_phase_sum;
  logic signed [17:0] azimuth_sum;
  logic [15:0]        scaled_bin_phase;
  logic [15:0]        scaled_azimuth;

  assign bin_phase_sum = 20'(sum_next >>> 12);
  assign azimuth_sum   = 18'(sum_next >>> 14);

  always_comb begin
    if (bin_phase_sum[19:15] == {5{bin_phase_sum[19]}}) begin
      scaled_bin_phase = bin_phase_sum[15:0];
    end else begin
      scaled_bin_phase = bin_phase_sum[19] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_comb begin
    if (azimuth_sum[17:15] == {3{azimuth_sum[17]}}) begin
      scaled_azimuth = azimuth_sum[15:0];
    end else begin
      scaled_azimuth = azimuth_sum[17] ? 16'h8000 : 16'h7FFF;
    end
  end

  // --------------------------------------------------------------------------
  // Target word
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (issue && step == 4'd0) begin
      word[15:0] <= {held_a, held_index, held_last};
    end
    if (part_valid && sum_final) begin
      case (part_step[3:2])
        2'd0:    word[63:48] <= scaled_bin_phase;
        2'd1:    word[47:32] <= scaled_bin_phase;
        default: word[31:16] <= scaled_azimuth;
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (abort) begin
      word_valid <= 1'b0;
    end else if (part_valid && part_step == 4'd9) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  assign idle = !held && !issuing && !pipe_busy && !word_valid;

endmodule
