// ----------------------------------------------------------------------
// rkm_aes_fwd.sv    XTS tweak and encrypt engine
// ----------------------------------------------------------------------

module rkm_aes_fwd #(
  parameter int SBOX_COLUMNS = 16
) (
  input  logic         clk,
  input  logic         rst,
  output logic         clock_enable,

  input  logic         tweak_job_valid,
  input  logic [63:0]  tweak_lba,
  input  logic [255:0] source_tweak_key,
  input  logic [255:0] destination_tweak_key,
  output logic         tweak_job_taken,

  output logic         source_tweak_valid,
  output logic [127:0] source_tweak,
  input  logic         source_tweak_taken,

  input  logic         unit_valid,
  input  logic [255:0] unit_key,
  output logic         unit_taken,

  input  logic [2:0]   fifo_count,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  output logic         write_enable,
  output logic [7:0]   write_block,
  output logic [127:0] write_data,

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

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE  = CYCLE_BITS'(32 * PASSES - 1);
  localparam logic [CYCLE_BITS-1:0] FIRST_SHIFT = CYCLE_BITS'(ROUND_CYCLES);
  localparam logic [CYCLE_BITS-1:0] LAST_SHIFT  = CYCLE_BITS'(14 * ROUND_CYCLES);

  logic                  slot_active;
  logic                  slot_tweak;
  logic [CYCLE_BITS-1:0] slot_cycle;
  logic                  unit_active;
  logic                  unit_started;
  logic [6:0]            pair_index;
  logic                  unit_done_q;
  logic                  source_tweak_valid_q;
  logic                  destination_tweak_valid_q;

  logic pair_slot;
  logic tweak_slot;
  logic boundary;
  logic tweak_free;
  logic start_tweak;
  logic start_pair;
  logic slot_start;
  logic last_pair_end;
  logic take_unit;

  assign pair_slot  = slot_active & ~slot_tweak;
  assign tweak_slot = slot_active & slot_tweak;
  assign boundary   = ~slot_active | slot_cycle == LAST_CYCLE;

  // A tweak job waits for the current unit's first pair. Taken earlier it
  // would hold back that pair every unit until the FIFO filled, costing a
  // few cycles per unit for many units after an idle start.
  assign tweak_free = ~source_tweak_valid_q & ~destination_tweak_valid_q & ~tweak_slot & (~unit_active | unit_started);

  // The engine is busy in every slot of a unit in steady state, so the next
  // unit is taken at the boundary that ends the last pair, and its first
  // pair can start there.
  assign last_pair_end = pair_slot & boundary & pair_index == 7'd127;
  assign take_unit     = unit_valid & destination_tweak_valid_q & (~unit_active | last_pair_end);

  // Tweak job first, then a pair when the FIFO holds two blocks
  assign start_tweak = boundary & tweak_job_valid & tweak_free;
  assign start_pair  = boundary & ~start_tweak & fifo_count >= 3'd2 & ((unit_active & ~last_pair_end) | take_unit);
  assign slot_start  = start_tweak | start_pair;

  // Next-cycle view, for the registered key and datapath controls
  logic                  next_active;
  logic [CYCLE_BITS-1:0] next_cycle;

  assign next_active = slot_start | (slot_active & ~boundary);
  assign next_cycle  = slot_start ? '0 : slot_cycle + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_tweak  <= 1'b0;
      slot_cycle  <= '0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      slot_tweak  <= start_tweak;
      slot_cycle  <= '0;
    end else if (boundary) begin
      slot_active <= 1'b0;
    end else begin
      slot_cycle <= slot_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_active  <= 1'b0;
      unit_started <= 1'b0;
      pair_index   <= '0;
      unit_done_q  <= 1'b0;
    end else begin
      unit_done_q <= last_pair_end;
      if (take_unit) begin
        unit_active  <= 1'b1;
        unit_started <= start_pair;
        pair_index   <= '0;
      end else if (last_pair_end) begin
        unit_active <= 1'b0;
      end else if (pair_slot & boundary) begin
        pair_index <= pair_index + 7'd1;
      end
      if (start_pair & ~take_unit) begin
        unit_started <= 1'b1;
      end
    end
  end

  assign tweak_job_taken = start_tweak;
  assign unit_taken      = take_unit;
  assign unit_done       = unit_done_q;
  assign busy            = unit_active | slot_active;
  assign clock_enable    = rst | slot_active | slot_start | take_unit | unit_done_q | source_tweak_taken;

  // ----------------------------------------------------------------------
  // Keys and tweak inputs
  // ----------------------------------------------------------------------

  logic [255:0] unit_key_q;
  logic [63:0]  lba_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_key_q <= '0;
    end else if (take_unit) begin
      unit_key_q <= unit_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lba_q <= '0;
    end else if (start_tweak) begin
      lba_q <= tweak_lba;
    end
  end

  // ----------------------------------------------------------------------
  // Key schedule, two lanes
  // ----------------------------------------------------------------------

  // Lane 0 serves block A and lane 1 block B. A tweak slot loads the source
  // and destination tweak keys, a pair slot loads the data key into both.
  // Each window holds K(r) and K(r+1) and shifts at the end of each round
  // from the first to the fourteenth.

  logic [127:0] round_key [2];
  logic [127:0] next_key [2];
  logic [127:0] step_key [2];
  logic [255:0] lane_key [2];
  logic [3:0]   key_index_q;
  logic         key_shift_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_index_q <= '0;
      key_shift_q <= 1'b0;
    end else begin
      key_index_q <= 4'((next_cycle + 1'b1) >> PASSES) + 4'd1;
      key_shift_q <= next_active & next_cycle[PASSES-1:0] == '0 & next_cycle >= FIRST_SHIFT & next_cycle <= LAST_SHIFT;
    end
  end

  always_comb begin
    if (start_tweak) begin
      lane_key[0] = source_tweak_key;
      lane_key[1] = destination_tweak_key;
    end else if (take_unit) begin
      lane_key[0] = unit_key;
      lane_key[1] = unit_key;
    end else begin
      lane_key[0] = unit_key_q;
      lane_key[1] = unit_key_q;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    rkm_aes_key_step u_key_step (
      .clk       (clk),
      .rst       (rst),
      .inverse   (1'b0),
      .key_index (key_index_q),
      .near_word (next_key[lane][127:96]),
      .far_key   (round_key[lane]),
      .next_key  (step_key[lane])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        round_key[lane] <= '0;
        next_key[lane]  <= '0;
      end else if (slot_start) begin
        round_key[lane] <= lane_key[lane][127:0];
        next_key[lane]  <= lane_key[lane][255:128];
      end else if (key_shift_q) begin
        round_key[lane] <= next_key[lane];
        next_key[lane]  <= step_key[lane];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tweaks
  // ----------------------------------------------------------------------

  logic [127:0] source_tweak_q;
  logic [127:0] destination_tweak_q;
  logic [127:0] tweak_a;
  logic [127:0] tweak_b;
  logic [127:0] tweak_first_next;
  logic [127:0] tweak_b_next;
  logic [127:0] tweak_b_after;

  rkm_xts_tweak_step u_tweak_first (
    .tweak_in  (destination_tweak_q),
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
    end else if (take_unit) begin
      tweak_a <= destination_tweak_q;
      tweak_b <= tweak_first_next;
    end else if (pair_slot & boundary) begin
      tweak_a <= tweak_b_next;
      tweak_b <= tweak_b_after;
    end
  end

  // ----------------------------------------------------------------------
  // Round datapath
  // ----------------------------------------------------------------------

  logic [127:0] result;
  logic         result_a_cycle;
  logic         result_b_cycle;

  assign result_a_cycle = slot_cycle == LAST_CYCLE - 1'b1;
  assign result_b_cycle = slot_cycle == LAST_CYCLE;

  if (PASSES == 1) begin : g_full

    // Block A enters the stage 1 register at cycle 0 (input whitening only),
    // takes K0 at cycle 1, round r stage 1 at 2r, stage 2 at 2r+1, out at 30.
    // Block B follows one cycle later.

    logic [127:0] state_q;
    logic [127:0] sub_q;
    logic [127:0] sbox_out;
    logic [127:0] load_data;
    logic [127:0] tweak_select;
    logic [127:0] key_select;
    logic [127:0] mixed;
    logic [127:0] bypass;
    logic         next_pair;
    logic         load_q;
    logic         bypass_q;
    logic         tweak_a_q;
    logic         key_lane1_q;
    logic         load_tweak_q;
    logic         final_tweak_q;

    assign next_pair = next_active & ~(slot_start ? start_tweak : slot_tweak);

    always_ff @(posedge clk) begin
      if (rst) begin
        load_q        <= 1'b0;
        bypass_q      <= 1'b0;
        tweak_a_q     <= 1'b0;
        key_lane1_q   <= 1'b0;
        load_tweak_q  <= 1'b0;
        final_tweak_q <= 1'b0;
      end else begin
        load_q        <= next_cycle <= 5'd1;
        bypass_q      <= next_cycle == 5'd1 | next_cycle == 5'd2 | next_cycle == 5'd29 | next_cycle == 5'd30;
        tweak_a_q     <= next_cycle == 5'd0 | next_cycle == 5'd29;
        key_lane1_q   <= ~next_cycle[0];
        load_tweak_q  <= next_pair & next_cycle <= 5'd1;
        final_tweak_q <= next_pair & (next_cycle == 5'd29 | next_cycle == 5'd30);
      end
    end

    // Stage 1, SubBytes and ShiftRows
    for (genvar column = 0; column < 4; column++) begin : g_column
      for (genvar row = 0; row < 4; row++) begin : g_row
        rkm_aes_sbox u_sbox (
          .data_in  (state_q[8*(4*((column + row) % 4) + row) +: 8]),
          .data_out (sbox_out[8*(4*column + row) +: 8])
        );
      end
    end

    assign tweak_select = tweak_a_q ? tweak_a : tweak_b;
    assign load_data    = (tweak_slot ? {64'd0, lba_q} : fifo_data) ^ (tweak_select & {128{load_tweak_q}});

    // Stage 2, MixColumns and AddRoundKey
    assign key_select = key_lane1_q ? round_key[1] : round_key[0];
    assign bypass     = sub_q ^ key_select ^ (tweak_select & {128{final_tweak_q}});

    rkm_aes_mix_columns #(
      .COLUMNS (4)
    ) u_mix (
      .data_in  (sub_q),
      .data_out (mixed)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        sub_q   <= '0;
        state_q <= '0;
      end else begin
        sub_q   <= load_q ? load_data : sbox_out;
        state_q <= bypass_q ? bypass : mixed ^ key_select;
      end
    end

    assign result = state_q;

  end else begin : g_half

    // Each block keeps its own state. Within a four-cycle round, stage 1
    // takes A low, A high, B low, B high (the halves are the S-box inputs of
    // columns 0-1 and 2-3 after ShiftRows) and stage 2 follows one cycle
    // later. Block A loads at cycle 0 with the whitening and K0, round r
    // stage 1 at 4r and 4r+1, stage 2 at 4r+1 and 4r+2, out at 62. Block B
    // loads at cycle 1 and runs two cycles behind.

    logic [127:0] block_state [2];
    logic [63:0]  half_q;
    logic [127:0] stage1_state;
    logic [63:0]  sbox_in;
    logic [63:0]  sbox_out;
    logic [127:0] load_tweak;
    logic [127:0] load_key;
    logic [127:0] load_value;
    logic [127:0] stage2_key;
    logic [63:0]  key_half;
    logic [63:0]  tweak_half;
    logic [63:0]  mixed;
    logic [63:0]  stage2_value;
    logic         stage1_a_q;
    logic         stage1_low_q;
    logic         stage2_block_q;
    logic         stage2_high_q;
    logic         load_a_q;
    logic         load_b_q;
    logic         write_q;
    logic         final_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_a_q     <= 1'b0;
        stage1_low_q   <= 1'b0;
        stage2_block_q <= 1'b0;
        stage2_high_q  <= 1'b0;
        load_a_q       <= 1'b0;
        load_b_q       <= 1'b0;
        write_q        <= 1'b0;
        final_q        <= 1'b0;
      end else begin
        stage1_a_q     <= ~next_cycle[1];
        stage1_low_q   <= ~next_cycle[0];
        stage2_block_q <= ~stage1_a_q;
        stage2_high_q  <= ~stage1_low_q;
        load_a_q       <= slot_start;
        load_b_q       <= load_a_q;
        write_q        <= next_active & next_cycle >= 6'd5 & next_cycle <= 6'd60;
        final_q        <= next_active & next_cycle >= 6'd57;
      end
    end

    // Load with whitening and K0
    assign load_tweak = load_a_q ? tweak_a : tweak_b;
    assign load_key   = load_a_q ? round_key[0] : round_key[1];
    assign load_value = (tweak_slot ? {64'd0, lba_q} : fifo_data ^ load_tweak) ^ load_key;

    // Stage 1, SubBytes and ShiftRows on one half
    assign stage1_state = stage1_a_q ? block_state[0] : block_state[1];

    for (genvar half_column = 0; half_column < 2; half_column++) begin : g_column
      for (genvar row = 0; row < 4; row++) begin : g_row
        localparam int LOW_BYTE  = 4 * ((half_column + row) % 4) + row;
        localparam int HIGH_BYTE = 4 * ((half_column + 2 + row) % 4) + row;

        assign sbox_in[8*(4*half_column + row) +: 8] = stage1_low_q ? stage1_state[8*LOW_BYTE +: 8] : stage1_state[8*HIGH_BYTE +: 8];

        rkm_aes_sbox u_sbox (
          .data_in  (sbox_in[8*(4*half_column + row) +: 8]),
          .data_out (sbox_out[8*(4*half_column + row) +: 8])
        );
      end
    end

    // Stage 2, MixColumns and AddRoundKey on two columns
    assign stage2_key   = stage2_block_q ? round_key[1] : round_key[0];
    assign key_half     = stage2_high_q ? stage2_key[127:64] : stage2_key[63:0];
    assign tweak_half   = (stage2_block_q ? (stage2_high_q ? tweak_b[127:64] : tweak_b[63:0]) : (stage2_high_q ? tweak_a[127:64] : tweak_a[63:0])) & {64{pair_slot}};
    assign stage2_value = final_q ? half_q ^ key_half ^ tweak_half : mixed ^ key_half;

    rkm_aes_mix_columns #(
      .COLUMNS (2)
    ) u_mix (
      .data_in  (half_q),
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
      logic load_here;

      assign load_here = (block == 0) ? load_a_q : load_b_q;

      for (genvar high = 0; high < 2; high++) begin : g_high
        always_ff @(posedge clk) begin
          if (rst) begin
            block_state[block][64*high +: 64] <= '0;
          end else if (load_here) begin
            block_state[block][64*high +: 64] <= load_value[64*high +: 64];
          end else if (write_q & stage2_block_q == 1'(block) & stage2_high_q == 1'(high)) begin
            block_state[block][64*high +: 64] <= stage2_value;
          end
        end
      end
    end

    assign result = slot_cycle[0] ? block_state[1] : block_state[0];

  end

  // ----------------------------------------------------------------------
  // Tweak results
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      source_tweak_q       <= '0;
      source_tweak_valid_q <= 1'b0;
    end else if (tweak_slot & result_a_cycle) begin
      source_tweak_q       <= result;
      source_tweak_valid_q <= 1'b1;
    end else if (source_tweak_taken) begin
      source_tweak_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      destination_tweak_q       <= '0;
      destination_tweak_valid_q <= 1'b0;
    end else if (tweak_slot & result_b_cycle) begin
      destination_tweak_q       <= result;
      destination_tweak_valid_q <= 1'b1;
    end else if (take_unit) begin
      destination_tweak_valid_q <= 1'b0;
    end
  end

  assign source_tweak_valid = source_tweak_valid_q;
  assign source_tweak       = source_tweak_q;

  // ----------------------------------------------------------------------
  // FIFO and output buffer ports
  // ----------------------------------------------------------------------

  assign fifo_pop     = pair_slot & slot_cycle <= CYCLE_BITS'(1);
  assign write_enable = pair_slot & (result_a_cycle | result_b_cycle);
  assign write_block  = {pair_index, slot_cycle[0]};
  assign write_data   = result;

endmodule
