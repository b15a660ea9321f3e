// ----------------------------------------------------------------------
// rkm_unit_ctrl.sv    Unit order, slot ownership and drops
// ----------------------------------------------------------------------

module rkm_unit_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,
  input  logic         core_enable,

  // stream receiver
  output logic         header_open,
  output logic         fill_slot,
  input  logic         header_taken,
  input  logic         unit_slot,
  input  logic         framing_done,
  input  logic         framing_good,
  input  logic [127:0] input_header_0,
  input  logic [127:0] input_header_1,

  // lookup results and next-unit keys
  input  logic         lookup_result_valid,
  input  logic         lookup_generation_ok,
  input  logic         lookup_slots_valid,
  input  logic         next_keys_valid,
  output logic         next_keys_release,

  // closing checks, unpins and undo
  output logic         close_valid,
  input  logic         close_ready,
  output logic         close_check,
  output logic [7:0]   close_tag,
  output logic [11:0]  close_generation,
  output logic         close_unpin,
  input  logic         close_done,
  input  logic         close_generation_ok,
  output logic         undo_valid,
  input  logic         undo_ready,
  output logic [7:0]   undo_tag,

  // inverse engine
  output logic         inverse_unit_valid,
  input  logic         inverse_unit_taken,
  input  logic         inverse_reads_done,
  output logic         inverse_slot,

  // forward engine
  output logic         tweak_job_valid,
  input  logic         tweak_job_taken,
  output logic [63:0]  tweak_lba,
  output logic         forward_unit_valid,
  input  logic         forward_unit_taken,
  input  logic         forward_unit_done,
  output logic         forward_slot,

  // stream transmitter
  output logic         send_valid,
  output logic         send_slot,
  input  logic         send_taken,
  input  logic         sent,
  output logic [127:0] output_header_0,
  output logic [127:0] output_header_1,

  // counter events
  output logic         event_drop_framing,
  output logic         event_drop_generation_start,
  output logic         event_drop_no_key,
  output logic         event_drop_generation_end
);

  // Header fields
  localparam int GENERATION_LOW = 64;
  localparam int TAG_LOW        = 76;
  localparam int PIN_BIT        = 84;
  localparam int UNPIN_BIT      = 85;

  // Settle age after which a lookup has finished with the key store
  localparam logic [2:0] SETTLED_AGE = 3'd6;

  // Cycles from the forward engine's done pulse to the earliest send, six
  // more than an uncontested closing check takes
  localparam logic [3:0] SEND_DELAY = 4'd11;

  typedef enum logic [2:0] {
    OUTPUT_FREE    = 3'd0,
    OUTPUT_FILLING = 3'd1,
    OUTPUT_CLOSE   = 3'd2,
    OUTPUT_SEND    = 3'd3,
    OUTPUT_SENDING = 3'd4
  } output_state_t;

  typedef enum logic [1:0] {
    CLOSE_IDLE    = 2'd0,
    CLOSE_REQUEST = 2'd1,
    CLOSE_WAIT    = 2'd2
  } close_state_t;

  close_state_t close_state;
  logic [127:0] input_header [2];

  assign input_header[0] = input_header_0;
  assign input_header[1] = input_header_1;

  // ----------------------------------------------------------------------
  // Next unit, from header to engine start or drop
  // ----------------------------------------------------------------------

  logic       next_active;
  logic       next_slot;
  logic [2:0] next_age;
  logic       next_generation_ok;
  logic       next_slots_valid;
  logic       next_framed;
  logic       next_framing_good;
  logic       next_ready;
  logic       next_inverse_taken;
  logic       next_tweak_taken;
  logic       next_undo;
  logic       next_settled;
  logic       next_pass;
  logic       decide;
  logic       decide_framing;
  logic       decide_generation;
  logic       decide_no_key;
  logic       decide_pass;
  logic       decide_drop_held;
  logic       undo_taken;
  logic       release_now;
  logic       start_forward;

  logic [127:0] next_header;

  assign next_header  = input_header[next_slot];
  assign next_settled = (next_age == SETTLED_AGE);
  assign next_pass    = next_generation_ok && next_slots_valid;

  // A unit is decided once its framing is known and its lookup has left
  // the key store, so a pin undo always follows the lookup's pin write.
  assign decide            = next_active && next_framed && !next_ready && !next_undo
                             && (next_framing_good && next_pass ? next_keys_valid : next_settled);
  assign decide_framing    = decide && !next_framing_good;
  assign decide_generation = decide && next_framing_good && !next_generation_ok;
  assign decide_no_key     = decide && next_framing_good && next_generation_ok && !next_slots_valid;
  assign decide_pass       = decide && next_framing_good && next_pass;
  assign decide_drop_held  = decide_generation || decide_no_key;

  assign undo_taken    = undo_valid && undo_ready;
  assign start_forward = forward_unit_valid && forward_unit_taken;
  assign release_now   = start_forward
                         || decide_drop_held
                         || (decide_framing && !next_header[PIN_BIT])
                         || undo_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_active <= 1'b0;
    end else if (header_taken) begin
      next_active <= 1'b1;
    end else if (release_now) begin
      next_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
    end else if (header_taken) begin
      next_slot <= unit_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_age <= 3'd0;
    end else if (header_taken) begin
      next_age <= 3'd1;
    end else if (next_active && !next_settled) begin
      next_age <= next_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_generation_ok <= 1'b0;
      next_slots_valid   <= 1'b0;
    end else if (lookup_result_valid) begin
      next_generation_ok <= lookup_generation_ok;
      next_slots_valid   <= lookup_slots_valid;
    end
  end

  // A TLAST on the header beat frames the unit in the same cycle that
  // unit control sees the header.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_framed       <= 1'b0;
      next_framing_good <= 1'b0;
    end else if (framing_done) begin
      next_framed       <= 1'b1;
      next_framing_good <= framing_good;
    end else if (header_taken) begin
      next_framed <= 1'b0;
    end
  end

  // A framing drop frees its input slot at once. The tag stays in that
  // slot's header register for the undo, because no header is taken
  // until the next-unit keys are released.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_undo <= 1'b0;
    end else if (decide_framing && next_header[PIN_BIT]) begin
      next_undo <= 1'b1;
    end else if (undo_taken) begin
      next_undo <= 1'b0;
    end
  end

  assign undo_valid = next_undo;
  assign undo_tag   = next_header[TAG_LOW +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_ready         <= 1'b0;
      next_inverse_taken <= 1'b0;
      next_tweak_taken   <= 1'b0;
    end else if (header_taken || start_forward) begin
      next_ready         <= 1'b0;
      next_inverse_taken <= 1'b0;
      next_tweak_taken   <= 1'b0;
    end else begin
      if (decide_pass) begin
        next_ready <= 1'b1;
      end
      if (inverse_unit_valid && inverse_unit_taken) begin
        next_inverse_taken <= 1'b1;
      end
      if (tweak_job_valid && tweak_job_taken) begin
        next_tweak_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_keys_release <= 1'b0;
    end else begin
      next_keys_release <= release_now;
    end
  end

  // ----------------------------------------------------------------------
  // Engine starts
  // ----------------------------------------------------------------------

  logic [2:0] output_state [2];
  logic       output_free_any;
  logic       output_free_slot;
  logic [1:0] output_filling;
  logic       output_done_slot;

  assign output_free_any  = (output_state[0] == OUTPUT_FREE) || (output_state[1] == OUTPUT_FREE);
  assign output_free_slot = (output_state[0] == OUTPUT_FREE) ? 1'b0 : 1'b1;

  // The forward engine may take the next unit just before the previous
  // unit's done pulse, so the pulse belongs to the older filling slot.
  assign output_filling[0] = (output_state[0] == OUTPUT_FILLING);
  assign output_filling[1] = (output_state[1] == OUTPUT_FILLING);
  assign output_done_slot  = (&output_filling) ? !forward_slot : output_filling[1];

  assign inverse_unit_valid = next_ready && !next_inverse_taken;
  assign tweak_job_valid    = next_ready && !next_tweak_taken;
  assign tweak_lba          = next_header[63:0];
  assign forward_unit_valid = next_ready && next_inverse_taken && next_tweak_taken && output_free_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_slot <= 1'b0;
    end else if (inverse_unit_valid && inverse_unit_taken) begin
      inverse_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_slot <= 1'b0;
    end else if (start_forward) begin
      forward_slot <= output_free_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Closing order
  // ----------------------------------------------------------------------

  // Every well-framed unit draws a ticket when it is decided. Closing
  // checks and the unpins of units dropped at their start are served in
  // ticket order, which is header order.
  logic [2:0] issue_ticket;
  logic [2:0] close_ticket;
  logic       close_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ticket <= 3'd0;
    end else if (decide_pass || decide_drop_held) begin
      issue_ticket <= issue_ticket + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_ticket <= 3'd0;
    end else if (close_advance) begin
      close_ticket <= close_ticket + 3'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Input slots
  // ----------------------------------------------------------------------

  logic [1:0] input_busy;
  logic [1:0] input_held;
  logic [1:0] input_read;
  logic [1:0] input_moved;
  logic [2:0] input_ticket [2];
  logic [1:0] input_turn;
  logic [1:0] input_quiet_free;
  logic [1:0] input_close_free;

  assign fill_slot   = input_busy[0] ? 1'b1 : 1'b0;
  assign header_open = core_ready && core_enable && !(&input_busy) && !next_active;

  for (genvar s = 0; s < 2; s++) begin : gen_input
    assign input_turn[s]       = input_held[s] && (input_ticket[s] == close_ticket);
    assign input_quiet_free[s] = input_turn[s] && !input_header[s][UNPIN_BIT] && (close_state == CLOSE_IDLE);

    always_ff @(posedge clk) begin
      if (rst) begin
        input_busy[s]  <= 1'b0;
        input_held[s]  <= 1'b0;
        input_read[s]  <= 1'b0;
        input_moved[s] <= 1'b0;
      end else if (header_taken && (unit_slot == 1'(s))) begin
        input_busy[s]  <= 1'b1;
        input_held[s]  <= 1'b0;
        input_read[s]  <= 1'b0;
        input_moved[s] <= 1'b0;
      end else begin
        if (decide_framing && (next_slot == 1'(s))) begin
          input_busy[s] <= 1'b0;
        end
        if (decide_drop_held && (next_slot == 1'(s))) begin
          input_held[s] <= 1'b1;
        end
        if (inverse_reads_done && (inverse_slot == 1'(s))) begin
          input_read[s] <= 1'b1;
        end
        if (start_forward && (next_slot == 1'(s))) begin
          input_moved[s] <= 1'b1;
        end
        if (input_read[s] && input_moved[s]) begin
          input_busy[s]  <= 1'b0;
          input_read[s]  <= 1'b0;
          input_moved[s] <= 1'b0;
        end
        if (input_quiet_free[s] || input_close_free[s]) begin
          input_busy[s] <= 1'b0;
          input_held[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if ((decide_pass || decide_drop_held) && (next_slot == 1'(s))) begin
        input_ticket[s] <= issue_ticket;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output slots
  // ----------------------------------------------------------------------

  logic [127:0] output_header [2];
  logic [2:0]   output_ticket [2];
  logic [1:0]   output_turn;
  logic [1:0]   output_close_done;
  logic         send_pending;

  assign send_pending = (output_state[0] == OUTPUT_SEND) || (output_state[1] == OUTPUT_SEND);

  for (genvar o = 0; o < 2; o++) begin : gen_output
    assign output_turn[o] = (output_state[o] == OUTPUT_CLOSE) && (output_ticket[o] == close_ticket) && !send_pending;

    always_ff @(posedge clk) begin
      if (start_forward && (output_free_slot == 1'(o))) begin
        output_header[o] <= next_header;
        output_ticket[o] <= input_ticket[next_slot];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        output_state[o] <= OUTPUT_FREE;
      end else begin
        case (output_state[o])
          OUTPUT_FREE: begin
            if (start_forward && (output_free_slot == 1'(o))) begin
              output_state[o] <= OUTPUT_FILLING;
            end
          end
          OUTPUT_FILLING: begin
            if (forward_unit_done && (output_done_slot == 1'(o))) begin
              output_state[o] <= OUTPUT_CLOSE;
            end
          end
          OUTPUT_CLOSE: begin
            if (output_close_done[o]) begin
              output_state[o] <= close_generation_ok ? OUTPUT_SEND : OUTPUT_FREE;
            end
          end
          OUTPUT_SEND: begin
            if (send_taken && (send_slot == 1'(o))) begin
              output_state[o] <= OUTPUT_SENDING;
            end
          end
          default: begin
            if (sent) begin
              output_state[o] <= OUTPUT_FREE;
            end
          end
        endcase
      end
    end
  end

  assign output_header_0 = output_header[0];
  assign output_header_1 = output_header[1];

  // A closing check can wait a few cycles behind a lookup or another table
  // operation. The send is held to a fixed time after the last block, so
  // the program stream keeps the engines' exact unit interval anyway.
  logic [3:0] send_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_wait <= 4'd0;
    end else if (forward_unit_done) begin
      send_wait <= SEND_DELAY;
    end else if (send_wait != 4'd0) begin
      send_wait <= send_wait - 4'd1;
    end
  end

  assign send_valid = send_pending && (send_wait == 4'd0);
  assign send_slot  = (output_state[1] == OUTPUT_SEND);

  // ----------------------------------------------------------------------
  // Close requests
  // ----------------------------------------------------------------------

  logic         close_output;
  logic         close_index;
  logic [127:0] close_header;
  logic         close_start;

  assign close_start = (close_state == CLOSE_IDLE)
                       && ((|output_turn) || (|(input_turn & ~input_quiet_free)));

  always_ff @(posedge clk) begin
    if (rst) begin
      close_state <= CLOSE_IDLE;
    end else begin
      case (close_state)
        CLOSE_IDLE: begin
          if (close_start) begin
            close_state <= CLOSE_REQUEST;
          end
        end
        CLOSE_REQUEST: begin
          if (close_ready) begin
            close_state <= CLOSE_WAIT;
          end
        end
        default: begin
          if (close_done) begin
            close_state <= CLOSE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_output <= 1'b0;
      close_index  <= 1'b0;
    end else if (close_start) begin
      close_output <= |output_turn;
      close_index  <= (|output_turn) ? output_turn[1] : input_turn[1];
    end
  end

  assign close_header     = close_output ? output_header[close_index] : input_header[close_index];
  assign close_valid      = (close_state == CLOSE_REQUEST);
  assign close_check      = close_output;
  assign close_tag        = close_header[TAG_LOW +: 8];
  assign close_generation = close_header[GENERATION_LOW +: 12];
  assign close_unpin      = close_header[UNPIN_BIT];

  for (genvar u = 0; u < 2; u++) begin : gen_close_done
    assign output_close_done[u] = (close_state == CLOSE_WAIT) && close_done && close_output && (close_index == 1'(u));
    assign input_close_free[u]  = (close_state == CLOSE_WAIT) && close_done && !close_output && (close_index == 1'(u));
  end

  assign close_advance = ((close_state == CLOSE_WAIT) && close_done) || (|input_quiet_free);

  // ----------------------------------------------------------------------
  // Counter events
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      event_drop_framing          <= 1'b0;
      event_drop_generation_start <= 1'b0;
      event_drop_no_key           <= 1'b0;
      event_drop_generation_end   <= 1'b0;
    end else begin
      event_drop_framing          <= decide_framing;
      event_drop_generation_start <= decide_generation;
      event_drop_no_key           <= decide_no_key;
      event_drop_generation_end   <= (|output_close_done) && !close_generation_ok;
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      header_into_free_keys : assert (!header_taken || !next_active);
      close_behind_issue    : assert (!close_advance || (close_ticket != issue_ticket));
      start_into_free_slot  : assert (!start_forward || output_free_any);
    end
  end

endmodule
