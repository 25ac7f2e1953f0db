// CDEF filter for one sample from its primary and secondary taps.
module lfs_cdef_pixel (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            en,
  input  logic [9:0]      center,
  input  logic [3:0][9:0] pri_tap,
  input  logic [3:0]      pri_avail,
  input  logic [7:0][9:0] sec_tap,
  input  logic [7:0]      sec_avail,
  input  logic [5:0]      pri_strength,
  input  logic [4:0]      sec_strength,
  input  logic [3:0]      damping,
  output logic [9:0]      result
);

  // Distances are held to 63 for the clip range, because the rounded sum stays
  // within +-59 while the secondary strength is at most 16.
  localparam int TAPS = 12;          // 0..3 primary, 4..11 secondary

  // damping - FloorLog2(strength), not below 0
  function automatic logic [3:0] damping_shift(input logic [3:0] damp, input logic [5:0] strength);
    logic [2:0] log2;
    log2 = 3'd0;
    for (int b = 1; b < 6; b++) begin
      if (strength[b]) begin
        log2 = 3'(b);
      end
    end
    damping_shift = (damp > {1'b0, log2}) ? damp - {1'b0, log2} : 4'd0;
  endfunction

  function automatic logic [5:0] held(input logic [9:0] magnitude);
    held = (magnitude > 10'd63) ? 6'd63 : magnitude[5:0];
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    larger = (a > b) ? a : b;
  endfunction

  logic clk_pipe;

  lfs_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (en || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_pipe)
  );

  // STAGE 1: DISTANCES TO THE CENTER
  logic [9:0] tap [TAPS];
  logic       avail [TAPS];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap[k]   = pri_tap[k];
      avail[k] = pri_avail[k];
    end
    for (int k = 0; k < 8; k++) begin
      tap[4+k]   = sec_tap[k];
      avail[4+k] = sec_avail[k];
    end
  end

  logic [9:0] s1_center;
  logic [9:0] s1_distance [TAPS];    // 0 for a tap outside the frame
  logic       s1_below [TAPS];       // tap < center
  logic [5:0] s1_pri_strength;
  logic [4:0] s1_sec_strength;
  logic [3:0] s1_pri_shift;
  logic [3:0] s1_sec_shift;

  always_ff @(posedge clk_pipe) begin
    s1_center       <= center;
    s1_pri_strength <= pri_strength;
    s1_sec_strength <= sec_strength;
    s1_pri_shift    <= damping_shift(damping, pri_strength);
    s1_sec_shift    <= damping_shift(damping, {1'b0, sec_strength});
    for (int k = 0; k < TAPS; k++) begin
      s1_below[k] <= avail[k] && tap[k] < center;
      if (!avail[k]) begin
        s1_distance[k] <= 10'd0;
      end else if (tap[k] < center) begin
        s1_distance[k] <= center - tap[k];
      end else begin
        s1_distance[k] <= tap[k] - center;
      end
    end
  end

  // STAGE 2: CONSTRAIN, FIRST HALF OF THE CLIP RANGE
  // A tap below the center keeps its magnitude inverted, and stage 3 adds the
  // missing one with the sign bit. The inversion sits on the data inputs of
  // the constrain select, so the select stays the last gate of the stage.
  logic [5:0] flipped [TAPS];
  logic [5:0] above_held [TAPS];
  logic [5:0] below_held [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic [5:0] strength;
      logic [3:0] shift;
      logic [9:0] shifted;
      logic [5:0] room;

      strength = (k < 4) ? s1_pri_strength : {1'b0, s1_sec_strength};
      shift    = (k < 4) ? s1_pri_shift : s1_sec_shift;
      shifted  = s1_distance[k] >> shift;
      room     = ({4'd0, strength} > shifted) ? strength - shifted[5:0] : 6'd0;

      flipped[k]    = ({4'd0, room} < s1_distance[k]) ? room ^ {6{s1_below[k]}}
                                                       : s1_distance[k][5:0] ^ {6{s1_below[k]}};
      above_held[k] = s1_below[k] ? 6'd0 : held(s1_distance[k]);
      below_held[k] = s1_below[k] ? held(s1_distance[k]) : 6'd0;
    end
  end

  logic [9:0] s2_center;
  logic [5:0] s2_flipped [TAPS];
  logic       s2_below [TAPS];
  logic       s2_tap_set;
  logic [5:0] s2_above_max [3];      // each over four taps
  logic [5:0] s2_below_max [3];

  always_ff @(posedge clk_pipe) begin
    s2_center  <= s1_center;
    s2_tap_set <= s1_pri_strength[2];
    for (int k = 0; k < TAPS; k++) begin
      s2_flipped[k]   <= flipped[k];
      s2_below[k]     <= s1_below[k];
    end
    for (int g = 0; g < 3; g++) begin
      s2_above_max[g] <= larger(larger(above_held[4*g], above_held[4*g+1]),
                                larger(above_held[4*g+2], above_held[4*g+3]));
      s2_below_max[g] <= larger(larger(below_held[4*g], below_held[4*g+1]),
                                larger(below_held[4*g+2], below_held[4*g+3]));
    end
  end

  // STAGE 3: SIGNED SUMS BY TAP WEIGHT, REST OF THE CLIP RANGE
  // The primary taps weigh 3, 3 or 4, 2 by the strength's bit 2, which is
  // 3 (near + far) or 2 (2 near + far). This stage takes the sum in brackets.
  logic signed [7:0] term [TAPS];    // tap value less one when below
  logic              carry [TAPS];
  logic signed [9:0] pri_sum;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      term[k]  = $signed({{2{s2_below[k]}}, s2_flipped[k]});
      carry[k] = s2_below[k];
    end
    if (s2_tap_set) begin
      pri_sum = 10'(term[0]) + 10'(term[1]) + 10'(term[2]) + 10'(term[3])
                + 10'(carry[0]) + 10'(carry[1]) + 10'(carry[2]) + 10'(carry[3]);
    end else begin
      pri_sum = (10'(term[0]) <<< 1) + (10'(term[1]) <<< 1) + 10'(term[2]) + 10'(term[3])
                + {8'd0, carry[0], 1'b0} + {8'd0, carry[1], 1'b0} + 10'(carry[2]) + 10'(carry[3]);
    end
  end

  logic [9:0]        s3_center;
  logic              s3_tap_set;
  logic signed [9:0] s3_pri;         // 3 or 2 times this in the sum
  logic signed [7:0] s3_sec_near;    // weight 2
  logic signed [7:0] s3_sec_far;     // weight 1
  logic [5:0]        s3_above_max;
  logic [5:0]        s3_below_max;

  always_ff @(posedge clk_pipe) begin
    s3_center    <= s2_center;
    s3_tap_set   <= s2_tap_set;
    s3_pri       <= pri_sum;
    s3_sec_near  <= term[4] + term[5] + term[8] + term[9]
                    + 8'(carry[4]) + 8'(carry[5]) + 8'(carry[8]) + 8'(carry[9]);
    s3_sec_far   <= term[6] + term[7] + term[10] + term[11]
                    + 8'(carry[6]) + 8'(carry[7]) + 8'(carry[10]) + 8'(carry[11]);
    s3_above_max <= larger(larger(s2_above_max[0], s2_above_max[1]), s2_above_max[2]);
    s3_below_max <= larger(larger(s2_below_max[0], s2_below_max[1]), s2_below_max[2]);
  end

  // STAGE 4: WEIGHTED SUM, CLIP BOUNDS
  logic signed [11:0] pri_once;

  assign pri_once = s3_tap_set ? 12'(s3_pri) : 12'sd0;

  logic [9:0]         s4_center;
  logic signed [11:0] s4_sum;
  logic [10:0]        s4_upper;          // center + distance of the highest tap
  logic signed [10:0] s4_lower;          // center - distance of the lowest tap
  logic [5:0]         s4_above_max;
  logic [5:0]         s4_below_max;

  always_ff @(posedge clk_pipe) begin
    s4_center    <= s3_center;
    s4_sum       <= (12'(s3_pri) <<< 1) + pri_once + (12'(s3_sec_near) <<< 1) + 12'(s3_sec_far);
    s4_upper     <= {1'b0, s3_center} + {5'd0, s3_above_max};
    s4_lower     <= $signed({1'b0, s3_center}) - $signed({5'd0, s3_below_max});
    s4_above_max <= s3_above_max;
    s4_below_max <= s3_below_max;
  end

  // STAGE 5: ROUNDING, CLIP, RESULT
  logic signed [7:0]  offset;
  logic signed [11:0] sum_round_up;
  logic signed [11:0] sum_round_down;
  logic [9:0]         filtered;

  assign sum_round_up   = (s4_sum + 12'sd8) >>> 4;
  assign sum_round_down = (s4_sum + 12'sd7) >>> 4;
  assign offset         = s4_sum[11] ? 8'(sum_round_down) : 8'(sum_round_up);

  always_comb begin
    if (offset > $signed({2'b00, s4_above_max})) begin
      filtered = s4_upper[9:0];
    end else if (offset < -$signed({2'b00, s4_below_max})) begin
      filtered = s4_lower[9:0];
    end else begin
      filtered = 10'($signed({2'b00, s4_center}) + 12'(offset));
    end
  end

  always_ff @(posedge clk_pipe) begin
    result <= filtered;
  end

endmodule
