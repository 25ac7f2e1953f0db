// Unit test of lfs_ingest: framing, resynchronisation, block layout and the band ring.
`timescale 1ns/1ps
module tb_lfs_ingest;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         port_open = 1'b0;
  logic [255:0] s_smp_tdata = '0;
  logic         s_smp_tuser = 1'b0;
  logic         s_smp_tlast = 1'b0;
  logic         s_smp_tvalid = 1'b0;
  logic         s_smp_tready;
  logic         resync = 1'b1;
  logic         abort_segment = 1'b0;
  logic         start = 1'b0;
  logic [9:0]   start_lines = '0;
  logic         drop = 1'b0;
  logic         first_valid;
  logic [15:0]  first_number;
  logic         arriving;
  logic         error;
  logic         segment_error;
  logic [9:0]   free_ptr = '0;
  logic [9:0]   write_ptr;
  logic         wr_req;
  logic [7:0]   wr_slot;
  logic [959:0] wr_data;
  logic         busy;

  always #5 clk = !clk;

  lfs_ingest dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .port_open     (port_open),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .s_smp_tlast   (s_smp_tlast),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .resync        (resync),
    .abort_segment (abort_segment),
    .start         (start),
    .start_lines   (start_lines),
    .drop          (drop),
    .first_valid   (first_valid),
    .first_number  (first_number),
    .arriving      (arriving),
    .error         (error),
    .segment_error (segment_error),
    .free_ptr      (free_ptr),
    .write_ptr     (write_ptr),
    .wr_req        (wr_req),
    .wr_slot       (wr_slot),
    .wr_data       (wr_data),
    .busy          (busy)
  );

  // SCENARIO
  // Each segment is sent as written here. The fault fields say where the
  // sender breaks the framing, and the expected counts follow from them.
  typedef enum {NORMAL, EARLY_LAST, CUT_BY_FIRST, NO_LAST, ABORTED, DROPPED, STRAY} kind_t;

  typedef struct {
    kind_t kind;
    int    number;
    int    lines;
    int    fault_beat;      // beat at which the framing breaks
    int    blocks;          // blocks expected in the band store
    int    errors;
    int    cuts;
  } segment_t;

  segment_t     plan [$];
  logic [9:0]   samples [$][96];     // every block sent, in order
  logic [257:0] beats [$];           // {tlast, tuser, tdata}
  int           expected_blocks [$]; // block of each band-store write, in order
  int           break_check;
  int           failures = 0;
  int           gap;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    failures++;
  endtask

  function automatic logic [959:0] bank_word(input int block);
    logic [959:0] word;
    word = '0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        word[120 * r + 10 * c +: 10] = samples[block][8 * r + c];
      end
      for (int c = 0; c < 4; c++) begin
        word[120 * r + 80 + 10 * c +: 10] = samples[block][64 + 4 * r + c];
      end
    end
    return word;
  endfunction

  // Adds a segment of lines * 4 blocks to the stream, broken as its kind says.
  task automatic add_segment(input kind_t kind, input int number, input int lines, input int fault_beat);
    segment_t seg;
    int total;
    int first_block;
    int sent;
    seg.kind       = kind;
    seg.number     = number;
    seg.lines      = lines;
    seg.fault_beat = fault_beat;
    total          = 16 * lines;
    first_block    = samples.size();
    for (int b = 0; b < 4 * lines; b++) begin
      logic [9:0] block [96];
      for (int n = 0; n < 96; n++) begin
        block[n] = 10'($urandom);
      end
      samples.push_back(block);
    end
    sent = kind inside {EARLY_LAST, CUT_BY_FIRST} ? fault_beat + (kind == EARLY_LAST) : total;
    for (int i = 0; i < sent; i++) begin
      logic [255:0] data;
      logic         last;
      int           block;
      block = first_block + i / 4;
      data  = {16'($urandom), 240'd0};
      for (int s = 0; s < 24; s++) begin
        data[10 * s +: 10] = samples[block][24 * (i % 4) + s];
      end
      if (i == 0) begin
        data[255:240] = 16'(number);
      end
      last = kind == EARLY_LAST ? i == fault_beat : (kind == NO_LAST ? 1'b0 : i == total - 1);
      beats.push_back({last, i == 0, data});
    end
    case (kind)
      NORMAL:       seg.blocks = 4 * lines;
      EARLY_LAST:   seg.blocks = fault_beat / 4;
      CUT_BY_FIRST: seg.blocks = fault_beat / 4;
      NO_LAST:      seg.blocks = 4 * lines - 1;
      ABORTED:      seg.blocks = fault_beat / 4;
      default:      seg.blocks = 0;
    endcase
    seg.errors = kind inside {EARLY_LAST, CUT_BY_FIRST, NO_LAST};
    seg.cuts   = seg.errors;
    for (int b = 0; b < seg.blocks; b++) begin
      expected_blocks.push_back(first_block + b);
    end
    plan.push_back(seg);
  endtask

  task automatic add_stray(input int count);
    segment_t seg;
    for (int i = 0; i < count; i++) begin
      beats.push_back({1'b0, 1'b0, 256'($urandom)});
    end
    seg = '{kind: STRAY, number: 0, lines: 0, fault_beat: 0, blocks: 0, errors: 0, cuts: 0};
    plan.push_back(seg);
  endtask

  // STREAM DRIVER
  // Driven and sampled on falling edges, so a transfer is decided by the
  // values seen there and completes on the next rising edge.
  int sent_beats = 0;

  initial begin
    bit taken;
    taken = 1'b0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (taken) begin
        sent_beats++;
      end
      s_smp_tvalid = sent_beats < beats.size() && $urandom_range(99) >= gap;
      if (sent_beats < beats.size()) begin
        {s_smp_tlast, s_smp_tuser, s_smp_tdata} = beats[sent_beats];
      end
      taken = s_smp_tvalid && s_smp_tready;
    end
  end

  // SCHEDULER MODEL
  int decided = 0;       // segments with a decision
  int error_count = 0;
  int cut_count = 0;
  int stray_errors_expected = 0;

  initial begin
    wait (!rst);
    forever begin
      @(negedge clk);
      start = 1'b0;
      drop = 1'b0;
      abort_segment = 1'b0;
      if (error) begin
        resync = 1'b1;
      end
      if (first_valid) begin
        int index;
        index = decided;
        for (int i = decided; i < plan.size(); i++) begin
          if (plan[i].kind != STRAY && plan[i].number == int'(first_number)) begin
            index = i;
            break;
          end
        end
        if (plan[index].number != int'(first_number)) begin
          fail($sformatf("first beat carries %0d, no such segment", first_number));
        end
        decided = index + 1;
        if (plan[index].kind == DROPPED) begin
          drop = 1'b1;
        end else begin
          start = 1'b1;
          start_lines = 10'(plan[index].lines);
          resync = 1'b0;
        end
      end
      if (dut.in_segment && plan[decided - 1].kind == ABORTED && int'(dut.beat_count) == plan[decided - 1].fault_beat) begin
        abort_segment = 1'b1;
        resync = 1'b1;
      end
    end
  end

  // BAND STORE MODEL
  // Every write is taken at once, and it counts once the write pointer
  // moves on after it; a write that the pointer does not follow leaves a
  // free slot to be written again. The free pointer trails the write
  // pointer by 250 to 256 slots and moves on at random, never back, so the
  // ring is often full and the fourth beat of a block waits at the input.
  int written = 0;
  int offered_writes = 0;
  int release_rate = 30;
  bit hold_ring = 1'b0;
  bit offered = 1'b0;
  logic [7:0] offered_slot;
  logic [959:0] offered_data;
  logic [9:0] previous_write_ptr = '0;
  logic [9:0] ring_used;

  always @(negedge clk) begin
    if (!rst) begin
      if (write_ptr != previous_write_ptr) begin
        if (!offered || write_ptr != previous_write_ptr + 10'd1) begin
          fail($sformatf("write pointer moved from %0d to %0d without a write", previous_write_ptr, write_ptr));
        end else if (written >= expected_blocks.size()) begin
          fail("more blocks written than sent whole");
        end else begin
          if (offered_slot != 8'(written)) begin
            fail($sformatf("block %0d written to slot %0d", written, offered_slot));
          end
          if (offered_data !== bank_word(expected_blocks[written]) ^ 960'(break_check)) begin
            fail($sformatf("block %0d has the wrong layout", written));
          end
        end
        written++;
      end
      if (!hold_ring && $urandom_range(99) < release_rate) begin
        logic [9:0] trail;
        trail = write_ptr - 10'($urandom_range(256, 250));
        if (10'(trail - free_ptr) < 10'd512) begin
          free_ptr = trail;
        end
      end
      ring_used = write_ptr - free_ptr;
      if (wr_req && ring_used >= 10'd256 && !ring_used[9]) begin
        fail("write requested into a full ring");
      end
      offered = wr_req;
      offered_slot = wr_slot;
      offered_data = wr_data;
      offered_writes += int'(wr_req);
      previous_write_ptr = write_ptr;
      if (error) begin
        error_count++;
      end
      if (segment_error) begin
        cut_count++;
      end
    end
  end

  // SEQUENCE
  initial begin
    int expected_errors;
    int expected_cuts;
    if (!$value$plusargs("BREAK=%d", break_check)) begin
      break_check = 0;
    end
    gap = 30;

    add_segment(NORMAL, 1, 2, 0);
    add_segment(EARLY_LAST, 2, 2, 21);
    add_segment(NORMAL, 3, 1, 0);
    add_segment(CUT_BY_FIRST, 4, 2, 10);
    add_segment(NORMAL, 5, 2, 0);
    add_segment(NO_LAST, 6, 1, 15);
    add_stray(3);
    add_segment(NORMAL, 7, 1, 0);
    add_stray(1);
    stray_errors_expected = 1;
    add_segment(DROPPED, 8, 2, 0);
    add_segment(NORMAL, 9, 3, 0);
    add_segment(ABORTED, 10, 2, 10);
    add_segment(NORMAL, 11, 1, 0);
    add_segment(NORMAL, 12, 3, 0);

    expected_errors = stray_errors_expected;
    expected_cuts = 0;
    foreach (plan[i]) begin
      expected_errors += plan[i].errors;
      expected_cuts += plan[i].cuts;
    end

    // ports stay closed in reset
    repeat (3) @(negedge clk);
    if (s_smp_tready) begin
      fail("tready during reset");
    end
    rst = 1'b0;
    port_open = 1'b1;

    fork
      wait (written == expected_blocks.size() && sent_beats == beats.size());
      repeat (20000) @(negedge clk);
    join_any
    repeat (20) @(negedge clk);

    // RING FULL
    // Pretend that 250 slots are in use: six more writes fill the ring,
    // then the input stage fills and tready falls.
    hold_ring = 1'b1;
    free_ptr = write_ptr - 10'd250;
    add_segment(NORMAL, 13, 3, 0);
    repeat (300) @(negedge clk);
    if (write_ptr - free_ptr != 10'd256) begin
      fail($sformatf("ring holds %0d blocks, not 256", write_ptr - free_ptr));
    end
    if (s_smp_tready) begin
      fail("tready with a full ring and a full queue");
    end
    hold_ring = 1'b0;

    fork
      wait (written == expected_blocks.size() && sent_beats == beats.size());
      repeat (20000) @(negedge clk);
    join_any
    repeat (20) @(negedge clk);

    if (written != expected_blocks.size()) begin
      fail($sformatf("%0d blocks written, %0d expected", written, expected_blocks.size()));
    end
    if (sent_beats != beats.size()) begin
      fail($sformatf("%0d beats taken, %0d sent", sent_beats, beats.size()));
    end
    if (error_count != expected_errors) begin
      fail($sformatf("%0d error pulses, %0d expected", error_count, expected_errors));
    end
    if (cut_count != expected_cuts) begin
      fail($sformatf("%0d segment errors, %0d expected", cut_count, expected_cuts));
    end
    if (busy) begin
      fail("busy after the last block");
    end

    // ports close at once when port_open falls
    @(negedge clk);
    port_open = 1'b0;
    #1;
    if (s_smp_tready) begin
      fail("tready with the port closed");
    end

    $display("%0d beats, %0d blocks written, %0d writes raised, %0d error pulses, %0d segment errors",
             sent_beats, written, offered_writes, error_count, cut_count);
    if (failures == 0) begin
      $display("tb_lfs_ingest: 1 passed, 0 failed");
    end else begin
      $display("tb_lfs_ingest: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
