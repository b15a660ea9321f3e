// ----------------------------------------------------------------------
// rkm_response_proof.sv    Response register against its load mutant
// ----------------------------------------------------------------------

module rkm_response_proof #(
  parameter int ACCESS_EDGES = 13
) (
  input logic        core_tick,
  input logic        fabric_tick,
  input logic        sweep_done,
  input logic        rst_core_n,
  input logic        rst_fabric_n,

  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,

  input logic        table_request_done,
  input logic [31:0] table_read_data,
  input logic        status_request_done,
  input logic [31:0] status_read_data
);

  // clock and reset rules
  localparam int CORE_EDGES_LEAST   = 2;
  localparam int CORE_EDGES_MOST    = 3;
  localparam int PAIR_EDGES_LEAST   = 5;
  localparam int PAIR_EDGES_MOST    = 6;
  localparam int SWEEP_EDGES        = 16;
  localparam int CORE_RESET_EDGES   = 8;
  localparam int FABRIC_RESET_EDGES = 16;

  // ======================================================================
  // Clocks
  // ======================================================================

  // Each solver step is one instant at which either clock or both rise.
  // A clk_fabric period holds two or three clk_core edges, an edge at the
  // same instant counting in the period that it ends, and two periods hold
  // five or six. That covers both clocks at their specified periods in any
  // phase, and the first periods may be parts of one.
  logic       clk_core;
  logic       clk_fabric;
  logic [1:0] core_edges;
  logic [1:0] core_edges_before;
  logic [2:0] core_edges_now;

  assign clk_core       = core_tick;
  assign clk_fabric     = fabric_tick;
  assign core_edges_now = 3'(core_edges) + 3'(core_tick);

  always @($global_clock) begin
    core_edges <= fabric_tick ? 2'd0 : core_edges_now[1:0];
    if (fabric_tick) begin
      core_edges_before <= core_edges_now[1:0];
    end
  end

  always @* begin
    assume (core_edges_now <= 3'(CORE_EDGES_MOST));
    if (fabric_tick) begin
      assume (core_edges_now >= 3'(CORE_EDGES_LEAST));
      assume (core_edges_now + 3'(core_edges_before) >= 3'(PAIR_EDGES_LEAST));
      assume (core_edges_now + 3'(core_edges_before) <= 3'(PAIR_EDGES_MOST));
    end
  end

  // ======================================================================
  // Reset inputs
  // ======================================================================

  // A reset input may change between any two steps, and rises only after
  // its own clock has sampled it low for the minimum number of edges
  logic       rst_core_n_before;
  logic       rst_fabric_n_before;
  logic [3:0] core_low_edges;
  logic [4:0] fabric_low_edges;
  logic [3:0] core_low_next;
  logic [4:0] fabric_low_next;

  initial begin
    rst_core_n_before   = 1'b0;
    rst_fabric_n_before = 1'b0;
    core_low_edges      = 4'd0;
    fabric_low_edges    = 5'd0;
  end

  always @* begin
    core_low_next   = rst_core_n_before ? 4'd0 : core_low_edges;
    fabric_low_next = rst_fabric_n_before ? 5'd0 : fabric_low_edges;
    if (clk_core && !rst_core_n && core_low_next < 4'(CORE_RESET_EDGES)) begin
      core_low_next = core_low_next + 4'd1;
    end
    if (clk_fabric && !rst_fabric_n && fabric_low_next < 5'(FABRIC_RESET_EDGES)) begin
      fabric_low_next = fabric_low_next + 5'd1;
    end
  end

  always @($global_clock) begin
    rst_core_n_before   <= rst_core_n;
    rst_fabric_n_before <= rst_fabric_n;
    core_low_edges      <= core_low_next;
    fabric_low_edges    <= fabric_low_next;
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_core_n && !rst_fabric_n);
    end
    if (rst_core_n && !rst_core_n_before) begin
      assume (core_low_edges >= 4'(CORE_RESET_EDGES));
    end
    if (rst_fabric_n && !rst_fabric_n_before) begin
      assume (fabric_low_edges >= 5'(FABRIC_RESET_EDGES));
    end
  end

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

  // ======================================================================
  // Core side
  // ======================================================================

  // core_ready falls with the core reset and may rise at any edge from
  // SWEEP_EDGES edges after it, which covers the tag unit's sweep of 256
  logic       core_ready;
  logic [4:0] sweep_edges;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_ready  <= 1'b0;
      sweep_edges <= 5'd0;
    end else begin
      if (sweep_edges < 5'(SWEEP_EDGES)) begin
        sweep_edges <= sweep_edges + 5'd1;
      end
      if (sweep_done && sweep_edges >= 5'(SWEEP_EDGES)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // The answer of a core access may come at any clk_core edge, and comes
  // at the latest at the first clk_core edge after the ACCESS_EDGES-th
  // clk_fabric edge of the access. The longest register access, 33 clk_core
  // cycles or 30.0 ns, ends before its 13th clk_fabric edge.
  logic       table_request_valid;
  logic       status_request_valid;
  logic       access_busy;
  logic [4:0] access_edges;

  assign access_busy = table_request_valid || status_request_valid;

  always @($global_clock) begin
    if (!access_busy) begin
      access_edges <= 5'd0;
    end else if (clk_fabric && access_edges != 5'h1F) begin
      access_edges <= access_edges + 5'd1;
    end
  end

  always @* begin
    if ({1'b0, access_edges} >= 6'(ACCESS_EDGES)) begin
      assume (!table_request_valid || table_request_done);
      assume (!status_request_valid || status_request_done);
    end
  end

  // ======================================================================
  // Design and mutant
  // ======================================================================

  logic        design_hreadyout;
  logic [31:0] design_hrdata;
  logic        design_hresp;
  logic        mutant_hreadyout;
  logic [31:0] mutant_hrdata;
  logic        mutant_hresp;

  rkm_ahb_regs u_design (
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
    .ahb_hreadyout           (design_hreadyout),
    .ahb_hrdata              (design_hrdata),
    .ahb_hresp               (design_hresp),
    .core_ready              (core_ready),
    .core_enable             (),
    .core_request_address    (),
    .core_request_write      (),
    .core_request_write_data (),
    .table_request_valid     (table_request_valid),
    .table_request_done      (table_request_done),
    .table_read_data         (table_read_data),
    .status_request_valid    (status_request_valid),
    .status_request_done     (status_request_done),
    .status_read_data        (status_read_data)
  );

  rkm_ahb_regs_mutant u_mutant (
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
    .ahb_hreadyout           (mutant_hreadyout),
    .ahb_hrdata              (mutant_hrdata),
    .ahb_hresp               (mutant_hresp),
    .core_ready              (core_ready),
    .core_enable             (),
    .core_request_address    (),
    .core_request_write      (),
    .core_request_write_data (),
    .table_request_valid     (),
    .table_request_done      (table_request_done),
    .table_read_data         (table_read_data),
    .status_request_valid    (),
    .status_request_done     (status_request_done),
    .status_read_data        (status_read_data)
  );

  // ======================================================================
  // Outputs
  // ======================================================================

  // Outputs are compared once a fabric edge has seen the internal reset
  logic compared;

  initial compared = 1'b0;

  always @($global_clock) begin
    if (clk_fabric && rst_fabric) begin
      compared <= 1'b1;
    end
  end

  always @* begin
    if (compared) begin
      assert (design_hreadyout == mutant_hreadyout && design_hresp == mutant_hresp
              && design_hrdata == mutant_hrdata);
    end
  end

endmodule
