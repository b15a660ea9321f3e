// ----------------------------------------------------------------------
// rkm_tag_unit.sv    Tag table sequencer, pin counts and purges
// ----------------------------------------------------------------------

module rkm_tag_unit (
  input  logic        clk,
  input  logic        rst,
  output logic        core_ready,

  // header lookup
  output logic        lookup_allowed,
  input  logic        lookup_start,
  input  logic [7:0]  lookup_tag,
  input  logic [11:0] lookup_generation,
  input  logic        lookup_pin,
  output logic        lookup_result_valid,
  output logic        lookup_generation_ok,
  output logic [5:0]  lookup_source_slot,
  output logic [5:0]  lookup_destination_slot,
  output logic [5:0]  table_source_slot,
  output logic [5:0]  table_destination_slot,

  // closing checks and unpins
  input  logic        close_valid,
  output logic        close_ready,
  input  logic        close_check,
  input  logic [7:0]  close_tag,
  input  logic [11:0] close_generation,
  input  logic        close_unpin,
  output logic        close_done,
  output logic        close_generation_ok,

  // pin undo
  input  logic        undo_valid,
  output logic        undo_ready,
  input  logic [7:0]  undo_tag,

  // purge port
  input  logic        purge_valid,
  output logic        purge_ready,
  input  logic [7:0]  purge_tag,
  output logic        purge_done_valid,
  input  logic        purge_done_ready,
  output logic [7:0]  purge_done_tag,

  // register requests
  input  logic        table_request_valid,
  input  logic [9:0]  core_request_address,
  input  logic        core_request_write,
  input  logic [31:0] core_request_write_data,
  output logic        table_request_done,
  output logic [31:0] table_read_data,

  // status
  input  logic        framing_error_status,
  output logic        purge_outstanding,
  output logic        event_purge_done,
  output logic        event_purge_cancel,
  output logic        status_pin_saturated,
  output logic        status_unpin_at_zero
);

  localparam logic [9:0] REPAIR_WORD = 10'h003;
  localparam logic [9:0] CANCEL_WORD = 10'h004;

  // table macro
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] entry;

  rkm_sram_256x32 u_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (entry)
  );

  logic [5:0]  entry_source;
  logic [5:0]  entry_destination;
  logic [11:0] entry_generation;
  logic [7:0]  entry_count;

  assign entry_source      = entry[5:0];
  assign entry_destination = entry[11:6];
  assign entry_generation  = entry[23:12];
  assign entry_count       = entry[31:24];

  assign table_source_slot      = entry_source;
  assign table_destination_slot = entry_destination;

  // pin count arithmetic
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic       count_full;
  logic       count_empty;
  logic       count_up_full;

  assign count_full    = entry_count == 8'hFF;
  assign count_empty   = entry_count == 8'h00;
  assign count_up      = count_full ? entry_count : entry_count + 8'd1;
  assign count_up_full = entry_count[7:1] == 7'h7F;
  assign count_down    = (count_full || count_empty) ? entry_count : entry_count - 8'd1;

  // initialization sweep
  logic       sweep_active;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index  <= 8'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign core_ready = !sweep_active;

  // lookup pipeline
  logic lookup_read;
  logic lookup_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read  <= 1'b0;
      lookup_write <= 1'b0;
    end else begin
      lookup_read  <= lookup_start;
      lookup_write <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_result_valid     <= 1'b0;
      lookup_generation_ok    <= 1'b0;
      lookup_source_slot      <= 6'd0;
      lookup_destination_slot <= 6'd0;
    end else begin
      lookup_result_valid <= lookup_write;
      if (lookup_write) begin
        lookup_generation_ok    <= entry_generation == lookup_generation;
        lookup_source_slot      <= entry_source;
        lookup_destination_slot <= entry_destination;
      end
    end
  end

  // A granted update reads at the first edge where no lookup reads or
  // writes, so grants never look at the late read stream and a header
  // taken at the grant edge still reaches the entry first. A header may
  // not be taken at an edge where an update or the previous lookup reads.
  logic op_waiting;
  logic op_read;
  logic op_write;

  assign op_read        = op_waiting && !lookup_read && !lookup_write;
  assign lookup_allowed = core_ready && !op_read && !lookup_read;

  // request arbitration
  logic register_busy;
  logic purge_check_pending;
  logic slot_free;
  logic grant_close;
  logic grant_undo;
  logic grant_purge;
  logic grant_register;

  assign slot_free      = core_ready && !op_waiting;
  assign grant_close    = slot_free && close_valid;
  assign grant_undo     = slot_free && !close_valid && undo_valid;
  assign grant_purge    = slot_free && !close_valid && !undo_valid && purge_check_pending;
  assign grant_register = slot_free && !close_valid && !undo_valid && !purge_check_pending
                          && table_request_valid && !register_busy;

  assign close_ready = slot_free;
  assign undo_ready  = slot_free && !close_valid;

  // register request decode
  logic register_table;
  logic register_repair;
  logic register_cancel;

  assign register_table  = core_request_address[9:8] == 2'b01;
  assign register_repair = core_request_address == REPAIR_WORD;
  assign register_cancel = core_request_address == CANCEL_WORD;

  // granted operation
  logic        op_close;
  logic        op_undo;
  logic        op_purge;
  logic        op_table_read;
  logic        op_table_write;
  logic        op_repair;
  logic        op_cancel;
  logic        op_register;
  logic        op_check;
  logic        op_unpin;
  logic [7:0]  op_tag;
  logic [11:0] op_generation;
  logic        op_uses_table;
  logic        op_writes_table;
  logic        grant;

  assign grant = grant_close || grant_undo || grant_purge || grant_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_waiting <= 1'b0;
      op_write   <= 1'b0;
    end else begin
      op_write <= op_read;
      if (grant) begin
        op_waiting <= 1'b1;
      end else if (op_read) begin
        op_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_close       <= 1'b0;
      op_undo        <= 1'b0;
      op_purge       <= 1'b0;
      op_table_read  <= 1'b0;
      op_table_write <= 1'b0;
      op_repair      <= 1'b0;
      op_cancel      <= 1'b0;
      op_check       <= 1'b0;
      op_unpin       <= 1'b0;
      op_tag         <= 8'd0;
      op_generation  <= 12'd0;
    end else if (grant) begin
      op_close       <= grant_close;
      op_undo        <= grant_undo;
      op_purge       <= grant_purge;
      op_table_read  <= grant_register && register_table && !core_request_write;
      op_table_write <= grant_register && register_table && core_request_write;
      op_repair      <= grant_register && register_repair && core_request_write;
      op_cancel      <= grant_register && register_cancel && core_request_write;
      op_check       <= close_check;
      op_unpin       <= close_unpin;
      op_generation  <= close_generation;
      if (grant_close) begin
        op_tag <= close_tag;
      end else if (grant_undo) begin
        op_tag <= undo_tag;
      end else if (grant_purge) begin
        op_tag <= purge_done_tag;
      end else if (register_table) begin
        op_tag <= core_request_address[7:0];
      end else begin
        op_tag <= core_request_write_data[7:0];
      end
    end
  end

  assign op_register     = op_table_read || op_table_write || op_repair || op_cancel;
  assign op_uses_table   = op_close || op_undo || op_purge || op_table_read || op_table_write || op_repair;
  assign op_writes_table = (op_close && op_unpin) || op_undo || op_table_write || op_repair;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_busy <= 1'b0;
    end else if (grant_register) begin
      register_busy <= 1'b1;
    end else if (!table_request_valid) begin
      register_busy <= 1'b0;
    end
  end

  // table port, one access per edge
  logic lookup_pin_write;

  assign lookup_pin_write = lookup_write && lookup_pin;

  always_comb begin
    table_enable     = 1'b0;
    table_write      = 1'b0;
    table_address    = op_tag;
    table_write_data = entry;
    if (sweep_active) begin
      table_enable     = 1'b1;
      table_write      = 1'b1;
      table_address    = sweep_index;
      table_write_data = 32'd0;
    end else if (lookup_read || lookup_write) begin
      table_enable     = lookup_read || lookup_pin;
      table_write      = lookup_write;
      table_address    = lookup_tag;
      table_write_data = {count_up, entry[23:0]};
    end else if (op_read) begin
      table_enable = op_uses_table;
    end else if (op_write) begin
      table_enable = op_writes_table;
      table_write  = 1'b1;
      if (op_table_write) begin
        table_write_data = {entry_count, core_request_write_data[23:0]};
      end else if (op_repair) begin
        table_write_data = {core_request_write_data[15:8], entry[23:0]};
      end else begin
        table_write_data = {count_down, entry[23:0]};
      end
    end
  end

  // operation results
  logic decrement;

  assign decrement = op_write && ((op_close && op_unpin) || op_undo);

  always_ff @(posedge clk) begin
    if (rst) begin
      close_done           <= 1'b0;
      close_generation_ok  <= 1'b0;
      table_request_done   <= 1'b0;
      table_read_data      <= 32'd0;
      status_pin_saturated <= 1'b0;
      status_unpin_at_zero <= 1'b0;
    end else begin
      close_done           <= op_write && op_close;
      table_request_done   <= op_write && op_register;
      status_pin_saturated <= (lookup_pin_write && count_up_full) || (decrement && count_full);
      status_unpin_at_zero <= decrement && count_empty;
      if (op_write && op_close) begin
        close_generation_ok <= !op_check || entry_generation == op_generation;
      end
      if (op_write && op_register) begin
        table_read_data <= op_table_read ? entry : 32'd0;
      end
    end
  end

  // purge
  logic purge_accept;
  logic purge_pass;
  logic purge_cancel;
  logic purge_end;
  logic purge_check_live;
  logic framing_error_before;
  logic purge_recheck;

  assign purge_ready  = core_ready && !purge_outstanding;
  assign purge_accept = purge_valid && purge_ready;
  assign purge_pass   = op_write && op_purge && purge_check_live && !purge_done_valid
                        && count_empty && !framing_error_status;
  assign purge_cancel = op_write && op_cancel && purge_outstanding && !purge_done_valid;
  assign purge_end    = purge_cancel || (purge_done_valid && purge_done_ready);

  // A granted check belongs to the purge outstanding at its grant. The
  // purge can end by a cancel or an acknowledgement while the check is
  // still reading, and a new purge can be accepted behind it, so once its
  // own purge has ended the check neither completes nor disarms anything.
  always_ff @(posedge clk) begin
    if (rst) begin
      purge_check_live <= 1'b0;
    end else if (purge_end) begin
      purge_check_live <= 1'b0;
    end else if (grant_purge) begin
      purge_check_live <= 1'b1;
    end
  end

  // Any write to the purged entry, or the framing error bit clearing,
  // arms the check again. A failed check never retries on its own, so
  // a waiting purge leaves the table to the other requests. The check is
  // disarmed at its read, because a lookup can write the entry between
  // the grant and the read and the check sees that write.
  assign purge_recheck = purge_outstanding && !purge_done_valid && !purge_pass
                         && ((table_enable && table_write && table_address == purge_done_tag)
                             || (framing_error_before && !framing_error_status));

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error_before <= 1'b0;
    end else begin
      framing_error_before <= framing_error_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      purge_outstanding   <= 1'b0;
      purge_check_pending <= 1'b0;
      purge_done_valid    <= 1'b0;
      purge_done_tag      <= 8'd0;
      event_purge_done    <= 1'b0;
      event_purge_cancel  <= 1'b0;
    end else begin
      event_purge_done   <= purge_done_valid && purge_done_ready;
      event_purge_cancel <= purge_cancel;

      if (purge_accept) begin
        purge_outstanding <= 1'b1;
        purge_done_tag    <= purge_tag;
      end else if ((purge_done_valid && purge_done_ready) || purge_cancel) begin
        purge_outstanding <= 1'b0;
      end

      if (purge_accept) begin
        purge_check_pending <= 1'b1;
      end else if ((op_read && op_purge && purge_check_live) || purge_end) begin
        purge_check_pending <= 1'b0;
      end else if (purge_recheck) begin
        purge_check_pending <= 1'b1;
      end

      if (purge_pass) begin
        purge_done_valid <= 1'b1;
      end else if (purge_done_ready) begin
        purge_done_valid <= 1'b0;
      end
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_lookup_allowed : assert (!lookup_start || lookup_allowed);
      a_single_access  : assert (!(sweep_active && (lookup_read || lookup_write || op_read || op_write))
                                 && !((lookup_read || lookup_write) && (op_read || op_write))
                                 && !(op_read && op_write));
    end
  end

endmodule
