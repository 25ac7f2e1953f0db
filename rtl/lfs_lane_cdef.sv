// Direction search, deblock store traffic and the CDEF filter of a lane.
module lfs_lane_cdef
  import lfs_pkg::*;
#(
  parameter int STORE_PAIRS = 2,
  parameter int PIXEL_UNITS = 2,    // CDEF pixel units, 2 or 4
  parameter bit SPLIT_STALL = 1'b0  // out_valid leaves before the stall term
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      go,
  input  logic [1:0]                damping_minus_3,
  input  logic                      hp_valid,         // a horizontal-pass column leaves the filters
  input  logic [3:0]                hp_index,         // columns 0..9, then -2 and -1
  input  logic [11:0][9:0]          hp_column,        // rows -2..9
  input  logic                      hp_done,
  input  logic                      record_done,      // last use of the record by the horizontal pass
  input  logic [12:0]               block_cdef,       // record bits 444:432, until the next issue
  input  logic [8:0]                block_present,
  input  logic                      cdef_start,
  input  logic                      cdef_active,
  input  logic [5:0]                cdef_count,       // chroma first, then luma
  output logic                      dir_ready,
  output logic                      dir_now,
  output logic                      chroma_shift,
  input  logic [1:0][7:0][7:0][9:0] chroma_window,    // [plane][row + 2][position]
  input  logic                      write_pair,
  input  logic                      read_pair,
  output logic [STORE_PAIRS-1:0]    store_enable,     // [pair]
  output logic [STORE_PAIRS-1:0]    store_write,
  output logic [STORE_PAIRS-1:0][7:0]        store_address,
  output logic [1:0][63:0]                   store_write_data,   // [store in the pair]
  input  logic [STORE_PAIRS-1:0][1:0][63:0]  store_read_data,
  output logic                      busy,
  output logic                      out_valid,
  output logic [PIXEL_UNITS-1:0][6:0] out_index,
  output logic [PIXEL_UNITS-1:0][9:0] out_data,
  output logic                      out_last
);

  // DIRECTION SEARCH
  logic        dir_valid;
  logic [2:0]  dir;
  logic [31:0] variance;
  logic [25:0] variance_high;
  logic [3:0]  variance_log;
  logic        pending_clk;
  logic [2:0]  pending_dir;
  logic        pending_zero;
  logic [3:0]  pending_log;

  lfs_cdef_dir u_dir (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .en        (go),
    .col_valid (hp_valid && hp_index < 4'd8),
    .col       (hp_column[9:2]),
    .dir_valid (dir_valid),
    .dir       (dir),
    .variance  (variance)
  );

  // min(FloorLog2(var >> 6), 12), 0 when var >> 6 is 0
  assign variance_high = variance[31:6];

  always_comb begin
    variance_log = 4'd0;
    for (int b = 1; b < 12; b++) begin
      if (variance_high[b]) begin
        variance_log = 4'(b);
      end
    end
    if (|variance_high[25:12]) begin
      variance_log = 4'd12;
    end
  end

  // The search flags its result for one clock, stalled or not, so the result
  // is taken at once like a read landing.
  assign dir_now = dir_valid;

  always_ff @(posedge clk) begin
    if (rst || cdef_start) begin
      dir_ready <= 1'b0;
    end else if (dir_now) begin
      dir_ready <= 1'b1;
    end
  end

  lfs_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (dir_now || rst),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_dir  <= dir;
    pending_zero <= (variance == 32'd0);
    pending_log  <= variance_log;
  end

  // The CDEF stage may start in the cycle the direction arrives.
  logic [2:0] start_dir;

  assign start_dir = dir_ready ? pending_dir : dir;

  // BLOCK FIELDS
  // Taken from the record at its last use by the horizontal pass, before
  // the next issue, and again when the CDEF stage starts.
  logic        waiting_clk;
  logic [12:0] waiting_cdef;
  logic [8:0]  waiting_present;

  lfs_clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    (record_done || rst),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_cdef    <= block_cdef;
    waiting_present <= block_present;
  end

  logic        block_clk;
  logic [2:0]  block_dir;
  logic        block_zero;
  logic [3:0]  block_log;
  logic [12:0] cdef;
  logic [8:0]  present;
  logic        skip;
  logic [3:0]  y_pri;
  logic [1:0]  y_sec;
  logic [3:0]  uv_pri;
  logic [1:0]  uv_sec;

  lfs_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (cdef_start || rst),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_dir  <= start_dir;
    block_zero <= dir_ready ? pending_zero : (variance == 32'd0);
    block_log  <= dir_ready ? pending_log : variance_log;
    cdef       <= waiting_cdef;
    present    <= waiting_present;
  end

  assign skip   = cdef[0];
  assign y_pri  = cdef[4:1];
  assign y_sec  = cdef[6:5];
  assign uv_pri = cdef[10:7];
  assign uv_sec = cdef[12:11];

  // STRENGTHS
  // Luma primary strength after the variance step, ready long before the
  // luma half starts.
  logic       strength_clk;
  logic [5:0] luma_pri;
  logic [4:0] luma_sec;
  logic [5:0] chroma_pri;
  logic [4:0] chroma_sec;
  logic [9:0] luma_product;

  assign luma_product = 10'({y_pri, 2'b00}) * (10'd4 + 10'(block_log)) + 10'd8;

  lfs_clock_gate u_strength_gate (
    .clk       (clk),
    .enable    ((cdef_active && go) || rst),
    .scan_en   (scan_en),
    .gated_clk (strength_clk)
  );

  always_ff @(posedge strength_clk) begin
    luma_pri <= (skip || block_zero) ? 6'd0 : luma_product[9:4];
  end

  assign luma_sec   = skip ? 5'd0 : (y_sec == 2'd3) ? 5'd16 : {1'b0, y_sec, 2'b00};
  assign chroma_pri = skip ? 6'd0 : {uv_pri, 2'b00};
  assign chroma_sec = skip ? 5'd0 : (uv_sec == 2'd3) ? 5'd16 : {1'b0, uv_sec, 2'b00};

  // DEBLOCK STORES
  // Column c of the 12 x 12 deblocked window sits at address c (c >= 0) or
  // c + 12; rows -2..3 in the first store of a pair and rows 4..9 in the
  // second. A pair's landing register is the last position of the window.
  // A read is issued no earlier than the shift that empties it, so the data
  // may land during a stall.
  //
  // With two pixel units the chroma half reads columns -2..FRONT - 2 every
  // other cycle, the luma half the rest every four cycles from cycle 19. A
  // single pair keeps one more window position, so that its last read
  // (LAST_READ) comes early enough for the next block's horizontal pass.
  //
  // With four pixel units every read comes two cycles after the last, from
  // cycle 0 to 22. The first five fill the window by cycle 10, so the luma
  // half starts at cycle LUMA_START = 11 and cycles 8 to 10 carry no pixel.
  localparam bit FAST       = (PIXEL_UNITS == 4);
  localparam int FRONT      = (FAST || STORE_PAIRS == 2) ? 5 : 6;
  localparam int LUMA_START = FAST ? 11 : 16;
  localparam int LAST_COUNT = FAST ? 26 : 47;

  logic       store_read;
  logic       hp_write;
  logic [3:0] read_address;    // decoded a cycle ahead, like the tap position
  logic       window_shift;
  logic       window_clk;
  logic       copy_shift;
  logic [STORE_PAIRS-1:0]            landing_valid;
  logic [STORE_PAIRS-1:0][11:0][9:0] landing;
  logic [11:0][9:0]                  arriving;
  logic [FRONT-1:0][11:0][9:0]       window;    // [position][row + 2], from column c - 2

  if (FAST) begin : g_fast_reads
    assign store_read   = cdef_active && go && cdef_count <= 6'd22 && !cdef_count[0];
    assign window_shift = cdef_active && go && cdef_count >= 6'd2 && cdef_count <= 6'd24 && !cdef_count[0];
    assign chroma_shift = 1'b0;
    assign copy_shift   = cdef_active && go && (cdef_count == 6'd1 || cdef_count == 6'd3 || cdef_count == 6'd5);
  end else begin : g_reads
    localparam int LAST_READ = 59 - 4 * FRONT;

    assign store_read = cdef_active && go
                        && ((cdef_count < 6'(2 * FRONT + 2) && !cdef_count[0])
                            || (cdef_count >= 6'd19 && cdef_count <= 6'(LAST_READ) && cdef_count[1:0] == 2'd3));

    assign window_shift = cdef_active && go
                          && ((cdef_count >= 6'd2 && cdef_count <= 6'(2 * FRONT) && !cdef_count[0])
                              || (cdef_count >= 6'd19 && cdef_count <= 6'd43 && cdef_count[1:0] == 2'd3));

    assign chroma_shift = cdef_active && go
                          && (cdef_count == 6'd3 || cdef_count == 6'd7 || cdef_count == 6'd11);
    assign copy_shift   = 1'b0;
  end

  assign hp_write            = hp_valid && go;
  assign store_write_data[0] = {4'd0, hp_column[5:0]};
  assign store_write_data[1] = {4'd0, hp_column[11:6]};

  for (genvar p = 0; p < STORE_PAIRS; p++) begin : g_pair
    logic writing;
    logic reading;
    logic landing_clk;

    assign writing          = hp_write && write_pair == 1'(p);
    assign reading          = store_read && read_pair == 1'(p);
    assign store_enable[p]  = writing || reading;
    assign store_write[p]   = writing;
    assign store_address[p] = {4'd0, writing ? hp_index : read_address};

    always_ff @(posedge clk) begin
      if (rst) begin
        landing_valid[p] <= 1'b0;
      end else begin
        landing_valid[p] <= reading;
      end
    end

    lfs_clock_gate u_landing_gate (
      .clk       (clk),
      .enable    (landing_valid[p] || rst),
      .scan_en   (scan_en),
      .gated_clk (landing_clk)
    );

    logic [11:0][9:0] held;

    always_ff @(posedge landing_clk) begin
      held <= {store_read_data[p][1][59:0], store_read_data[p][0][59:0]};
    end

    assign landing[p] = held;
  end

  // Checked once the reset is known, a few edges after power-up.
  store_port_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                     !(hp_write && store_read && write_pair == read_pair));

  assign arriving = landing[read_pair];

  lfs_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_shift || rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int pos = 0; pos < FRONT - 1; pos++) begin
      window[pos] <= window[pos+1];
    end
    window[FRONT-1] <= arriving;
  end

  // CHROMA COPY
  // With four pixel units the CDEF stage reads chroma from a copy of both
  // arrays, loaded as the horizontal pass ends, so the arrays take the next
  // block at once. The copy moves one column left after each output column.
  logic [1:0][7:0][4:0][9:0] chroma_taps;    // [plane][row + 2][position]

  if (FAST) begin : g_copy
    logic                      copy_clk;
    logic [1:0][7:0][7:0][9:0] copy;         // [plane][row + 2][position]

    lfs_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (hp_done || copy_shift || rst),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int m = 0; m < 2; m++) begin
        for (int r = 0; r < 8; r++) begin
          for (int pos = 0; pos < 8; pos++) begin
            if (hp_done) begin
              copy[m][r][pos] <= chroma_window[m][r][pos];
            end else if (pos < 7) begin
              copy[m][r][pos] <= copy[m][r][pos+1];
            end
          end
        end
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_plane
      for (genvar r = 0; r < 8; r++) begin : g_row
        assign chroma_taps[m][r] = copy[m][r][4:0];
      end
    end

  end else begin : g_arrays
    for (genvar m = 0; m < 2; m++) begin : g_plane
      for (genvar r = 0; r < 8; r++) begin : g_row
        assign chroma_taps[m][r] = chroma_window[m][r][4:0];
      end
    end
  end

  // TAP SELECTION
  // Two pixel units: chroma cycle t is column t / 4, row pair bit 1, plane
  // bit 0, so rows -2 and -1 are done two cycles before the others. Luma
  // cycle 16 + u is column u / 4, row pair u % 4. Both pixel units take one
  // row pair, so six rows of the window's first five columns feed both
  // neighbourhoods.
  //
  // Four pixel units: chroma cycle t is column t / 2, plane bit 0, all four
  // rows. Luma cycle 11 + u is column u / 2, rows 4 (u % 2) to 4 (u % 2) + 3,
  // from eight rows of the window.
  //
  // The position is decoded a cycle ahead, so the selection starts at
  // registers, copied where they fan out widely.
  localparam int SLICE_ROWS = PIXEL_UNITS + 4;
  localparam int PICKS      = FAST ? 2 : 4;

  logic                  position_clk;
  logic [5:0]            next_count;
  logic [5:0]            next_step;
  logic                  next_luma;
  logic [1:0]            next_pair;      // row pair, or row half with four units
  logic [2:0]            next_column;
  logic [3:0]            next_read;
  logic                  next_idle;
  logic                  luma;
  logic [2:0]            pixel_column;
  logic [2:0]            base_row;
  logic                  plane;
  logic                  idle;
  logic [2:0]            next_dir;
  logic [PIXEL_UNITS-1:0][2:0][7:0] tap_dir;   // one-hot tap directions, a copy for each pixel unit
  logic [PIXEL_UNITS-1:0] tap_luma;
  logic                  last_pair;
  logic [4:0]            pick_luma;      // copies for each window position
  logic [4:0]            pick_plane;
  logic [4:0][PICKS-1:0] pick_pair;      // one-hot
  logic [11:0][4:0][9:0] source;         // [row + 2][position]
  logic [SLICE_ROWS-1:0][4:0][9:0] slice;

  assign next_count = cdef_start ? 6'd0 : cdef_count + 6'd1;
  assign next_step  = next_count - 6'(LUMA_START);

  if (FAST) begin : g_fast_position
    assign next_luma   = next_count >= 6'd8;
    assign next_pair   = next_luma ? {1'b0, next_step[0]} : 2'd0;
    assign next_column = next_luma ? next_step[3:1] : {1'b0, next_count[2:1]};
    assign next_read   = next_count[4:1];
    assign next_idle   = next_count >= 6'd8 && next_count < 6'(LUMA_START);
  end else begin : g_position
    // Read n of a block fetches column n - 2: reads 0..FRONT at even chroma
    // cycles, the others at luma cycles 19 + 4k.
    assign next_luma   = next_count >= 6'd16;
    assign next_pair   = next_luma ? next_step[1:0] : {1'b0, next_count[1]};
    assign next_column = next_luma ? next_step[4:2] : {1'b0, next_count[3:2]};
    assign next_read   = (next_count < 6'd16) ? 4'(next_count[3:1]) : 4'(next_count[5:2] + 4'(FRONT - 3));
    assign next_idle   = 1'b0;
  end

  // The primary direction is 0 where the primary strength is 0.
  always_comb begin
    if (next_luma) begin
      next_dir = (y_pri != 4'd0) ? block_dir : 3'd0;
    end else if (cdef_start) begin
      next_dir = (waiting_cdef[10:7] == 4'd0) ? 3'd0 : start_dir;
    end else begin
      next_dir = (uv_pri == 4'd0) ? 3'd0 : block_dir;
    end
  end

  lfs_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (cdef_start || (cdef_active && go) || rst),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    read_address <= (next_read < 4'd2) ? next_read + 4'd10 : next_read - 4'd2;
    luma         <= next_luma;
    plane        <= next_count[0];
    last_pair    <= next_count == 6'(LAST_COUNT);
    base_row     <= FAST ? {next_pair[0], 2'b00} : {next_pair, 1'b0};
    pixel_column <= next_column;
    for (int pos = 0; pos < 5; pos++) begin
      pick_luma[pos]  <= next_luma;
      pick_plane[pos] <= next_count[0];
      pick_pair[pos]  <= PICKS'(1) << next_pair;
    end
    for (int u = 0; u < PIXEL_UNITS; u++) begin
      tap_luma[u]   <= next_luma;
      tap_dir[u][0] <= 8'b1 << next_dir;
      tap_dir[u][1] <= 8'b1 << (next_dir + 3'd2);
      tap_dir[u][2] <= 8'b1 << (next_dir - 3'd2);
    end
  end

  if (FAST) begin : g_idle
    always_ff @(posedge position_clk) begin
      idle <= next_idle;
    end
  end else begin : g_no_idle
    assign idle = 1'b0;
  end

  // A row pair starts at row 2b, a row half at row 4b.
  localparam int PICK_STEP = FAST ? 4 : 2;

  always_comb begin
    for (int pos = 0; pos < 5; pos++) begin
      for (int r = 0; r < 12; r++) begin
        if (pick_luma[pos] || r >= 8) begin
          source[r][pos] = window[pos][r];
        end else begin
          source[r][pos] = chroma_taps[pick_plane[pos]][r][pos];
        end
      end
      for (int r = 0; r < SLICE_ROWS; r++) begin
        slice[r][pos] = '0;
        for (int b = 0; b < PICKS; b++) begin
          slice[r][pos] = slice[r][pos] | ({10{pick_pair[pos][b]}} & source[PICK_STEP*b + r][pos]);
        end
      end
    end
  end

  logic [PIXEL_UNITS-1:0][9:0]      center;
  logic [PIXEL_UNITS-1:0][3:0][9:0] pri_tap;
  logic [PIXEL_UNITS-1:0][3:0]      pri_avail;
  logic [PIXEL_UNITS-1:0][7:0][9:0] sec_tap;
  logic [PIXEL_UNITS-1:0][7:0]      sec_avail;
  logic [6:0]                       first_index;   // sample number of pixel unit 0

  for (genvar u = 0; u < PIXEL_UNITS; u++) begin : g_pixel_taps
    logic [2:0] pixel_row;

    assign pixel_row = base_row + 3'(u);

    lfs_lane_taps u_taps (
      .around    (slice[u +: 5]),
      .direction (tap_dir[u]),
      .row       (pixel_row),
      .column    (pixel_column),
      .luma      (tap_luma[u]),
      .present   (present),
      .center    (center[u]),
      .pri_tap   (pri_tap[u]),
      .pri_avail (pri_avail[u]),
      .sec_tap   (sec_tap[u]),
      .sec_avail (sec_avail[u])
    );
  end

  assign first_index = luma ? {1'b0, base_row, pixel_column}
                             : {2'b10, plane, base_row[1:0], pixel_column[1:0]};

  // TAP REGISTER
  logic                             tap_clk;
  logic                             tap_valid;
  logic [PIXEL_UNITS-1:0][9:0]      tap_center;
  logic [PIXEL_UNITS-1:0][3:0][9:0] tap_pri;
  logic [PIXEL_UNITS-1:0][3:0]      tap_pri_avail;
  logic [PIXEL_UNITS-1:0][7:0][9:0] tap_sec;
  logic [PIXEL_UNITS-1:0][7:0]      tap_sec_avail;
  logic [5:0]                       tap_pri_strength;
  logic [4:0]                       tap_sec_strength;
  logic [3:0]                       tap_damping;
  logic [7:0]                       tap_tag;         // index0, last

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else if (go) begin
      tap_valid <= cdef_active && !idle;
    end
  end

  lfs_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    ((cdef_active && go) || rst),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_center       <= center;
    tap_pri          <= pri_tap;
    tap_pri_avail    <= pri_avail;
    tap_sec          <= sec_tap;
    tap_sec_avail    <= sec_avail;
    tap_pri_strength <= luma ? luma_pri : chroma_pri;
    tap_sec_strength <= luma ? luma_sec : chroma_sec;
    tap_damping      <= {2'b00, damping_minus_3} + (luma ? 4'd5 : 4'd4);
    tap_tag          <= {first_index, last_pair};
  end

  // PIXEL FILTERS
  logic                        pipe_valid;
  logic                        pipe_busy;
  logic [PIXEL_UNITS-1:0][9:0] result;
  logic [7:0]                  out_tag;

  assign busy = tap_valid || pipe_busy;

  for (genvar u = 0; u < PIXEL_UNITS; u++) begin : g_pixel
    lfs_cdef_pixel u_pixel (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .en           (go && busy),
      .center       (tap_center[u]),
      .pri_tap      (tap_pri[u]),
      .pri_avail    (tap_pri_avail[u]),
      .sec_tap      (tap_sec[u]),
      .sec_avail    (tap_sec_avail[u]),
      .pri_strength (tap_pri_strength),
      .sec_strength (tap_sec_strength),
      .damping      (tap_damping),
      .result       (result[u])
    );
  end

  lfs_lane_delay #(
    .WIDTH   (1),
    .DEPTH   (CDEF_LAT),
    .CONTROL (1'b1)
  ) u_out_valid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (go),
    .d       (tap_valid),
    .q       (pipe_valid),
    .any     (pipe_busy)
  );

  lfs_lane_delay #(
    .WIDTH (8),
    .DEPTH (CDEF_LAT)
  ) u_out_tag (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (go && busy),
    .d       (tap_tag),
    .q       (out_tag),
    .any     ()
  );

  // OUTPUT
  // Pixel unit u works u rows below the first, so its sample number is the
  // first one ORed with u times the row stride.
  // Under SPLIT_STALL the packer applies a stall copy of its own, which
  // holds the same value as go in every cycle.
  if (SPLIT_STALL) begin : g_valid_unstalled
    assign out_valid = pipe_valid;
  end else begin : g_valid_stalled
    assign out_valid = pipe_valid && go;
  end
  assign out_last  = out_tag[0] && pipe_valid;
  assign out_data  = result;

  for (genvar u = 0; u < PIXEL_UNITS; u++) begin : g_index
    assign out_index[u] = out_tag[7:1] | (out_tag[7] ? 7'(4 * u) : 7'(8 * u));
  end

endmodule
