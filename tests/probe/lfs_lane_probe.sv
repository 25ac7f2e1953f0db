// Cycle account of lane 0's deblocking filters between the first and the last output block.
module lfs_lane_probe (
  input logic clk,
  input logic rst,
  input logic m_out_tvalid,
  input logic m_out_tready,
  input logic m_out_tlast
);

  // PROBED NAMES
  // Every name below is resolved upward from the core, so a renamed or
  // removed signal stops the build.
  // A lane built with the split stall sends its read request before its
  // stall term, so a request counts only while the lane runs.
  logic       vertical_feed;
  logic       vertical_begin;
  logic       vertical_last;
  logic       horizontal_feed;
  logic       horizontal_active;
  logic [4:0] horizontal_step;
  logic       lane_ready;
  logic       lane_dispatch;
  logic       lane_stall;
  logic       read_request;
  logic       read_grant;
  logic       sched_load;
  logic       sched_held;
  logic       sched_stall;
  logic       window_ok;
  logic       record_ready;
  logic [1:0] spacing;
  logic       order_ready;
  logic       bcast_ready;
  logic       head_loaded;
  logic       head_blocked;
  logic [2:0] segment_count;
  int         bench_first;
  int         bench_last;

  assign vertical_feed     = g_lane[0].u_lane.u_load.feed;
  assign vertical_begin    = g_lane[0].u_lane.u_load.vp_begin;
  assign vertical_last     = g_lane[0].u_lane.u_load.vp_last;
  assign horizontal_feed   = g_lane[0].u_lane.u_ctrl.hp_feed;
  assign horizontal_active = g_lane[0].u_lane.u_ctrl.hp_active;
  assign horizontal_step   = g_lane[0].u_lane.u_ctrl.hp_step;
  assign lane_ready        = g_lane[0].u_lane.ready;
  assign lane_dispatch     = g_lane[0].u_lane.issue_valid;
  assign lane_stall        = g_lane[0].u_lane.stall_q;
  assign read_request      = g_lane[0].u_lane.rd_req && !g_lane[0].u_lane.stall_q;
  assign read_grant        = g_lane[0].u_lane.rd_gnt;
  assign sched_load        = u_sched.load_issue;
  assign sched_held        = u_sched.issue_q_valid;
  assign sched_stall       = u_sched.stall_q;
  assign window_ok         = u_sched.window_ok;
  assign record_ready      = u_sched.record_ready;
  assign spacing           = u_sched.spacing;
  assign order_ready       = u_sched.order_ready;
  assign bcast_ready       = u_sched.bcast_ready;
  assign head_loaded       = u_sched.head_loaded;
  assign head_blocked      = u_sched.head_aborted || u_sched.head_done || u_sched.frame_pending;
  assign segment_count     = u_sched.segment_count;
  assign bench_first       = cooktown_lfs_tb.first_tlast_cycle;
  assign bench_last        = cooktown_lfs_tb.last_tlast_cycle;

  // CATEGORIES
  typedef enum int {
    VERTICAL_FEED,
    HORIZONTAL_FEED,
    VERTICAL_INGEST,
    VERTICAL_OTHER,
    BETWEEN_PASSES,
    HORIZONTAL_TAIL,
    FIRST_INGEST,
    FIRST_OTHER,
    IDLE_STALL,
    IDLE_EMPTY,
    IDLE_SEGMENT,
    IDLE_SPACING,
    IDLE_WINDOW,
    IDLE_RECORD,
    IDLE_LOAD,
    IDLE_ORDER,
    IDLE_BCAST,
    STALLED,
    OTHER,
    CATEGORIES
  } category_t;

  localparam int GROUPS = 9;

  function automatic int group_of(input int c);
    case (c)
      VERTICAL_FEED:                 return 1;
      HORIZONTAL_FEED:               return 2;
      VERTICAL_INGEST, VERTICAL_OTHER: return 3;
      BETWEEN_PASSES:                return 4;
      HORIZONTAL_TAIL:               return 5;
      FIRST_INGEST, FIRST_OTHER:     return 6;
      STALLED:                       return 8;
      OTHER:                         return 9;
      default:                       return 7;
    endcase
  endfunction

  function automatic string label_of(input int c);
    case (c)
      VERTICAL_FEED:   return "vertical feed";
      HORIZONTAL_FEED: return "horizontal feed";
      VERTICAL_INGEST: return "vertical wait: read refused, ingest write";
      VERTICAL_OTHER:  return "vertical wait: read latency, row buffer";
      BETWEEN_PASSES:  return "between passes";
      HORIZONTAL_TAIL: return "horizontal tail, lane held";
      FIRST_INGEST:    return "to first feed: read refused, ingest write";
      FIRST_OTHER:     return "to first feed: reads and record";
      IDLE_STALL:      return "idle: stall";
      IDLE_EMPTY:      return "idle: nothing left";
      IDLE_SEGMENT:    return "idle: segment or frame change";
      IDLE_SPACING:    return "idle: spacing";
      IDLE_WINDOW:     return "idle: window not written";
      IDLE_RECORD:     return "idle: record not ready";
      IDLE_LOAD:       return "idle: scheduler register load";
      IDLE_ORDER:      return "idle: packer order queue";
      IDLE_BCAST:      return "idle: broadcast not ready";
      STALLED:         return "stalled";
      default:         return "other";
    endcase
  endfunction

  function automatic string group_label(input int g);
    case (g)
      1:       return "vertical-pass feed";
      2:       return "horizontal-pass feed";
      3:       return "vertical pass waiting for reads";
      4:       return "between passes";
      5:       return "horizontal tail, lane held";
      6:       return "dispatch to first feed";
      7:       return "lane ready, nothing dispatched";
      8:       return "stalled";
      default: return "other";
    endcase
  endfunction

  function automatic string pad(input string text);
    string padded;
    padded = text;
    while (padded.len() < 44) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // LANE STATE
  // The probe keeps its own phase flags from the lane's events, so it needs
  // no load or sequencer internals beyond the names above.
  logic awaiting_first;
  logic in_vertical;
  logic between;

  function automatic category_t classify();
    logic refused;
    refused = read_request && !read_grant;
    if (vertical_feed) begin
      return VERTICAL_FEED;
    end else if (horizontal_feed && !lane_stall) begin
      return HORIZONTAL_FEED;
    end else if (in_vertical) begin
      return refused ? VERTICAL_INGEST : VERTICAL_OTHER;
    end else if (between && !horizontal_active) begin
      return BETWEEN_PASSES;
    end else if (horizontal_active && !horizontal_feed && !lane_ready) begin
      return HORIZONTAL_TAIL;
    end else if (lane_dispatch || awaiting_first) begin
      return refused ? FIRST_INGEST : FIRST_OTHER;
    end else if (lane_ready) begin
      return idle_reason();
    end else if (lane_stall) begin
      return STALLED;
    end
    return OTHER;
  endfunction

  // Reasons are taken in this order, the first that holds is counted.
  function automatic category_t idle_reason();
    if (sched_held) begin
      if (sched_stall) return IDLE_STALL;
      if (!order_ready) return IDLE_ORDER;
      if (!bcast_ready) return IDLE_BCAST;
      return OTHER;
    end
    if (sched_load) return IDLE_LOAD;
    if (!head_loaded && segment_count == 3'd0) return IDLE_EMPTY;
    if (!head_loaded || head_blocked) return IDLE_SEGMENT;
    if (spacing != 2'd0) return IDLE_SPACING;
    if (!window_ok) return IDLE_WINDOW;
    if (!record_ready) return IDLE_RECORD;
    return OTHER;
  endfunction

  // COUNTERS
  // Counts run from reset and are copied at each output block's last beat,
  // so the window is every edge after the first such beat up to the last.
  longint counts [CATEGORIES];
  longint opened [CATEGORIES];
  longint closed [CATEGORIES];
  longint edges;
  longint opened_edges;
  longint closed_edges;
  longint tlasts;
  longint closed_tlasts;
  longint stall_edges;
  longint opened_stalls;
  longint closed_stalls;
  bit     window_open;

  // interval records of vertical starts and dispatches inside the window
  longint begin_count;
  longint begin_first;
  longint begin_latest;
  longint closed_begin_count;
  longint closed_begin_latest;
  longint dispatch_count;
  longint dispatch_first;
  longint dispatch_latest;
  longint closed_dispatch_count;
  longint closed_dispatch_latest;

  int drop;

  initial begin
    drop = -1;
    void'($value$plusargs("probe_drop=%d", drop));
    for (int c = 0; c < CATEGORIES; c++) begin
      counts[c] = 0;
      opened[c] = 0;
      closed[c] = 0;
    end
    edges = 0;
    opened_edges = 0;
    closed_edges = 0;
    tlasts = 0;
    closed_tlasts = 0;
    stall_edges = 0;
    opened_stalls = 0;
    closed_stalls = 0;
    window_open = 0;
    begin_count = 0;
    begin_first = 0;
    begin_latest = 0;
    closed_begin_count = 0;
    closed_begin_latest = 0;
    dispatch_count = 0;
    dispatch_first = 0;
    dispatch_latest = 0;
    closed_dispatch_count = 0;
    closed_dispatch_latest = 0;
  end

  // Every read here sees the values from before the edge, as the bench does.
  always @(posedge clk) begin
    category_t category;

    edges++;
    category = classify();
    if (int'(category) != drop) begin
      counts[category]++;
    end
    if (lane_stall) begin
      stall_edges++;
    end

    if (window_open && vertical_begin) begin
      if (begin_count == 0) begin
        begin_first = edges;
      end
      begin_count++;
      begin_latest = edges;
    end
    if (window_open && lane_dispatch) begin
      if (dispatch_count == 0) begin
        dispatch_first = edges;
      end
      dispatch_count++;
      dispatch_latest = edges;
    end

    if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1 && m_out_tlast === 1'b1) begin
      tlasts++;
      if (!window_open) begin
        window_open = 1;
        opened = counts;
        opened_edges = edges;
        opened_stalls = stall_edges;
      end
      closed = counts;
      closed_edges = edges;
      closed_stalls = stall_edges;
      closed_tlasts = tlasts;
      closed_begin_count = begin_count;
      closed_begin_latest = begin_latest;
      closed_dispatch_count = dispatch_count;
      closed_dispatch_latest = dispatch_latest;
    end

    // phase flags for the next edge
    if (rst) begin
      awaiting_first = 0;
      in_vertical = 0;
      between = 0;
    end else begin
      if (lane_dispatch) begin
        awaiting_first = 1;
      end else if (vertical_begin) begin
        awaiting_first = 0;
      end
      if (vertical_begin) begin
        in_vertical = 1;
      end else if (vertical_last) begin
        in_vertical = 0;
      end
      if (vertical_last) begin
        between = 1;
      end else if (horizontal_active) begin
        between = 0;
      end
    end
  end

  // REPORT
  final begin
    longint window;
    longint blocks;
    longint total;
    longint delta [CATEGORIES];
    longint group_sum [GROUPS + 1];
    bit     failed;

    failed = 0;
    window = closed_edges - opened_edges;
    blocks = closed_tlasts - 1;
    total = 0;
    for (int g = 0; g <= GROUPS; g++) begin
      group_sum[g] = 0;
    end
    for (int c = 0; c < CATEGORIES; c++) begin
      delta[c] = closed[c] - opened[c];
      total += delta[c];
      group_sum[group_of(c)] += delta[c];
    end

    if (blocks < 1) begin
      $display("PROBE FAIL: fewer than two output blocks, no window");
      $error("lane probe has no window");
    end else begin
      $display("PROBE window %0d cycles, %0d stitch blocks, %0.2f cycles per stitch block (bench window %0d cycles)",
               window, blocks, real'(window) / blocks, bench_last - bench_first);
      $display("PROBE    %s %8s %7s %9s", pad("category"), "cycles", "percent", "per block");
      for (int g = 1; g <= GROUPS; g++) begin
        $display("PROBE %0d  %s %8d %7.2f %9.2f", g, pad(group_label(g)), group_sum[g],
                 100.0 * group_sum[g] / window, real'(group_sum[g]) / blocks);
        for (int c = 0; c < CATEGORIES; c++) begin
          if (group_of(c) == g && label_of(c) != group_label(g)) begin
            $display("PROBE    %s %8d %7.2f %9.2f", pad({"  ", label_of(c)}), delta[c],
                     100.0 * delta[c] / window, real'(delta[c]) / blocks);
          end
        end
      end
      $display("PROBE    %s %8d", pad("sum"), total);
      $display("PROBE    %s %8d", pad("stalled cycles in any category"), closed_stalls - opened_stalls);
      if (closed_begin_count > 1) begin
        $display("PROBE mean interval of vertical starts %0.2f cycles over %0d starts",
                 real'(closed_begin_latest - begin_first) / (closed_begin_count - 1), closed_begin_count);
      end
      if (closed_dispatch_count > 1) begin
        $display("PROBE mean interval of dispatches %0.2f cycles over %0d dispatches",
                 real'(closed_dispatch_latest - dispatch_first) / (closed_dispatch_count - 1), closed_dispatch_count);
      end

      // self-checks
      if (total != window) begin
        $display("PROBE FAIL: categories sum to %0d, window is %0d cycles", total, window);
        failed = 1;
      end
      if (window != bench_last - bench_first) begin
        $display("PROBE FAIL: window %0d cycles, the bench measured %0d", window, bench_last - bench_first);
        failed = 1;
      end
      if (group_sum[9] != 0) begin
        $display("PROBE FAIL: %0d cycles fit no category", group_sum[9]);
        failed = 1;
      end
      if (failed) begin
        $error("lane probe self-check failed");
      end else begin
        $display("PROBE PASS");
      end
    end
  end

endmodule

bind cooktown_lfs lfs_lane_probe u_lane_probe (
  .clk          (clk),
  .rst          (rst),
  .m_out_tvalid (m_out_tvalid),
  .m_out_tready (m_out_tready),
  .m_out_tlast  (m_out_tlast)
);
