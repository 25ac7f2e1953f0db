// Seam scheduler: segment matching, resynchronisation, presence and issue to the lanes.
module lfs_scheduler #(
  parameter int NUM_LANES = 1,   // 1 or 2
  parameter int LANE_BITS = 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          stall_req,

  // registers
  input  logic [11:0]                   frame_width,
  input  logic [11:0]                   frame_height,
  input  logic [2:0]                    filter_sharpness,
  input  logic [1:0]                    filter_damping,
  input  logic                          clear_sample_error,   // W1C, held for an AXI4-Lite cycle
  input  logic                          clear_param_error,
  output logic                          sample_error,
  output logic                          param_error,
  output logic                          resync,
  output logic [31:0]                   segments,

  // core frame values
  output logic [2:0]                    sharpness,
  output logic [1:0]                    damping_minus_3,

  // ingest
  input  logic                          first_valid,
  input  logic [15:0]                   first_number,
  input  logic                          smp_arriving,         // the started segment's last beat is not yet taken
  input  logic                          smp_error,
  input  logic                          smp_segment_error,
  input  logic [9:0]                    write_ptr,
  output logic                          smp_start,
  output logic                          smp_drop,
  output logic [9:0]                    lines,
  output logic [9:0]                    free_ptr,

  // parameter stream
  input  logic                          header_valid,
  input  logic [63:0]                   header,
  input  logic                          header_last,
  input  logic                          par_arriving,
  input  logic                          par_error,
  input  logic                          par_segment_error,
  input  logic                          record_ready,
  input  logic [5:0]                    record_ptr,
  input  logic                          bcast_ready,
  output logic                          par_start,
  output logic                          par_drop,
  output logic [9:0]                    stitch_lines,
  output logic                          skip,
  output logic [5:0]                    skip_ptr,

  output logic                          abort_segment,

  // issue
  input  logic [NUM_LANES-1:0]          lane_ready,
  input  logic [NUM_LANES-1:0]          lane_empty,
  input  logic [NUM_LANES-1:0]          rd_gnt,
  input  logic                          order_ready,
  output logic                          issue_pending,
  output logic                          issue_fire,
  output logic [LANE_BITS-1:0]          issue_lane,
  output logic [NUM_LANES-1:0]          issue_valid,
  output logic [71:0]                   issue_slot,
  output logic [8:0]                    issue_present,
  output logic [23:0]                   issue_position,       // {block row, block column}

  output logic                          busy
);

  localparam int SEGMENT_DEPTH = 4;

  // STALL COPY
  logic stall_q;

  always_ff @(posedge clk) begin
    stall_q <= rst ? 1'b0 : stall_req;
  end

  // HEADER FIELDS
  logic        header_horizontal;
  logic        header_frame_start;
  logic        header_edge_first;
  logic        header_edge_last;
  logic [10:0] header_origin_x;
  logic [10:0] header_origin_y;
  logic [9:0]  header_lines;
  logic [15:0] header_number;

  assign header_horizontal  = header[0];
  assign header_frame_start = header[1];
  assign header_edge_first  = header[2];
  assign header_edge_last   = header[3];
  assign header_origin_x    = header[14:4];
  assign header_origin_y    = header[25:15];
  assign header_lines       = header[35:26];
  assign header_number      = header[51:36];

  // MATCH PIPELINE
  // The held header and first beat do not move until a decision, so the
  // checks are spread over two registered stages and read once settled.
  logic [11:0] width_copy;
  logic [11:0] height_copy;
  logic [15:0] number_distance;
  logic        match_equal_q;
  logic        match_behind_q;
  logic        match_last_q;
  logic [10:0] match_stitch_q;
  logic [11:0] match_x_end_q;
  logic [11:0] match_y_end_q;
  logic [11:0] match_width_q;
  logic [11:0] match_height_q;
  logic        match_equal_2q;
  logic        match_behind_2q;
  logic        match_ok_2q;
  logic [1:0]  settle;
  logic        both_held;

  assign number_distance = header_number - first_number;
  assign both_held       = first_valid && header_valid;

  always_ff @(posedge clk) begin
    match_equal_q  <= number_distance == 16'd0;
    match_behind_q <= number_distance[15];
    match_last_q   <= header_last;
    match_stitch_q <= {1'b0, header_lines} - 11'd2 + {10'd0, header_edge_first} + {10'd0, header_edge_last};
    match_x_end_q  <= {1'b0, header_origin_x} + (header_horizontal ? {2'b0, header_lines} : 12'd4);
    match_y_end_q  <= {1'b0, header_origin_y} + (header_horizontal ? 12'd4 : {2'b0, header_lines});
    match_width_q  <= header_frame_start ? frame_width : width_copy;
    match_height_q <= header_frame_start ? frame_height : height_copy;

    match_equal_2q  <= match_equal_q;
    match_behind_2q <= match_behind_q;
    match_ok_2q     <= !match_last_q
                       && !match_stitch_q[10]
                       && match_stitch_q != 11'd0
                       && match_x_end_q <= match_width_q
                       && match_y_end_q <= match_height_q;
  end

  // DECISION
  logic any_error;
  logic match_fault;
  logic acted;
  logic descriptor_space;
  logic [2:0] segment_count;

  assign any_error        = smp_error || par_error;
  assign descriptor_space = segment_count != 3'(SEGMENT_DEPTH);

  always_comb begin
    smp_start   = 1'b0;
    par_start   = 1'b0;
    smp_drop    = 1'b0;
    par_drop    = 1'b0;
    match_fault = 1'b0;
    if (!any_error) begin
      if (resync && header_valid && !header_frame_start) begin
        par_drop = 1'b1;
      end else if (both_held && settle == 2'd2) begin
        if (match_equal_2q && match_ok_2q) begin
          smp_start = descriptor_space;
          par_start = descriptor_space;
        end else if (match_equal_2q || !resync) begin
          match_fault = 1'b1;
          smp_drop    = 1'b1;
          par_drop    = 1'b1;
        end else if (match_behind_2q) begin
          par_drop = 1'b1;
        end else begin
          smp_drop = 1'b1;
        end
      end
    end
  end

  assign acted        = smp_start || smp_drop || par_drop || match_fault;
  assign lines        = header_lines;
  assign stitch_lines = match_stitch_q[9:0];

  always_ff @(posedge clk) begin
    if (rst || !both_held || acted) begin
      settle <= 2'd0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  // STATUS
  logic clear_sample_seen;
  logic clear_param_seen;
  logic clear_sample_now;
  logic clear_param_now;

  logic sample_error_new;   // set on the last edge
  logic param_error_new;

  // The clear requests come from the AXI4-Lite domain and last two core
  // cycles, so only their first cycle clears. That cycle follows the edge
  // on which the write took effect, so an error set on that edge is kept.
  assign clear_sample_now = clear_sample_error && !clear_sample_seen && !sample_error_new;
  assign clear_param_now  = clear_param_error && !clear_param_seen && !param_error_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_sample_seen <= 1'b0;
      clear_param_seen  <= 1'b0;
      sample_error_new  <= 1'b0;
      param_error_new   <= 1'b0;
      sample_error      <= 1'b0;
      param_error       <= 1'b0;
      resync            <= 1'b1;
      segments          <= 32'd0;
      width_copy        <= 12'd0;
      height_copy       <= 12'd0;
    end else begin
      clear_sample_seen <= clear_sample_error;
      clear_param_seen  <= clear_param_error;
      sample_error_new  <= smp_error;
      param_error_new   <= par_error || match_fault;
      sample_error      <= (sample_error && !clear_sample_now) || smp_error;
      param_error       <= (param_error && !clear_param_now) || par_error || match_fault;

      if (any_error || match_fault) begin
        resync <= 1'b1;
      end else if (smp_start) begin
        resync <= 1'b0;
      end

      if (smp_start) begin
        segments <= segments + 32'd1;
        if (header_frame_start) begin
          width_copy  <= match_width_q;
          height_copy <= match_height_q;
        end
      end
    end
  end

  // SEGMENT DESCRIPTORS
  logic [SEGMENT_DEPTH-1:0]       segment_horizontal;
  logic [SEGMENT_DEPTH-1:0]       segment_frame_start;
  logic [SEGMENT_DEPTH-1:0]       segment_edge_first;
  logic [SEGMENT_DEPTH-1:0]       segment_edge_last;
  logic [SEGMENT_DEPTH-1:0]       segment_aborted;
  logic [SEGMENT_DEPTH-1:0][10:0] segment_origin_x;
  logic [SEGMENT_DEPTH-1:0][10:0] segment_origin_y;
  logic [SEGMENT_DEPTH-1:0][9:0]  segment_lines;
  logic [SEGMENT_DEPTH-1:0][9:0]  segment_base;
  logic [SEGMENT_DEPTH-1:0][5:0]  segment_abort_end;
  logic [1:0]                     segment_write;
  logic [1:0]                     segment_read;
  logic [1:0]                     segment_tail;
  logic                           retire;

  assign segment_tail = segment_write - 2'd1;
  assign abort_segment = any_error && segment_count != 3'd0
                 && (smp_segment_error || par_segment_error || smp_arriving || par_arriving);

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_write       <= 2'd0;
      segment_read        <= 2'd0;
      segment_count       <= 3'd0;
      segment_horizontal  <= '0;
      segment_frame_start <= '0;
      segment_edge_first  <= '0;
      segment_edge_last   <= '0;
      segment_aborted     <= '0;
      segment_origin_x    <= '0;
      segment_origin_y    <= '0;
      segment_lines       <= '0;
      segment_base        <= '0;
      segment_abort_end   <= '0;
    end else begin
      if (smp_start) begin
        segment_horizontal[segment_write]  <= header_horizontal;
        segment_frame_start[segment_write] <= header_frame_start;
        segment_edge_first[segment_write]  <= header_edge_first;
        segment_edge_last[segment_write]   <= header_edge_last;
        segment_aborted[segment_write]     <= 1'b0;
        segment_origin_x[segment_write]    <= header_origin_x;
        segment_origin_y[segment_write]    <= header_origin_y;
        segment_lines[segment_write]       <= header_lines;
        segment_base[segment_write]        <= write_ptr;
        segment_write                      <= segment_write + 2'd1;
      end

      if (abort_segment) begin
        segment_aborted[segment_tail]   <= 1'b1;
        segment_abort_end[segment_tail] <= record_ptr;
      end

      if (retire) begin
        segment_read <= segment_read + 2'd1;
      end

      segment_count <= segment_count + {2'd0, smp_start} - {2'd0, retire};
    end
  end

  // HEAD SEGMENT
  // Line j of the head sits at ring position line_ptr, and the window of
  // its stitch blocks starts one line earlier unless line j - 1 is missing.
  logic        head_loaded;
  logic        head_aborted;
  logic        head_horizontal;
  logic        head_done;
  logic        frame_pending;
  logic        second;          // position 2 of the line is next
  logic        top_missing;     // line j - 1 is outside the frame
  logic        line_is_last;    // line j is line L - 1
  logic        line_is_final;   // line j is the last stitch line
  logic [9:0]  line;
  logic [9:0]  last_line;
  logic [9:0]  final_line;
  logic [9:0]  line_ptr;
  logic [9:0]  low_ptr;         // first ring position of line j - 1, or of line j
  logic [9:0]  window_end;      // ring position after the last block needed
  logic        first_is_last;
  logic        first_is_final;
  logic        next_is_last;
  logic [11:0] along;           // block coordinate along the seam
  logic [11:0] across;          // block coordinate across the seam
  logic        load_head;
  logic        load_issue;
  logic        load_frame;
  logic        issue_q_valid;

  assign head_aborted   = segment_aborted[segment_read];
  assign first_is_last  = {9'd0, !segment_edge_first[segment_read]} == segment_lines[segment_read] - 10'd1;
  assign first_is_final = {9'd0, !segment_edge_first[segment_read]}
                          == segment_lines[segment_read] - 10'd2 + {9'd0, segment_edge_last[segment_read]};
  assign next_is_last   = line + 10'd1 == last_line;
  assign low_ptr        = line_ptr - (top_missing ? 10'd0 : 10'd4);
  assign load_head      = !head_loaded && segment_count != 3'd0;
  assign retire         = head_loaded && !issue_q_valid && (head_aborted || head_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loaded     <= 1'b0;
      head_horizontal <= 1'b0;
      head_done       <= 1'b0;
      frame_pending   <= 1'b0;
      second          <= 1'b0;
      top_missing     <= 1'b0;
      line_is_last    <= 1'b0;
      line_is_final   <= 1'b0;
      line            <= 10'd0;
      last_line       <= 10'd0;
      final_line      <= 10'd0;
      line_ptr        <= 10'd0;
      window_end      <= 10'd0;
      along           <= 12'd0;
      across          <= 12'd0;
    end else if (load_head) begin
      head_loaded     <= 1'b1;
      head_horizontal <= segment_horizontal[segment_read];
      head_done       <= 1'b0;
      frame_pending   <= segment_frame_start[segment_read];
      second          <= 1'b0;
      top_missing     <= segment_edge_first[segment_read];
      line            <= {9'd0, !segment_edge_first[segment_read]};
      last_line       <= segment_lines[segment_read] - 10'd1;
      final_line      <= segment_lines[segment_read] - 10'd2 + {9'd0, segment_edge_last[segment_read]};
      line_is_last    <= first_is_last;
      line_is_final   <= first_is_final;
      line_ptr        <= segment_base[segment_read] + (segment_edge_first[segment_read] ? 10'd0 : 10'd4);
      window_end      <= segment_base[segment_read] + (segment_edge_first[segment_read] ? 10'd0 : 10'd4)
                         + (first_is_last ? 10'd3 : 10'd7);
      if (segment_horizontal[segment_read]) begin
        along  <= {1'b0, segment_origin_x[segment_read]} + {11'd0, !segment_edge_first[segment_read]};
        across <= {1'b0, segment_origin_y[segment_read]} + 12'd1;
      end else begin
        along  <= {1'b0, segment_origin_y[segment_read]} + {11'd0, !segment_edge_first[segment_read]};
        across <= {1'b0, segment_origin_x[segment_read]} + 12'd1;
      end
    end else if (retire) begin
      head_loaded <= 1'b0;
    end else begin
      if (load_frame) begin
        frame_pending <= 1'b0;
      end
      if (load_issue && !second) begin
        second     <= 1'b1;
        across     <= across + 12'd1;
        window_end <= line_ptr + (line_is_last ? 10'd4 : 10'd8);
      end else if (load_issue) begin
        second        <= 1'b0;
        across        <= across - 12'd1;
        along         <= along + 12'd1;
        line          <= line + 10'd1;
        line_ptr      <= line_ptr + 10'd4;
        top_missing   <= 1'b0;
        line_is_last  <= next_is_last;
        window_end    <= line_ptr + 10'd4 + (next_is_last ? 10'd3 : 10'd7);
        line_is_final <= line + 10'd1 == final_line;
        head_done     <= line_is_final;
      end
    end
  end

  // PRESENCE
  // The window is written once the write pointer reaches window_end,
  // which is set with the head state so that the check is one subtraction.
  logic       window_ok;
  logic [9:0] write_ahead;

  assign write_ahead = write_ptr - window_end;
  assign window_ok   = !write_ahead[9];

  // LANE CHOICE
  // The lanes take blocks in turn. A lane that took several blocks in a
  // row would finish them after a younger block in the other lane, whose
  // results would then wait in the packer until its skid filled and
  // stalled both lanes, the one holding the head block included.
  logic [NUM_LANES-1:0][3:0] outstanding;   // window reads not yet granted
  logic [NUM_LANES-1:0]      lane_free;
  logic [LANE_BITS-1:0]      turn;          // lane of the next issue
  logic                      turn_free;
  logic [1:0]                spacing;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_free
    assign lane_free[k] = lane_ready[k] && outstanding[k] == 4'd0;
  end

  assign turn_free = lane_free[turn];

  assign load_frame = head_loaded && !head_aborted && frame_pending && !issue_q_valid
                      && spacing == 2'd0 && lane_empty == '1;

  assign load_issue = head_loaded && !head_aborted && !head_done && !frame_pending
                      && !issue_q_valid && spacing == 2'd0 && window_ok && record_ready
                      && turn_free;

  // ISSUE REGISTER
  // The head state of the issue is held, and the window is expanded from
  // it at the output.
  logic [LANE_BITS-1:0] issue_target;
  logic                 target_ready;
  logic                 issue_clk;
  logic [9:0]           issue_line_ptr;
  logic                 issue_second;
  logic                 issue_horizontal;
  logic                 issue_top_missing;
  logic                 issue_line_is_last;
  logic [9:0]           issue_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q_valid <= 1'b0;
    end else if (load_issue) begin
      issue_q_valid <= 1'b1;
    end else if (issue_fire) begin
      issue_q_valid <= 1'b0;
    end
  end

  lfs_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (load_issue || rst),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_line_ptr     <= line_ptr;
    issue_second       <= second;
    issue_horizontal   <= head_horizontal;
    issue_top_missing  <= top_missing;
    issue_line_is_last <= line_is_last;
    issue_position     <= head_horizontal ? {across, along} : {along, across};
  end

  // WINDOW
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      int row;
      int col;
      logic [7:0] offset;
      logic [1:0] line_index;
      row = k / 3;
      col = k % 3;
      if (issue_horizontal) begin
        offset     = 8'(4 * col + row - 4);
        line_index = 2'(col);
      end else begin
        offset     = 8'(4 * row + col - 4);
        line_index = 2'(row);
      end
      issue_slot[8 * k +: 8] = issue_line_ptr[7:0] + offset + {7'd0, issue_second};
      issue_present[k]       = !(line_index == 2'd0 && issue_top_missing) && !(line_index == 2'd2 && issue_line_is_last);
    end
  end

  assign issue_low = issue_line_ptr - (issue_top_missing ? 10'd0 : 10'd4);

  if (NUM_LANES == 1) begin : g_one_lane
    assign turn         = '0;
    assign issue_target = '0;
    assign target_ready = lane_ready[0];
  end else begin : g_lane_target
    always_ff @(posedge clk) begin
      if (rst) begin
        turn <= '0;
      end else if (issue_fire) begin
        turn <= issue_target == LANE_BITS'(NUM_LANES - 1) ? '0 : issue_target + 1'b1;
      end
    end

    always_ff @(posedge issue_clk) begin
      issue_target <= turn;
    end

    assign target_ready = lane_ready[issue_target];
  end

  assign issue_pending = issue_q_valid;
  assign issue_fire    = issue_q_valid && target_ready && !stall_q && bcast_ready && order_ready;
  assign issue_lane    = issue_target;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_issue
    assign issue_valid[k] = issue_fire && issue_target == LANE_BITS'(k);
  end

  // FRAME VALUES
  always_ff @(posedge clk) begin
    if (rst) begin
      sharpness       <= 3'd0;
      damping_minus_3 <= 2'd0;
    end else if (load_frame) begin
      sharpness       <= filter_sharpness;
      damping_minus_3 <= filter_damping;
    end
  end

  // WINDOW READS IN FLIGHT
  // A lane reads all nine positions (missing ones from the stitch block's
  // slot) before it is free again, so it holds at most one block still
  // reading. An empty lane reads nothing.
  logic [NUM_LANES-1:0][9:0] lane_low;       // low pointer of the lane's block
  logic [NUM_LANES-1:0]      reading;
  logic                      any_reading;
  logic [9:0]                oldest_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing     <= 2'd0;
      outstanding <= '0;
    end else begin
      if (issue_fire) begin
        spacing <= 2'd2;
      end else if (spacing != 2'd0 && !stall_q) begin
        spacing <= spacing - 2'd1;
      end

      for (int k = 0; k < NUM_LANES; k++) begin
        if (issue_valid[k]) begin
          outstanding[k] <= 4'd9;
        end else if (lane_empty[k]) begin
          outstanding[k] <= 4'd0;
        end else if (rd_gnt[k]) begin
          outstanding[k] <= outstanding[k] - 4'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_reading
    always_ff @(posedge clk) begin
      if (issue_valid[k]) begin
        lane_low[k] <= issue_low;
      end
    end

    assign reading[k] = outstanding[k] != 4'd0;
  end

  assign any_reading = reading != '0;

  // Low pointers never fall in issue order, so with two lanes the block
  // of the lane not issued to last is the older one.
  if (NUM_LANES == 1) begin : g_one_low
    assign oldest_low = lane_low[0];
  end else begin : g_oldest
    logic [LANE_BITS-1:0] newest;   // lane of the latest issue

    always_ff @(posedge clk) begin
      if (rst) begin
        newest <= '0;
      end else if (issue_fire) begin
        newest <= issue_target;
      end
    end

    always_comb begin
      oldest_low = lane_low[newest];
      for (int k = 0; k < NUM_LANES; k++) begin
        if (reading[k] && LANE_BITS'(k) != newest) begin
          oldest_low = lane_low[k];
        end
      end
    end
  end

  // BAND SLOT RELEASE
  // The oldest block that still needs slots sets the pointer: one still
  // reading, then one waiting in the issue register, then the head.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= 10'd0;
    end else if (any_reading) begin
      free_ptr <= oldest_low;
    end else if (issue_q_valid) begin
      free_ptr <= issue_low;
    end else if (head_loaded) begin
      free_ptr <= low_ptr;
    end else if (segment_count != 3'd0) begin
      free_ptr <= segment_base[segment_read];
    end else begin
      free_ptr <= write_ptr;
    end
  end

  // RECORD RELEASE
  assign skip     = retire && head_aborted;
  assign skip_ptr = segment_abort_end[segment_read];

  assign busy = segment_count != 3'd0 || issue_q_valid || any_reading || lane_empty != '1;

endmodule
