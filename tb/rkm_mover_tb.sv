// ----------------------------------------------------------------------
// rkm_mover_tb.sv    Self-checking top-level testbench of rkm_mover
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module rkm_mover_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  // Reference model count at SBOX_COLUMNS = 16: 129 pair slots of 32 cycles
  localparam int UNIT_CYCLES      = 4128;

  // Last unit of a burst: the forward engine has no next tweaks to fit in
  localparam int LAST_UNIT_CYCLES = 4096;

  localparam int RECORDS          = 12;
  localparam int RECORD_WORDS     = 784;
  localparam int UNIT_BEATS       = 257;
  localparam int CORE_RESET_MIN   = 8;
  localparam int FABRIC_RESET_MIN = 16;

  // The key and purge ports take their first transfer this many edges
  // after the first edge that samples rst_core_n high (edge 261)
  localparam int READY_EDGE       = 260;
  localparam int MAX_UNITS        = 256;
  localparam int MAX_ERRORS       = 10;

  localparam logic [11:0] A_CTRL         = 12'h000;
  localparam logic [11:0] A_STATUS       = 12'h004;
  localparam logic [11:0] A_CORE_STATUS  = 12'h008;
  localparam logic [11:0] A_PIN_REPAIR   = 12'h00C;
  localparam logic [11:0] A_PURGE_CANCEL = 12'h010;
  localparam logic [11:0] A_COUNT        = 12'h100;
  localparam logic [11:0] A_TABLE        = 12'h400;

  localparam int COUNTERS         = 11;
  localparam int C_ACCEPTED       = 0;
  localparam int C_SENT           = 1;
  localparam int C_FRAMING        = 2;
  localparam int C_GEN_START      = 3;
  localparam int C_NO_KEY         = 4;
  localparam int C_GEN_END        = 5;
  localparam int C_RESYNC         = 6;
  localparam int C_PURGED         = 7;
  localparam int C_KEYS           = 8;
  localparam int C_KEYS_DISCARDED = 9;
  localparam int C_CANCELLED      = 10;

  localparam int S_PIN_SATURATED  = 0;
  localparam int S_UNPIN_ZERO     = 1;
  localparam int S_FRAMING        = 2;
  localparam int S_KEY_ORDER      = 3;
  localparam int S_KEY_FORMAT     = 4;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum int {
    O_PENDING,
    O_SENT,
    O_FRAMING,
    O_GEN_START,
    O_NO_KEY,
    O_GEN_END,
    O_SWALLOWED,
    O_LOST
  } outcome_t;

  typedef struct {
    int           record;
    logic [127:0] header;
    int           last_beat;
    bit           drop_end;
    outcome_t     outcome;
    longint       accept_edge;
    longint       output_edge;
    longint       tlast_edge;
    int           mismatches;
  } unit_t;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;

  logic         rd_axis_tvalid;
  wire          rd_axis_tready;
  logic [127:0] rd_axis_tdata;
  logic         rd_axis_tlast;

  wire          pg_axis_tvalid;
  logic         pg_axis_tready;
  wire  [127:0] pg_axis_tdata;
  wire          pg_axis_tlast;

  logic         key_valid;
  wire          key_ready;
  logic [63:0]  key_data;
  logic [5:0]   key_slot;
  logic         key_kind;
  logic         key_last;

  logic         purge_valid;
  wire          purge_ready;
  logic [7:0]   purge_tag;
  wire          purge_done_valid;
  logic         purge_done_ready;
  wire  [7:0]   purge_done_tag;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // The bench is the only other slave, and can hold HREADY low
  logic other_slave_waits = 1'b0;
  wire  other_slave_waits_pin;

  assign ahb_hready = ahb_hreadyout && !other_slave_waits_pin;

  // The bench drives its inputs from processes that wake on a clock edge,
  // and the simulator can let such an assignment reach flip-flops clocked
  // by that same edge. Every input therefore reaches the design a little
  // later, and the monitors sample these delayed copies, as the design does.
  localparam realtime INPUT_DELAY = 0.1;

  wire           rd_axis_tvalid_pin;
  wire  [127:0]  rd_axis_tdata_pin;
  wire           rd_axis_tlast_pin;
  wire           pg_axis_tready_pin;
  wire           key_valid_pin;
  wire  [63:0]   key_data_pin;
  wire  [5:0]    key_slot_pin;
  wire           key_kind_pin;
  wire           key_last_pin;
  wire           purge_valid_pin;
  wire  [7:0]    purge_tag_pin;
  wire           purge_done_ready_pin;
  wire           ahb_hsel_pin;
  wire  [11:0]   ahb_haddr_pin;
  wire  [1:0]    ahb_htrans_pin;
  wire           ahb_hwrite_pin;
  wire  [2:0]    ahb_hsize_pin;
  wire  [31:0]   ahb_hwdata_pin;

  assign #INPUT_DELAY rd_axis_tvalid_pin     = rd_axis_tvalid;
  assign #INPUT_DELAY rd_axis_tdata_pin      = rd_axis_tdata;
  assign #INPUT_DELAY rd_axis_tlast_pin      = rd_axis_tlast;
  assign #INPUT_DELAY pg_axis_tready_pin     = pg_axis_tready;
  assign #INPUT_DELAY key_valid_pin          = key_valid;
  assign #INPUT_DELAY key_data_pin           = key_data;
  assign #INPUT_DELAY key_slot_pin           = key_slot;
  assign #INPUT_DELAY key_kind_pin           = key_kind;
  assign #INPUT_DELAY key_last_pin           = key_last;
  assign #INPUT_DELAY purge_valid_pin        = purge_valid;
  assign #INPUT_DELAY purge_tag_pin          = purge_tag;
  assign #INPUT_DELAY purge_done_ready_pin   = purge_done_ready;
  assign #INPUT_DELAY ahb_hsel_pin           = ahb_hsel;
  assign #INPUT_DELAY ahb_haddr_pin          = ahb_haddr;
  assign #INPUT_DELAY ahb_htrans_pin         = ahb_htrans;
  assign #INPUT_DELAY ahb_hwrite_pin         = ahb_hwrite;
  assign #INPUT_DELAY ahb_hsize_pin          = ahb_hsize;
  assign #INPUT_DELAY ahb_hwdata_pin         = ahb_hwdata;
  assign #INPUT_DELAY other_slave_waits_pin  = other_slave_waits;

  rkm_mover dut (
    .clk_core         (clk_core),
    .clk_fabric       (clk_fabric),
    .rst_core_n       (rst_core_n),
    .rst_fabric_n     (rst_fabric_n),
    .rd_axis_tvalid   (rd_axis_tvalid_pin),
    .rd_axis_tready   (rd_axis_tready),
    .rd_axis_tdata    (rd_axis_tdata_pin),
    .rd_axis_tlast    (rd_axis_tlast_pin),
    .pg_axis_tvalid   (pg_axis_tvalid),
    .pg_axis_tready   (pg_axis_tready_pin),
    .pg_axis_tdata    (pg_axis_tdata),
    .pg_axis_tlast    (pg_axis_tlast),
    .key_valid        (key_valid_pin),
    .key_ready        (key_ready),
    .key_data         (key_data_pin),
    .key_slot         (key_slot_pin),
    .key_kind         (key_kind_pin),
    .key_last         (key_last_pin),
    .purge_valid      (purge_valid_pin),
    .purge_ready      (purge_ready),
    .purge_tag        (purge_tag_pin),
    .purge_done_valid (purge_done_valid),
    .purge_done_ready (purge_done_ready_pin),
    .purge_done_tag   (purge_done_tag),
    .ahb_hsel         (ahb_hsel_pin),
    .ahb_haddr        (ahb_haddr_pin),
    .ahb_htrans       (ahb_htrans_pin),
    .ahb_hwrite       (ahb_hwrite_pin),
    .ahb_hsize        (ahb_hsize_pin),
    .ahb_hwdata       (ahb_hwdata_pin),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  real    core_period_ns   = 0.909;
  real    fabric_period_ns = 2.5;
  longint core_edge        = 0;
  longint fabric_edge      = 0;
  int     seed             = 1;
  string  test_name        = "workload";

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_core = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk_core = 1'b1;
      #(high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  // The fabric clock starts at a seed-dependent phase, and the two
  // periods are not commensurate, so the phase walks through the run.
  initial begin : fabric_clock
    int seed_value;
    int phase_ps;
    int period_ps;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    if (!$value$plusargs("fabric_phase_ps=%d", phase_ps))
      phase_ps = 130 + (seed_value * 773) % 2200;
    period_ps = int'(fabric_period_ns * 1000.0);
    clk_fabric = 1'b0;
    #(phase_ps / 1000.0);
    forever begin
      #((period_ps / 2) / 1000.0) clk_fabric = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) clk_fabric = 1'b0;
    end
  end

  // Read at a rising edge, each counter gives the index of that edge
  always @(posedge clk_core)   core_edge   <= core_edge + 1;
  always @(posedge clk_fabric) fabric_edge <= fabric_edge + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // ====================================================================
  // Reporting and random numbers
  // ====================================================================

  int errors     = 0;
  int max_errors = MAX_ERRORS;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH ERROR [%s] core cycle %0d, %0t: %s", test_name, core_edge, $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%s] core cycle %0d: %s", test_name, core_edge, text);
  endfunction

  // Own generator, so that a run repeats under any simulator seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_block();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ====================================================================
  // Unit vectors
  // ====================================================================

  logic [127:0] vectors [0:RECORDS*RECORD_WORDS-1];

  function automatic logic [127:0] vector_word(input int record, input int offset);
    return vectors[record * RECORD_WORDS + offset];
  endfunction

  function automatic logic [127:0] record_header(input int record);
    return vector_word(record, 0);
  endfunction

  function automatic logic [127:0] record_descriptor(input int record);
    return vectors[record * RECORD_WORDS + 1];
  endfunction

  function automatic logic [23:0] record_entry(input int record);
    logic [127:0] word;
    word = record_descriptor(record);
    return word[23:0];
  endfunction

  function automatic int record_tag(input int record);
    logic [127:0] word;
    word = record_descriptor(record);
    return int'(word[39:32]);
  endfunction

  function automatic int record_source(input int record);
    logic [127:0] word;
    word = record_descriptor(record);
    return int'(word[45:40]);
  endfunction

  function automatic int record_destination(input int record);
    logic [127:0] word;
    word = record_descriptor(record);
    return int'(word[51:46]);
  endfunction

  function automatic int record_generation(input int record);
    logic [127:0] word;
    word = record_descriptor(record);
    return int'(word[63:52]);
  endfunction

  function automatic int record_index(input int record);
    logic [127:0] word;
    word = record_descriptor(record);
    return int'(word[79:72]);
  endfunction

  function automatic logic [23:0] entry_of(input int generation, input int destination,
                                           input int source);
    return {generation[11:0], destination[5:0], source[5:0]};
  endfunction

  function automatic bit is_record_slot(input int slot);
    for (int record = 0; record < RECORDS; record++)
      if (record_source(record) == slot || record_destination(record) == slot)
        return 1;
    return 0;
  endfunction

  // Slots that no record uses, for keys that no unit names
  function automatic int spare_slot(input int n);
    int found;
    found = 0;
    for (int slot = 0; slot < 64; slot++) begin
      if (!is_record_slot(slot)) begin
        if (found == n)
          return slot;
        found++;
      end
    end
    return 63;
  endfunction

  function automatic bit is_record_tag(input int tag);
    for (int record = 0; record < RECORDS; record++)
      if (record_tag(record) == tag)
        return 1;
    return 0;
  endfunction

  // The n-th tag that no record uses, counted up from `from`
  function automatic int free_tag(input int from, input int n);
    int found;
    found = 0;
    for (int tag = from; tag < from + 256; tag++) begin
      if (!is_record_tag(tag % 256)) begin
        if (found == n)
          return tag % 256;
        found++;
      end
    end
    return 0;
  endfunction

  // which: 0 source data, 1 source tweak, 2 destination data, 3 destination tweak
  function automatic logic [255:0] record_key(input int record, input int which);
    return {vector_word(record, 3 + 2 * which), vector_word(record, 2 + 2 * which)};
  endfunction

  function automatic logic [127:0] record_input(input int record, input int block);
    return vector_word(record, 16 + block);
  endfunction

  function automatic logic [127:0] record_output(input int record, input int block);
    return vector_word(record, 272 + block);
  endfunction

  function automatic int header_tag(input logic [127:0] header);
    return int'(header[83:76]);
  endfunction

  function automatic int header_generation(input logic [127:0] header);
    return int'(header[75:64]);
  endfunction

  function automatic logic [127:0] header_with(input logic [127:0] header, input int tag,
                                               input int generation, input int pin, input int unpin);
    logic [127:0] result;
    result = header;
    if (tag >= 0)        result[83:76] = tag[7:0];
    if (generation >= 0) result[75:64] = generation[11:0];
    if (pin >= 0)        result[84]    = pin[0];
    if (unpin >= 0)      result[85]    = unpin[0];
    return result;
  endfunction

  task automatic load_vectors();
    for (int index = 0; index < RECORDS * RECORD_WORDS; index++)
      vectors[index] = '0;
    $readmemh("tests/cases/rkm_units.hex", vectors);
    for (int record = 0; record < RECORDS; record++) begin
      if (record_index(record) != record
          || record_tag(record) != header_tag(record_header(record))
          || record_generation(record) != header_generation(record_header(record))
          || record_entry(record)[5:0] != record_source(record)
          || record_key(record, 0) == '0)
        fail($sformatf("unit vectors: record %0d is malformed or missing", record));
    end
  endtask

  // ====================================================================
  // Bench models of the core state
  // ====================================================================

  bit           key_data_flag   [0:63];
  bit           key_tweak_flag  [0:63];
  logic [255:0] key_data_value  [0:63];
  logic [255:0] key_tweak_value [0:63];

  logic [23:0]  table_low   [0:255];
  int           table_count [0:255];

  int unsigned  counter_model [0:COUNTERS-1];
  logic [4:0]   status_model;
  bit           enable_model;
  bit           reset_seen_model;

  function automatic void clear_core_model();
    for (int slot = 0; slot < 64; slot++) begin
      key_data_flag[slot]  = 1'b0;
      key_tweak_flag[slot] = 1'b0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      table_low[tag]   = '0;
      table_count[tag] = 0;
    end
    for (int index = 0; index < COUNTERS; index++)
      counter_model[index] = 0;
    status_model = '0;
  endfunction

  function automatic void pin_tag(input int tag);
    if (table_count[tag] >= 254) begin
      table_count[tag] = 255;
      status_model[S_PIN_SATURATED] = 1'b1;
    end else begin
      table_count[tag]++;
    end
  endfunction

  // Unpin and undo alike
  function automatic void unpin_tag(input int tag);
    if (table_count[tag] == 0)
      status_model[S_UNPIN_ZERO] = 1'b1;
    else if (table_count[tag] == 255)
      status_model[S_PIN_SATURATED] = 1'b1;
    else
      table_count[tag]--;
  endfunction

  function automatic bit slot_holds_key(input int slot);
    return key_data_flag[slot] && key_tweak_flag[slot];
  endfunction

  // ====================================================================
  // Resets
  // ====================================================================

  // Edge indices: the first edge of each clock after the reset pin fell
  // or rose. A rise older than the fall means the pin is still low.
  longint core_fall          = 0;
  longint core_rise          = -1;
  longint fabric_fall        = 0;
  longint fabric_rise        = -1;
  int     core_resets        = 0;
  int     fabric_resets      = 0;
  bit     core_checks        = 0;
  bit     fabric_checks      = 0;
  bit     core_ready_known   = 0;
  longint core_ready_edge    = -1;
  realtime core_ready_time   = 0;
  bit     core_ready_missing = 0;

  function automatic bit core_reset_zone(input longint cycle);
    return cycle >= core_fall && (core_rise < core_fall || cycle <= core_rise + 4);
  endfunction

  function automatic bit core_reset_held(input longint cycle);
    return cycle >= core_fall + 3 && (core_rise < core_fall || cycle <= core_rise + 4);
  endfunction

  function automatic bit core_sweeping(input longint cycle);
    return cycle >= core_fall + 3 && (core_rise < core_fall || cycle < core_rise + READY_EDGE);
  endfunction

  function automatic bit fabric_reset_zone(input longint cycle);
    return cycle >= fabric_fall && (fabric_rise < fabric_fall || cycle <= fabric_rise + 4);
  endfunction

  // Edges at which the fabric logic takes an address phase
  function automatic bit fabric_takes(input longint cycle);
    return !fabric_reset_zone(cycle) || (fabric_rise > fabric_fall && cycle == fabric_rise + 4);
  endfunction

  function automatic bit fabric_reset_held(input longint cycle);
    return cycle >= fabric_fall + 3 && (fabric_rise < fabric_fall || cycle <= fabric_rise + 4);
  endfunction

  // ====================================================================
  // Unit bookkeeping
  // ====================================================================

  unit_t  units [0:MAX_UNITS-1];
  int     unit_count      = 0;
  int     output_cursor   = 0;
  int     lookup_unit [$];
  longint lookup_due  [$];
  longint header_edges [$];
  int     units_out       = 0;
  longint tlast_edges [$];

  // Headers must not be taken from this edge on while enable is clear
  bit     headers_blocked      = 1;
  longint headers_blocked_from = 0;

  function automatic void block_headers(input longint from_edge);
    if (!headers_blocked || from_edge < headers_blocked_from) begin
      headers_blocked      = 1;
      headers_blocked_from = from_edge;
    end
  endfunction

  function automatic void trace_unit(input int index);
    if ($test$plusargs("trace_units"))
      note($sformatf("unit %0d record %0d accepted at %0d: outcome %s", index, units[index].record,
                     units[index].accept_edge, units[index].outcome.name()));
  endfunction

  function automatic void evaluate_unit(input int index);
    int           tag;
    int           source;
    int           destination;
    logic [127:0] header;
    header      = units[index].header;
    tag         = header_tag(header);
    source      = int'(table_low[tag][5:0]);
    destination = int'(table_low[tag][11:6]);
    counter_model[C_ACCEPTED]++;
    if (units[index].last_beat != UNIT_BEATS) begin
      units[index].outcome = O_FRAMING;
      counter_model[C_FRAMING]++;
      status_model[S_FRAMING] = 1'b1;
      if (units[index].last_beat == 0 || units[index].last_beat > UNIT_BEATS)
        counter_model[C_RESYNC]++;
      if (header[84]) begin
        pin_tag(tag);
        unpin_tag(tag);
      end
      return;
    end
    if (header[84])
      pin_tag(tag);
    if (header_generation(header) != int'(table_low[tag][23:12])) begin
      units[index].outcome = O_GEN_START;
      counter_model[C_GEN_START]++;
    end else if (!slot_holds_key(source) || !slot_holds_key(destination)) begin
      units[index].outcome = O_NO_KEY;
      counter_model[C_NO_KEY]++;
    end else if (units[index].drop_end) begin
      units[index].outcome = O_GEN_END;
      counter_model[C_GEN_END]++;
    end else begin
      units[index].outcome = O_SENT;
      if (key_data_value[source] !== record_key(units[index].record, 0)
          || key_tweak_value[source] !== record_key(units[index].record, 1)
          || key_data_value[destination] !== record_key(units[index].record, 2)
          || key_tweak_value[destination] !== record_key(units[index].record, 3))
        fail($sformatf("bench setup: unit %0d (record %0d) would run with keys other than its record's",
                       index, units[index].record));
    end
    if (header[85])
      unpin_tag(tag);
  endfunction

  function automatic int register_unit(input int record, input logic [127:0] header,
                                       input int last_beat, input bit drop_end,
                                       input bit swallowed, input longint cycle);
    int index;
    index = unit_count;
    if (index >= MAX_UNITS) begin
      fail("bench: too many units");
      return 0;
    end
    unit_count++;
    units[index].record      = record;
    units[index].header      = header;
    units[index].last_beat   = last_beat;
    units[index].drop_end    = drop_end;
    units[index].outcome     = swallowed ? O_SWALLOWED : O_PENDING;
    units[index].accept_edge = cycle;
    units[index].output_edge = -1;
    units[index].tlast_edge  = -1;
    units[index].mismatches  = 0;
    if (!swallowed) begin
      if (headers_blocked && cycle >= headers_blocked_from)
        fail($sformatf("header of unit %0d accepted while CTRL.enable is clear", index));
      if (header_edges.size() > 0 && cycle - header_edges[header_edges.size() - 1] < 9)
        fail($sformatf("header of unit %0d accepted %0d cycles after the previous header", index,
                       cycle - header_edges[header_edges.size() - 1]));
      lookup_unit.push_back(index);
      lookup_due.push_back(cycle + 1);
      header_edges.push_back(cycle);
      if (header_edges.size() > 8)
        void'(header_edges.pop_front());
    end
    return index;
  endfunction

  function automatic int next_output_unit();
    for (int index = output_cursor; index < unit_count; index++) begin
      if (units[index].outcome == O_SENT || units[index].outcome == O_PENDING)
        return index;
    end
    return -1;
  endfunction

  function automatic bit outputs_complete();
    for (int index = 0; index < unit_count; index++) begin
      if (units[index].outcome == O_PENDING)
        return 0;
      if (units[index].outcome == O_SENT && units[index].tlast_edge < 0)
        return 0;
    end
    return 1;
  endfunction

  // ====================================================================
  // Core-domain monitor
  // ====================================================================

  int           key_beat          = 0;
  bit           key_discarding    = 0;
  longint       key_first_edge    = -1;
  logic [255:0] key_assembly;
  bit           key_pending       = 0;
  longint       key_pending_edge;
  int           key_pending_slot;
  bit           key_pending_kind;
  logic [255:0] key_pending_value;
  longint       key_fourth_edges [$];

  int           pg_beat           = 0;
  int           beats_in_reset    = 0;
  int           pg_unit           = -1;
  bit           pg_stalled        = 0;
  logic [127:0] pg_stalled_data;
  bit           pg_stalled_last;

  bit           purge_outstanding = 0;
  int           purge_waiting_tag = 0;
  bit           purge_must_wait   = 0;
  bit           purge_cancelling  = 0;
  bit           purge_done_stalled = 0;
  logic [7:0]   purge_done_stalled_tag;
  longint       purge_idle_from   = 0;
  longint       purge_accept_edge = -1;
  longint       purge_rise_edge   = -1;
  longint       purge_done_edge   = -1;
  int           purges_done       = 0;

  function automatic void check_reset_rules(input longint cycle);
    if (core_reset_held(cycle)) begin
      if (pg_axis_tvalid)   fail("pg_axis_tvalid high during core reset");
      if (purge_done_valid) fail("purge_done_valid high during core reset");
    end
    if (core_sweeping(cycle)) begin
      if (rd_axis_tready) fail("rd_axis_tready high while the core is not ready");
      if (key_ready)      fail("key_ready high while the core is not ready");
      if (purge_ready)    fail("purge_ready high while the core is not ready");
    end
    if (!core_ready_known && core_rise > core_fall && cycle >= core_rise + READY_EDGE) begin
      if (purge_ready && !purge_outstanding) begin
        if (cycle != core_rise + READY_EDGE)
          fail($sformatf("core ready on edge %0d after the core reset, expected %0d",
                         cycle - core_rise + 1, READY_EDGE + 1));
        core_ready_known = 1;
        core_ready_edge  = cycle;
        core_ready_time  = $realtime;
        purge_idle_from  = cycle - 1;
      end else if (cycle > core_rise + READY_EDGE + 100 && !core_ready_missing) begin
        core_ready_missing = 1;
        fail("core not ready 100 cycles after the end of the sweep");
      end
    end
  endfunction

  function automatic bit in_lookup_window(input longint cycle);
    foreach (header_edges[index])
      if (cycle - header_edges[index] >= 1 && cycle - header_edges[index] <= 3)
        return 1;
    return 0;
  endfunction

  function automatic void key_monitor(input longint cycle);
    bit expected;
    if (core_reset_zone(cycle)) begin
      key_beat       = 0;
      key_pending    = 0;
      key_discarding = 0;
      return;
    end

    // First three beats never wait, the fourth waits out a lookup
    if (core_ready_known && !core_sweeping(cycle) && !key_discarding) begin
      expected = key_beat != 3 || !in_lookup_window(cycle);
      if (key_ready !== expected)
        fail($sformatf("key_ready %0b before beat %0d of a key write, expected %0b", key_ready,
                       key_beat + 1, expected));
    end

    if (key_pending && key_pending_edge == cycle) begin
      key_pending = 0;
      if ($test$plusargs("trace_units"))
        note($sformatf("key write completes: slot %0d kind %0d", key_pending_slot, key_pending_kind));
      if (!key_pending_kind) begin
        key_data_value[key_pending_slot] = key_pending_value;
        key_data_flag[key_pending_slot]  = 1'b1;
        key_tweak_flag[key_pending_slot] = 1'b0;
        counter_model[C_KEYS]++;
      end else if (!key_tweak_flag[key_pending_slot]) begin
        key_tweak_value[key_pending_slot] = key_pending_value;
        key_tweak_flag[key_pending_slot]  = 1'b1;
        counter_model[C_KEYS]++;
      end else begin
        counter_model[C_KEYS_DISCARDED]++;
        status_model[S_KEY_ORDER] = 1'b1;
      end
    end
    if (key_valid_pin && key_ready && $test$plusargs("trace_keys"))
      note($sformatf("key beat %0d last %0b slot %0d kind %0b discarding %0b", key_beat + 1,
                     key_last_pin, key_slot_pin, key_kind_pin, key_discarding));
    if (key_valid_pin && key_ready && key_first_edge < 0)
      key_first_edge = cycle;
    if (key_valid_pin && key_ready && key_discarding) begin
      if (key_last_pin)
        key_discarding = 0;
    end else if (key_valid_pin && key_ready) begin
      if (key_beat < 4)
        key_assembly[key_beat * 64 +: 64] = key_data_pin;
      key_beat++;
      if (!key_last_pin && key_beat == 4) begin
        counter_model[C_KEYS_DISCARDED]++;
        status_model[S_KEY_FORMAT] = 1'b1;
        key_discarding = 1;
        key_beat       = 0;
      end else if (key_last_pin) begin
        if (key_beat == 4) begin
          if (in_lookup_window(cycle))
            fail("key write accepted with its write on edges 2 to 4 of a lookup");
          key_pending       = 1;
          key_pending_edge  = cycle + 1;
          key_pending_slot  = int'(key_slot_pin);
          key_pending_kind  = key_kind_pin;
          key_pending_value = key_assembly;
          key_fourth_edges.push_back(cycle);
          if (key_fourth_edges.size() > 8)
            void'(key_fourth_edges.pop_front());
        end else begin
          counter_model[C_KEYS_DISCARDED]++;
          status_model[S_KEY_FORMAT] = 1'b1;
        end
        key_beat = 0;
      end
    end
  endfunction

  function automatic void lookup_monitor(input longint cycle);
    while (lookup_due.size() > 0 && lookup_due[0] <= cycle) begin
      evaluate_unit(lookup_unit[0]);
      trace_unit(lookup_unit[0]);
      void'(lookup_unit.pop_front());
      void'(lookup_due.pop_front());
    end
  endfunction

  function automatic void program_beat(input longint cycle);
    logic [127:0] expected;
    int           index;
    if (pg_beat == 0) begin
      index = next_output_unit();
      if (pg_axis_tlast)
        fail("TLAST on a header beat of the program stream");
      if (index < 0) begin
        fail($sformatf("program stream unit with no unit expected, header %h", pg_axis_tdata));
      end else if (units[index].outcome == O_PENDING) begin
        fail($sformatf("program stream unit before the lookup of unit %0d", index));
      end else if (pg_axis_tdata !== units[index].header) begin
        fail($sformatf("program stream header %h, expected unit %0d (record %0d) header %h",
                       pg_axis_tdata, index, units[index].record, units[index].header));
        index = -1;
      end
      if (index >= 0) begin
        units[index].output_edge = cycle;
        output_cursor = index + 1;
      end
      pg_unit = index;
      pg_beat = 1;
      return;
    end
    if (pg_unit >= 0) begin
      expected = record_output(units[pg_unit].record, pg_beat - 1);
      if (pg_axis_tdata !== expected) begin
        if (units[pg_unit].mismatches == 0)
          fail($sformatf("unit %0d (record %0d) block %0d: expected %h, seen %h",
                         pg_unit, units[pg_unit].record, pg_beat - 1, expected, pg_axis_tdata));
        units[pg_unit].mismatches++;
      end
    end
    if (pg_axis_tlast !== (pg_beat == 256))
      fail($sformatf("program stream TLAST %0b on data beat %0d", pg_axis_tlast, pg_beat));
    if (pg_beat == 256 || pg_axis_tlast) begin
      tlast_edges.push_back(cycle);
      units_out++;
      counter_model[C_SENT]++;
      if (pg_unit >= 0) begin
        units[pg_unit].tlast_edge = cycle;
        if (units[pg_unit].mismatches > 1)
          note($sformatf("unit %0d had %0d wrong blocks", pg_unit, units[pg_unit].mismatches));
      end
      pg_beat = 0;
      pg_unit = -1;
    end else begin
      pg_beat++;
    end
  endfunction

  function automatic void program_monitor(input longint cycle);
    if (core_reset_zone(cycle)) begin
      pg_stalled = 0;
      pg_beat    = 0;
      pg_unit    = -1;
      return;
    end
    if (pg_stalled) begin
      if (!pg_axis_tvalid)
        fail("pg_axis_tvalid fell before pg_axis_tready");
      else if (pg_axis_tdata !== pg_stalled_data || pg_axis_tlast !== pg_stalled_last)
        fail("program stream beat changed while stalled");
    end
    if (pg_axis_tvalid && pg_axis_tready_pin) begin
      program_beat(cycle);
      if (!rst_fabric_n)
        beats_in_reset++;
    end
    pg_stalled      = pg_axis_tvalid && !pg_axis_tready_pin;
    pg_stalled_data = pg_axis_tdata;
    pg_stalled_last = pg_axis_tlast;
  endfunction

  function automatic void purge_monitor(input longint cycle);
    if (core_reset_zone(cycle)) begin
      purge_done_stalled = 0;
      return;
    end
    if (purge_done_stalled) begin
      if (!purge_done_valid)
        fail("purge_done_valid fell before purge_done_ready");
      else if (purge_done_tag !== purge_done_stalled_tag)
        fail("purge_done_tag changed while stalled");
    end
    if (purge_done_valid) begin
      if (!purge_done_stalled) begin
        purge_rise_edge = cycle;
        if (purge_outstanding && cycle < purge_accept_edge + 3)
          fail($sformatf("purge_done_valid %0d cycles after the purge request", cycle -
                         purge_accept_edge));
      end
      if (!purge_outstanding)
        fail("purge_done_valid with no purge outstanding");
      else if (int'(purge_done_tag) != purge_waiting_tag)
        fail($sformatf("purge_done_tag %0d, outstanding purge of tag %0d", purge_done_tag,
                       purge_waiting_tag));
      if (purge_must_wait && !purge_done_stalled)
        fail($sformatf("purge of tag %0d acknowledged while it must wait", purge_waiting_tag));
    end
    if (core_ready_known && !core_sweeping(cycle)) begin
      if (purge_outstanding && purge_ready && !purge_cancelling)
        fail("purge_ready high while a purge is outstanding");
      if (!purge_outstanding && !purge_ready && cycle > purge_idle_from && !purge_cancelling)
        fail("purge_ready low with no purge outstanding");
    end
    if (purge_done_valid && purge_done_ready_pin) begin
      purge_outstanding = 0;
      purges_done++;
      counter_model[C_PURGED]++;
      purge_done_edge = cycle;
      purge_idle_from = cycle;
    end
    purge_done_stalled     = purge_done_valid && !purge_done_ready_pin;
    purge_done_stalled_tag = purge_done_tag;
    if (purge_valid_pin && purge_ready) begin
      purge_outstanding = 1;
      purge_waiting_tag = int'(purge_tag_pin);
      purge_accept_edge = cycle;
    end
  endfunction

  always @(posedge clk_core) begin : core_monitor
    longint cycle;
    cycle = core_edge;
    if (core_checks) begin
      check_reset_rules(cycle);
      key_monitor(cycle);
      lookup_monitor(cycle);
      program_monitor(cycle);
      purge_monitor(cycle);
    end
  end

  // ====================================================================
  // Fabric-domain monitor
  // ====================================================================

  bit ahb_data_phase  = 0;
  bit ahb_error_first = 0;

  always @(posedge clk_fabric) begin : fabric_monitor
    longint cycle;
    cycle = fabric_edge;
    if ($test$plusargs("trace_ahb"))
      note($sformatf("fabric %0d: hsel %0b htrans %0d haddr %h hready %0b hreadyout %0b hresp %0b hrdata %h",
                     cycle, ahb_hsel_pin, ahb_htrans_pin, ahb_haddr_pin, ahb_hready, ahb_hreadyout,
                     ahb_hresp, ahb_hrdata));
    if (fabric_checks) begin
      if (fabric_reset_held(cycle) && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0))
        fail("AHB not at HREADYOUT high, OKAY and HRDATA zero during fabric reset");

      // The edge that ends the zone already takes an address phase
      if (!fabric_takes(cycle)) begin
        ahb_data_phase  = 0;
        ahb_error_first = 0;
      end else begin
        if (fabric_reset_zone(cycle)) begin
          ahb_data_phase  = 0;
          ahb_error_first = 0;
        end else if (ahb_error_first) begin
          if (!(ahb_hreadyout && ahb_hresp))
            fail("AHB ERROR response not held for its second cycle");
          ahb_error_first = 0;
        end else if (ahb_data_phase) begin
          if (!ahb_hreadyout && ahb_hresp)
            ahb_error_first = 1;
          else if (ahb_hreadyout && ahb_hresp)
            fail("AHB ERROR response without its first cycle");
        end else if (!ahb_hreadyout || ahb_hresp) begin
          fail("AHB response outside a data phase");
        end
        if (ahb_hreadyout)
          ahb_data_phase = 0;
        if (ahb_hsel_pin && ahb_htrans_pin[1] && ahb_hready)
          ahb_data_phase = 1;
      end
    end
  end

  // ====================================================================
  // Stream sinks
  // ====================================================================

  int pg_ready_percent    = 100;
  bit pg_hold             = 0;
  int done_ready_percent  = 100;
  bit done_hold           = 0;

  always @(posedge clk_core) begin
    pg_axis_tready   <= !pg_hold && (pg_ready_percent >= 100 || random_below(100) < pg_ready_percent);
    purge_done_ready <= !done_hold && (done_ready_percent >= 100 || random_below(100) < done_ready_percent);
  end

  // ====================================================================
  // Read stream driver
  // ====================================================================

  bit rd_resync      = 0;
  bit rd_busy        = 0;
  bit rd_header_due  = 0;
  int rd_gap_percent = 0;

  int           rd_queue_record [$];
  logic [127:0] rd_queue_header [$];
  int           rd_queue_last   [$];
  bit           rd_queue_drop   [$];
  int           rd_queue_gap    [$];

  // Drives one beat and waits for its handshake
  task automatic rd_beat(input logic [127:0] data, input bit last, input bit must_take,
                         input int resets, output bit aborted, output longint cycle);
    aborted = 0;
    cycle    = -1;
    rd_axis_tvalid <= 1'b1;
    rd_axis_tdata  <= data;
    rd_axis_tlast  <= last;
    forever begin
      @(posedge clk_core);
      if (core_resets != resets || !rst_core_n) begin
        aborted = 1;
        rd_axis_tvalid <= 1'b0;
        return;
      end
      if (rd_axis_tready && rd_axis_tvalid_pin) begin
        cycle = core_edge;
        rd_axis_tvalid <= 1'b0;
        return;
      end
      if (must_take && core_ready_known && rd_axis_tvalid_pin)
        fail("data beat of a unit, or a beat to discard, not taken");
    end
  endtask

  task automatic rd_idle(input int cycles);
    rd_axis_tvalid <= 1'b0;
    rd_axis_tdata  <= random_block();
    repeat (cycles) @(posedge clk_core);
  endtask

  // Header presented and taken; registers the unit
  task automatic unit_header(input int record, input logic [127:0] header, input int last_beat,
                             input bit drop_end, input int resets, output int index,
                             output bit aborted);
    longint cycle;
    bit     swallowed;
    swallowed = rd_resync;
    index     = -1;
    rd_beat(header, last_beat == 1, swallowed, resets, aborted, cycle);
    if (aborted) begin
      rd_header_due = 0;
      return;
    end
    index = register_unit(record, header, last_beat, drop_end, swallowed, cycle);
    rd_header_due = 0;
    if (swallowed && last_beat == 1)
      rd_resync = 0;
  endtask

  // Data beats after the header. The bench follows the receiver: beats
  // after a missing TLAST on beat 257 are discarded up to the next TLAST.
  task automatic unit_body(input int index, input int resets, output bit aborted);
    int           beats;
    int           last_beat;
    int           record;
    bit           swallowed;
    bit           last;
    logic [127:0] data;
    longint       cycle;
    aborted   = 0;
    last_beat = units[index].last_beat;
    record    = units[index].record;
    swallowed = units[index].outcome == O_SWALLOWED;
    beats     = last_beat == 0 ? UNIT_BEATS : last_beat;
    if (last_beat == 1)
      return;
    for (int beat = 2; beat <= beats; beat++) begin
      if (rd_gap_percent > 0 && random_below(100) < rd_gap_percent)
        rd_idle(1 + random_below(3));
      data = beat <= UNIT_BEATS ? record_input(record, beat - 2) : random_block();
      last = beat == last_beat;
      rd_beat(data, last, 1, resets, aborted, cycle);
      if (aborted)
        return;
      if (last)
        rd_resync = 0;
      else if (!swallowed && beat == UNIT_BEATS)
        rd_resync = 1;
    end
  endtask

  task automatic send_unit(input int record, input logic [127:0] header, input int last_beat,
                           input bit drop_end, output int index);
    int resets;
    bit aborted;
    resets = core_resets;
    unit_header(record, header, last_beat, drop_end, resets, index, aborted);
    if (!aborted)
      unit_body(index, resets, aborted);
    if (aborted) begin
      rd_resync = 0;
      index = -1;
    end
  endtask

  // Index that the next queued unit will get once its header is taken
  function automatic int queue_index();
    return unit_count + int'(rd_header_due) + rd_queue_record.size();
  endfunction

  function automatic void queue_unit(input int record, input logic [127:0] header,
                                     input int last_beat, input bit drop_end, input int gap);
    rd_queue_record.push_back(record);
    rd_queue_header.push_back(header);
    rd_queue_last.push_back(last_beat);
    rd_queue_drop.push_back(drop_end);
    rd_queue_gap.push_back(gap);
  endfunction

  function automatic void queue_record(input int record);
    queue_unit(record, record_header(record), UNIT_BEATS, 0, 0);
  endfunction

  initial begin : stream_process
    int record;
    int gap;
    int index;
    logic [127:0] header;
    int last_beat;
    bit drop_end;
    forever begin
      @(posedge clk_core);
      if (rd_queue_record.size() > 0) begin
        rd_busy       = 1;
        rd_header_due = 1;
        record    = rd_queue_record.pop_front();
        header    = rd_queue_header.pop_front();
        last_beat = rd_queue_last.pop_front();
        drop_end  = rd_queue_drop.pop_front();
        gap       = rd_queue_gap.pop_front();
        if (gap > 0)
          rd_idle(gap);
        send_unit(record, header, last_beat, drop_end, index);
        rd_busy = rd_queue_record.size() > 0;
      end
    end
  end

  task automatic wait_accepted(input int index);
    while (unit_count <= index)
      @(posedge clk_core);
  endtask

  task automatic wait_stream_idle();
    while (rd_busy || rd_queue_record.size() > 0)
      @(posedge clk_core);
  endtask

  // ====================================================================
  // Key port driver
  // ====================================================================

  bit key_busy = 0;

  task automatic key_present(input logic [63:0] data, input int slot, input bit kind,
                             input bit last);
    key_valid <= 1'b1;
    key_data  <= data;
    key_slot  <= slot[5:0];
    key_kind  <= kind;
    key_last  <= last;
  endtask

  task automatic key_await(input int resets, output longint cycle);
    cycle = -1;
    forever begin
      @(posedge clk_core);
      if (core_resets != resets) begin
        key_valid <= 1'b0;
        return;
      end
      if (key_ready && key_valid_pin) begin
        cycle = core_edge;
        key_valid <= 1'b0;
        return;
      end
    end
  endtask

  // last_at: the beat that carries key_last (4 for a well-formed write).
  // Slot and kind are random on every beat but the fourth.
  task automatic key_send(input int slot, input bit kind, input logic [255:0] value,
                          input int last_at, input int first_beat, input int end_beat);
    int     resets;
    longint cycle;
    resets = core_resets;
    for (int beat = first_beat; beat < end_beat; beat++) begin
      key_present(beat < 4 ? value[beat * 64 +: 64] : {random_word(), random_word()},
                  beat == 3 ? slot : random_below(64), beat == 3 ? kind : random_word() % 2,
                  beat == last_at - 1);
      key_await(resets, cycle);
      if (cycle < 0)
        return;
    end
  endtask

  task automatic key_write(input int slot, input bit kind, input logic [255:0] value);
    while (key_busy)
      @(posedge clk_core);
    key_busy = 1;
    key_send(slot, kind, value, 4, 0, 4);
    key_busy = 0;
  endtask

  task automatic key_write_malformed(input int slot, input bit kind, input logic [255:0] value,
                                     input int last_at);
    while (key_busy)
      @(posedge clk_core);
    key_busy = 1;
    key_send(slot, kind, value, last_at, 0, last_at);
    key_busy = 0;
  endtask

  task automatic program_record_keys(input int record);
    key_write(record_source(record), 0, record_key(record, 0));
    key_write(record_source(record), 1, record_key(record, 1));
    key_write(record_destination(record), 0, record_key(record, 2));
    key_write(record_destination(record), 1, record_key(record, 3));
  endtask

  // ====================================================================
  // Purge driver
  // ====================================================================

  task automatic purge_request(input int tag);
    longint cycle;
    int     resets;
    resets = core_resets;
    purge_valid <= 1'b1;
    purge_tag   <= tag[7:0];
    forever begin
      @(posedge clk_core);
      if (core_resets != resets)
        break;
      if (purge_ready && purge_valid_pin)
        break;
    end
    purge_valid <= 1'b0;
  endtask

  task automatic wait_purge_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (purge_outstanding && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (purge_outstanding)
      fail($sformatf("%s: purge of tag %0d not acknowledged within %0d cycles", what,
                     purge_waiting_tag, limit));
  endtask

  // ====================================================================
  // AHB master
  // ====================================================================

  bit      ahb_busy = 0;
  int      ahb_data_cycles;
  longint  ahb_address_edge;
  realtime ahb_address_time;

  // Called at a fabric rising edge: address phase in the cycle that
  // follows, data phase until HREADYOUT. A fabric reset aborts it.
  task automatic ahb_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input logic [2:0] size, output logic [31:0] read_data, output bit error,
                         output bit aborted);
    int resets;
    int waited;
    resets    = fabric_resets;
    aborted   = 0;
    error     = 0;
    read_data = '0;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!(ahb_hready && ahb_hsel_pin && ahb_htrans_pin[1]) && fabric_resets == resets
               && waited < 3000);
    ahb_address_edge = fabric_edge;
    ahb_address_time = $realtime;

    // IDLE in the data phase, with the other fields left to chance
    ahb_hsel   <= random_word() % 2;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= 12'(random_word());
    ahb_hwrite <= random_word() % 2;
    ahb_hsize  <= 3'(random_word());
    ahb_hwdata <= write ? data : random_word();
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (fabric_resets != resets) begin
        // The bus master is reset too and drives new data
        ahb_hwdata <= random_word();
        aborted = 1;
        break;
      end
      waited++;
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        error     = ahb_hresp;
        break;
      end
      if (waited > 3000) begin
        fail($sformatf("AHB access to %h never completed", address));
        aborted = 1;
        break;
      end
    end
    ahb_data_cycles = waited;
  endtask

  task automatic ahb_acquire();
    while (ahb_busy)
      @(posedge clk_fabric);
    ahb_busy = 1;
  endtask

  // Fabric registers answer with no wait state, core accesses always wait
  function automatic bit core_access(input bit write, input logic [11:0] address);
    if (address == A_CORE_STATUS || address >= A_TABLE)
      return 1;
    if (address == A_PIN_REPAIR || address == A_PURGE_CANCEL)
      return write;
    if (address >= A_COUNT && address < A_COUNT + 12'(COUNTERS * 4))
      return !write;
    return 0;
  endfunction

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data,
                            output bit error, output bit aborted);
    ahb_acquire();
    @(posedge clk_fabric);
    ahb_now(write, address, data, size, read_data, error, aborted);
    ahb_busy = 0;
    if (!aborted && !error && fabric_checks && fabric_takes(ahb_address_edge)) begin
      if (core_access(write, address) && ahb_data_cycles < 2)
        fail($sformatf("core access to %h answered without a wait state", address));
      else if (!core_access(write, address) && ahb_data_cycles != 1)
        fail($sformatf("fabric access to %h took %0d data cycles", address, ahb_data_cycles));
    end
  endtask

  // Model effect of a write that ended OKAY
  function automatic void ahb_write_effect(input logic [11:0] address, input logic [31:0] data);
    if (address == A_CTRL) begin
      enable_model = data[0];
      if (!data[0])
        block_headers(core_edge + 6);
    end else if (address == A_STATUS) begin
      if (data[0])
        reset_seen_model = 0;
    end else if (address == A_CORE_STATUS) begin
      status_model = status_model & ~data[4:0];
    end else if (address == A_PIN_REPAIR) begin
      table_count[data[7:0]] = int'(data[15:8]);
    end else if (address >= A_TABLE) begin
      table_low[(address - A_TABLE) >> 2] = data[23:0];
    end
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    if (address == A_CTRL && data[0])
      headers_blocked = 0;
    ahb_access(1, address, data, SIZE_WORD, read_data, error, aborted);
    if (aborted || error)
      fail($sformatf("AHB write of %h to %h ended with %s", data, address,
                     aborted ? "a reset" : "ERROR"));
    else
      ahb_write_effect(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(0, address, 32'h0, SIZE_WORD, data, error, aborted);
    if (aborted || error)
      fail($sformatf("AHB read of %h ended with %s", address, aborted ? "a reset" : "ERROR"));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, address, expected,
                     mask));
  endtask

  // A write of zero to CTRL that the slave must not take: IDLE or BUSY
  // with HSEL high, or NONSEQ while another slave holds HREADY low
  task automatic ahb_not_taken(input logic [1:0] transfer, input bit ready);
    ahb_acquire();
    @(posedge clk_fabric);
    other_slave_waits <= !ready;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= transfer;
    ahb_haddr  <= A_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= SIZE_WORD;
    @(posedge clk_fabric);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0;
    @(posedge clk_fabric);
    other_slave_waits <= 1'b0;
    @(posedge clk_fabric);
    ahb_busy = 0;
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [2:0] size, input string what);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    ahb_access(write, address, 32'h0000_0000, size, data, error, aborted);
    if (!error)
      fail($sformatf("%s: %s of %h size %0d ended OKAY, expected ERROR", what,
                     write ? "write" : "read", address, size));
  endtask

  function automatic logic [31:0] table_model_word(input int tag);
    return {table_count[tag][7:0], table_low[tag]};
  endfunction

  task automatic program_table_entry(input int tag, input logic [23:0] low);
    ahb_write(A_TABLE + 12'(tag * 4), {8'h00, low});
  endtask

  task automatic pin_repair(input int tag, input int count);
    ahb_write(A_PIN_REPAIR, {16'h0, count[7:0], tag[7:0]});
  endtask

  task automatic set_enable(input bit enable);
    ahb_write(A_CTRL, {31'h0, enable});
  endtask

  // ====================================================================
  // Register and counter checks
  // ====================================================================

  task automatic check_counters(input string what, input int attempts);
    logic [31:0] value;
    bit          match;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      match = 1;
      for (int index = 0; index < COUNTERS; index++) begin
        ahb_read(A_COUNT + 12'(index * 4), value);
        if (value != counter_model[index])
          match = 0;
      end
      if (match)
        return;
      core_cycles(300);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      ahb_read(A_COUNT + 12'(index * 4), value);
      if (value != counter_model[index])
        fail($sformatf("%s: COUNT[%0d] reads %0d, bench counted %0d", what, index, value,
                       counter_model[index]));
    end
  endtask

  task automatic check_core_status(input string what);
    logic [31:0] expected;
    expected = {23'h0, purge_outstanding, 3'h0, status_model};
    ahb_expect(A_CORE_STATUS, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_table(input int tag, input string what);
    ahb_expect(A_TABLE + 12'(tag * 4), table_model_word(tag), 32'hFFFF_FFFF,
               $sformatf("%s, tag %0d", what, tag));
  endtask

  task automatic check_record_tables(input string what);
    for (int record = 0; record < RECORDS; record++)
      check_table(record_tag(record), what);
  endtask

  // Waits for every expected unit on the program stream, then for the
  // counters to agree with the bench
  task automatic wait_outputs(input string what, input int limit);
    int waited;
    wait_stream_idle();
    waited = 0;
    while (!outputs_complete() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!outputs_complete()) begin
      for (int index = 0; index < unit_count; index++) begin
        if (units[index].outcome == O_SENT && units[index].tlast_edge < 0) begin
          fail($sformatf("%s: unit %0d (record %0d) never left on the program stream", what,
                         index, units[index].record));
          break;
        end
      end
    end
  endtask

  task automatic settle(input string what, input int limit);
    wait_outputs(what, limit);
    core_cycles(40);
    check_counters(what, 20);
  endtask

  task automatic wait_core_ready(input string what);
    int waited;
    waited = 0;
    while (!core_ready_known && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!core_ready_known)
      fail($sformatf("%s: core never became ready", what));
  endtask

  // ====================================================================
  // Reset drivers
  // ====================================================================

  // Units, key writes and purges in flight are lost; the fabric clears
  // enable and records the reset
  function automatic void core_reset_effects();
    clear_core_model();
    for (int index = 0; index < unit_count; index++) begin
      if (units[index].outcome == O_PENDING
          || (units[index].outcome == O_SENT && units[index].tlast_edge < 0))
        units[index].outcome = O_LOST;
    end
    output_cursor = unit_count;
    lookup_unit.delete();
    lookup_due.delete();
    header_edges.delete();
    rd_resync         = 0;
    key_beat          = 0;
    key_pending       = 0;
    key_discarding    = 0;
    key_first_edge    = -1;
    purge_outstanding = 0;
    purge_must_wait   = 0;
    enable_model      = 0;
    reset_seen_model  = 1;
    core_ready_known  = 0;
    block_headers(core_edge);
  endfunction

  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    core_fall  = core_edge;
    core_resets++;
    core_reset_effects();
  endtask

  task automatic core_reset_release();
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    core_rise  = core_edge;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge clk_core);
    core_reset_release();
  endtask

  task automatic fabric_reset_assert();
    @(posedge clk_fabric);
    #(fabric_period_ns * 0.3);
    rst_fabric_n = 1'b0;
    fabric_fall  = fabric_edge;
    fabric_resets++;
    enable_model     = 0;
    reset_seen_model = 0;
    block_headers(core_edge + 16);
  endtask

  task automatic fabric_reset_release();
    #(fabric_period_ns * 0.3);
    rst_fabric_n = 1'b1;
    fabric_rise  = fabric_edge;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    fabric_reset_assert();
    repeat (cycles) @(posedge clk_fabric);
    fabric_reset_release();
  endtask

  // ====================================================================
  // Bring-up
  // ====================================================================

  task automatic program_all_keys();
    for (int record = 0; record < RECORDS; record++)
      program_record_keys(record);
  endtask

  task automatic program_all_tables();
    for (int record = 0; record < RECORDS; record++)
      program_table_entry(record_tag(record), record_entry(record));
  endtask

  task automatic bring_up();
    wait_core_ready("bring-up");
    fork
      program_all_keys();
      program_all_tables();
    join
    set_enable(1);
    ahb_expect(A_STATUS, 32'h2, 32'h2, "STATUS.core_ready after bring-up");
  endtask

  task automatic finish_checks(input string what);
    settle(what, 30000);
    check_core_status(what);
    check_record_tables(what);
    ahb_expect(A_CTRL, {31'h0, enable_model}, 32'hFFFF_FFFF, {what, ", CTRL"});
    ahb_expect(A_STATUS, {30'h0, core_ready_known, reset_seen_model}, 32'hFFFF_FFFF,
               {what, ", STATUS"});
  endtask

  // ====================================================================
  // Test: sustained workload
  // ====================================================================

  bit background_stop = 0;
  bit background_done = 1;

  task automatic test_workload(input bit stall, input int units_wanted);
    int     first_record;
    int     steady;
    longint interval;
    longint latency;
    first_record = stall ? seed % RECORDS : 0;
    bring_up();
    if (stall) begin
      pg_ready_percent   = 60 + random_below(30);
      rd_gap_percent     = 5;
      done_ready_percent = 50;
    end
    for (int count = 0; count < units_wanted; count++)
      queue_record((first_record + count) % RECORDS);
    if (stall) begin
      fork
        background_traffic();
      join_none
    end
    wait_outputs("workload", units_wanted * UNIT_CYCLES + 8000);
    background_stop = 1;
    while (!background_done)
      @(posedge clk_core);
    if (!stall) begin
      steady = 0;
      latency = tlast_edges.size() > 0 ? tlast_edges[0] - units[0].accept_edge : -1;
      note($sformatf("first unit: header to TLAST %0d cycles", latency));
      for (int index = 1; index < tlast_edges.size(); index++) begin
        interval = tlast_edges[index] - tlast_edges[index - 1];
        note($sformatf("TLAST interval %0d: %0d cycles", index, interval));
        if (index < tlast_edges.size() - 1) begin
          if (interval != UNIT_CYCLES)
            fail($sformatf("unit interval %0d cycles between units %0d and %0d, model %0d",
                           interval, index - 1, index, UNIT_CYCLES));
          steady = int'(interval);
        end else if (interval != LAST_UNIT_CYCLES) begin
          fail($sformatf("last unit interval %0d cycles, model %0d", interval, LAST_UNIT_CYCLES));
        end
      end
      if (tlast_edges.size() < 3)
        fail("workload: too few units for a steady-state interval");
      $display("FIGURE unit_cycles %0d", steady);
    end
    finish_checks("workload");
  endtask

  // Reads and key writes to slots no unit names, and purges of idle tags
  task automatic background_traffic();
    logic [31:0] value;
    int          choice;
    int          tag;
    background_done = 0;
    while (!background_stop) begin
      choice = random_below(4);
      if (choice == 0) begin
        ahb_read(A_COUNT + 12'(random_below(COUNTERS) * 4), value);
      end else if (choice == 1) begin
        key_write(spare_slot(random_below(8)), random_word() % 2, {8{random_word()}});
      end else if (choice == 2 && !purge_outstanding) begin
        tag = free_tag(200, random_below(40));
        purge_request(tag);
      end else begin
        ahb_read(A_TABLE + 12'(record_tag(random_below(RECORDS)) * 4), value);
      end
      core_cycles(20 + random_below(200));
    end
    wait_purge_done(5000, "background purge");
    background_done = 1;
  endtask

  // ====================================================================
  // Test: back to back from idle
  // ====================================================================

  task automatic test_back_to_back();
    longint stall_until;
    int     first;
    bring_up();

    // Two units, then idle
    queue_record(5);
    queue_record(6);
    settle("two units back to back", 3 * UNIT_CYCLES);

    // Three units with the program stream stalled until both output
    // slots hold a finished unit and the third waits for a slot
    pg_hold = 1;
    first = queue_index();
    queue_record(7);
    queue_record(8);
    queue_record(9);
    queue_record(10);
    wait_accepted(first);
    stall_until = units[first].accept_edge + 2 * UNIT_CYCLES + 1200;
    while (core_edge < stall_until)
      @(posedge clk_core);
    if (units_out != 2)
      fail("program stream moved while stalled");

    // The third unit cannot start without an output slot, so it keeps
    // the next-unit key registers and the fourth header waits
    if (unit_count > first + 3)
      fail("fourth header taken while both output slots were full");
    pg_hold = 0;
    wait_accepted(first + 3);
    if (units[first + 3].accept_edge <= stall_until)
      fail("fourth header taken before the program stream moved");
    settle("units back to back, stalled", 4 * UNIT_CYCLES);

    // Second header late, so the inverse engine ends its derive before the
    // forward engine has run the tweaks. A gap of 3,840 to 3,900 idle cycles
    // lands the header after the inverse engine's last pair of the first
    // unit and before the forward engine's.
    queue_record(2);
    queue_unit(3, record_header(3), UNIT_BEATS, 0, 3880);
    settle("header while the forward engine ends a unit", 3 * UNIT_CYCLES);
    finish_checks("back_to_back");
  endtask

  // ====================================================================
  // Test: register file
  // ====================================================================

  // Core reset alone, then table accesses back to back from the first
  // fabric cycle after the reset pin rises until the table answers again
  task automatic table_sweep_storm(input int offset, input string what, output int period);
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    bit          write;
    int          tag;
    int          okay_count;
    longint      previous_edge;
    realtime     ready_margin;
    ready_margin = 5 * fabric_period_ns + 2 * core_period_ns;
    wait_stream_idle();
    core_reset_pulse(CORE_RESET_MIN);
    ahb_acquire();
    @(posedge clk_fabric);
    repeat (offset) @(posedge clk_fabric);
    okay_count    = 0;
    period        = 0;
    previous_edge = -1;
    for (int access = 0; access < 400 && okay_count < 6; access++) begin
      write = access % 2 == 0;
      tag   = (37 * access + 11 * offset + 5) % 256;
      data  = {8'hA5, 4'h1, 12'(access), 2'b0, 6'(tag)};
      ahb_now(write, A_TABLE + 12'(tag * 4), data, SIZE_WORD, read_data, error, aborted);
      if (error && previous_edge >= 0 && int'(ahb_address_edge - previous_edge) > period)
        period = int'(ahb_address_edge - previous_edge);
      previous_edge = ahb_address_edge;
      if (!core_ready_known || ahb_address_time < core_ready_time) begin
        if (!error)
          fail($sformatf("%s: table %s of tag %0d during the sweep ended OKAY", what,
                         write ? "write" : "read", tag));
      end else if (ahb_address_time > core_ready_time + ready_margin && error) begin
        fail($sformatf("%s: table access of tag %0d after the sweep ended ERROR", what, tag));
      end
      if (!error) begin
        okay_count++;
        if (write)
          table_low[tag] = data[23:0];
        else if (read_data !== table_model_word(tag)) begin
          fail($sformatf("%s: table read of tag %0d just after the sweep gave %h, expected %h",
                         what, tag, read_data, table_model_word(tag)));
        end
      end
    end
    ahb_busy = 0;
    // Writes refused during the sweep left no trace
    for (int access = 0; access < 40; access++)
      check_table((37 * access + 11 * offset + 5) % 256, what);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int          tag;
    int          period;
    int          unused;

    // Initialization sweep with table accesses in every fabric cycle
    // The first sweep gives the spacing of refused accesses, and the
    // others start one fabric cycle later each until every cycle is hit
    wait_core_ready("ahb");
    table_sweep_storm(0, "sweep storm 0", period);
    note($sformatf("refused table accesses every %0d fabric cycles", period));
    if (period < 2 || period > 8)
      fail($sformatf("refused table accesses every %0d fabric cycles", period));
    for (int offset = 1; offset < period; offset++)
      table_sweep_storm(offset, $sformatf("sweep storm %0d", offset), unused);
    bring_up();

    // Register map after reset and bring-up
    ahb_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after enable");
    ahb_expect(A_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after core reset");
    ahb_write(A_STATUS, 32'h1);
    ahb_expect(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after clearing core_reset_seen");
    ahb_expect(A_CORE_STATUS, 32'h0, 32'hFFFF_FFFF, "CORE_STATUS after reset");
    ahb_expect(A_PIN_REPAIR, 32'h0, 32'hFFFF_FFFF, "PIN_REPAIR reads zero");
    ahb_expect(A_PURGE_CANCEL, 32'h0, 32'hFFFF_FFFF, "PURGE_CANCEL reads zero");
    check_counters("counters after bring-up", 1);
    ahb_write(A_CTRL, 32'hFFFF_FFFE);
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL keeps only bit 0");
    set_enable(1);

    // Table write leaves the pin count; every entry holds its own word
    tag = free_tag(77, 0);
    pin_repair(tag, 9);
    ahb_write(A_TABLE + 12'(tag * 4), 32'hEE12_3456);
    check_table(tag, "table write keeps the pin count");
    ahb_write(A_TABLE + 12'(tag * 4), 32'h0000_0000);
    check_table(tag, "table write of zero");
    for (int index = 0; index < 8; index++)
      program_table_entry(free_tag(128 + 16 * index, 0), 24'(32'h0ABCDE * (index + 1)));
    for (int index = 0; index < 8; index++)
      check_table(free_tag(128 + 16 * index, 0), "table word per tag");
    if (!is_record_tag(255)) begin
      program_table_entry(255, 24'hFFFFFF);
      check_table(255, "last tag written");
    end
    check_table(0, "first tag");

    // Unmapped addresses and sizes other than a word
    ahb_expect_error(0, 12'h014, SIZE_WORD, "unmapped");
    ahb_expect_error(1, 12'h018, SIZE_WORD, "unmapped");
    ahb_expect_error(0, 12'h0FC, SIZE_WORD, "unmapped");
    ahb_expect_error(0, A_COUNT + 12'(COUNTERS * 4), SIZE_WORD, "unmapped after the counters");
    ahb_expect_error(1, 12'h3FC, SIZE_WORD, "unmapped below the table");
    ahb_expect_error(0, 12'h800, SIZE_WORD, "unmapped above the table");
    ahb_expect_error(1, 12'hFFC, SIZE_WORD, "unmapped top");
    ahb_expect_error(1, A_CTRL, 3'd0, "byte write");
    ahb_expect_error(0, A_STATUS, 3'd1, "halfword read");
    ahb_expect_error(1, A_TABLE + 12'(free_tag(77, 0) * 4), 3'd0, "byte table write");
    ahb_expect_error(0, A_COUNT, 3'd1, "halfword counter read");
    ahb_expect_error(1, A_PIN_REPAIR, 3'd3, "doubleword repair");
    ahb_expect_error(1, A_CTRL + 12'h1, SIZE_WORD, "unaligned write");
    ahb_expect_error(0, A_TABLE + 12'h2, SIZE_WORD, "unaligned table read");
    ahb_expect_error(0, A_COUNT + 12'h3, SIZE_WORD, "unaligned counter read");

    // IDLE and BUSY with the slave selected, NONSEQ while another slave
    // holds HREADY low, and a SEQ transfer that is taken
    ahb_not_taken(2'b00, 1);
    ahb_not_taken(2'b01, 1);
    ahb_not_taken(2'b10, 0);
    ahb_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after transfers that are not taken");
    ahb_acquire();
    @(posedge clk_fabric);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b11;
    ahb_haddr  <= A_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= SIZE_WORD;
    @(posedge clk_fabric);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0;
    @(posedge clk_fabric);
    ahb_busy = 0;
    ahb_write_effect(A_CTRL, 32'h0);
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a SEQ write");
    set_enable(1);

    // Counter writes are ignored with no wait state, status reserved bits
    ahb_write(A_COUNT + 12'(C_ACCEPTED * 4), 32'h1234_5678);
    ahb_write(A_STATUS, 32'hFFFF_FFFE);
    ahb_expect(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS ignores writes to other bits");
    ahb_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a refused byte write");
    check_table(free_tag(77, 0), "table after a refused byte write");

    // Counters follow the units, drops and key writes
    queue_record(0);
    queue_unit(1, header_with(record_header(1), -1, record_generation(1) ^ 12'h5A5, -1, -1),
               UNIT_BEATS, 0, 0);
    settle("counters", 3 * UNIT_CYCLES);
    key_write_malformed(spare_slot(0), 0, '1, 2);
    key_write(spare_slot(0), 1, '1);
    key_write(spare_slot(0), 1, '1);
    core_cycles(20);
    check_counters("counters after key writes", 3);
    check_core_status("sticky bits after key errors");
    ahb_write(A_CORE_STATUS, 32'h0000_0008);
    check_core_status("key order bit cleared alone");
    ahb_write(A_CORE_STATUS, 32'hFFFF_FFFF);
    check_core_status("all sticky bits cleared");
    finish_checks("ahb");
    closing_unpin_races();
    purge_wait_access_twins();
  endtask

  // ====================================================================
  // Test: drops
  // ====================================================================

  task automatic test_drops();
    int     index;
    int     tag;
    int     previous;
    int     passing;
    longint done_at;
    bring_up();

    // Generation at start, slot with no key, generation at end, in order
    // among units that are sent
    tag = record_tag(3);
    program_table_entry(tag, entry_of(record_generation(3), spare_slot(1), record_source(3)));
    queue_record(0);
    queue_unit(1, header_with(record_header(1), -1, record_generation(1) ^ 12'h800, -1, -1),
               UNIT_BEATS, 0, 0);
    queue_record(2);
    queue_record(3);
    previous = queue_index();
    queue_unit(4, record_header(4), UNIT_BEATS, 1, 0);
    queue_record(5);
    wait_accepted(previous);
    core_cycles(600);
    program_table_entry(record_tag(4), entry_of(record_generation(4) ^ 1, record_destination(4),
                                                record_source(4)));
    settle("drops at start and end", 6 * UNIT_CYCLES);
    program_table_entry(record_tag(3), record_entry(3));
    program_table_entry(record_tag(4), record_entry(4));

    // Slot never written, as source
    program_table_entry(record_tag(6), entry_of(record_generation(6), record_destination(6),
                                                spare_slot(2)));
    queue_record(6);
    settle("source slot with no key", 2000);
    program_table_entry(record_tag(6), record_entry(6));

    // Unit dropped at its start behind a unit in the engines: its unpin
    // is written only after the closing check of the earlier unit
    tag = record_tag(8);
    pin_repair(tag, 1);
    passing = queue_index();
    queue_record(7);
    queue_unit(8, header_with(record_header(8), -1, record_generation(8) ^ 12'h0F0, 0, 1),
               UNIT_BEATS, 0, 0);
    wait_accepted(passing + 1);
    core_cycles(30);

    // The engines cannot finish the earlier unit this early
    purge_must_wait = 1;
    purge_request(tag);
    while (core_edge < units[passing].accept_edge + UNIT_CYCLES - 200)
      @(posedge clk_core);
    purge_must_wait = 0;
    wait_purge_done(2 * UNIT_CYCLES, "in-order unpin");
    done_at = purge_rise_edge;
    while (units[passing].output_edge < 0 && core_edge < done_at + 400)
      @(posedge clk_core);
    if (units[passing].output_edge < 0)
      fail("in-order unpin: the unit in the engines never left");
    else if (done_at + 50 < units[passing].output_edge || done_at > units[passing].output_edge + 200)
      fail($sformatf("in-order unpin: purge acknowledged at %0d, the earlier unit left at %0d",
                     done_at, units[passing].output_edge));
    settle("in-order unpin", 2 * UNIT_CYCLES);
    finish_checks("drops");
  endtask

  // ====================================================================
  // Test: framing
  // ====================================================================

  task automatic test_framing();
    int          tag;
    int          record;
    logic [127:0] header;
    bring_up();

    // Counts to see the pin undone and the unpin ignored
    for (record = 0; record < 6; record++)
      pin_repair(record_tag(record), 2);

    // Early TLAST, on a data beat and on the header itself
    record = 0;
    header = header_with(record_header(record), -1, -1, 1, 1);
    queue_unit(record, header, 100, 0, 0);
    queue_record(1);
    queue_unit(2, header_with(record_header(2), -1, -1, 1, 1), 1, 0, 0);
    queue_record(3);
    settle("early TLAST", 3 * UNIT_CYCLES);

    // Headers with TLAST back to back: each is a unit of its own, taken
    // no sooner than nine cycles after the one before
    for (int step = 0; step < 6; step++)
      queue_unit(step % 4, header_with(record_header(step % 4), -1, -1, step % 2, 1), 1 + (step / 4),
                 0, 0);
    queue_record(5);
    settle("headers with TLAST", 2 * UNIT_CYCLES);

    // Late TLAST: beat 257 without it, the unit ends three beats later
    queue_unit(4, header_with(record_header(4), -1, -1, 1, 1), UNIT_BEATS + 3, 0, 0);
    queue_record(5);
    settle("late TLAST", 2 * UNIT_CYCLES);

    // Missing TLAST: the next unit is discarded with it
    queue_unit(0, header_with(record_header(0), -1, -1, 1, 1), 0, 0, 0);
    queue_unit(1, header_with(record_header(1), -1, -1, 1, 1), UNIT_BEATS, 0, 0);
    queue_unit(2, header_with(record_header(2), -1, -1, 1, 0), 50, 0, 3);
    queue_record(3);
    settle("missing TLAST", 3 * UNIT_CYCLES);

    // Framing error and generation mismatch together count as framing
    queue_unit(5, header_with(record_header(5), -1, record_generation(5) ^ 1, 1, 1), 200, 0, 0);
    queue_record(4);
    settle("framing before generation", 2 * UNIT_CYCLES);
    check_record_tables("pins undone and unpins ignored");

    // After a framing error a purge waits for the status bit to clear
    tag = free_tag(222, 0);
    purge_must_wait = 1;
    purge_request(tag);
    core_cycles(300);
    check_core_status("purge waiting on the framing error");
    purge_must_wait = 0;
    ahb_write(A_CORE_STATUS, 32'h1 << S_FRAMING);
    wait_purge_done(400, "purge after clearing the framing error");
    finish_checks("framing");
  endtask

  // ====================================================================
  // Test: pin counts and purges
  // ====================================================================

  // Units of one tag that are dropped at their start: each unit's
  // lookup pin falls near the unpin of the unit before, and table
  // writes to the tag land around both
  task automatic table_collision_sweep(input int record, input int tag, input int steps);
    logic [127:0] header;
    logic [23:0]  low;
    int           index;
    header = header_with(record_header(record), tag, record_generation(record) ^ 12'h3C3, 1, 1);
    low    = {12'(record_generation(record)), 6'(record_destination(record)),
              6'(record_source(record))};
    for (int step = 0; step < steps; step++) begin
      index = queue_index();
      queue_unit(record, header, UNIT_BEATS, 0, step % 12);
      wait_accepted(index);
      core_cycles(200 + 7 * (step % 9));
      low[5:0] = step % 2 == 0 ? 6'(spare_slot(3)) : 6'(record_source(record));
      fork
        program_table_entry(tag, low);
      join_none
    end
    settle("table collision sweep", 4000);
    check_table(tag, "count and entry after the collision sweep");
  endtask

  task automatic test_pins();
    int           tag;
    int           index;
    logic [127:0] header;
    logic [31:0]  data;
    bring_up();

    // A pin that reaches 255 flags, as does a pin or an unpin at 255; the
    // units are dropped at their start, which still pins and unpins
    tag = record_tag(2);
    pin_repair(tag, 253);
    for (int step = 0; step < 4; step++) begin
      queue_unit(2, header_with(record_header(2), -1, record_generation(2) ^ 1, step < 3, step == 3),
                 UNIT_BEATS, 0, 0);
      settle("pin counts at the top", 2000);
      check_table(tag, "pin counts at the top");
      check_core_status("pin saturated");
      ahb_write(A_CORE_STATUS, 32'h1 << S_PIN_SATURATED);
    end

    // A purge waiting on 255 leaves table accesses free, and the repair
    // command lets it finish
    purge_must_wait = 1;
    purge_request(tag);
    core_cycles(50);
    ahb_read(A_TABLE + 12'(tag * 4), data);
    program_table_entry(tag, record_entry(2));
    check_table(tag, "table access while a purge waits");
    check_table(record_tag(3), "other tag while a purge waits");
    check_core_status("purge outstanding bit");
    core_cycles(100);
    purge_must_wait = 0;
    pin_repair(tag, 0);
    wait_purge_done(300, "purge after pin repair");

    // Unpin at zero stays zero and flags
    tag = record_tag(4);
    pin_repair(tag, 0);
    queue_unit(4, header_with(record_header(4), -1, record_generation(4) ^ 2, 0, 1), UNIT_BEATS,
               0, 0);
    settle("unpin at zero", 2000);
    check_table(tag, "unpin at zero");
    check_core_status("unpin at zero");
    ahb_write(A_CORE_STATUS, 32'h3);

    // Purge cancel: on a waiting purge, with none, and with the done
    // already raised
    tag = record_tag(5);
    pin_repair(tag, 1);
    purge_must_wait = 1;
    purge_request(tag);
    core_cycles(40);
    purge_cancelling = 1;
    ahb_write(A_PURGE_CANCEL, 32'h1);
    purge_outstanding = 0;
    counter_model[C_CANCELLED]++;
    core_cycles(4);
    purge_cancelling = 0;
    purge_idle_from  = core_edge;
    purge_must_wait  = 0;
    ahb_write(A_PURGE_CANCEL, 32'h0);
    pin_repair(tag, 0);
    done_hold = 1;
    purge_request(tag);
    while (!purge_done_valid && core_edge < purge_accept_edge + 200)
      @(posedge clk_core);
    if (!purge_done_valid)
      fail("purge of a tag at zero not acknowledged");
    ahb_write(A_PURGE_CANCEL, 32'h1);
    core_cycles(10);
    done_hold = 0;
    wait_purge_done(50, "acknowledgement after a late cancel");
    check_counters("purge cancel", 2);

    // Lookup pins next to unpins of dropped units, with table writes
    tag = record_tag(6);
    key_write(spare_slot(3), 0, record_key(6, 0));
    key_write(spare_slot(3), 1, record_key(6, 1));
    pin_repair(tag, 5);
    table_collision_sweep(6, tag, 14);

    // Lookup pin next to the closing check of a unit sent alone
    closing_check_collisions(7, spare_slot(4));
    finish_checks("pins");
    purge_races();
  endtask


  // A unit sent alone carries an unpin, and the unit after it is dropped
  // at its start with an unpin that waits for the first unit's closing
  // check. A third unit of the same tag, dropped with a pin, is offered so
  // that its lookup lands next to those two closes, at a distance that
  // steps through the unknown gap between the closing check and the
  // program stream header. A table write to the tag lands nearby.
  task automatic closing_check_collisions(input int record, input int alias_slot);
    int           tag;
    int           first;
    int           index;
    int           resets;
    bit           aborted;
    longint       latency;
    longint       target;
    logic [127:0] closing;
    logic [127:0] dropped;
    logic [127:0] follower;
    logic [23:0]  low;
    tag      = record_tag(record);
    closing  = header_with(record_header(record), -1, -1, 0, 1);
    dropped  = header_with(record_header(record), -1, record_generation(record) ^ 12'h222, 0, 1);
    follower = header_with(record_header(record), -1, record_generation(record) ^ 12'h111, 1, 0);
    low      = record_entry(record);
    key_write(alias_slot, 0, record_key(record, 0));
    key_write(alias_slot, 1, record_key(record, 1));
    pin_repair(tag, 10);

    first = queue_index();
    queue_unit(record, closing, UNIT_BEATS, 0, 0);
    settle("closing check latency", 2 * UNIT_CYCLES);
    latency = units[first].output_edge - units[first].accept_edge;
    note($sformatf("header to program stream header %0d cycles", latency));

    for (int offset = 2; offset <= 5; offset++) begin
      wait_stream_idle();
      first = queue_index();
      queue_unit(record, closing, UNIT_BEATS, 0, 0);
      queue_unit(record, dropped, UNIT_BEATS, 0, 0);
      wait_accepted(first + 1);
      wait_stream_idle();
      low[5:0] = offset % 2 == 0 ? 6'(alias_slot) : 6'(record_source(record));
      target   = units[first].accept_edge + latency - offset;
      while (core_edge < target - 14 - 3 * offset)
        @(posedge clk_core);
      fork
        program_table_entry(tag, low);
      join_none
      while (core_edge < target - 1)
        @(posedge clk_core);
      rd_busy = 1;
      send_unit(record, follower, UNIT_BEATS, 0, index);
      rd_busy = 0;
      note($sformatf("lookup %0d cycles before the program stream header",
                     units[first].output_edge - units[index].accept_edge));
      settle("closing check collision", 2 * UNIT_CYCLES);
    end
    check_table(tag, "count and entry after closing check collisions");
  endtask

  // Purge ends seen on the ports
  string ledger_what;
  bit    ledger_on           = 0;
  int    ledger_barred       = -1;
  bit    ledger_outstanding  = 0;
  int    ledger_tag          = 0;
  bit    ledger_ready_before = 1;
  bit    ledger_taken_before = 0;
  bit    ledger_stale_seen   = 0;
  bit    ledger_barred_seen  = 0;
  int    ledger_accepts      = 0;
  int    ledger_acks         = 0;
  int    ledger_cancels      = 0;
  int    ledger_stale        = 0;
  int    purged_expected     = 0;
  int    cancelled_expected  = 0;

  always @(posedge clk_core) begin : purge_ledger
    bit taken;
    if (ledger_on) begin
      if (purge_ready && !ledger_ready_before && !ledger_taken_before && ledger_outstanding) begin
        ledger_cancels++;
        ledger_outstanding = 0;
      end
      if (purge_done_valid && !ledger_outstanding && !ledger_stale_seen) begin
        fail($sformatf("%s: purge_done_valid with tag %0d after its purge had ended", ledger_what,
                       purge_done_tag));
        ledger_stale_seen = 1;
      end
      if (purge_done_valid && ledger_outstanding && ledger_tag == ledger_barred
          && !ledger_barred_seen) begin
        fail($sformatf("%s: purge of tag %0d acknowledged while its pin count is not 0",
                       ledger_what, ledger_tag));
        ledger_barred_seen = 1;
      end
      taken = purge_done_valid && purge_done_ready_pin;
      if (taken && ledger_outstanding)
        ledger_acks++;
      else if (taken)
        ledger_stale++;
      if (taken)
        ledger_outstanding = 0;
      if (purge_valid_pin && purge_ready) begin
        ledger_accepts++;
        ledger_outstanding = 1;
        ledger_tag         = int'(purge_tag_pin);
      end
      ledger_ready_before = purge_ready;
      ledger_taken_before = taken;
    end
  end

  // Ledger start, with the purge port idle
  task automatic ledger_open(input string what, input int barred);
    if (!purge_ready || purge_done_valid)
      fail($sformatf("%s: purge port not idle at the start", what));
    ledger_what         = what;
    ledger_barred       = barred;
    ledger_outstanding  = 0;
    ledger_ready_before = 1;
    ledger_taken_before = 0;
    ledger_stale_seen   = 0;
    ledger_barred_seen  = 0;
    ledger_accepts      = 0;
    ledger_acks         = 0;
    ledger_cancels      = 0;
    ledger_stale        = 0;
    purge_cancelling    = 1;
    ledger_on           = 1;
  endtask

  // Ledger end, each purge ended and counted once
  task automatic ledger_close(input int accepts);
    logic [31:0] purged;
    logic [31:0] cancelled;
    string       what;
    what = ledger_what;
    @(posedge clk_core);
    ledger_on = 0;
    if (ledger_accepts != accepts)
      fail($sformatf("%s: %0d purges accepted, expected %0d", what, ledger_accepts, accepts));
    if (ledger_outstanding)
      fail($sformatf("%s: purge of tag %0d neither acknowledged nor cancelled", what, ledger_tag));
    purged_expected            += ledger_acks;
    cancelled_expected         += ledger_cancels;
    counter_model[C_CANCELLED] += ledger_cancels;
    purge_outstanding = 0;
    purge_cancelling  = 0;
    purge_idle_from   = core_edge;
    core_cycles(4);
    ahb_read(A_COUNT + 12'(C_PURGED * 4), purged);
    ahb_read(A_COUNT + 12'(C_CANCELLED * 4), cancelled);
    if (purged != purged_expected || cancelled != cancelled_expected)
      fail($sformatf("%s: COUNT[7] %0d and COUNT[10] %0d, expected %0d and %0d (%0d acknowledged, %0d cancelled, %0d taken with no purge)",
                     what, purged, cancelled, purged_expected, cancelled_expected, ledger_acks,
                     ledger_cancels, ledger_stale));
    purged_expected    = int'(purged);
    cancelled_expected = int'(cancelled);
  endtask

  // Cancel latency on a waiting purge
  task automatic cancel_latency(input int tag, output int latency);
    longint launch;
    purged_expected    = counter_model[C_PURGED];
    cancelled_expected = counter_model[C_CANCELLED];
    ledger_open("cancel latency", tag);
    purge_request(tag);
    core_cycles(20);
    launch = core_edge;
    fork
      ahb_write(A_PURGE_CANCEL, 32'h1);
      begin
        while (!purge_ready)
          @(posedge clk_core);
        latency = int'(core_edge - launch);
      end
    join
    ledger_close(1);
    note($sformatf("PURGE_CANCEL ends a waiting purge %0d cycles after its launch", latency));
  endtask

  // Purge of a tag at zero accepted next to a cancel
  task automatic purge_cancel_races(input int tag, input int latency);
    longint launch;
    int     shift;
    purged_expected    = counter_model[C_PURGED];
    cancelled_expected = counter_model[C_CANCELLED];
    pin_repair(tag, 0);
    for (int step = 0; step < 28; step++) begin
      shift = step % 14 - 10;
      ledger_open($sformatf("cancel next to the purge of tag %0d, shift %0d", tag, shift), -1);
      @(posedge clk_core);
      launch = core_edge;
      fork
        ahb_write(A_PURGE_CANCEL, 32'h1);
        begin
          while (core_edge < launch + latency + shift)
            @(posedge clk_core);
          purge_request(tag);
        end
      join
      core_cycles(30);
      ledger_close(1);
    end
  endtask

  // Badly framed unit that sets CORE_STATUS bit 2
  task automatic framing_drop();
    int index;
    index = queue_index();
    queue_unit(0, header_with(record_header(0), -1, -1, 0, 0), 1, 0, 0);
    wait_accepted(index);
    core_cycles(20);
  endtask

  // Purge accepted next to the clear of a framing error
  task automatic purge_framing_races(input int tag);
    int     latency;
    int     shift;
    longint launch;
    pin_repair(tag, 0);
    framing_drop();
    purge_request(tag);
    core_cycles(20);
    launch = core_edge;
    ahb_write(A_CORE_STATUS, 32'h1 << S_FRAMING);
    wait_purge_done(400, "purge after a framing clear");
    latency = int'(purge_rise_edge - launch);
    note($sformatf("purge acknowledged %0d cycles after the launch of the framing clear", latency));
    purged_expected    = counter_model[C_PURGED];
    cancelled_expected = counter_model[C_CANCELLED];
    for (int step = 0; step < 26; step++) begin
      shift = step % 13 - 14;
      framing_drop();
      ledger_open($sformatf("framing clear next to the purge of tag %0d, shift %0d", tag, shift),
                  -1);
      @(posedge clk_core);
      launch = core_edge;
      fork
        ahb_write(A_CORE_STATUS, 32'h1 << S_FRAMING);
        begin
          while (core_edge < launch + latency + shift)
            @(posedge clk_core);
          purge_request(tag);
        end
      join
      core_cycles(1);
      wait_purge_done(400, "purge next to a framing clear");
      core_cycles(30);
      ledger_close(1);
    end
  endtask

  // Cancel launched `lead` cycles after a unit's header, next purge behind it
  task automatic purge_unpin_race(input int record, input logic [127:0] header, input int tag,
                                  input int barred, input int lead, input bit hold,
                                  input string what);
    int     index;
    longint accepted;
    index = queue_index();
    queue_unit(record, header, UNIT_BEATS, 0, 0);
    wait_accepted(index);
    accepted = units[index].accept_edge;
    core_cycles(4);
    ledger_open(what, barred);
    purge_request(tag);
    done_hold = hold;
    while (core_edge < accepted + lead)
      @(posedge clk_core);
    fork
      ahb_write(A_PURGE_CANCEL, 32'h1);
      purge_request(barred);
      begin
        core_cycles(40);
        done_hold = 0;
      end
    join
    ahb_write(A_PURGE_CANCEL, 32'h1);
    core_cycles(10);
    ledger_close(2);
    wait_outputs(what, 2 * UNIT_CYCLES);
  endtask

  // Cancel swept across the unpin that releases a waiting purge
  task automatic purge_unpin_races(input int record, input logic [127:0] header, input int tag,
                                   input int barred, input int latency, input int first,
                                   input int last, input string what);
    int index;
    int release_edges;
    pin_repair(tag, 0);
    pin_repair(barred, 3);
    index = queue_index();
    queue_unit(record, header, UNIT_BEATS, 0, 0);
    wait_accepted(index);
    core_cycles(4);
    purge_request(tag);
    core_cycles(1);
    wait_purge_done(2 * UNIT_CYCLES, what);
    release_edges = int'(purge_rise_edge - units[index].accept_edge);
    wait_outputs(what, 2 * UNIT_CYCLES);
    note($sformatf("%s: purge acknowledged %0d cycles after the header", what, release_edges));
    purged_expected    = counter_model[C_PURGED];
    cancelled_expected = counter_model[C_CANCELLED];
    for (int offset = first; offset <= last; offset++) begin
      purge_unpin_race(record, header, tag, barred, release_edges + offset - latency, 0,
                       $sformatf("%s, offset %0d, purge_done_ready high", what, offset));
      purge_unpin_race(record, header, tag, barred, release_edges + offset - latency, 1,
                       $sformatf("%s, offset %0d, purge_done_ready held low", what, offset));
    end
  endtask

  // Cancel launched `lead` cycles before a purge of the unpinned tag
  // `first` is raised, with `second` held valid behind it and a header
  // offered to be taken `offset` edges after the first acceptance. The
  // edges of the cancel's effect and of the header, counted from that
  // acceptance, are given back (99: not seen).
  task automatic cancel_header_race(input int first, input int second, input logic [127:0] header,
                                    input int lead, input int offset, output int cancel,
                                    output int taken);
    int     index;
    int     resets;
    bit     acked;
    bit     aborted;
    longint launch;
    longint accepted;
    longint behind;
    string  what;
    what   = $sformatf("cancel next to the purge of tag %0d, lead %0d, header offset %0d", first,
                       lead, offset);
    cancel = 99;
    taken  = 99;
    index  = -1;
    wait_stream_idle();
    ledger_open(what, -1);
    @(posedge clk_core);
    launch   = core_edge;
    accepted = launch + lead + 1;
    fork
      ahb_write(A_PURGE_CANCEL, 32'h1);
      begin
        while (core_edge < launch + lead)
          @(posedge clk_core);
        purge_valid <= 1'b1;
        purge_tag   <= first[7:0];
        @(posedge clk_core);
        if (!purge_ready)
          fail($sformatf("%s: purge not accepted at once", what));
        purge_tag <= second[7:0];

        // First purge ends by its acknowledgement or by the cancel
        do begin
          acked = purge_done_valid && purge_done_ready_pin;
          @(posedge clk_core);
        end while (!purge_ready);
        if (!acked)
          cancel = int'(core_edge - 1 - accepted);
        behind = core_edge;
        purge_valid <= 1'b0;

        // Second purge acknowledged within 120 edges of its acceptance
        do
          @(posedge clk_core);
        while (!purge_done_valid && !purge_ready && core_edge <= behind + 120);
        if (purge_done_valid) begin
          if (int'(purge_done_tag) != second)
            fail($sformatf("%s: acknowledgement of tag %0d, expected tag %0d", what, purge_done_tag,
                           second));
        end else if (purge_ready && cancel == 99) begin
          cancel = int'(core_edge - 1 - accepted);
        end else begin
          fail($sformatf("%s: purge of tag %0d accepted at edge %0d not acknowledged within 120 edges (cancel at %0d, header at %0d, counted from the purge of tag %0d)",
                         what, second, behind, cancel, taken, first));
        end
      end
      begin
        while (core_edge < launch + lead + offset)
          @(posedge clk_core);
        rd_busy = 1;
        resets  = core_resets;
        unit_header(0, header, UNIT_BEATS, 0, resets, index, aborted);
        if (!aborted) begin
          taken = int'(units[index].accept_edge - accepted);
          unit_body(index, resets, aborted);
        end
        rd_busy = 0;
      end
    join

    // A purge left waiting is cancelled so that the sweep goes on
    if (!purge_ready && !purge_done_valid)
      ahb_write(A_PURGE_CANCEL, 32'h1);
    core_cycles(10);
    ledger_close(2);
    note($sformatf("%s: cancel at %0d, header at %0d", what, cancel, taken));
  endtask

  // Cancel swept across the acceptance of a purge of an unpinned tag, a
  // header dropped at its start taken around the cancel's effect, and a
  // purge of a second unpinned tag held valid behind the first
  task automatic cancel_header_races(input int latency);
    int           first;
    int           second;
    int           dropped;
    int           cancel;
    int           taken;
    int           hits;
    logic [127:0] header;
    first   = free_tag(50, 0);
    second  = free_tag(60, 0);
    dropped = free_tag(80, 0);
    header  = header_with(record_header(0), dropped, 'h081, 0, 0);
    pin_repair(first, 0);
    pin_repair(second, 0);
    program_table_entry(dropped, entry_of('h080, record_destination(0), record_source(0)));
    ahb_write(A_CORE_STATUS, 32'h1 << S_FRAMING);
    purged_expected    = counter_model[C_PURGED];
    cancelled_expected = counter_model[C_CANCELLED];
    hits = 0;
    for (int lead = latency - 4; lead <= latency - 1; lead++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        cancel_header_race(first, second, header, lead, offset, cancel, taken);
        if (cancel == 1 && taken == 1)
          hits++;
      end
    end
    if (hits == 0)
      fail("cancel and header sweep: no cancel took effect at the edge after the purge acceptance with the header taken at that edge");
  endtask

  // Purge ends against cancels, unpins and the framing clear
  task automatic purge_races();
    int tag;
    int barred;
    int latency;
    tag    = free_tag(40, 0);
    barred = free_tag(77, 0);
    ahb_write(A_CORE_STATUS, 32'h1 << S_FRAMING);
    pin_repair(barred, 3);
    cancel_latency(barred, latency);
    purge_cancel_races(free_tag(50, 0), latency);
    program_table_entry(tag, record_entry(2));
    purge_unpin_races(2, header_with(record_header(2), tag, record_generation(2) ^ 12'h0F0, 1, 1),
                      tag, barred, latency, -6, 1, "cancel next to the unpin of a dropped unit");
    purge_framing_races(free_tag(70, 0));
    cancel_header_races(latency);
    finish_checks("purge races");
  endtask

  // Purge races on the closing unpin of a unit that is sent
  task automatic closing_unpin_races();
    int tag;
    int barred;
    int latency;
    tag    = free_tag(40, 0);
    barred = free_tag(77, 0);
    program_table_entry(tag, record_entry(9));
    pin_repair(barred, 3);
    cancel_latency(barred, latency);
    purge_unpin_races(9, header_with(record_header(9), tag, -1, 1, 1), tag, barred, latency, -3,
                      -1, "cancel next to a closing unpin");
    finish_checks("closing unpin races");
  endtask

  // Table reads with a purge waiting on a pinned tag, each repeated from
  // the same clock phase as a twin read made with no purge. The two clocks
  // return to one phase every `repeat_edges` fabric cycles, so the twins
  // must take exactly the same number of data cycles.
  task automatic purge_wait_access_twins();
    localparam int READS   = 24;
    localparam int SPACING = 29;
    int     tag;
    int     other;
    int     core_ps;
    int     fabric_ps;
    int     divisor;
    int     remainder;
    int     repeat_edges;
    int     shift;
    int     mismatches;
    int     alone_cycles  [READS];
    longint alone_start   [READS];
    int     beside_cycles [READS];
    longint beside_start  [READS];
    longint first;
    logic [11:0] address;

    // Phase repeat of the two clocks
    core_ps   = int'(core_period_ns * 1000.0);
    fabric_ps = int'(fabric_period_ns * 1000.0);
    divisor   = core_ps;
    remainder = fabric_ps;
    while (remainder != 0) begin
      int next;
      next      = divisor % remainder;
      divisor   = remainder;
      remainder = next;
    end
    repeat_edges = core_ps / divisor;
    shift = repeat_edges * ((READS * SPACING + 200 + repeat_edges - 1) / repeat_edges);
    if (shift > 20000) begin
      fail($sformatf("waiting purge twins: clocks repeat their phase only every %0d fabric cycles",
                     repeat_edges));
      return;
    end

    // Pinned tag, sticky bits clear
    tag   = free_tag(100, 0);
    other = record_tag(3);
    pin_repair(tag, 2);
    ahb_write(A_CORE_STATUS, 32'h1F);
    check_core_status("before the waiting purge twins");
    core_cycles(20);

    // Reads with no purge
    first = fabric_edge + 4;
    for (int read = 0; read < READS; read++) begin
      while (fabric_edge < first + read * SPACING)
        @(posedge clk_fabric);
      address = A_TABLE + 12'((read % 2 == 0 ? tag : other) * 4);
      alone_start[read] = fabric_edge;
      measure_access(0, address, alone_cycles[read]);
    end

    // Purge held by the pin count, its first check failed
    purge_must_wait = 1;
    purge_request(tag);
    core_cycles(30);
    if (!purge_outstanding)
      fail("waiting purge twins: purge not accepted");

    // Same reads, same phases
    for (int read = 0; read < READS; read++) begin
      while (fabric_edge < first + shift + read * SPACING)
        @(posedge clk_fabric);
      address = A_TABLE + 12'((read % 2 == 0 ? tag : other) * 4);
      beside_start[read] = fabric_edge;
      measure_access(0, address, beside_cycles[read]);
    end

    // Compare twins
    mismatches = 0;
    for (int read = 0; read < READS; read++) begin
      if (beside_start[read] != alone_start[read] + shift) begin
        fail($sformatf("waiting purge twins: read %0d started at fabric edge %0d, twin at %0d",
                       read, beside_start[read], alone_start[read]));
      end else if (beside_cycles[read] != alone_cycles[read]) begin
        mismatches++;
        fail($sformatf("TABLE read %0d with a purge waiting took %0d fabric cycles, %0d with none",
                       read, beside_cycles[read], alone_cycles[read]));
      end
    end
    note($sformatf("%0d twin TABLE reads %0d fabric cycles apart, %0d differ", READS, shift,
                   mismatches));

    // Release and acknowledge
    check_core_status("purge waiting after the twins");
    purge_must_wait = 0;
    pin_repair(tag, 0);
    wait_purge_done(300, "purge after the twin reads");
    check_counters("waiting purge twins", 2);
  endtask

  // ====================================================================
  // Test: key store
  // ====================================================================

  int visibility_seen [0:1][-2:6];

  // A well-formed key write whose fourth beat is placed so that its
  // write lands on edge `target` of the lookup of a unit naming the slot
  task automatic key_visibility_case(input int record, input int slot, input bit kind,
                                     input logic [255:0] value, input int target,
                                     input bit slot_valid, output int achieved);
    int     resets;
    int     index;
    bit     aborted;
    longint key_edge;
    longint header_edge;
    resets = core_resets;
    wait_stream_idle();
    rd_busy = 1;
    while (key_busy)
      @(posedge clk_core);
    key_busy = 1;
    key_send(slot, kind, value, 4, 0, 3);
    if (target <= 1) begin
      key_present(value[255:192], slot, kind, 1);
      if (target == 1) begin
        fork
          key_await(resets, key_edge);
          unit_header(record, record_header(record), UNIT_BEATS, 0, resets, index, aborted);
        join
      end else begin
        key_await(resets, key_edge);
        unit_header(record, record_header(record), UNIT_BEATS, 0, resets, index, aborted);
      end
    end else begin
      unit_header(record, record_header(record), UNIT_BEATS, 0, resets, index, aborted);
      repeat (target - 2) @(posedge clk_core);
      key_present(value[255:192], slot, kind, 1);
      key_await(resets, key_edge);
    end
    key_busy = 0;
    header_edge = units[index].accept_edge;
    achieved = int'(key_edge + 1 - header_edge);
    if (achieved < -2)
      achieved = -2;
    if (achieved > 6)
      achieved = 6;
    visibility_seen[slot_valid][achieved]++;
    note($sformatf("key write on edge %0d of the lookup (aimed at %0d), slot %s before", achieved,
                   target, slot_valid ? "valid" : "invalid"));
    unit_body(index, resets, aborted);
    rd_busy = 0;
  endtask

  // Waits until the receiver shows it would take a header at once
  task automatic wait_header_ready(input int limit);
    int run;
    int waited;
    run = 0;
    waited = 0;
    while (run < 3 && waited < limit) begin
      @(posedge clk_core);
      waited++;
      if (rd_axis_tready && !rd_axis_tvalid)
        run++;
      else
        run = 0;
    end
  endtask

  task automatic test_keys();
    int           record;
    int           slot;
    int           achieved;
    logic [255:0] junk;
    bring_up();
    record = 3;
    slot   = record_source(record);
    junk   = {8{32'hDEAD_BEEF}};

    // A lookup between a data key and its tweak key drops the unit
    key_write(slot, 0, record_key(record, 0));
    queue_record(record);
    settle("lookup between data and tweak key", 2000);
    key_write(slot, 1, record_key(record, 1));

    // A tweak key while the tweak flag is set is discarded
    key_write(slot, 1, junk);
    key_write(record_destination(record), 1, junk);

    // Malformed writes: key_last early, late and on the first beat
    key_write_malformed(slot, 0, junk, 1);
    key_write_malformed(slot, 0, junk, 2);
    key_write_malformed(slot, 0, junk, 3);
    key_write_malformed(slot, 0, junk, 5);
    key_write_malformed(record_destination(record), 0, junk, 7);
    key_write(spare_slot(0), 0, junk);
    core_cycles(10);
    check_counters("key writes", 2);
    check_core_status("key error bits");

    // Slot without a key: tweak key written around the lookup
    for (int target = 2; target <= 5; target++) begin
      key_write(slot, 0, record_key(record, 0));
      core_cycles(4);
      key_visibility_case(record, slot, 1, record_key(record, 1), target, 0, achieved);
      settle("key visibility, invalid slot", 3000);
    end

    // Valid slot: a new data key written around the lookup
    for (int target = 0; target <= 1; target++) begin
      key_visibility_case(record, slot, 0, junk, target, 1, achieved);
      settle("key visibility, valid slot", 3000);
      key_write(slot, 0, record_key(record, 0));
      key_write(slot, 1, record_key(record, 1));
    end

    // Writes seen by the lookup let the unit pass
    for (int target = 0; target <= 1; target++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        key_write(slot, 0, record_key(record, 0));
        core_cycles(4);
        wait_header_ready(6000);
        key_visibility_case(record, slot, 1, record_key(record, 1), target, 0, achieved);
        if (achieved == target)
          break;
      end
    end

    // Writes after the lookup leave the unit its old keys
    for (int target = 2; target <= 5; target++) begin
      key_visibility_case(record, slot, 0, junk, target, 1, achieved);
      key_write(slot, 0, record_key(record, 0));
      key_write(slot, 1, record_key(record, 1));
    end
    settle("key visibility, valid slot passing", 6 * UNIT_CYCLES);

    for (int valid = 0; valid < 2; valid++)
      for (int target = 0; target <= 5; target++)
        if (visibility_seen[valid][target] == 0 && !(target >= 2 && target <= 4))
          fail($sformatf("key visibility: no write landed on edge %0d with the slot %s", target,
                         valid ? "valid" : "invalid"));
    finish_checks("keys");
  endtask

  // ====================================================================
  // Test: core reset alone
  // ====================================================================

  task automatic test_reset_core();
    logic [31:0] previous;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          first;
    int          resets;
    int          tag;
    bring_up();

    // Reset while a unit leaves, one is in the engines and one arrives
    queue_record(0);
    queue_record(1);
    queue_record(2);
    queue_record(3);
    pin_repair(record_tag(9), 1);
    purge_must_wait = 1;
    purge_request(record_tag(9));
    while (units_out < 1 || pg_beat < 100)
      @(posedge clk_core);
    key_busy = 1;
    key_send(spare_slot(0), 0, {8{32'hBAD0_0000}}, 4, 0, 2);
    key_busy = 0;
    ahb_acquire();
    fork
      core_reset_pulse(CORE_RESET_MIN);
    join_none
    while (rst_core_n)
      @(posedge clk_core);

    // Key beat and purge offered on the first edge after the reset ends
    fork
      begin
        while (!rst_core_n)
          @(posedge clk_core);
        core_cycles(3);
        fork
          key_write(spare_slot(0), 0, {8{32'h1234_5678}});
          purge_request(record_tag(1));
        join_none
      end
    join_none

    // AHB core access in the first fabric cycle after the reset pin
    // rises ends ERROR, STATUS shows the reset
    while (!rst_core_n)
      @(posedge clk_fabric);
    ahb_now(0, A_TABLE + 12'(record_tag(0) * 4), 0, SIZE_WORD, data, error, aborted);
    ahb_busy = 0;
    if (!error)
      fail("table read in the first cycle after the core reset ended OKAY");
    ahb_expect(A_STATUS, 32'h1, 32'h3, "STATUS during the sweep");
    wait_core_ready("after core reset");
    wait_stream_idle();
    core_cycles(20);
    if (key_first_edge != core_ready_edge || purge_accept_edge != core_ready_edge)
      fail($sformatf("key beat at %0d and purge at %0d offered during the sweep, core ready at %0d",
                     key_first_edge, purge_accept_edge, core_ready_edge));
    wait_purge_done(200, "purge after the sweep");
    ahb_expect(A_STATUS, 32'h3, 32'h3, "STATUS after the sweep");
    ahb_expect(A_CTRL, 32'h0, 32'h1, "CTRL.enable cleared by the core reset");
    check_counters("counters after core reset", 2);
    check_record_tables("table swept");

    // No unit moves until the table is written and enable set again
    program_all_keys();
    first = unit_count;
    queue_record(4);
    core_cycles(300);
    if (unit_count != first)
      fail("header taken before CTRL.enable was set again");
    program_all_tables();
    core_cycles(300);
    if (unit_count != first)
      fail("header taken before CTRL.enable was set again");
    set_enable(1);
    ahb_write(A_STATUS, 32'h1);
    settle("after core reset", 2 * UNIT_CYCLES);

    // Core reset in each cycle of a table read
    tag = record_tag(5);
    for (int step = 0; step < 14; step++) begin
      previous = table_model_word(tag);
      fork
        begin
          ahb_access(0, A_TABLE + 12'(tag * 4), 0, SIZE_WORD, data, error, aborted);
          if (!error && data !== previous)
            fail($sformatf("table read cut by a core reset gave %h, expected %h", data, previous));
        end
      join_none
      @(posedge clk_fabric);
      repeat (step) @(posedge clk_fabric);
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_ready("core reset during a table read");
      while (ahb_busy)
        @(posedge clk_core);
      program_table_entry(tag, 24'(step + 1) << 12 | 24'h41);
      check_table(tag, "table access after a core reset cut one");
    end
    finish_checks("reset_core");
  endtask

  // ====================================================================
  // Test: fabric reset alone
  // ====================================================================

  task automatic measure_access(input bit write, input logic [11:0] address, output int cycles);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    longint      start;
    ahb_acquire();
    @(posedge clk_fabric);
    start = fabric_edge;
    ahb_now(write, address, table_model_word(((address - A_TABLE) >> 2) & 8'hFF), SIZE_WORD,
            data, error, aborted);
    cycles = int'(fabric_edge - start);
    ahb_busy = 0;
  endtask

  // A core access cut by a fabric reset in each of its cycles. After the
  // reset, the first access reads another register.
  task automatic fabric_reset_cuts(input bit write, input int steps, input bit both);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] wanted;
    bit          error;
    bit          aborted;
    int          tag;
    int          other;
    tag   = record_tag(9);
    other = record_tag(10);
    for (int step = 0; step < steps; step++) begin
      previous = table_model_word(tag);
      wanted = {8'h0, 12'(step + 3), 6'(step), 6'(step + 1)};
      ahb_acquire();
      @(posedge clk_fabric);
      fork
        begin
          ahb_now(write, write ? A_TABLE + 12'(tag * 4) : A_COUNT + 12'(C_ACCEPTED * 4), wanted,
                  SIZE_WORD, data, error, aborted);
        end
        begin
          repeat (step) @(posedge clk_fabric);
          if (both) begin
            fork
              core_reset_pulse(CORE_RESET_MIN);
            join_none
          end
          fabric_reset_pulse(FABRIC_RESET_MIN);
        end
      join

      // Address phase on the first edge after the reset ends
      repeat (4) @(posedge clk_fabric);
      if (both) begin
        reset_seen_model = 0;
        ahb_now(0, A_STATUS, 0, SIZE_WORD, data, error, aborted);
        if (error || aborted || data[0])
          fail($sformatf("STATUS read in the first cycle after both resets gave %h", data));
        ahb_busy = 0;
        wait_core_ready("both resets");
        check_table(tag, "cut table write after both resets");
        program_table_entry(other, 24'(step * 4099 + 7));
        check_table(other, "table after both resets");
        check_counters("counters after both resets", 2);
      end else begin
        ahb_now(0, A_TABLE + 12'(other * 4), 0, SIZE_WORD, data, error, aborted);
        ahb_busy = 0;
        if (error || aborted)
          fail("table read in the first cycle after the fabric reset failed");
        else if (data !== table_model_word(other))
          fail($sformatf("first read after a fabric reset cut step %0d gave %h, expected %h",
                         step, data, table_model_word(other)));
        ahb_read(A_TABLE + 12'(tag * 4), data);
        if (write && data !== previous && data !== {previous[31:24], wanted[23:0]})
          fail($sformatf("table write cut by a fabric reset at step %0d left %h (before %h, written %h)",
                         step, data, previous, wanted));
        table_low[tag] = data[23:0];
        check_table(0, "tag 0 after a cut access");
        ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after fabric reset");
        set_enable(1);
      end
    end
  endtask

  // Fabric reset falling within the current cycle
  task automatic fabric_reset_now(input int cycles);
    rst_fabric_n = 1'b0;
    fabric_fall  = fabric_edge;
    fabric_resets++;
    enable_model     = 0;
    reset_seen_model = 0;
    block_headers(core_edge + 16);
    repeat (cycles) @(posedge clk_fabric);
    fabric_reset_release();
  endtask

  // Core write cut by a fabric reset near its address phase
  task automatic fabric_cut_write(input logic [11:0] address, input logic [31:0] previous,
                                  input logic [31:0] data, input logic [31:0] stray,
                                  input int gap, input int offset);
    bit on_bus;
    on_bus = 0;
    ahb_acquire();
    @(posedge clk_fabric);
    fork
      begin
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr  <= address;
        ahb_hwrite <= 1'b1;
        ahb_hsize  <= SIZE_WORD;
        @(posedge clk_fabric);
        ahb_hwdata <= previous;
        if (gap < 0) begin
          on_bus = 1;
        end else begin
          ahb_hsel   <= 1'b0;
          ahb_htrans <= 2'b00;
        end
        do
          @(posedge clk_fabric);
        while (!ahb_hreadyout);
        if (ahb_hresp)
          fail($sformatf("setup write of %h to %h ended with ERROR", previous, address));
        else
          ahb_write_effect(address, previous);
        if (gap >= 0) begin
          repeat (gap) @(posedge clk_fabric);
          ahb_hsel   <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr  <= address;
          ahb_hwrite <= 1'b1;
          ahb_hsize  <= SIZE_WORD;
          on_bus = 1;
          @(posedge clk_fabric);
        end
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= rst_fabric_n ? data : stray;
        forever begin
          @(posedge clk_fabric);
          if (!rst_fabric_n) begin
            ahb_hwdata <= stray;
            break;
          end
          if (ahb_hreadyout)
            break;
        end
      end
      begin
        wait (on_bus);
        forever begin
          #(fabric_period_ns * 0.2);
          if (ahb_hready)
            break;
          @(posedge clk_fabric);
        end
        if (offset < 0) begin
          #(fabric_period_ns * 0.1);
        end else begin
          repeat (offset + 1) @(posedge clk_fabric);
          #(fabric_period_ns * 0.3);
        end
        fabric_reset_now(FABRIC_RESET_MIN);
      end
    join
    repeat (4) @(posedge clk_fabric);
    ahb_busy = 0;
  endtask

  // TABLE write of 222222 over 111111 cut by a fabric reset
  task automatic table_write_cuts(input int tag);
    logic [31:0] data;
    logic [31:0] stray;
    int          gap;
    int          offset;
    for (int step = 0; step < 16; step++) begin
      gap    = step < 4 ? -1 : step < 8 ? 0 : step < 12 ? 1 : 20;
      offset = step % 4 - 1;
      stray  = random_word() | 32'h0080_0000;
      fabric_cut_write(A_TABLE + 12'(tag * 4), 32'h0011_1111, 32'h0022_2222, stray, gap, offset);
      ahb_read(A_TABLE + 12'(tag * 4), data);
      if ((data[23:0] !== 24'h111111 && data[23:0] !== 24'h222222)
          || data[31:24] !== 8'(table_count[tag]))
        fail($sformatf("TABLE[%0d] write cut by a fabric reset at address phase %0d, %0d idle cycles after a core access (-1: pipelined), left %h (stray data %h)",
                       tag, offset, gap, data, stray));
      table_low[tag] = data[23:0];
      check_table((tag + 1) % 256, "neighbour of a cut table write");
    end
    set_enable(1);
  endtask

  // PIN_REPAIR of one tag from 7 to 9 cut by a fabric reset, every count at 7
  task automatic pin_repair_cuts(input int tag);
    logic [31:0] data;
    logic [31:0] stray;
    int          other;
    int          gap;
    int          offset;
    for (int entry = 0; entry < 256; entry++)
      pin_repair(entry, 7);
    for (int step = 0; step < 16; step++) begin
      gap    = step < 4 ? -1 : step < 8 ? 0 : step < 12 ? 1 : 20;
      offset = step % 4 - 1;
      other  = (tag + 1 + 23 * step) % 256;
      stray  = random_word();
      stray[15:0] = {8'h78, 8'(other)};
      fabric_cut_write(A_PIN_REPAIR, {16'h0, 8'd7, 8'(tag)}, {16'h0, 8'd9, 8'(tag)}, stray, gap,
                       offset);
      ahb_read(A_TABLE + 12'(tag * 4), data);
      if ((data[31:24] !== 8'd7 && data[31:24] !== 8'd9) || data[23:0] !== table_low[tag])
        fail($sformatf("PIN_REPAIR of tag %0d to 9 cut by a fabric reset at address phase %0d, %0d idle cycles after a core access (-1: pipelined), left %h (stray data %h)",
                       tag, offset, gap, data, stray));
      table_count[tag] = int'(data[31:24]);
      check_table(other, $sformatf("entry named by the stray data of a PIN_REPAIR cut at address phase %0d, %0d idle cycles after a core access",
                                   offset, gap));
      check_table((tag + 1) % 256, "neighbour of a cut repair");
    end
    for (int entry = 0; entry < 256; entry++)
      check_table(entry, "table after cut pin repairs");
    set_enable(1);
  endtask

  // Write of zero to CTRL, with enable clear and a header waiting, cut by
  // a minimum-length fabric reset that falls in the cycle before its
  // address phase (position -1) or in its data phase (0). The master is
  // reset with the block and drops its write data at once for `stray`.
  task automatic ctrl_write_cut(input int position, input logic [31:0] stray);
    int    accepted;
    int    sent;
    bit    stop;
    bit    seen;
    string where;
    string what;
    if (position < 0)
      where = "in the cycle before its address phase";
    else
      where = "in its data phase";
    what     = $sformatf("CTRL write of 0 cut by a fabric reset %s (stray data %h)", where, stray);
    accepted = unit_count;
    sent     = units_out;
    stop     = 0;
    seen     = 0;
    if (!rd_header_due || rd_axis_tready)
      fail($sformatf("%s: no header waiting before the write", what));
    ahb_acquire();
    @(posedge clk_fabric);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= A_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= SIZE_WORD;
    fork
      begin
        if (position >= 0)
          @(posedge clk_fabric);
        #(fabric_period_ns * 0.3);
        fabric_reset_now(FABRIC_RESET_MIN);
        fabric_cycles(4);
        stop = 1;
      end
      begin
        @(posedge clk_fabric);
        if (!ahb_hready)
          fail($sformatf("%s: address phase not taken", what));
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= rst_fabric_n ? 32'h0 : stray;
        wait (!rst_fabric_n);
        ahb_hwdata <= stray;
      end

      // Read and program streams stay still
      while (!stop) begin
        @(posedge clk_core);
        if (rd_axis_tvalid_pin && rd_axis_tready && !seen) begin
          fail($sformatf("%s: header taken at core edge %0d though CTRL.enable was never set", what,
                         core_edge));
          seen = 1;
        end
        if (pg_axis_tvalid && !seen) begin
          fail($sformatf("%s: program stream beat with no unit accepted", what));
          seen = 1;
        end
      end
    join
    ahb_busy = 0;
    if (unit_count != accepted || units_out != sent)
      fail($sformatf("%s: %0d units accepted and %0d sent during the reset", what,
                     unit_count - accepted, units_out - sent));
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ", CTRL"});
  endtask

  // Both cuts with a header kept waiting. A unit taken by mistake is let
  // out and its header offered again, so that each cut starts alike.
  task automatic ctrl_write_cuts();
    set_enable(0);
    core_cycles(10);
    for (int position = -1; position <= 0; position++) begin
      if (!rd_header_due) begin
        wait_outputs("CTRL write cuts", 3 * UNIT_CYCLES);
        queue_record(0);
      end
      core_cycles(20);
      ctrl_write_cut(position, position < 0 ? 32'habca_0b87 : random_word() | 32'h1);
    end
    set_enable(1);
  endtask

  task automatic test_reset_fabric();
    int          previous;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          write_cycles;
    int          read_cycles;
    bring_up();
    measure_access(1, A_TABLE + 12'(record_tag(9) * 4), write_cycles);
    measure_access(0, A_COUNT, read_cycles);
    note($sformatf("table write %0d fabric cycles, counter read %0d", write_cycles, read_cycles));

    // Streams keep moving through the resets
    for (int record = 0; record < 4; record++)
      queue_record(record);
    fabric_reset_cuts(1, write_cycles + 8, 0);
    fabric_reset_cuts(0, read_cycles + 8, 0);

    // A fabric reset while a unit leaves and one arrives
    while (pg_beat < 20)
      @(posedge clk_core);
    previous = units_out;
    beats_in_reset = 0;
    fabric_reset_pulse(FABRIC_RESET_MIN);
    if (beats_in_reset < 20)
      fail($sformatf("only %0d stream beats moved during the fabric reset", beats_in_reset));
    fabric_cycles(4);
    ahb_expect(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a fabric reset alone");
    set_enable(1);

    // Writes during the reset are ignored
    fork
      fabric_reset_pulse(FABRIC_RESET_MIN);
    join_none
    fabric_cycles(4);
    ahb_access(1, A_CTRL, 32'h1, SIZE_WORD, data, error, aborted);
    if (error)
      fail("write during fabric reset ended ERROR");
    ahb_access(1, A_TABLE + 12'(record_tag(11) * 4), 32'h00FF_FFFF, SIZE_WORD, data, error, aborted);
    fabric_cycles(20);
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL write during fabric reset");
    check_table(record_tag(11), "table write during fabric reset");
    set_enable(1);
    finish_checks("reset_fabric");
    table_write_cuts(free_tag(90, 0));
    pin_repair_cuts(free_tag(100, 0));
    ctrl_write_cuts();
    finish_checks("fabric reset against a core write");
  endtask

  // ====================================================================
  // Test: both resets
  // ====================================================================

  task automatic test_reset_both();
    int write_cycles;
    int read_cycles;
    bring_up();
    measure_access(1, A_TABLE + 12'(record_tag(9) * 4), write_cycles);

    // Both resets together in mid-traffic
    queue_record(0);
    queue_record(1);
    queue_record(2);
    while (units_out < 1 || pg_beat < 50)
      @(posedge clk_core);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      fabric_reset_pulse(FABRIC_RESET_MIN);
    join
    reset_seen_model = 0;
    wait_core_ready("both resets in mid-traffic");
    wait_stream_idle();
    ahb_expect(A_STATUS, 32'h2, 32'h3, "STATUS after both resets");
    check_counters("counters after both resets", 2);
    check_record_tables("table after both resets");
    ahb_expect(A_CTRL, 32'h0, 32'h1, "CTRL after both resets");

    // Both resets in each cycle of a table write and of a counter read
    measure_access(0, A_COUNT, read_cycles);
    fabric_reset_cuts(1, write_cycles + 8, 1);
    fabric_reset_cuts(0, read_cycles + 8, 1);
    bring_up();
    queue_record(3);
    finish_checks("reset_both");
  endtask

  // ====================================================================
  // Power-on
  // ====================================================================

  // Both resets fall before the first edges, at their minimum length in
  // the run of both resets and longer elsewhere, and the checks start once
  // they have acted. These are separate processes rather than a fork in
  // the main sequence, because the coverage build splits that sequence and
  // loses the join of a fork inside it.
  bit powering = 0;
  bit powered  = 0;

  function automatic bit shortest_power_on();
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    return name == "reset_both";
  endfunction

  initial begin : core_power_on
    wait (powering);
    repeat (shortest_power_on() ? CORE_RESET_MIN : 24) @(posedge clk_core);
    core_reset_release();
  end

  initial begin : fabric_power_on
    wait (powering);
    repeat (shortest_power_on() ? FABRIC_RESET_MIN : 24) @(posedge clk_fabric);
    fabric_reset_release();
  end

  initial begin : core_checks_on
    wait (powering);
    repeat (3) @(posedge clk_core);
    core_checks = 1;
  end

  initial begin : fabric_checks_on
    wait (powering);
    repeat (3) @(posedge clk_fabric);
    fabric_checks = 1;
  end

  // Inputs toggle at random while the logic is in reset
  initial begin : inputs_in_reset
    wait (powering);
    while (!rst_core_n || !rst_fabric_n || !core_checks || !fabric_checks) begin
      @(posedge clk_core);
      if (shortest_power_on() && !rst_core_n) begin
        rd_axis_tvalid <= random_word() % 2;
        rd_axis_tdata  <= random_block();
        key_valid      <= random_word() % 2;
        purge_valid    <= random_word() % 2;
      end else begin
        rd_axis_tvalid <= 1'b0;
        key_valid      <= 1'b0;
        purge_valid    <= 1'b0;
      end
    end
    powered = 1;
  end

  // ====================================================================
  // Start, run, verdict
  // ====================================================================

  initial begin : watchdog
    longint limit;
    limit = 60000;
    void'($value$plusargs("cycles=%d", limit));
    wait (core_edge > limit);
    fail($sformatf("watchdog: run exceeded %0d core cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    rst_core_n       = 1'b1;
    rst_fabric_n     = 1'b1;
    rd_axis_tvalid   = 1'b0;
    rd_axis_tdata    = '0;
    rd_axis_tlast    = 1'b0;
    pg_axis_tready   = 1'b1;
    key_valid        = 1'b0;
    key_data         = '0;
    key_slot         = '0;
    key_kind         = 1'b0;
    key_last         = 1'b0;
    purge_valid      = 1'b0;
    purge_tag        = '0;
    purge_done_ready = 1'b1;
    ahb_hsel         = 1'b0;
    ahb_haddr        = '0;
    ahb_htrans       = 2'b00;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = SIZE_WORD;
    ahb_hwdata       = '0;
    scan_en          = 1'b0;
    scan_in          = '0;
    enable_model     = 0;
    reset_seen_model = 0;
    for (int valid = 0; valid < 2; valid++)
      for (int target = -2; target <= 6; target++)
        visibility_seen[valid][target] = 0;
    clear_core_model();
    load_vectors();

    #0.1;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    powering     = 1;
    wait (powered);

    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns));
    case (test_name)
      "workload":       test_workload(0, 5);
      "workload_stall": test_workload(1, 4);
      "back_to_back":   test_back_to_back();
      "drops":          test_drops();
      "framing":        test_framing();
      "pins":           test_pins();
      "keys":           test_keys();
      "ahb":            test_ahb();
      "reset_core":     test_reset_core();
      "reset_fabric":   test_reset_fabric();
      "reset_both":     test_reset_both();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d units accepted, %0d sent, %0d purges, %0d core cycles", unit_count,
                   units_out, purges_done, core_edge));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
