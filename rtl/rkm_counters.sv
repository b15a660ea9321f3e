// ----------------------------------------------------------------------
// rkm_counters.sv    Event counters and core status register
// ----------------------------------------------------------------------

module rkm_counters (
  input  logic        clk,
  input  logic        rst,

  // events, one count per cycle
  input  logic        event_header_accepted,
  input  logic        event_unit_sent,
  input  logic        event_drop_framing,
  input  logic        event_drop_generation_start,
  input  logic        event_drop_no_key,
  input  logic        event_drop_generation_end,
  input  logic        event_resync_discard,
  input  logic        event_purge_done,
  input  logic        event_key_write,
  input  logic        event_key_discard,
  input  logic        event_purge_cancel,

  // sticky status sources
  input  logic        status_pin_saturated,
  input  logic        status_unpin_at_zero,
  input  logic        status_key_order_error,
  input  logic        status_key_format_error,
  input  logic        purge_outstanding,
  output logic        framing_error_status,

  // register requests
  input  logic        status_request_valid,
  input  logic [9:0]  core_request_address,
  input  logic        core_request_write,
  input  logic [31:0] core_request_write_data,
  output logic        status_request_done,
  output logic [31:0] status_read_data
);

  localparam int         COUNTERS    = 11;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] COUNT_WORD  = 10'h040;

  // counters
  logic [COUNTERS-1:0] events;
  logic [31:0]         count [COUNTERS];

  assign events = {event_purge_cancel,
                   event_key_discard,
                   event_key_write,
                   event_purge_done,
                   event_resync_discard,
                   event_drop_generation_end,
                   event_drop_no_key,
                   event_drop_generation_start,
                   event_drop_framing,
                   event_unit_sent,
                   event_header_accepted};

  for (genvar n = 0; n < COUNTERS; n++) begin : gen_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count[n] <= 32'd0;
      end else if (events[n]) begin
        count[n] <= count[n] + 32'd1;
      end
    end
  end

  // request handshake
  logic serve;
  logic status_clear;

  assign serve        = status_request_valid && !status_request_done;
  assign status_clear = serve && core_request_write && core_request_address == STATUS_WORD;

  // sticky bits, a new event wins over a clear in the same cycle
  logic [4:0] status_set;
  logic [4:0] status_bits;

  assign status_set = {status_key_format_error,
                       status_key_order_error,
                       event_drop_framing || event_resync_discard,
                       status_unpin_at_zero,
                       status_pin_saturated};

  always_ff @(posedge clk) begin
    if (rst) begin
      status_bits <= 5'd0;
    end else if (status_clear) begin
      status_bits <= (status_bits & ~core_request_write_data[4:0]) | status_set;
    end else begin
      status_bits <= status_bits | status_set;
    end
  end

  assign framing_error_status = status_bits[2];

  // read data
  logic [9:0]  count_offset;
  logic [31:0] read_value;

  assign count_offset = core_request_address - COUNT_WORD;

  always_comb begin
    read_value = 32'd0;
    if (core_request_address == STATUS_WORD) begin
      read_value = {23'd0, purge_outstanding, 3'd0, status_bits};
    end else if (count_offset < 10'(COUNTERS)) begin
      read_value = count[count_offset[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request_done <= 1'b0;
      status_read_data    <= 32'd0;
    end else begin
      status_request_done <= serve;
      if (serve) begin
        status_read_data <= core_request_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
