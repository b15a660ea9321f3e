// ----------------------------------------------------------------------
// rkm_aes_mix_columns.sv    AES MixColumns over whole columns
// ----------------------------------------------------------------------

module rkm_aes_mix_columns #(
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

    assign a0 = data_in[32*column +  0 +: 8];
    assign a1 = data_in[32*column +  8 +: 8];
    assign a2 = data_in[32*column + 16 +: 8];
    assign a3 = data_in[32*column + 24 +: 8];

    // FIPS 197, section 5.1.3
    assign data_out[32*column +  0 +: 8] = times_two(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign data_out[32*column +  8 +: 8] = times_two(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    assign data_out[32*column + 16 +: 8] = times_two(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    assign data_out[32*column + 24 +: 8] = times_two(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

endmodule
