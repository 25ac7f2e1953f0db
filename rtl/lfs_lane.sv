// Filter lane: deblocking and CDEF of one stitch block at a time.
module lfs_lane
  import lfs_pkg::*;
#(
  // Sizes come from the configuration's package. The top passes none, so
  // a hardened lane is built exactly as the package says; only the lane's
  // own unit bench sets them.
  parameter int LANE_BITS   = lfs_cfg_pkg::LANE_BITS,
  parameter int STORE_PAIRS = lfs_cfg_pkg::STORE_PAIRS,   // deblock store pairs, 1 or 2
  parameter int PIXEL_UNITS = lfs_cfg_pkg::PIXEL_UNITS,   // CDEF pixel units, 2 or 4
  parameter bit SHARED_LAND = lfs_cfg_pkg::SHARED_LAND,   // other lanes also read the band store
  parameter bit SPLIT_STALL = lfs_cfg_pkg::SPLIT_STALL,   // out_valid and rd_req leave before the stall term
  parameter int SCAN_CHAINS = lfs_cfg_pkg::LANE_SCAN_CHAINS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [LANE_BITS-1:0] lane_index,   // tied by the top
  input  logic                 stall_req,
  input  logic [2:0]           sharpness,
  input  logic [1:0]           damping_minus_3,
  output logic                 ready,
  output logic                 empty,
  input  logic                 issue_valid,
  input  logic [71:0]          issue_slot,
  input  logic [8:0]           issue_present,
  input  logic                 bcast_valid,
  input  logic [LANE_BITS-1:0] bcast_lane,
  input  logic [1:0]           bcast_index,
  input  logic [127:0]         bcast_word,
  output logic                 rd_req,
  output logic [7:0]           rd_slot,
  input  logic                 rd_gnt,
  input  logic                 rd_valid,
  input  logic [959:0]         rd_data,
  output logic                 out_valid,
  output logic [PIXEL_UNITS-1:0][6:0] out_index,
  output logic [PIXEL_UNITS-1:0][9:0] out_data,
  output logic                 out_last
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // STALL
  // The lane's own copy of the stall; every enable below is gated by it.
  // Under SPLIT_STALL it drives no output of the lane.
  logic stall_q;
  logic go;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_req;
    end
  end

  assign go = !stall_q;

  // FRAME VALUES
  // The core changes them only while every lane is empty, so the copy loads
  // in the cycle after an empty one and stays exact. It keeps the core-wide
  // wires off the filters' first stage, and the registered enable keeps the
  // long empty decode off the clock gate.
  logic [2:0] frame_sharpness;
  logic [1:0] frame_damping;
  logic       frame_load;
  logic       frame_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_load <= 1'b1;
    end else begin
      frame_load <= empty;
    end
  end

  lfs_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load || rst),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_sharpness <= sharpness;
    frame_damping   <= damping_minus_3;
  end

  // STAGE SIGNALS
  logic                      hp_active;
  logic [5:0]                hp_mode;
  logic                      hp_done;
  logic                      record_done;
  logic                      hp_feed;
  logic                      hp_valid;
  logic [3:0]                hp_index;
  logic                      ring_shift;
  logic [4:0]                hp_step;
  logic                      dir_ready;
  logic                      dir_now;
  logic                      cdef_start;
  logic                      cdef_active;
  logic [5:0]                cdef_count;
  logic                      ctrl_busy;
  logic                      front_active;
  logic [11:0][9:0]          hp_column;
  logic                      chroma_shift;
  logic [1:0][7:0][7:0][9:0] chroma_window;

  // LOAD
  logic                  load_busy;
  logic                  vp_start_ok;
  logic                  rows_free;
  logic                  vp_begin;
  logic                  vp_last;
  logic [1:0][21:0][9:0] luma_rows;
  logic [21:0][9:0]      luma_column;
  logic [1:0][9:0][9:0]  chroma_column;
  logic [1:0][9:0][9:0]  chroma_rows;
  logic [2:0][5:0]       luma_level;
  logic [2:0][1:0]       luma_size;
  logic [3:0][5:0]       chroma_level;
  logic [3:0][1:0]       chroma_size;
  logic                  vp_write;
  logic [3:0]            vp_write_index;
  logic                  vp_inflight;
  logic [12:0]           block_cdef;
  logic [8:0]            block_present;

  lfs_lane_load #(
    .LANE_BITS   (LANE_BITS),
    .SHARED_LAND (SHARED_LAND),
    .SPLIT_STALL (SPLIT_STALL)
  ) u_load (
    .clk            (clk),
    .lane_index     (lane_index),
    .rst            (rst),
    .scan_en        (scan_en),
    .go             (go),
    .busy           (load_busy),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_present  (issue_present),
    .bcast_valid    (bcast_valid),
    .bcast_lane     (bcast_lane),
    .bcast_index    (bcast_index),
    .bcast_word     (bcast_word),
    .rd_req         (rd_req),
    .rd_slot        (rd_slot),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .vp_start_ok    (vp_start_ok),
    .rows_free      (rows_free),
    .vp_begin       (vp_begin),
    .vp_last        (vp_last),
    .vp_write       (vp_write),
    .vp_write_index (vp_write_index),
    .vp_inflight    (vp_inflight),
    .hp_mode        (hp_mode),
    .hp_load        (hp_feed && go),
    .hp_step        (hp_step),
    .luma_column    (luma_column),
    .chroma_column  (chroma_column),
    .luma_rows      (luma_rows),
    .chroma_rows    (chroma_rows),
    .luma_level     (luma_level),
    .luma_size      (luma_size),
    .chroma_level   (chroma_level),
    .chroma_size    (chroma_size),
    .block_cdef     (block_cdef),
    .block_present  (block_present)
  );

  // SEQUENCING
  logic write_pair;
  logic read_pair;

  lfs_lane_ctrl #(
    .STORE_PAIRS (STORE_PAIRS),
    .PIXEL_UNITS (PIXEL_UNITS)
  ) u_ctrl (
    .clk          (clk),
    .rst          (rst),
    .go           (go),
    .vp_begin     (vp_begin),
    .vp_last      (vp_last),
    .vp_start_ok  (vp_start_ok),
    .rows_free    (rows_free),
    .hp_active    (hp_active),
    .hp_mode      (hp_mode),
    .hp_done      (hp_done),
    .record_done  (record_done),
    .hp_feed      (hp_feed),
    .hp_valid     (hp_valid),
    .hp_index     (hp_index),
    .ring_shift   (ring_shift),
    .hp_step      (hp_step),
    .dir_ready    (dir_ready),
    .dir_now      (dir_now),
    .cdef_start   (cdef_start),
    .cdef_active  (cdef_active),
    .cdef_count   (cdef_count),
    .write_pair   (write_pair),
    .read_pair    (read_pair),
    .busy         (ctrl_busy)
  );

  assign ready        = !load_busy;
  assign front_active = load_busy || vp_inflight || hp_active;

  // DEBLOCKING
  lfs_lane_luma u_luma (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .go             (go),
    .active         (front_active),
    .sharpness      (frame_sharpness),
    .rows           (luma_rows),
    .level          (luma_level),
    .size           (luma_size),
    .vp_write       (vp_write),
    .vp_write_index (vp_write_index),
    .hp_feed        (hp_feed),
    .next_column    (luma_column),
    .column         (hp_column)
  );

  lfs_lane_chroma u_chroma (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .go             (go),
    .active         (front_active),
    .sharpness      (frame_sharpness),
    .rows           (chroma_rows),
    .level          (chroma_level),
    .size           (chroma_size),
    .vp_write       (vp_write),
    .vp_write_index (vp_write_index),
    .ring_shift     (ring_shift),
    .cdef_shift     (chroma_shift),
    .next_column    (chroma_column),
    .window         (chroma_window)
  );

  // CDEF
  logic [STORE_PAIRS-1:0]            store_enable;
  logic [STORE_PAIRS-1:0]            store_write;
  logic [STORE_PAIRS-1:0][7:0]       store_address;
  logic [1:0][63:0]                  store_write_data;
  logic [STORE_PAIRS-1:0][1:0][63:0] store_read_data;
  logic                              cdef_busy;

  lfs_lane_cdef #(
    .STORE_PAIRS (STORE_PAIRS),
    .PIXEL_UNITS (PIXEL_UNITS),
    .SPLIT_STALL (SPLIT_STALL)
  ) u_cdef (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .go               (go),
    .damping_minus_3  (frame_damping),
    .hp_valid         (hp_valid),
    .hp_index         (hp_index),
    .hp_column        (hp_column),
    .hp_done          (hp_done),
    .record_done      (record_done),
    .block_cdef       (block_cdef),
    .block_present    (block_present),
    .cdef_start       (cdef_start),
    .cdef_active      (cdef_active),
    .cdef_count       (cdef_count),
    .dir_ready        (dir_ready),
    .dir_now          (dir_now),
    .chroma_shift     (chroma_shift),
    .chroma_window    (chroma_window),
    .write_pair       (write_pair),
    .read_pair        (read_pair),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .busy             (cdef_busy),
    .out_valid        (out_valid),
    .out_index        (out_index),
    .out_data         (out_data),
    .out_last         (out_last)
  );

  // DEBLOCK STORES
  // Pair p is stores 2p and 2p + 1; the layout finds them by these names.
  lfs_sram_256x64 u_dbs_0 (
    .clk        (clk),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address[0]),
    .write_data (store_write_data[0]),
    .read_data  (store_read_data[0][0])
  );

  lfs_sram_256x64 u_dbs_1 (
    .clk        (clk),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address[0]),
    .write_data (store_write_data[1]),
    .read_data  (store_read_data[0][1])
  );

  if (STORE_PAIRS == 2) begin : g_second_pair
    lfs_sram_256x64 u_dbs_2 (
      .clk        (clk),
      .enable     (store_enable[1]),
      .write      (store_write[1]),
      .address    (store_address[1]),
      .write_data (store_write_data[0]),
      .read_data  (store_read_data[1][0])
    );

    lfs_sram_256x64 u_dbs_3 (
      .clk        (clk),
      .enable     (store_enable[1]),
      .write      (store_write[1]),
      .address    (store_address[1]),
      .write_data (store_write_data[1]),
      .read_data  (store_read_data[1][1])
    );
  end

  assign empty = !load_busy && !vp_inflight && !ctrl_busy && !cdef_busy;

endmodule
