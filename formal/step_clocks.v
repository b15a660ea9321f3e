// ----------------------------------------------------------------------
// step_clocks.v    Clocks as per-step enables for the response proof
// ----------------------------------------------------------------------

// A flip-flop takes D at each solver step in which its clock is high, so
// one step is one instant at which either clock or both have an edge
(* techmap_celltype = "$dff" *)
module step_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1'b1;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));
endmodule

// The asynchronous reset acts within the step, before the edge samples
(* techmap_celltype = "$adff" *)
module step_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input              CLK;
  input              ARST;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1'b1;

  wire             reset_on;
  wire [WIDTH-1:0] held;

  assign reset_on = ARST == ARST_POLARITY;
  assign Q        = reset_on ? ARST_VALUE : held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(reset_on ? ARST_VALUE : (CLK ? D : held)), .Q(held));
endmodule
