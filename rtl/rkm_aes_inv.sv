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

  // At SBOX_COLUMNS = 8 a round takes four cycles and a slot 64.
  localparam int PASSES       = 16 / SBOX_COLUMNS;
  localparam int ROUND_CYCLES = 2 * PASSES;
  localparam int CYCLE_BITS   = 4 + PASSES;

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE    = CYCLE_BITS'(32 * PASSES - 1);
  localparam logic [CYCLE_BITS-1:0] FIRST_SHIFT   = CYCLE_BITS'(ROUND_CYCLES);
  localparam logic [CYCLE_BITS-1:0] LAST_SHIFT    = CYCLE_BITS'(14 * ROUND_CYCLES);
  localparam logic [CYCLE_BITS-1:0] CAPTURE_CYCLE = CYCLE_BITS'(13 * ROUND_CYCLES + 1);

  typedef enum logic [1:0] {
    UNIT_IDLE,
    UNIT_DERIVE,
    UNIT_WAIT_TWEAK,
    UNIT_PAIRS
  } unit_state_t;

  unit_state_t               unit_state;
  logic                      slot_active;
  logic                      slot_derive;
  logic [CYCLE_BITS-1:0]     slot_cycle;
  logic [6:0]                pair_index;
  logic                      reads_done_q;
  logic                      unit_done_q;

  logic                      pair_slot;
  logic                      unload_cycle;
  logic                      stall;
  logic                      boundary;
  logic                      last_pair;
  logic                      start_derive;
  logic                      start_first_pair;
  logic                      start_next_pair;
  logic                      slot_start;
  logic                      next_active;
  logic                      next_derive;
  logic                      next_pair;
  logic [CYCLE_BITS-1:0]     next_cycle;

  assign pair_slot    = slot_active & ~slot_derive;
  assign unload_cycle = pair_slot & slot_cycle >= LAST_CYCLE - 1'b1;
  assign last_pair    = pair_index == 7'd127;

  // The engine stops through its clock gate while the FIFO is full, so a
  // take must never be signalled in a stalled cycle.
  assign stall    = unload_cycle & ~out_ready;
  assign boundary = ~stall & (~slot_active | slot_cycle == LAST_CYCLE);

  assign start_derive     = boundary & unit_valid & (unit_state == UNIT_IDLE | (unit_state == UNIT_PAIRS & last_pair));
  assign start_first_pair = boundary & tweak_valid & (unit_state == UNIT_DERIVE | unit_state == UNIT_WAIT_TWEAK);
  assign start_next_pair  = boundary & unit_state == UNIT_PAIRS & ~last_pair;
  assign slot_start       = start_derive | start_first_pair | start_next_pair;

  // Next-cycle view, for the registered datapath controls
  assign next_active = slot_start | (slot_active & ~boundary);
  assign next_derive = slot_start ? start_derive : slot_derive;
  assign next_pair   = next_active & ~next_derive;
  assign next_cycle  = slot_start ? '0 : slot_cycle + 1'b1;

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
          if (start_first_pair) begin
            unit_state <= UNIT_PAIRS;
          end else begin
            unit_state <= UNIT_WAIT_TWEAK;
          end
        end
        UNIT_WAIT_TWEAK: begin
          if (start_first_pair) begin
            unit_state <= UNIT_PAIRS;
          end
        end
        default: begin
          if (start_derive) begin
            unit_state <= UNIT_DERIVE;
          end else if (last_pair) begin
            unit_state <= UNIT_IDLE;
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
    end else begin
      slot_active <= next_active;
      slot_derive <= next_derive;
      slot_cycle  <= next_cycle;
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
      reads_done_q <= pair_slot & last_pair & slot_cycle == CYCLE_BITS'(3);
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
  // Pair slots run the inverse schedule from K14, K13 down to K0. The window
  // loads at cycle 0 and shifts at the end of each round from the first to
  // the fourteenth. Its controls are registered to keep them off the key path.

  logic [127:0] round_key;
  logic [127:0] next_key;
  logic [127:0] last_key_low;
  logic [127:0] last_key_high;
  logic [127:0] step_key;
  logic [3:0]   next_step;
  logic [3:0]   key_index_q;
  logic         key_inverse_q;
  logic         key_shift_q;
  logic         window_load_q;
  logic         capture_q;

  assign next_step = 4'((next_cycle + 1'b1) >> PASSES);

  always_ff @(posedge clk) begin
    if (rst) begin
      key_index_q   <= '0;
      key_inverse_q <= 1'b0;
      key_shift_q   <= 1'b0;
      window_load_q <= 1'b0;
      capture_q     <= 1'b0;
    end else begin
      key_index_q   <= next_derive ? next_step + 4'd1 : 4'd15 - next_step;
      key_inverse_q <= ~next_derive;
      key_shift_q   <= next_active & next_cycle[PASSES-1:0] == '0 & next_cycle >= FIRST_SHIFT & next_cycle <= LAST_SHIFT;
      window_load_q <= slot_start;
      capture_q     <= next_active & next_derive & next_cycle == CAPTURE_CYCLE;
    end
  end

  rkm_aes_key_step u_key_step (
    .clk       (clk),
    .rst       (rst),
    .inverse   (key_inverse_q),
    .key_index (key_index_q),
    .near_word (next_key[127:96]),
    .far_key   (round_key),
    .next_key  (step_key)
  );

  // The unit key is kept in the last-key registers until the derive slot
  // has read it. They are free between units and after the last pair has
  // loaded its window, so they follow unit_key there and hold the value of
  // the edge that takes the unit, with no wide enable from the take itself.
  logic key_follow;

  assign key_follow = unit_state == UNIT_IDLE | (unit_state == UNIT_PAIRS & last_pair & ~window_load_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_key_low  <= '0;
      last_key_high <= '0;
    end else if (key_follow) begin
      last_key_low  <= unit_key[127:0];
      last_key_high <= unit_key[255:128];
    end else if (capture_q) begin
      last_key_low  <= round_key;
      last_key_high <= next_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_key <= '0;
      next_key  <= '0;
    end else if (window_load_q) begin
      round_key <= slot_derive ? last_key_low : last_key_high;
      next_key  <= slot_derive ? last_key_high : last_key_low;
    end else if (key_shift_q) begin
      round_key <= next_key;
      next_key  <= step_key;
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

  // Likewise the tweak registers follow tweak_data until the first pair
  // starts, and step at the end of every pair slot.
  logic tweak_follow;
  logic slot_end_q;

  assign tweak_follow = unit_state == UNIT_DERIVE | unit_state == UNIT_WAIT_TWEAK;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_end_q <= 1'b0;
    end else begin
      slot_end_q <= next_pair & next_cycle == LAST_CYCLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tweak_a <= '0;
      tweak_b <= '0;
    end else if (tweak_follow) begin
      tweak_a <= tweak_data;
      tweak_b <= tweak_first_next;
    end else if (slot_end_q) begin
      tweak_a <= tweak_b_next;
      tweak_b <= tweak_b_after;
    end
  end

  // ----------------------------------------------------------------------
  // Round datapath
  // ----------------------------------------------------------------------

  if (PASSES == 1) begin : g_full

    // Block A: data at cycle 2, round r stage 1 at 2r, stage 2 at 2r+1, out
    // at 30. Block B follows one cycle later. The state register holds
    // T ^ K14 in cycles 2 and 3, so the input whitening is one XOR before
    // the S-boxes.

    logic [127:0] state_q;
    logic [127:0] sub_q;
    logic [127:0] sbox_in;
    logic [127:0] sbox_out;
    logic [127:0] tweak_select;
    logic [127:0] added;
    logic [127:0] mixed;
    logic [127:0] bypass;
    logic         data_q;
    logic         bypass_q;
    logic         keep_sub_q;
    logic         tweak_b_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        data_q     <= 1'b0;
        bypass_q   <= 1'b0;
        keep_sub_q <= 1'b0;
        tweak_b_q  <= 1'b0;
      end else begin
        data_q     <= next_pair & (next_cycle == 5'd2 | next_cycle == 5'd3);
        bypass_q   <= next_cycle == 5'd1 | next_cycle == 5'd2 | next_cycle == 5'd29 | next_cycle == 5'd30;
        keep_sub_q <= ~(next_cycle == 5'd1 | next_cycle == 5'd2);
        tweak_b_q  <= ~next_cycle[0];
      end
    end

    // Stage 1, InvShiftRows and InvSubBytes
    assign sbox_in = state_q ^ (read_data & {128{data_q}});

    for (genvar column = 0; column < 4; column++) begin : g_column
      for (genvar row = 0; row < 4; row++) begin : g_row
        rkm_aes_inv_sbox u_sbox (
          .data_in  (sbox_in[8*(4*((column - row + 4) % 4) + row) +: 8]),
          .data_out (sbox_out[8*(4*column + row) +: 8])
        );
      end
    end

    // Stage 2, AddRoundKey and InvMixColumns
    assign tweak_select = tweak_b_q ? tweak_b : tweak_a;
    assign added        = sub_q ^ round_key;
    assign bypass       = (sub_q & {128{keep_sub_q}}) ^ round_key ^ tweak_select;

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
        state_q <= bypass_q ? bypass : mixed;
      end
    end

    assign out_data = state_q;

  end else begin : g_half

    // Each block keeps its own state. Within a four-cycle round, stage 1
    // takes A low, A high, B low, B high (the halves are the S-box inputs of
    // columns 0-1 and 2-3 after InvShiftRows) and stage 2 follows one cycle
    // later. Block A: data at cycle 2, round r stage 1 at 4r and 4r+1,
    // stage 2 at 4r+1 and 4r+2, out at 62. Block B is two cycles behind.

    logic [127:0] block_state [2];
    logic [63:0]  half_q;
    logic [127:0] stage1_state;
    logic [63:0]  sbox_in;
    logic [63:0]  sbox_out;
    logic [63:0]  key_half;
    logic [63:0]  tweak_half;
    logic [63:0]  added;
    logic [63:0]  mixed;
    logic [63:0]  stage2_value;
    logic         stage1_a_q;
    logic         stage1_low_q;
    logic         stage2_block_q;
    logic         stage2_high_q;
    logic         whiten_q;
    logic         data_a_q;
    logic         data_b_q;
    logic         write_q;
    logic         final_q;
    logic         out_a_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_a_q     <= 1'b0;
        stage1_low_q   <= 1'b0;
        stage2_block_q <= 1'b0;
        stage2_high_q  <= 1'b0;
        whiten_q       <= 1'b0;
        data_a_q       <= 1'b0;
        data_b_q       <= 1'b0;
        write_q        <= 1'b0;
        final_q        <= 1'b0;
        out_a_q        <= 1'b0;
      end else begin
        stage1_a_q     <= ~next_cycle[1];
        stage1_low_q   <= ~next_cycle[0];
        stage2_block_q <= ~stage1_a_q;
        stage2_high_q  <= ~stage1_low_q;
        whiten_q       <= next_pair & next_cycle == 6'd1;
        data_a_q       <= next_pair & next_cycle == 6'd2;
        data_b_q       <= next_pair & next_cycle == 6'd3;
        write_q        <= next_pair & next_cycle >= 6'd5 & next_cycle <= 6'd60;
        final_q        <= next_cycle >= 6'd57;
        out_a_q        <= ~next_cycle[0];
      end
    end

    // Stage 1, InvShiftRows and InvSubBytes on one half
    assign stage1_state = stage1_a_q ? block_state[0] : block_state[1];

    for (genvar half_column = 0; half_column < 2; half_column++) begin : g_column
      for (genvar row = 0; row < 4; row++) begin : g_row
        localparam int LOW_BYTE  = 4 * ((half_column - row + 4) % 4) + row;
        localparam int HIGH_BYTE = 4 * ((half_column + 2 - row + 4) % 4) + row;

        assign sbox_in[8*(4*half_column + row) +: 8] = stage1_low_q ? stage1_state[8*LOW_BYTE +: 8] : stage1_state[8*HIGH_BYTE +: 8];

        rkm_aes_inv_sbox u_sbox (
          .data_in  (sbox_in[8*(4*half_column + row) +: 8]),
          .data_out (sbox_out[8*(4*half_column + row) +: 8])
        );
      end
    end

    // Stage 2, AddRoundKey and InvMixColumns on two columns
    assign key_half     = stage2_high_q ? round_key[127:64] : round_key[63:0];
    assign tweak_half   = stage2_block_q ? (stage2_high_q ? tweak_b[127:64] : tweak_b[63:0]) : (stage2_high_q ? tweak_a[127:64] : tweak_a[63:0]);
    assign added        = half_q ^ key_half;
    assign stage2_value = final_q ? added ^ tweak_half : mixed;

    rkm_aes_inv_mix_columns #(
      .COLUMNS (2)
    ) u_mix (
      .data_in  (added),
      .data_out (mixed)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        half_q <= '0;
      end else begin
        half_q <= sbox_out;
      end
    end

    for (genvar block = 0; block < 2; block++) begin : g_block
      logic data_here;

      assign data_here = (block == 0) ? data_a_q : data_b_q;

      for (genvar high = 0; high < 2; high++) begin : g_high
        always_ff @(posedge clk) begin
          if (rst) begin
            block_state[block][64*high +: 64] <= '0;
          end else if (whiten_q) begin
            block_state[block][64*high +: 64] <= ((block == 0) ? tweak_a[64*high +: 64] : tweak_b[64*high +: 64]) ^ round_key[64*high +: 64];
          end else if (data_here) begin
            block_state[block][64*high +: 64] <= block_state[block][64*high +: 64] ^ read_data[64*high +: 64];
          end else if (write_q & stage2_block_q == 1'(block) & stage2_high_q == 1'(high)) begin
            block_state[block][64*high +: 64] <= stage2_value;
          end
        end
      end
    end

    assign out_data = out_a_q ? block_state[0] : block_state[1];

  end

  // ----------------------------------------------------------------------
  // Buffer and FIFO ports
  // ----------------------------------------------------------------------

  assign read_enable = pair_slot & slot_cycle <= CYCLE_BITS'(1);
  assign read_block  = {pair_index, slot_cycle[0]};
  assign out_valid   = unload_cycle;

endmodule
