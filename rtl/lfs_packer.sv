// Output packer: per-lane result buffers, issue-order output and the stall.
module lfs_packer #(
  parameter int NUM_LANES   = 1,   // 1 or 2
  parameter int LANE_BITS   = 1,
  parameter int PIXEL_UNITS = 2,   // samples a lane writes a cycle, 2 or 4
  parameter bit SPLIT_STALL = 1'b0 // the lanes' valids come before the stall term
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       port_open,

  // lane results
  input  logic [NUM_LANES-1:0]       out_valid,
  input  logic [NUM_LANES-1:0][PIXEL_UNITS-1:0][6:0] out_index,
  input  logic [NUM_LANES-1:0][PIXEL_UNITS-1:0][9:0] out_data,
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

  // A block keeps its entry from issue to its last beat, about three lane
  // intervals, so four a lane keep the lanes busy.
  localparam int ORDER_DEPTH = 4 * NUM_LANES;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);
  localparam int WRITE_BITS  = 17 * PIXEL_UNITS + 1;   // last, samples, sample numbers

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
  logic [23:0]           order_position_q [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS:0]   order_count;
  logic                  order_pop;

  assign order_ready = order_count != (ORDER_BITS + 1)'(ORDER_DEPTH);

  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_order
    logic        entry_clk;
    logic [23:0] position;

    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((order_push && order_write == e) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      position <= order_position;
    end

    assign order_position_q[e] = position;
  end

  assign head_position = order_position_q[order_read];

  if (NUM_LANES == 1) begin : g_one_lane
    assign head_lane = '0;
  end else begin : g_lane_order
    logic [ORDER_DEPTH-1:0][LANE_BITS-1:0] lane;

    always_ff @(posedge clk) begin
      if (order_push) begin
        lane[order_write] <= order_lane;
      end
    end

    assign head_lane = lane[order_read];
  end

  always_comb begin
    head_complete = 1'b0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (head_lane == LANE_BITS'(k)) begin
        head_complete = complete[k];
      end
    end
  end

  assign load_beat = order_count != '0 && head_complete && out_free;
  assign order_pop = load_beat && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      beat        <= 2'd0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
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
  // a skid of four writes, which empties into the buffer once the block has
  // left. At the lane's rate the next block's first writes come while the
  // last one drains, and take at most three places. The stall is raised
  // when the skid would be full after this cycle, so the write that the
  // lanes still make one cycle later always finds a place.
  localparam int SKID_DEPTH = 4;

  logic [NUM_LANES-1:0][3:0][239:0] buffer;
  logic [NUM_LANES-1:0]             blocked;
  logic [NUM_LANES-1:0]             lane_valid;

  // Under SPLIT_STALL the lanes send their result valids without their
  // stall term, and the packer applies its own copy of the stall, loaded
  // like every other copy and so equal to the lanes' own in every cycle.
  // The loop from the stall copy through the skid count to the stall
  // request then stays beside the packer.
  if (SPLIT_STALL) begin : g_valid_stall
    logic stall_q;

    always_ff @(posedge clk) begin
      stall_q <= rst ? 1'b0 : stall_req;
    end

    assign lane_valid = stall_q ? '0 : out_valid;
  end else begin : g_lane_stall
    assign lane_valid = out_valid;
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic [SKID_DEPTH-1:0][WRITE_BITS-1:0] skid_entry;
    logic [1:0]                  skid_head;
    logic [1:0]                  skid_tail;
    logic [2:0]                  skid_count;
    logic [2:0]                  skid_next;
    logic [WRITE_BITS-1:0]       lane_write;
    logic                        to_skid;
    logic                        flush;
    logic                        write_valid;
    logic [WRITE_BITS-1:0]       write;
    logic [PIXEL_UNITS-1:0][6:0] index;
    logic [PIXEL_UNITS-1:0][9:0] value;
    logic                        last;
    logic [3:0]                  group_hit;
    logic [3:0]                  group_clk;

    assign lane_write = {out_last[k], out_data[k], out_index[k]};
    assign to_skid    = lane_valid[k] && (complete[k] || skid_count != 3'd0);
    assign flush      = skid_count != 3'd0 && !complete[k];
    assign skid_next  = skid_count + 3'(to_skid) - 3'(flush);

    assign blocked[k] = skid_next == 3'(SKID_DEPTH);

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_count <= 3'd0;
        skid_head  <= 2'd0;
        skid_tail  <= 2'd0;
      end else begin
        skid_count <= skid_next;
        if (to_skid) begin
          skid_tail <= skid_tail + 2'd1;
        end
        if (flush) begin
          skid_head <= skid_head + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
      logic entry_clk;

      lfs_clock_gate u_gate (
        .clk       (clk),
        .enable    ((to_skid && skid_tail == 2'(e)) || rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        skid_entry[e] <= lane_write;
      end
    end

    // The lanes stop one cycle after the stall request, so a write never
    // finds the skid full.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(to_skid && skid_count == 3'(SKID_DEPTH)));
      end
    end

    // BUFFER WRITE
    assign write_valid           = flush || (lane_valid[k] && !to_skid);
    assign write                 = flush ? skid_entry[skid_head] : lane_write;
    assign {last, value, index}  = write;

    always_ff @(posedge clk) begin
      if (rst) begin
        complete[k] <= 1'b0;
      end else if (write_valid && last) begin
        complete[k] <= 1'b1;
      end else if (drained[k]) begin
        complete[k] <= 1'b0;
      end
    end

    // One clock gate per output beat of 24 samples.
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic [PIXEL_UNITS-1:0] unit_hit;

      for (genvar u = 0; u < PIXEL_UNITS; u++) begin : g_unit
        assign unit_hit[u] = beat_of(index[u]) == g;
      end

      assign group_hit[g] = write_valid && unit_hit != '0;

      lfs_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_hit[g] || rst),
        .scan_en   (scan_en),
        .gated_clk (group_clk[g])
      );

      logic [239:0] samples;

      // The lowest unit that names a sample wins, as the last write here.
      always_ff @(posedge group_clk[g]) begin
        for (int s = 0; s < 24; s++) begin
          for (int u = PIXEL_UNITS - 1; u >= 0; u--) begin
            if (index[u] == 7'(24 * g + s)) begin
              samples[10 * s +: 10] <= value[u];
            end
          end
        end
      end

      assign buffer[k][g] = samples;
    end

    assign drained[k] = order_pop && head_lane == LANE_BITS'(k);
  end

  assign stall_req = blocked != '0;

  // OUTPUT REGISTER
  logic [239:0] beat_data;
  logic         out_clk;
  logic [239:0] out_data_q;
  logic [23:0]  out_position_q;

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

  // The data needs no reset, but tuser and tlast must be known from reset
  // on, also while no beat is valid.
  always_ff @(posedge out_clk) begin
    out_data_q <= beat_data;
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_position_q <= '0;
      m_out_tlast    <= 1'b0;
    end else begin
      out_position_q <= head_position;
      m_out_tlast    <= beat == 2'd3;
    end
  end

  assign m_out_tdata = {16'd0, out_data_q};
  assign m_out_tuser = {4'd0, out_position_q[23:12], 4'd0, out_position_q[11:0]};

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
