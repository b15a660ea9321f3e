// ----------------------------------------------------------------------
// rkm_aes_inv_mix_columns.sv    AES InvMixColumns over whole columns
// ----------------------------------------------------------------------

module rkm_aes_inv_mix_columns #(
  parameter int COLUMNS = 4
) (
  input  logic [32*COLUMNS-1:0] data_in,
  output logic [32*COLUMNS-1:0] data_out
);

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] even_term;
    logic [7:0] odd_term;
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;

    assign a0 = data_in[32*column +  0 +: 8];
    assign a1 = data_in[32*column +  8 +: 8];
    assign a2 = data_in[32*column + 16 +: 8];
    assign a3 = data_in[32*column + 24 +: 8];

    // Matrix {0e,0b,0d,09} factored as MixColumns after a {05,00,04,00} step
    assign even_term = times_two(times_two(a0 ^ a2));
    assign odd_term  = times_two(times_two(a1 ^ a3));
    assign b0 = a0 ^ even_term;
    assign b1 = a1 ^ odd_term;
    assign b2 = a2 ^ even_term;
    assign b3 = a3 ^ odd_term;

    assign data_out[32*column +  0 +: 8] = times_two(b0 ^ b1) ^ b1 ^ b2 ^ b3;
    assign data_out[32*column +  8 +: 8] = times_two(b1 ^ b2) ^ b2 ^ b3 ^ b0;
    assign data_out[32*column + 16 +: 8] = times_two(b2 ^ b3) ^ b3 ^ b0 ^ b1;
    assign data_out[32*column + 24 +: 8] = times_two(b3 ^ b0) ^ b0 ^ b1 ^ b2;
  end

endmodule
