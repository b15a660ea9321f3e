// ----------------------------------------------------------------------
// rkm_clock_gate.sv    Integrated clock gate of the ASAP7 library
// ----------------------------------------------------------------------

module rkm_clock_gate #(
  parameter int DRIVE = 4
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // macro clock pins take the strong cell, engines the x4 cell
  if (DRIVE == 8) begin : gen_macro
    ICGx8DC_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end else begin : gen_engine
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end

endmodule
