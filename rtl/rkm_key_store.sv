// ----------------------------------------------------------------------
// rkm_key_store.sv    Key port, key macros and next-unit keys
// ----------------------------------------------------------------------

module rkm_key_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,

  // key port
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [63:0]  key_data,
  input  logic [5:0]   key_slot,
  input  logic         key_kind,
  input  logic         key_last,

  // lookup
  input  logic         lookup_start,
  input  logic [5:0]   table_source_slot,
  input  logic [5:0]   table_destination_slot,
  input  logic         lookup_generation_ok,
  input  logic [5:0]   lookup_source_slot,
  input  logic [5:0]   lookup_destination_slot,
  output logic         lookup_slots_valid,

  // next-unit keys
  output logic         next_keys_valid,
  output logic [255:0] next_source_data_key,
  output logic [255:0] next_source_tweak_key,
  output logic [255:0] next_destination_data_key,
  output logic [255:0] next_destination_tweak_key,
  input  logic         next_keys_release,

  // status
  output logic         event_key_write,
  output logic         event_key_discard,
  output logic         status_key_order_error,
  output logic         status_key_format_error
);

  localparam logic KIND_TWEAK = 1'b1;

  // lookup pipeline, stage n is the cycle after edge n
  logic [3:0] lookup_stage;
  logic       lookup_cancelled;
  logic       lookup_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_stage <= 4'd0;
    end else begin
      lookup_stage <= {lookup_stage[2:0], lookup_start};
    end
  end

  // Releasing the next-unit keys while a lookup runs drops that lookup.
  // Unit control does this for a unit whose framing fails before edge 5.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_cancelled <= 1'b0;
    end else if (lookup_start) begin
      lookup_cancelled <= 1'b0;
    end else if (next_keys_release) begin
      lookup_cancelled <= 1'b1;
    end
  end

  assign lookup_keep = lookup_generation_ok && lookup_slots_valid && !lookup_cancelled;

  // slot-valid flags
  logic [63:0] data_valid;
  logic [63:0] tweak_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_slots_valid <= 1'b0;
    end else if (lookup_stage[1]) begin
      lookup_slots_valid <= data_valid[table_source_slot] && tweak_valid[table_source_slot]
                            && data_valid[table_destination_slot] && tweak_valid[table_destination_slot];
    end
  end

  // key port staging
  logic [1:0]   beat_index;
  logic         discarding;
  logic [255:0] staging;
  logic         write_complete;
  logic         write_pending;
  logic         write_kind;
  logic [5:0]   write_slot;
  logic         key_accept;
  logic         fourth_beat;
  logic         format_error;
  logic         order_error;
  logic         hold_window;

  // A fourth beat is held off when its macro write would land on edges
  // 2 to 4 of a lookup.
  assign hold_window = lookup_stage[0] || lookup_stage[1] || lookup_stage[2];
  assign fourth_beat = beat_index == 2'd3 && !discarding;
  assign key_ready   = core_ready && !(fourth_beat && hold_window);
  assign key_accept  = key_valid && key_ready;

  assign format_error = key_accept && !discarding && (key_last != fourth_beat);

  // The pair-order check reads the flag of the written slot one edge
  // after the fourth beat, so the port's slot does not drive a 64-way
  // multiplexer in the cycle of its 410 ps input budget.
  assign order_error  = write_complete && write_kind == KIND_TWEAK && tweak_valid[write_slot];
  assign write_pending = write_complete && !order_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 2'd0;
      discarding <= 1'b0;
    end else if (key_accept) begin
      if (discarding) begin
        discarding <= !key_last;
      end else if (key_last || fourth_beat) begin
        beat_index <= 2'd0;
        discarding <= !key_last;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= 256'd0;
    end else if (key_accept && !discarding) begin
      staging <= {key_data, staging[255:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_complete <= 1'b0;
      write_kind     <= 1'b0;
      write_slot     <= 6'd0;
    end else begin
      write_complete <= key_accept && fourth_beat && key_last;
      if (key_accept && fourth_beat) begin
        write_kind <= key_kind;
        write_slot <= key_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid  <= 64'd0;
      tweak_valid <= 64'd0;
    end else if (write_pending) begin
      if (write_kind == KIND_TWEAK) begin
        tweak_valid[write_slot] <= 1'b1;
      end else begin
        data_valid[write_slot]  <= 1'b1;
        tweak_valid[write_slot] <= 1'b0;
      end
    end
  end

  // A format error is reported one edge late, in step with the order
  // check, so that the two never meet in one discard event.
  logic format_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      format_late <= 1'b0;
    end else begin
      format_late <= format_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_key_write         <= 1'b0;
      event_key_discard       <= 1'b0;
      status_key_order_error  <= 1'b0;
      status_key_format_error <= 1'b0;
    end else begin
      event_key_write         <= write_pending;
      event_key_discard       <= format_late || order_error;
      status_key_order_error  <= order_error;
      status_key_format_error <= format_late;
    end
  end

  // key macros
  logic         read_source;
  logic         read_destination;
  logic         macro_read;
  logic [5:0]   macro_address;
  logic         data_enable;
  logic         tweak_enable;
  logic [255:0] data_read;
  logic [255:0] tweak_read;

  assign read_source      = lookup_stage[2] && lookup_keep;
  assign read_destination = lookup_stage[3] && lookup_keep;
  assign macro_read       = read_source || read_destination;
  assign data_enable      = macro_read || (write_pending && write_kind != KIND_TWEAK);
  assign tweak_enable     = macro_read || (write_pending && write_kind == KIND_TWEAK);

  always_comb begin
    macro_address = write_slot;
    if (read_source) begin
      macro_address = lookup_source_slot;
    end else if (read_destination) begin
      macro_address = lookup_destination_slot;
    end
  end

  rkm_sram_64x256 u_data_keys (
    .clk          (clk),
    .enable       (data_enable),
    .write_enable (!macro_read),
    .address      (macro_address),
    .write_data   (staging),
    .read_data    (data_read)
  );

  rkm_sram_64x256 u_tweak_keys (
    .clk          (clk),
    .enable       (tweak_enable),
    .write_enable (!macro_read),
    .address      (macro_address),
    .write_data   (staging),
    .read_data    (tweak_read)
  );

  // next-unit key registers
  logic load_source;
  logic load_destination;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_source      <= 1'b0;
      load_destination <= 1'b0;
    end else begin
      load_source      <= read_source;
      load_destination <= read_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_source_data_key  <= 256'd0;
      next_source_tweak_key <= 256'd0;
    end else if (load_source) begin
      next_source_data_key  <= data_read;
      next_source_tweak_key <= tweak_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_destination_data_key  <= 256'd0;
      next_destination_tweak_key <= 256'd0;
    end else if (load_destination) begin
      next_destination_data_key  <= data_read;
      next_destination_tweak_key <= tweak_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_keys_valid <= 1'b0;
    end else if (next_keys_release) begin
      next_keys_valid <= 1'b0;
    end else if (load_destination && !lookup_cancelled) begin
      next_keys_valid <= 1'b1;
    end
  end

  // assertions
  a_keys_in_six : assert property (@(posedge clk) disable iff (rst)
    !($past(lookup_start, 6)
      && $past(lookup_generation_ok && lookup_slots_valid, 3)
      && !$past(next_keys_release, 5)
      && !$past(next_keys_release, 4)
      && !$past(next_keys_release, 3)
      && !$past(next_keys_release, 2)
      && !$past(next_keys_release, 1))
    || next_keys_valid);

  a_no_write_in_lookup : assert property (@(posedge clk) disable iff (rst)
    !(write_pending && (lookup_stage[1] || lookup_stage[2] || lookup_stage[3])));

endmodule
