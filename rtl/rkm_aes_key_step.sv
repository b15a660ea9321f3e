// ----------------------------------------------------------------------
// rkm_aes_key_step.sv    AES-256 round key step over two cycles
// ----------------------------------------------------------------------

module rkm_aes_key_step (
  input  logic         clk,
  input  logic         rst,
  input  logic         inverse,
  input  logic [3:0]   key_index,
  input  logic [31:0]  near_word,
  input  logic [127:0] far_key,
  output logic [127:0] next_key
);

  // Forward: far is K(i-2), near_word is the last word of K(i-1), result K(i).
  // Inverse: far is K(i), near_word is the last word of K(i-1), result K(i-2).
  // key_index (i) must be held for both cycles of the step.

  logic        rotate;
  logic [31:0] sub_word_in;
  logic [31:0] sub_word;
  logic [31:0] sub_word_q;
  logic [7:0]  round_constant;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;

  // First cycle, SubWord with optional RotWord
  assign rotate      = ~key_index[0];
  assign sub_word_in = rotate ? {near_word[7:0], near_word[31:8]} : near_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_sbox
    rkm_aes_sbox u_sbox (
      .data_in  (sub_word_in[8*lane +: 8]),
      .data_out (sub_word[8*lane +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_word_q <= '0;
    end else begin
      sub_word_q <= sub_word;
    end
  end

  // Second cycle, Rcon and the word chain
  always_comb begin
    case (key_index)
      4'd2:    round_constant = 8'h01;
      4'd4:    round_constant = 8'h02;
      4'd6:    round_constant = 8'h04;
      4'd8:    round_constant = 8'h08;
      4'd10:   round_constant = 8'h10;
      4'd12:   round_constant = 8'h20;
      4'd14:   round_constant = 8'h40;
      default: round_constant = 8'h00;
    endcase
  end

  assign word0 = far_key[31:0] ^ sub_word_q ^ {24'd0, round_constant};
  assign word1 = far_key[63:32] ^ (inverse ? far_key[31:0] : word0);
  assign word2 = far_key[95:64] ^ (inverse ? far_key[63:32] : word1);
  assign word3 = far_key[127:96] ^ (inverse ? far_key[95:64] : word2);

  assign next_key = {word3, word2, word1, word0};

endmodule
