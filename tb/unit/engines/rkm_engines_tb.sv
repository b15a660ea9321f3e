// ----------------------------------------------------------------------
// rkm_engines_tb.sv    Testbench of the two AES engines
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module rkm_engines_tb;

  parameter int SBOX_COLUMNS = 16;

  localparam int SLOT_CYCLES    = 32 * 16 / SBOX_COLUMNS;
  localparam int UNIT_CYCLES    = 129 * SLOT_CYCLES;
  localparam int UNITS          = 11;
  localparam int FIRST_STEADY   = 2;
  localparam int LAST_STEADY    = 8;
  localparam int FIRST_STALLED  = 9;
  localparam int KEY_DELAY      = 6;
  localparam int FIFO_DEPTH     = 4;

  // ----------------------------------------------------------------------
  // Check bookkeeping
  // ----------------------------------------------------------------------

  // +corrupt=N flips one bit of the first expected value of check N, so that
  // every check can be seen to fail once.
  localparam int CHECKS = 11;

  string check_name [CHECKS + 1] = '{
    "",
    "model_fips197_c3_encrypt",
    "model_fips197_c3_decrypt",
    "model_ieee1619_vector10",
    "inv_fips197_c3",
    "fwd_fips197_c3",
    "inv_ieee1619_vector10",
    "fwd_ieee1619_vector10",
    "inv_unit_blocks",
    "fwd_unit_blocks",
    "fwd_source_tweak",
    "unit_cycles"
  };

  int corrupt_check;
  int check_count [CHECKS + 1];
  int check_fail [CHECKS + 1];
  int bench_errors = 0;
  int sequence_errors;

  function automatic logic [127:0] expect_value(input int check, input logic [127:0] value);
    if (check == corrupt_check && check_count[check] == 0) begin
      return value ^ 128'd1;
    end
    return value;
  endfunction

  function automatic void record(input int check, input logic [127:0] seen, input logic [127:0] expected, input string what);
    logic [127:0] target;
    target = expect_value(check, expected);
    check_count[check]++;
    if (seen !== target) begin
      check_fail[check]++;
      if (check_fail[check] <= 4) begin
        $display("MISMATCH %s %s: got %032h expected %032h", check_name[check], what, seen, target);
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Reference model, FIPS 197 and IEEE 1619
  // ----------------------------------------------------------------------

  logic [7:0] model_sbox [256];
  logic [7:0] model_inv_sbox [256];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  task automatic build_tables();
    logic [7:0] inverse;
    logic [7:0] affine;
    for (int a = 0; a < 256; a++) begin
      inverse = 8'h00;
      for (int b = 1; b < 256; b++) begin
        if (gf_multiply(8'(a), 8'(b)) == 8'h01) begin
          inverse = 8'(b);
        end
      end
      affine = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
      model_sbox[a] = affine;
      model_inv_sbox[affine] = 8'(a);
    end
  endtask

  function automatic logic [1919:0] expand_key(input logic [255:0] key);
    logic [31:0]   words [60];
    logic [31:0]   temp;
    logic [7:0]    round_constant;
    logic [1919:0] round_keys;
    round_constant = 8'h01;
    for (int i = 0; i < 8; i++) begin
      words[i] = key[32*i +: 32];
    end
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = {temp[7:0], temp[31:8]};
        for (int k = 0; k < 4; k++) begin
          temp[8*k +: 8] = model_sbox[temp[8*k +: 8]];
        end
        temp[7:0] = temp[7:0] ^ round_constant;
        round_constant = gf_multiply(round_constant, 8'h02);
      end else if (i % 8 == 4) begin
        for (int k = 0; k < 4; k++) begin
          temp[8*k +: 8] = model_sbox[temp[8*k +: 8]];
        end
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int i = 0; i < 60; i++) begin
      round_keys[32*i +: 32] = words[i];
    end
    return round_keys;
  endfunction

  // Byte j of a block is row j % 4 of column j / 4
  function automatic logic [127:0] mix_state(input logic [127:0] state, input logic inverse);
    logic [7:0]   m [4];
    logic [127:0] result;
    logic [7:0]   value;
    if (inverse) begin
      m = '{8'h0e, 8'h0b, 8'h0d, 8'h09};
    end else begin
      m = '{8'h02, 8'h03, 8'h01, 8'h01};
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        value = 8'h00;
        for (int k = 0; k < 4; k++) begin
          value = value ^ gf_multiply(m[(k - r + 4) % 4], state[8*(4*c + k) +: 8]);
        end
        result[8*(4*c + r) +: 8] = value;
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] encrypt_block(input logic [255:0] key, input logic [127:0] block);
    logic [1919:0] round_keys;
    logic [127:0]  state;
    logic [127:0]  shifted;
    round_keys = expand_key(key);
    state = block ^ round_keys[127:0];
    for (int round = 1; round <= 14; round++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          shifted[8*(4*c + r) +: 8] = model_sbox[state[8*(4*((c + r) % 4) + r) +: 8]];
        end
      end
      state = (round == 14) ? shifted : mix_state(shifted, 1'b0);
      state = state ^ round_keys[128*round +: 128];
    end
    return state;
  endfunction

  function automatic logic [127:0] decrypt_block(input logic [255:0] key, input logic [127:0] block);
    logic [1919:0] round_keys;
    logic [127:0]  state;
    logic [127:0]  shifted;
    round_keys = expand_key(key);
    state = block ^ round_keys[128*14 +: 128];
    for (int round = 13; round >= 0; round--) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          shifted[8*(4*c + r) +: 8] = model_inv_sbox[state[8*(4*((c - r + 4) % 4) + r) +: 8]];
        end
      end
      state = shifted ^ round_keys[128*round +: 128];
      if (round != 0) begin
        state = mix_state(state, 1'b1);
      end
    end
    return state;
  endfunction

  function automatic logic [127:0] times_alpha(input logic [127:0] tweak);
    logic [127:0] result;
    result = tweak << 1;
    if (tweak[127]) begin
      result[7:0] = result[7:0] ^ 8'h87;
    end
    return result;
  endfunction

  // Standards list bytes first to last; blocks here hold byte 0 in bits 7:0
  function automatic logic [127:0] from_bytes(input logic [127:0] written);
    logic [127:0] result;
    for (int j = 0; j < 16; j++) begin
      result[8*j +: 8] = written[8*(15 - j) +: 8];
    end
    return result;
  endfunction

  function automatic logic [255:0] key_from_bytes(input logic [255:0] written);
    return {from_bytes(written[127:0]), from_bytes(written[255:128])};
  endfunction

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  logic [255:0] source_data_key [UNITS];
  logic [255:0] source_tweak_key [UNITS];
  logic [255:0] destination_data_key [UNITS];
  logic [255:0] destination_tweak_key [UNITS];
  logic [63:0]  unit_lba [UNITS];
  logic [127:0] source_tweak_zero [UNITS];
  logic [127:0] input_block [UNITS][256];
  logic [127:0] plain_block [UNITS][256];
  logic [127:0] output_block [UNITS][256];
  logic [127:0] source_t0 [UNITS];
  logic [127:0] destination_tweak_table [UNITS][256];

  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int k = 0; k < 8; k++) begin
      key[32*k +: 32] = $urandom;
    end
    return key;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // FIPS 197, Appendix C.3
  localparam logic [255:0] C3_KEY        = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] C3_PLAINTEXT  = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] C3_CIPHERTEXT = 128'h8ea2b7ca516745bfeafc49904b496089;

  // IEEE 1619, Annex B, vector 10 (data unit sequence number ff, first two blocks)
  localparam logic [255:0] V10_KEY1 = 256'h2718281828459045235360287471352662497757247093699959574966967627;
  localparam logic [255:0] V10_KEY2 = 256'h3141592653589793238462643383279502884197169399375105820974944592;
  localparam logic [127:0] V10_CTX0 = 128'h1c3b3a102f770386e4836c99e370cf9b;
  localparam logic [127:0] V10_CTX1 = 128'hea00803f5e482357a4ae12d414a3e63b;

  function automatic logic [127:0] counting_block(input int first);
    logic [127:0] result;
    for (int j = 0; j < 16; j++) begin
      result[8*j +: 8] = 8'(first + j);
    end
    return result;
  endfunction

  task automatic prepare_units();
    logic [127:0] tweak;
    logic [127:0] dst_tweak;
    for (int u = 0; u < UNITS; u++) begin
      source_data_key[u]       = random_key();
      source_tweak_key[u]      = random_key();
      destination_data_key[u]  = random_key();
      destination_tweak_key[u] = random_key();
      unit_lba[u]              = {$urandom, $urandom};
      for (int j = 0; j < 256; j++) begin
        plain_block[u][j] = random_block();
      end
    end

    // Unit 0 runs alone with a zero source tweak, so its blocks are plain AES-256
    source_data_key[0]      = key_from_bytes(C3_KEY);
    destination_data_key[0] = key_from_bytes(C3_KEY);
    unit_lba[0]             = 64'h0123_4567_89ab_cdef;

    // Unit 1 carries IEEE 1619 vector 10 on both sides
    source_data_key[1]       = key_from_bytes(V10_KEY1);
    source_tweak_key[1]      = key_from_bytes(V10_KEY2);
    destination_data_key[1]  = key_from_bytes(V10_KEY1);
    destination_tweak_key[1] = key_from_bytes(V10_KEY2);
    unit_lba[1]              = 64'hff;
    for (int j = 0; j < 256; j++) begin
      plain_block[1][j] = counting_block(16 * j);
    end

    // lba values with bit 63 set
    unit_lba[2] = 64'hffff_ffff_ffff_ffff;
    unit_lba[3] = 64'h8000_0000_0000_0000;

    for (int u = 0; u < UNITS; u++) begin
      source_t0[u] = encrypt_block(source_tweak_key[u], {64'd0, unit_lba[u]});
      dst_tweak    = encrypt_block(destination_tweak_key[u], {64'd0, unit_lba[u]});
      source_tweak_zero[u] = (u == 0) ? 128'd0 : source_t0[u];
      for (int j = 0; j < 256; j++) begin
        destination_tweak_table[u][j] = dst_tweak;
        dst_tweak = times_alpha(dst_tweak);
      end
      if (u == 0) begin
        plain_block[0][0] = from_bytes(C3_PLAINTEXT);
        plain_block[0][1] = from_bytes(C3_PLAINTEXT) ^ destination_tweak_table[0][1];
      end
      tweak = source_tweak_zero[u];
      for (int j = 0; j < 256; j++) begin
        input_block[u][j]  = encrypt_block(source_data_key[u], plain_block[u][j] ^ tweak) ^ tweak;
        output_block[u][j] = encrypt_block(destination_data_key[u], plain_block[u][j] ^ destination_tweak_table[u][j]) ^ destination_tweak_table[u][j];
        tweak = times_alpha(tweak);
      end
    end
  endtask

  task automatic check_model();
    logic [255:0] key;
    key = key_from_bytes(C3_KEY);
    record(1, encrypt_block(key, from_bytes(C3_PLAINTEXT)), from_bytes(C3_CIPHERTEXT), "encrypt");
    record(2, decrypt_block(key, from_bytes(C3_CIPHERTEXT)), from_bytes(C3_PLAINTEXT), "decrypt");
    record(3, output_block[1][0], from_bytes(V10_CTX0), "block 0");
    record(3, output_block[1][1], from_bytes(V10_CTX1), "block 1");
    record(3, decrypt_block(source_data_key[1], from_bytes(V10_CTX0) ^ source_t0[1]) ^ source_t0[1], counting_block(0), "decrypt block 0");
  endtask

  // ----------------------------------------------------------------------
  // Clock, reset and engines
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst;
  int   cycle = 0;

  always #1 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         inv_clock_enable;
  logic         inv_clock;
  logic         inv_unit_valid;
  logic [255:0] inv_unit_key;
  logic         inv_unit_taken;
  logic         inv_tweak_valid;
  logic [127:0] inv_tweak_data;
  logic         inv_tweak_taken;
  logic         inv_read_enable;
  logic [7:0]   inv_read_block;
  logic [127:0] inv_read_data;
  logic         inv_out_valid;
  logic [127:0] inv_out_data;
  logic         inv_out_ready;
  logic         inv_reads_done;
  logic         inv_unit_done;
  logic         inv_busy;

  logic         fwd_clock_enable;
  logic         fwd_clock;
  logic         fwd_tweak_job_valid;
  logic [63:0]  fwd_tweak_lba;
  logic [255:0] fwd_source_tweak_key;
  logic [255:0] fwd_destination_tweak_key;
  logic         fwd_tweak_job_taken;
  logic         fwd_source_tweak_valid;
  logic [127:0] fwd_source_tweak;
  logic         fwd_source_tweak_taken;
  logic         fwd_unit_valid;
  logic [255:0] fwd_unit_key;
  logic         fwd_unit_taken;
  logic [2:0]   fifo_count;
  logic [127:0] fifo_head;
  logic         fwd_fifo_pop;
  logic         fwd_write_enable;
  logic [7:0]   fwd_write_block;
  logic [127:0] fwd_write_data;
  logic         fwd_unit_done;
  logic         fwd_busy;

  ICGx4_ASAP7_75t_L u_inv_gate (
    .GCLK (inv_clock),
    .ENA  (inv_clock_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  ICGx4_ASAP7_75t_L u_fwd_gate (
    .GCLK (fwd_clock),
    .ENA  (fwd_clock_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  rkm_aes_inv #(
    .SBOX_COLUMNS (SBOX_COLUMNS)
  ) u_inv (
    .clk          (inv_clock),
    .rst          (rst),
    .clock_enable (inv_clock_enable),
    .unit_valid   (inv_unit_valid),
    .unit_key     (inv_unit_key),
    .unit_taken   (inv_unit_taken),
    .tweak_valid  (inv_tweak_valid),
    .tweak_data   (inv_tweak_data),
    .tweak_taken  (inv_tweak_taken),
    .read_enable  (inv_read_enable),
    .read_block   (inv_read_block),
    .read_data    (inv_read_data),
    .out_valid    (inv_out_valid),
    .out_data     (inv_out_data),
    .out_ready    (inv_out_ready),
    .reads_done   (inv_reads_done),
    .unit_done    (inv_unit_done),
    .busy         (inv_busy)
  );

  rkm_aes_fwd #(
    .SBOX_COLUMNS (SBOX_COLUMNS)
  ) u_fwd (
    .clk                   (fwd_clock),
    .rst                   (rst),
    .clock_enable          (fwd_clock_enable),
    .tweak_job_valid       (fwd_tweak_job_valid),
    .tweak_lba             (fwd_tweak_lba),
    .source_tweak_key      (fwd_source_tweak_key),
    .destination_tweak_key (fwd_destination_tweak_key),
    .tweak_job_taken       (fwd_tweak_job_taken),
    .source_tweak_valid    (fwd_source_tweak_valid),
    .source_tweak          (fwd_source_tweak),
    .source_tweak_taken    (fwd_source_tweak_taken),
    .unit_valid            (fwd_unit_valid),
    .unit_key              (fwd_unit_key),
    .unit_taken            (fwd_unit_taken),
    .fifo_count            (fifo_count),
    .fifo_data             (fifo_head),
    .fifo_pop              (fwd_fifo_pop),
    .write_enable          (fwd_write_enable),
    .write_block           (fwd_write_block),
    .write_data            (fwd_write_data),
    .unit_done             (fwd_unit_done),
    .busy                  (fwd_busy)
  );

  // ----------------------------------------------------------------------
  // Next-unit key registers
  // ----------------------------------------------------------------------

  // One unit at a time, loaded KEY_DELAY cycles after the forward engine
  // has started the previous one, as unit control does.
  int   first_unit;
  int   last_unit;
  logic zero_source_tweak;
  int   held_unit;
  int   load_countdown;
  logic keys_valid;
  logic tweak_job_done;
  logic inv_key_done;
  int   fwd_unit_delay;
  int   fwd_unit_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_unit      <= first_unit;
      load_countdown <= KEY_DELAY;
      keys_valid     <= 1'b0;
      tweak_job_done <= 1'b0;
      inv_key_done   <= 1'b0;
      fwd_unit_wait  <= 0;
    end else begin
      if (!keys_valid && held_unit <= last_unit) begin
        if (load_countdown == 0) begin
          keys_valid    <= 1'b1;
          fwd_unit_wait <= (held_unit >= FIRST_STALLED) ? fwd_unit_delay : 0;
        end else begin
          load_countdown <= load_countdown - 1;
        end
      end
      if (keys_valid && fwd_unit_wait > 0) begin
        fwd_unit_wait <= fwd_unit_wait - 1;
      end
      if (fwd_tweak_job_taken) begin
        tweak_job_done <= 1'b1;
      end
      if (inv_unit_taken) begin
        inv_key_done <= 1'b1;
      end
      if (fwd_unit_taken) begin
        if (!inv_key_done || !tweak_job_done) begin
          $display("ERROR unit %0d released before both engines took its keys", held_unit);
          bench_errors <= bench_errors + 1;
        end
        held_unit      <= held_unit + 1;
        load_countdown <= KEY_DELAY;
        keys_valid     <= 1'b0;
        tweak_job_done <= 1'b0;
        inv_key_done   <= 1'b0;
      end
    end
  end

  always_comb begin
    fwd_tweak_job_valid       = keys_valid & ~tweak_job_done;
    fwd_tweak_lba             = unit_lba[held_unit % UNITS];
    fwd_source_tweak_key      = source_tweak_key[held_unit % UNITS];
    fwd_destination_tweak_key = destination_tweak_key[held_unit % UNITS];
    inv_unit_valid            = keys_valid & ~inv_key_done;
    inv_unit_key              = source_data_key[held_unit % UNITS];
    fwd_unit_valid            = keys_valid & tweak_job_done & (fwd_unit_wait == 0);
    fwd_unit_key              = destination_data_key[held_unit % UNITS];
  end

  // Source tweak path, optionally replaced by zero for plain AES-256
  int inv_unit;
  int fwd_unit;

  always_comb begin
    if (zero_source_tweak) begin
      inv_tweak_valid        = 1'b1;
      inv_tweak_data         = 128'd0;
      fwd_source_tweak_taken = fwd_source_tweak_valid;
    end else begin
      inv_tweak_valid        = fwd_source_tweak_valid;
      inv_tweak_data         = fwd_source_tweak;
      fwd_source_tweak_taken = inv_tweak_taken;
    end
  end

  // ----------------------------------------------------------------------
  // Input buffer, two-cycle read latency
  // ----------------------------------------------------------------------

  logic [127:0] read_stage;
  logic         read_stage_valid;

  always_ff @(posedge clk) begin
    read_stage_valid <= inv_read_enable;
    if (inv_read_enable) begin
      read_stage <= input_block[inv_unit % UNITS][inv_read_block];
    end
    if (read_stage_valid) begin
      inv_read_data <= read_stage;
    end else begin
      inv_read_data <= 128'hdead_beef_dead_beef_dead_beef_dead_beef;
    end
  end

  // ----------------------------------------------------------------------
  // Block FIFO
  // ----------------------------------------------------------------------

  logic [127:0] fifo_entry [FIFO_DEPTH];
  int           fifo_read;
  int           fifo_write;
  logic         refuse_random;
  logic         refuse;
  logic         push;

  assign inv_out_ready = (fifo_count < 3'(FIFO_DEPTH)) & ~refuse;
  assign push          = inv_out_valid & inv_out_ready;
  assign fifo_head     = fifo_entry[fifo_read % FIFO_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read  <= 0;
      fifo_write <= 0;
      fifo_count <= '0;
      refuse     <= 1'b0;
    end else begin
      refuse <= refuse_random & inv_unit >= FIRST_STALLED & ($urandom % 3 == 0);
      if (push) begin
        fifo_entry[fifo_write % FIFO_DEPTH] <= inv_out_data;
        fifo_write <= fifo_write + 1;
      end
      if (fwd_fifo_pop) begin
        if (fifo_count == 0) begin
          $display("ERROR pop from an empty FIFO");
          bench_errors <= bench_errors + 1;
        end
        fifo_read <= fifo_read + 1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(fwd_fifo_pop);
    end
  end

  // ----------------------------------------------------------------------
  // Unit tracking and block checks
  // ----------------------------------------------------------------------

  int push_unit;
  int push_block;
  int write_unit;
  int write_block_expected;
  int read_unit_count;
  int inv_done_cycle [UNITS];
  int fwd_done_cycle [UNITS];
  int inv_done_count;
  int fwd_done_count;
  int reads_done_count;
  int stall_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_unit             <= first_unit - 1;
      fwd_unit             <= first_unit - 1;
      push_unit            <= first_unit;
      push_block           <= 0;
      write_unit           <= first_unit;
      write_block_expected <= 0;
      inv_done_count       <= 0;
      fwd_done_count       <= 0;
      reads_done_count     <= 0;
      stall_cycles         <= 0;
    end else begin
      if (inv_unit_taken) begin
        inv_unit <= inv_unit + 1;
      end
      if (fwd_unit_taken) begin
        fwd_unit <= fwd_unit + 1;
      end
      if (inv_tweak_taken && !zero_source_tweak) begin
        record(10, inv_tweak_data, source_t0[inv_unit % UNITS], $sformatf("unit %0d", inv_unit));
      end
      if (inv_out_valid && !inv_out_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (push) begin
        record(8, inv_out_data, plain_block[push_unit][push_block], $sformatf("unit %0d block %0d", push_unit, push_block));
        if (push_unit == 0 && push_block == 0) begin
          record(4, inv_out_data, from_bytes(C3_PLAINTEXT), "block 0");
        end
        if (push_unit == 1 && push_block < 2) begin
          record(6, inv_out_data, counting_block(16 * push_block), $sformatf("block %0d", push_block));
        end
        push_block <= (push_block + 1) % 256;
        if (push_block == 255) begin
          push_unit <= push_unit + 1;
        end
      end
      if (fwd_write_enable) begin
        if (int'(fwd_write_block) != write_block_expected) begin
          $display("ERROR write to block %0d, expected %0d", fwd_write_block, write_block_expected);
          bench_errors <= bench_errors + 1;
        end
        record(9, fwd_write_data, output_block[write_unit][fwd_write_block], $sformatf("unit %0d block %0d", write_unit, fwd_write_block));
        if (write_unit == 0 && fwd_write_block == 8'd1) begin
          record(5, fwd_write_data ^ destination_tweak_table[0][1], from_bytes(C3_CIPHERTEXT), "block 1");
        end
        if (write_unit == 1 && fwd_write_block < 8'd2) begin
          record(7, fwd_write_data, from_bytes(fwd_write_block == 8'd0 ? V10_CTX0 : V10_CTX1), $sformatf("block %0d", fwd_write_block));
        end
        write_block_expected <= (write_block_expected + 1) % 256;
        if (write_block_expected == 255) begin
          write_unit <= write_unit + 1;
        end
      end
      if (inv_reads_done) begin
        reads_done_count <= reads_done_count + 1;
      end
      if (inv_unit_done) begin
        inv_done_cycle[first_unit + inv_done_count] <= cycle;
        inv_done_count <= inv_done_count + 1;
      end
      if (fwd_unit_done) begin
        fwd_done_cycle[first_unit + fwd_done_count] <= cycle;
        fwd_done_count <= fwd_done_count + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic run_units(input int first, input int last, input logic zero_tweak, input int delay);
    int units;
    int limit;
    units             = last - first + 1;
    first_unit        = first;
    last_unit         = last;
    zero_source_tweak = zero_tweak;
    fwd_unit_delay    = delay;
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    limit = cycle + (units + 2) * UNIT_CYCLES * 2;
    while (fwd_done_count < units && cycle < limit) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (fwd_done_count != units || inv_done_count != units || reads_done_count != units) begin
      $display("ERROR units %0d to %0d: %0d inverse, %0d forward, %0d reads_done after %0d cycles",
               first, last, inv_done_count, fwd_done_count, reads_done_count, cycle);
      sequence_errors++;
    end
    if (inv_busy || fwd_busy) begin
      $display("ERROR engines busy after the last unit");
      sequence_errors++;
    end
  endtask

  int random_seed;

  initial begin
    int interval;
    sequence_errors = 0;
    if (!$value$plusargs("corrupt=%d", corrupt_check)) begin
      corrupt_check = 0;
    end
    random_seed = 1619;
    void'($urandom(random_seed));
    rst               = 1'b1;
    refuse_random     = 1'b0;
    first_unit        = 0;
    last_unit         = -1;
    zero_source_tweak = 1'b0;
    fwd_unit_delay    = 0;
    build_tables();
    prepare_units();
    check_model();

    // Unit 0 alone, plain AES-256 on the inverse side
    run_units(0, 0, 1'b1, 0);

    // Units 1 to 10 back to back; the last two see FIFO refusals and a late start
    refuse_random = 1'b1;
    run_units(1, UNITS - 1, 1'b0, 300);

    for (int u = 2; u < UNITS; u++) begin
      interval = fwd_done_cycle[u] - fwd_done_cycle[u - 1];
      $display("unit %0d: inverse interval %0d, forward interval %0d cycles", u,
               inv_done_cycle[u] - inv_done_cycle[u - 1], interval);
      if (u >= FIRST_STEADY && u <= LAST_STEADY) begin
        record(11, 128'(interval), 128'(UNIT_CYCLES), $sformatf("unit %0d", u));
        record(11, 128'(inv_done_cycle[u] - inv_done_cycle[u - 1]), 128'(UNIT_CYCLES), $sformatf("inverse unit %0d", u));
      end
    end
    $display("FIGURE unit_cycles %0d", fwd_done_cycle[LAST_STEADY] - fwd_done_cycle[LAST_STEADY - 1]);
    $display("stalled output cycles %0d", stall_cycles);
    if (stall_cycles == 0) begin
      $display("ERROR the freeze on a refused output was never exercised");
      sequence_errors++;
    end

    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int c = 1; c <= CHECKS; c++) begin
        if (check_count[c] == 0) begin
          $display("FAIL %-28s never ran", check_name[c]);
          failed++;
        end else if (check_fail[c] != 0) begin
          $display("FAIL %-28s %0d of %0d", check_name[c], check_fail[c], check_count[c]);
          failed++;
        end else begin
          $display("PASS %-28s %0d", check_name[c], check_count[c]);
          passed++;
        end
      end
      if (bench_errors + sequence_errors != 0) begin
        $display("FAIL bench errors %0d", bench_errors + sequence_errors);
        failed++;
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "engine bench failed");
      end
    end
    $finish;
  end

endmodule
