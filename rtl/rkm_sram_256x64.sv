// ----------------------------------------------------------------------
// rkm_sram_256x64.sv    Gated 256x64 buffer macro
// ----------------------------------------------------------------------

module rkm_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  rkm_clock_gate #(
    .DRIVE (8)
  ) u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (enable)
  );

endmodule
