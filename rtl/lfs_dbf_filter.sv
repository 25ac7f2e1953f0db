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

  function automatic logic [9:0] abs_diff(input logic [9:0] a, input logic [9:0] b);
    abs_diff = (a > b) ? a - b : b - a;
  endfunction

  // |a - b| <= 4, the flatness threshold at 10 bits
  function automatic logic near(input logic [9:0] a, input logic [9:0] b);
    logic [11:0] offset;
    offset = {2'b00, a} + 12'd4 - {2'b00, b};
    near = offset <= 12'd8;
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

  // STAGE 1: LIMITS, DIFFERENCES, PARTIAL SUMS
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
  logic [1:0] size_class;
  logic signed [10:0] outer_diff;
  logic [9:0]         diff_pq1;

  assign outer_diff = $signed({1'b0, p[1]}) - $signed({1'b0, q[1]});
  assign diff_pq1   = abs_diff(p[1], q[1]);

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

  logic [13:0][9:0]   s1_px;
  logic [1:0]         s1_size;
  logic [5:0]         s1_limit;
  logic [7:0]         s1_blimit;
  logic [1:0]         s1_thresh;
  logic [9:0]         s1_diff_p10;
  logic [9:0]         s1_diff_q10;
  logic [9:0]         s1_diff_p21;
  logic [9:0]         s1_diff_q21;
  logic [9:0]         s1_diff_pq0;
  logic [8:0]         s1_half_pq1;       // |p1 - q1| / 2
  logic               s1_flat;
  logic signed [9:0]  s1_outer_step;     // p1 - q1, clamped
  logic signed [12:0] s1_inner_step;     // 3 (q0 - p0) + 3

  always_ff @(posedge clk_pipe) begin
    s1_px       <= px_in;
    s1_size     <= size_class;
    s1_limit    <= limit;
    s1_blimit   <= {level, 1'b0} + 8'd4 + {2'b00, limit};
    s1_thresh   <= level[5:4];
    s1_diff_p10 <= abs_diff(p[1], p[0]);
    s1_diff_q10 <= abs_diff(q[1], q[0]);
    s1_diff_p21 <= abs_diff(p[2], p[1]);
    s1_diff_q21 <= abs_diff(q[2], q[1]);
    s1_diff_pq0 <= abs_diff(p[0], q[0]);
    s1_half_pq1 <= diff_pq1[9:1];
    s1_flat     <= near(p[1], p[0]) && near(q[1], q[0]) && near(p[2], p[0]) && near(q[2], q[0])
                   && (!LUMA || (near(p[3], p[0]) && near(q[3], q[0])));

    if (outer_diff > 11'sd511) begin
      s1_outer_step <= 10'sd511;
    end else if (outer_diff < -11'sd512) begin
      s1_outer_step <= -10'sd512;
    end else begin
      s1_outer_step <= outer_diff[9:0];
    end

    s1_inner_step <= $signed({3'b000, q[0]}) + $signed({2'b00, q[0], 1'b0})
                     - $signed({3'b000, p[0]}) - $signed({2'b00, p[0], 1'b0}) + 13'sd3;
  end

  // STAGE 2: MASKS, NARROW STEPS, WIDE SUMS
  logic [9:0]  limit_bd;
  logic [9:0]  blimit_bd;
  logic [9:0]  thresh_bd;
  logic [11:0] edge_sum;
  logic        over_inner;
  logic        over_mid;
  logic        over_outer;
  logic        flat_outer;
  logic        hev;
  logic [1:0]  path;

  assign limit_bd  = {2'b00, s1_limit, 2'b00};
  assign blimit_bd = {s1_blimit, 2'b00};
  assign thresh_bd = {6'd0, s1_thresh, 2'b00};
  assign edge_sum  = {1'b0, s1_diff_pq0, 1'b0} + {3'b000, s1_half_pq1};

  assign over_inner = s1_diff_p10 > limit_bd || s1_diff_q10 > limit_bd || edge_sum > {2'b00, blimit_bd};
  assign over_mid   = s1_diff_p21 > limit_bd || s1_diff_q21 > limit_bd;
  assign hev        = s1_diff_p10 > thresh_bd || s1_diff_q10 > thresh_bd;

  // path of the filter mask process
  always_comb begin
    if (s1_size == SIZE_OFF || over_inner || (s1_size != SIZE_NARROW && (over_mid || over_outer))) begin
      path = SIZE_OFF;
    end else if (s1_size == SIZE_NARROW || !s1_flat) begin
      path = SIZE_NARROW;
    end else if (s1_size == SIZE_MID || !flat_outer) begin
      path = SIZE_MID;
    end else begin
      path = SIZE_WIDE;
    end
  end

  // narrow filter steps, both edge variance cases
  logic signed [13:0] sum_hev;
  logic signed [13:0] sum_flat;
  logic signed [6:0]  step_inc_hev;
  logic signed [6:0]  step_dec_hev;
  logic signed [6:0]  step_inc_flat;
  logic signed [6:0]  step_dec_flat;
  logic signed [13:0] outer_sum;
  logic signed [9:0]  outer_shifted;
  logic signed [6:0]  outer;

  assign sum_hev  = 14'(s1_inner_step) + 14'(s1_outer_step);
  assign sum_flat = 14'(s1_inner_step);

  assign step_dec_hev  = step(sum_hev + 14'sd1);
  assign step_inc_hev  = step(sum_hev);
  assign step_dec_flat = step(sum_flat + 14'sd1);
  assign step_inc_flat = step(sum_flat);

  // (filter1 + 1) >> 1 equals (3 (q0 - p0) + 12) >> 4 held to +-32
  assign outer_sum     = 14'(s1_inner_step) + 14'sd9;
  assign outer_shifted = outer_sum[13:4];
  assign outer         = (outer_shifted > 10'sd32) ? 7'sd32
                       : (outer_shifted < -10'sd32) ? -7'sd32 : outer_shifted[6:0];

  logic [13:0][9:0]  s2_px;
  logic [1:0]        s2_path;
  logic              s2_hev;
  logic signed [6:0] s2_step_dec;        // filter1, taken from q0
  logic signed [6:0] s2_step_inc;        // filter2, added to p0
  logic signed [6:0] s2_outer;

  always_ff @(posedge clk_pipe) begin
    s2_px       <= s1_px;
    s2_path     <= path;
    s2_hev      <= hev;
    s2_step_dec <= hev ? step_dec_hev : step_dec_flat;
    s2_step_inc <= hev ? step_inc_hev : step_inc_flat;
    s2_outer    <= outer;
  end

  // STAGE 3: NARROW FILTER AND SELECTION
  logic [9:0] narrow_p1;
  logic [9:0] narrow_p0;
  logic [9:0] narrow_q0;
  logic [9:0] narrow_q1;

  assign narrow_p1 = clip_sample($signed({2'b00, s2_px[5]}) + 12'(s2_outer));
  assign narrow_p0 = clip_sample($signed({2'b00, s2_px[6]}) + 12'(s2_step_inc));
  assign narrow_q0 = clip_sample($signed({2'b00, s2_px[7]}) - 12'(s2_step_dec));
  assign narrow_q1 = clip_sample($signed({2'b00, s2_px[8]}) - 12'(s2_outer));

  logic [13:0][9:0] result;
  logic [13:0][9:0] mid_out;
  logic [13:0][9:0] wide_out;

  always_comb begin
    result = s2_px;
    case (s2_path)
      SIZE_NARROW: begin
        result[6] = narrow_p0;
        result[7] = narrow_q0;
        if (!s2_hev) begin
          result[5] = narrow_p1;
          result[8] = narrow_q1;
        end
      end
      SIZE_MID: begin
        result = mid_out;
      end
      SIZE_WIDE: begin
        result = wide_out;
      end
      default: begin
        result = s2_px;
      end
    endcase
  end

  always_ff @(posedge clk_pipe) begin
    px_out <= result;
  end

  // WIDE FILTERS
  if (LUMA) begin : g_luma
    // partial sums of stage 1
    logic [11:0] s1_inner4_p;        // p0..p3
    logic [11:0] s1_inner4_q;
    logic [11:0] s1_outer3_p;        // p4..p6
    logic [11:0] s1_outer3_q;
    logic [11:0] s1_inner3_p;        // p0..p2
    logic [11:0] s1_inner3_q;
    logic [10:0] s1_inner2_p;        // p0..p1
    logic [10:0] s1_inner2_q;
    logic [11:0] s1_span_p2;         // p2..p4
    logic [11:0] s1_span_p1;         // p1..p3
    logic [11:0] s1_span_q2;
    logic [11:0] s1_span_q1;
    logic [11:0] s1_span_p;          // p1, p0, q0
    logic [11:0] s1_span_q;          // p0, q0, q1
    logic        s1_flat_outer;
    logic [9:0]  s1_diff_p32;
    logic [9:0]  s1_diff_q32;

    always_ff @(posedge clk_pipe) begin
      s1_inner4_p   <= 12'(p[0]) + 12'(p[1]) + 12'(p[2]) + 12'(p[3]);
      s1_inner4_q   <= 12'(q[0]) + 12'(q[1]) + 12'(q[2]) + 12'(q[3]);
      s1_outer3_p   <= 12'(p[4]) + 12'(p[5]) + 12'(p[6]);
      s1_outer3_q   <= 12'(q[4]) + 12'(q[5]) + 12'(q[6]);
      s1_inner3_p   <= 12'(p[0]) + 12'(p[1]) + 12'(p[2]);
      s1_inner3_q   <= 12'(q[0]) + 12'(q[1]) + 12'(q[2]);
      s1_inner2_p   <= 11'(p[0]) + 11'(p[1]);
      s1_inner2_q   <= 11'(q[0]) + 11'(q[1]);
      s1_span_p2    <= 12'(p[2]) + 12'(p[3]) + 12'(p[4]);
      s1_span_p1    <= 12'(p[1]) + 12'(p[2]) + 12'(p[3]);
      s1_span_q2    <= 12'(q[2]) + 12'(q[3]) + 12'(q[4]);
      s1_span_q1    <= 12'(q[1]) + 12'(q[2]) + 12'(q[3]);
      s1_span_p     <= 12'(p[1]) + 12'(p[0]) + 12'(q[0]);
      s1_span_q     <= 12'(p[0]) + 12'(q[0]) + 12'(q[1]);
      s1_flat_outer <= near(p[4], p[0]) && near(p[5], p[0]) && near(p[6], p[0])
                       && near(q[4], q[0]) && near(q[5], q[0]) && near(q[6], q[0]);
      s1_diff_p32   <= abs_diff(p[3], p[2]);
      s1_diff_q32   <= abs_diff(q[3], q[2]);
    end

    assign over_outer = s1_diff_p32 > limit_bd || s1_diff_q32 > limit_bd;
    assign flat_outer = s1_flat_outer;

    // stage 2 samples
    logic [13:0] x [14];             // x[k] = sample k, zero-extended

    always_comb begin
      for (int k = 0; k < 14; k++) begin
        x[k] = 14'(s1_px[k]);
      end
    end

    // 14-tap sums, index 0 = p6, 13 = q6
    logic [13:0] sum16 [1:12];

    assign sum16[1]  = 14'(s1_inner4_p) + {1'b0, s1_outer3_p, 1'b0} + (x[0] << 2) + x[0] + x[7] + 14'd8;
    assign sum16[2]  = 14'(s1_inner4_p) + {1'b0, s1_outer3_p, 1'b0} + (x[0] << 1) + x[0] + x[3]
                       + 14'(s1_inner2_q) + 14'd8;
    assign sum16[3]  = 14'(s1_inner4_p) + 14'(s1_outer3_p) + 14'(s1_inner3_q) + 14'(s1_span_p2)
                       + (x[0] << 1) + x[0] + 14'd8;
    assign sum16[4]  = 14'(s1_inner4_p) + 14'(s1_outer3_p) + 14'(s1_inner4_q) + 14'(s1_span_p1)
                       + (x[0] << 1) + 14'd8;
    assign sum16[5]  = 14'(s1_inner4_p) + 14'(s1_outer3_p) + 14'(s1_inner4_q) + 14'(s1_inner3_p)
                       + x[0] + x[11] + 14'd8;
    assign sum16[6]  = 14'(s1_inner4_p) + 14'(s1_outer3_p) + 14'(s1_inner4_q) + 14'(s1_span_p)
                       + x[11] + x[12] + 14'd8;
    assign sum16[7]  = 14'(s1_inner4_q) + 14'(s1_outer3_q) + 14'(s1_inner4_p) + 14'(s1_span_q)
                       + x[2] + x[1] + 14'd8;
    assign sum16[8]  = 14'(s1_inner4_q) + 14'(s1_outer3_q) + 14'(s1_inner4_p) + 14'(s1_inner3_q)
                       + x[13] + x[2] + 14'd8;
    assign sum16[9]  = 14'(s1_inner4_q) + 14'(s1_outer3_q) + 14'(s1_inner4_p) + 14'(s1_span_q1)
                       + (x[13] << 1) + 14'd8;
    assign sum16[10] = 14'(s1_inner4_q) + 14'(s1_outer3_q) + 14'(s1_inner3_p) + 14'(s1_span_q2)
                       + (x[13] << 1) + x[13] + 14'd8;
    assign sum16[11] = 14'(s1_inner4_q) + {1'b0, s1_outer3_q, 1'b0} + (x[13] << 1) + x[13] + x[10]
                       + 14'(s1_inner2_p) + 14'd8;
    assign sum16[12] = 14'(s1_inner4_q) + {1'b0, s1_outer3_q, 1'b0} + (x[13] << 2) + x[13] + x[6] + 14'd8;

    // 8-tap sums, index 4 = p2
    logic [13:0] sum8 [4:9];

    assign sum8[4] = 14'(s1_inner4_p) + (x[3] << 1) + x[4] + x[7] + 14'd4;
    assign sum8[5] = 14'(s1_inner4_p) + x[3] + x[5] + 14'(s1_inner2_q) + 14'd4;
    assign sum8[6] = 14'(s1_inner4_p) + x[6] + 14'(s1_inner3_q) + 14'd4;
    assign sum8[7] = 14'(s1_inner4_q) + x[7] + 14'(s1_inner3_p) + 14'd4;
    assign sum8[8] = 14'(s1_inner4_q) + x[10] + x[8] + 14'(s1_inner2_p) + 14'd4;
    assign sum8[9] = 14'(s1_inner4_q) + (x[10] << 1) + x[9] + x[6] + 14'd4;

    logic [9:0] s2_wide [1:12];
    logic [9:0] s2_mid [4:9];

    always_ff @(posedge clk_pipe) begin
      for (int k = 1; k <= 12; k++) begin
        s2_wide[k] <= sum16[k][13:4];
      end
      for (int k = 4; k <= 9; k++) begin
        s2_mid[k] <= sum8[k][12:3];
      end
    end

    always_comb begin
      wide_out = s2_px;
      mid_out  = s2_px;
      for (int k = 1; k <= 12; k++) begin
        wide_out[k] = s2_wide[k];
      end
      for (int k = 4; k <= 9; k++) begin
        mid_out[k] = s2_mid[k];
      end
    end
  end else begin : g_chroma
    assign over_outer = 1'b0;
    assign flat_outer = 1'b0;

    // 6-tap sums, index 5 = p1
    logic [12:0] x [4:9];
    logic [12:0] sum8 [5:8];

    always_comb begin
      for (int k = 4; k <= 9; k++) begin
        x[k] = 13'(s1_px[k]);
      end
    end

    assign sum8[5] = (x[4] << 1) + x[4] + (x[5] << 1) + (x[6] << 1) + x[7] + 13'd4;
    assign sum8[6] = x[4] + (x[5] << 1) + (x[6] << 1) + (x[7] << 1) + x[8] + 13'd4;
    assign sum8[7] = x[5] + (x[6] << 1) + (x[7] << 1) + (x[8] << 1) + x[9] + 13'd4;
    assign sum8[8] = x[6] + (x[7] << 1) + (x[8] << 1) + (x[9] << 1) + x[9] + 13'd4;

    logic [9:0] s2_mid [5:8];

    always_ff @(posedge clk_pipe) begin
      for (int k = 5; k <= 8; k++) begin
        s2_mid[k] <= sum8[k][12:3];
      end
    end

    always_comb begin
      wide_out = s2_px;
      mid_out  = s2_px;
      for (int k = 5; k <= 8; k++) begin
        mid_out[k] = s2_mid[k];
      end
    end
  end

endmodule
