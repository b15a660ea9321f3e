// ----------------------------------------------------------------------
// tb_ctl_a.sv    Unit testbench of the table, key and register side
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_ctl_a;

  // ======================================================================
  // Clocks and resets
  // ======================================================================

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  always begin
    #455 clk_core = 1'b1;
    #454 clk_core = 1'b0;
  end

  always begin
    #1250 clk_fabric = 1'b1;
    #1250 clk_fabric = 1'b0;
  end

  logic rst_core;
  logic rst_fabric;

  rkm_reset_sync u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (rst_core)
  );

  rkm_reset_sync u_fabric_reset (
    .clk     (clk_fabric),
    .reset_n (rst_fabric_n),
    .reset   (rst_fabric)
  );

  // ======================================================================
  // Devices
  // ======================================================================

  logic        core_ready;
  logic        core_enable;

  logic        lookup_allowed;
  logic        lookup_start = 1'b0;
  logic [7:0]  lookup_tag = '0;
  logic [11:0] lookup_generation = '0;
  logic        lookup_pin = 1'b0;
  logic        lookup_result_valid;
  logic        lookup_generation_ok;
  logic [5:0]  lookup_source_slot;
  logic [5:0]  lookup_destination_slot;
  logic [5:0]  table_source_slot;
  logic [5:0]  table_destination_slot;
  logic        lookup_slots_valid;

  logic        close_valid = 1'b0;
  logic        close_ready;
  logic        close_check = 1'b0;
  logic [7:0]  close_tag = '0;
  logic [11:0] close_generation = '0;
  logic        close_unpin = 1'b0;
  logic        close_done;
  logic        close_generation_ok;
  logic        undo_valid = 1'b0;
  logic        undo_ready;
  logic [7:0]  undo_tag = '0;

  logic        purge_valid = 1'b0;
  logic        purge_ready;
  logic [7:0]  purge_tag = '0;
  logic        purge_done_valid;
  logic        purge_done_ready = 1'b0;
  logic [7:0]  purge_done_tag;

  logic        key_valid = 1'b0;
  logic        key_ready;
  logic [63:0] key_data = '0;
  logic [5:0]  key_slot = '0;
  logic        key_kind = 1'b0;
  logic        key_last = 1'b0;

  logic         next_keys_valid;
  logic [255:0] next_source_data_key;
  logic [255:0] next_source_tweak_key;
  logic [255:0] next_destination_data_key;
  logic [255:0] next_destination_tweak_key;
  logic         next_keys_release = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [9:0]  core_request_address;
  logic        core_request_write;
  logic [31:0] core_request_write_data;
  logic        table_request_valid;
  logic        table_request_done;
  logic [31:0] table_read_data;
  logic        status_request_valid;
  logic        status_request_done;
  logic [31:0] status_read_data;

  logic        framing_error_status;
  logic        purge_outstanding;
  logic        event_purge_done;
  logic        event_purge_cancel;
  logic        status_pin_saturated;
  logic        status_unpin_at_zero;
  logic        event_key_write;
  logic        event_key_discard;
  logic        status_key_order_error;
  logic        status_key_format_error;

  logic [6:0]  unit_events = '0;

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

  rkm_counters u_counters (
    .clk                         (clk_core),
    .rst                         (rst_core),
    .event_header_accepted       (unit_events[0]),
    .event_unit_sent             (unit_events[1]),
    .event_drop_framing          (unit_events[2]),
    .event_drop_generation_start (unit_events[3]),
    .event_drop_no_key           (unit_events[4]),
    .event_drop_generation_end   (unit_events[5]),
    .event_resync_discard        (unit_events[6]),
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

  rkm_ahb_regs u_regs (
    .clk_fabric              (clk_fabric),
    .rst_fabric              (rst_fabric),
    .clk_core                (clk_core),
    .rst_core                (rst_core),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hreadyout),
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

  // buffer macro wrapper with its own clock gate
  logic        buffer_enable = 1'b0;
  logic        buffer_write = 1'b0;
  logic [7:0]  buffer_address = '0;
  logic [63:0] buffer_write_data = '0;
  logic [63:0] buffer_read_data;

  rkm_sram_256x64 u_buffer (
    .clk          (clk_core),
    .test_enable  (1'b0),
    .enable       (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data)
  );

  // ======================================================================
  // Checking
  // ======================================================================

  int    checks = 0;
  int    errors = 0;
  int    flip   = 0;
  string test_name;
  logic [8*16-1:0] test_argument;

  // +flip=N inverts the expectation of the Nth check, so every check can
  // be shown to fail once.
  task automatic check(input string what, input logic [255:0] actual, input logic [255:0] expected);
    logic hit;
    checks++;
    hit = actual === expected;
    if (checks == flip) begin
      hit = !hit;
    end
    if (!hit) begin
      errors++;
      $display("MISMATCH %0d %s: got %0h, expected %0h", checks, what, actual, expected);
    end
  endtask

  // ======================================================================
  // Core-side drivers: inputs change on the falling edge, readies are
  // sampled 400 ps later, just ahead of the rising edge. lookup_allowed
  // comes from flip-flops and is sampled at once, so that lookup_start
  // is settled before the other readies are sampled.
  // ======================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge clk_fabric);
    @(negedge clk_core);
  endtask

  task automatic wait_core_ready();
    int guard = 0;
    @(negedge clk_core);
    while (!core_ready) begin
      @(negedge clk_core);
      guard++;
      if (guard > 2000) begin
        $display("BENCH FAIL core_ready never rose");
        $finish;
      end
    end
  endtask

  // 256-bit key with a recognisable pattern
  function automatic logic [255:0] key_value(input int slot, input int kind, input int version);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i*32 +: 32] = {8'(slot), 8'(kind), 8'(version), 8'(i)} ^ 32'h5A3C_96E1;
    end
    return value;
  endfunction

  // One key beat; waits for key_ready
  task automatic key_beat(input logic [63:0] data, input int slot, input int kind, input logic last);
    key_valid  = 1'b1;
    key_data   = data;
    key_slot   = 6'(slot);
    key_kind   = kind[0];
    key_last   = last;
    #400;
    while (!key_ready) begin
      @(negedge clk_core);
      #400;
    end
    @(negedge clk_core);
    key_valid  = 1'b0;
    key_last   = 1'b0;
  endtask

  task automatic key_write(input int slot, input int kind, input logic [255:0] key);
    for (int beat = 0; beat < 4; beat++) begin
      key_beat(key[beat*64 +: 64], slot, kind, beat == 3);
    end
  endtask

  // cycles the last header was held off
  int header_wait = 0;

  // Header handshake; returns with the bench at the falling edge after edge 0
  task automatic header(input int tag, input int generation, input logic pin);
    lookup_tag         = 8'(tag);
    lookup_generation  = 12'(generation);
    lookup_pin         = pin;
    header_wait        = 0;
    #1;
    while (!lookup_allowed) begin
      @(negedge clk_core);
      header_wait++;
      #1;
    end
    lookup_start  = 1'b1;
    @(negedge clk_core);
    lookup_start  = 1'b0;
  endtask

  // Full lookup: header, result at edge 2, keys at edge 5
  task automatic lookup(input int tag, input int generation, input logic pin,
                        output logic generation_ok, output logic slots_valid, output logic keys_valid);
    header(tag, generation, pin);
    @(negedge clk_core);
    @(negedge clk_core);
    generation_ok = lookup_generation_ok;
    slots_valid   = lookup_slots_valid;
    check("lookup result valid at edge 2", lookup_result_valid, 1'b1);
    @(negedge clk_core);
    @(negedge clk_core);
    check("next keys not before edge 5", next_keys_valid, 1'b0);
    @(negedge clk_core);
    keys_valid = next_keys_valid;
  endtask

  task automatic release_keys();
    next_keys_release  = 1'b1;
    @(negedge clk_core);
    next_keys_release  = 1'b0;
  endtask

  task automatic close_unit(input logic check_generation, input int tag, input int generation,
                            input logic unpin, output logic generation_ok);
    int guard = 0;
    close_valid       = 1'b1;
    close_check       = check_generation;
    close_tag         = 8'(tag);
    close_generation  = 12'(generation);
    close_unpin       = unpin;
    #400;
    while (!close_ready) begin
      @(negedge clk_core);
      #400;
    end
    @(negedge clk_core);
    close_valid  = 1'b0;
    while (!close_done) begin
      @(negedge clk_core);
      guard++;
      if (guard > 50) begin
        $display("BENCH FAIL close_done missing");
        $finish;
      end
    end
    generation_ok = close_generation_ok;
  endtask

  task automatic undo_pin(input int tag);
    undo_valid  = 1'b1;
    undo_tag    = 8'(tag);
    #400;
    while (!undo_ready) begin
      @(negedge clk_core);
      #400;
    end
    @(negedge clk_core);
    undo_valid  = 1'b0;
    core_cycles(3);
  endtask

  task automatic unit_event(input int index);
    unit_events[index]  = 1'b1;
    @(negedge clk_core);
    unit_events[index]  = 1'b0;
  endtask

  task automatic purge_request(input int tag);
    purge_valid  = 1'b1;
    purge_tag    = 8'(tag);
    #400;
    while (!purge_ready) begin
      @(negedge clk_core);
      #400;
    end
    @(negedge clk_core);
    purge_valid  = 1'b0;
  endtask

  // waits for purge_done_valid up to a limit, takes it, returns whether seen
  task automatic purge_wait(input int limit, output logic seen, output logic [7:0] tag);
    seen = 1'b0;
    tag  = '0;
    for (int i = 0; i < limit; i++) begin
      if (purge_done_valid) begin
        seen = 1'b1;
        tag  = purge_done_tag;
        purge_done_ready  = 1'b1;
        @(negedge clk_core);
        purge_done_ready  = 1'b0;
        break;
      end
      @(negedge clk_core);
    end
  endtask

  // ======================================================================
  // AHB-Lite master
  // ======================================================================

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] CORE_STATUS  = 12'h008;
  localparam logic [11:0] PIN_REPAIR   = 12'h00C;
  localparam logic [11:0] PURGE_CANCEL = 12'h010;
  localparam logic [11:0] COUNT_BASE   = 12'h100;
  localparam logic [11:0] TABLE_BASE   = 12'h400;

  // A single transfer; returns the read data and HRESP of its last cycle
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int guard = 0;
    @(negedge clk_fabric);
    ahb_hsel    = 1'b1;
    ahb_haddr   = address;
    ahb_htrans  = 2'b10;
    ahb_hwrite  = write;
    ahb_hsize   = size;
    @(negedge clk_fabric);
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hwdata  = write ? data : 32'hDEAD_BEEF;
    #1;
    while (!ahb_hreadyout) begin
      @(negedge clk_fabric);
      #1;
      guard++;
      if (guard > 400) begin
        $display("BENCH FAIL AHB transfer hung");
        $finish;
      end
    end
    read_data = ahb_hrdata;
    error     = ahb_hresp;
    @(negedge clk_fabric);
    @(negedge clk_core);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, 3'b010, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_transfer(address, 1'b0, 32'd0, 3'b010, data, error);
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb_write(address, data, error);
    check({what, " OKAY"}, error, 1'b0);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    ahb_read(address, data, error);
    check({what, " OKAY"}, error, 1'b0);
    check(what, data, expected);
  endtask

  function automatic logic [31:0] entry(input int source, input int destination, input int generation, input int count);
    return {8'(count), 12'(generation), 6'(destination), 6'(source)};
  endfunction

  // ======================================================================
  // Power-up
  // ======================================================================

  task automatic power_up();
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    fabric_cycles(20);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    wait_core_ready();
    fabric_cycles(4);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(length);
    rst_core_n = 1'b1;
  endtask

  // ======================================================================
  // Tests
  // ======================================================================

  // Table access, lookups, closes and counters in order
  task automatic test_basic();
    logic ok;
    logic slots;
    logic keys;
    logic [31:0] data;
    logic error;

    expect_read("table entry 0 zero after sweep", TABLE_BASE + 12'h000, 32'd0);
    expect_read("table entry 255 zero after sweep", TABLE_BASE + 12'h3FC, 32'd0);
    expect_read("STATUS after power-up", STATUS, 32'h2);

    // table write keeps the pin count
    expect_write("table write tag 7", TABLE_BASE + 12'(7 * 4), entry(3, 9, 12'h5A5, 8'hEE));
    expect_read("table write leaves count", TABLE_BASE + 12'(7 * 4), entry(3, 9, 12'h5A5, 0));
    expect_write("pin repair tag 7", PIN_REPAIR, {16'd0, 8'd4, 8'd7});
    expect_read("pin repair sets count", TABLE_BASE + 12'(7 * 4), entry(3, 9, 12'h5A5, 4));
    expect_read("PIN_REPAIR reads zero", PIN_REPAIR, 32'd0);
    expect_read("PURGE_CANCEL reads zero", PURGE_CANCEL, 32'd0);

    // keys for slots 3 and 9
    key_write(3, 0, key_value(3, 0, 1));
    key_write(3, 1, key_value(3, 1, 1));
    key_write(9, 0, key_value(9, 0, 1));
    key_write(9, 1, key_value(9, 1, 1));
    core_cycles(2);

    // lookup with pin
    lookup(7, 12'h5A5, 1'b1, ok, slots, keys);
    check("lookup generation ok", ok, 1'b1);
    check("lookup slots valid", slots, 1'b1);
    check("lookup keys valid at edge 5", keys, 1'b1);
    check("lookup source slot", lookup_source_slot, 6'd3);
    check("lookup destination slot", lookup_destination_slot, 6'd9);
    check("source data key", next_source_data_key, key_value(3, 0, 1));
    check("source tweak key", next_source_tweak_key, key_value(3, 1, 1));
    check("destination data key", next_destination_data_key, key_value(9, 0, 1));
    check("destination tweak key", next_destination_tweak_key, key_value(9, 1, 1));
    release_keys();
    check("release clears next keys", next_keys_valid, 1'b0);
    expect_read("pin increments", TABLE_BASE + 12'(7 * 4), entry(3, 9, 12'h5A5, 5));

    // generation mismatch and missing key
    lookup(7, 12'h5A4, 1'b0, ok, slots, keys);
    check("mismatch flagged", ok, 1'b0);
    check("mismatch gives no keys", keys, 1'b0);
    expect_write("table write tag 8", TABLE_BASE + 12'(8 * 4), entry(3, 10, 12'h001, 0));
    lookup(8, 12'h001, 1'b1, ok, slots, keys);
    check("slot 10 holds no key", slots, 1'b0);
    check("no key gives no keys", keys, 1'b0);

    // closing checks
    close_unit(1'b1, 7, 12'h5A5, 1'b1, ok);
    check("close generation ok", ok, 1'b1);
    close_unit(1'b1, 7, 12'h123, 1'b0, ok);
    check("close generation mismatch", ok, 1'b0);
    close_unit(1'b0, 8, 12'h123, 1'b1, ok);
    check("unpin-only close reports ok", ok, 1'b1);
    expect_read("unpin decrements", TABLE_BASE + 12'(7 * 4), entry(3, 9, 12'h5A5, 4));
    expect_read("unpin-only close decrements", TABLE_BASE + 12'(8 * 4), entry(3, 10, 12'h001, 0));
    undo_pin(7);
    expect_read("undo decrements", TABLE_BASE + 12'(7 * 4), entry(3, 9, 12'h5A5, 3));

    // counters
    for (int n = 0; n < 7; n++) begin
      for (int k = 0; k <= n; k++) begin
        unit_event(n);
      end
    end
    for (int n = 0; n < 7; n++) begin
      expect_read($sformatf("COUNT[%0d]", n), COUNT_BASE + 12'(n * 4), 32'(n + 1));
    end
    expect_read("COUNT[8] key writes", COUNT_BASE + 12'h020, 32'd4);
    expect_read("COUNT[9] no discards", COUNT_BASE + 12'h024, 32'd0);
    expect_read("CORE_STATUS framing from events", CORE_STATUS, 32'h04);
    expect_write("CORE_STATUS clear", CORE_STATUS, 32'h1F);
    expect_read("CORE_STATUS cleared", CORE_STATUS, 32'h00);
    ahb_write(COUNT_BASE, 32'hFFFF_FFFF, error);
    check("COUNT write OKAY", error, 1'b0);
    expect_read("COUNT write ignored", COUNT_BASE, 32'd1);
    ahb_read(COUNT_BASE + 12'h02C, data, error);
    check("COUNT[11] unmapped", error, 1'b1);
  endtask

  // Saturation and underflow of the pin count
  task automatic test_pins();
    logic ok;
    logic slots;
    logic keys;

    expect_write("table write tag 20", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 0));
    expect_write("repair to 254", PIN_REPAIR, {16'd0, 8'd254, 8'd20});
    lookup(20, 12'h010, 1'b1, ok, slots, keys);
    expect_read("pin to 255", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 255));
    expect_read("reaching 255 sets saturated", CORE_STATUS, 32'h01);
    expect_write("clear saturated", CORE_STATUS, 32'h01);
    expect_read("saturated cleared", CORE_STATUS, 32'h00);
    lookup(20, 12'h010, 1'b1, ok, slots, keys);
    expect_read("pin on 255 stays", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 255));
    expect_read("pin on 255 sets saturated", CORE_STATUS, 32'h01);
    expect_write("clear saturated again", CORE_STATUS, 32'h01);
    close_unit(1'b1, 20, 12'h010, 1'b1, ok);
    expect_read("unpin on 255 stays", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 255));
    undo_pin(20);
    expect_read("undo on 255 stays", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 255));
    expect_read("decrement of 255 sets saturated", CORE_STATUS, 32'h01);
    expect_write("repair to 1", PIN_REPAIR, {16'd0, 8'd1, 8'd20});
    expect_write("clear all", CORE_STATUS, 32'h1F);
    close_unit(1'b1, 20, 12'h010, 1'b1, ok);
    expect_read("unpin to 0", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 0));
    expect_read("unpin to 0 sets nothing", CORE_STATUS, 32'h00);
    close_unit(1'b1, 20, 12'h010, 1'b1, ok);
    expect_read("unpin on 0 stays", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 0));
    expect_read("unpin on 0 sets bit 1", CORE_STATUS, 32'h02);
    expect_write("clear bit 1", CORE_STATUS, 32'h02);
    undo_pin(20);
    expect_read("undo on 0 stays", TABLE_BASE + 12'(20 * 4), entry(1, 2, 12'h010, 0));
    expect_read("undo on 0 sets bit 1", CORE_STATUS, 32'h02);
  endtask

  // Purge acknowledgement, re-check rule and cancel
  task automatic test_purge();
    logic        ok;
    logic        seen;
    logic [7:0]  tag;
    logic [31:0] data;
    logic        error;

    // count 0 is acknowledged at once
    purge_request(30);
    check("purge_ready low while outstanding", purge_ready, 1'b0);
    purge_wait(20, seen, tag);
    check("purge of idle tag done", seen, 1'b1);
    check("purge done tag", tag, 8'd30);
    core_cycles(2);
    check("purge_ready back", purge_ready, 1'b1);

    // count 2 waits for two unpins
    expect_write("tag 31 count 2", PIN_REPAIR, {16'd0, 8'd2, 8'd31});
    purge_request(31);
    purge_wait(40, seen, tag);
    check("purge waits on count 2", seen, 1'b0);
    expect_read("CORE_STATUS purge outstanding", CORE_STATUS, 32'h100);
    close_unit(1'b0, 31, 0, 1'b1, ok);
    purge_wait(40, seen, tag);
    check("purge waits on count 1", seen, 1'b0);
    undo_pin(31);
    purge_wait(40, seen, tag);
    check("purge done after last unpin", seen, 1'b1);
    check("purge done tag 31", tag, 8'd31);

    // a write to another tag does not re-arm, the framing bit blocks
    unit_event(2);
    purge_request(32);
    purge_wait(40, seen, tag);
    check("framing error blocks purge", seen, 1'b0);
    expect_write("write other tag", TABLE_BASE + 12'(33 * 4), entry(0, 0, 0, 0));
    purge_wait(40, seen, tag);
    check("still blocked", seen, 1'b0);
    expect_write("clear framing bit", CORE_STATUS, 32'h04);
    purge_wait(60, seen, tag);
    check("clearing the framing bit re-arms", seen, 1'b1);
    check("purge done tag 32", tag, 8'd32);

    // cancel ends a waiting purge without done
    expect_write("tag 34 count 1", PIN_REPAIR, {16'd0, 8'd1, 8'd34});
    purge_request(34);
    purge_wait(30, seen, tag);
    check("purge 34 waits", seen, 1'b0);
    expect_write("cancel", PURGE_CANCEL, 32'd0);
    core_cycles(2);
    check("cancel frees purge port", purge_ready, 1'b1);
    check("cancel gives no done", purge_done_valid, 1'b0);
    expect_read("no purge outstanding", CORE_STATUS, 32'h000);

    // cancel with done already valid does nothing
    purge_request(35);
    core_cycles(10);
    check("done held until ready", purge_done_valid, 1'b1);
    expect_write("late cancel", PURGE_CANCEL, 32'd0);
    check("late cancel keeps done", purge_done_valid, 1'b1);
    purge_wait(5, seen, tag);
    check("late cancel acknowledgement completes", seen, 1'b1);
    check("purge done tag 35", tag, 8'd35);
    expect_write("cancel with nothing outstanding", PURGE_CANCEL, 32'd0);

    // pin repair re-arms
    purge_request(34);
    purge_wait(30, seen, tag);
    check("purge 34 waits again", seen, 1'b0);
    expect_write("repair 34 to 0", PIN_REPAIR, {16'd0, 8'd0, 8'd34});
    purge_wait(30, seen, tag);
    check("repair re-arms", seen, 1'b1);

    ahb_read(COUNT_BASE + 12'h01C, data, error);
    check("COUNT[7] purges done", data, 32'd5);
    ahb_read(COUNT_BASE + 12'h028, data, error);
    check("COUNT[10] purges cancelled", data, 32'd1);
  endtask

  // Key port format, order and visibility at the lookup edges
  task automatic test_keys();
    logic ok;
    logic slots;
    logic keys;
    logic [255:0] key;

    // key_last early on beat 2: discarded, beat 3 starts a new write
    key = key_value(5, 0, 1);
    key_beat(key[63:0], 5, 0, 1'b0);
    key_beat(key[127:64], 5, 0, 1'b1);
    key_write(5, 0, key_value(5, 0, 2));
    key_write(5, 1, key_value(5, 1, 2));
    expect_read("format error counted", COUNT_BASE + 12'h024, 32'd1);
    expect_read("key writes counted", COUNT_BASE + 12'h020, 32'd2);
    expect_read("format error sticky", CORE_STATUS, 32'h10);

    // key_last missing: beats discarded up to and including the next key_last
    for (int beat = 0; beat < 4; beat++) begin
      key_beat(64'hBAD0 + 64'(beat), 5, 0, 1'b0);
    end
    key_beat(64'hBAD9, 5, 0, 1'b0);
    key_beat(64'hBADA, 5, 0, 1'b1);
    key_write(6, 0, key_value(6, 0, 1));
    key_write(6, 1, key_value(6, 1, 1));
    expect_read("missing last counted once", COUNT_BASE + 12'h024, 32'd2);
    expect_read("writes after resync", COUNT_BASE + 12'h020, 32'd4);

    // tweak twice is an order error, data clears the tweak flag
    key_write(6, 1, key_value(6, 1, 9));
    expect_read("order error counted", COUNT_BASE + 12'h024, 32'd3);
    expect_read("order and format sticky", CORE_STATUS, 32'h18);
    expect_write("table tag 40", TABLE_BASE + 12'(40 * 4), entry(5, 6, 12'h040, 0));
    lookup(40, 12'h040, 1'b0, ok, slots, keys);
    check("slots 5 and 6 valid", slots, 1'b1);
    check("slot 5 key not overwritten by discard", next_source_data_key, key_value(5, 0, 2));
    check("slot 6 tweak is the first one", next_destination_tweak_key, key_value(6, 1, 1));
    release_keys();
    key_write(6, 0, key_value(6, 0, 3));
    lookup(40, 12'h040, 1'b0, ok, slots, keys);
    check("data write clears tweak flag", slots, 1'b0);
    key_write(6, 1, key_value(6, 1, 3));
    lookup(40, 12'h040, 1'b0, ok, slots, keys);
    check("tweak after data valid again", slots, 1'b1);
    check("new destination data key", next_destination_data_key, key_value(6, 0, 3));
    check("new destination tweak key", next_destination_tweak_key, key_value(6, 1, 3));
    release_keys();
  endtask

  // A key write landing at each edge of a lookup, slot first invalid then valid
  task automatic test_key_timing();
    logic [255:0] key;
    logic [255:0] old_data;
    logic [255:0] old_tweak;
    logic         slots;
    logic         keys;
    logic [255:0] destination_data;
    logic [255:0] destination_tweak;
    int           accept_edge;
    int           write_edge;
    int           header_delay;
    int           key_delay;
    int           kind;

    expect_write("table tag 50", TABLE_BASE + 12'(50 * 4), entry(11, 12, 12'h050, 0));
    key_write(11, 0, key_value(11, 0, 1));
    key_write(11, 1, key_value(11, 1, 1));

    // The fourth beat is offered at the falling edge "lead" cycles after
    // the header's, so that, taken at once, its write lands on edge lead+1.
    for (int lead = -2; lead <= 5; lead++) begin
      for (int valid_before = 0; valid_before < 2; valid_before++) begin
        old_data  = key_value(12, 0, 40 + lead * 2 + valid_before);
        old_tweak = key_value(12, 1, 40 + lead * 2 + valid_before);
        key_write(12, 0, old_data);
        if (valid_before == 1) begin
          key_write(12, 1, old_tweak);
        end
        kind = valid_before == 1 ? 0 : 1;
        key  = key_value(12, kind, 80 + lead * 2 + valid_before);
        for (int beat = 0; beat < 3; beat++) begin
          key_beat(key[beat*64 +: 64], 12, kind, 1'b0);
        end
        header_delay = lead < 0 ? -lead : 0;
        key_delay    = lead > 0 ? lead : 0;
        accept_edge  = -99;

        fork
          begin
            repeat (header_delay) @(negedge clk_core);
            header(50, 12'h050, 1'b0);
          end
          begin
            int now;
            repeat (key_delay) @(negedge clk_core);
            now       = key_delay - header_delay;
            key_valid = 1'b1;
            key_data  = key[255:192];
            key_slot  = 6'd12;
            key_kind  = kind[0];
            key_last  = 1'b1;
            while (accept_edge == -99) begin
              #400;
              if (key_ready) begin
                accept_edge = now;
              end
              @(negedge clk_core);
              now++;
            end
            key_valid = 1'b0;
            key_last  = 1'b0;
          end
          begin
            repeat (header_delay + 3) @(negedge clk_core);
            slots = lookup_slots_valid;
            repeat (3) @(negedge clk_core);
            keys              = next_keys_valid;
            destination_data  = next_destination_data_key;
            destination_tweak = next_destination_tweak_key;
          end
        join
        write_edge = accept_edge + 1;

        check($sformatf("write for edge %0d never on edges 2 to 4", lead + 1),
              write_edge >= 2 && write_edge <= 4, 1'b0);
        if (lead + 1 <= 1 || lead + 1 >= 5) begin
          check($sformatf("write for edge %0d not delayed", lead + 1), write_edge, 256'(lead + 1));
        end else begin
          check($sformatf("write for edge %0d moves to edge 5", lead + 1), write_edge, 256'd5);
        end
        if (valid_before == 0) begin
          check($sformatf("tweak to invalid slot at edge %0d", write_edge), slots, write_edge <= 1);
        end else begin
          check($sformatf("data to valid slot at edge %0d", write_edge), slots, write_edge > 1);
        end
        check($sformatf("keys follow slots, write at edge %0d", write_edge), keys, slots);
        if (keys && valid_before == 0) begin
          check($sformatf("new tweak key seen, edge %0d", write_edge), destination_tweak, key);
        end
        if (keys && valid_before == 1) begin
          check($sformatf("old data key kept, edge %0d", write_edge), destination_data, old_data);
        end
        core_cycles(2);
        release_keys();
      end
    end
  endtask

  // Pin lookup and unpin close of one tag one edge apart, in both orders,
  // with an AHB table write to that tag started at a range of earlier
  // cycles, so that its table request meets both
  task automatic test_collide();
    logic ok;
    logic [31:0] data;
    logic error;
    int   tag;

    for (int order = 0; order < 2; order++) begin
      for (int offset = 0; offset < 3; offset++) begin
        for (int lead = 0; lead < 14; lead++) begin
          tag = 60 + order * 4 + offset;
          expect_write("table collide tag", TABLE_BASE + 12'(tag * 4), entry(1, 1, 12'h060, 0));
          expect_write("collide count 1", PIN_REPAIR, {16'd0, 8'd1, 8'(tag)});
          fork
            begin
              ahb_write(TABLE_BASE + 12'(tag * 4), entry(2, 2 + lead, 12'h060, 0), error);
            end
            begin
              core_cycles(lead);
              fork
                begin
                  if (order == 1) begin
                    core_cycles(offset);
                  end
                  header(tag, 12'h060, 1'b1);
                end
                begin
                  if (order == 0) begin
                    core_cycles(offset);
                  end
                  close_unit(1'b1, tag, 12'h060, 1'b1, ok);
                end
              join
            end
          join
          check($sformatf("order %0d offset %0d lead %0d header held one cycle at most", order, offset, lead),
                header_wait <= 1, 1'b1);
          core_cycles(8);
          release_keys();
          ahb_read(TABLE_BASE + 12'(tag * 4), data, error);
          check($sformatf("order %0d offset %0d lead %0d count is 1 + 1 - 1", order, offset, lead),
                data[31:24], 8'd1);
          check($sformatf("order %0d offset %0d lead %0d AHB write landed", order, offset, lead),
                data[23:0], 24'(entry(2, 2 + lead, 12'h060, 0)));
        end
      end
    end
  endtask

  // Register file rules, resets and the crossing
  task automatic test_regs();
    logic [31:0] data;
    logic        error;

    // errors
    ahb_transfer(CTRL, 1'b0, 32'd0, 3'b001, data, error);
    check("halfword gives ERROR", error, 1'b1);
    ahb_transfer(12'h002, 1'b0, 32'd0, 3'b010, data, error);
    check("unaligned gives ERROR", error, 1'b1);
    ahb_read(12'h014, data, error);
    check("hole after PURGE_CANCEL gives ERROR", error, 1'b1);
    ahb_read(12'h0FC, data, error);
    check("hole before COUNT gives ERROR", error, 1'b1);
    ahb_read(12'h800, data, error);
    check("address 0x800 gives ERROR", error, 1'b1);
    ahb_write(12'h3FC, 32'd1, error);
    check("hole before TABLE gives ERROR", error, 1'b1);

    // CTRL and the enable crossing
    expect_write("CTRL enable", CTRL, 32'hFFFF_FFFF);
    expect_read("CTRL reads bit 0", CTRL, 32'h1);
    core_cycles(3);
    check("enable reaches the core", core_enable, 1'b1);

    // core reset alone
    core_reset(8);
    core_cycles(6);
    ahb_read(TABLE_BASE, data, error);
    check("table access during sweep gives ERROR", error, 1'b1);
    ahb_read(CORE_STATUS, data, error);
    check("CORE_STATUS during sweep gives ERROR", error, 1'b1);
    expect_read("PIN_REPAIR read needs no core", PIN_REPAIR, 32'd0);
    expect_read("core reset clears enable", CTRL, 32'h0);
    expect_read("core reset seen, core not ready", STATUS, 32'h1);
    check("enable low in the core", core_enable, 1'b0);
    check("key port closed in reset", key_ready, 1'b0);
    check("purge port closed in reset", purge_ready, 1'b0);
    check("lookup closed in reset", lookup_allowed, 1'b0);
    wait_core_ready();
    fabric_cycles(3);
    expect_read("core ready again", STATUS, 32'h3);
    expect_write("clear core_reset_seen", STATUS, 32'h1);
    expect_read("core_reset_seen cleared", STATUS, 32'h2);
    expect_read("counters cleared by core reset", COUNT_BASE + 12'h020, 32'd0);

    // access in the first cycle after the sweep
    fork
      begin
        core_reset(8);
      end
    join
    while (core_ready) begin
      @(negedge clk_core);
    end
    while (!core_ready) begin
      @(negedge clk_core);
    end
    ahb_read(TABLE_BASE + 12'h010, data, error);
    check("first access after core reset", {error, data}, 33'd0);
    expect_write("clear core_reset_seen again", STATUS, 32'h1);

    // fabric reset alone, access in the first cycle after it
    expect_write("table tag 80", TABLE_BASE + 12'(80 * 4), entry(4, 5, 12'h080, 0));
    expect_write("CTRL enable again", CTRL, 32'h1);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    fabric_cycles(16);
    rst_fabric_n = 1'b1;
    fabric_cycles(3);
    check("AHB ready in fabric reset release", ahb_hreadyout, 1'b1);
    ahb_read(TABLE_BASE + 12'(80 * 4), data, error);
    check("first access after fabric reset", {error, data}, {1'b0, entry(4, 5, 12'h080, 0)});
    expect_read("fabric reset clears CTRL", CTRL, 32'h0);
    expect_read("fabric reset clears STATUS sticky", STATUS, 32'h2);
  endtask

  // Fabric reset at the minimum length in each cycle of a table write
  task automatic test_fabric_reset_sweep();
    logic [31:0] data;
    logic        error;

    for (int delay = 0; delay < 14; delay++) begin
      int tag = 100 + delay;
      expect_write("fabric sweep clear", TABLE_BASE + 12'(tag * 4), 32'd0);
      // Back-to-back unpin-only closes without unpin hold the table for
      // 30 cycles, so the register request waits in the core while the
      // fabric reset is applied.
      fork
        begin
          core_cycles(4);
          close_check = 1'b0;
          close_unpin = 1'b0;
          close_tag   = 8'd200;
          close_valid = 1'b1;
          core_cycles(30);
          close_valid = 1'b0;
        end
      join_none
      fork
        begin
          ahb_write(TABLE_BASE + 12'(tag * 4), entry(7, 7, 12'h0A0 + 12'(delay), 0), error);
        end
        begin
          fabric_cycles(delay + 1);
          rst_fabric_n = 1'b0;
          fabric_cycles(3);
          // a master that drives a write while the reset is applied is ignored
          ahb_hsel   = 1'b1;
          ahb_haddr  = TABLE_BASE + 12'((tag + 40) * 4);
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b1;
          ahb_hwdata = 32'h00FF_FFFF;
          fabric_cycles(13);
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          rst_fabric_n = 1'b1;
        end
      join_any
      while (!rst_fabric_n) begin
        @(negedge clk_fabric);
      end
      disable fork;
      close_valid = 1'b0;
      ahb_hsel    = 1'b0;
      ahb_htrans  = 2'b00;
      fabric_cycles(3);
      ahb_read(TABLE_BASE + 12'(tag * 4), data, error);
      check($sformatf("read after reset in cycle %0d OKAY", delay), error, 1'b0);
      check($sformatf("write cut in cycle %0d is whole or absent", delay),
            data == 32'd0 || data == entry(7, 7, 12'h0A0 + 12'(delay), 0), 1'b1);
      ahb_read(TABLE_BASE + 12'((tag + 40) * 4), data, error);
      check($sformatf("transfer during reset in cycle %0d ignored", delay), data, 32'd0);
      // the next access must not complete on a stale acknowledge
      expect_write("fresh write", TABLE_BASE + 12'(tag * 4), entry(1, 2, 12'h0B0, 0));
      expect_read("fresh write landed", TABLE_BASE + 12'(tag * 4), entry(1, 2, 12'h0B0, 0));
    end
  endtask

  // Core reset in each cycle of a table read: every read ends with the
  // entry or with ERROR, never OKAY with other data.
  logic acknowledge_at_reset;
  logic rst_core_before = 1'b0;
  int   resets_after_acknowledge = 0;

  always @(posedge clk_core) begin
    if (rst_core && !rst_core_before && u_regs.acknowledge) begin
      resets_after_acknowledge++;
    end
    rst_core_before <= rst_core;
  end

  task automatic test_read_reset();
    logic [31:0] data;
    logic [31:0] expected;
    logic        error;
    int          okay_count = 0;
    int          error_count = 0;

    for (int delay = 0; delay < 48; delay++) begin
      expected = entry(delay % 64, 63 - delay % 64, 12'h500 + 12'(delay), 0);
      expect_write("entry ahead of the read", TABLE_BASE + 12'(60 * 4), expected);
      fork
        begin
          ahb_read(TABLE_BASE + 12'(60 * 4), data, error);
        end
        begin
          core_cycles(delay);
          core_reset(8);
        end
      join
      check($sformatf("read cut by core reset after %0d cycles ends with the entry or ERROR", delay),
            error || data == expected, 1'b1);
      if (error) begin
        error_count++;
      end else begin
        okay_count++;
      end
      wait_core_ready();
      fabric_cycles(4);
    end
    check("some reads cut by a core reset end with OKAY", okay_count > 0, 1'b1);
    check("some reads cut by a core reset end with ERROR", error_count > 0, 1'b1);
    check("core reset lands while the acknowledge is high", resets_after_acknowledge > 0, 1'b1);
  endtask

  // STATUS.core_reset_seen for every core reset, a combined reset excepted
  task automatic sweep_started();
    while (!rst_core) begin
      @(negedge clk_core);
    end
    while (rst_core) begin
      @(negedge clk_core);
    end
  endtask

  task automatic test_reset_seen();
    // minimum-length core reset in the sweep of an earlier one
    for (int phase = 0; phase < 12; phase++) begin
      core_reset(8);
      sweep_started();
      fabric_cycles(6);
      expect_write("clear core_reset_seen in the sweep", STATUS, 32'h1);
      expect_write("set enable in the sweep", CTRL, 32'h1);
      expect_read("core_reset_seen clear in the sweep", STATUS, 32'h0);
      core_cycles(phase);
      check($sformatf("reset %0d starts in the sweep", phase), core_ready, 1'b0);
      core_reset(8);
      sweep_started();
      fabric_cycles(6);
      expect_read($sformatf("reset %0d in the sweep is seen", phase), STATUS, 32'h1);
      expect_read($sformatf("reset %0d in the sweep clears enable", phase), CTRL, 32'h0);
      wait_core_ready();
      fabric_cycles(4);
      expect_read($sformatf("reset %0d core ready again", phase), STATUS, 32'h3);
      expect_write("clear core_reset_seen", STATUS, 32'h1);
    end

    // both resets together at their minimum lengths
    expect_write("enable ahead of the combined reset", CTRL, 32'h1);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    rst_core_n   = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    fabric_cycles(13);
    rst_fabric_n = 1'b1;
    wait_core_ready();
    fabric_cycles(4);
    expect_read("combined reset leaves core_reset_seen clear", STATUS, 32'h2);
    expect_read("combined reset clears enable", CTRL, 32'h0);

    // core reset outlasting the fabric reset
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    rst_core_n   = 1'b0;
    fabric_cycles(16);
    rst_fabric_n = 1'b1;
    fabric_cycles(30);
    rst_core_n = 1'b1;
    wait_core_ready();
    fabric_cycles(4);
    expect_read("longer core reset in a combined reset leaves it clear", STATUS, 32'h2);

    // fabric reset in a sweep, then a core reset in the same sweep
    core_reset(8);
    sweep_started();
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    fabric_cycles(16);
    rst_fabric_n = 1'b1;
    fabric_cycles(4);
    expect_read("fabric reset in the sweep clears core_reset_seen", STATUS, 32'h0);
    check("core reset after the fabric reset starts in the sweep", core_ready, 1'b0);
    core_reset(8);
    sweep_started();
    fabric_cycles(6);
    expect_read("core reset after the fabric reset is seen", STATUS, 32'h1);
    wait_core_ready();
  endtask

  // Reset synchronizer edges and the gated buffer macro
  task automatic test_wrappers();
    int rise;
    int fall;

    // core reset asserts at the 2nd edge after the fall, ends at the 4th after the rise
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rise = 0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(negedge clk_core);
      if (rst_core && rise == 0) begin
        rise = edge_index;
      end
    end
    check("reset asserts at the 2nd edge", rise, 2);
    core_cycles(6);
    rst_core_n = 1'b1;
    fall = 0;
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(negedge clk_core);
      if (!rst_core && fall == 0) begin
        fall = edge_index;
      end
    end
    check("reset ends at the 4th edge", fall, 4);
    wait_core_ready();

    // buffer writes replace the word, reads land one edge later and are held
    for (int i = 0; i < 8; i++) begin
      buffer_enable     = 1'b1;
      buffer_write      = 1'b1;
      buffer_address    = 8'(i * 37);
      buffer_write_data = {32'(i), 32'hA5A5_0000 + 32'(i)};
      @(negedge clk_core);
    end
    buffer_address    = 8'(37);
    buffer_write_data = 64'h0123_4567_89AB_CDEF;
    @(negedge clk_core);
    for (int i = 0; i < 8; i++) begin
      buffer_write   = 1'b0;
      buffer_address = 8'(i * 37);
      @(negedge clk_core);
      buffer_enable = 1'b0;
      check($sformatf("buffer word %0d", i), buffer_read_data,
            i == 1 ? 64'h0123_4567_89AB_CDEF : {32'(i), 32'hA5A5_0000 + 32'(i)});
      core_cycles(3);
      check($sformatf("buffer word %0d held while gated", i), buffer_read_data,
            i == 1 ? 64'h0123_4567_89AB_CDEF : {32'(i), 32'hA5A5_0000 + 32'(i)});
      buffer_enable = 1'b1;
    end
    buffer_enable = 1'b0;
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_argument)) begin
      test_argument = "basic";
    end
    test_name = string'(test_argument);
    void'($value$plusargs("flip=%d", flip));
    power_up();
    if (test_argument == "basic") begin
      test_basic();
    end else if (test_argument == "pins") begin
      test_pins();
    end else if (test_argument == "purge") begin
      test_purge();
    end else if (test_argument == "keys") begin
      test_keys();
    end else if (test_argument == "key_timing") begin
      test_key_timing();
    end else if (test_argument == "collide") begin
      test_collide();
    end else if (test_argument == "regs") begin
      test_regs();
    end else if (test_argument == "fabric_reset") begin
      test_fabric_reset_sweep();
    end else if (test_argument == "reset_seen") begin
      test_reset_seen();
    end else if (test_argument == "read_reset") begin
      test_read_reset();
    end else if (test_argument == "wrappers") begin
      test_wrappers();
    end else begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    core_cycles(10);
    $display("%s: %0d checks, %0d mismatches", test_name, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
