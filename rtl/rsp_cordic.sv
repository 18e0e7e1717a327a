// ============================================================================
// rsp_cordic.sv    Phase differences of a pair by vectoring CORDIC
// ============================================================================

module rsp_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        scan_en_gated,
  input  logic [1:0]  phase_next,
  input  logic        abort_next,

  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [8:0]  pair_a,
  input  logic [8:0]  pair_b,
  input  logic [5:0]  pair_index,
  input  logic        pair_last,
  input  logic [31:0] pair_x0a,
  input  logic [31:0] pair_x1a,
  input  logic [31:0] pair_x0b,
  input  logic [31:0] pair_x1b,

  output logic        angle_valid,
  input  logic        angle_ready,
  output logic [8:0]  angle_a,
  output logic [8:0]  angle_b,
  output logic [5:0]  angle_index,
  output logic        angle_last,
  output logic [15:0] phase_ab,
  output logic [15:0] phase_ch,

  output logic        idle
);

  localparam logic [1:0] PHASE_PAIR = 2'd3;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The operand and product registers load every cycle. They settle two
  // cycles after the last PAIR or abort cycle, which the hold covers.
  logic       wake;
  logic [1:0] hold_q;
  logic       clock_enable_q;
  logic       gated_clk;

  assign wake = (phase_next == PHASE_PAIR) | abort_next;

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
  // Product issue
  // --------------------------------------------------------------------------

  // Groups of four products: X0a * conj(X0b), X1a * conj(X1b), X0a * conj(X1a)
  // and X0b * conj(X1b), each product in two steps (low, then high byte of
  // the right operand). The last group runs from a copy of the ramp B words,
  // so the pair is released after step 23 and pairing fetches the next one
  // while the products finish.
  logic        norm_ab_valid;
  logic        norm_ch_valid;
  logic        issuing;
  logic [4:0]  issue_step;
  logic [4:0]  step;
  logic [3:0]  term;
  logic        issue;

  assign step  = issuing ? issue_step : 5'd0;
  assign term  = step[4:1];
  assign issue = issuing ? (step != 5'd16 || !norm_ch_valid)
                         : (pair_valid && !norm_ab_valid);

  assign pair_ready = issue && (step == 5'd23);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_step <= 5'd0;
    end else if (abort) begin
      issuing    <= 1'b0;
      issue_step <= 5'd0;
    end else if (issue) begin
      issuing    <= (step != 5'd31);
      issue_step <= step + 5'd1;
    end
  end

  // Pair fields and ramp B copy
  logic [8:0]  norm_a;
  logic [8:0]  norm_b;
  logic [5:0]  norm_index;
  logic        norm_last;
  logic [31:0] copy_x0b;
  logic [31:0] copy_x1b;

  always_ff @(posedge gated_clk) begin
    if (issue && step == 5'd0) begin
      norm_a     <= pair_a;
      norm_b     <= pair_b;
      norm_index <= pair_index;
      norm_last  <= pair_last;
      copy_x0b   <= pair_x0b;
      copy_x1b   <= pair_x1b;
    end
  end

  // Operand select
  logic [31:0] left_word;
  logic [31:0] right_word;
  logic [15:0] left_op;
  logic [15:0] right_op;
  logic [8:0]  right_byte;

  always_comb begin
    case (term[3:2])
      2'd0: begin
        left_word  = pair_x0a;
        right_word = pair_x0b;
      end
      2'd1: begin
        left_word  = pair_x1a;
        right_word = pair_x1b;
      end
      2'd2: begin
        left_word  = pair_x0a;
        right_word = pair_x1a;
      end
      default: begin
        left_word  = copy_x0b;
        right_word = copy_x1b;
      end
    endcase
  end

  // Group order: re += l.r * r.r, re += l.i * r.i, im += l.i * r.r, im -= l.r * r.i
  assign left_op    = (term[0] ^ term[1]) ? left_word[15:0]  : left_word[31:16];
  assign right_op   = term[0]             ? right_word[15:0] : right_word[31:16];
  assign right_byte = step[0] ? {right_op[15], right_op[15:8]} : {1'b0, right_op[7:0]};

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  logic               mul_valid;
  logic [4:0]         mul_step;
  logic signed [15:0] mul_left;
  logic signed [8:0]  mul_right;

  logic               part_valid;
  logic [4:0]         part_step;
  logic signed [24:0] partial;

  logic               sum_done;
  logic               sum_ch;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid  <= 1'b0;
      part_valid <= 1'b0;
      sum_done   <= 1'b0;
    end else if (abort) begin
      mul_valid  <= 1'b0;
      part_valid <= 1'b0;
      sum_done   <= 1'b0;
    end else begin
      mul_valid  <= issue;
      part_valid <= mul_valid;
      sum_done   <= part_valid && (part_step[3:0] == 4'd15);
    end
  end

  always_ff @(posedge gated_clk) begin
    mul_step  <= step;
    mul_left  <= left_op;
    mul_right <= right_byte;
  end

  always_ff @(posedge gated_clk) begin
    part_step <= mul_step;
    partial   <= mul_left * mul_right;
  end

  // Accumulators, one adder shared by re and im
  logic               part_im;
  logic               part_first;
  logic               part_negate;
  logic signed [33:0] sum_base;
  logic signed [33:0] sum_term;
  logic signed [33:0] sum_next;

  assign part_im     = part_step[2];
  assign part_first  = (part_step[3:0] == 4'd0) || (part_step[3:0] == 4'd4);
  assign part_negate = (part_step[2:1] == 2'd3);

  assign sum_base = part_first ? 34'sd0 : (part_im ? sum_im : sum_re);
  assign sum_term = part_step[0] ? (34'(partial) <<< 8) : 34'(partial);
  assign sum_next = part_negate ? sum_base - sum_term : sum_base + sum_term;

  always_ff @(posedge gated_clk) begin
    if (part_valid) begin
      sum_ch <= part_step[4];
      if (part_im) begin
        sum_im <= sum_next;
      end else begin
        sum_re <= sum_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  logic [11:0]        spill;
  logic [3:0]         shift;
  logic signed [21:0] shifted_re;
  logic signed [21:0] shifted_im;

  assign spill = (sum_re[32:21] ^ {12{sum_re[33]}})
               | (sum_im[32:21] ^ {12{sum_im[33]}});

  always_comb begin
    shift = 4'd0;
    for (int p = 0; p < 12; p++) begin
      if (spill[p]) begin
        shift = 4'(p + 1);
      end
    end
  end

  assign shifted_re = 22'(sum_re >>> shift);
  assign shifted_im = 22'(sum_im >>> shift);

  logic signed [21:0] norm_ab_x;
  logic signed [21:0] norm_ab_y;
  logic signed [21:0] norm_ch_x;
  logic signed [21:0] norm_ch_y;
  logic               load_ab;
  logic               load_ch;

  always_ff @(posedge gated_clk) begin
    if (sum_done && !sum_ch) begin
      norm_ab_x <= shifted_re;
      norm_ab_y <= shifted_im;
    end
    if (sum_done && sum_ch) begin
      norm_ch_x <= shifted_re;
      norm_ch_y <= shifted_im;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_ab_valid <= 1'b0;
      norm_ch_valid <= 1'b0;
    end else if (abort) begin
      norm_ab_valid <= 1'b0;
      norm_ch_valid <= 1'b0;
    end else begin
      if (sum_done && !sum_ch) begin
        norm_ab_valid <= 1'b1;
      end else if (load_ab) begin
        norm_ab_valid <= 1'b0;
      end
      if (sum_done && sum_ch) begin
        norm_ch_valid <= 1'b1;
      end else if (load_ch) begin
        norm_ch_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Micro-rotations
  // --------------------------------------------------------------------------

  logic               rot_active;
  logic               rot_ch;
  logic [4:0]         rot_step;
  logic signed [23:0] rot_x;
  logic signed [23:0] rot_y;
  logic [15:0]        rot_z;
  logic               rot_done;
  logic               rotate;

  assign rot_done = rot_active && rot_step[4];
  assign rotate   = rot_active && !rot_step[4];

  assign angle_valid = rot_done && rot_ch;

  assign load_ab = norm_ab_valid && (!rot_active || (angle_valid && angle_ready));
  assign load_ch = rot_done && !rot_ch && norm_ch_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_active <= 1'b0;
      rot_ch     <= 1'b0;
      rot_step   <= 5'd0;
    end else if (abort) begin
      rot_active <= 1'b0;
      rot_ch     <= 1'b0;
      rot_step   <= 5'd0;
    end else if (load_ab) begin
      rot_active <= 1'b1;
      rot_ch     <= 1'b0;
      rot_step   <= 5'd0;
    end else if (load_ch) begin
      rot_ch     <= 1'b1;
      rot_step   <= 5'd0;
    end else if (angle_valid && angle_ready) begin
      rot_active <= 1'b0;
    end else if (rotate) begin
      rot_step   <= rot_step + 5'd1;
    end
  end

  // Arctangent table, T[i] = round(atan(2^-i) * 2^15 / pi)
  logic [15:0] arctan;

  always_comb begin
    case (rot_step[3:0])
      4'd0:    arctan = 16'd8192;
      4'd1:    arctan = 16'd4836;
      4'd2:    arctan = 16'd2555;
      4'd3:    arctan = 16'd1297;
      4'd4:    arctan = 16'd651;
      4'd5:    arctan = 16'd326;
      4'd6:    arctan = 16'd163;
      4'd7:    arctan = 16'd81;
      4'd8:    arctan = 16'd41;
      4'd9:    arctan = 16'd20;
      4'd10:   arctan = 16'd10;
      4'd11:   arctan = 16'd5;
      4'd12:   arctan = 16'd3;
      4'd13:   arctan = 16'd1;
      4'd14:   arctan = 16'd1;
      default: arctan = 16'd0;
    endcase
  end

  // Start vector, turned by pi into the right half-plane. With the CORDIC
  // gain the magnitudes stay below 2^23, so 24 bits hold x and y.
  logic signed [21:0] start_x;
  logic signed [21:0] start_y;
  logic               start_flip;

  assign start_x    = load_ab ? norm_ab_x : norm_ch_x;
  assign start_y    = load_ab ? norm_ab_y : norm_ch_y;
  assign start_flip = start_x[21];

  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_shifted = rot_x >>> rot_step[3:0];
  assign y_shifted = rot_y >>> rot_step[3:0];

  always_ff @(posedge gated_clk) begin
    if (load_ab || load_ch) begin
      rot_x <= start_flip ? -24'(start_x) : 24'(start_x);
      rot_y <= start_flip ? -24'(start_y) : 24'(start_y);
      rot_z <= start_flip ? 16'h8000 : 16'h0000;
    end else if (rotate) begin
      if (!rot_y[23]) begin
        rot_x <= rot_x + y_shifted;
        rot_y <= rot_y - x_shifted;
        rot_z <= rot_z + arctan;
      end else begin
        rot_x <= rot_x - y_shifted;
        rot_y <= rot_y + x_shifted;
        rot_z <= rot_z - arctan;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [15:0] saved_ab;

  always_ff @(posedge gated_clk) begin
    if (load_ch) begin
      saved_ab <= rot_z;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_ab) begin
      angle_a     <= norm_a;
      angle_b     <= norm_b;
      angle_index <= norm_index;
      angle_last  <= norm_last;
    end
  end

  assign phase_ab = saved_ab;
  assign phase_ch = rot_z;

  assign idle = !issuing && !mul_valid && !part_valid && !sum_done
             && !norm_ab_valid && !norm_ch_valid && !rot_active;

endmodule
