// ----------------------------------------------------------------------
// rkm_block_fifo.sv    Plaintext block FIFO between the engines
// ----------------------------------------------------------------------

module rkm_block_fifo (
  input  logic         clk,
  input  logic         rst,

  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_data,

  output logic [2:0]   count,
  output logic [127:0] head_data,
  input  logic         pop
);

  localparam int DEPTH = 4;

  logic [127:0] entry [DEPTH];
  logic [2:0]   fill;
  logic         push;
  logic         pull;
  logic [2:0]   write_index;

  // The head is always entry 0, so the forward engine loads straight
  // from a register. Entries shift down on a pop.
  assign push        = push_valid && (fill != 3'(DEPTH));
  assign pull        = pop && (fill != 3'd0);
  assign write_index = fill - {2'b00, pull};

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == 3'(i))) begin
        entry[i] <= push_data;
      end else if (pull && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  // Fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 3'd0;
    end else begin
      fill <= fill + {2'b00, push} - {2'b00, pull};
    end
  end

  assign push_ready = (fill != 3'(DEPTH));
  assign count      = fill;
  assign head_data  = entry[0];

endmodule
