// ============================================================================
// rsp_mbist.sv    March C- controller for the twelve macros
// ============================================================================

module rsp_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_bit,
  input  logic        scan_mode,
  input  logic        scan_en_gated,

  output logic        mbist_request,
  input  logic        bist_allowed,
  output logic        bist_active,
  output logic        mbist_active,
  output logic        run_clear,

  output logic        bist_en,
  output logic        bist_rd,
  output logic        bist_wr,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  input  logic [11:0] bist_fail,

  output logic        done,
  output logic        running,
  output logic        fail,
  output logic [11:0] fail_vector,
  output logic [3:0]  first_macro,
  output logic [7:0]  first_address
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic mbist_bit_sync;

  rsp_sync #(
    .WIDTH (1)
  ) u_sync_mbist_bit (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_bit),
    .q     (mbist_bit_sync)
  );

  // scan_mode is static in every timing mode and is used unsynchronized
  assign mbist_request = mbist_bit_sync & ~scan_mode;

  // ==========================================================================
  // Control
  // ==========================================================================

  // WAIT and EXIT_LOW keep BIST_EN low with the functional ports idle, and
  // ENTRY and EXIT_HIGH keep the BIST ports idle while BIST_EN is high, so
  // every macro sees an idle cycle on both sides of a BIST_EN change.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ENTRY,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_HOLD,
    STATE_EXIT_HIGH,
    STATE_EXIT_LOW
  } state_t;

  state_t     state_q;
  logic [1:0] drain_q;
  logic       bist_en_q;
  logic       run_clear_q;
  logic       running_q;
  logic       done_q;
  logic       march_last;
  logic       start;

  assign start = (state_q == STATE_IDLE) & mbist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= STATE_IDLE;
      drain_q     <= 2'd0;
      bist_en_q   <= 1'b0;
      run_clear_q <= 1'b0;
      running_q   <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      run_clear_q <= start;

      case (state_q)
        STATE_IDLE: begin
          if (mbist_request) begin
            state_q <= STATE_WAIT;
            done_q  <= 1'b0;
          end
        end

        STATE_WAIT: begin
          if (!mbist_request) begin
            state_q <= STATE_IDLE;
          end else if (bist_allowed) begin
            state_q   <= STATE_ENTRY;
            bist_en_q <= 1'b1;
            running_q <= 1'b1;
          end
        end

        STATE_ENTRY: begin
          if (!mbist_request) begin
            state_q   <= STATE_EXIT_HIGH;
            running_q <= 1'b0;
          end else begin
            state_q <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (!mbist_request) begin
            state_q   <= STATE_EXIT_HIGH;
            running_q <= 1'b0;
          end else if (march_last) begin
            state_q <= STATE_DRAIN;
            drain_q <= 2'd0;
          end
        end

        STATE_DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (!mbist_request) begin
            state_q   <= STATE_EXIT_HIGH;
            running_q <= 1'b0;
          end else if (drain_q == 2'd2) begin
            state_q   <= STATE_HOLD;
            running_q <= 1'b0;
            done_q    <= 1'b1;
          end
        end

        STATE_HOLD: begin
          if (!mbist_request) begin
            state_q <= STATE_EXIT_HIGH;
          end
        end

        STATE_EXIT_HIGH: begin
          state_q   <= STATE_EXIT_LOW;
          bist_en_q <= 1'b0;
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_en      = bist_en_q;
  assign bist_active  = bist_en_q | (state_q == STATE_EXIT_LOW);
  assign mbist_active = (state_q != STATE_IDLE);
  assign run_clear    = run_clear_q;
  assign running      = running_q;
  assign done         = done_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The march registers and the compare pipeline settle within two cycles
  // of the return to IDLE, so the gate stays open for two cycles after it.
  // The result fields clear at start, in the first cycle of the request,
  // and remain on the free clock.
  logic active_q;
  logic clock_enable_q;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q       <= 1'b0;
      clock_enable_q <= 1'b1;
    end else begin
      active_q       <= mbist_active;
      clock_enable_q <= mbist_request | mbist_active | active_q;
    end
  end

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (scan_en_gated),
    .gclk        (gated_clk)
  );

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0). Elements 1 to 4 read in the first cycle of an address and write
  // in the second. Write data is element[0], and read data is expected to
  // be its inverse.
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] address_q;
  logic       paired;
  logic       descending;
  logic       address_end;
  logic       march;

  assign march       = (state_q == STATE_MARCH);
  assign paired      = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending  = (element_q == 3'd3) | (element_q == 3'd4);
  assign address_end = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign march_last  = (element_q == 3'd5) & address_end;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= 3'd0;
      second_q  <= 1'b0;
      address_q <= 8'd0;
    end else if (!march) begin
      element_q <= 3'd0;
      second_q  <= 1'b0;
      address_q <= 8'd0;
    end else if (paired && !second_q) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (!address_end) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else begin
        element_q <= element_q + 3'd1;
        address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  assign bist_rd   = march & ((paired & ~second_q) | (element_q == 3'd5));
  assign bist_wr   = march & ((paired &  second_q) | (element_q == 3'd0));
  assign bist_addr = address_q;
  assign bist_data = element_q[0];

  // ==========================================================================
  // Compare and capture
  // ==========================================================================

  // A read in cycle n is compared in n + 2. The fail vector is registered
  // once more before capture, because the twelve comparators sit across the
  // whole core.
  logic [1:0]  compare_q;
  logic [1:0]  expect_q;
  logic [7:0]  address_pipe_q [3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= 2'b00;
    end else begin
      compare_q <= {compare_q[0], bist_rd};
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_q          <= {expect_q[0], ~element_q[0]};
    address_pipe_q[0] <= address_q;
    address_pipe_q[1] <= address_pipe_q[0];
    address_pipe_q[2] <= address_pipe_q[1];
  end

  assign bist_compare = compare_q[1];
  assign bist_expect  = expect_q[1];

  // Result fields carry no reset. They are cleared at every start and are
  // read only while done is set, which the core reset clears.
  logic [11:0] fail_q;
  logic [11:0] fail_vector_q;
  logic [3:0]  first_macro_q;
  logic [7:0]  first_address_q;
  logic [3:0]  lowest_fail;

  always_comb begin
    lowest_fail = 4'd0;
    for (int index = 11; index >= 0; index--) begin
      if (fail_q[index]) begin
        lowest_fail = 4'(index);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    fail_q <= bist_fail;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fail_vector_q   <= 12'd0;
      first_macro_q   <= 4'd0;
      first_address_q <= 8'd0;
    end else begin
      fail_vector_q <= fail_vector_q | fail_q;
      if (fail_vector_q == 12'd0 && fail_q != 12'd0) begin
        first_macro_q   <= lowest_fail;
        first_address_q <= address_pipe_q[2];
      end
    end
  end

  assign fail          = (fail_vector_q != 12'd0);
  assign fail_vector   = fail_vector_q;
  assign first_macro   = first_macro_q;
  assign first_address = first_address_q;

endmodule
