// Unit test of lfs_packer: issue-order output, beat layout, the stall and its counters.
`timescale 1ns/1ps
module tb_lfs_packer #(
  parameter int NUM_LANES       = 1,
  parameter int PIXEL_UNITS     = 2,
  parameter bit SPLIT_STALL     = 1'b0,         // the lanes send their valids without the stall term
  parameter bit DUT_SPLIT_STALL = SPLIT_STALL   // differs only in the self-test
);

  localparam int LANE_BITS = NUM_LANES > 1 ? $clog2(NUM_LANES) : 1;
  localparam int BLOCKS    = 120;
  localparam int LATENCY   = 8;
  localparam int WRITES    = 96 / PIXEL_UNITS;   // lane writes a block

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_open = 1'b0;

  logic [NUM_LANES-1:0]       out_valid;
  logic [NUM_LANES-1:0][PIXEL_UNITS-1:0][6:0] out_index;
  logic [NUM_LANES-1:0][PIXEL_UNITS-1:0][9:0] out_data;
  logic [NUM_LANES-1:0]       out_last;
  logic                       order_push;
  logic [LANE_BITS-1:0]       order_lane;
  logic [23:0]                order_position;
  logic                       order_ready;
  logic                       stall_req;
  logic [255:0]               m_out_tdata;
  logic [31:0]                m_out_tuser;
  logic                       m_out_tlast;
  logic                       m_out_tvalid;
  logic                       m_out_tready = 1'b0;
  logic [31:0]                blocks;
  logic [31:0]                stalls;
  logic                       busy;

  always #5 clk = !clk;

  lfs_packer #(
    .NUM_LANES   (NUM_LANES),
    .LANE_BITS   (LANE_BITS),
    .PIXEL_UNITS (PIXEL_UNITS),
    .SPLIT_STALL (DUT_SPLIT_STALL)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .port_open      (port_open),
    .out_valid      (out_valid),
    .out_index      (out_index),
    .out_data       (out_data),
    .out_last       (out_last),
    .order_push     (order_push),
    .order_lane     (order_lane),
    .order_position (order_position),
    .order_ready    (order_ready),
    .stall_req      (stall_req),
    .m_out_tdata    (m_out_tdata),
    .m_out_tuser    (m_out_tuser),
    .m_out_tlast    (m_out_tlast),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (m_out_tready),
    .blocks         (blocks),
    .stalls         (stalls),
    .busy           (busy)
  );

  // BLOCKS
  logic [9:0]  sample [BLOCKS][96];
  logic [23:0] position [BLOCKS];
  int          failures = 0;
  int          break_check;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    failures++;
  endtask

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      position[b] = {12'($urandom), 12'($urandom)};
      for (int n = 0; n < 96; n++) begin
        sample[b][n] = 10'($urandom);
      end
    end
  end

  // ISSUE
  // One block every four cycles at most, to the lowest free lane, held
  // while the stall lasts, as the scheduler does.
  logic                 issue_stall_q;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] lane_start;
  int                   next_block = 0;
  int                   spacing = 0;
  int                   lane_block [NUM_LANES];

  always_comb begin
    order_push = 1'b0;
    order_lane = '0;
    lane_start = '0;
    if (!rst && !issue_stall_q && spacing == 0 && next_block < BLOCKS && order_ready) begin
      for (int k = NUM_LANES - 1; k >= 0; k--) begin
        if (!lane_busy[k]) begin
          order_lane = LANE_BITS'(k);
        end
      end
      order_push = lane_busy != '1;
      lane_start[order_lane] = order_push;
    end
    order_position = next_block < BLOCKS ? position[next_block] : '0;
  end

  always_ff @(posedge clk) begin
    issue_stall_q <= rst ? 1'b0 : stall_req;
    if (order_push) begin
      lane_block[order_lane] <= next_block;
      next_block <= next_block + 1;
      spacing <= 3;
    end else if (spacing != 0 && !issue_stall_q) begin
      spacing <= spacing - 1;
    end
  end

  // Sample of unit u in write w: two units write across neighbouring beats,
  // four units one sample in each beat.
  function automatic int sample_of(input int w, input int u);
    if (PIXEL_UNITS == 4) begin
      return w + 24 * u;
    end
    return (w < 24 ? w : w + 24) + 24 * u;
  endfunction

  // LANE MODELS
  // Each lane writes its block PIXEL_UNITS samples a cycle in a shuffled
  // order, LATENCY lane cycles after the issue, and stops with its own stall
  // copy. Under SPLIT_STALL its valid stays up through a stall, as that of
  // a stalled lane pipeline does, and the packer must take each write once,
  // in the lane's first cycle without the stall.
  // Whenever a write is not due, the lane shows other samples and sample
  // numbers and a random last flag. A write taken in a stalled cycle then
  // spoils its block or ends it early, and a write left out keeps the
  // previous block's sample, so the output check sees either.
  int stalled_valids = 0;   // lane cycles with the valid up through a stall

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic stall_q;
    logic due;
    int   delay;
    int   pair;
    int   order [WRITES];
    logic [PIXEL_UNITS-1:0][6:0] other_index;
    logic [PIXEL_UNITS-1:0][9:0] other_data;
    logic                        other_last;

    assign due = lane_busy[k] && delay == 0 && !stall_q;

    for (genvar u = 0; u < PIXEL_UNITS; u++) begin : g_unit
      assign out_index[k][u] = due ? 7'(sample_of(order[pair], u)) : other_index[u];
      assign out_data[k][u]  = due ? sample[lane_block[k]][sample_of(order[pair], u)] : other_data[u];
    end

    assign out_valid[k]  = lane_busy[k] && delay == 0 && (SPLIT_STALL || !stall_q);
    assign out_last[k]   = due ? pair == WRITES - 1 : other_last;

    always @(negedge clk) begin
      for (int u = 0; u < PIXEL_UNITS; u++) begin
        other_index[u] = 7'($urandom_range(95));
        other_data[u]  = 10'($urandom);
      end
      other_last = 1'($urandom);
      if (!rst && out_valid[k] && stall_q) begin
        stalled_valids++;
      end
    end

    always_ff @(posedge clk) begin
      stall_q <= rst ? 1'b0 : stall_req;
      if (rst) begin
        lane_busy[k] <= 1'b0;
      end else if (lane_start[k]) begin
        lane_busy[k] <= 1'b1;
        delay <= LATENCY;
        pair <= 0;
        for (int i = 0; i < WRITES; i++) begin
          order[i] = i;
        end
        order.shuffle();
      end else if (lane_busy[k] && !stall_q) begin
        if (delay != 0) begin
          delay <= delay - 1;
        end else if (pair == WRITES - 1) begin
          lane_busy[k] <= 1'b0;
        end else begin
          pair <= pair + 1;
        end
      end
    end
  end

  // OUTPUT CHECK
  int  beats_seen = 0;
  int  stall_cycles = 0;
  int  ready_rate = 100;
  bit  stall_allowed = 1'b0;
  int  skid_writes = 0;    // lane writes that found their buffer full

  always @(negedge clk) begin
    if (!rst) begin
      m_out_tready = $urandom_range(99) < ready_rate;
      if (m_out_tvalid && m_out_tready) begin
        int block;
        int beat;
        logic [255:0] data;
        block = beats_seen / 4;
        beat  = beats_seen % 4;
        data  = '0;
        for (int s = 0; s < 24; s++) begin
          data[10 * s +: 10] = sample[block][24 * beat + s];
        end
        if (break_check == 1 && beats_seen == 13) begin
          data[0] = !data[0];
        end
        if (block >= BLOCKS) begin
          fail("beat after the last block");
        end else if (m_out_tdata !== data) begin
          fail($sformatf("block %0d beat %0d data", block, beat));
        end else if (m_out_tuser !== {4'd0, position[block][23:12], 4'd0, position[block][11:0]}) begin
          fail($sformatf("block %0d beat %0d tuser %h", block, beat, m_out_tuser));
        end else if (m_out_tlast !== (beat == 3)) begin
          fail($sformatf("block %0d beat %0d tlast", block, beat));
        end
        beats_seen++;
      end
      if (dut.stall_q) begin
        stall_cycles++;
      end
      if (dut.blocked != '0) begin
        skid_writes++;
      end
      if (stall_req && !stall_allowed) begin
        fail("stall without backpressure");
      end
    end
  end

  initial begin
    if (!$value$plusargs("BREAK=%d", break_check)) begin
      break_check = 0;
    end
    repeat (4) @(negedge clk);
    if (m_out_tvalid) begin
      fail("valid while the port is closed");
    end
    rst = 1'b0;
    port_open = 1'b1;

    // no backpressure: lockstep lanes never stall
    wait (beats_seen >= 4 * 40);

    // backpressure in bursts
    stall_allowed = 1'b1;
    if (!$test$plusargs("no_backpressure")) begin
      ready_rate = 15;
      wait (beats_seen >= 4 * 80);
      ready_rate = 60;
    end

    fork
      wait (beats_seen == 4 * BLOCKS);
      repeat (40000) @(negedge clk);
    join_any
    repeat (10) @(negedge clk);

    if (beats_seen != 4 * BLOCKS) begin
      fail($sformatf("%0d beats out of %0d", beats_seen, 4 * BLOCKS));
    end
    if (blocks != BLOCKS) begin
      fail($sformatf("BLOCKS counter %0d", blocks));
    end
    if (stalls != stall_cycles || stall_cycles == 0) begin
      fail($sformatf("STALLS counter %0d, %0d stalled cycles seen", stalls, stall_cycles));
    end
    if (skid_writes == 0) begin
      fail("no write ever reached the skid");
    end
    if (SPLIT_STALL && stalled_valids == 0) begin
      fail("no lane valid was held through a stall");
    end
    if (busy) begin
      fail("busy at the end");
    end
    $display("%0d lanes, %0d pixel units, split stall %0d, %0d blocks, %0d stalled cycles, %0d skid writes, %0d lane valids held through a stall",
             NUM_LANES, PIXEL_UNITS, SPLIT_STALL, blocks, stalls, skid_writes, stalled_valids);
    if (failures == 0) begin
      $display("tb_lfs_packer: 1 passed, 0 failed");
    end else begin
      $display("tb_lfs_packer: 0 passed, 1 failed");
    end
    $finish;
  end

  // A run that stops making beats fails with the closing line.
  initial begin
    repeat (100000) @(negedge clk);
    fail($sformatf("time-out after %0d beats", beats_seen));
    $display("tb_lfs_packer: 0 passed, 1 failed");
    $finish;
  end

endmodule
