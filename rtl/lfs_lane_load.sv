// Window reads, record capture and the row buffer that feeds the deblocking filters.
module lfs_lane_load
  import lfs_pkg::*;
#(
  parameter int LANE_BITS    = 3,
  parameter bit SHARED_LAND  = 1'b0,    // other lanes' reads also load the band store's landing register
  parameter bit SPLIT_STALL  = 1'b0     // rd_req leaves before the stall term
) (
  input  logic                  clk,
  input  logic [LANE_BITS-1:0]  lane_index,       // this lane's number, tied by the top
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  go,               // lane not stalled
  output logic                  busy,             // a block is being read or fed
  input  logic                  issue_valid,
  input  logic [71:0]           issue_slot,
  input  logic [8:0]            issue_present,
  input  logic                  bcast_valid,
  input  logic [LANE_BITS-1:0]  bcast_lane,
  input  logic [1:0]            bcast_index,
  input  logic [127:0]          bcast_word,
  output logic                  rd_req,
  output logic [7:0]            rd_slot,
  input  logic                  rd_gnt,
  input  logic                  rd_valid,
  input  logic [959:0]          rd_data,
  input  logic                  vp_start_ok,      // the result arrays may take a new block
  input  logic                  rows_free,        // the horizontal pass no longer needs the row buffer
  output logic                  vp_begin,
  output logic                  vp_last,
  output logic                  vp_write,         // results of a feed leave the filters
  output logic [3:0]            vp_write_index,   // 4 x block row + feed step
  output logic                  vp_inflight,
  input  logic [5:0]            hp_mode,          // copies of the horizontal pass flag
  input  logic                  hp_load,          // take the next column of each array
  input  logic [4:0]            hp_step,
  input  logic [21:0][9:0]      luma_column,      // rows -7..14
  input  logic [1:0][9:0][9:0]  chroma_column,    // Cb and Cr, rows -3..6
  output logic [1:0][21:0][9:0] luma_rows,        // lines across x = 0, 4, 8 start at 0, 4, 8
  output logic [1:0][9:0][9:0]  chroma_rows,      // Cb and Cr, lines start at -4 and 0
  output logic [2:0][5:0]       luma_level,       // edges 0, 4, 8
  output logic [2:0][1:0]       luma_size,
  output logic [3:0][5:0]       chroma_level,     // Cb edges 0, 4, then Cr edges 0, 4
  output logic [3:0][1:0]       chroma_size,
  output logic [12:0]           block_cdef,       // held from the last vertical feed to the next
  output logic [8:0]            block_present
);

  logic [8:0]  present;
  logic [71:0] slots;
  logic        reading;          // block rows are still to land
  logic [1:0]  read_row;         // block row that lands next
  logic [1:0]  issued;           // grants of that row
  logic [1:0]  landed;           // its input blocks landed
  logic        loaded;           // the row buffer holds a row with feeds left
  logic [1:0]  row;              // block row in the row buffer
  logic [1:0]  step;             // feed step within the block row
  logic [2:0]  words;            // record words received
  logic        record_ready;
  logic        parts_ready;
  logic        transfer;
  logic        grant;
  logic        feed;

  // READ SEQUENCE
  // A block row lands in the skid while the row before it is fed, and moves
  // into the row buffer with that row's last feed. The next row's reads may
  // be granted from the cycle of that move on, and never earlier: a grant
  // lands two cycles later whatever the stall does, and the move needs an
  // enabled cycle. A grant needs the same enable as the move.
  if (SHARED_LAND) begin : g_three_parts
    assign parts_ready = reading && landed == 2'd3;
  end else begin : g_two_parts
    // A local copy of the landing flag keeps the band store's output off the
    // request path.
    logic granted;
    logic landing;

    always_ff @(posedge clk) begin
      if (rst) begin
        granted <= 1'b0;
        landing <= 1'b0;
      end else begin
        granted <= grant;
        landing <= granted;
      end
    end

    assign parts_ready = reading && (landed == 2'd3 || (landed == 2'd2 && landing));

    landing_copy : assert property (@(posedge clk) disable iff (rst !== 1'b0) landing == rd_valid);
  end

  assign transfer = go && parts_ready && (loaded ? (step == 2'd3 && record_ready) : rows_free);
  assign rd_slot  = slots[7:0];

  // Under SPLIT_STALL the request leaves without the stall term, and the
  // band store's arbiter applies a stall copy of its own, which holds the
  // same value as go in every cycle. Inside the lane the grant still needs
  // go.
  if (SPLIT_STALL) begin : g_request_unstalled
    logic request;

    assign request = reading && (issued != 2'd3
                     || (parts_ready && (loaded ? (step == 2'd3 && record_ready) : rows_free) && read_row != 2'd2));
    assign rd_req  = request;
    assign grant   = go && request && rd_gnt;
  end else begin : g_request_stalled
    assign rd_req = go && reading && (issued != 2'd3 || (transfer && read_row != 2'd2));
    assign grant  = rd_req && rd_gnt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy     <= 1'b0;
      reading  <= 1'b0;
      read_row <= 2'd0;
      issued   <= 2'd0;
      landed   <= 2'd0;
      loaded   <= 1'b0;
      row      <= 2'd0;
      step     <= 2'd0;
    end else begin
      if (issue_valid) begin
        busy <= 1'b1;
      end else if (vp_last) begin
        busy <= 1'b0;
      end

      if (issue_valid) begin
        reading  <= 1'b1;
        read_row <= 2'd0;
      end else if (transfer) begin
        reading  <= (read_row != 2'd2);
        read_row <= read_row + 2'd1;
      end

      if (issue_valid) begin
        issued <= 2'd0;
      end else if (transfer) begin
        issued <= {1'b0, grant};
      end else if (grant) begin
        issued <= issued + 2'd1;
      end

      if (issue_valid || transfer) begin
        landed <= 2'd0;
      end else if (rd_valid) begin
        landed <= landed + 2'd1;
      end

      if (transfer) begin
        loaded <= 1'b1;
      end else if (feed && step == 2'd3) begin
        loaded <= 1'b0;
      end

      if (feed) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          row <= (row == 2'd2) ? 2'd0 : row + 2'd1;
        end
      end
    end
  end

  // Missing window blocks read the stitch block again, which is always sent.
  logic [71:0] issue_slot_fixed;
  logic        slot_clk;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      issue_slot_fixed[8*k +: 8] = issue_present[k] ? issue_slot[8*k +: 8] : issue_slot[39:32];
    end
  end

  lfs_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (issue_valid || grant || rst),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // Issues come only to an idle stage and grants only to a busy one, so the
  // stage state picks the data and issue_valid stays a light load.
  always_ff @(posedge slot_clk) begin
    if (busy) begin
      slots   <= slots >> 8;
    end else begin
      slots   <= issue_slot_fixed;
      present <= issue_present;
    end
  end

  // RECORD CAPTURE
  // Word w of the record sits in bytes 8w..8w+7; a broadcast beat carries
  // words i and i + 4. Word 7 and the top of word 6 are unused.
  logic             record_hit;
  logic [55:0][7:0] record;

  assign record_hit = bcast_valid && (bcast_lane == lane_index);

  always_ff @(posedge clk) begin
    if (rst || issue_valid) begin
      words <= 3'd0;
    end else if (record_hit) begin
      words <= words + 3'd1;
    end
  end

  // The edge bytes are taken at an enabled edge, so the first feed waits
  // for one enabled cycle with the whole record present.
  always_ff @(posedge clk) begin
    if (rst || issue_valid) begin
      record_ready <= 1'b0;
    end else if (go && words == 3'd4) begin
      record_ready <= 1'b1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_record
    logic            record_clk;
    logic [7:0][7:0] low;

    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((record_hit && bcast_index == 2'(i)) || rst),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      low <= bcast_word[63:0];
    end

    assign record[8*i +: 8] = low;

    if (i < 2) begin : g_high
      logic [7:0][7:0] high;

      always_ff @(posedge record_clk) begin
        high <= bcast_word[127:64];
      end

      assign record[32 + 8*i +: 8] = high;
    end else if (i == 2) begin : g_last
      logic [60:0] high;    // record bits 447:445 are zero

      always_ff @(posedge record_clk) begin
        high <= bcast_word[124:64];
      end

      assign record[32 + 8*i +: 8] = {3'b000, high};
    end
  end

  // HORIZONTAL PASS FIELDS
  // The next block is issued after the last vertical feed, so the fields
  // that the horizontal pass and the CDEF stage still need are copied there.
  logic             across_clk;
  logic [23:0][7:0] across;           // record bytes 18..29, 36..41 and 48..53
  logic [8:0]       across_present;
  logic [12:0]      across_cdef;

  lfs_clock_gate u_across_gate (
    .clk       (clk),
    .enable    (vp_last || rst),
    .scan_en   (scan_en),
    .gated_clk (across_clk)
  );

  always_ff @(posedge across_clk) begin
    across         <= {record[53:48], record[41:36], record[29:18]};
    across_present <= present;
    across_cdef    <= {record[55][4:0], record[54]};
  end

  assign block_cdef    = across_cdef;
  assign block_present = across_present;

  // FEED SEQUENCE
  assign feed = go && loaded && record_ready && (row != 2'd0 || step != 2'd0 || vp_start_ok);

  assign vp_begin = feed && row == 2'd0 && step == 2'd0;
  assign vp_last  = feed && row == 2'd2 && step == 2'd3;

  // ROW BUFFER
  // Each block row moves in at once, parts 0 and 1 from the skid and part 2
  // from the band store's landing register, which only this lane's next
  // grant reloads. Every feed moves the rows up, luma by two and chroma by
  // one, so the filters always see rows 0 and 1. The bottom rows refill with
  // data that is never fed. In the horizontal pass row 0 takes the array
  // columns instead: a column has the same line positions across its edges
  // as a row.
  localparam int SKID_PARTS = SHARED_LAND ? 3 : 2;

  logic [2:0] land;
  logic [2:0] skid_clk;
  logic [2:0] part_clk;

  for (genvar p = 0; p < 3; p++) begin : g_part
    assign land[p] = rd_valid && landed == 2'(p);

    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (transfer || feed || hp_load || rst),
      .scan_en   (scan_en),
      .gated_clk (part_clk[p])
    );

    // Landings are taken whatever the stall, like the landing register.
    if (p < SKID_PARTS) begin : g_skid_gate
      lfs_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (land[p] || rst),
        .scan_en   (scan_en),
        .gated_clk (skid_clk[p])
      );
    end else begin : g_no_skid
      assign skid_clk[p] = 1'b0;
    end
  end

  for (genvar b = 0; b < 22; b++) begin : g_luma_column
    localparam int PART   = (b < 7) ? 0 : (b < 15) ? 1 : 2;
    localparam int SOURCE = (b < 7) ? b + 1 : (b < 15) ? b - 7 : b - 15;

    logic [7:0][9:0] held;
    logic [7:0][9:0] source;

    if (PART < SKID_PARTS) begin : g_skid
      logic [7:0][9:0] skid;

      always_ff @(posedge skid_clk[PART]) begin
        for (int r = 0; r < 8; r++) begin
          skid[r] <= rd_data[120*r + 10*SOURCE +: 10];
        end
      end

      assign source = skid;
    end else begin : g_direct
      for (genvar r = 0; r < 8; r++) begin : g_row
        assign source[r] = rd_data[120*r + 10*SOURCE +: 10];
      end
    end

    always_ff @(posedge part_clk[PART]) begin
      if (hp_mode[PART]) begin
        held[0] <= luma_column[b];
      end else if (transfer) begin
        held[0] <= source[0];
      end else begin
        held[0] <= held[2];
      end
      for (int r = 1; r < 6; r++) begin
        held[r] <= transfer ? source[r] : held[r+2];
      end
      held[6] <= source[6];
      held[7] <= source[7];
    end

    assign luma_rows[0][b] = held[0];
    assign luma_rows[1][b] = held[1];
  end

  for (genvar b = 0; b < 10; b++) begin : g_chroma_column
    localparam int PART   = (b < 3) ? 0 : (b < 7) ? 1 : 2;
    localparam int SOURCE = (b < 3) ? b + 1 : (b < 7) ? b - 3 : b - 7;

    logic [3:0][9:0] cb;
    logic [3:0][9:0] cr;
    logic [3:0][9:0] cb_source;
    logic [3:0][9:0] cr_source;

    if (PART < SKID_PARTS) begin : g_skid
      logic [3:0][9:0] cb_skid;
      logic [3:0][9:0] cr_skid;

      always_ff @(posedge skid_clk[PART]) begin
        for (int r = 0; r < 4; r++) begin
          cb_skid[r] <= rd_data[120*r + 80 + 10*SOURCE +: 10];
          cr_skid[r] <= rd_data[120*(r+4) + 80 + 10*SOURCE +: 10];
        end
      end

      assign cb_source = cb_skid;
      assign cr_source = cr_skid;
    end else begin : g_direct
      for (genvar r = 0; r < 4; r++) begin : g_row
        assign cb_source[r] = rd_data[120*r + 80 + 10*SOURCE +: 10];
        assign cr_source[r] = rd_data[120*(r+4) + 80 + 10*SOURCE +: 10];
      end
    end

    always_ff @(posedge part_clk[PART]) begin
      if (hp_mode[3]) begin
        cb[0] <= chroma_column[0][b];
      end else if (transfer) begin
        cb[0] <= cb_source[0];
      end else begin
        cb[0] <= cb[1];
      end
      if (hp_mode[4]) begin
        cr[0] <= chroma_column[1][b];
      end else if (transfer) begin
        cr[0] <= cr_source[0];
      end else begin
        cr[0] <= cr[1];
      end
      for (int r = 1; r < 3; r++) begin
        cb[r] <= transfer ? cb_source[r] : cb[r+1];
        cr[r] <= transfer ? cr_source[r] : cr[r+1];
      end
      cb[3] <= cb_source[3];
      cr[3] <= cr_source[3];
    end

    assign chroma_rows[0][b] = cb[0];
    assign chroma_rows[1][b] = cr[0];
  end

  // EDGE BYTES
  // One register set serves both passes. In the vertical pass it holds the
  // bytes of the coming feed, in the horizontal pass those of the column
  // that row 0 takes now. It holds luma edges 0..2, then Cb and Cr edges 0
  // and 1, each as size and level. An edge that touches a missing window
  // block is never filtered.
  function automatic logic [2:0] block_row(input logic [8:0] blocks, input logic [1:0] r);
    case (r)
      2'd0:    block_row = blocks[2:0];
      2'd1:    block_row = blocks[5:3];
      default: block_row = blocks[8:6];
    endcase
  endfunction

  function automatic logic [2:0] block_column(input logic [8:0] blocks, input logic [1:0] c);
    case (c)
      2'd0:    block_column = {blocks[6], blocks[3], blocks[0]};
      2'd1:    block_column = {blocks[7], blocks[4], blocks[1]};
      default: block_column = {blocks[8], blocks[5], blocks[2]};
    endcase
  endfunction

  function automatic logic [6:0][7:0] vertical_bytes(input logic [55:0][7:0] bytes,
                                                     input logic [8:0]       blocks,
                                                     input logic [1:0]       r,
                                                     input logic [1:0]       s);
    logic [2:0] group;
    logic [2:0] inner;

    group = {r, 1'b0} + {2'b00, s[1]};
    inner = block_row(blocks, r);
    case (group)
      3'd0:    vertical_bytes[2:0] = bytes[2:0];
      3'd1:    vertical_bytes[2:0] = bytes[5:3];
      3'd2:    vertical_bytes[2:0] = bytes[8:6];
      3'd3:    vertical_bytes[2:0] = bytes[11:9];
      3'd4:    vertical_bytes[2:0] = bytes[14:12];
      default: vertical_bytes[2:0] = bytes[17:15];
    endcase
    case (r)
      2'd0:    vertical_bytes[6:3] = {bytes[43:42], bytes[31:30]};
      2'd1:    vertical_bytes[6:3] = {bytes[45:44], bytes[33:32]};
      default: vertical_bytes[6:3] = {bytes[47:46], bytes[35:34]};
    endcase
    if (!(inner[0] && inner[1])) begin
      vertical_bytes[0][7:6] = 2'd0;
      vertical_bytes[3][7:6] = 2'd0;
      vertical_bytes[5][7:6] = 2'd0;
    end
    if (!inner[1]) begin
      vertical_bytes[1][7:6] = 2'd0;
    end
    if (!(inner[1] && inner[2])) begin
      vertical_bytes[2][7:6] = 2'd0;
      vertical_bytes[4][7:6] = 2'd0;
      vertical_bytes[6][7:6] = 2'd0;
    end
  endfunction

  // Step s filters luma column s (s < 10) or s - 12, and chroma column
  // s - 2; the byte groups cover columns from -4 in steps of 4.
  function automatic logic [6:0][7:0] horizontal_bytes(input logic [23:0][7:0] bytes,
                                                       input logic [8:0]       blocks,
                                                       input logic [4:0]       s);
    logic [1:0] luma_group;
    logic [1:0] luma_block;
    logic [1:0] chroma_group;
    logic [2:0] luma_inner;
    logic [2:0] chroma_inner;

    if (s < 5'd4) begin
      luma_group = 2'd1;
      luma_block = 2'd1;
    end else if (s < 5'd8) begin
      luma_group = 2'd2;
      luma_block = 2'd1;
    end else if (s < 5'd10) begin
      luma_group = 2'd3;
      luma_block = 2'd2;
    end else begin
      luma_group = 2'd0;
      luma_block = 2'd0;
    end
    if (s < 5'd2) begin
      chroma_group = 2'd0;
    end else if (s < 5'd6) begin
      chroma_group = 2'd1;
    end else begin
      chroma_group = 2'd2;
    end
    luma_inner   = block_column(blocks, luma_block);
    chroma_inner = block_column(blocks, chroma_group);

    case (luma_group)
      2'd0:    horizontal_bytes[2:0] = bytes[2:0];
      2'd1:    horizontal_bytes[2:0] = bytes[5:3];
      2'd2:    horizontal_bytes[2:0] = bytes[8:6];
      default: horizontal_bytes[2:0] = bytes[11:9];
    endcase
    case (chroma_group)
      2'd0:    horizontal_bytes[6:3] = {bytes[19:18], bytes[13:12]};
      2'd1:    horizontal_bytes[6:3] = {bytes[21:20], bytes[15:14]};
      default: horizontal_bytes[6:3] = {bytes[23:22], bytes[17:16]};
    endcase
    if (!(luma_inner[0] && luma_inner[1])) begin
      horizontal_bytes[0][7:6] = 2'd0;
    end
    if (!luma_inner[1]) begin
      horizontal_bytes[1][7:6] = 2'd0;
    end
    if (!(luma_inner[1] && luma_inner[2])) begin
      horizontal_bytes[2][7:6] = 2'd0;
    end
    if (!(chroma_inner[0] && chroma_inner[1])) begin
      horizontal_bytes[3][7:6] = 2'd0;
      horizontal_bytes[5][7:6] = 2'd0;
    end
    if (!(chroma_inner[1] && chroma_inner[2])) begin
      horizontal_bytes[4][7:6] = 2'd0;
      horizontal_bytes[6][7:6] = 2'd0;
    end
  endfunction

  logic [1:0]      later_row;       // position after the current feed
  logic [1:0]      later_step;
  logic [6:0][7:0] bytes_now;
  logic [6:0][7:0] bytes_later;
  logic [6:0][7:0] bytes_across;
  logic [6:0][7:0] edge_bytes;
  logic            params_clk;

  assign later_step   = step + 2'd1;
  assign later_row    = (step != 2'd3) ? row : (row == 2'd2) ? 2'd0 : row + 2'd1;
  assign bytes_now    = vertical_bytes(record, present, row, step);
  assign bytes_later  = vertical_bytes(record, present, later_row, later_step);
  assign bytes_across = horizontal_bytes(across, across_present, hp_step);

  lfs_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (go || rst),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    if (hp_mode[5]) begin
      edge_bytes <= bytes_across;
    end else if (feed) begin
      edge_bytes <= bytes_later;
    end else begin
      edge_bytes <= bytes_now;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_luma_edge
    assign luma_level[e] = edge_bytes[e][5:0];
    assign luma_size[e]  = edge_bytes[e][7:6];
  end

  for (genvar e = 0; e < 4; e++) begin : g_chroma_edge
    assign chroma_level[e] = edge_bytes[3+e][5:0];
    assign chroma_size[e]  = edge_bytes[3+e][7:6];
  end

  // RESULT TIMING
  lfs_lane_delay #(
    .WIDTH   (1),
    .DEPTH   (DBF_LAT),
    .CONTROL (1'b1)
  ) u_write_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (go),
    .d       (feed),
    .q       (vp_write),
    .any     (vp_inflight)
  );

  lfs_lane_delay #(
    .WIDTH (4),
    .DEPTH (DBF_LAT)
  ) u_write_index (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (go),
    .d       ({row, step}),
    .q       (vp_write_index),
    .any     ()
  );

endmodule
