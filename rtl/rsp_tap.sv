// ============================================================================
// rsp_tap.sv    IEEE 1149.1 TAP with MBIST and scan-mode bits
// ============================================================================

module rsp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        scan_mode,
  output logic        mbist_bit,

  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic        mbist_fail,
  input  logic [11:0] mbist_fail_vector,
  input  logic [3:0]  mbist_first_macro,
  input  logic [7:0]  mbist_first_address
);

  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_SCAN_MODE  = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE  = 32'h14D5_2001;

  // ==========================================================================
  // Controller
  // ==========================================================================

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts on these flops directly, with no synchronizer, so the
  // controller follows tms from the first tck edge after its release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_q;
  logic [3:0] ir_shift_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'd0;
    end else begin
      case (state_q)
        CAPTURE_IR: ir_shift_q <= 4'b0001;
        SHIFT_IR:   ir_shift_q <= {tdi, ir_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // The falling-edge registers take trst_n through a rising-edge stage.
  // Their reset asserts with trst_n at once and releases at a rising edge,
  // because trst_n may rise as late as the falling edge itself and would
  // miss recovery there.
  logic tap_reset_n;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_reset_n <= 1'b0;
    end else begin
      tap_reset_n <= 1'b1;
    end
  end

  // The instruction changes on the falling tck edge in Update-IR, and
  // IDCODE is loaded on the falling edge in Test-Logic-Reset, so that five
  // tck cycles with tms high select it with no further rising edge.
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // ==========================================================================
  // MBIST status crossing
  // ==========================================================================

  logic [1:0] status_sync;
  logic       done_sync;
  logic       running_sync;

  rsp_sync #(
    .WIDTH (2)
  ) u_sync_status (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_running, mbist_done}),
    .q     (status_sync)
  );

  assign done_sync    = status_sync[0];
  assign running_sync = status_sync[1];

  // After the MBIST bit is set, done still shows the previous run until the
  // core has cleared it and the synchronizer has passed the change, while
  // the result fields are already being cleared. Ignore done until it has
  // been seen low, so that the fields are only captured when stable.
  logic done_stale_q;
  logic done_valid;

  assign done_valid = done_sync & ~done_stale_q;

  // ==========================================================================
  // Data registers and test bits
  // ==========================================================================

  logic [31:0] dr_shift_q;
  logic        scan_mode_q;
  logic        mbist_bit_q;
  logic [31:0] mbist_status;

  assign mbist_status = done_valid
                      ? {5'd0, running_sync, mbist_first_address, mbist_first_macro,
                         mbist_fail_vector, mbist_fail, 1'b1}
                      : {5'd0, running_sync, 26'd0};

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:     dr_shift_q <= IDCODE_VALUE;
        IR_MBIST_STAT: dr_shift_q <= mbist_status;
        IR_MBIST_CTRL: dr_shift_q <= {31'd0, mbist_bit_q};
        IR_SCAN_MODE:  dr_shift_q <= {31'd0, scan_mode_q};
        default:       dr_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      if (ir_q == IR_IDCODE || ir_q == IR_MBIST_STAT) begin
        dr_shift_q <= {tdi, dr_shift_q[31:1]};
      end else begin
        dr_shift_q[0] <= tdi;
      end
    end
  end

  // Both bits change on the falling tck edge in Update-DR and are cleared
  // on the falling edge in Test-Logic-Reset, as the instruction register.
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      scan_mode_q <= 1'b0;
      mbist_bit_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      scan_mode_q <= 1'b0;
      mbist_bit_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (ir_q == IR_SCAN_MODE) begin
        scan_mode_q <= dr_shift_q[0];
      end
      if (ir_q == IR_MBIST_CTRL) begin
        mbist_bit_q <= dr_shift_q[0];
      end
    end
  end

  // Marked on the rising edge that enters the Update-DR which sets the
  // MBIST bit, half a cycle ahead of the bit, while the bit still shows its
  // old value; cleared on the edge that enters Test-Logic-Reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_stale_q <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      done_stale_q <= 1'b0;
    end else if (state_next == UPDATE_DR && ir_q == IR_MBIST_CTRL && dr_shift_q[0] && !mbist_bit_q) begin
      done_stale_q <= 1'b1;
    end else if (!done_sync) begin
      done_stale_q <= 1'b0;
    end
  end

  assign scan_mode = scan_mode_q;
  assign mbist_bit = mbist_bit_q;

  // ==========================================================================
  // Test data out
  // ==========================================================================

  logic tdo_q;
  logic tdo_enable;

  // No reset on this flop: tdo_enable holds tdo at 0 until it is loaded
  always_ff @(negedge tck) begin
    if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  // state_q[2] is 0 in the shift, exit and pause states of both columns
  // (0x0-0x3, 0x8-0xB) and 1 in all others, Test-Logic-Reset and
  // Run-Test/Idle among them. tdo_q can be 1 only in Shift-IR, Shift-DR and
  // the Exit1 state after them, and is 0 after any falling edge in another
  // state, so the gate changes tdo only while trst_n holds the controller
  // in Test-Logic-Reset, and in the Run-Test/Idle that follows, before
  // tdo_q has seen a falling edge: tdo is then 0 with tck idle. state_q[2]
  // changes only between states of different columns, at rising edges
  // where tdo_q is already 0, so one bit gates tdo with no glitch.
  assign tdo_enable = ~state_q[2];
  assign tdo        = tdo_q & tdo_enable;

endmodule
