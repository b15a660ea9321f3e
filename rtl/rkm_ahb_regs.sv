// ----------------------------------------------------------------------
// rkm_ahb_regs.sv    AHB-Lite register file and core handshake
// ----------------------------------------------------------------------

module rkm_ahb_regs (
  input  logic        clk_fabric,
  input  logic        rst_fabric,
  input  logic        rst_fabric_early,
  input  logic        clk_core,
  input  logic        rst_core,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core domain
  input  logic        core_ready,
  output logic        core_enable,
  output logic [9:0]  core_request_address,
  output logic        core_request_write,
  output logic [31:0] core_request_write_data,
  output logic        table_request_valid,
  input  logic        table_request_done,
  input  logic [31:0] table_read_data,
  output logic        status_request_valid,
  input  logic        status_request_done,
  input  logic [31:0] status_read_data
);

  // ======================================================================
  // Fabric domain
  // ======================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_START,
    CORE_WAIT,
    CORE_DONE
  } fabric_state_t;

  fabric_state_t state;

  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        core_reset_report;
  logic        core_reset_synced;
  logic        core_reset_before;
  logic [1:0]  settle;
  logic        enable;
  logic        core_reset_seen;
  logic        core_reset_event;
  logic [31:0] response;
  logic [31:0] core_response;

  // Crossings into the fabric domain. The core reset report resets to 1,
  // so a core reset that overlaps the fabric reset is never taken for a
  // new one once the synchronizer releases.
  rkm_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b100)
  ) u_fabric_sync (
    .clk      (clk_fabric),
    .rst      (rst_fabric),
    .data_in  ({core_reset_report, acknowledge, core_ready}),
    .data_out ({core_reset_synced, acknowledge_seen, core_ready_seen})
  );

  // The synchronizer outputs mean nothing for two edges after the
  // fabric reset, so core accesses wait for them.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // core reset seen, once per assertion
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      core_reset_before <= 1'b1;
    end else begin
      core_reset_before <= core_reset_synced;
    end
  end

  assign core_reset_event = core_reset_synced && !core_reset_before;

  // address phase decode
  logic       transfer;
  logic [9:0] word;
  logic       size_ok;
  logic       is_ctrl;
  logic       is_status;
  logic       is_core_status;
  logic       is_repair;
  logic       is_cancel;
  logic       is_count;
  logic       is_table;
  logic       mapped;
  logic       needs_core;
  logic       to_table;

  assign transfer       = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word           = ahb_haddr[11:2];
  assign size_ok        = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign is_ctrl        = word == 10'h000;
  assign is_status      = word == 10'h001;
  assign is_core_status = word == 10'h002;
  assign is_repair      = word == 10'h003;
  assign is_cancel      = word == 10'h004;
  assign is_count       = word >= 10'h040 && word <= 10'h04A;
  assign is_table       = word[9:8] == 2'b01;
  assign mapped         = is_ctrl || is_status || is_core_status || is_repair || is_cancel || is_count || is_table;
  assign needs_core     = is_core_status || is_table || (ahb_hwrite && (is_repair || is_cancel)) || (!ahb_hwrite && is_count);
  assign to_table       = is_table || is_repair || is_cancel;

  // data phase of local registers
  logic write_ctrl;
  logic write_status;
  logic read_ctrl;
  logic read_status;

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      write_ctrl   <= 1'b0;
      write_status <= 1'b0;
      read_ctrl    <= 1'b0;
      read_status  <= 1'b0;
    end else begin
      write_ctrl   <= transfer && size_ok && is_ctrl && ahb_hwrite;
      write_status <= transfer && size_ok && is_status && ahb_hwrite;
      read_ctrl    <= transfer && size_ok && is_ctrl && !ahb_hwrite;
      read_status  <= transfer && size_ok && is_status && !ahb_hwrite;
    end
  end

  // transfer sequencing
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      state <= IDLE;
    end else begin
      case (state)
        CORE_START: begin
          if (settle[1] && !acknowledge_seen && core_ready_seen) begin
            state <= CORE_WAIT;
          end else if (settle[1] && !acknowledge_seen) begin
            state <= ERROR_FIRST;
          end
        end
        CORE_WAIT: begin
          if (acknowledge_seen) begin
            state <= CORE_DONE;
          end else if (!core_ready_seen) begin
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (!transfer) begin
            state <= IDLE;
          end else if (!size_ok || !mapped) begin
            state <= ERROR_FIRST;
          end else if (needs_core) begin
            state <= CORE_START;
          end else begin
            state <= LOCAL;
          end
        end
      endcase
    end
  end

  // Request registers carry no reset, and the write data is taken once,
  // at the first data-phase edge. A master that the same reset input
  // resets stops driving its data, so a later copy could be foreign.
  logic capture;
  logic data_phase;

  assign capture = !rst_fabric && transfer && ahb_hreadyout && size_ok && mapped && needs_core;

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= capture;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (capture) begin
      core_request_address <= word;
      core_request_write   <= ahb_hwrite;
    end
    if (!rst_fabric && data_phase) begin
      core_request_write_data <= ahb_hwdata;
    end
  end

  logic request_table;

  always_ff @(posedge clk_fabric) begin
    if (capture) begin
      request_table <= to_table;
    end
  end

  // No request starts once rst_fabric_n has fallen. The early reset
  // arrives off the clock, and request feeds only the core's synchronizer.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      request <= 1'b0;
    end else if (state == CORE_START && settle[1] && !acknowledge_seen && core_ready_seen
                 && !rst_fabric_early) begin
      request <= 1'b1;
    end else if (state == CORE_WAIT && (acknowledge_seen || !core_ready_seen)) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      response <= 32'd0;
    end else if (state == CORE_WAIT && acknowledge_seen) begin
      response <= core_response;
    end
  end

  // CTRL and STATUS. A write whose data phase comes after rst_fabric_n
  // has fallen is dropped, because the reset master may no longer drive
  // its data. The early reset arrives off the clock, and enable reaches
  // the core only through its synchronizer.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      enable <= 1'b0;
    end else if (core_reset_event) begin
      enable <= 1'b0;
    end else if (state == LOCAL && write_ctrl && !rst_fabric_early) begin
      enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      core_reset_seen <= 1'b0;
    end else if (core_reset_event) begin
      core_reset_seen <= 1'b1;
    end else if (state == LOCAL && write_status && ahb_hwdata[0] && !rst_fabric_early) begin
      core_reset_seen <= 1'b0;
    end
  end

  // response
  assign ahb_hreadyout = state == IDLE || state == LOCAL || state == ERROR_SECOND || state == CORE_DONE;
  assign ahb_hresp     = state == ERROR_FIRST || state == ERROR_SECOND;

  always_comb begin
    ahb_hrdata = 32'd0;
    if (state == LOCAL && read_ctrl) begin
      ahb_hrdata = {31'd0, enable};
    end else if (state == LOCAL && read_status) begin
      ahb_hrdata = {30'd0, core_ready_seen, core_reset_seen};
    end else if (state == CORE_DONE) begin
      ahb_hrdata = response;
    end
  end

  // ======================================================================
  // Core domain
  // ======================================================================

  logic        request_seen;
  logic        busy;
  logic        done;

  rkm_sync u_core_sync (
    .clk      (clk_core),
    .rst      (rst_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  rkm_sync u_enable_sync (
    .clk      (clk_core),
    .rst      (rst_core),
    .data_in  (enable),
    .data_out (core_enable)
  );

  // Core reset report, stretched three cycles past the internal reset so
  // that a minimum-length core reset is held for more than three
  // clk_fabric periods. It rises for every reset, including one that
  // starts during the sweep of an earlier one.
  logic [1:0] reset_stretch;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      reset_stretch     <= 2'd3;
      core_reset_report <= 1'b1;
    end else begin
      if (reset_stretch != 2'd0) begin
        reset_stretch <= reset_stretch - 2'd1;
      end
      core_reset_report <= reset_stretch != 2'd0;
    end
  end

  assign table_request_valid  = busy && request_table;
  assign status_request_valid = busy && !request_table;
  assign done                 = request_table ? table_request_done : status_request_done;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else if (busy) begin
      if (done) begin
        busy        <= 1'b0;
        acknowledge <= 1'b1;
      end
    end else if (acknowledge) begin
      acknowledge <= request_seen;
    end else if (request_seen && core_ready) begin
      busy <= 1'b1;
    end
  end

  // The response register has no reset. A core reset right after the
  // acknowledge must not change the data that the fabric is about to take,
  // and the four-phase handshake already holds it stable until then.
  logic response_load;

  assign response_load = busy && done;

  always_ff @(posedge clk_core) begin
    if (response_load) begin
      core_response <= request_table ? table_read_data : status_read_data;
    end
  end

endmodule
