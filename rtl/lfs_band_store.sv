// Band store: eight banks read and written as one, with a shared landing register.
module lfs_band_store #(
  parameter int NUM_LANES   = 1,
  parameter bit SPLIT_STALL = 1'b0   // the lanes' requests come before the stall term
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              stall_req,

  // ingest write port, never held
  input  logic                              wr_req,
  input  logic [7:0]                        wr_slot,
  input  logic [959:0]                      wr_data,

  // lane read ports
  input  logic [NUM_LANES-1:0]              rd_req,
  input  logic [NUM_LANES-1:0][7:0]         rd_slot,
  output logic [NUM_LANES-1:0]              rd_gnt,
  output logic [NUM_LANES-1:0]              rd_valid,
  output logic [959:0]                      rd_data
);

  // STALL
  // Under SPLIT_STALL the lanes send their requests without their stall
  // term, and the arbiter applies its own copy of the stall, loaded like
  // every other copy and so equal to the lanes' own in every cycle. It
  // stands beside the arbiter, so no path runs from one lane's stall copy
  // through the arbiter into the other lane.
  logic [NUM_LANES-1:0] request;

  if (SPLIT_STALL) begin : g_read_stall
    logic stall_q;

    always_ff @(posedge clk) begin
      stall_q <= rst ? 1'b0 : stall_req;
    end

    assign request = stall_q ? '0 : rd_req;
  end else begin : g_lane_stall
    assign request = rd_req;
  end

  // ARBITER
  // The ingest write always goes first. It comes at most once in four
  // cycles, so a read waits for it one cycle at most, and the lanes share
  // the remaining cycles in turn.
  logic [NUM_LANES-1:0] read_grant;

  if (NUM_LANES == 1) begin : g_single
    assign read_grant = request;
  end else begin : g_turns
    logic [NUM_LANES-1:0] above_last;
    logic [NUM_LANES-1:0] masked;
    logic [NUM_LANES-1:0] pick_from;

    assign masked     = request & above_last;
    assign pick_from  = masked != '0 ? masked : request;
    assign read_grant = pick_from & (~pick_from + 1'b1);

    always_ff @(posedge clk) begin
      if (rst) begin
        above_last <= '0;
      end else if (rd_gnt != '0) begin
        above_last <= ~((rd_gnt << 1) - 1'b1);
      end
    end
  end

  assign rd_gnt = wr_req ? '0 : read_grant;

  // BANKS
  logic               access;
  logic [7:0]         address;
  logic [7:0][127:0]  bank_read;

  assign access = wr_req || request != '0;

  always_comb begin
    address = wr_req ? wr_slot : 8'd0;
    for (int k = 0; k < NUM_LANES; k++) begin
      address = address | (rd_gnt[k] ? rd_slot[k] : 8'd0);
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_bank
    lfs_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (access),
      .write      (wr_req),
      .address    (address),
      .write_data ({8'd0, wr_data[120 * r +: 120]}),
      .read_data  (bank_read[r])
    );
  end

  // LANDING REGISTER
  // Loaded in the cycle after every read and never held by the stall, so
  // the lane that asked takes it exactly two cycles after its grant. It
  // keeps the word until the next read lands, and a single lane takes the
  // last block of a row from here.
  logic [NUM_LANES-1:0] read_q;
  logic                 land_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q   <= '0;
      rd_valid <= '0;
    end else begin
      read_q   <= rd_gnt;
      rd_valid <= read_q;
    end
  end

  lfs_clock_gate u_land_gate (
    .clk       (clk),
    .enable    (read_q != '0 || rst),
    .scan_en   (scan_en),
    .gated_clk (land_clk)
  );

  always_ff @(posedge land_clk) begin
    for (int r = 0; r < 8; r++) begin
      rd_data[120 * r +: 120] <= bank_read[r][119:0];
    end
  end

endmodule
