// Band store: eight banks read and written as one, with a shared landing register.
module lfs_band_store #(
  parameter int NUM_LANES = 2,
  parameter int LANE_BITS = 3
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // ingest write port
  input  logic                              wr_req,
  input  logic [7:0]                        wr_slot,
  input  logic [959:0]                      wr_data,
  output logic                              wr_gnt,

  // lane read ports
  input  logic [NUM_LANES-1:0]              rd_req,
  input  logic [NUM_LANES-1:0][7:0]         rd_slot,
  output logic [NUM_LANES-1:0]              rd_gnt,
  output logic [NUM_LANES-1:0]              rd_valid,
  output logic [959:0]                      rd_data
);

  localparam int PORTS = NUM_LANES + 1;
  localparam int WRITE_PORT = NUM_LANES;

  // ARBITER
  // Round robin over the lanes and the ingest write, so a write waits
  // no more than NUM_LANES cycles.
  logic [PORTS-1:0] request;
  logic [PORTS-1:0] above_last;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] pick_from;
  logic [PORTS-1:0] grant;
  logic             access;

  assign request   = rst ? '0 : {wr_req, rd_req};
  assign masked    = request & above_last;
  assign pick_from = masked != '0 ? masked : request;
  assign grant     = pick_from & (~pick_from + 1'b1);
  assign access    = request != '0;

  assign rd_gnt = grant[NUM_LANES-1:0];
  assign wr_gnt = grant[WRITE_PORT];

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
    end else if (access) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

  // BANKS
  logic [7:0]             address;
  logic [7:0][127:0]      bank_read;

  always_comb begin
    address = wr_gnt ? wr_slot : 8'd0;
    for (int k = 0; k < NUM_LANES; k++) begin
      address = address | (grant[k] ? rd_slot[k] : 8'd0);
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_bank
    lfs_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (access),
      .write      (wr_gnt),
      .address    (address),
      .write_data ({8'd0, wr_data[120 * r +: 120]}),
      .read_data  (bank_read[r])
    );
  end

  // LANDING REGISTER
  // Loaded in the cycle after every read and never held by the stall, so
  // the lane that asked takes it exactly two cycles after its grant.
  logic                 read_q;
  logic [LANE_BITS-1:0] read_lane_q;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 land_valid;
  logic [LANE_BITS-1:0] land_lane;
  logic                 land_clk;

  always_comb begin
    grant_lane = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (grant[k]) begin
        grant_lane = LANE_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q      <= 1'b0;
      read_lane_q <= '0;
      land_valid  <= 1'b0;
      land_lane   <= '0;
    end else begin
      read_q      <= access && !wr_gnt;
      read_lane_q <= grant_lane;
      land_valid  <= read_q;
      land_lane   <= read_lane_q;
    end
  end

  lfs_clock_gate u_land_gate (
    .clk       (clk),
    .enable    (read_q || rst),
    .scan_en   (scan_en),
    .gated_clk (land_clk)
  );

  always_ff @(posedge land_clk) begin
    for (int r = 0; r < 8; r++) begin
      rd_data[120 * r +: 120] <= bank_read[r][119:0];
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_valid
    assign rd_valid[k] = land_valid && land_lane == k;
  end

endmodule
