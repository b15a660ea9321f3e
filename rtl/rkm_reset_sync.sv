// ----------------------------------------------------------------------
// rkm_reset_sync.sv    Reset synchronizer with clocked assertion
// ----------------------------------------------------------------------

module rkm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_early
);

  logic release_first;
  logic release_second;
  logic hold_first;
  logic hold_second;

  // release chain, asserted asynchronously
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_first  <= 1'b1;
      release_second <= 1'b1;
    end else begin
      release_first  <= 1'b0;
      release_second <= release_first;
    end
  end

  // The two plain stages turn the asynchronous assertion into one that
  // arrives on a clock edge, so synchronous-reset logic never sees an
  // untimed transition.
  always_ff @(posedge clk) begin
    hold_first  <= release_second;
    hold_second <= hold_first;
  end

  assign reset = hold_second;

  // Asserted as the input falls, two edges ahead of the reset, and meant
  // only for logic that must stop at once: it arrives off the clock.
  assign reset_early = release_second;

endmodule
