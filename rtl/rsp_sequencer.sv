// ============================================================================
// rsp_sequencer.sv    Measurement phase sequencer and MBIST abort
// ============================================================================

module rsp_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       input_done,
  input  logic       fft_done,
  input  logic       cfar_done_a,
  input  logic       cfar_done_b,
  input  logic       pair_done,
  input  logic       backend_idle,
  input  logic       open,

  input  logic       mbist_request,
  input  logic       bist_active,

  output logic [1:0] phase,
  output logic [1:0] phase_next,
  output logic       abort_next,
  output logic       fft_start,
  output logic       cfar_start,
  output logic       pair_start,
  output logic       meas_done,
  output logic       busy,
  /* verilator lint_off SYMRSVDWORD */
  output logic       abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic       bist_allowed,
  output logic       mbist_abort_event
);

  localparam logic [1:0] PHASE_INPUT  = 2'd0;
  localparam logic [1:0] PHASE_FFT    = 2'd1;
  localparam logic [1:0] PHASE_DETECT = 2'd2;
  localparam logic [1:0] PHASE_PAIR   = 2'd3;

  // ==========================================================================
  // Abort
  // ==========================================================================

  logic       abort_q;
  logic [1:0] abort_cycles_q;
  logic       abort_event_q;

  assign abort_next = mbist_request | bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_q       <= 1'b0;
      abort_event_q <= 1'b0;
    end else begin
      abort_q       <= abort_next;
      abort_event_q <= abort_next & ~abort_q & (open | busy);
    end
  end

  // BIST_EN may rise once abort has been high for four cycles. Units clear
  // on the first cycle of abort, and the macro pin registers follow one
  // cycle later, so the macros see at least one idle cycle before BIST_EN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_cycles_q <= 2'd0;
    end else if (!abort_q) begin
      abort_cycles_q <= 2'd0;
    end else if (abort_cycles_q != 2'd3) begin
      abort_cycles_q <= abort_cycles_q + 2'd1;
    end
  end

  assign abort             = abort_q;
  assign bist_allowed      = abort_q & (abort_cycles_q == 2'd3);
  assign mbist_abort_event = abort_event_q;

  // ==========================================================================
  // Phase
  // ==========================================================================

  logic [1:0] phase_q;
  logic       cfar_a_seen_q;
  logic       cfar_b_seen_q;
  logic       pair_seen_q;
  logic       fft_start_q;
  logic       cfar_start_q;
  logic       pair_start_q;
  logic       meas_done_q;

  // Phase of the next cycle, which the unit clock gates register
  always_comb begin
    phase_next = phase_q;
    if (abort_q) begin
      phase_next = PHASE_INPUT;
    end else begin
      case (phase_q)
        PHASE_INPUT:  if (input_done) phase_next = PHASE_FFT;
        PHASE_FFT:    if (fft_done) phase_next = PHASE_DETECT;
        PHASE_DETECT: if (cfar_a_seen_q && cfar_b_seen_q) phase_next = PHASE_PAIR;
        default:      if (pair_seen_q && backend_idle) phase_next = PHASE_INPUT;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= PHASE_INPUT;
      cfar_a_seen_q <= 1'b0;
      cfar_b_seen_q <= 1'b0;
      pair_seen_q   <= 1'b0;
      fft_start_q   <= 1'b0;
      cfar_start_q  <= 1'b0;
      pair_start_q  <= 1'b0;
      meas_done_q   <= 1'b0;
    end else begin
      phase_q      <= phase_next;
      fft_start_q  <= 1'b0;
      cfar_start_q <= 1'b0;
      pair_start_q <= 1'b0;
      meas_done_q  <= 1'b0;

      if (abort_q) begin
        cfar_a_seen_q <= 1'b0;
        cfar_b_seen_q <= 1'b0;
        pair_seen_q   <= 1'b0;
      end else begin
        case (phase_q)
          PHASE_INPUT: begin
            if (input_done) begin
              fft_start_q <= 1'b1;
            end
          end

          PHASE_FFT: begin
            if (fft_done) begin
              cfar_start_q <= 1'b1;
            end
          end

          PHASE_DETECT: begin
            if (cfar_a_seen_q && cfar_b_seen_q) begin
              pair_start_q  <= 1'b1;
              cfar_a_seen_q <= 1'b0;
              cfar_b_seen_q <= 1'b0;
            end else begin
              cfar_a_seen_q <= cfar_a_seen_q | cfar_done_a;
              cfar_b_seen_q <= cfar_b_seen_q | cfar_done_b;
            end
          end

          default: begin
            if (pair_seen_q && backend_idle) begin
              meas_done_q <= 1'b1;
              pair_seen_q <= 1'b0;
            end else begin
              pair_seen_q <= pair_seen_q | pair_done;
            end
          end
        endcase
      end
    end
  end

  assign phase      = phase_q;
  assign busy       = (phase_q != PHASE_INPUT);
  assign fft_start  = fft_start_q;
  assign cfar_start = cfar_start_q;
  assign pair_start = pair_start_q;
  assign meas_done  = meas_done_q;

endmodule
