// Deblocking filter for one line of samples across an edge.
module lfs_dbf_filter #(
  parameter bit LUMA = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             en,
  input  logic [13:0][9:0] px_in,
  input  logic [5:0]       level,
  input  logic [1:0]       size,
  input  logic [2:0]       sharpness,
  output logic [13:0][9:0] px_out
);

  // FILTER CHOICE
  localparam logic [1:0] SIZE_OFF    = 2'd0;
  localparam logic [1:0] SIZE_NARROW = 2'd1;
  localparam logic [1:0] SIZE_MID    = 2'd2;    // 8-tap luma, 6-tap chroma
  localparam logic [1:0] SIZE_WIDE   = 2'd3;    // 14-tap luma

  // |difference| > limit, with the magnitude in ones' complement and the sign as carry
  function automatic logic beyond(input logic signed [10:0] difference, input logic [9:0] limit);
    logic [9:0] magnitude;
    magnitude = difference[9:0] ^ {10{difference[10]}};
    beyond = {magnitude, difference[10]} > {limit, 1'b0};
  endfunction

  // (value >> 3) saturated to the 7-bit filter step
  function automatic logic signed [6:0] step(input logic signed [13:0] value);
    logic signed [10:0] shifted;
    shifted = value[13:3];
    if (shifted > 11'sd63) begin
      step = 7'sd63;
    end else if (shifted < -11'sd64) begin
      step = -7'sd64;
    end else begin
      step = shifted[6:0];
    end
  endfunction

  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    if (value < 12'sd0) begin
      clip_sample = 10'd0;
    end else if (value > 12'sd1023) begin
      clip_sample = 10'd1023;
    end else begin
      clip_sample = value[9:0];
    end
  endfunction

  logic clk_pipe;

  lfs_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (en || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_pipe)
  );

  // STAGE 1: LIMITS, MASKS, NARROW TERMS
  logic [9:0] p [7];
  logic [9:0] q [7];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      p[k] = px_in[6-k];
      q[k] = px_in[7+k];
    end
  end

  logic [5:0] level_shifted;
  logic [3:0] limit_cap;
  logic [5:0] limit;
  logic [9:0] limit_bd;
  logic [9:0] blimit;
  logic [9:0] thresh_bd;
  logic [1:0] size_class;

  always_comb begin
    if (sharpness > 3'd4) begin
      level_shifted = level >> 2;
    end else if (sharpness != 3'd0) begin
      level_shifted = level >> 1;
    end else begin
      level_shifted = level;
    end

    limit_cap = 4'd9 - {1'b0, sharpness};

    if (sharpness != 3'd0 && level_shifted > {2'b00, limit_cap}) begin
      limit = {2'b00, limit_cap};
    end else if (level_shifted == 6'd0) begin
      limit = 6'd1;
    end else begin
      limit = level_shifted;
    end

    if (level == 6'd0 || (!LUMA && size == SIZE_WIDE)) begin
      size_class = SIZE_OFF;
    end else begin
      size_class = size;
    end
  end

  assign limit_bd  = {2'b00, limit, 2'b00};
  assign blimit    = {3'b000, level, 1'b0} + 10'd4 + {4'd0, limit};
  assign thresh_bd = {6'd0, level[5:4], 2'b00};

  // differences
  logic signed [10:0] diff_p [1:6];    // p[k] - p[0]
  logic signed [10:0] diff_q [1:6];
  logic signed [10:0] step_p [2:3];    // p[k] - p[k-1]
  logic signed [10:0] step_q [2:3];
  logic signed [10:0] diff_pq0;        // q0 - p0
  logic signed [10:0] diff_pq1;        // p1 - q1

  always_comb begin
    for (int k = 1; k < 7; k++) begin
      diff_p[k] = $signed({1'b0, p[k]}) - $signed({1'b0, p[0]});
      diff_q[k] = $signed({1'b0, q[k]}) - $signed({1'b0, q[0]});
    end
    for (int k = 2; k < 4; k++) begin
      step_p[k] = $signed({1'b0, p[k]}) - $signed({1'b0, p[k-1]});
      step_q[k] = $signed({1'b0, q[k]}) - $signed({1'b0, q[k-1]});
    end
  end

  assign diff_pq0 = $signed({1'b0, q[0]}) - $signed({1'b0, p[0]});
  assign diff_pq1 = $signed({1'b0, p[1]}) - $signed({1'b0, q[1]});

  // filter mask terms
  logic        over_inner;
  logic        over_mid;
  logic        over_outer;
  logic        flat;
  logic        flat_outer;
  logic        hev;

  assign over_inner = beyond(diff_p[1], limit_bd) || beyond(diff_q[1], limit_bd);
  assign over_mid   = beyond(step_p[2], limit_bd) || beyond(step_q[2], limit_bd);
  assign hev        = beyond(diff_p[1], thresh_bd) || beyond(diff_q[1], thresh_bd);
  assign flat       = !beyond(diff_p[1], 10'd4) && !beyond(diff_q[1], 10'd4)
                      && !beyond(diff_p[2], 10'd4) && !beyond(diff_q[2], 10'd4)
                      && (!LUMA || (!beyond(diff_p[3], 10'd4) && !beyond(diff_q[3], 10'd4)));

  if (LUMA) begin : g_luma_mask
    assign over_outer = beyond(step_p[3], limit_bd) || beyond(step_q[3], limit_bd);
    assign flat_outer = !beyond(diff_p[4], 10'd4) && !beyond(diff_p[5], 10'd4) && !beyond(diff_p[6], 10'd4)
                        && !beyond(diff_q[4], 10'd4) && !beyond(diff_q[5], 10'd4) && !beyond(diff_q[6], 10'd4);
  end else begin : g_chroma_mask
    assign over_outer = 1'b0;
    assign flat_outer = 1'b0;
  end

  // Both magnitudes stay in ones' complement and their sign bits join the
  // sum as carries, which keeps two increments off the input path.
  logic [9:0]  edge_pq0;
  logic [9:0]  edge_pq1;
  logic [11:0] edge_sum;

  assign edge_pq0 = diff_pq0[9:0] ^ {10{diff_pq0[10]}};
  assign edge_pq1 = diff_pq1[9:0] ^ {10{diff_pq1[10]}};
  assign edge_sum = {1'b0, edge_pq0, 1'b0} + {3'b000, edge_pq1[9:1]}
                    + {10'd0, diff_pq0[10], 1'b0} + 12'(edge_pq1[0] && diff_pq1[10]);

  logic [13:0][9:0]   s1_px;
  logic [1:0]         s1_size;
  logic               s1_over;           // a mask term other than the edge sum
  logic               s1_flat;
  logic               s1_flat_outer;
  logic               s1_hev;
  logic [11:0]        s1_edge_sum;       // 2 |p0 - q0| + |p1 - q1| / 2
  logic [7:0]         s1_blimit;
  logic signed [9:0]  s1_outer_step;     // p1 - q1, clamped, 0 without high edge variance
  logic signed [12:0] s1_inner_step;     // 3 (q0 - p0)

  always_ff @(posedge clk_pipe) begin
    s1_px         <= px_in;
    s1_size       <= size_class;
    s1_over       <= over_inner || (size_class != SIZE_NARROW && (over_mid || over_outer));
    s1_flat       <= flat;
    s1_flat_outer <= flat_outer;
    s1_hev        <= hev;
    s1_edge_sum   <= edge_sum;
    s1_blimit     <= blimit[7:0];

    if (!hev) begin
      s1_outer_step <= 10'sd0;
    end else if (diff_pq1 > 11'sd511) begin
      s1_outer_step <= 10'sd511;
    end else if (diff_pq1 < -11'sd512) begin
      s1_outer_step <= -10'sd512;
    end else begin
      s1_outer_step <= diff_pq1[9:0];
    end

    s1_inner_step <= 13'(diff_pq0) + (13'(diff_pq0) <<< 1);
  end

  // STAGE 2: PATH, NARROW STEPS, WIDE FILTERS
  logic [1:0] path;

  always_comb begin
    if (s1_size == SIZE_OFF || s1_over || s1_edge_sum > {2'b00, s1_blimit, 2'b00}) begin
      path = SIZE_OFF;
    end else if (s1_size == SIZE_NARROW || !s1_flat) begin
      path = SIZE_NARROW;
    end else if (s1_size == SIZE_MID || !s1_flat_outer) begin
      path = SIZE_MID;
    end else begin
      path = SIZE_WIDE;
    end
  end

  logic signed [13:0] sum_inc;
  logic signed [13:0] sum_dec;
  logic signed [13:0] outer_sum;
  logic signed [9:0]  outer_shifted;

  assign sum_inc = 14'(s1_inner_step) + 14'(s1_outer_step) + 14'sd3;
  assign sum_dec = 14'(s1_inner_step) + 14'(s1_outer_step) + 14'sd4;

  // (filter1 + 1) >> 1 equals (3 (q0 - p0) + 12) >> 4 held to +-32
  assign outer_sum     = 14'(s1_inner_step) + 14'sd12;
  assign outer_shifted = outer_sum[13:4];

  logic [13:0][9:0] mid_out;
  logic [13:0][9:0] wide_out;
  logic [13:0][9:0] result;

  if (LUMA) begin : g_luma
    // partial sums, registered with the samples
    logic [10:0] s1_inner2_p;        // p0..p1
    logic [10:0] s1_inner2_q;
    logic [11:0] s1_inner3_p;        // p0..p2
    logic [11:0] s1_inner3_q;
    logic [11:0] s1_inner4_p;        // p0..p3
    logic [11:0] s1_inner4_q;
    logic [12:0] s1_inner5_p;        // p0..p4
    logic [12:0] s1_inner5_q;
    logic [12:0] s1_half_p;          // p0..p6
    logic [12:0] s1_half_q;
    logic [12:0] s1_span2_p;         // p2..p4 + 3 p6
    logic [12:0] s1_span2_q;
    logic [11:0] s1_span1_p;         // p1..p3
    logic [11:0] s1_span1_q;
    logic [12:0] s1_tail_p;          // p4 + p5 + 4 p6
    logic [12:0] s1_tail_q;

    always_ff @(posedge clk_pipe) begin
      s1_inner2_p <= 11'(p[0]) + 11'(p[1]);
      s1_inner2_q <= 11'(q[0]) + 11'(q[1]);
      s1_inner3_p <= 12'(p[0]) + 12'(p[1]) + 12'(p[2]);
      s1_inner3_q <= 12'(q[0]) + 12'(q[1]) + 12'(q[2]);
      s1_inner4_p <= 12'(p[0]) + 12'(p[1]) + 12'(p[2]) + 12'(p[3]);
      s1_inner4_q <= 12'(q[0]) + 12'(q[1]) + 12'(q[2]) + 12'(q[3]);
      s1_inner5_p <= 13'(p[0]) + 13'(p[1]) + 13'(p[2]) + 13'(p[3]) + 13'(p[4]);
      s1_inner5_q <= 13'(q[0]) + 13'(q[1]) + 13'(q[2]) + 13'(q[3]) + 13'(q[4]);
      s1_half_p   <= 13'(p[0]) + 13'(p[1]) + 13'(p[2]) + 13'(p[3]) + 13'(p[4]) + 13'(p[5]) + 13'(p[6]);
      s1_half_q   <= 13'(q[0]) + 13'(q[1]) + 13'(q[2]) + 13'(q[3]) + 13'(q[4]) + 13'(q[5]) + 13'(q[6]);
      s1_span2_p  <= 13'(p[2]) + 13'(p[3]) + 13'(p[4]) + 13'(p[6]) + {2'b00, p[6], 1'b0};
      s1_span2_q  <= 13'(q[2]) + 13'(q[3]) + 13'(q[4]) + 13'(q[6]) + {2'b00, q[6], 1'b0};
      s1_span1_p  <= 12'(p[1]) + 12'(p[2]) + 12'(p[3]);
      s1_span1_q  <= 12'(q[1]) + 12'(q[2]) + 12'(q[3]);
      s1_tail_p   <= 13'(p[4]) + 13'(p[5]) + {1'b0, p[6], 2'b00};
      s1_tail_q   <= 13'(q[4]) + 13'(q[5]) + {1'b0, q[6], 2'b00};
    end

    // index 0 = p6, 13 = q6
    logic [13:0] x [14];             // x[k] = sample k, zero-extended
    logic [13:0] inner2_p;
    logic [13:0] inner2_q;
    logic [13:0] inner3_p;
    logic [13:0] inner3_q;
    logic [13:0] inner4_p;
    logic [13:0] inner4_q;
    logic [13:0] inner5_p;
    logic [13:0] inner5_q;
    logic [13:0] half_p;
    logic [13:0] half_q;
    logic [13:0] span2_p;
    logic [13:0] span2_q;
    logic [13:0] span1_p;
    logic [13:0] span1_q;
    logic [13:0] tail_p;
    logic [13:0] tail_q;

    always_comb begin
      for (int k = 0; k < 14; k++) begin
        x[k] = 14'(s1_px[k]);
      end
      inner2_p = 14'(s1_inner2_p);
      inner2_q = 14'(s1_inner2_q);
      inner3_p = 14'(s1_inner3_p);
      inner3_q = 14'(s1_inner3_q);
      inner4_p = 14'(s1_inner4_p);
      inner4_q = 14'(s1_inner4_q);
      inner5_p = 14'(s1_inner5_p);
      inner5_q = 14'(s1_inner5_q);
      half_p   = 14'(s1_half_p);
      half_q   = 14'(s1_half_q);
      span2_p  = 14'(s1_span2_p);
      span2_q  = 14'(s1_span2_q);
      span1_p  = 14'(s1_span1_p);
      span1_q  = 14'(s1_span1_q);
      tail_p   = 14'(s1_tail_p);
      tail_q   = 14'(s1_tail_q);
    end

    // 14-tap sums
    logic [13:0] sum16 [1:12];

    assign sum16[1]  = half_p + tail_p + (x[0] << 1) + x[7] + 14'd8;
    assign sum16[2]  = half_p + tail_p + x[3] + inner2_q + 14'd8;
    assign sum16[3]  = half_p + inner3_q + span2_p + 14'd8;
    assign sum16[4]  = half_p + inner4_q + span1_p + (x[0] << 1) + 14'd8;
    assign sum16[5]  = half_p + inner5_q + inner3_p + x[0] + 14'd8;
    assign sum16[6]  = half_p + inner5_q + inner2_p + x[7] + x[12] + 14'd8;
    assign sum16[7]  = half_q + inner5_p + inner2_q + x[6] + x[1] + 14'd8;
    assign sum16[8]  = half_q + inner5_p + inner3_q + x[13] + 14'd8;
    assign sum16[9]  = half_q + inner4_p + span1_q + (x[13] << 1) + 14'd8;
    assign sum16[10] = half_q + inner3_p + span2_q + 14'd8;
    assign sum16[11] = half_q + tail_q + x[10] + inner2_p + 14'd8;
    assign sum16[12] = half_q + tail_q + (x[13] << 1) + x[6] + 14'd8;

    // 8-tap sums, index 4 = p2
    logic [13:0] sum8 [4:9];

    assign sum8[4] = inner4_p + (x[3] << 1) + x[4] + x[7] + 14'd4;
    assign sum8[5] = inner4_p + x[3] + x[5] + inner2_q + 14'd4;
    assign sum8[6] = inner4_p + x[6] + inner3_q + 14'd4;
    assign sum8[7] = inner4_q + x[7] + inner3_p + 14'd4;
    assign sum8[8] = inner4_q + x[10] + x[8] + inner2_p + 14'd4;
    assign sum8[9] = inner4_q + (x[10] << 1) + x[9] + x[6] + 14'd4;

    always_comb begin
      wide_out = s1_px;
      mid_out  = s1_px;
      for (int k = 1; k <= 12; k++) begin
        wide_out[k] = sum16[k][13:4];
      end
      for (int k = 4; k <= 9; k++) begin
        mid_out[k] = sum8[k][12:3];
      end
    end
  end else begin : g_chroma
    // inner pairs, registered with the samples
    logic [10:0] s1_pair_p;          // p0 + p1
    logic [10:0] s1_pair_q;          // q0 + q1

    always_ff @(posedge clk_pipe) begin
      s1_pair_p <= 11'(p[0]) + 11'(p[1]);
      s1_pair_q <= 11'(q[0]) + 11'(q[1]);
    end

    // 6-tap sums, index 5 = p1
    logic [12:0] x [4:9];
    logic [12:0] pair_p;
    logic [12:0] pair_q;
    logic [12:0] sum8 [5:8];

    always_comb begin
      for (int k = 4; k <= 9; k++) begin
        x[k] = 13'(s1_px[k]);
      end
      pair_p = 13'(s1_pair_p);
      pair_q = 13'(s1_pair_q);
    end

    assign sum8[5] = (x[4] << 1) + x[4] + (pair_p << 1) + x[7] + 13'd4;
    assign sum8[6] = x[4] + (pair_p << 1) + x[7] + pair_q + 13'd4;
    assign sum8[7] = pair_p + x[6] + (pair_q << 1) + x[9] + 13'd4;
    assign sum8[8] = x[6] + (pair_q << 1) + (x[9] << 1) + x[9] + 13'd4;

    always_comb begin
      wide_out = s1_px;
      mid_out  = s1_px;
      for (int k = 5; k <= 8; k++) begin
        mid_out[k] = sum8[k][12:3];
      end
    end
  end

  always_comb begin
    case (path)
      SIZE_MID: begin
        result = mid_out;
      end
      SIZE_WIDE: begin
        result = wide_out;
      end
      default: begin
        result = s1_px;
      end
    endcase
  end

  logic [13:0][9:0]  s2_px;              // the line after the wide filters
  logic              s2_narrow;
  logic              s2_hev;
  logic signed [6:0] s2_step_dec;        // filter1, taken from q0
  logic signed [6:0] s2_step_inc;        // filter2, added to p0
  logic signed [6:0] s2_outer;

  always_ff @(posedge clk_pipe) begin
    s2_px       <= result;
    s2_narrow   <= path == SIZE_NARROW;
    s2_hev      <= s1_hev;
    s2_step_dec <= step(sum_dec);
    s2_step_inc <= step(sum_inc);
    s2_outer    <= (outer_shifted > 10'sd32) ? 7'sd32
                 : (outer_shifted < -10'sd32) ? -7'sd32 : outer_shifted[6:0];
  end

  // NARROW FILTER AT THE OUTPUT
  always_comb begin
    px_out = s2_px;
    if (s2_narrow) begin
      px_out[6] = clip_sample($signed({2'b00, s2_px[6]}) + 12'(s2_step_inc));
      px_out[7] = clip_sample($signed({2'b00, s2_px[7]}) - 12'(s2_step_dec));
      if (!s2_hev) begin
        px_out[5] = clip_sample($signed({2'b00, s2_px[5]}) + 12'(s2_outer));
        px_out[8] = clip_sample($signed({2'b00, s2_px[8]}) - 12'(s2_outer));
      end
    end
  end

endmodule
