// Luma deblocking filters and the 22 x 12 array between the vertical and horizontal pass.
module lfs_lane_luma
  import lfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  go,
  input  logic                  active,            // the filters hold or take data
  input  logic [2:0]            sharpness,
  input  logic [1:0][21:0][9:0] rows,              // row buffer rows 0 and 1
  input  logic [2:0][5:0]       level,             // edges 0, 4, 8
  input  logic [2:0][1:0]       size,
  input  logic                  vp_write,
  input  logic [3:0]            vp_write_index,
  input  logic                  hp_feed,           // rows rotate one position this cycle
  output logic [21:0][9:0]      next_column,       // array position 0, rows -7..14
  output logic [11:0][9:0]      column             // horizontal pass result, rows -2..9
);

  // Samples that an edge filter of each size code may change on either side
  function automatic int reach(input logic [1:0] code);
    case (code)
      2'd1:    reach = 2;
      2'd2:    reach = 3;
      2'd3:    reach = 6;
      default: reach = 0;
    endcase
  endfunction

  // Positions -2..9 across edges 0, 4 and 8 from the three filter outputs.
  // Real transform sizes never let two filters change the same sample, and
  // the middle filter passes through what it does not change.
  function automatic logic [11:0][9:0] combine(input logic [2:0][13:0][9:0] out,
                                               input logic [2:0][1:0]       code);
    for (int x = -2; x <= 9; x++) begin
      if (x >= -reach(code[0]) && x < reach(code[0])) begin
        combine[x+2] = out[0][x+7];
      end else if (x >= 8 - reach(code[2]) && x < 8 + reach(code[2])) begin
        combine[x+2] = out[2][x-1];
      end else begin
        combine[x+2] = out[1][x+3];
      end
    end
  endfunction

  logic [5:0][13:0][9:0]  unit_out;
  logic [2:0][1:0]        out_size;
  logic [11:0][9:0]       result_a;
  logic [11:0][9:0]       result_b;

  // FILTERS
  // Filter e takes edge 4e of row 0, filter 3 + e that of row 1. Edges 4
  // lie between 4-wide transforms inside the 8x8 block, where the only
  // filter is the 4-tap one; its mask and taps are the same for luma and
  // chroma, so these edges use the smaller chroma filter.
  for (genvar e = 0; e < 3; e++) begin : g_edge
    localparam bit WIDE = (e != 1);

    for (genvar half = 0; half < 2; half++) begin : g_row
      lfs_dbf_filter #(
        .LUMA (WIDE)
      ) u_unit (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .en        (go && active),
        .px_in     (rows[half][4*e +: 14]),
        .level     (level[e]),
        .size      (size[e]),
        .sharpness (sharpness),
        .px_out    (unit_out[3*half + e])
      );
    end
  end

  lfs_lane_delay #(
    .WIDTH (6),
    .DEPTH (DBF_LAT)
  ) u_size_delay (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (go && active),
    .d       (size),
    .q       (out_size),
    .any     ()
  );

  assign result_a = combine(unit_out[2:0], out_size);
  assign result_b = combine(unit_out[5:3], out_size);
  assign column   = result_a;

  // RESULT ARRAY
  // Rows -7..14; positions hold columns 0..9, -2, -1 at rest. A feed writes
  // rows 2p - 8 and 2p - 7 of pair p; rows -8 and 15 are not kept. The
  // horizontal pass rotates every row one position a step.
  logic [11:0] pair_clk;

  for (genvar p = 0; p < 12; p++) begin : g_pair
    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((vp_write && go && vp_write_index == 4'(p)) || (hp_feed && go) || rst),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[p])
    );
  end

  for (genvar r = 0; r < 22; r++) begin : g_row
    localparam int PAIR = (r + 1) / 2;

    logic [11:0][9:0] held;
    logic [11:0][9:0] result;

    assign result = (r % 2 == 1) ? result_a : result_b;

    // The clock gate decides whether the row moves; the data select only
    // tells a write from a rotation, so it stays off the stall path.
    always_ff @(posedge pair_clk[PAIR]) begin
      for (int pos = 0; pos < 12; pos++) begin
        if (vp_write) begin
          held[pos] <= result[(pos < 10) ? pos + 2 : pos - 10];
        end else begin
          held[pos] <= held[(pos + 1) % 12];
        end
      end
    end

    assign next_column[r] = held[0];
  end

endmodule
