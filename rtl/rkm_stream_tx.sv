// ----------------------------------------------------------------------
// rkm_stream_tx.sv    Program stream transmitter with skid buffer
// ----------------------------------------------------------------------

module rkm_stream_tx (
  input  logic         clk,
  input  logic         rst,

  // unit to send
  input  logic         send_valid,
  input  logic         send_slot,
  output logic         send_taken,
  input  logic [127:0] header_0,
  input  logic [127:0] header_1,
  output logic         sent,

  // output buffer read port
  output logic         read_enable,
  output logic         read_slot,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,

  // program stream
  output logic         pg_axis_tvalid,
  input  logic         pg_axis_tready,
  output logic [127:0] pg_axis_tdata,
  output logic         pg_axis_tlast
);

  localparam int SKID_DEPTH = 4;

  // ----------------------------------------------------------------------
  // Unit sequencing
  // ----------------------------------------------------------------------

  logic       busy;
  logic       issuing;
  logic       slot;
  logic [8:0] item;
  logic [2:0] pending;
  logic       issue;
  logic       issue_last;
  logic       drain;
  logic       output_load;
  logic       tlast_taken;

  assign send_taken = send_valid && !busy;
  assign issue      = issuing && (pending != 3'(SKID_DEPTH));
  assign issue_last = (item == 9'd256);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
    end else if (send_taken) begin
      busy    <= 1'b1;
      issuing <= 1'b1;
    end else begin
      if (issue && issue_last) begin
        issuing <= 1'b0;
      end
      if (tlast_taken) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_taken) begin
      slot <= send_slot;
    end
  end

  // item 0 is the header beat, items 1 to 256 are the buffer rows
  always_ff @(posedge clk) begin
    if (rst) begin
      item <= 9'd0;
    end else if (send_taken) begin
      item <= 9'd0;
    end else if (issue) begin
      item <= item + 9'd1;
    end
  end

  assign read_enable  = issue && (item != 9'd0);
  assign read_slot    = slot;
  assign read_address = 8'(item - 9'd1);

  // Items between issue and the output register, so the skid buffer
  // never overflows while the stream is stalled.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + {2'b00, issue} - {2'b00, drain};
    end
  end

  // ----------------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------------

  logic [1:0] stage_valid;
  logic [1:0] stage_header;
  logic [1:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_header <= {stage_header[0], (item == 9'd0)};
    stage_last   <= {stage_last[0], issue_last};
  end

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------

  logic [128:0] skid_entry [SKID_DEPTH];
  logic [2:0]   skid_write;
  logic [2:0]   skid_read;
  logic         skid_empty;
  logic [127:0] arrive_data;

  assign arrive_data = stage_header[1] ? (slot ? header_1 : header_0) : read_data;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      skid_entry[skid_write[1:0]] <= {stage_last[1], arrive_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 3'd0;
      skid_read  <= 3'd0;
    end else begin
      if (stage_valid[1]) begin
        skid_write <= skid_write + 3'd1;
      end
      if (drain) begin
        skid_read <= skid_read + 3'd1;
      end
    end
  end

  assign skid_empty = (skid_write == skid_read);

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  logic         output_valid;
  logic         output_last;
  logic [127:0] output_data;

  assign output_load = !output_valid || pg_axis_tready;
  assign drain       = output_load && !skid_empty;
  assign tlast_taken = output_valid && output_last && pg_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= !skid_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_last <= 1'b0;
    end else if (drain) begin
      output_last <= skid_entry[skid_read[1:0]][128];
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      output_data <= skid_entry[skid_read[1:0]][127:0];
    end
  end

  // Registered so that the stream's tready reaches no further than here
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= tlast_taken;
    end
  end

  assign pg_axis_tvalid = output_valid;
  assign pg_axis_tdata  = output_data;
  assign pg_axis_tlast  = output_last;

  // The issue credit keeps the skid buffer from overrunning
  always_ff @(posedge clk) begin
    if (!rst) begin
      skid_no_overrun : assert (!stage_valid[1] || ((skid_write - skid_read) != 3'(SKID_DEPTH)));
    end
  end

endmodule
