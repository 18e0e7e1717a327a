// ============================================================================
// sg13g2_dllrq_1.v    Lockup latch model with a 1 ps output delay
// ============================================================================

`timescale 1ns/1ps

module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output Q
);

  reg state;

  always @(D or GATE_N or RESET_B) begin
    if (!RESET_B) begin
      state = 1'b0;
    end else if (!GATE_N) begin
      state = D;
    end
  end

  // A zero-delay latch hands a flop clocked on its opening edge the new
  // value. The delay gives that flop the old value, as in silicon.
  assign #0.001 Q = state;

endmodule
