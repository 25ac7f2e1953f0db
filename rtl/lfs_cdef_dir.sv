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

  // A line that ends before column 7 is squared in the next en-cycle. The lines
  // that end with column 7 move to drain registers and are squared while the
  // next block arrives, so that blocks can follow each other every 8 cycles.
  localparam int SQUARERS = 12;
  localparam int HANDOFF  = 2;       // event age at the hand-off edge
  localparam int RESULT   = 12;      // event age at the edge that loads dir and variance
  localparam int EVENTS   = RESULT + 1;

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

  // The shifted square stays below 2^21, because a line of count samples is within 128 * count.
  function automatic logic [20:0] scale(input logic [20:0] square, input logic [7:0] code);
    scale = '0;
    for (int k = 0; k < 4; k++) begin
      scale = scale | ((square << k) & {21{code[4+k]}});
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

  // COLUMN INTAKE
  logic                    accept;
  logic                    take;     // the held column goes into the partial sums
  logic                    held;
  logic                    clk_intake;
  logic signed [7:0]       x [8];    // (sample >> 2) - 128
  logic [2:0]              column;   // index of the held column
  logic                    first;    // column 0 is held
  logic                    last;     // column 7 is held
  logic                    odd;
  logic signed [8:0]       pair [4]; // rows 2m and 2m + 1
  logic signed [10:0]      column_sum;

  assign accept = col_valid && en;
  assign take   = held && en;

  lfs_clock_gate u_gate_intake (
    .clk       (clk),
    .enable    (accept || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_intake)
  );

  always_ff @(posedge clk_intake) begin
    for (int r = 0; r < 8; r++) begin
      x[r] <= {!col[r][9], col[r][8:2]};
    end
  end

  // the column flags drive every partial sum, so they are registers of their own
  always_ff @(posedge clk) begin
    if (rst) begin
      held   <= 1'b0;
      column <= 3'd0;
      first  <= 1'b1;
      last   <= 1'b0;
      odd    <= 1'b0;
    end else begin
      if (accept) begin
        held <= 1'b1;
      end else if (take) begin
        held <= 1'b0;
      end
      if (take) begin
        column <= column + 3'd1;
        first  <= column == 3'd7;
        last   <= column == 3'd6;
        odd    <= !column[0];
      end
    end
  end

  always_comb begin
    column_sum = '0;
    for (int r = 0; r < 8; r++) begin
      column_sum = column_sum + 11'(x[r]);
    end
    for (int m = 0; m < 4; m++) begin
      pair[m] = 9'(x[2*m]) + 9'(x[2*m+1]);
    end
  end

  // PARTIAL SUMS
  // Window r of direction 0 holds line column + r and that of direction 4 line
  // 7 - column + r. Directions 1 and 3 move every second column.
  line_t partial_0 [8];
  line_t partial_1 [8];
  line_t partial_2 [8];
  line_t partial_3 [8];
  line_t partial_4 [8];
  line_t partial_5 [4];
  line_t partial_7 [4];
  line_t next_0 [8];
  line_t next_1 [8];
  line_t next_2 [8];
  line_t next_3 [8];
  line_t next_4 [8];
  line_t next_5 [4];
  line_t next_7 [4];
  logic  half_step;                  // directions 1 and 3 move on

  assign half_step = !first && !odd;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      next_0[r] = ((first || r == 7) ? 11'sd0 : partial_0[(r+1)%8]) + 11'(x[r]);
      next_4[r] = ((first || r == 0) ? 11'sd0 : partial_4[(r+7)%8]) + 11'(x[r]);
      next_2[r] = (first ? 11'sd0 : partial_2[r]) + 11'(x[r]);
      if (first) begin
        next_1[r] = 11'(x[r]);
        next_3[r] = 11'(x[r]);
      end else if (half_step) begin
        next_1[r] = ((r == 7) ? 11'sd0 : partial_1[(r+1)%8]) + 11'(x[r]);
        next_3[r] = ((r == 0) ? 11'sd0 : partial_3[(r+7)%8]) + 11'(x[r]);
      end else begin
        next_1[r] = partial_1[r] + 11'(x[r]);
        next_3[r] = partial_3[r] + 11'(x[r]);
      end
    end
    for (int r = 0; r < 4; r++) begin
      next_5[r] = ((first || r == 3) ? 11'sd0 : partial_5[(r+1)%4]) + 11'(pair[3-r]);
      next_7[r] = ((first || r == 3) ? 11'sd0 : partial_7[(r+1)%4]) + 11'(pair[r]);
    end
  end

  logic       clk_column;
  logic       clk_odd;
  logic       odd_end;               // the held column ends a direction 3 line early
  line_t      column_line;           // direction 6
  line_t      odd_hold;              // direction 3 line that ended at an odd column
  logic [2:0] odd_column;
  logic [2:0] early_column;

  lfs_clock_gate u_gate_column (
    .clk       (clk),
    .enable    (take || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_column)
  );

  lfs_clock_gate u_gate_odd (
    .clk       (clk),
    .enable    ((en && odd_end) || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_odd)
  );

  always_ff @(posedge clk_column) begin
    partial_0    <= next_0;
    partial_1    <= next_1;
    partial_2    <= next_2;
    partial_3    <= next_3;
    partial_4    <= next_4;
    partial_5    <= next_5;
    partial_7    <= next_7;
    column_line  <= column_sum;
    early_column <= column;
  end

  assign odd_end = held && odd && !last;

  always_ff @(posedge clk_odd) begin
    odd_hold   <= next_3[7];
    odd_column <= column;
  end

  // DRAIN REGISTERS
  // lines that end with column 7, squared one an en-cycle from the drain head
  line_t      drain_0 [7];           // direction 0 lines 8..14
  line_t      drain_4 [7];           // direction 4 lines 0..6
  line_t      drain_2 [8];
  line_t      drain_1 [8];           // direction 1 lines 3..10
  line_t      drain_3 [8];           // direction 3 lines 0..7
  line_t      drain_57 [6];          // lines 8..10 of direction 5, then of direction 7
  logic [3:0] drain_step;            // 1..8 while draining
  logic       drain_load;
  logic       drain_shift;
  logic       drain_busy;
  logic       clk_drain;

  assign drain_load  = take && last;
  assign drain_shift = en && drain_step != 4'd0;
  assign drain_busy  = (held && last) || drain_step != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_step <= 4'd0;
    end else if (drain_load) begin
      drain_step <= 4'd1;
    end else if (drain_shift) begin
      drain_step <= (drain_step == 4'd8) ? 4'd0 : drain_step + 4'd1;
    end
  end

  lfs_clock_gate u_gate_drain (
    .clk       (clk),
    .enable    ((en && drain_busy) || rst),
    .scan_en   (scan_en),
    .gated_clk (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    if (drain_load) begin
      for (int k = 0; k < 7; k++) begin
        drain_0[k] <= next_0[k+1];
        drain_4[k] <= next_4[k];
      end
      drain_2 <= next_2;
      drain_1 <= next_1;
      drain_3 <= next_3;
      for (int k = 0; k < 3; k++) begin
        drain_57[k]   <= next_5[k+1];
        drain_57[k+3] <= next_7[k+1];
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        drain_0[k]  <= drain_0[k+1];
        drain_4[k]  <= drain_4[k+1];
        drain_57[k] <= (k < 5) ? drain_57[k+1] : drain_57[k];
      end
      for (int k = 0; k < 7; k++) begin
        drain_2[k] <= drain_2[k+1];
        drain_1[k] <= drain_1[k+1];
        drain_3[k] <= drain_3[k+1];
      end
    end
  end

  // EARLY LINES
  logic       early_pending;         // a column arrived in the last en-cycle
  logic [1:0] odd_state;             // 1: direction 1 line due, 2: direction 3 line due

  always_ff @(posedge clk) begin
    if (rst) begin
      early_pending <= 1'b0;
      odd_state     <= 2'd0;
    end else begin
      if (take) begin
        early_pending <= 1'b1;
      end else if (en) begin
        early_pending <= 1'b0;
      end

      if (take && odd && !last) begin
        odd_state <= 2'd1;
      end else if (en && odd_state != 2'd0) begin
        odd_state <= (odd_state == 2'd1) ? 2'd2 : 2'd0;
      end
    end
  end

  // SQUARER INPUTS
  // 0..5 early lines of directions 0, 4, 5, 7, 6 and 1 or 3, 6..11 drained
  // lines of directions 0, 4, 2, 1, 3 and 5 or 7
  line_t      source [SQUARERS];
  logic       source_valid [SQUARERS];
  logic [3:0] source_count [SQUARERS];   // samples in the line
  logic       source_other [SQUARERS];  // direction 3 on squarer 5, 7 on squarer 11
  logic [7:0] source_code [SQUARERS];
  logic [3:0] early_count;
  logic [3:0] slope_count;

  assign early_count = 4'(early_column) + 4'd1;
  assign slope_count = (early_column > 3'd2) ? 4'd8 : {early_column[1:0], 1'b0} + 4'd2;

  always_comb begin
    source[0] = partial_0[0];
    source[1] = partial_4[7];
    source[2] = partial_5[0];
    source[3] = partial_7[0];
    source[4] = column_line;
    source[5] = (odd_state == 2'd2) ? odd_hold : partial_1[0];
    for (int s = 0; s < 5; s++) begin
      source_valid[s] = early_pending;
    end
    source_valid[5] = odd_state != 2'd0;
    source_count[0] = early_count;
    source_count[1] = early_count;
    source_count[2] = slope_count;
    source_count[3] = slope_count;
    source_count[4] = 4'd8;
    source_count[5] = 4'(odd_column) + 4'd1;
    for (int s = 0; s < SQUARERS; s++) begin
      source_other[s] = 1'b0;
    end
    source_other[5]  = odd_state == 2'd2;
    source_other[11] = drain_step > 4'd3;

    source[6]  = drain_0[0];
    source[7]  = drain_4[0];
    source[8]  = drain_2[0];
    source[9]  = drain_1[0];
    source[10] = drain_3[0];
    source[11] = drain_57[0];
    source_valid[6]  = drain_step != 4'd0 && drain_step < 4'd8;
    source_valid[7]  = drain_step != 4'd0 && drain_step < 4'd8;
    source_valid[8]  = drain_step != 4'd0;
    source_valid[9]  = drain_step != 4'd0;
    source_valid[10] = drain_step != 4'd0;
    source_valid[11] = drain_step != 4'd0 && drain_step < 4'd7;
    source_count[6]  = 4'd8 - drain_step;
    source_count[7]  = drain_step;
    source_count[8]  = 4'd8;
    case (drain_step)
      4'd6:    source_count[9] = 4'd6;
      4'd7:    source_count[9] = 4'd4;
      4'd8:    source_count[9] = 4'd2;
      default: source_count[9] = 4'd8;
    endcase
    case (drain_step)
      4'd1:    source_count[10] = 4'd2;
      4'd2:    source_count[10] = 4'd4;
      4'd3:    source_count[10] = 4'd6;
      default: source_count[10] = 4'd8;
    endcase
    case (drain_step)
      4'd1, 4'd4: source_count[11] = 4'd6;
      4'd2, 4'd5: source_count[11] = 4'd4;
      default:    source_count[11] = 4'd2;
    endcase

    for (int s = 0; s < SQUARERS; s++) begin
      source_code[s] = weight_code(source_count[s]);
    end
  end

  // SQUARE AND WEIGHT STAGES
  logic        clk_pipe;
  logic [20:0] square [SQUARERS];      // times 2^shift
  logic [3:0]  square_base [SQUARERS];
  logic        square_other [SQUARERS];
  logic        square_valid [SQUARERS];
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
      square[s]         <= scale(21'(source[s] * source[s]), source_code[s]);
      square_base[s]    <= source_code[s][3:0];
      square_other[s]   <= source_other[s];
      weighted[s]       <= weigh(square[s], square_base[s]);
      weighted_other[s] <= square_other[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SQUARERS; s++) begin
      if (rst) begin
        square_valid[s]   <= 1'b0;
        weighted_valid[s] <= 1'b0;
      end else if (en) begin
        square_valid[s]   <= source_valid[s];
        weighted_valid[s] <= square_valid[s];
      end
    end
  end

  // COST ACCUMULATION
  // The early squares of a block move to block_cost three en-cycles after its
  // column 7, before the first ones of the next block arrive.
  logic [EVENTS-1:0] events;         // bit k: column 7 arrived k + 1 en-cycles ago
  logic              handoff;
  logic [29:0]       early_add [8];
  logic [29:0]       drain_add [8];
  logic [29:0]       early_cost [8];
  logic [29:0]       block_cost [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else if (en) begin
      events <= {events[EVENTS-2:0], take && last};
    end
  end

  assign handoff = events[HANDOFF];

  // squarer output, or 0 while it holds no line
  logic [29:0] product [SQUARERS];

  always_comb begin
    for (int s = 0; s < SQUARERS; s++) begin
      product[s] = weighted_valid[s] ? 30'(weighted[s]) : 30'd0;
    end
    early_add[0] = product[0];
    early_add[1] = weighted_other[5] ? 30'd0 : product[5];
    early_add[2] = 30'd0;
    early_add[3] = weighted_other[5] ? product[5] : 30'd0;
    early_add[4] = product[1];
    early_add[5] = product[2];
    early_add[6] = product[4];
    early_add[7] = product[3];
    drain_add[0] = product[6];
    drain_add[1] = product[9];
    drain_add[2] = product[8];
    drain_add[3] = product[10];
    drain_add[4] = product[7];
    drain_add[5] = weighted_other[11] ? 30'd0 : product[11];
    drain_add[6] = 30'd0;
    drain_add[7] = weighted_other[11] ? product[11] : 30'd0;
  end

  always_ff @(posedge clk_pipe) begin
    for (int d = 0; d < 8; d++) begin
      if (rst || handoff) begin
        early_cost[d] <= 30'd0;
      end else begin
        early_cost[d] <= early_cost[d] + early_add[d];
      end

      if (handoff) begin
        block_cost[d] <= early_cost[d] + early_add[d] + drain_add[d];
      end else begin
        block_cost[d] <= block_cost[d] + drain_add[d];
      end
    end
  end

  // DIRECTION CHOICE
  // Directions d and d + 4 meet first, so that the winner keeps its opposite's
  // cost for var. Ties go to the lower direction, as the search in order does.
  logic [29:0] pair_cost [4];
  logic        pair_upper [4];       // d + 4 won
  logic [19:0] pair_gap [4];         // (winner - loser) >> 10
  logic [29:0] half_cost [2];
  logic [2:0]  half_dir [2];
  logic [19:0] half_gap [2];
  logic        pick_pair;
  logic        pick_half;
  logic        pick_out;
  logic        clk_pair;
  logic        clk_half;
  logic        clk_out;

  assign pick_pair = en && events[RESULT-2];
  assign pick_half = en && events[RESULT-1];
  assign pick_out  = en && events[RESULT];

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
      if (block_cost[p] >= block_cost[p+4]) begin
        pair_cost[p]  <= block_cost[p];
        pair_upper[p] <= 1'b0;
        pair_gap[p]   <= 20'((block_cost[p] - block_cost[p+4]) >> 10);
      end else begin
        pair_cost[p]  <= block_cost[p+4];
        pair_upper[p] <= 1'b1;
        pair_gap[p]   <= 20'((block_cost[p+4] - block_cost[p]) >> 10);
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int h = 0; h < 2; h++) begin
      if (pair_cost[2*h] > pair_cost[2*h+1]
          || (pair_cost[2*h] == pair_cost[2*h+1] && !(pair_upper[2*h] && !pair_upper[2*h+1]))) begin
        half_cost[h] <= pair_cost[2*h];
        half_dir[h]  <= {pair_upper[2*h], 2'(2*h)};
        half_gap[h]  <= pair_gap[2*h];
      end else begin
        half_cost[h] <= pair_cost[2*h+1];
        half_dir[h]  <= {pair_upper[2*h+1], 2'(2*h+1)};
        half_gap[h]  <= pair_gap[2*h+1];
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
