// ----------------------------------------------------------------------
// rkm_sync.sv    Two-flop level synchronizer
// ----------------------------------------------------------------------

module rkm_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first  <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first  <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
