// ----------------------------------------------------------------------
// rkm_aes_inv.sv    XTS-AES-256 decrypt engine
// ----------------------------------------------------------------------

module rkm_aes_inv #(
  parameter int SBOX_COLUMNS = 16
) (
  input  logic         clk,
  input  logic         rst,
  output logic         clock_enable,

  input  logic         unit_valid,
  input  logic [255:0] unit_key,
  output logic         unit_taken,

  input  logic         tweak_valid,
  input  logic [127:0] tweak_data,
  output logic         tweak_taken,

  output logic         read_enable,
  output logic [7:0]   read_block,
  input  logic [127:0] read_data,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  output logic         reads_done,
  output logic         unit_done,
  output logic         busy
);

  // ----------------------------------------------------------------------
  // Slot sequencing
  // ----------------------------------------------------------------------

  localparam logic [4:0] LAST_CYCLE = 5'd31;

  typedef enum logic [1:0] {
    UNIT_IDLE,
    UNIT_DERIVE,
    UNIT_WAIT_TWEAK,
    UNIT_PAIRS
  } unit_state_t;

  unit_state_t unit_state;
  logic        slot_active;
  logic        slot_derive;
  logic [4:0]  slot_cycle;
  logic [6:0]  pair_index;
  logic        reads_done_q;
  logic        unit_done_q;

  logic pair_slot;
  logic unload_cycle;
  logic stall;
  logic boundary;
  logic last_pair;
  logic start_derive;
  logic start_first_pair;
  logic start_next_pair;
  logic slot_start;

  assign pair_slot    = slot_active & ~slot_derive;
  assign unload_cycle = pair_slot & (slot_cycle == 5'd30 | slot_cycle == 5'd31);
  assign last_pair    = pair_index == 7'd127;

  // The engine stops through its clock gate while the FIFO is full, so a
  // take must never be signalled in a stalled cycle.
  assign stall    = unload_cycle & ~out_ready;
  assign boundary = ~stall & (~slot_active | slot_cycle == LAST_CYCLE);

  assign start_derive     = boundary & unit_valid & (unit_state == UNIT_IDLE | (unit_state == UNIT_PAIRS & last_pair));
  assign start_first_pair = boundary & tweak_valid & (unit_state == UNIT_DERIVE | unit_state == UNIT_WAIT_TWEAK);
  assign start_next_pair  = boundary & unit_state == UNIT_PAIRS & ~last_pair;
  assign slot_start       = start_derive | start_first_pair | start_next_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_state <= UNIT_IDLE;
    end else if (boundary) begin
      case (unit_state)
        UNIT_IDLE: begin
          if (start_derive) begin
            unit_state <= UNIT_DERIVE;
          end
        end
        UNIT_DERIVE: begin
          unit_state <= start_first_pair ? UNIT_PAIRS : UNIT_WAIT_TWEAK;
        end
        UNIT_WAIT_TWEAK: begin
          if (start_first_pair) begin
            unit_state <= UNIT_PAIRS;
          end
        end
        default: begin
          if (last_pair) begin
            unit_state <= start_derive ? UNIT_DERIVE : UNIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_derive <= 1'b0;
      slot_cycle  <= '0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      slot_derive <= start_derive;
      slot_cycle  <= '0;
    end else if (boundary) begin
      slot_active <= 1'b0;
    end else if (slot_active) begin
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_index <= '0;
    end else if (start_first_pair) begin
      pair_index <= '0;
    end else if (start_next_pair) begin
      pair_index <= pair_index + 7'd1;
    end
  end

  // Unit events
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_done_q <= 1'b0;
      unit_done_q  <= 1'b0;
    end else begin
      reads_done_q <= pair_slot & last_pair & slot_cycle == 5'd3;
      unit_done_q  <= pair_slot & last_pair & boundary;
    end
  end

  assign unit_taken   = start_derive;
  assign tweak_taken  = start_first_pair;
  assign reads_done   = reads_done_q;
  assign unit_done    = unit_done_q;
  assign busy         = unit_state != UNIT_IDLE | slot_active;
  assign clock_enable = rst | (~stall & (slot_active | slot_start | reads_done_q | unit_done_q));

  // ----------------------------------------------------------------------
  // Key schedule
  // ----------------------------------------------------------------------

  // The derive slot runs the forward schedule from K0, K1 and keeps K13, K14.
  // Pair slots run the inverse schedule from K14, K13 down to K0. In both the
  // window shifts at the end of every even cycle from 2 to 28.

  logic [127:0] round_key;
  logic [127:0] next_key;
  logic [127:0] last_key_low;
  logic [127:0] last_key_high;
  logic [127:0] step_key;
  logic [3:0]   step_number;
  logic [3:0]   key_index;
  logic         key_shift;

  assign step_number = 4'((slot_cycle + 5'd1) >> 1);
  assign key_index   = slot_derive ? step_number + 4'd1 : 4'd15 - step_number;
  assign key_shift   = slot_active & ~slot_cycle[0] & slot_cycle >= 5'd2 & slot_cycle <= 5'd28;

  rkm_aes_key_step u_key_step (
    .clk       (clk),
    .rst       (rst),
    .inverse   (~slot_derive),
    .key_index (key_index),
    .near_word (next_key[127:96]),
    .far_key   (round_key),
    .next_key  (step_key)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      round_key <= '0;
      next_key  <= '0;
    end else if (start_derive) begin
      round_key <= unit_key[127:0];
      next_key  <= unit_key[255:128];
    end else if (slot_start) begin
      round_key <= last_key_high;
      next_key  <= last_key_low;
    end else if (key_shift) begin
      round_key <= next_key;
      next_key  <= step_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_key_low  <= '0;
      last_key_high <= '0;
    end else if (slot_active & slot_derive & slot_cycle == 5'd27) begin
      last_key_low  <= round_key;
      last_key_high <= next_key;
    end
  end

  // ----------------------------------------------------------------------
  // Tweaks
  // ----------------------------------------------------------------------

  logic [127:0] tweak_a;
  logic [127:0] tweak_b;
  logic [127:0] tweak_first_next;
  logic [127:0] tweak_b_next;
  logic [127:0] tweak_b_after;

  rkm_xts_tweak_step u_tweak_first (
    .tweak_in  (tweak_data),
    .tweak_out (tweak_first_next)
  );

  rkm_xts_tweak_step u_tweak_next (
    .tweak_in  (tweak_b),
    .tweak_out (tweak_b_next)
  );

  rkm_xts_tweak_step u_tweak_after (
    .tweak_in  (tweak_b_next),
    .tweak_out (tweak_b_after)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tweak_a <= '0;
      tweak_b <= '0;
    end else if (start_first_pair) begin
      tweak_a <= tweak_data;
      tweak_b <= tweak_first_next;
    end else if (pair_slot & boundary) begin
      tweak_a <= tweak_b_next;
      tweak_b <= tweak_b_after;
    end
  end

  // ----------------------------------------------------------------------
  // Round datapath
  // ----------------------------------------------------------------------

  // Block A: data at cycle 2, round r stage 1 at 2r, stage 2 at 2r+1, out at 30.
  // Block B follows one cycle later. The state register holds T ^ K14 in
  // cycles 2 and 3, so the input whitening costs one XOR before the S-boxes.

  logic [127:0] state_q;
  logic [127:0] sub_q;
  logic [127:0] sbox_in;
  logic [127:0] sbox_out;
  logic [127:0] tweak_select;
  logic [127:0] added;
  logic [127:0] mixed;
  logic [127:0] bypass;
  logic         data_cycle;
  logic         whiten_cycle;
  logic         final_cycle;

  assign data_cycle   = pair_slot & (slot_cycle == 5'd2 | slot_cycle == 5'd3);
  assign whiten_cycle = slot_cycle == 5'd1 | slot_cycle == 5'd2;
  assign final_cycle  = slot_cycle == 5'd29 | slot_cycle == 5'd30;

  // Stage 1, InvShiftRows and InvSubBytes
  assign sbox_in = state_q ^ (read_data & {128{data_cycle}});

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      rkm_aes_inv_sbox u_sbox (
        .data_in  (sbox_in[8*(4*((column - row + 4) % 4) + row) +: 8]),
        .data_out (sbox_out[8*(4*column + row) +: 8])
      );
    end
  end

  // Stage 2, AddRoundKey and InvMixColumns
  assign tweak_select = slot_cycle[0] ? tweak_a : tweak_b;
  assign added        = sub_q ^ round_key;
  assign bypass       = (sub_q & {128{~whiten_cycle}}) ^ round_key ^ tweak_select;

  rkm_aes_inv_mix_columns #(
    .COLUMNS (4)
  ) u_mix (
    .data_in  (added),
    .data_out (mixed)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_q   <= '0;
      state_q <= '0;
    end else begin
      sub_q   <= sbox_out;
      state_q <= (whiten_cycle | final_cycle) ? bypass : mixed;
    end
  end

  // ----------------------------------------------------------------------
  // Buffer and FIFO ports
  // ----------------------------------------------------------------------

  assign read_enable = pair_slot & (slot_cycle == 5'd0 | slot_cycle == 5'd1);
  assign read_block  = {pair_index, slot_cycle[0]};
  assign out_valid   = unload_cycle;
  assign out_data    = state_q;

endmodule
