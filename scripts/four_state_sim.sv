// ----------------------------------------------------------------------
// four_state_sim.sv    Unknown-value check of the top-level outputs
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF   = 455;
  localparam int FABRIC_HALF = 1250;
  localparam int IDLE_CYCLES   = 2000;
  localparam int HEADER_CYCLES = 2000;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic         rd_axis_tvalid = 1'b0;
  logic [127:0] rd_axis_tdata  = '0;
  logic         rd_axis_tlast  = 1'b0;
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;

  wire          rd_axis_tready;
  wire          pg_axis_tvalid;
  wire  [127:0] pg_axis_tdata;
  wire          pg_axis_tlast;
  wire          key_ready;
  wire          purge_ready;
  wire          purge_done_valid;
  wire  [7:0]   purge_done_tag;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FABRIC_HALF) clk_fabric = !clk_fabric;

  rkm_mover dut (
    .clk_core, .clk_fabric, .rst_core_n, .rst_fabric_n,
    .rd_axis_tvalid, .rd_axis_tready, .rd_axis_tdata, .rd_axis_tlast,
    .pg_axis_tvalid, .pg_axis_tready(1'b1), .pg_axis_tdata, .pg_axis_tlast,
    .key_valid(1'b0), .key_ready, .key_data(64'd0), .key_slot(6'd0), .key_kind(1'b0), .key_last(1'b0),
    .purge_valid(1'b0), .purge_ready, .purge_tag(8'd0),
    .purge_done_valid, .purge_done_ready(1'b0), .purge_done_tag,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize(3'd2), .ahb_hwdata,
    .ahb_hready(1'b1), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .scan_en(1'b0), .scan_in(8'd0), .scan_out
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  logic checking = 1'b0;
  logic read_phase = 1'b0;
  int   unknowns = 0;
  int   core_checks = 0;
  int   fabric_checks = 0;

  task automatic report(input string name, input string clock);
    unknowns++;
    if (unknowns <= 20) begin
      $display("four_state_tb: %s unknown at %0t ps (%s)", name, $time, clock);
    end
  endtask

  // Data outputs count only while their valid is high
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if (^rd_axis_tready === 1'bx)                        report("rd_axis_tready", "clk_core");
      if (^pg_axis_tvalid === 1'bx)                        report("pg_axis_tvalid", "clk_core");
      if (^pg_axis_tlast === 1'bx)                         report("pg_axis_tlast", "clk_core");
      if (pg_axis_tvalid === 1'b1 && ^pg_axis_tdata === 1'bx) report("pg_axis_tdata", "clk_core");
      if (^key_ready === 1'bx)                             report("key_ready", "clk_core");
      if (^purge_ready === 1'bx)                           report("purge_ready", "clk_core");
      if (^purge_done_valid === 1'bx)                      report("purge_done_valid", "clk_core");
      if (purge_done_valid === 1'b1 && ^purge_done_tag === 1'bx) report("purge_done_tag", "clk_core");
      if (^scan_out === 1'bx)                              report("scan_out", "clk_core");
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      fabric_checks++;
      if (^ahb_hreadyout === 1'bx)                          report("ahb_hreadyout", "clk_fabric");
      if (^ahb_hresp === 1'bx)                              report("ahb_hresp", "clk_fabric");
      if (read_phase && ahb_hreadyout === 1'b1 && ^ahb_hrdata === 1'bx) report("ahb_hrdata", "clk_fabric");
    end
  end

  // ----------------------------------------------------------------------
  // AHB transfers
  // ----------------------------------------------------------------------

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(posedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    read_phase = !write;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge clk_fabric);
    end
    read_phase = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  int waited;

  initial begin
    // Minimum reset lengths, counted in edges of each clock
    fork
      begin
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (16) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
    join

    // The sweep ends when the core reports ready
    waited = 0;
    while (dut.core_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (dut.core_ready !== 1'b1) begin
      $display("four_state_tb: FAIL, core not ready %0d cycles after reset", waited);
      $finish;
    end
    $display("four_state_tb: core ready %0d clk_core cycles after both resets ended", waited);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Enable, read back, then one header beat
    ahb_transfer(1'b1, 12'h000, 32'd1);
    ahb_transfer(1'b0, 12'h000, 32'd0);
    @(negedge clk_core);
    rd_axis_tvalid = 1'b1;
    rd_axis_tdata  = {42'd0, 1'b0, 1'b0, 8'h05, 12'h001, 64'h0000_0000_0000_1000};
    waited = 0;
    while (rd_axis_tready !== 1'b1 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (rd_axis_tready !== 1'b1) begin
      $display("four_state_tb: FAIL, header beat not taken");
      $finish;
    end
    @(posedge clk_core);
    #1;
    rd_axis_tvalid = 1'b0;
    rd_axis_tdata  = '0;
    $display("four_state_tb: header beat taken at %0t ps", $time);

    repeat (HEADER_CYCLES) @(posedge clk_core);

    $display("four_state_tb: %0d clk_core and %0d clk_fabric checks", core_checks, fabric_checks);
    if (unknowns == 0) begin
      $display("four_state_tb: PASS");
    end else begin
      $display("four_state_tb: FAIL, %0d unknown outputs", unknowns);
    end
    $finish;
  end

endmodule
