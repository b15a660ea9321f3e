// ----------------------------------------------------------------------
// rkm_stream_rx.sv    Read stream receiver and framing check
// ----------------------------------------------------------------------

module rkm_stream_rx (
  input  logic         clk,
  input  logic         rst,

  // read stream
  input  logic         rd_axis_tvalid,
  output logic         rd_axis_tready,
  input  logic [127:0] rd_axis_tdata,
  input  logic         rd_axis_tlast,

  // header admission
  input  logic         core_ready,
  input  logic         core_enable,
  input  logic         header_open,
  input  logic         fill_slot,
  input  logic         lookup_allowed,
  output logic         lookup_start,
  output logic [7:0]   lookup_tag,
  output logic [11:0]  lookup_generation,
  output logic         lookup_pin,

  // unit events
  output logic         header_taken,
  output logic         unit_slot,
  output logic         framing_done,
  output logic         framing_good,
  output logic         resync_discard,
  output logic [127:0] header_0,
  output logic [127:0] header_1,

  // input buffer write port
  output logic         write_enable,
  output logic         write_slot,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  typedef enum logic [1:0] {
    PHASE_HEADER  = 2'd0,
    PHASE_DATA    = 2'd1,
    PHASE_DISCARD = 2'd2
  } phase_t;

  phase_t       phase;
  phase_t       phase_next;
  logic         ready;
  logic         handshake;
  logic         header_beat;
  logic         data_beat;
  logic         final_beat;
  logic [7:0]   data_index;
  logic [127:0] beat_data;

  // ----------------------------------------------------------------------
  // Port handshake
  // ----------------------------------------------------------------------

  // A header beat also needs the tag table free at the next edge, which
  // the tag unit only knows in the current cycle. The enable is looked at
  // again so that no header slips in the cycle after it falls.
  assign rd_axis_tready = ready && ((phase != PHASE_HEADER) || (lookup_allowed && core_enable));
  assign handshake      = rd_axis_tvalid && rd_axis_tready;
  assign header_beat    = handshake && (phase == PHASE_HEADER);
  assign data_beat      = handshake && (phase == PHASE_DATA);
  assign final_beat     = (data_index == 8'd255);
  assign lookup_start   = header_beat;

  // ----------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_HEADER: begin
        if (header_beat && !rd_axis_tlast) begin
          phase_next = PHASE_DATA;
        end
      end
      PHASE_DATA: begin
        if (data_beat && rd_axis_tlast) begin
          phase_next = PHASE_HEADER;
        end else if (data_beat && final_beat) begin
          phase_next = PHASE_DISCARD;
        end
      end
      default: begin
        if (handshake && rd_axis_tlast) begin
          phase_next = PHASE_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_HEADER;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_index <= 8'd0;
    end else if (header_beat) begin
      data_index <= 8'd0;
    end else if (data_beat) begin
      data_index <= data_index + 8'd1;
    end
  end

  // A unit ends at a TLAST on any beat, or without one after 256 data beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_done   <= 1'b0;
      framing_good   <= 1'b0;
      resync_discard <= 1'b0;
    end else begin
      framing_done   <= (header_beat && rd_axis_tlast) || (data_beat && (rd_axis_tlast || final_beat));
      framing_good   <= data_beat && rd_axis_tlast && final_beat;
      resync_discard <= data_beat && !rd_axis_tlast && final_beat;
    end
  end

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  // tready is registered for the port budget. Unit control sees a header
  // one edge late, so the cycle after a header is closed here as well.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (!core_ready) begin
      ready <= 1'b0;
    end else if (phase_next != PHASE_HEADER) begin
      ready <= 1'b1;
    end else begin
      ready <= header_open && !header_beat && !header_taken;
    end
  end

  // ----------------------------------------------------------------------
  // Beat capture
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    beat_data <= rd_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_taken <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      header_taken <= header_beat;
      write_enable <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_slot <= 1'b0;
    end else if (header_beat) begin
      unit_slot <= fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= data_index;
  end

  assign write_slot = unit_slot;
  assign write_data = beat_data;

  // ----------------------------------------------------------------------
  // Header registers of the input slots
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (header_taken && !unit_slot) begin
      header_0 <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken && unit_slot) begin
      header_1 <= beat_data;
    end
  end

  // ----------------------------------------------------------------------
  // Lookup fields
  // ----------------------------------------------------------------------

  // The tag table reads at edge 1 and writes the pin at edge 2, so the
  // fields come from the beat register first and then from the header
  // register, which is loaded at edge 1.
  logic [84:64] lookup_fields;

  assign lookup_fields     = header_taken ? beat_data[84:64] : (unit_slot ? header_1[84:64] : header_0[84:64]);
  assign lookup_tag        = lookup_fields[83:76];
  assign lookup_generation = lookup_fields[75:64];
  assign lookup_pin        = lookup_fields[84];

endmodule
