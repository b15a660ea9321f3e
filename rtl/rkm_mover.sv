// ----------------------------------------------------------------------
// rkm_mover.sv    Rekey mover top level
// ----------------------------------------------------------------------

module rkm_mover #(
  parameter int SBOX_COLUMNS = 16
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // read stream
  input  logic         rd_axis_tvalid,
  output logic         rd_axis_tready,
  input  logic [127:0] rd_axis_tdata,
  input  logic         rd_axis_tlast,

  // program stream
  output logic         pg_axis_tvalid,
  input  logic         pg_axis_tready,
  output logic [127:0] pg_axis_tdata,
  output logic         pg_axis_tlast,

  // key port
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [63:0]  key_data,
  input  logic [5:0]   key_slot,
  input  logic         key_kind,
  input  logic         key_last,

  // purge request and done
  input  logic         purge_valid,
  output logic         purge_ready,
  input  logic [7:0]   purge_tag,
  output logic         purge_done_valid,
  input  logic         purge_done_ready,
  output logic [7:0]   purge_done_tag,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched into the netlist after synthesis
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic rst_core;
  logic rst_fabric;
  logic rst_fabric_early;

  rkm_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .reset       (rst_core),
    .reset_early ()
  );

  rkm_reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .reset_n     (rst_fabric_n),
    .reset       (rst_fabric),
    .reset_early (rst_fabric_early)
  );

  // ----------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------

  logic        core_ready;
  logic        core_enable;
  logic [9:0]  core_request_address;
  logic        core_request_write;
  logic [31:0] core_request_write_data;
  logic        table_request_valid;
  logic        table_request_done;
  logic [31:0] table_read_data;
  logic        status_request_valid;
  logic        status_request_done;
  logic [31:0] status_read_data;

  rkm_ahb_regs u_regs (
    .clk_fabric              (clk_fabric),
    .rst_fabric              (rst_fabric),
    .rst_fabric_early        (rst_fabric_early),
    .clk_core                (clk_core),
    .rst_core                (rst_core),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hrdata              (ahb_hrdata),
    .ahb_hresp               (ahb_hresp),
    .core_ready              (core_ready),
    .core_enable             (core_enable),
    .core_request_address    (core_request_address),
    .core_request_write      (core_request_write),
    .core_request_write_data (core_request_write_data),
    .table_request_valid     (table_request_valid),
    .table_request_done      (table_request_done),
    .table_read_data         (table_read_data),
    .status_request_valid    (status_request_valid),
    .status_request_done     (status_request_done),
    .status_read_data        (status_read_data)
  );

  // ----------------------------------------------------------------------
  // Tag unit and key store
  // ----------------------------------------------------------------------

  logic         lookup_allowed;
  logic         lookup_start;
  logic [7:0]   lookup_tag;
  logic [11:0]  lookup_generation;
  logic         lookup_pin;
  logic         lookup_result_valid;
  logic         lookup_generation_ok;
  logic         lookup_slots_valid;
  logic [5:0]   lookup_source_slot;
  logic [5:0]   lookup_destination_slot;
  logic [5:0]   table_source_slot;
  logic [5:0]   table_destination_slot;
  logic         close_valid;
  logic         close_ready;
  logic         close_check;
  logic [7:0]   close_tag;
  logic [11:0]  close_generation;
  logic         close_unpin;
  logic         close_done;
  logic         close_generation_ok;
  logic         undo_valid;
  logic         undo_ready;
  logic [7:0]   undo_tag;
  logic         framing_error_status;
  logic         purge_outstanding;
  logic         event_purge_done;
  logic         event_purge_cancel;
  logic         status_pin_saturated;
  logic         status_unpin_at_zero;
  logic         next_keys_valid;
  logic [255:0] next_source_data_key;
  logic [255:0] next_source_tweak_key;
  logic [255:0] next_destination_data_key;
  logic [255:0] next_destination_tweak_key;
  logic         next_keys_release;
  logic         event_key_write;
  logic         event_key_discard;
  logic         status_key_order_error;
  logic         status_key_format_error;

  rkm_tag_unit u_tag (
    .clk                     (clk_core),
    .rst                     (rst_core),
    .core_ready              (core_ready),
    .lookup_allowed          (lookup_allowed),
    .lookup_start            (lookup_start),
    .lookup_tag              (lookup_tag),
    .lookup_generation       (lookup_generation),
    .lookup_pin              (lookup_pin),
    .lookup_result_valid     (lookup_result_valid),
    .lookup_generation_ok    (lookup_generation_ok),
    .lookup_source_slot      (lookup_source_slot),
    .lookup_destination_slot (lookup_destination_slot),
    .table_source_slot       (table_source_slot),
    .table_destination_slot  (table_destination_slot),
    .close_valid             (close_valid),
    .close_ready             (close_ready),
    .close_check             (close_check),
    .close_tag               (close_tag),
    .close_generation        (close_generation),
    .close_unpin             (close_unpin),
    .close_done              (close_done),
    .close_generation_ok     (close_generation_ok),
    .undo_valid              (undo_valid),
    .undo_ready              (undo_ready),
    .undo_tag                (undo_tag),
    .purge_valid             (purge_valid),
    .purge_ready             (purge_ready),
    .purge_tag               (purge_tag),
    .purge_done_valid        (purge_done_valid),
    .purge_done_ready        (purge_done_ready),
    .purge_done_tag          (purge_done_tag),
    .table_request_valid     (table_request_valid),
    .core_request_address    (core_request_address),
    .core_request_write      (core_request_write),
    .core_request_write_data (core_request_write_data),
    .table_request_done      (table_request_done),
    .table_read_data         (table_read_data),
    .framing_error_status    (framing_error_status),
    .purge_outstanding       (purge_outstanding),
    .event_purge_done        (event_purge_done),
    .event_purge_cancel      (event_purge_cancel),
    .status_pin_saturated    (status_pin_saturated),
    .status_unpin_at_zero    (status_unpin_at_zero)
  );

  rkm_key_store u_keys (
    .clk                        (clk_core),
    .rst                        (rst_core),
    .core_ready                 (core_ready),
    .key_valid                  (key_valid),
    .key_ready                  (key_ready),
    .key_data                   (key_data),
    .key_slot                   (key_slot),
    .key_kind                   (key_kind),
    .key_last                   (key_last),
    .lookup_start               (lookup_start),
    .table_source_slot          (table_source_slot),
    .table_destination_slot     (table_destination_slot),
    .lookup_generation_ok       (lookup_generation_ok),
    .lookup_source_slot         (lookup_source_slot),
    .lookup_destination_slot    (lookup_destination_slot),
    .lookup_slots_valid         (lookup_slots_valid),
    .next_keys_valid            (next_keys_valid),
    .next_source_data_key       (next_source_data_key),
    .next_source_tweak_key      (next_source_tweak_key),
    .next_destination_data_key  (next_destination_data_key),
    .next_destination_tweak_key (next_destination_tweak_key),
    .next_keys_release          (next_keys_release),
    .event_key_write            (event_key_write),
    .event_key_discard          (event_key_discard),
    .status_key_order_error     (status_key_order_error),
    .status_key_format_error    (status_key_format_error)
  );

  // ----------------------------------------------------------------------
  // Read stream and input buffer
  // ----------------------------------------------------------------------

  logic         header_open;
  logic         fill_slot;
  logic         header_taken;
  logic         unit_slot;
  logic         framing_done;
  logic         framing_good;
  logic         resync_discard;
  logic [127:0] input_header_0;
  logic [127:0] input_header_1;
  logic         input_write_enable;
  logic         input_write_slot;
  logic [7:0]   input_write_address;
  logic [127:0] input_write_data;
  logic         inverse_read_enable;
  logic [7:0]   inverse_read_block;
  logic [127:0] inverse_read_data;
  logic         inverse_slot;

  rkm_stream_rx u_rx (
    .clk               (clk_core),
    .rst               (rst_core),
    .rd_axis_tvalid    (rd_axis_tvalid),
    .rd_axis_tready    (rd_axis_tready),
    .rd_axis_tdata     (rd_axis_tdata),
    .rd_axis_tlast     (rd_axis_tlast),
    .core_ready        (core_ready),
    .core_enable       (core_enable),
    .header_open       (header_open),
    .fill_slot         (fill_slot),
    .lookup_allowed    (lookup_allowed),
    .lookup_start      (lookup_start),
    .lookup_tag        (lookup_tag),
    .lookup_generation (lookup_generation),
    .lookup_pin        (lookup_pin),
    .header_taken      (header_taken),
    .unit_slot         (unit_slot),
    .framing_done      (framing_done),
    .framing_good      (framing_good),
    .resync_discard    (resync_discard),
    .header_0          (input_header_0),
    .header_1          (input_header_1),
    .write_enable      (input_write_enable),
    .write_slot        (input_write_slot),
    .write_address     (input_write_address),
    .write_data        (input_write_data)
  );

  rkm_unit_buffer #(
    .WRITE_STAGE (1'b0)
  ) u_input_buffer (
    .clk           (clk_core),
    .rst           (rst_core),
    .test_enable   (scan_en),
    .write_enable  (input_write_enable),
    .write_slot    (input_write_slot),
    .write_address (input_write_address),
    .write_data    (input_write_data),
    .read_enable   (inverse_read_enable),
    .read_slot     (inverse_slot),
    .read_address  (inverse_read_block),
    .read_data     (inverse_read_data)
  );

  // ----------------------------------------------------------------------
  // Inverse engine
  // ----------------------------------------------------------------------

  logic         inverse_clock;
  logic         inverse_clock_enable;
  logic         inverse_unit_valid;
  logic         inverse_unit_taken;
  logic         source_tweak_valid;
  logic [127:0] source_tweak;
  logic         source_tweak_taken;
  logic         plain_valid;
  logic [127:0] plain_data;
  logic         plain_ready;
  logic         inverse_reads_done;
  logic         inverse_unit_done;
  logic         inverse_busy;

  rkm_clock_gate #(
    .DRIVE (4)
  ) u_inverse_gate (
    .clk         (clk_core),
    .enable      (inverse_clock_enable),
    .test_enable (scan_en),
    .gated_clock (inverse_clock)
  );

  rkm_aes_inv #(
    .SBOX_COLUMNS (SBOX_COLUMNS)
  ) u_inverse (
    .clk          (inverse_clock),
    .rst          (rst_core),
    .clock_enable (inverse_clock_enable),
    .unit_valid   (inverse_unit_valid),
    .unit_key     (next_source_data_key),
    .unit_taken   (inverse_unit_taken),
    .tweak_valid  (source_tweak_valid),
    .tweak_data   (source_tweak),
    .tweak_taken  (source_tweak_taken),
    .read_enable  (inverse_read_enable),
    .read_block   (inverse_read_block),
    .read_data    (inverse_read_data),
    .out_valid    (plain_valid),
    .out_data     (plain_data),
    .out_ready    (plain_ready),
    .reads_done   (inverse_reads_done),
    .unit_done    (inverse_unit_done),
    .busy         (inverse_busy)
  );

  // ----------------------------------------------------------------------
  // Block FIFO
  // ----------------------------------------------------------------------

  logic [2:0]   fifo_count;
  logic [127:0] fifo_data;
  logic         fifo_pop;

  rkm_block_fifo u_fifo (
    .clk        (clk_core),
    .rst        (rst_core),
    .push_valid (plain_valid),
    .push_ready (plain_ready),
    .push_data  (plain_data),
    .count      (fifo_count),
    .head_data  (fifo_data),
    .pop        (fifo_pop)
  );

  // ----------------------------------------------------------------------
  // Forward engine
  // ----------------------------------------------------------------------

  logic         forward_clock;
  logic         forward_clock_enable;
  logic         tweak_job_valid;
  logic         tweak_job_taken;
  logic [63:0]  tweak_lba;
  logic         forward_unit_valid;
  logic         forward_unit_taken;
  logic         forward_unit_done;
  logic         forward_slot;
  logic         output_write_enable;
  logic [7:0]   output_write_block;
  logic [127:0] output_write_data;
  logic         forward_busy;

  rkm_clock_gate #(
    .DRIVE (4)
  ) u_forward_gate (
    .clk         (clk_core),
    .enable      (forward_clock_enable),
    .test_enable (scan_en),
    .gated_clock (forward_clock)
  );

  rkm_aes_fwd #(
    .SBOX_COLUMNS (SBOX_COLUMNS)
  ) u_forward (
    .clk                   (forward_clock),
    .rst                   (rst_core),
    .clock_enable          (forward_clock_enable),
    .tweak_job_valid       (tweak_job_valid),
    .tweak_lba             (tweak_lba),
    .source_tweak_key      (next_source_tweak_key),
    .destination_tweak_key (next_destination_tweak_key),
    .tweak_job_taken       (tweak_job_taken),
    .source_tweak_valid    (source_tweak_valid),
    .source_tweak          (source_tweak),
    .source_tweak_taken    (source_tweak_taken),
    .unit_valid            (forward_unit_valid),
    .unit_key              (next_destination_data_key),
    .unit_taken            (forward_unit_taken),
    .fifo_count            (fifo_count),
    .fifo_data             (fifo_data),
    .fifo_pop              (fifo_pop),
    .write_enable          (output_write_enable),
    .write_block           (output_write_block),
    .write_data            (output_write_data),
    .unit_done             (forward_unit_done),
    .busy                  (forward_busy)
  );

  // ----------------------------------------------------------------------
  // Output buffer and program stream
  // ----------------------------------------------------------------------

  logic         send_valid;
  logic         send_slot;
  logic         send_taken;
  logic         sent;
  logic [127:0] output_header_0;
  logic [127:0] output_header_1;
  logic         output_read_enable;
  logic         output_read_slot;
  logic [7:0]   output_read_address;
  logic [127:0] output_read_data;

  // The forward engine sits a band away from the output slots, so the
  // write port is registered once more in the macro channel.
  rkm_unit_buffer #(
    .WRITE_STAGE (1'b1)
  ) u_output_buffer (
    .clk           (clk_core),
    .rst           (rst_core),
    .test_enable   (scan_en),
    .write_enable  (output_write_enable),
    .write_slot    (forward_slot),
    .write_address (output_write_block),
    .write_data    (output_write_data),
    .read_enable   (output_read_enable),
    .read_slot     (output_read_slot),
    .read_address  (output_read_address),
    .read_data     (output_read_data)
  );

  rkm_stream_tx u_tx (
    .clk            (clk_core),
    .rst            (rst_core),
    .send_valid     (send_valid),
    .send_slot      (send_slot),
    .send_taken     (send_taken),
    .header_0       (output_header_0),
    .header_1       (output_header_1),
    .sent           (sent),
    .read_enable    (output_read_enable),
    .read_slot      (output_read_slot),
    .read_address   (output_read_address),
    .read_data      (output_read_data),
    .pg_axis_tvalid (pg_axis_tvalid),
    .pg_axis_tready (pg_axis_tready),
    .pg_axis_tdata  (pg_axis_tdata),
    .pg_axis_tlast  (pg_axis_tlast)
  );

  // ----------------------------------------------------------------------
  // Unit control
  // ----------------------------------------------------------------------

  logic event_drop_framing;
  logic event_drop_generation_start;
  logic event_drop_no_key;
  logic event_drop_generation_end;

  rkm_unit_ctrl u_ctrl (
    .clk                         (clk_core),
    .rst                         (rst_core),
    .core_ready                  (core_ready),
    .core_enable                 (core_enable),
    .header_open                 (header_open),
    .fill_slot                   (fill_slot),
    .header_taken                (header_taken),
    .unit_slot                   (unit_slot),
    .framing_done                (framing_done),
    .framing_good                (framing_good),
    .input_header_0              (input_header_0),
    .input_header_1              (input_header_1),
    .lookup_result_valid         (lookup_result_valid),
    .lookup_generation_ok        (lookup_generation_ok),
    .lookup_slots_valid          (lookup_slots_valid),
    .next_keys_valid             (next_keys_valid),
    .next_keys_release           (next_keys_release),
    .close_valid                 (close_valid),
    .close_ready                 (close_ready),
    .close_check                 (close_check),
    .close_tag                   (close_tag),
    .close_generation            (close_generation),
    .close_unpin                 (close_unpin),
    .close_done                  (close_done),
    .close_generation_ok         (close_generation_ok),
    .undo_valid                  (undo_valid),
    .undo_ready                  (undo_ready),
    .undo_tag                    (undo_tag),
    .inverse_unit_valid          (inverse_unit_valid),
    .inverse_unit_taken          (inverse_unit_taken),
    .inverse_reads_done          (inverse_reads_done),
    .inverse_slot                (inverse_slot),
    .tweak_job_valid             (tweak_job_valid),
    .tweak_job_taken             (tweak_job_taken),
    .tweak_lba                   (tweak_lba),
    .forward_unit_valid          (forward_unit_valid),
    .forward_unit_taken          (forward_unit_taken),
    .forward_unit_done           (forward_unit_done),
    .forward_slot                (forward_slot),
    .send_valid                  (send_valid),
    .send_slot                   (send_slot),
    .send_taken                  (send_taken),
    .sent                        (sent),
    .output_header_0             (output_header_0),
    .output_header_1             (output_header_1),
    .event_drop_framing          (event_drop_framing),
    .event_drop_generation_start (event_drop_generation_start),
    .event_drop_no_key           (event_drop_no_key),
    .event_drop_generation_end   (event_drop_generation_end)
  );

  // ----------------------------------------------------------------------
  // Counters and core status
  // ----------------------------------------------------------------------

  rkm_counters u_counters (
    .clk                         (clk_core),
    .rst                         (rst_core),
    .event_header_accepted       (header_taken),
    .event_unit_sent             (sent),
    .event_drop_framing          (event_drop_framing),
    .event_drop_generation_start (event_drop_generation_start),
    .event_drop_no_key           (event_drop_no_key),
    .event_drop_generation_end   (event_drop_generation_end),
    .event_resync_discard        (resync_discard),
    .event_purge_done            (event_purge_done),
    .event_key_write             (event_key_write),
    .event_key_discard           (event_key_discard),
    .event_purge_cancel          (event_purge_cancel),
    .status_pin_saturated        (status_pin_saturated),
    .status_unpin_at_zero        (status_unpin_at_zero),
    .status_key_order_error      (status_key_order_error),
    .status_key_format_error     (status_key_format_error),
    .purge_outstanding           (purge_outstanding),
    .framing_error_status        (framing_error_status),
    .status_request_valid        (status_request_valid),
    .core_request_address        (core_request_address),
    .core_request_write          (core_request_write),
    .core_request_write_data     (core_request_write_data),
    .status_request_done         (status_request_done),
    .status_read_data            (status_read_data)
  );

endmodule
