// Output packer: per-lane result buffers, issue-order output and the stall.
module lfs_packer #(
  parameter int NUM_LANES = 2,
  parameter int LANE_BITS = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       port_open,

  // lane results
  input  logic [NUM_LANES-1:0]       out_valid,
  input  logic [NUM_LANES-1:0][6:0]  out_index0,
  input  logic [NUM_LANES-1:0][6:0]  out_index1,
  input  logic [NUM_LANES-1:0][19:0] out_data,
  input  logic [NUM_LANES-1:0]       out_last,

  // issue order
  input  logic                       order_push,
  input  logic [LANE_BITS-1:0]       order_lane,
  input  logic [23:0]                order_position,   // {block row, block column}
  output logic                       order_ready,

  output logic                       stall_req,

  output logic [255:0]               m_out_tdata,
  output logic [31:0]                m_out_tuser,
  output logic                       m_out_tlast,
  output logic                       m_out_tvalid,
  input  logic                       m_out_tready,

  output logic [31:0]                blocks,
  output logic [31:0]                stalls,
  output logic                       busy
);

  localparam int ORDER_DEPTH = 1 << $clog2(4 * NUM_LANES);
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);

  function automatic logic [1:0] beat_of(logic [6:0] index);
    if (index >= 7'd72) begin
      return 2'd3;
    end else if (index >= 7'd48) begin
      return 2'd2;
    end else if (index >= 7'd24) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // OUTPUT REGISTER CONTROL
  logic                 out_reg_valid;
  logic                 out_taken;
  logic                 out_free;
  logic                 load_beat;
  logic [1:0]           beat;
  logic [LANE_BITS-1:0] head_lane;
  logic [23:0]          head_position;
  logic [NUM_LANES-1:0] complete;       // buffer holds a whole undrained block
  logic [NUM_LANES-1:0] drained;
  logic                 head_complete;

  assign m_out_tvalid = out_reg_valid && port_open;
  assign out_taken    = m_out_tvalid && m_out_tready;
  assign out_free     = !out_reg_valid || out_taken;

  // ORDER FIFO
  logic [ORDER_DEPTH-1:0][LANE_BITS-1:0] order_lane_q;
  logic [ORDER_DEPTH-1:0][23:0]          order_position_q;
  logic [ORDER_BITS-1:0]                 order_write;
  logic [ORDER_BITS-1:0]                 order_read;
  logic [ORDER_BITS:0]                   order_count;
  logic                                  order_pop;

  assign order_ready   = order_count != (ORDER_BITS + 1)'(ORDER_DEPTH);
  assign head_lane     = order_lane_q[order_read];
  assign head_position = order_position_q[order_read];

  always_comb begin
    head_complete = 1'b0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (head_lane == LANE_BITS'(k)) begin
        head_complete = complete[k];
      end
    end
  end

  assign load_beat     = order_count != '0 && head_complete && out_free;
  assign order_pop     = load_beat && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_lane_q     <= '0;
      order_position_q <= '0;
      order_write      <= '0;
      order_read       <= '0;
      order_count      <= '0;
      beat             <= 2'd0;
    end else begin
      if (order_push) begin
        order_lane_q[order_write]     <= order_lane;
        order_position_q[order_write] <= order_position;
        order_write                   <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      if (load_beat) begin
        beat <= beat + 2'd1;
      end
      order_count <= order_count + (ORDER_BITS + 1)'(order_push) - (ORDER_BITS + 1)'(order_pop);
    end
  end

  // RESULT BUFFERS
  // A write that finds its buffer still holding a complete block goes to
  // a two-entry skid and raises the stall. The skid empties into the
  // buffer once the block has left, while the lanes are still stopped.
  logic [NUM_LANES-1:0][3:0][239:0] buffer;
  logic [NUM_LANES-1:0]             skid_busy;
  logic [NUM_LANES-1:0]             blocked;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic [1:0]  skid_count;
    logic        skid_read;
    logic        skid_write;
    logic [34:0] skid_entry [2];
    logic [34:0] lane_write;
    logic [34:0] skid_head;
    logic        to_skid;
    logic        flush;
    logic        write_valid;
    logic [34:0] write;
    logic [6:0]  index0;
    logic [6:0]  index1;
    logic [3:0]  group_hit;
    logic [3:0]  group_clk;

    assign lane_write = {out_last[k], out_data[k], out_index1[k], out_index0[k]};
    assign skid_head  = skid_entry[skid_read];
    assign to_skid    = out_valid[k] && (complete[k] || skid_count != 2'd0);
    assign flush      = skid_count != 2'd0 && !complete[k];

    assign blocked[k]   = to_skid;
    assign skid_busy[k] = skid_count != 2'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_count <= 2'd0;
        skid_read  <= 1'b0;
        skid_write <= 1'b0;
        skid_entry <= '{default: '0};
      end else begin
        if (to_skid) begin
          skid_entry[skid_write] <= lane_write;
          skid_write             <= !skid_write;
        end
        if (flush) begin
          skid_read <= !skid_read;
        end
        skid_count <= skid_count + {1'b0, to_skid} - {1'b0, flush};
      end
    end

    // The lanes stop one cycle after the stall request, so one skid entry
    // per stall is used and the second is margin.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(to_skid && skid_count == 2'd2));
      end
    end

    // BUFFER WRITE
    assign write_valid = flush || (out_valid[k] && !to_skid);
    assign write       = flush ? skid_head : lane_write;
    assign index0      = write[6:0];
    assign index1      = write[13:7];

    always_ff @(posedge clk) begin
      if (rst) begin
        complete[k] <= 1'b0;
      end else if (write_valid && write[34]) begin
        complete[k] <= 1'b1;
      end else if (drained[k]) begin
        complete[k] <= 1'b0;
      end
    end

    // One clock gate per output beat of 24 samples.
    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_hit[g] = write_valid && (beat_of(index0) == g || beat_of(index1) == g);

      lfs_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_hit[g] || rst),
        .scan_en   (scan_en),
        .gated_clk (group_clk[g])
      );

      logic [239:0] samples;

      always_ff @(posedge group_clk[g]) begin
        for (int s = 0; s < 24; s++) begin
          if (index0 == 7'(24 * g + s)) begin
            samples[10 * s +: 10] <= write[23:14];
          end else if (index1 == 7'(24 * g + s)) begin
            samples[10 * s +: 10] <= write[33:24];
          end
        end
      end

      assign buffer[k][g] = samples;
    end

    assign drained[k] = order_pop && head_lane == LANE_BITS'(k);
  end

  assign stall_req = blocked != '0 || skid_busy != '0;

  // OUTPUT REGISTER
  logic [239:0] beat_data;
  logic         out_clk;

  always_comb begin
    beat_data = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (head_lane == LANE_BITS'(k)) begin
        beat_data = buffer[k][beat];
      end
    end
  end

  lfs_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_beat || rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      m_out_tdata <= '0;
      m_out_tuser <= '0;
      m_out_tlast <= 1'b0;
    end else begin
      m_out_tdata <= {16'd0, beat_data};
      m_out_tuser <= {4'd0, head_position[23:12], 4'd0, head_position[11:0]};
      m_out_tlast <= beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_reg_valid <= 1'b0;
    end else if (load_beat) begin
      out_reg_valid <= 1'b1;
    end else if (out_taken) begin
      out_reg_valid <= 1'b0;
    end
  end

  // COUNTERS
  logic stall_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
      blocks  <= 32'd0;
      stalls  <= 32'd0;
    end else begin
      stall_q <= stall_req;
      if (out_taken && m_out_tlast) begin
        blocks <= blocks + 32'd1;
      end
      if (stall_q) begin
        stalls <= stalls + 32'd1;
      end
    end
  end

  assign busy = order_count != '0 || out_reg_valid;

endmodule
