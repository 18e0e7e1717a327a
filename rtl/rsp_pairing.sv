// ============================================================================
// rsp_pairing.sv    Ramp A and B peak pairing and point fetch
// ============================================================================

module rsp_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        scan_en_gated,
  input  logic [1:0]  phase_next,
  input  logic        abort_next,

  input  logic        start,
  output logic        done,
  input  logic [6:0]  peak_count_a,
  input  logic [6:0]  peak_count_b,
  output logic [6:0]  pair_count,

  // Only the bin field of a list entry is used
  /* verilator lint_off UNUSEDSIGNAL */
  output logic        list_a_rd_en,
  output logic [5:0]  list_a_addr,
  input  logic [63:0] list_a_rd_data,
  output logic        list_b_rd_en,
  output logic [5:0]  list_b_addr,
  input  logic [63:0] list_b_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        pair_rd_en_a,
  output logic [8:0]  pair_rd_point_a,
  input  logic [31:0] rd_data_ch0a,
  input  logic [31:0] rd_data_ch1a,
  output logic        pair_rd_en_b,
  output logic [8:0]  pair_rd_point_b,
  input  logic [31:0] rd_data_ch0b,
  input  logic [31:0] rd_data_ch1b,

  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [8:0]  pair_a,
  output logic [8:0]  pair_b,
  output logic [5:0]  pair_index,
  output logic        pair_last,
  output logic [31:0] pair_x0a,
  output logic [31:0] pair_x1a,
  output logic [31:0] pair_x0b,
  output logic [31:0] pair_x1b
);

  localparam int LIST_A = 0;
  localparam int LIST_B = 1;

  localparam logic [1:0] PHASE_PAIR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    DRAIN,
    PASS2,
    FINISH
  } phase_t;

  phase_t phase;

  logic       pass1_end;
  logic       pass2_end;
  logic       drained;
  logic       handover;
  logic       pop [2];

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The gate stays open for two cycles after the last PAIR or abort cycle,
  // because list reads still in flight land after the measurement phase ends.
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
  // List readers
  // --------------------------------------------------------------------------

  // Each list streams into a four-entry queue. The first read after start
  // fetches the last entry, so that bin 511 is known before pass 2 meets
  // bin 0.
  logic [6:0]  peak_count  [2];
  logic [8:0]  return_bin  [2];

  logic [6:0]  list_length [2];
  logic [6:0]  list_remain [2];
  logic [6:0]  list_issued [2];
  logic        read_en     [2];
  logic [5:0]  read_addr   [2];
  logic [2:0]  in_flight   [2];
  logic        last_pending[2];
  logic [35:0] queue       [2];
  logic [2:0]  queue_count [2];
  logic        has_bin0    [2];
  logic        has_bin511  [2];

  assign peak_count[LIST_A] = peak_count_a;
  assign peak_count[LIST_B] = peak_count_b;
  assign return_bin[LIST_A] = list_a_rd_data[8:0];
  assign return_bin[LIST_B] = list_b_rd_data[8:0];

  assign list_a_rd_en = read_en[LIST_A];
  assign list_a_addr  = read_addr[LIST_A];
  assign list_b_rd_en = read_en[LIST_B];
  assign list_b_addr  = read_addr[LIST_B];

  logic        arrive      [2];
  logic        push        [2];
  logic [3:0]  occupancy   [2];
  logic        read_next   [2];
  logic [2:0]  fill        [2];
  logic [35:0] queue_next  [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      arrive[l]    = in_flight[l][2];
      push[l]      = arrive[l] && !last_pending[l];
      occupancy[l] = 4'(queue_count[l]) + 4'(read_en[l])
                   + 4'(in_flight[l][0]) + 4'(in_flight[l][1]) + 4'(in_flight[l][2]);
      read_next[l] = (phase == PASS1 || phase == PASS2)
                  && (list_issued[l] != list_length[l])
                  && (occupancy[l] < (pop[l] ? 4'd5 : 4'd4));

      fill[l]       = queue_count[l] - 3'(pop[l]);
      queue_next[l] = pop[l] ? {9'd0, queue[l][35:9]} : queue[l];
      for (int k = 0; k < 4; k++) begin
        if (push[l] && fill[l] == 3'(k)) begin
          queue_next[l][k*9 +: 9] = return_bin[l];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        list_length[l]  <= 7'd0;
        list_remain[l]  <= 7'd0;
        list_issued[l]  <= 7'd0;
        read_en[l]      <= 1'b0;
        in_flight[l]    <= 3'd0;
        last_pending[l] <= 1'b0;
        queue_count[l]  <= 3'd0;
        has_bin0[l]     <= 1'b0;
        has_bin511[l]   <= 1'b0;
      end
    end else if (abort) begin
      for (int l = 0; l < 2; l++) begin
        read_en[l]      <= 1'b0;
        in_flight[l]    <= 3'd0;
        last_pending[l] <= 1'b0;
        queue_count[l]  <= 3'd0;
      end
    end else if (start) begin
      for (int l = 0; l < 2; l++) begin
        list_length[l]  <= peak_count[l];
        list_remain[l]  <= peak_count[l];
        list_issued[l]  <= 7'd0;
        read_en[l]      <= (peak_count[l] != 7'd0);
        in_flight[l]    <= 3'd0;
        last_pending[l] <= (peak_count[l] != 7'd0);
        queue_count[l]  <= 3'd0;
        has_bin0[l]     <= 1'b0;
        has_bin511[l]   <= 1'b0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        read_en[l]   <= read_next[l];
        in_flight[l] <= {in_flight[l][1:0], read_en[l]};

        if (arrive[l]) begin
          last_pending[l] <= 1'b0;
          if (return_bin[l] == 9'd0) begin
            has_bin0[l] <= 1'b1;
          end
          if (return_bin[l] == 9'd511) begin
            has_bin511[l] <= 1'b1;
          end
        end

        // Both lists are read again from entry 0 for pass 2
        if (handover) begin
          list_remain[l] <= list_length[l];
          list_issued[l] <= 7'd0;
          queue_count[l] <= 3'd0;
        end else begin
          if (read_next[l]) begin
            list_issued[l] <= list_issued[l] + 7'd1;
          end
          if (pop[l]) begin
            list_remain[l] <= list_remain[l] - 7'd1;
          end
          queue_count[l] <= queue_count[l] - 3'(pop[l]) + 3'(push[l]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      queue[l] <= queue_next[l];
      if (start) begin
        read_addr[l] <= 6'(peak_count[l] - 7'd1);
      end else if (read_next[l]) begin
        read_addr[l] <= list_issued[l][5:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair search
  // --------------------------------------------------------------------------

  logic [8:0] head        [2];
  logic [8:0] second      [2];
  logic       head_ready  [2];
  logic       second_ready[2];
  logic       head_left   [2];
  logic       second_left [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head[l]         = queue[l][8:0];
      second[l]       = queue[l][17:9];
      head_ready[l]   = (queue_count[l] != 3'd0);
      second_ready[l] = (queue_count[l] > 3'd1);
      head_left[l]    = (list_remain[l] != 7'd0);
      second_left[l]  = (list_remain[l] > 7'd1);
    end
  end

  // Pass 2 state
  logic       prior_valid;
  logic [8:0] prior_a;
  logic       claim_valid;
  logic [8:0] claim_b;
  logic       claimed_bin0;
  logic       claimed_bin511;

  // Pass 2 keeps no used flags. A B peak went to pass 1 exactly when A holds
  // the same bin, and within pass 2 only the previous A peak can have taken
  // it, apart from the claims across bins 511 and 0.
  logic [9:0] bin_a;
  logic [9:0] head_b;
  logic [9:0] second_b;
  logic       window_a;
  logic       window_b;
  logic       b_behind;
  logic       b_below;
  logic       b_equal;
  logic       below_in_b;
  logic       below_in_a;
  logic       below_claimed;
  logic       above_in_b;
  logic       above_in_a;
  logic       above_claimed;
  logic       take_below;
  logic       take_above;

  assign bin_a    = {1'b0, head[LIST_A]};
  assign head_b   = {1'b0, head[LIST_B]};
  assign second_b = {1'b0, second[LIST_B]};

  assign window_a = head_ready[LIST_A] && (second_ready[LIST_A] || !second_left[LIST_A]);
  assign b_behind = head_left[LIST_B] && (head_b + 10'd1 < bin_a);
  assign b_below  = head_left[LIST_B] && (head_b + 10'd1 == bin_a);
  assign window_b = !head_left[LIST_B]
                 || (head_ready[LIST_B]
                     && (b_behind || !b_below || second_ready[LIST_B] || !second_left[LIST_B]));

  // A pass-1 pair has left this A peak behind
  assign b_equal = (head_left[LIST_B] && head_b == bin_a)
                || (b_below && second_left[LIST_B] && second_b == bin_a);

  // Bin 511 and bin 0 are neighbours across the ends of the lists
  assign below_in_b    = b_below || (bin_a == 10'd0 && has_bin511[LIST_B]);
  assign below_in_a    = (prior_valid && {1'b0, prior_a} + 10'd1 == bin_a)
                      || (bin_a == 10'd0 && has_bin511[LIST_A]);
  assign below_claimed = claim_valid && ({1'b0, claim_b} + 10'd1 == bin_a);

  assign above_in_b    = (head_left[LIST_B] && head_b == bin_a + 10'd1)
                      || (b_below && second_left[LIST_B] && second_b == bin_a + 10'd1)
                      || (bin_a == 10'd511 && has_bin0[LIST_B]);
  assign above_in_a    = (second_left[LIST_A] && {1'b0, second[LIST_A]} == bin_a + 10'd1)
                      || (bin_a == 10'd511 && has_bin0[LIST_A]);
  assign above_claimed = (bin_a == 10'd510 && claimed_bin511)
                      || (bin_a == 10'd511 && claimed_bin0);

  assign take_below = !b_equal && below_in_b && !below_in_a && !below_claimed;
  assign take_above = !b_equal && !take_below && above_in_b && !above_in_a && !above_claimed;

  // Search step
  logic       found_valid;
  logic       found_free;
  logic       found_load;
  logic [8:0] found_a;
  logic [8:0] found_b;
  logic [8:0] next_b;

  always_comb begin
    pop[LIST_A] = 1'b0;
    pop[LIST_B] = 1'b0;
    found_load  = 1'b0;
    next_b      = head[LIST_B];
    pass1_end   = 1'b0;
    pass2_end   = 1'b0;

    case (phase)
      PASS1: begin
        if (!head_left[LIST_A] || !head_left[LIST_B]) begin
          pass1_end = 1'b1;
        end else if (head_ready[LIST_A] && head_ready[LIST_B]) begin
          if (head[LIST_A] == head[LIST_B]) begin
            if (found_free) begin
              found_load  = 1'b1;
              pop[LIST_A] = 1'b1;
              pop[LIST_B] = 1'b1;
            end
          end else if (head[LIST_A] < head[LIST_B]) begin
            pop[LIST_A] = 1'b1;
          end else begin
            pop[LIST_B] = 1'b1;
          end
        end
      end

      PASS2: begin
        next_b = take_below ? head[LIST_A] - 9'd1 : head[LIST_A] + 9'd1;
        if (!head_left[LIST_A]) begin
          pass2_end = 1'b1;
        end else if (window_a && window_b) begin
          if (b_behind) begin
            pop[LIST_B] = 1'b1;
          end else if (!(take_below || take_above) || found_free) begin
            pop[LIST_A] = 1'b1;
            found_load  = take_below || take_above;
          end
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_valid    <= 1'b0;
      claim_valid    <= 1'b0;
      claimed_bin0   <= 1'b0;
      claimed_bin511 <= 1'b0;
    end else if (abort || start) begin
      prior_valid    <= 1'b0;
      claim_valid    <= 1'b0;
      claimed_bin0   <= 1'b0;
      claimed_bin511 <= 1'b0;
    end else if (phase == PASS2 && pop[LIST_A]) begin
      prior_valid <= 1'b1;
      if (found_load) begin
        claim_valid <= 1'b1;
        if (next_b == 9'd0) begin
          claimed_bin0 <= 1'b1;
        end
        if (next_b == 9'd511) begin
          claimed_bin511 <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == PASS2 && pop[LIST_A]) begin
      prior_a <= head[LIST_A];
      if (found_load) begin
        claim_b <= next_b;
      end
    end
  end

  // Phase control
  assign drained = !read_en[LIST_A] && (in_flight[LIST_A] == 3'd0)
                && !read_en[LIST_B] && (in_flight[LIST_B] == 3'd0);

  assign handover = (phase == DRAIN) && drained;

  logic       out_loaded;
  logic       out_full;
  logic [6:0] pair_total;
  logic [6:0] found_total;
  logic       pass1_complete;
  logic       accept;

  assign accept = pair_valid && pair_ready;

  // Pass 2 is skipped when pass 1 has used up either list
  assign found_total    = pair_total + 7'(found_valid);
  assign pass1_complete = (found_total == list_length[LIST_A])
                       || (found_total == list_length[LIST_B]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      done  <= 1'b0;
    end else if (abort) begin
      phase <= IDLE;
      done  <= 1'b0;
    end else if (start) begin
      phase <= PASS1;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        PASS1: begin
          if (pass1_end && pass1_complete) begin
            phase <= FINISH;
          end else if (pass1_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            phase <= PASS2;
          end
        end
        PASS2: begin
          if (pass2_end) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if ((pair_total == 7'd0 && !found_valid) || (accept && pair_last)) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pair hand-over
  // --------------------------------------------------------------------------

  // A found pair waits in the found register while the one before it is
  // offered, because an offered pair is known to be the last only when the
  // search has ended with nothing further found.
  logic handoff;

  assign handoff    = found_valid && !out_loaded;
  assign found_free = !found_valid || handoff;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else if (abort || start) begin
      found_valid <= 1'b0;
    end else if (found_load) begin
      found_valid <= 1'b1;
    end else if (handoff) begin
      found_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (found_load) begin
      found_a <= head[LIST_A];
      found_b <= next_b;
    end
  end

  // Point reads of the four buffers
  logic       point_read;
  logic [2:0] point_flight;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_loaded   <= 1'b0;
      out_full     <= 1'b0;
      point_read   <= 1'b0;
      point_flight <= 3'd0;
      pair_total   <= 7'd0;
    end else if (abort || start) begin
      out_loaded   <= 1'b0;
      out_full     <= 1'b0;
      point_read   <= 1'b0;
      point_flight <= 3'd0;
      pair_total   <= 7'd0;
    end else begin
      point_read   <= handoff;
      point_flight <= {point_flight[1:0], point_read};
      if (handoff) begin
        out_loaded <= 1'b1;
        pair_total <= pair_total + 7'd1;
      end else if (accept) begin
        out_loaded <= 1'b0;
      end
      if (point_flight[2]) begin
        out_full <= 1'b1;
      end else if (accept) begin
        out_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handoff) begin
      pair_a     <= found_a;
      pair_b     <= found_b;
      pair_index <= pair_total[5:0];
    end
    if (point_flight[2]) begin
      pair_x0a <= rd_data_ch0a;
      pair_x1a <= rd_data_ch1a;
      pair_x0b <= rd_data_ch0b;
      pair_x1b <= rd_data_ch1b;
    end
  end

  assign pair_rd_en_a    = point_read;
  assign pair_rd_en_b    = point_read;
  assign pair_rd_point_a = pair_a;
  assign pair_rd_point_b = pair_b;

  assign pair_valid = out_full && (found_valid || phase == FINISH);
  assign pair_last  = !found_valid;
  assign pair_count = pair_total;

endmodule
