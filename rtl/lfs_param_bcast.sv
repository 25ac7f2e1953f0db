// Parameter stream: header hand-off, record store and record broadcast to the lanes.
module lfs_param_bcast #(
  parameter int NUM_LANES = 1,   // 1 or 2
  parameter int LANE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 port_open,
  input  logic                 stall_req,

  input  logic [63:0]          s_par_tdata,
  input  logic                 s_par_tuser,
  input  logic                 s_par_tlast,
  input  logic                 s_par_tvalid,
  output logic                 s_par_tready,

  // segment control
  input  logic                 resync,
  input  logic                 abort_segment,
  input  logic                 start,
  input  logic [9:0]           start_stitch_lines,
  input  logic                 drop,
  output logic                 header_valid,     // a header waits for a decision
  output logic [63:0]          header,
  output logic                 header_last,
  output logic                 arriving,         // the started segment's last word is not yet taken
  output logic                 error,
  output logic                 segment_error,    // the fault cut a started segment

  // record ring
  output logic                 record_ready,     // a stored record is not yet claimed
  output logic [5:0]           record_ptr,       // next record to be written
  input  logic                 skip,             // discard records up to skip_ptr
  input  logic [5:0]           skip_ptr,

  // issue
  input  logic                 issue_pending,    // an issue may fire this cycle
  input  logic                 issue_valid,
  input  logic [LANE_BITS-1:0] issue_lane,
  output logic                 issue_ready,

  // broadcast
  output logic                 bcast_valid,
  output logic [LANE_BITS-1:0] bcast_lane,
  output logic [1:0]           bcast_index,
  output logic [127:0]         bcast_word,

  output logic                 busy
);

  logic        in_segment;

  // INPUT STAGE
  logic        head_valid;
  logic        head_pop;
  logic [65:0] head_data;
  logic [63:0] head_tdata;
  logic        head_tuser;
  logic        head_tlast;

  lfs_stream_skid #(
    .WIDTH (66)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .port_open (port_open),
    .in_valid  (s_par_tvalid),
    .in_ready  (s_par_tready),
    .in_data   ({s_par_tlast, s_par_tuser, s_par_tdata}),
    .out_valid (head_valid),
    .out_pop   (head_pop),
    .out_data  (head_data)
  );

  assign head_tdata = head_data[63:0];
  assign head_tuser = head_data[64];
  assign head_tlast = head_data[65];

  // ENDS IN THE INPUT STAGE
  // A segment whose last word has been taken at the port is no longer
  // arriving, although its last words may still wait here.
  logic [1:0] held_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_ends <= 2'd0;
    end else begin
      held_ends <= held_ends + 2'(s_par_tvalid && s_par_tready && s_par_tlast) - 2'(head_pop && head_tlast);
    end
  end

  assign arriving = in_segment && held_ends == 2'd0;

  assign header_valid = head_valid && head_tuser && !in_segment;
  assign header       = head_tdata;
  assign header_last  = head_tlast;

  // STALL COPY
  logic stall_q;

  always_ff @(posedge clk) begin
    stall_q <= rst ? 1'b0 : stall_req;
  end

  // READ REQUESTS
  // Two requests in order. The first word of a request that finds the
  // queue empty is read in the cycle of the issue itself.
  logic [1:0]           request_count;
  logic                 request_read;
  logic                 request_write;
  logic [1:0]           read_word;
  logic [5:0]           claim_ptr;
  logic [5:0]           queue_slot [2];
  logic [5:0]           read_slot;
  logic                 read_now;
  logic                 read_done;
  logic [5:0]           oldest_ptr;

  assign request_write = request_read ^ request_count[0];
  assign read_slot     = request_count != 2'd0 ? queue_slot[request_read] : claim_ptr;
  assign read_now      = (request_count != 2'd0 || issue_valid) && !stall_q;
  assign read_done     = read_now && read_word == 2'd3;

  // The oldest record still needed is the one being read, or else the next
  // one to be claimed.
  assign oldest_ptr = read_slot;

  assign issue_ready  = request_count != 2'd2;
  assign record_ready = record_ptr != claim_ptr;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      queue_slot[request_write] <= claim_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= 2'd0;
      request_read  <= 1'b0;
      read_word     <= 2'd0;
      claim_ptr     <= 6'd0;
    end else begin
      if (issue_valid) begin
        claim_ptr <= claim_ptr + 6'd1;
      end else if (skip) begin
        claim_ptr <= skip_ptr;
      end

      if (read_now) begin
        read_word <= read_word + 2'd1;
      end
      if (read_done) begin
        request_read <= !request_read;
      end
      request_count <= request_count + {1'b0, issue_valid} - {1'b0, read_done};
    end
  end

  // FRAMING
  logic [13:0] word_count;
  logic [9:0]  last_line;
  logic        at_last;        // word_count is the segment's last word
  logic        quiet;          // drop without error up to the next header
  logic        ring_space;
  logic        record_done;
  logic        can_write;
  logic        framing_ok;
  logic        write_now;
  logic        fault;
  logic        cut;
  logic [5:0]  ring_used_next;

  // The ring check is registered from the pointers after this cycle's
  // writes. The oldest pointer only moves on, so the check is safe.
  assign record_done    = write_now && word_count[2:0] == 3'd7;
  assign ring_used_next = record_ptr + {5'd0, record_done} - oldest_ptr;

  always_ff @(posedge clk) begin
    ring_space <= rst ? 1'b0 : !ring_used_next[5];
  end

  assign can_write = ring_space && !issue_pending && !(request_count != 2'd0 && !stall_q);
  assign framing_ok = head_tlast == at_last;

  always_comb begin
    head_pop  = 1'b0;
    write_now = 1'b0;
    fault     = 1'b0;
    cut       = 1'b0;
    if (!in_segment) begin
      if (head_valid && !head_tuser) begin
        head_pop = 1'b1;
        fault    = !quiet && !resync;
      end else if (header_valid && (start || drop)) begin
        head_pop = 1'b1;
      end
    end else if (head_valid && !abort_segment) begin
      if (head_tuser) begin
        fault = 1'b1;
        cut   = 1'b1;
      end else if (can_write) begin
        head_pop  = 1'b1;
        write_now = framing_ok;
        fault     = !framing_ok;
        cut       = !framing_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_segment    <= 1'b0;
      quiet         <= 1'b0;
      word_count    <= 14'd0;
      last_line     <= 10'd0;
      at_last       <= 1'b0;
      record_ptr    <= 6'd0;
      error         <= 1'b0;
      segment_error <= 1'b0;
    end else begin
      error         <= fault;
      segment_error <= cut;

      if (!in_segment) begin
        if (header_valid && start) begin
          in_segment <= 1'b1;
          quiet      <= 1'b0;
          word_count <= 14'd0;
          last_line  <= start_stitch_lines - 10'd1;
          at_last    <= 1'b0;
        end else if (header_valid && drop) begin
          quiet <= 1'b1;
        end else if (header_valid) begin
          quiet <= 1'b0;
        end else if (fault) begin
          quiet <= 1'b1;
        end
      end else if (abort_segment || cut) begin
        // A header inside a segment stays at the head as the next candidate.
        in_segment <= 1'b0;
        quiet      <= abort_segment || !head_tuser;
        word_count <= 14'd0;
      end else if (write_now) begin
        word_count <= word_count + 14'd1;
        at_last    <= word_count + 14'd1 == {last_line, 4'hF};
        if (record_done) begin
          record_ptr <= record_ptr + 6'd1;
        end
        if (head_tlast) begin
          in_segment <= 1'b0;
        end
      end
    end
  end

  // RECORD STORE
  // Words 0 to 3 of record slot s sit in bank 0 and words 4 to 7 in
  // bank 1, both at address 4s + (word mod 4).
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] low_read;
  logic [63:0] high_read;

  assign read_address  = {read_slot[4:0], read_word};
  assign write_address = {record_ptr[4:0], word_count[1:0]};

  lfs_sram_128x64 u_par_0 (
    .clk        (clk),
    .enable     (read_now || (write_now && !word_count[2])),
    .write      (write_now),
    .address    (read_now ? read_address : write_address),
    .write_data (head_tdata),
    .read_data  (low_read)
  );

  lfs_sram_128x64 u_par_1 (
    .clk        (clk),
    .enable     (read_now || (write_now && word_count[2])),
    .write      (write_now),
    .address    (read_now ? read_address : write_address),
    .write_data (head_tdata),
    .read_data  (high_read)
  );

  // BROADCAST REGISTER
  // Loaded in the cycle after each read whatever the stall, and taken by
  // the addressed lane in the cycle after that.
  logic       read_q;
  logic [1:0] read_word_q;
  logic       land_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q      <= 1'b0;
      read_word_q <= 2'd0;
      bcast_valid <= 1'b0;
      bcast_index <= 2'd0;
    end else begin
      read_q      <= read_now;
      read_word_q <= read_word;
      bcast_valid <= read_q;
      bcast_index <= read_word_q;
    end
  end

  // LANE TAGS
  // One lane takes every record, so only two lanes need a tag.
  if (NUM_LANES == 1) begin : g_one_lane
    assign bcast_lane = '0;
  end else begin : g_tags
    logic [LANE_BITS-1:0] queue_lane [2];
    logic [LANE_BITS-1:0] read_lane;
    logic [LANE_BITS-1:0] read_lane_q;

    always_ff @(posedge clk) begin
      if (issue_valid) begin
        queue_lane[request_write] <= issue_lane;
      end
    end

    assign read_lane = request_count != 2'd0 ? queue_lane[request_read] : issue_lane;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_lane_q <= '0;
        bcast_lane  <= '0;
      end else begin
        read_lane_q <= read_lane;
        bcast_lane  <= read_lane_q;
      end
    end
  end

  lfs_clock_gate u_land_gate (
    .clk       (clk),
    .enable    (read_q || rst),
    .scan_en   (scan_en),
    .gated_clk (land_clk)
  );

  always_ff @(posedge land_clk) begin
    bcast_word <= {high_read, low_read};
  end

  assign busy = head_valid || in_segment || record_ptr != oldest_ptr || request_count != 2'd0 || read_q || bcast_valid;

endmodule
