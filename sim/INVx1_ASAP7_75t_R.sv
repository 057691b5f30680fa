// ============================================================================
// INVx1_ASAP7_75t_R.sv : behavioural inverter cell for RTL simulation
// ============================================================================

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
