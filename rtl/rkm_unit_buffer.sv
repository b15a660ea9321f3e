// ----------------------------------------------------------------------
// rkm_unit_buffer.sv    Two unit slots of paired 256x64 macros
// ----------------------------------------------------------------------

module rkm_unit_buffer #(
  parameter bit WRITE_STAGE = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         write_enable,
  input  logic         write_slot,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic         read_slot,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // ----------------------------------------------------------------------
  // Write port
  // ----------------------------------------------------------------------

  logic         store_enable;
  logic         store_slot;
  logic [7:0]   store_address;
  logic [127:0] store_data;

  // The optional stage puts the write registers in the channel between
  // the macros when the writer sits far from the buffer.
  if (WRITE_STAGE) begin : gen_write_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        store_enable <= 1'b0;
      end else begin
        store_enable <= write_enable;
      end
    end

    always_ff @(posedge clk) begin
      store_slot    <= write_slot;
      store_address <= write_address;
      store_data    <= write_data;
    end
  end else begin : gen_write_direct
    assign store_enable  = write_enable;
    assign store_slot    = write_slot;
    assign store_address = write_address;
    assign store_data    = write_data;
  end

  // ----------------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------------

  logic [1:0]   slot_enable;
  logic [1:0]   slot_write;
  logic [7:0]   slot_address [2];
  logic [127:0] slot_read_data [2];

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    assign slot_write[s]   = store_enable && (store_slot == 1'(s));
    assign slot_enable[s]  = slot_write[s] || (read_enable && (read_slot == 1'(s)));
    assign slot_address[s] = slot_write[s] ? store_address : read_address;

    rkm_sram_256x64 u_low (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (slot_enable[s]),
      .write_enable (slot_write[s]),
      .address      (slot_address[s]),
      .write_data   (store_data[63:0]),
      .read_data    (slot_read_data[s][63:0])
    );

    rkm_sram_256x64 u_high (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (slot_enable[s]),
      .write_enable (slot_write[s]),
      .address      (slot_address[s]),
      .write_data   (store_data[127:64]),
      .read_data    (slot_read_data[s][127:64])
    );
  end

  // ----------------------------------------------------------------------
  // Read channel register
  // ----------------------------------------------------------------------

  logic         macro_read;
  logic         macro_slot;
  logic [127:0] channel_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      channel_data <= slot_read_data[macro_slot];
    end
  end

  assign read_data = channel_data;

  // Unit control never reads and writes one slot in the same cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      slot_port_conflict : assert (!(store_enable && read_enable && (store_slot == read_slot)));
    end
  end

endmodule
