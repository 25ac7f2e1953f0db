// CDEF tap values and availability of one pixel, taken from its 5 x 5 neighbourhood.
module lfs_lane_taps (
  input  logic [4:0][4:0][9:0] around,      // [row + 2][column + 2] from the pixel
  input  logic [2:0][7:0]      direction,   // one-hot: primary, (dir + 2) & 7, (dir - 2) & 7
  input  logic [2:0]           row,         // pixel position inside its block
  input  logic [2:0]           column,
  input  logic                 luma,        // 8x8 block, else 4x4
  input  logic [8:0]           present,     // window blocks inside the frame
  output logic [9:0]           center,
  output logic [3:0][9:0]      pri_tap,
  output logic [3:0]           pri_avail,
  output logic [7:0][9:0]      sec_tap,
  output logic [7:0]           sec_avail
);

  // CDEF DIRECTIONS
  // Row and column offset of tap k along direction d.
  function automatic int offset_row(input logic [2:0] d, input int k);
    case (d)
      3'd0:    offset_row = -1 - k;
      3'd1:    offset_row = (k != 0) ? -1 : 0;
      3'd2:    offset_row = 0;
      3'd3:    offset_row = k;
      3'd4:    offset_row = 1 + k;
      default: offset_row = 1 + k;
    endcase
  endfunction

  function automatic int offset_column(input logic [2:0] d, input int k);
    case (d)
      3'd0,
      3'd1,
      3'd2,
      3'd3,
      3'd4:    offset_column = 1 + k;
      3'd5:    offset_column = k;
      3'd6:    offset_column = 0;
      default: offset_column = -k;
    endcase
  endfunction

  // A tap is available when it lies in a window block inside the frame.
  // Block rows and columns of the offsets -2..2 from the pixel:
  // 0 before the block, 1 inside, 2 after it.
  logic [4:0][1:0] row_block;
  logic [4:0][1:0] column_block;

  always_comb begin
    for (int o = 0; o < 5; o++) begin
      row_block[o]    = 2'd1;
      column_block[o] = 2'd1;
      if (o < 2 && row < 3'(2 - o)) begin
        row_block[o] = 2'd0;
      end
      if (o > 2 && row > (luma ? 3'd7 : 3'd3) - 3'(o - 2)) begin
        row_block[o] = 2'd2;
      end
      if (o < 2 && column < 3'(2 - o)) begin
        column_block[o] = 2'd0;
      end
      if (o > 2 && column > (luma ? 3'd7 : 3'd3) - 3'(o - 2)) begin
        column_block[o] = 2'd2;
      end
    end
  end

  logic [4:0][4:0] grid;          // availability of the neighbourhood
  logic [11:0][9:0] value;
  logic [11:0]      avail;

  always_comb begin
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        grid[a][b] = present[3 * row_block[a] + column_block[b]];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      value[t] = '0;
      avail[t] = 1'b0;
      for (int d = 0; d < 8; d++) begin
        int k;
        int sign;
        int dy;
        int dx;

        k    = (t >> 1) & 1;
        sign = ((t & 1) != 0) ? -1 : 1;
        dy   = sign * offset_row(3'(d), k);
        dx   = sign * offset_column(3'(d), k);

        value[t] = value[t] | ({10{direction[t/4][d]}} & around[dy + 2][dx + 2]);
        avail[t] = avail[t] | (direction[t/4][d] & grid[dy + 2][dx + 2]);
      end
    end
  end

  assign center    = around[2][2];
  assign pri_tap   = value[3:0];
  assign pri_avail = avail[3:0];
  assign sec_tap   = value[11:4];
  assign sec_avail = avail[11:4];

endmodule
