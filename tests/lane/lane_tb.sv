`timescale 1ns / 1ps

module lane_tb #(
  parameter int STORE_PAIRS = lfs_cfg_pkg::STORE_PAIRS,
  parameter int PIXEL_UNITS = lfs_cfg_pkg::PIXEL_UNITS
);

  localparam int MAX_BLOCKS     = 4096;
  localparam int LATENCY_BLOCKS = 8;      // issued one at a time into an empty lane
  localparam int STEADY_BLOCKS  = 72;     // then back to back, no stall, prompt grants
  localparam int WARM_BLOCKS    = 16;     // left out of the throughput figure
  localparam int TIMEOUT        = 20000;
  // Enabled cycles between the blocks' column 0 at the direction search. Its
  // own need is 7 + DIR_LAT, and the two-unit lane is held to its old margin.
  localparam int COLUMN0_GAP    = (PIXEL_UNITS == 4) ? 7 + lfs_pkg::DIR_LAT : 40;
  // Under SPLIT_STALL the lane's result valid and read request leave before
  // its stall term, and the bench applies the stall copy of the packer and
  // the band store in their place.
  localparam bit SPLIT_STALL    = lfs_cfg_pkg::SPLIT_STALL;
  localparam int SCAN_CHAINS    = lfs_cfg_pkg::LANE_SCAN_CHAINS;
  // Not 0, so that a lane that ignores its index takes other lanes' words.
  localparam logic [2:0] LANE_INDEX = 3'd5;

  // VECTORS
  logic [31:0]  count_mem  [1];
  logic [959:0] block_mem  [9 * MAX_BLOCKS];
  logic [511:0] record_mem [MAX_BLOCKS];
  logic [15:0]  meta_mem   [MAX_BLOCKS];
  logic [959:0] expect_mem [MAX_BLOCKS];
  int           blocks;
  string        folder;
  int unsigned  random_state;
  int unsigned  junk_state;

  // xorshift32, so that every simulator draws the same sequence. Every draw
  // happens unconditionally, because a simulator may evaluate a call in a
  // branch that is not taken.
  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  // DUT
  logic         clk = 1'b0;
  logic         rst;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic         stall_req;
  logic [2:0]   sharpness;
  logic [1:0]   damping_minus_3;
  logic         ready;
  logic         empty;
  logic         issue_valid;
  logic [71:0]  issue_slot;
  logic [8:0]   issue_present;
  logic         bcast_valid;
  logic [2:0]   bcast_lane;
  logic [1:0]   bcast_index;
  logic [127:0] bcast_word;
  logic         rd_req;
  logic [7:0]   rd_slot;
  logic         rd_gnt;
  logic         rd_valid;
  logic [959:0] rd_data;
  logic         out_valid;
  logic [PIXEL_UNITS-1:0][6:0] out_index;
  logic [PIXEL_UNITS-1:0][9:0] out_data;
  logic         out_last;

  always #1 clk = !clk;

  lfs_lane #(
    .LANE_BITS   (3),
    .STORE_PAIRS (STORE_PAIRS),
    .PIXEL_UNITS (PIXEL_UNITS)
  ) u_lane (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lane_index      (LANE_INDEX),
    .stall_req       (stall_req),
    .sharpness       (sharpness),
    .damping_minus_3 (damping_minus_3),
    .ready           (ready),
    .empty           (empty),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_present   (issue_present),
    .bcast_valid     (bcast_valid),
    .bcast_lane      (bcast_lane),
    .bcast_index     (bcast_index),
    .bcast_word      (bcast_word),
    .rd_req          (rd_req),
    .rd_slot         (rd_slot),
    .rd_gnt          (rd_gnt),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .out_valid       (out_valid),
    .out_index       (out_index),
    .out_data        (out_data),
    .out_last        (out_last)
  );

  // BENCH STATE
  int          cycle;
  int          errors;
  int          failed_blocks;
  int          next_issue;          // next block to issue
  int          loading;             // block whose window is being read
  int          next_done;           // next block to finish
  int          issue_cycle [MAX_BLOCKS];
  int          done_cycle  [MAX_BLOCKS];
  logic [7:0]  slot_of     [MAX_BLOCKS][9];
  bit          seen        [96];
  int          seen_count;
  bit          block_bad;
  bit          stall_q;             // the lane's registered stall
  bit          stall_on;
  int          grant_wait;
  int          issue_wait;
  bit          landing_valid [2];   // grants one and two cycles back
  logic [7:0]  landing_slot  [2];
  int          word_block  [$];     // record broadcast queue
  int          word_index  [$];
  int          word_due    [$];
  int          last_progress;
  int          latency_min;
  int          latency_max;
  int          reads_checked;
  int          column0_since;       // enabled cycles since the direction search took a column 0
  int          column0_gap_min;

  // Stalls, late grants and gaps start once the measured blocks are out.
  function automatic bit stress_phase();
    return next_done >= STEADY_BLOCKS;
  endfunction

  function automatic logic [959:0] window_data(input int block, input logic [7:0] slot, output bit found);
    found = 1'b0;
    window_data = '0;
    for (int k = 0; k < 9; k++) begin
      if (!found && meta_mem[block][5 + k] && slot_of[block][k] == slot) begin
        found = 1'b1;
        window_data = block_mem[9 * block + k];
      end
    end
  endfunction

  // Data that must never be taken, from a generator of its own
  function automatic logic [1087:0] junk();
    logic [1087:0] value;
    for (int i = 0; i < 34; i++) begin
      junk_state = next_random(junk_state);
      value[32*i +: 32] = junk_state;
    end
    return value;
  endfunction

  // CHECK ONE OUTPUT PAIR
  task automatic check_pair(input logic [6:0] index, input logic [9:0] value);
    logic [9:0] expected;
    if (index > 7'd95) begin
      $display("lane_tb: block %0d cycle %0d: sample number %0d out of range", next_done, cycle, index);
      errors++;
      block_bad = 1'b1;
      return;
    end
    if (seen[index]) begin
      $display("lane_tb: block %0d cycle %0d: sample %0d written twice", next_done, cycle, index);
      errors++;
      block_bad = 1'b1;
    end
    seen[index] = 1'b1;
    seen_count++;
    expected = expect_mem[next_done][10*index +: 10];
    if (value !== expected) begin
      if (errors < 20) begin
        $display("lane_tb: block %0d cycle %0d: sample %0d is %0d, model %0d",
                 next_done, cycle, index, value, expected);
      end
      errors++;
      block_bad = 1'b1;
    end
  endtask

  // ISSUE ONE BLOCK
  // Nine different slots, spread by the block number.
  task automatic issue_block();
    for (int k = 0; k < 9; k++) begin
      logic [7:0] slot;
      slot = 8'(97 * next_issue + 29 * k);
      slot_of[next_issue][k] = slot;
      issue_slot[8*k +: 8] = slot;
    end
    issue_valid   = 1'b1;
    issue_present = meta_mem[next_issue][13:5];
    issue_cycle[next_issue] = cycle;
    for (int w = 0; w < 4; w++) begin
      word_block.push_back(next_issue);
      word_index.push_back(w);
      word_due.push_back(cycle + 2 + w);
    end
    loading = next_issue;
    next_issue++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane";
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9E37_79B9 + 32'h1234_5678;
    junk_state   = random_state ^ 32'h5A5A_A5A5;
    count_mem[0] = '0;
    $readmemh({folder, "/lane_count.hex"}, count_mem);
    $readmemh({folder, "/lane_blocks.hex"}, block_mem);
    $readmemh({folder, "/lane_records.hex"}, record_mem);
    $readmemh({folder, "/lane_meta.hex"}, meta_mem);
    $readmemh({folder, "/lane_expect.hex"}, expect_mem);
    blocks = int'(count_mem[0]);
    if (blocks <= STEADY_BLOCKS || blocks > MAX_BLOCKS) begin
      $fatal(1, "lane_tb: no usable vectors in %s (%0d blocks)", folder, blocks);
    end

    rst             = 1'b1;
    scan_in         = '0;
    stall_req       = 1'b0;
    issue_valid     = 1'b0;
    issue_slot      = '0;
    issue_present   = '0;
    bcast_valid     = 1'b0;
    bcast_lane      = '0;
    bcast_index     = '0;
    bcast_word      = '0;
    rd_gnt          = 1'b0;
    rd_valid        = 1'b0;
    rd_data         = '0;
    sharpness       = meta_mem[0][4:2];
    damping_minus_3 = meta_mem[0][1:0];
    cycle           = 0;
    errors          = 0;
    failed_blocks   = 0;
    next_issue      = 0;
    loading         = -1;
    next_done       = 0;
    seen_count      = 0;
    block_bad       = 1'b0;
    stall_on        = 1'b0;
    grant_wait      = 0;
    issue_wait      = 0;
    last_progress   = 0;
    latency_min     = 1 << 30;
    latency_max     = 0;
    reads_checked   = 0;
    column0_since   = -1;
    column0_gap_min = 1 << 30;
    for (int i = 0; i < 96; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < 2; i++) begin
      landing_valid[i] = 1'b0;
    end
    repeat (20) @(posedge clk);
    #0.5 rst = 1'b0;
  end

  // CYCLE MODEL
  // Inputs change at the falling edge; the lane takes them at the next rising edge.
  always @(negedge clk) begin
    if (!rst) begin
      bit          found;
      bit          word_late;
      bit          word_stalled;
      bit          other_word;
      bit          issue_gap;
      bit          grant_late;
      int unsigned grant_delay;
      bit          stall_stays;
      bit          stall_starts;
      int unsigned gap_length;
      logic [1087:0] filler;

      // every draw of the cycle, unconditionally and in a fixed order
      word_late    = chance(30);
      word_stalled = chance(50);
      other_word   = chance(20);
      issue_gap    = chance(30);
      grant_late   = chance(40);
      grant_delay  = draw() % 4;
      stall_stays  = chance(75);
      stall_starts = chance(8);
      gap_length   = draw() % 40;
      filler       = junk();

      cycle++;
      stall_q = stall_req;

      if ($isunknown({ready, empty, rd_req, out_valid})) begin
        $display("lane_tb: cycle %0d: unknown control output", cycle);
        errors++;
      end

      // spacing of the blocks at the direction search
      if (!stall_q) begin
        if (column0_since >= 0) begin
          column0_since++;
        end
        if (u_lane.u_cdef.hp_valid && u_lane.u_cdef.hp_index == 4'd0) begin
          if (column0_since >= 0 && column0_since < COLUMN0_GAP) begin
            $display("lane_tb: cycle %0d: column 0 of a block %0d enabled cycles after the last one",
                     cycle, column0_since);
            errors++;
          end
          if (column0_since >= 0 && column0_since < column0_gap_min) begin
            column0_gap_min = column0_since;
          end
          column0_since = 0;
        end
      end

      // The scan inputs move at random, since the chains are off.
      scan_in = filler[SCAN_CHAINS-1:0];

      // outputs of this cycle
      if (out_valid && stall_q && !SPLIT_STALL) begin
        $display("lane_tb: cycle %0d: output while stalled", cycle);
        errors++;
      end
      if (out_valid && !(SPLIT_STALL && stall_q)) begin
        if (next_done >= next_issue) begin
          $display("lane_tb: cycle %0d: output with no block in the lane", cycle);
          errors++;
        end else begin
          for (int u = 0; u < PIXEL_UNITS; u++) begin
            check_pair(out_index[u], out_data[u]);
          end
          if (out_last) begin
            if (seen_count != 96) begin
              $display("lane_tb: block %0d: last write after %0d samples", next_done, seen_count);
              errors++;
              block_bad = 1'b1;
            end
            done_cycle[next_done] = cycle;
            if (next_done < LATENCY_BLOCKS) begin
              latency_min = (cycle - issue_cycle[next_done] < latency_min) ? cycle - issue_cycle[next_done] : latency_min;
              latency_max = (cycle - issue_cycle[next_done] > latency_max) ? cycle - issue_cycle[next_done] : latency_max;
            end
            failed_blocks += block_bad ? 1 : 0;
            block_bad  = 1'b0;
            seen_count = 0;
            for (int i = 0; i < 96; i++) begin
              seen[i] = 1'b0;
            end
            next_done++;
            last_progress = cycle;
          end
        end
      end

      // band store: landing of grants two cycles back, held until the next
      rd_valid = landing_valid[1];
      if (landing_valid[1]) begin
        rd_data = window_data(loading, landing_slot[1], found);
      end
      landing_valid[1] = landing_valid[0];
      landing_slot[1]  = landing_slot[0];
      landing_valid[0] = 1'b0;

      rd_gnt = 1'b0;
      if (rd_req && stall_q && !SPLIT_STALL) begin
        $display("lane_tb: cycle %0d: read request while stalled", cycle);
        errors++;
      end
      if (rd_req && !(SPLIT_STALL && stall_q)) begin
        if (grant_wait > 0) begin
          grant_wait--;
        end else begin
          rd_gnt = 1'b1;
          void'(window_data(loading, rd_slot, found));
          if (!found) begin
            $display("lane_tb: block %0d cycle %0d: read of slot %0d, not a block inside the frame",
                     loading, cycle, rd_slot);
            errors++;
          end
          reads_checked++;
          landing_valid[0] = 1'b1;
          landing_slot[0]  = rd_slot;
          grant_wait = (stress_phase() && grant_late) ? int'(grant_delay) : 0;
        end
      end

      // record broadcast, with words for other lanes in between; a word read
      // before a stall may still arrive in its first cycles
      bcast_valid = 1'b0;
      if (word_due.size() > 0 && word_due[0] <= cycle
          && (stress_phase() ? !word_late && (!stall_q || word_stalled) : !stall_q)) begin
        bcast_valid = 1'b1;
        bcast_lane  = LANE_INDEX;
        bcast_index = 2'(word_index[0]);
        bcast_word  = {record_mem[word_block[0]][64*word_index[0] + 256 +: 64],
                       record_mem[word_block[0]][64*word_index[0] +: 64]};
        void'(word_block.pop_front());
        void'(word_index.pop_front());
        void'(word_due.pop_front());
      end else if (other_word) begin
        bcast_valid = 1'b1;
        bcast_lane  = LANE_INDEX + 3'(1 + filler[961:960]);
        bcast_index = filler[963:962];
        bcast_word  = filler[1087:960];
      end

      // issue: one at a time into an empty lane first, then whenever ready
      issue_valid = 1'b0;
      if (issue_wait > 0) begin
        issue_wait--;
      end else if (next_issue < blocks && ready && !stall_q) begin
        if (meta_mem[next_issue][4:0] != {sharpness, damping_minus_3}) begin
          if (empty && next_done == next_issue) begin
            sharpness       = meta_mem[next_issue][4:2];
            damping_minus_3 = meta_mem[next_issue][1:0];
          end
        end else if (next_issue >= LATENCY_BLOCKS || (empty && next_done == next_issue)) begin
          issue_block();
          if (stress_phase() && issue_gap) begin
            issue_wait = int'(gap_length);
          end
        end
      end

      // stall bursts in the last phase only
      if (stress_phase()) begin
        stall_on = stall_on ? stall_stays : stall_starts;
      end else begin
        stall_on = 1'b0;
      end
      stall_req = stall_on;

      if (next_done == blocks) begin
        finish_run();
      end
      if (cycle - last_progress > TIMEOUT) begin
        $display("lane_tb: no block finished for %0d cycles (block %0d)", TIMEOUT, next_done);
        errors++;
        finish_run();
      end
    end
  end

  task automatic finish_run();
    real per_block;
    per_block = real'(done_cycle[STEADY_BLOCKS - 1] - done_cycle[WARM_BLOCKS - 1])
                / real'(STEADY_BLOCKS - WARM_BLOCKS);
    $display("lane_tb: %0d stitch blocks, %0d reads checked, %0d cycles, %0d deblock store pairs, %0d pixel units, split stall %0d",
             next_done, reads_checked, cycle, STORE_PAIRS, PIXEL_UNITS, SPLIT_STALL);
    $display("lane_latency_cycles %0d..%0d (issue to last write, idle lane)", latency_min, latency_max);
    $display("lane_cycles_per_block %0.1f (back to back, prompt grants, no stall)", per_block);
    $display("lane_column0_gap_min %0d (enabled cycles between blocks at the direction search)", column0_gap_min);
    $display("lane: %0d passed, %0d failed", next_done - failed_blocks, failed_blocks + blocks - next_done);
    if (errors != 0 || next_done != blocks) begin
      $fatal(1, "lane_tb: FAIL, %0d errors", errors);
    end
    $finish;
  endtask

endmodule
