// Unit test of the segment path: ingest, band store, scheduler and parameter broadcast with model lanes.
`timescale 1ns/1ps
module tb_lfs_segments #(
  parameter int NUM_LANES = 1
);

  localparam int LANE_BITS = NUM_LANES > 1 ? $clog2(NUM_LANES) : 1;
  localparam int WIDTH     = 40;
  localparam int HEIGHT    = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_open = 1'b0;

  always #5 clk = !clk;

  // STREAMS AND REGISTERS
  logic [255:0] s_smp_tdata = '0;
  logic         s_smp_tuser = 1'b0;
  logic         s_smp_tlast = 1'b0;
  logic         s_smp_tvalid = 1'b0;
  logic         s_smp_tready;
  logic [63:0]  s_par_tdata = '0;
  logic         s_par_tuser = 1'b0;
  logic         s_par_tlast = 1'b0;
  logic         s_par_tvalid = 1'b0;
  logic         s_par_tready;
  logic [11:0]  frame_width = 12'(WIDTH);
  logic [11:0]  frame_height = 12'(HEIGHT);
  logic [2:0]   filter_sharpness = 3'd0;
  logic [1:0]   filter_damping = 2'd0;
  logic         clear_sample_error = 1'b0;
  logic         clear_param_error = 1'b0;
  logic         stall_req = 1'b0;

  // INTERNAL NETS
  logic                       sample_error;
  logic                       param_error;
  logic                       resync;
  logic [31:0]                segments;
  logic [2:0]                 sharpness;
  logic [1:0]                 damping_minus_3;
  logic                       abort_segment;
  logic                       first_valid;
  logic [15:0]                first_number;
  logic                       smp_arriving;
  logic                       smp_error;
  logic                       smp_segment_error;
  logic                       smp_start;
  logic                       smp_drop;
  logic [9:0]                 lines;
  logic [9:0]                 write_ptr;
  logic [9:0]                 free_ptr;
  logic                       wr_req;
  logic [7:0]                 wr_slot;
  logic [959:0]               wr_data;
  logic                       header_valid;
  logic [63:0]                header;
  logic                       header_last;
  logic                       par_arriving;
  logic                       par_error;
  logic                       par_segment_error;
  logic                       par_start;
  logic                       par_drop;
  logic [9:0]                 stitch_lines;
  logic                       record_ready;
  logic [5:0]                 record_ptr;
  logic                       skip;
  logic [5:0]                 skip_ptr;
  logic                       bcast_ready;
  logic                       issue_pending;
  logic                       issue_fire;
  logic [LANE_BITS-1:0]       issue_lane;
  logic [NUM_LANES-1:0]       issue_valid;
  logic [71:0]                issue_slot;
  logic [8:0]                 issue_present;
  logic [23:0]                issue_position;
  logic                       bcast_valid;
  logic [LANE_BITS-1:0]       bcast_lane;
  logic [1:0]                 bcast_index;
  logic [127:0]               bcast_word;
  logic [NUM_LANES-1:0]       lane_ready;
  logic [NUM_LANES-1:0]       lane_empty;
  logic [NUM_LANES-1:0]       rd_req;
  logic [NUM_LANES-1:0][7:0]  rd_slot;
  logic [NUM_LANES-1:0]       rd_gnt;
  logic [NUM_LANES-1:0]       rd_valid;
  logic [959:0]               rd_data;
  logic                       ingest_busy;
  logic                       bcast_busy;
  logic                       sched_busy;

  lfs_ingest u_ingest (
    .clk (clk), .rst (rst), .scan_en (1'b0), .port_open (port_open),
    .s_smp_tdata (s_smp_tdata), .s_smp_tuser (s_smp_tuser), .s_smp_tlast (s_smp_tlast),
    .s_smp_tvalid (s_smp_tvalid), .s_smp_tready (s_smp_tready),
    .resync (resync), .abort_segment (abort_segment), .start (smp_start), .start_lines (lines), .drop (smp_drop),
    .first_valid (first_valid), .first_number (first_number), .arriving (smp_arriving),
    .error (smp_error), .segment_error (smp_segment_error),
    .free_ptr (free_ptr), .write_ptr (write_ptr),
    .wr_req (wr_req), .wr_slot (wr_slot), .wr_data (wr_data), .busy (ingest_busy)
  );

  lfs_band_store #(.NUM_LANES (NUM_LANES)) u_band (
    .clk (clk), .rst (rst), .scan_en (1'b0), .stall_req (stall_req),
    .wr_req (wr_req), .wr_slot (wr_slot), .wr_data (wr_data),
    .rd_req (rd_req), .rd_slot (rd_slot), .rd_gnt (rd_gnt), .rd_valid (rd_valid), .rd_data (rd_data)
  );

  lfs_scheduler #(.NUM_LANES (NUM_LANES), .LANE_BITS (LANE_BITS)) u_sched (
    .clk (clk), .rst (rst), .scan_en (1'b0), .stall_req (stall_req),
    .frame_width (frame_width), .frame_height (frame_height),
    .filter_sharpness (filter_sharpness), .filter_damping (filter_damping),
    .clear_sample_error (clear_sample_error), .clear_param_error (clear_param_error),
    .sample_error (sample_error), .param_error (param_error), .resync (resync), .segments (segments),
    .sharpness (sharpness), .damping_minus_3 (damping_minus_3),
    .first_valid (first_valid), .first_number (first_number), .smp_arriving (smp_arriving),
    .smp_error (smp_error), .smp_segment_error (smp_segment_error),
    .write_ptr (write_ptr), .smp_start (smp_start), .smp_drop (smp_drop),
    .lines (lines), .free_ptr (free_ptr),
    .header_valid (header_valid), .header (header), .header_last (header_last),
    .par_arriving (par_arriving), .par_error (par_error), .par_segment_error (par_segment_error),
    .record_ready (record_ready), .record_ptr (record_ptr), .bcast_ready (bcast_ready),
    .par_start (par_start), .par_drop (par_drop), .stitch_lines (stitch_lines),
    .skip (skip), .skip_ptr (skip_ptr), .abort_segment (abort_segment),
    .lane_ready (lane_ready), .lane_empty (lane_empty), .rd_gnt (rd_gnt), .order_ready (1'b1),
    .issue_pending (issue_pending), .issue_fire (issue_fire), .issue_lane (issue_lane),
    .issue_valid (issue_valid), .issue_slot (issue_slot), .issue_present (issue_present),
    .issue_position (issue_position), .busy (sched_busy)
  );

  lfs_param_bcast #(.NUM_LANES (NUM_LANES), .LANE_BITS (LANE_BITS)) u_bcast (
    .clk (clk), .rst (rst), .scan_en (1'b0), .port_open (port_open), .stall_req (stall_req),
    .s_par_tdata (s_par_tdata), .s_par_tuser (s_par_tuser), .s_par_tlast (s_par_tlast),
    .s_par_tvalid (s_par_tvalid), .s_par_tready (s_par_tready),
    .resync (resync), .abort_segment (abort_segment), .start (par_start),
    .start_stitch_lines (stitch_lines), .drop (par_drop),
    .header_valid (header_valid), .header (header), .header_last (header_last),
    .arriving (par_arriving), .error (par_error), .segment_error (par_segment_error),
    .record_ready (record_ready), .record_ptr (record_ptr), .skip (skip), .skip_ptr (skip_ptr),
    .issue_pending (issue_pending), .issue_valid (issue_fire), .issue_lane (issue_lane),
    .issue_ready (bcast_ready),
    .bcast_valid (bcast_valid), .bcast_lane (bcast_lane), .bcast_index (bcast_index),
    .bcast_word (bcast_word), .busy (bcast_busy)
  );

  // VECTORS
  // Blocks are numbered as sent. An expected issue names the block of
  // each window position (-1 where missing), its record and its frame values.
  typedef struct {
    int          block [9];
    logic [23:0] position;
    logic [63:0] record [8];
    logic [4:0]  filter;
  } issue_t;

  logic [959:0] block_word [$];
  logic [257:0] sample_beats [$];
  logic [65:0]  param_words [$];
  issue_t       expected [$];
  int           expected_segments = 0;
  int           failures = 0;
  int           break_check;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    failures++;
  endtask

  // Appends one segment to both streams. A faulty segment is sent as it
  // says and adds no expected issue.
  typedef enum {GOOD, NUMBER, OUTSIDE, FIRST_LAST, HEADER_CUT, SKIPPED} fault_t;

  task automatic add_segment(input int number, input bit horizontal, input bit frame_start,
                             input bit edge_first, input bit edge_last, input int origin_x,
                             input int origin_y, input int line_count, input fault_t fault,
                             input logic [4:0] filter);
    int stitch_count;
    int first_block;
    logic [63:0] head;
    stitch_count = line_count - 2 + edge_first + edge_last;
    first_block = block_word.size();

    // samples
    for (int b = 0; b < 4 * line_count; b++) begin
      logic [959:0] word;
      for (int w = 0; w < 30; w++) begin
        word[32 * w +: 32] = $urandom;
      end
      block_word.push_back(word);
      for (int beat = 0; beat < 4; beat++) begin
        logic [255:0] data;
        int           index;
        index = 4 * b + beat;
        data = {16'($urandom), 240'd0};
        for (int s = 0; s < 24; s++) begin
          int n;
          int place;
          n = 24 * beat + s;
          place = n < 64 ? 120 * (n / 8) + 10 * (n % 8) : 120 * ((n - 64) / 4) + 80 + 10 * ((n - 64) % 4);
          data[10 * s +: 10] = word[place +: 10];
        end
        if (index == 0) begin
          data[255:240] = 16'(fault == NUMBER ? number - 1000 : number);
        end
        sample_beats.push_back({index == 16 * line_count - 1 || (fault == FIRST_LAST && index == 0),
                                index == 0, data});
      end
    end

    // parameters
    head = {12'd0, 16'(number), 10'(line_count), 11'(origin_y), 11'(origin_x),
            edge_last, edge_first, frame_start, horizontal};
    param_words.push_back({1'b0, 1'b1, head});
    if (fault == HEADER_CUT) begin
      expected_segments++;
      return;
    end
    for (int i = 0; i < stitch_count; i++) begin
      for (int p = 1; p <= 2; p++) begin
        issue_t     issue;
        int         line;
        line = i + 1 - edge_first;
        for (int w = 0; w < 8; w++) begin
          issue.record[w] = {$urandom, $urandom};
          param_words.push_back({i == stitch_count - 1 && p == 2 && w == 7, 1'b0, issue.record[w]});
        end
        for (int k = 0; k < 9; k++) begin
          int row;
          int col;
          int window_line;
          int window_position;
          row = k / 3;
          col = k % 3;
          window_line     = line + (horizontal ? col : row) - 1;
          window_position = p + (horizontal ? row : col) - 1;
          issue.block[k] = window_line < 0 || window_line >= line_count ? -1
                           : first_block + 4 * window_line + window_position;
        end
        if (horizontal) begin
          issue.position = {12'(origin_y + p), 12'(origin_x + line)};
        end else begin
          issue.position = {12'(origin_y + line), 12'(origin_x + p)};
        end
        issue.filter = filter;
        if (fault == GOOD) begin
          expected.push_back(issue);
        end
      end
    end
    if (fault inside {GOOD, FIRST_LAST}) begin
      expected_segments++;
    end
  endtask

  // STREAM DRIVERS
  // Driven and sampled on falling edges.
  int sent_beats = 0;
  int sent_words = 0;
  int gap = 20;

  initial begin
    bit beat_taken;
    bit word_taken;
    beat_taken = 1'b0;
    word_taken = 1'b0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (beat_taken) begin
        sent_beats++;
      end
      if (word_taken) begin
        sent_words++;
      end
      s_smp_tvalid = sent_beats < sample_beats.size() && $urandom_range(99) >= gap;
      if (sent_beats < sample_beats.size()) begin
        {s_smp_tlast, s_smp_tuser, s_smp_tdata} = sample_beats[sent_beats];
      end
      s_par_tvalid = sent_words < param_words.size() && $urandom_range(99) >= gap;
      if (sent_words < param_words.size()) begin
        {s_par_tlast, s_par_tuser, s_par_tdata} = param_words[sent_words];
      end
      beat_taken = s_smp_tvalid && s_smp_tready;
      word_taken = s_par_tvalid && s_par_tready;
    end
  end

  // STALL
  // Bursts of stall at random, as output backpressure would give.
  int stall_rate = 0;

  always @(negedge clk) begin
    if (!rst && $urandom_range(99) < stall_rate) begin
      stall_req = !stall_req;
    end else if (!rst && stall_req && $urandom_range(99) < 30) begin
      stall_req = 1'b0;
    end
  end

  // MODEL LANES
  // A lane reads all nine window positions in order (missing ones from
  // the stitch block's slot), takes the record, then works a random time.
  int issued = 0;
  int finished = 0;
  int lane_finished [NUM_LANES];

  always_comb begin
    finished = 0;
    for (int k = 0; k < NUM_LANES; k++) begin
      finished += lane_finished[k];
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic         stall_q;
    logic         busy;
    int           job;
    int           read_next;
    int           land_next;
    int           words;
    int           work;
    logic [71:0]  slots;
    logic [8:0]   present;
    logic [959:0] landed [9];
    logic [127:0] record [4];
    logic [4:0]   filter;

    assign lane_ready[k] = !busy;
    assign lane_empty[k] = !busy;
    assign rd_req[k]     = busy && read_next < 9 && !stall_q;
    assign rd_slot[k]    = present[read_next % 9] ? slots[8 * (read_next % 9) +: 8] : slots[39:32];

    always @(posedge clk) begin
      stall_q <= rst ? 1'b0 : stall_req;
      if (rst) begin
        busy <= 1'b0;
        lane_finished[k] <= 0;
      end else begin
        if (issue_valid[k]) begin
          if (busy || stall_q) begin
            fail($sformatf("lane %0d: issue while busy or stalled", k));
          end
          busy      <= 1'b1;
          job       <= issued;
          slots     <= issue_slot;
          present   <= issue_present;
          read_next <= 0;
          land_next <= 0;
          words     <= 0;
          work      <= $urandom_range(40, 5);
          filter    <= {damping_minus_3, sharpness};
          if (issued >= expected.size()) begin
            fail("issue beyond the expected blocks");
          end else if (issue_position != expected[issued].position) begin
            fail($sformatf("issue %0d at %h, expected %h", issued, issue_position, expected[issued].position));
          end
          issued <= issued + 1;
        end
        if (rd_req[k] && rd_gnt[k]) begin
          read_next <= read_next + 1;
        end
        if (rd_valid[k]) begin
          landed[land_next] <= rd_data;
          land_next <= land_next + 1;
        end
        if (bcast_valid && bcast_lane == LANE_BITS'(k)) begin
          if (bcast_index != 2'(words)) begin
            fail($sformatf("lane %0d: record word %0d out of order", k, bcast_index));
          end
          record[bcast_index] <= bcast_word;
          words <= words + 1;
        end
        if (busy && land_next == 9 && words == 4 && !stall_q) begin
          if (work != 0) begin
            work <= work - 1;
          end else begin
            busy <= 1'b0;
            lane_finished[k] <= lane_finished[k] + 1;
            for (int w = 0; w < 9; w++) begin
              int source;
              source = expected[job].block[w];
              if ((source >= 0) != present[w]) begin
                fail($sformatf("block %0d window %0d presence %b", job, w, present[w]));
              end else if (source >= 0 && landed[w] !== block_word[source] ^ 960'(break_check)) begin
                fail($sformatf("block %0d window %0d read the wrong block", job, w));
              end
            end
            for (int w = 0; w < 4; w++) begin
              if (record[w] !== {expected[job].record[w + 4], expected[job].record[w]}) begin
                fail($sformatf("block %0d record word %0d", job, w));
              end
            end
            if (filter != expected[job].filter) begin
              fail($sformatf("block %0d frame values %h, expected %h", job, filter, expected[job].filter));
            end
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int number;
    if (!$value$plusargs("BREAK=%d", break_check)) begin
      break_check = 0;
    end
    number = 500;

    // frame 1: both seam directions, edges, a long segment that wraps the ring
    add_segment(number++, 0, 1, 1, 0, 10, 0, 7, GOOD, 5'h0A);
    add_segment(number++, 0, 0, 0, 0, 10, 5, 80, GOOD, 5'h0A);
    add_segment(number++, 1, 0, 1, 0, 0, 12, 6, GOOD, 5'h0A);
    add_segment(number++, 1, 0, 0, 1, 30, 12, 10, GOOD, 5'h0A);
    add_segment(number++, 0, 0, 1, 1, 20, 0, 1, GOOD, 5'h0A);
    // frame 2: new frame values; a segment number that differs
    add_segment(number++, 0, 1, 1, 0, 4, 0, 5, GOOD, 5'h13);
    add_segment(number++, 0, 0, 0, 0, 4, 3, 6, NUMBER, 5'h13);
    add_segment(number++, 0, 0, 0, 1, 4, 7, 4, SKIPPED, 5'h13);
    // frame 3 after the resync; a segment outside the frame
    add_segment(number++, 1, 1, 0, 0, 5, 20, 8, GOOD, 5'h13);
    add_segment(number++, 0, 0, 0, 0, WIDTH - 3, 3, 6, OUTSIDE, 5'h13);
    add_segment(number++, 0, 0, 0, 0, 4, 3, 6, SKIPPED, 5'h13);
    // frame 4; a first beat with tlast, then a header cut by the next header
    add_segment(number++, 0, 1, 1, 0, 30, 0, 5, GOOD, 5'h13);
    add_segment(number++, 0, 1, 1, 0, 30, 0, 5, FIRST_LAST, 5'h13);
    add_segment(number++, 0, 1, 1, 0, 30, 0, 5, GOOD, 5'h13);
    add_segment(number++, 1, 0, 0, 0, 20, 2, 4, HEADER_CUT, 5'h13);
    add_segment(number++, 1, 1, 0, 1, 20, 2, 4, GOOD, 5'h13);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    port_open = 1'b1;
    filter_sharpness = 3'd2;
    filter_damping = 2'd1;

    // Frame values change while frame 1 runs; frame 2 takes the last ones.
    fork
      begin
        wait (issued == 2);
        filter_sharpness = 3'd7;
        wait (issued == 60);
        filter_sharpness = 3'd3;
        filter_damping = 2'd2;
      end
      begin
        wait (issued == 30);
        stall_rate = 15;
        gap = 50;
      end
    join_none

    fork
      wait (finished == expected.size() && sent_beats == sample_beats.size() && sent_words == param_words.size());
      repeat (100000) @(negedge clk);
    join_any
    repeat (100) @(negedge clk);

    if (finished != expected.size()) begin
      fail($sformatf("%0d of %0d blocks finished", finished, expected.size()));
    end
    if (issued != expected.size()) begin
      fail($sformatf("%0d blocks issued, %0d expected", issued, expected.size()));
    end
    if (segments != expected_segments) begin
      fail($sformatf("%0d segments accepted, %0d expected", segments, expected_segments));
    end
    if (!param_error || !sample_error) begin
      fail($sformatf("sticky errors %b %b", sample_error, param_error));
    end
    if (ingest_busy || bcast_busy || sched_busy) begin
      fail("busy at the end");
    end

    // W1C pulses last two core cycles and clear once
    @(negedge clk);
    clear_sample_error = 1'b1;
    repeat (2) @(negedge clk);
    clear_sample_error = 1'b0;
    if (sample_error || !param_error) begin
      fail("W1C of the sample error");
    end

    $display("%0d lanes, %0d blocks issued, %0d segments", NUM_LANES, issued, segments);
    if (failures == 0) begin
      $display("tb_lfs_segments: 1 passed, 0 failed");
    end else begin
      $display("tb_lfs_segments: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
