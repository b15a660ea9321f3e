// ----------------------------------------------------------------------
// rkm_xts_tweak_step.sv    XTS tweak multiplication by alpha
// ----------------------------------------------------------------------

module rkm_xts_tweak_step (
  input  logic [127:0] tweak_in,
  output logic [127:0] tweak_out
);

  // IEEE 1619, section 5.2, little-endian 128-bit value
  assign tweak_out = {tweak_in[126:0], 1'b0} ^ {120'd0, tweak_in[127] ? 8'h87 : 8'h00};

endmodule
