// Chroma deblocking filters of both planes, working in place in one array per plane.
module lfs_lane_chroma
  import lfs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       go,
  input  logic                       active,
  input  logic [2:0]                 sharpness,
  input  logic [1:0][9:0][9:0]       rows,            // row buffer Cb and Cr row 0
  input  logic [3:0][5:0]            level,           // Cb edges 0, 4, then Cr edges 0, 4
  input  logic [3:0][1:0]            size,
  input  logic                       vp_write,
  input  logic [3:0]                 vp_write_index,  // 4 x block row + chroma row
  input  logic                       ring_shift,
  input  logic                       cdef_shift,
  output logic [1:0][9:0][9:0]       next_column,     // [plane] position 0, rows -3..6
  output logic [1:0][7:0][7:0][9:0]  window           // [plane][row + 2][position], rows -2..5
);

  // ARRAYS
  // Rows -3..6, positions 0..7 hold columns -2..5 at rest. The horizontal
  // pass turns each plane through row 0 of the row buffer and its two
  // filters, a ring of 9 + DBF_LAT stages, so after 9 + DBF_LAT shifts
  // every filtered column is back home. The CDEF stage then moves the
  // columns left, one for each output column.
  logic [1:0][9:0][7:0][9:0] array;     // [plane][row + 3][position]
  logic [3:0][13:0][9:0]     unit_in;
  logic [3:0][13:0][9:0]     unit_out;
  logic [1:0][7:0][9:0]      vp_result;  // [plane][position]
  logic [1:0][9:0][9:0]      hp_result;  // [plane][row + 3]
  logic                      shift;

  assign shift = (ring_shift || cdef_shift) && go;

  // FILTERS
  // Filter 2m + e of plane m takes edge 4e of a row, or of a column in the
  // horizontal pass; the line starts 7 samples before the edge.
  for (genvar m = 0; m < 2; m++) begin : g_plane
    for (genvar e = 0; e < 2; e++) begin : g_edge
      localparam int UNIT = 2*m + e;

      for (genvar k = 0; k < 14; k++) begin : g_tap
        localparam int SOURCE = 4*e - 4 + k;

        if (SOURCE >= 0 && SOURCE < 10) begin : g_inside
          assign unit_in[UNIT][k] = rows[m][SOURCE];
        end else begin : g_outside
          assign unit_in[UNIT][k] = 10'd0;
        end
      end

      lfs_dbf_filter #(
        .LUMA (1'b0)
      ) u_unit (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .en        (go && active),
        .px_in     (unit_in[UNIT]),
        .level     (level[UNIT]),
        .size      (size[UNIT]),
        .sharpness (sharpness),
        .px_out    (unit_out[UNIT])
      );
    end

    // Chroma filters change at most two samples on each side.
    for (genvar x = 0; x < 8; x++) begin : g_vp_result
      if (x < 4) begin : g_first
        assign vp_result[m][x] = unit_out[2*m][x + 5];
      end else begin : g_second
        assign vp_result[m][x] = unit_out[2*m + 1][x + 1];
      end
    end

    for (genvar r = 0; r < 10; r++) begin : g_hp_result
      if (r < 5) begin : g_first
        assign hp_result[m][r] = unit_out[2*m][r + 4];
      end else begin : g_second
        assign hp_result[m][r] = unit_out[2*m + 1][r];
      end
    end
  end

  // ROWS
  // Feed index q carries chroma row q - 4; rows -4 and 7 are not kept. The
  // data select tells a write from a shift; the clock gate decides. Feeds
  // that keep no row stay off the select, because the next block's first
  // feed meets the last column shift of the CDEF stage.
  logic row_write;

  assign row_write = vp_write && vp_write_index != 4'd0 && vp_write_index != 4'd11;

  for (genvar r = 0; r < 10; r++) begin : g_row
    logic row_clk;
    logic [1:0][7:0][9:0] held;

    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((vp_write && go && vp_write_index == 4'(r + 1)) || shift || rst),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int m = 0; m < 2; m++) begin
        for (int pos = 0; pos < 7; pos++) begin
          held[m][pos] <= row_write ? vp_result[m][pos] : held[m][pos+1];
        end
        held[m][7] <= row_write ? vp_result[m][7] : hp_result[m][r];
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_plane_out
      assign array[m][r]       = held[m];
      assign next_column[m][r] = held[m][0];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_window_plane
    for (genvar r = 0; r < 8; r++) begin : g_window_row
      assign window[m][r] = array[m][r + 1];
    end
  end

endmodule
