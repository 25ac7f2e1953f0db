// CDEF direction search over the eight columns of a deblocked luma block.
module lfs_cdef_dir (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            en,
  input  logic            col_valid,
  input  logic [7:0][9:0] col,
  output logic            dir_valid,
  output logic [2:0]      dir,
  output logic [31:0]     variance
);

  // Lines that end before column 7 are squared in the next en-cycle, the
  // others are drained from the line registers in the 9 en-cycles after it.
  localparam int SQUARERS   = 6;
  localparam int DRAIN_LAST = 9;     // last drain step
  localparam int PICK_PAIR  = 12;    // step whose edge loads the pair choice
  localparam int PICK_OUT   = 14;    // step whose edge loads dir and variance

  typedef logic signed [10:0] line_t;

  // Div_Table[count] = 840 / count is a base of 105, 140, 168 or 120 times
  // 2^shift, kept one-hot as {shift, base} for the weighting rows
  function automatic logic [7:0] weight_code(input logic [3:0] count);
    case (count)
      4'd1:    weight_code = 8'b1000_0001;
      4'd2:    weight_code = 8'b0100_0001;
      4'd3:    weight_code = 8'b0010_0010;
      4'd4:    weight_code = 8'b0010_0001;
      4'd5:    weight_code = 8'b0001_0100;
      4'd6:    weight_code = 8'b0001_0010;
      4'd7:    weight_code = 8'b0001_1000;
      default: weight_code = 8'b0001_0001;
    endcase
  endfunction

  // Folded partial products of the low ten bits, each cross term once at double
  // weight. A negative line adds 2^20 - 2^11 low, taken modulo 2^21 as
  // (~low + 513) << 11, which saves the negation in front of the squarer.
  // The constant is a row of its own, so that no adder sits ahead of the tree.
  function automatic logic [20:0] square(input line_t line);
    logic [9:0] low;

    low    = line[9:0];
    square = ({~low, 11'd0} & {21{line[10]}}) + (21'(513 << 11) & {21{line[10]}});
    for (int i = 0; i < 10; i++) begin
      square = square + ((21'({low >> (i + 1), 2'b01}) << (2 * i)) & {21{low[i]}});
    end
  endfunction

  // The shifted square stays below 2^21, because a line of count samples is within 128 * count.
  function automatic logic [20:0] scale(input logic [20:0] value, input logic [3:0] shift);
    scale = '0;
    for (int k = 0; k < 4; k++) begin
      scale = scale | ((value << k) & {21{shift[k]}});
    end
  endfunction

  // 105 = 64 + 32 + 8 + 1, 140 = 128 + 8 + 4, 168 = 128 + 32 + 8, 120 = 128 - 8
  function automatic logic [26:0] weigh(input logic [20:0] scaled, input logic [3:0] base);
    logic [26:0] value;
    logic [26:0] row_a;
    logic [26:0] row_b;
    logic [26:0] row_c;
    logic [26:0] row_d;

    value = 27'(scaled);
    row_a = ((value << 6) & {27{base[0]}}) | ((value << 7) & {27{!base[0]}});
    row_b = ((value << 5) & {27{base[0] || base[2]}}) | ((value << 3) & {27{base[1]}})
            | (~(value << 3) & {27{base[3]}});
    row_c = ((value << 3) & {27{base[0] || base[2]}}) | ((value << 2) & {27{base[1]}});
    row_d = (value & {27{base[0]}}) | 27'(base[3]);
    weigh = row_a + row_b + row_c + row_d;
  endfunction

  // COLUMN CONTROL
  logic       accept;
  logic       first;                 // column 0 is next
  logic       half_step;             // directions 1 and 3 move on with the next column
  logic [2:0] column;                // index of the next column
  logic [2:0] closed_column;         // index of the last column taken
  logic       early_pending;         // a column 0..6 was taken in the last en-cycle
  logic [1:0] odd_state;             // 1: direction 1 line due, 2: direction 3 line due
  logic [3:0] step;                  // en-cycles since column 7, 0 when idle
  logic [3:0] step_next;
  logic       drain_wide;            // directions 0, 1, 3, 4 drain
  logic       drain_early;           // direction 7 drains
  logic       drain_late;            // direction 5 drains
  logic       drain_rows;            // direction 2 drains

  assign accept = col_valid && en;

  always_comb begin
    if (col_valid && column == 3'd7) begin
      step_next = 4'd1;
    end else if (step == 4'(PICK_OUT)) begin
      step_next = 4'd0;
    end else if (step != 4'd0) begin
      step_next = step + 4'd1;
    end else begin
      step_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column        <= 3'd0;
      first         <= 1'b1;
      half_step     <= 1'b0;
      closed_column <= 3'd0;
      early_pending <= 1'b0;
      odd_state     <= 2'd0;
      step          <= 4'd0;
      drain_wide    <= 1'b0;
      drain_early   <= 1'b0;
      drain_late    <= 1'b0;
      drain_rows    <= 1'b0;
    end else if (en) begin
      if (col_valid) begin
        column        <= column + 3'd1;
        first         <= column == 3'd7;
        half_step     <= column[0] && column != 3'd7;
        closed_column <= column;
      end

      early_pending <= col_valid && column != 3'd7;

      if (col_valid && column[0] && column != 3'd7) begin
        odd_state <= 2'd1;
      end else if (odd_state != 2'd0) begin
        odd_state <= (odd_state == 2'd1) ? 2'd2 : 2'd0;
      end

      step        <= step_next;
      drain_wide  <= step_next != 4'd0 && step_next <= 4'd8;
      drain_early <= step_next != 4'd0 && step_next <= 4'd4;
      drain_late  <= step_next >= 4'd5 && step_next <= 4'd8;
      drain_rows  <= step_next >= 4'd2 && step_next <= 4'(DRAIN_LAST);
    end
  end

  // The line registers and costs of a block are reused by the next one.
  always_ff @(posedge clk) begin
    if (!rst && accept && first) begin
      assert (step == 4'd0)
      else $error("lfs_cdef_dir: column 0 came %0d en-cycles after column 7 of the last block", step);
    end
  end

  // COLUMN SAMPLES
  logic signed [7:0]  x [8];         // (sample >> 2) - 128
  logic signed [8:0]  pair [4];      // rows 2m and 2m + 1
  logic signed [10:0] column_sum;

  always_comb begin
    column_sum = '0;
    for (int r = 0; r < 8; r++) begin
      x[r] = {!col[r][9], col[r][8:2]};
      column_sum = column_sum + 11'(x[r]);
    end
    for (int m = 0; m < 4; m++) begin
      pair[m] = 9'(x[2*m]) + 9'(x[2*m+1]);
    end
  end

  // LINE REGISTERS
  // Entry 0 of every chain holds the line that ends next. Directions 3 and 4
  // are kept in reverse row order, so that all chains drain towards entry 0.
  line_t line_0 [8];
  line_t line_1 [8];
  line_t line_2 [8];
  line_t line_3 [8];
  line_t line_4 [8];
  line_t line_5 [4];
  line_t line_7 [4];
  line_t line_6;                     // the last column
  line_t next_0 [8];
  line_t next_1 [8];
  line_t next_2 [8];
  line_t next_3 [8];
  line_t next_4 [8];
  line_t next_5 [4];
  line_t next_7 [4];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      next_0[w] = ((first || w == 7) ? 11'sd0 : line_0[(w+1)%8]) + 11'(x[w]);
      next_4[w] = ((first || w == 7) ? 11'sd0 : line_4[(w+1)%8]) + 11'(x[7-w]);
      next_2[w] = (first ? 11'sd0 : line_2[w]) + 11'(x[w]);
      if (first) begin
        next_1[w] = 11'(x[w]);
        next_3[w] = 11'(x[7-w]);
      end else if (half_step) begin
        next_1[w] = ((w == 7) ? 11'sd0 : line_1[(w+1)%8]) + 11'(x[w]);
        next_3[w] = ((w == 7) ? 11'sd0 : line_3[(w+1)%8]) + 11'(x[7-w]);
      end else begin
        next_1[w] = line_1[w] + 11'(x[w]);
        next_3[w] = line_3[w] + 11'(x[7-w]);
      end
    end
    for (int w = 0; w < 4; w++) begin
      next_5[w] = ((first || w == 3) ? 11'sd0 : line_5[(w+1)%4]) + 11'(pair[3-w]);
      next_7[w] = ((first || w == 3) ? 11'sd0 : line_7[(w+1)%4]) + 11'(pair[w]);
    end
  end

  logic clk_line;

  lfs_clock_gate u_gate_line (
    .clk       (clk),
    .enable    (accept || (en && drain_wide) || (en && drain_rows) || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_line)
  );

  // The gated clock already carries en, so the loads need only col_valid.
  always_ff @(posedge clk_line) begin
    if (col_valid) begin
      line_0 <= next_0;
      line_1 <= next_1;
      line_2 <= next_2;
      line_3 <= next_3;
      line_4 <= next_4;
      line_5 <= next_5;
      line_7 <= next_7;
      line_6 <= column_sum;
    end else begin
      for (int w = 0; w < 7; w++) begin
        if (drain_wide) begin
          line_0[w] <= line_0[w+1];
          line_1[w] <= line_1[w+1];
          line_3[w] <= line_3[w+1];
          line_4[w] <= line_4[w+1];
        end
        if (drain_rows) begin
          line_2[w] <= line_2[w+1];
        end
      end
      for (int w = 0; w < 3; w++) begin
        if (drain_early) begin
          line_7[w] <= line_7[w+1];
        end
        if (drain_late) begin
          line_5[w] <= line_5[w+1];
        end
      end
    end
  end

  // The direction 3 line that ends with an odd column waits one en-cycle.
  logic       clk_odd;
  line_t      odd_line;
  logic [3:0] odd_count;

  lfs_clock_gate u_gate_odd (
    .clk       (clk),
    .enable    ((accept && column[0] && column != 3'd7) || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_odd)
  );

  always_ff @(posedge clk_odd) begin
    odd_line  <= next_3[0];
    odd_count <= 4'(column) + 4'd1;
  end

  // SQUARER INPUTS
  // 0: direction 0, 1: direction 4, 2: directions 5 and 3, 3: directions 7
  // and 3, 4: directions 6 and 2, 5: directions 1 and 3
  line_t      source [SQUARERS];
  logic       source_valid [SQUARERS];
  logic       source_other [SQUARERS];   // the second direction of the squarer
  logic [3:0] source_count [SQUARERS];   // samples in the line
  logic [3:0] wide_count;
  logic [3:0] slope_count;
  logic [3:0] tail_count;                // 8, 6, 4, 2 over steps 5..8

  assign wide_count  = drain_wide ? 4'd9 - step : 4'(closed_column) + 4'd1;
  assign slope_count = drain_early ? 4'd10 - {step[2:0], 1'b0}
                     : (closed_column > 3'd2) ? 4'd8 : {closed_column[1:0], 1'b0} + 4'd2;
  assign tail_count  = 4'd2 - {step[2:0], 1'b0};

  always_comb begin
    source[0]       = line_0[0];
    source_valid[0] = early_pending || drain_wide;
    source_other[0] = 1'b0;
    source_count[0] = wide_count;

    source[1]       = line_4[0];
    source_valid[1] = early_pending || drain_wide;
    source_other[1] = 1'b0;
    source_count[1] = wide_count;

    source[2]       = drain_early ? line_3[0] : line_5[0];
    source_valid[2] = early_pending || drain_wide;
    source_other[2] = drain_early;
    source_count[2] = drain_early ? 4'd8 : drain_late ? tail_count : slope_count;

    source[3]       = drain_late ? line_3[0] : line_7[0];
    source_valid[3] = early_pending || drain_wide;
    source_other[3] = drain_late;
    source_count[3] = drain_late ? tail_count : slope_count;

    source[4]       = drain_rows ? line_2[0] : line_6;
    source_valid[4] = early_pending || step == 4'd1 || drain_rows;
    source_other[4] = drain_rows;
    source_count[4] = 4'd8;

    source[5]       = (odd_state == 2'd2) ? odd_line : line_1[0];
    source_valid[5] = odd_state != 2'd0 || drain_wide;
    source_other[5] = odd_state == 2'd2;
    if (odd_state == 2'd1) begin
      source_count[5] = 4'(closed_column) + 4'd1;
    end else if (odd_state == 2'd2) begin
      source_count[5] = odd_count;
    end else begin
      source_count[5] = (step <= 4'd4) ? 4'd8 : tail_count;
    end
  end

  // SQUARE AND WEIGHT STAGES
  logic        clk_pipe;
  logic [20:0] squared [SQUARERS];
  logic [7:0]  squared_code [SQUARERS];
  logic        squared_other [SQUARERS];
  logic        squared_valid [SQUARERS];
  logic [26:0] weighted [SQUARERS];
  logic        weighted_other [SQUARERS];
  logic        weighted_valid [SQUARERS];

  lfs_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (en || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_pipe)
  );

  always_ff @(posedge clk_pipe) begin
    for (int s = 0; s < SQUARERS; s++) begin
      squared[s]        <= square(source[s]);
      squared_code[s]   <= weight_code(source_count[s]);
      squared_other[s]  <= source_other[s];
      weighted[s]       <= weigh(scale(squared[s], squared_code[s][7:4]), squared_code[s][3:0]);
      weighted_other[s] <= squared_other[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      if (rst) begin
        squared_valid[s]  <= 1'b0;
        weighted_valid[s] <= 1'b0;
      end else if (en) begin
        squared_valid[s]  <= source_valid[s];
        weighted_valid[s] <= squared_valid[s];
      end
    end
  end

  // COST ACCUMULATION
  logic [29:0] product [SQUARERS];
  logic [29:0] cost_add [8];
  logic [29:0] cost [8];

  always_comb begin
    for (int s = 0; s < SQUARERS; s++) begin
      product[s] = weighted_valid[s] ? 30'(weighted[s]) : 30'd0;
    end
    cost_add[0] = product[0];
    cost_add[1] = weighted_other[5] ? 30'd0 : product[5];
    cost_add[2] = weighted_other[4] ? product[4] : 30'd0;
    cost_add[3] = (weighted_other[2] ? product[2] : 30'd0) | (weighted_other[3] ? product[3] : 30'd0)
                  | (weighted_other[5] ? product[5] : 30'd0);
    cost_add[4] = product[1];
    cost_add[5] = weighted_other[2] ? 30'd0 : product[2];
    cost_add[6] = weighted_other[4] ? 30'd0 : product[4];
    cost_add[7] = weighted_other[3] ? 30'd0 : product[3];
  end

  always_ff @(posedge clk_pipe) begin
    for (int d = 0; d < 8; d++) begin
      if (rst || (col_valid && first)) begin
        cost[d] <= 30'd0;
      end else begin
        cost[d] <= cost[d] + cost_add[d];
      end
    end
  end

  // DIRECTION CHOICE
  // The costs hold until the next column 0, so the choice reads them in place
  // and keeps only the winners. Directions d and d + 4 meet first, so that the
  // winner keeps its opposite's cost for var. Ties go to the lower direction,
  // as the search in order does.
  logic        pair_upper [4];       // d + 4 won
  logic [19:0] pair_gap [4];         // (winner - loser) >> 10
  logic        half_upper [2];       // the second pair of the half won
  logic [29:0] pair_cost [4];
  logic [29:0] half_cost [2];
  logic [2:0]  half_dir [2];
  logic [19:0] half_gap [2];
  logic        pick_pair;
  logic        pick_half;
  logic        pick_out;
  logic        clk_pair;
  logic        clk_half;
  logic        clk_out;

  assign pick_pair = en && step == 4'(PICK_PAIR);
  assign pick_half = en && step == 4'(PICK_PAIR + 1);
  assign pick_out  = en && step == 4'(PICK_OUT);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_cost[p] = pair_upper[p] ? cost[p+4] : cost[p];
    end
    for (int h = 0; h < 2; h++) begin
      half_cost[h] = half_upper[h] ? pair_cost[2*h+1] : pair_cost[2*h];
      half_dir[h]  = half_upper[h] ? {pair_upper[2*h+1], 2'(2*h+1)} : {pair_upper[2*h], 2'(2*h)};
      half_gap[h]  = half_upper[h] ? pair_gap[2*h+1] : pair_gap[2*h];
    end
  end

  lfs_clock_gate u_gate_pair (
    .clk       (clk),
    .enable    (pick_pair || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_pair)
  );

  lfs_clock_gate u_gate_half (
    .clk       (clk),
    .enable    (pick_half || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_half)
  );

  lfs_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (pick_out || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_out)
  );

  always_ff @(posedge clk_pair) begin
    for (int p = 0; p < 4; p++) begin
      pair_upper[p] <= cost[p+4] > cost[p];
      if (cost[p+4] > cost[p]) begin
        pair_gap[p] <= 20'((cost[p+4] - cost[p]) >> 10);
      end else begin
        pair_gap[p] <= 20'((cost[p] - cost[p+4]) >> 10);
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int h = 0; h < 2; h++) begin
      if (pair_cost[2*h] > pair_cost[2*h+1]
          || (pair_cost[2*h] == pair_cost[2*h+1] && !(pair_upper[2*h] && !pair_upper[2*h+1]))) begin
        half_upper[h] <= 1'b0;
      end else begin
        half_upper[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_out) begin
    if (half_cost[0] > half_cost[1] || (half_cost[0] == half_cost[1] && half_dir[0] < half_dir[1])) begin
      dir      <= half_dir[0];
      variance <= 32'(half_gap[0]);
    end else begin
      dir      <= half_dir[1];
      variance <= 32'(half_gap[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_valid <= 1'b0;
    end else begin
      dir_valid <= pick_out;
    end
  end

endmodule
