// ----------------------------------------------------------------------
// rkm_top_tb.sv    Smoke testbench of the integrated rekey mover
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module rkm_top_tb #(
  parameter int SBOX_COLUMNS = 16
);

  localparam int RECORD_WORDS = 784;
  localparam int RECORDS      = 12;
  localparam int BLOCKS       = 256;
  localparam int UNIT_CYCLES  = 4128 * 16 / SBOX_COLUMNS;

  // Record offsets
  localparam int HEADER_WORD     = 0;
  localparam int DESCRIPTOR_WORD = 1;
  localparam int KEY_WORD        = 2;
  localparam int CIPHER_WORD     = 16;
  localparam int EXPECTED_WORD   = 272;

  // Register offsets
  localparam logic [11:0] CTRL_ADDRESS        = 12'h000;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] COUNT_ADDRESS       = 12'h100;
  localparam logic [11:0] TABLE_ADDRESS       = 12'h400;

  // Counter numbers
  localparam int COUNT_ACCEPTED        = 0;
  localparam int COUNT_SENT            = 1;
  localparam int COUNT_DROP_FRAMING    = 2;
  localparam int COUNT_DROP_GENERATION = 3;
  localparam int COUNT_DROP_NO_KEY     = 4;
  localparam int COUNT_DROP_END        = 5;
  localparam int COUNT_RESYNC          = 6;

  // A tag outside the vector pool, mapped to slots that never get a key
  localparam logic [7:0] SPARE_TAG  = 8'd200;
  localparam logic [5:0] EMPTY_SLOT = 6'd62;

  // ----------------------------------------------------------------------
  // Clocks and device
  // ----------------------------------------------------------------------

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  initial begin
    forever begin
      #455 clk_core = 1'b1;
      #454 clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #1250 clk_fabric = ~clk_fabric;
    end
  end

  logic         rd_axis_tvalid = 1'b0;  // driven at the falling edge
  logic         rd_axis_tready;
  logic [127:0] rd_axis_tdata  = '0;
  logic         rd_axis_tlast  = 1'b0;
  logic         pg_axis_tvalid;
  logic         pg_axis_tready = 1'b1;
  logic [127:0] pg_axis_tdata;
  logic         pg_axis_tlast;
  logic         key_valid      = 1'b0;
  logic         key_ready;
  logic [63:0]  key_data       = '0;
  logic [5:0]   key_slot       = '0;
  logic         key_kind       = 1'b0;
  logic         key_last       = 1'b0;
  logic         purge_ready;
  logic         purge_done_valid;
  logic [7:0]   purge_done_tag;
  logic         ahb_hsel       = 1'b0;
  logic [11:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = 2'b00;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'b010;
  logic [31:0]  ahb_hwdata     = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  rkm_mover #(
    .SBOX_COLUMNS (SBOX_COLUMNS)
  ) dut (
    .clk_core         (clk_core),
    .clk_fabric       (clk_fabric),
    .rst_core_n       (rst_core_n),
    .rst_fabric_n     (rst_fabric_n),
    .rd_axis_tvalid   (rd_axis_tvalid),
    .rd_axis_tready   (rd_axis_tready),
    .rd_axis_tdata    (rd_axis_tdata),
    .rd_axis_tlast    (rd_axis_tlast),
    .pg_axis_tvalid   (pg_axis_tvalid),
    .pg_axis_tready   (pg_axis_tready),
    .pg_axis_tdata    (pg_axis_tdata),
    .pg_axis_tlast    (pg_axis_tlast),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_data         (key_data),
    .key_slot         (key_slot),
    .key_kind         (key_kind),
    .key_last         (key_last),
    .purge_valid      (1'b0),
    .purge_ready      (purge_ready),
    .purge_tag        (8'd0),
    .purge_done_valid (purge_done_valid),
    .purge_done_ready (1'b0),
    .purge_done_tag   (purge_done_tag),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // Vectors and bookkeeping
  // ----------------------------------------------------------------------

  logic [127:0] vectors [RECORDS * RECORD_WORDS];
  logic [127:0] expected [$];
  int           errors = 0;
  int           beats_out = 0;
  int           units_out = 0;
  longint       cycle = 0;
  longint       tlast_cycle [$];
  string        test;
  logic         corrupt = 1'b0;
  logic         sender_done;

  initial begin
    $readmemh("tests/cases/rkm_units.hex", vectors);
  end

  function automatic logic [127:0] word(input int record, input int offset);
    return vectors[record * RECORD_WORDS + offset];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH %0t: %s", $time, message);
  endtask

  // ----------------------------------------------------------------------
  // Program stream monitor
  // ----------------------------------------------------------------------

  logic stall_output = 1'b0;
  logic hold_output  = 1'b0;

  // Inputs change and outputs are sampled at the falling edge, so every
  // handshake seen here completes at the next rising edge.
  always @(negedge clk_core) begin
    cycle++;
    pg_axis_tready = hold_output ? 1'b0 : stall_output ? ($urandom_range(0, 3) != 0) : 1'b1;
    #1;
    if (pg_axis_tvalid && pg_axis_tready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %032h", pg_axis_tdata));
      end else begin
        logic [127:0] want;
        want = expected.pop_front();
        if (pg_axis_tdata !== want) begin
          fail($sformatf("beat %0d of unit %0d: %032h, expected %032h",
                         beats_out % (BLOCKS + 1), units_out, pg_axis_tdata, want));
        end
        if (pg_axis_tlast !== (beats_out % (BLOCKS + 1) == BLOCKS)) begin
          fail($sformatf("TLAST %0b on beat %0d", pg_axis_tlast, beats_out % (BLOCKS + 1)));
        end
      end
      beats_out++;
      if (pg_axis_tlast) begin
        units_out++;
        tlast_cycle.push_back(cycle);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port tasks
  // ----------------------------------------------------------------------

  task automatic ahb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(negedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    #1;
    while (!ahb_hreadyout) begin
      @(negedge clk_fabric);
      #1;
    end
    read_data = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("AHB ERROR at %03h", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'd0, data);
  endtask

  task automatic key_write(input logic [5:0] slot, input logic kind, input logic [255:0] key);
    @(negedge clk_core);
    for (int beat = 0; beat < 4; beat++) begin
      key_valid = 1'b1;
      key_data  = key[64 * beat +: 64];
      key_slot  = slot;
      key_kind  = kind;
      key_last  = (beat == 3);
      #1;
      while (!key_ready) begin
        @(negedge clk_core);
        #1;
      end
      @(negedge clk_core);
    end
    key_valid = 1'b0;
    key_last  = 1'b0;
  endtask

  // Called at a falling edge, returns at the falling edge after the beat
  task automatic stream_beat(input logic [127:0] data, input logic last);
    rd_axis_tvalid = 1'b1;
    rd_axis_tdata  = data;
    rd_axis_tlast  = last;
    #1;
    while (!rd_axis_tready) begin
      @(negedge clk_core);
      #1;
    end
    @(negedge clk_core);
    rd_axis_tvalid = 1'b0;
    rd_axis_tlast  = 1'b0;
  endtask

  // Sends a record's header (optionally changed) and data_beats beats. The
  // TLAST goes on the beat given by last_beat (0 = header, none if negative).
  task automatic send_unit(input int record, input logic [127:0] header,
                           input int data_beats, input int last_beat);
    @(negedge clk_core);
    stream_beat(header, last_beat == 0);
    for (int beat = 1; beat <= data_beats; beat++) begin
      stream_beat(word(record, CIPHER_WORD + (beat - 1) % BLOCKS), beat == last_beat);
    end
  endtask

  // +corrupt flips one expected bit, to show that the checks can fail
  task automatic expect_unit(input int record);
    expected.push_back(word(record, HEADER_WORD));
    for (int block = 0; block < BLOCKS; block++) begin
      expected.push_back(word(record, EXPECTED_WORD + block) ^ 128'(corrupt && block == 100));
    end
  endtask

  task automatic send_good(input int record);
    expect_unit(record);
    send_unit(record, word(record, HEADER_WORD), BLOCKS, BLOCKS);
  endtask

  task automatic program_record(input int record);
    logic [127:0] descriptor;
    descriptor = word(record, DESCRIPTOR_WORD);
    key_write(descriptor[45:40], 1'b0, {word(record, KEY_WORD + 1), word(record, KEY_WORD)});
    key_write(descriptor[45:40], 1'b1, {word(record, KEY_WORD + 3), word(record, KEY_WORD + 2)});
    key_write(descriptor[51:46], 1'b0, {word(record, KEY_WORD + 5), word(record, KEY_WORD + 4)});
    key_write(descriptor[51:46], 1'b1, {word(record, KEY_WORD + 7), word(record, KEY_WORD + 6)});
    ahb_write(TABLE_ADDRESS + 12'(4 * descriptor[39:32]), descriptor[31:0]);
  endtask

  task automatic check_count(input int number, input int value);
    logic [31:0] data;
    ahb_read(COUNT_ADDRESS + 12'(4 * number), data);
    if (data != 32'(value)) begin
      fail($sformatf("COUNT[%0d] = %0d, expected %0d", number, data, value));
    end
  endtask

  task automatic check_pin_count(input logic [7:0] tag, input int value);
    logic [31:0] data;
    ahb_read(TABLE_ADDRESS + 12'(4 * tag), data);
    if (data[31:24] != 8'(value)) begin
      fail($sformatf("pin count of tag %0d = %0d, expected %0d", tag, data[31:24], value));
    end
  endtask

  task automatic wait_drained(input int timeout_cycles);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < timeout_cycles * 16 / SBOX_COLUMNS) begin
      @(negedge clk_core);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats still expected", expected.size()));
    end
    repeat (400) @(negedge clk_core);
  endtask

  function automatic logic [127:0] with_generation(input logic [127:0] header, input logic [11:0] generation);
    logic [127:0] result;
    result = header;
    result[75:64] = generation;
    return result;
  endfunction

  function automatic logic [127:0] with_tag(input logic [127:0] header, input logic [7:0] tag);
    logic [127:0] result;
    result = header;
    result[83:76] = tag;
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Bring-up
  // ----------------------------------------------------------------------

  task automatic bring_up(input int records);
    logic [31:0] data;
    repeat (20) @(negedge clk_fabric);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    configure(records);
  endtask

  task automatic configure(input int records);
    logic [31:0] data;

    // no transfer while the table sweep runs
    repeat (100) begin
      @(negedge clk_core);
      if (rd_axis_tready || key_ready || pg_axis_tvalid) begin
        fail("port ready during the core reset");
      end
    end
    do begin
      ahb_read(12'h004, data);
    end while (!data[1]);

    for (int record = 0; record < records; record++) begin
      program_record(record);
    end
    ahb_write(CTRL_ADDRESS, 32'd1);
    repeat (10) @(negedge clk_core);
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  task automatic test_units(input int count);
    bring_up(count);
    for (int record = 0; record < count; record++) begin
      send_good(record);
    end
    wait_drained(count * 6000);
    check_count(COUNT_ACCEPTED, count);
    check_count(COUNT_SENT, count);
    for (int record = 0; record < count; record++) begin
      check_pin_count(word(record, DESCRIPTOR_WORD)[39:32], int'(word(record, DESCRIPTOR_WORD)[71:64]));
    end
  endtask

  // Eight units back to back. The last interval is one pair slot short,
  // because the last unit has no successor whose tweaks the forward engine
  // must fit in, so it is left out.
  // The program stream is held off until both output slots are full, the
  // forward engine waits for a slot and the FIFO has stopped the inverse
  // engine. Then every unit must still come out in order.
  task automatic test_backlog();
    bring_up(5);
    hold_output = 1'b1;
    sender_done = 1'b0;
    fork
      begin
        for (int record = 0; record < 5; record++) begin
          send_good(record);
        end
        sender_done = 1'b1;
      end
    join_none
    repeat (14000) @(negedge clk_core);
    if (units_out != 0) begin
      fail("program stream moved while held");
    end
    hold_output = 1'b0;
    wait (sender_done);
    wait_drained(40000);
    check_count(COUNT_SENT, 5);
  endtask

  // No header is taken while CTRL.enable is clear
  task automatic test_enable();
    bring_up(1);
    ahb_write(CTRL_ADDRESS, 32'd0);
    repeat (10) @(negedge clk_core);
    sender_done = 1'b0;
    fork
      begin
        send_good(0);
        sender_done = 1'b1;
      end
    join_none
    repeat (2000) @(negedge clk_core);
    check_count(COUNT_ACCEPTED, 0);
    ahb_write(CTRL_ADDRESS, 32'd1);
    wait (sender_done);
    wait_drained(6000);
    check_count(COUNT_ACCEPTED, 1);
    check_count(COUNT_SENT, 1);
  endtask

  // A core reset alone while a unit streams out and the next is in the
  // engines. The program stream must stop at once and, after the table and
  // keys are written again, a new unit must come out intact.
  task automatic test_reset();
    logic [31:0] data;
    bring_up(3);
    send_good(0);
    send_good(1);
    wait (beats_out == 100);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    expected.delete();
    beats_out = 0;
    repeat (10) begin
      @(negedge clk_core);
      if (pg_axis_tvalid || rd_axis_tready) begin
        fail("port active in the core reset");
      end
    end
    rst_core_n = 1'b1;
    configure(3);
    ahb_read(12'h004, data);
    if (!data[0]) begin
      fail("STATUS.core_reset_seen clear after the core reset");
    end
    send_good(2);
    wait_drained(8000);
    check_count(COUNT_ACCEPTED, 1);
    check_count(COUNT_SENT, 1);
  endtask

  task automatic test_workload();
    int units;
    units = 8;
    bring_up(units);
    for (int record = 0; record < units; record++) begin
      send_good(record);
    end
    wait_drained(units * 6000);
    for (int index = 1; index < tlast_cycle.size(); index++) begin
      $display("TLAST interval %0d: %0d cycles", index, tlast_cycle[index] - tlast_cycle[index - 1]);
    end
    if (tlast_cycle.size() == units) begin
      $display("FIGURE unit_cycles %0d", tlast_cycle[units - 3] - tlast_cycle[units - 4]);
      for (int index = 1; index < units - 1; index++) begin
        if (tlast_cycle[index] - tlast_cycle[index - 1] != UNIT_CYCLES) begin
          fail($sformatf("TLAST interval %0d is %0d cycles, expected %0d", index,
                         tlast_cycle[index] - tlast_cycle[index - 1], UNIT_CYCLES));
        end
      end
    end
  endtask

  // Drops at the start in every cause, a drop at the end, and good units
  // between them to show that the order and the slots recover.
  task automatic test_drops();
    logic [127:0] header;
    logic [127:0] descriptor;
    bring_up(6);
    ahb_write(TABLE_ADDRESS + 12'(4 * SPARE_TAG), {8'd0, 12'h123, EMPTY_SLOT, EMPTY_SLOT});

    send_good(0);

    // generation mismatch at the start, record 1 pins and does not unpin
    header = with_generation(word(1, HEADER_WORD), ~word(1, HEADER_WORD)[75:64]);
    send_unit(1, header, BLOCKS, BLOCKS);

    send_good(2);

    // early TLAST on record 3, which pins and unpins
    send_unit(3, word(3, HEADER_WORD), 100, 100);

    // no key behind the spare tag
    header = with_generation(with_tag(word(4, HEADER_WORD), SPARE_TAG), 12'h123);
    send_unit(4, header, BLOCKS, BLOCKS);

    send_good(4);

    // missing TLAST on record 5 (pins), then 20 beats up to a TLAST
    send_unit(5, word(5, HEADER_WORD), BLOCKS + 20, BLOCKS + 20);

    // TLAST on the header beat of record 3
    send_unit(3, word(3, HEADER_WORD), 0, 0);

    send_good(2);
    wait_drained(40000);

    // generation changed while record 0 is in the engines
    send_unit(0, word(0, HEADER_WORD), BLOCKS, BLOCKS);
    repeat (1500) @(negedge clk_core);
    descriptor = word(0, DESCRIPTOR_WORD);
    ahb_write(TABLE_ADDRESS + 12'(4 * descriptor[39:32]), {8'd0, ~descriptor[63:52], descriptor[51:40]});
    repeat (6000 * 16 / SBOX_COLUMNS) @(negedge clk_core);
    ahb_write(TABLE_ADDRESS + 12'(4 * descriptor[39:32]), descriptor[31:0]);

    send_good(0);
    wait_drained(20000);

    check_count(COUNT_ACCEPTED, 11);
    check_count(COUNT_SENT, 5);
    check_count(COUNT_DROP_FRAMING, 3);
    check_count(COUNT_DROP_GENERATION, 1);
    check_count(COUNT_DROP_NO_KEY, 1);
    check_count(COUNT_DROP_END, 1);
    check_count(COUNT_RESYNC, 1);

    // record 1 pinned once, record 3 and 5 pins undone, record 2 unpins twice from 0
    check_pin_count(word(0, DESCRIPTOR_WORD)[39:32], 0);
    check_pin_count(word(1, DESCRIPTOR_WORD)[39:32], 1);
    check_pin_count(word(2, DESCRIPTOR_WORD)[39:32], 0);
    check_pin_count(word(3, DESCRIPTOR_WORD)[39:32], 0);
    check_pin_count(word(5, DESCRIPTOR_WORD)[39:32], 0);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "one";
    end
    if ($test$plusargs("stall")) begin
      stall_output = 1'b1;
    end
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    case (test)
      "one":      test_units(1);
      "three":    test_units(3);
      "workload": test_workload();
      "drops":    test_drops();
      "backlog":  test_backlog();
      "enable":   test_enable();
      "reset":    test_reset();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d units out, %0d errors", units_out, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Event trace, RTL only because a flattened netlist has no hierarchy
`ifndef NETLIST
  always @(negedge clk_core) begin
    if ($test$plusargs("events")) begin
      if (dut.header_taken)              $display("%0d header", cycle);
      if (dut.u_ctrl.decide)             $display("%0d decide", cycle);
      if (dut.inverse_unit_taken)        $display("%0d inverse start", cycle);
      if (dut.inverse_reads_done)        $display("%0d inverse reads done", cycle);
      if (dut.tweak_job_taken)           $display("%0d tweak job", cycle);
      if (dut.source_tweak_taken)        $display("%0d source tweak taken", cycle);
      if (dut.forward_unit_taken && dut.forward_unit_valid) $display("%0d forward start", cycle);
      if (dut.forward_unit_done)         $display("%0d forward done", cycle);
      if (dut.close_valid && dut.close_ready) $display("%0d close", cycle);
      if (dut.close_done)                $display("%0d close done", cycle);
      if (dut.send_taken)                $display("%0d send", cycle);
      if (dut.sent)                      $display("%0d sent", cycle);
      if (pg_axis_tvalid && pg_axis_tready && beats_out % (BLOCKS + 1) == 0) $display("%0d header out", cycle);
      if (rd_axis_tvalid && rd_axis_tready && rd_axis_tlast) $display("%0d last beat in", cycle);
    end
  end
`endif

  // Watchdog
  initial begin
    #2_000_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
