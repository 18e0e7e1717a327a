// ============================================================================
// sg13g2_and2_1.v    Zero-delay model of the kit AND gate
// ============================================================================

module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule
