// Cycle account of every lane and of the band-store port between the first and the last output block.
module lfs_lanes_probe #(
  parameter int NUM_LANES = 1
) (
  input logic clk,
  input logic rst,
  input logic m_out_tvalid,
  input logic m_out_tready,
  input logic m_out_tlast
);

  // PROBED NAMES
  // Names are resolved upward from the core, so a renamed or removed signal
  // stops the build.
  // A lane built with the split stall sends its read request before its
  // stall term, so a request counts only while the lane runs.
  logic [NUM_LANES-1:0] vertical_feed;
  logic [NUM_LANES-1:0] vertical_begin;
  logic [NUM_LANES-1:0] vertical_last;
  logic [NUM_LANES-1:0] row_loaded;
  logic [NUM_LANES-1:0] row_granted;
  logic [NUM_LANES-1:0] horizontal_feed;
  logic [NUM_LANES-1:0] horizontal_active;
  logic [NUM_LANES-1:0] horizontal_start;
  logic [NUM_LANES-1:0] horizontal_latency;
  logic [NUM_LANES-1:0] stores_free;
  logic [NUM_LANES-1:0] copy_free;
  logic [NUM_LANES-1:0] lane_ready;
  logic [NUM_LANES-1:0] lane_free;
  logic [NUM_LANES-1:0] lane_dispatch;
  logic [NUM_LANES-1:0] lane_stall;
  logic [NUM_LANES-1:0] read_request;
  logic [NUM_LANES-1:0] read_grant;
  logic                 write_request;
  logic                 sched_load;
  logic                 sched_held;
  logic                 sched_stall;
  int                   sched_target;
  logic                 window_ok;
  logic                 record_ready;
  logic [1:0]           spacing;
  logic                 order_ready;
  logic                 bcast_ready;
  logic                 head_loaded;
  logic                 head_blocked;
  logic [2:0]           segment_count;
  int                   bench_first;
  int                   bench_last;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_names
    assign vertical_feed[k]      = g_lane[k].u_lane.u_load.feed;
    assign vertical_begin[k]     = g_lane[k].u_lane.u_load.vp_begin;
    assign vertical_last[k]      = g_lane[k].u_lane.u_load.vp_last;
    assign row_loaded[k]         = g_lane[k].u_lane.u_load.loaded;
    assign row_granted[k]        = g_lane[k].u_lane.u_load.issued == 2'd3;
    assign horizontal_feed[k]    = g_lane[k].u_lane.u_ctrl.hp_feed;
    assign horizontal_active[k]  = g_lane[k].u_lane.u_ctrl.hp_active;
    assign horizontal_start[k]   = g_lane[k].u_lane.u_ctrl.hp_start;
    assign horizontal_latency[k] = g_lane[k].u_lane.u_ctrl.hp_wait != 3'd0;
    assign stores_free[k]        = g_lane[k].u_lane.u_ctrl.stores_free;
    assign copy_free[k]          = g_lane[k].u_lane.u_ctrl.copy_free;
    assign lane_ready[k]         = g_lane[k].u_lane.ready;
    assign lane_dispatch[k]      = g_lane[k].u_lane.issue_valid;
    assign lane_stall[k]         = g_lane[k].u_lane.stall_q;
    assign read_request[k]       = g_lane[k].u_lane.rd_req && !g_lane[k].u_lane.stall_q;
    assign read_grant[k]         = g_lane[k].u_lane.rd_gnt;
  end

  assign lane_free     = u_sched.lane_free;
  assign write_request = u_band.wr_req;
  assign sched_load    = u_sched.load_issue;
  assign sched_held    = u_sched.issue_q_valid;
  assign sched_stall   = u_sched.stall_q;
  assign sched_target  = int'(u_sched.issue_target);
  assign window_ok     = u_sched.window_ok;
  assign record_ready  = u_sched.record_ready;
  assign spacing       = u_sched.spacing;
  assign order_ready   = u_sched.order_ready;
  assign bcast_ready   = u_sched.bcast_ready;
  assign head_loaded   = u_sched.head_loaded;
  assign head_blocked  = u_sched.head_aborted || u_sched.head_done || u_sched.frame_pending;
  assign segment_count = u_sched.segment_count;
  assign bench_first   = cooktown_lfs_tb.first_tlast_cycle;
  assign bench_last    = cooktown_lfs_tb.last_tlast_cycle;

  // CATEGORIES
  typedef enum int {
    VERTICAL_FEED,
    HORIZONTAL_FEED,
    VERTICAL_INGEST,
    VERTICAL_OTHER_LANE,
    VERTICAL_GRANTS,
    VERTICAL_LANDING,
    VERTICAL_RECORD,
    TURN_LATENCY,
    TURN_STORE_PAIR,
    TURN_CDEF_START,
    HORIZONTAL_TAIL,
    FIRST_INGEST,
    FIRST_OTHER_LANE,
    FIRST_OTHER,
    IDLE_STALL,
    IDLE_EMPTY,
    IDLE_SEGMENT,
    IDLE_OTHER_LANE,
    IDLE_OUTSTANDING,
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
      VERTICAL_FEED:                                    return 1;
      HORIZONTAL_FEED:                                  return 2;
      VERTICAL_INGEST, VERTICAL_OTHER_LANE,
      VERTICAL_GRANTS, VERTICAL_LANDING,
      VERTICAL_RECORD:                                  return 3;
      TURN_LATENCY, TURN_STORE_PAIR, TURN_CDEF_START:   return 4;
      HORIZONTAL_TAIL:                                  return 5;
      FIRST_INGEST, FIRST_OTHER_LANE, FIRST_OTHER:      return 6;
      STALLED:                                          return 8;
      OTHER:                                            return 9;
      default:                                          return 7;
    endcase
  endfunction

  function automatic string label_of(input int c);
    case (c)
      VERTICAL_FEED:       return "vertical feed";
      HORIZONTAL_FEED:     return "horizontal feed";
      VERTICAL_INGEST:     return "read refused, ingest write";
      VERTICAL_OTHER_LANE: return "read refused, other lane's read";
      VERTICAL_GRANTS:     return "next row: reads not all granted";
      VERTICAL_LANDING:    return "next row: granted, landing";
      VERTICAL_RECORD:     return "record or vertical start";
      TURN_LATENCY:        return "filter latency and pass start";
      TURN_STORE_PAIR:     return "deblock store pair still read";
      TURN_CDEF_START:     return "CDEF stage before not started";
      HORIZONTAL_TAIL:     return "horizontal tail, lane held";
      FIRST_INGEST:        return "first: read refused, ingest write";
      FIRST_OTHER_LANE:    return "first: read refused, other lane";
      FIRST_OTHER:         return "first: reads and record";
      IDLE_STALL:          return "idle: stall";
      IDLE_EMPTY:          return "idle: nothing left";
      IDLE_SEGMENT:        return "idle: segment or frame change";
      IDLE_OTHER_LANE:     return "idle: issue held for other lane";
      IDLE_OUTSTANDING:    return "idle: own reads outstanding";
      IDLE_SPACING:        return "idle: spacing";
      IDLE_WINDOW:         return "idle: window not written";
      IDLE_RECORD:         return "idle: record not ready";
      IDLE_LOAD:           return "idle: scheduler register load";
      IDLE_ORDER:          return "idle: packer order queue";
      IDLE_BCAST:          return "idle: broadcast not ready";
      STALLED:             return "stalled";
      default:             return "other";
    endcase
  endfunction

  function automatic string group_label(input int g);
    case (g)
      1:       return "vertical-pass feed";
      2:       return "horizontal-pass feed";
      3:       return "vertical pass waiting";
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
    while (padded.len() < 40) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // LANE STATE
  logic [NUM_LANES-1:0] awaiting_first;
  logic [NUM_LANES-1:0] in_vertical;
  logic [NUM_LANES-1:0] between;

  function automatic category_t refusal(input int k, input category_t by_ingest, input category_t by_lane,
                                        input category_t otherwise);
    if (read_request[k] && !read_grant[k]) begin
      return write_request ? by_ingest : by_lane;
    end
    return otherwise;
  endfunction

  function automatic category_t classify(input int k);
    if (vertical_feed[k]) begin
      return VERTICAL_FEED;
    end else if (horizontal_feed[k] && !lane_stall[k]) begin
      return HORIZONTAL_FEED;
    end else if (in_vertical[k]) begin
      return refusal(k, VERTICAL_INGEST, VERTICAL_OTHER_LANE, row_wait(k));
    end else if (between[k] && !horizontal_active[k]) begin
      return turn_reason(k);
    end else if (horizontal_active[k] && !horizontal_feed[k] && !lane_ready[k]) begin
      return HORIZONTAL_TAIL;
    end else if (lane_dispatch[k] || awaiting_first[k]) begin
      return refusal(k, FIRST_INGEST, FIRST_OTHER_LANE, FIRST_OTHER);
    end else if (lane_ready[k]) begin
      return idle_reason(k);
    end else if (lane_stall[k]) begin
      return STALLED;
    end
    return OTHER;
  endfunction

  function automatic category_t row_wait(input int k);
    if (row_loaded[k]) return VERTICAL_RECORD;
    return row_granted[k] ? VERTICAL_LANDING : VERTICAL_GRANTS;
  endfunction

  // The start cycle itself counts with the filter latency.
  function automatic category_t turn_reason(input int k);
    if (horizontal_start[k] || horizontal_latency[k]) return TURN_LATENCY;
    if (lane_stall[k]) return STALLED;
    if (!stores_free[k]) return TURN_STORE_PAIR;
    if (!copy_free[k]) return TURN_CDEF_START;
    return OTHER;
  endfunction

  // Reasons are taken in this order, the first that holds is counted.
  function automatic category_t idle_reason(input int k);
    if (sched_held) begin
      if (sched_target != k) return IDLE_OTHER_LANE;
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
    if (!lane_free[k]) return IDLE_OUTSTANDING;
    return OTHER;
  endfunction

  // COUNTERS
  // Counts run from reset and are copied at each output block's last beat,
  // so the window is every edge after the first such beat up to the last.
  typedef longint tally_t [NUM_LANES][CATEGORIES];

  tally_t counts;
  tally_t opened;
  tally_t closed;
  longint dispatches [NUM_LANES];
  longint opened_dispatches [NUM_LANES];
  longint closed_dispatches [NUM_LANES];
  longint first_dispatch [NUM_LANES];
  longint latest_dispatch [NUM_LANES];
  longint closed_latest [NUM_LANES];
  longint refused [NUM_LANES][2];      // by the ingest write, by the other lane
  longint opened_refused [NUM_LANES][2];
  longint closed_refused [NUM_LANES][2];
  longint port_writes;
  longint port_reads;
  longint port_refusals;
  longint opened_port [3];
  longint closed_port [3];
  longint edges;
  longint opened_edges;
  longint closed_edges;
  longint tlasts;
  longint closed_tlasts;
  bit     window_open;
  string  drop;

  initial begin
    drop = "";
    void'($value$plusargs("probe_drop=%s", drop));
    for (int k = 0; k < NUM_LANES; k++) begin
      for (int c = 0; c < CATEGORIES; c++) begin
        counts[k][c] = 0;
        opened[k][c] = 0;
        closed[k][c] = 0;
      end
      dispatches[k] = 0;
      opened_dispatches[k] = 0;
      closed_dispatches[k] = 0;
      first_dispatch[k] = 0;
      latest_dispatch[k] = 0;
      closed_latest[k] = 0;
      refused[k] = '{0, 0};
      opened_refused[k] = '{0, 0};
      closed_refused[k] = '{0, 0};
    end
    port_writes = 0;
    port_reads = 0;
    port_refusals = 0;
    opened_port = '{0, 0, 0};
    closed_port = '{0, 0, 0};
    edges = 0;
    opened_edges = 0;
    closed_edges = 0;
    tlasts = 0;
    closed_tlasts = 0;
    window_open = 0;
  end

  // Every read here sees the values from before the edge, as the bench does.
  always @(posedge clk) begin
    edges++;
    for (int k = 0; k < NUM_LANES; k++) begin
      category_t category;
      category = classify(k);
      if (category.name() != drop) begin
        counts[k][category]++;
      end
      if (lane_dispatch[k]) begin
        dispatches[k]++;
        if (window_open) begin
          if (dispatches[k] == opened_dispatches[k] + 1) begin
            first_dispatch[k] = edges;
          end
          latest_dispatch[k] = edges;
        end
      end
      if (read_request[k] && !read_grant[k]) begin
        refused[k][write_request ? 0 : 1]++;
      end
    end
    if (write_request) begin
      port_writes++;
    end
    if (read_grant != '0) begin
      port_reads++;
    end
    if ((read_request & ~read_grant) != '0) begin
      port_refusals++;
    end

    if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1 && m_out_tlast === 1'b1) begin
      tlasts++;
      if (!window_open) begin
        window_open = 1;
        opened = counts;
        opened_dispatches = dispatches;
        opened_refused = refused;
        opened_port = '{port_writes, port_reads, port_refusals};
        opened_edges = edges;
      end
      closed = counts;
      closed_dispatches = dispatches;
      closed_latest = latest_dispatch;
      closed_refused = refused;
      closed_port = '{port_writes, port_reads, port_refusals};
      closed_edges = edges;
      closed_tlasts = tlasts;
    end

    // phase flags for the next edge
    for (int k = 0; k < NUM_LANES; k++) begin
      if (rst) begin
        awaiting_first[k] = 0;
        in_vertical[k] = 0;
        between[k] = 0;
      end else begin
        if (lane_dispatch[k]) begin
          awaiting_first[k] = 1;
        end else if (vertical_begin[k]) begin
          awaiting_first[k] = 0;
        end
        if (vertical_begin[k]) begin
          in_vertical[k] = 1;
        end else if (vertical_last[k]) begin
          in_vertical[k] = 0;
        end
        if (vertical_last[k]) begin
          between[k] = 1;
        end else if (horizontal_active[k]) begin
          between[k] = 0;
        end
      end
    end
  end

  // REPORT
  final begin
    longint window;
    longint blocks;
    bit     failed;

    failed = 0;
    window = closed_edges - opened_edges;
    blocks = closed_tlasts - 1;

    if (blocks < 1) begin
      $display("PROBE FAIL: fewer than two output blocks, no window");
      $error("lanes probe has no window");
    end else begin
      longint writes;
      longint reads;

      $display("PROBE lanes %0d, window %0d cycles, %0d stitch blocks, %0.2f cycles per stitch block (bench window %0d cycles)",
               NUM_LANES, window, blocks, real'(window) / blocks, bench_last - bench_first);

      for (int k = 0; k < NUM_LANES; k++) begin
        longint delta [CATEGORIES];
        longint group_sum [GROUPS + 1];
        longint total;
        longint lane_blocks;

        total = 0;
        for (int g = 0; g <= GROUPS; g++) begin
          group_sum[g] = 0;
        end
        for (int c = 0; c < CATEGORIES; c++) begin
          delta[c] = closed[k][c] - opened[k][c];
          total += delta[c];
          group_sum[group_of(c)] += delta[c];
        end
        lane_blocks = closed_dispatches[k] - opened_dispatches[k];

        $display("PROBE LANE %0d: %0d blocks dispatched in the window, %0.2f cycles per block, mean dispatch interval %0.2f",
                 k, lane_blocks, lane_blocks > 0 ? real'(window) / lane_blocks : 0.0,
                 lane_blocks > 1 ? real'(closed_latest[k] - first_dispatch[k]) / (lane_blocks - 1) : 0.0);
        $display("PROBE LANE %0d: reads refused in %0d cycles for the ingest write and %0d for the other lane",
                 k, closed_refused[k][0] - opened_refused[k][0], closed_refused[k][1] - opened_refused[k][1]);
        $display("PROBE LANE %0d    %s %8s %7s %9s", k, pad("category"), "cycles", "percent", "per block");
        for (int g = 1; g <= GROUPS; g++) begin
          $display("PROBE LANE %0d %0d  %s %8d %7.2f %9.2f", k, g, pad(group_label(g)), group_sum[g],
                   100.0 * group_sum[g] / window, lane_blocks > 0 ? real'(group_sum[g]) / lane_blocks : 0.0);
          for (int c = 0; c < CATEGORIES; c++) begin
            if (group_of(c) == g && label_of(c) != group_label(g)) begin
              $display("PROBE LANE %0d    %s %8d %7.2f %9.2f", k, pad({"  ", label_of(c)}), delta[c],
                       100.0 * delta[c] / window, lane_blocks > 0 ? real'(delta[c]) / lane_blocks : 0.0);
            end
          end
        end
        $display("PROBE LANE %0d    %s %8d", k, pad("sum"), total);

        // per-lane self-checks
        if (total != window) begin
          $display("PROBE FAIL: lane %0d categories sum to %0d, window is %0d cycles", k, total, window);
          failed = 1;
        end
        if (group_sum[9] != 0) begin
          $display("PROBE FAIL: lane %0d has %0d cycles that fit no category", k, group_sum[9]);
          failed = 1;
        end
      end

      writes = closed_port[0] - opened_port[0];
      reads = closed_port[1] - opened_port[1];
      $display("PROBE band-store port: %0d writes, %0d reads, %0.1f%% busy, %0.2f accesses per stitch block, %0d cycles with a read refused",
               writes, reads, 100.0 * (writes + reads) / window, real'(writes + reads) / blocks,
               closed_port[2] - opened_port[2]);

      // block-wide self-checks
      if (window != bench_last - bench_first) begin
        $display("PROBE FAIL: window %0d cycles, the bench measured %0d", window, bench_last - bench_first);
        failed = 1;
      end
      if (failed) begin
        $error("lanes probe self-check failed");
      end else begin
        $display("PROBE PASS");
      end
    end
  end

endmodule

bind cooktown_lfs lfs_lanes_probe #(
  .NUM_LANES (NUM_LANES)
) u_lanes_probe (
  .clk          (clk),
  .rst          (rst),
  .m_out_tvalid (m_out_tvalid),
  .m_out_tready (m_out_tready),
  .m_out_tlast  (m_out_tlast)
);
