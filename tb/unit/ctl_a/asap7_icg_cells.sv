// ----------------------------------------------------------------------
// asap7_icg_cells.sv    Unit-bench models of the ASAP7 ICG cells
// ----------------------------------------------------------------------

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA || SE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA || SE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule
