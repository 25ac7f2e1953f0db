// Cooktown-LFS loop filter stitcher.
module cooktown_lfs
  import lfs_cfg_pkg::*;
(
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic [255:0] s_smp_tdata,
  input  logic         s_smp_tuser,
  input  logic         s_smp_tlast,
  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,

  input  logic [63:0]  s_par_tdata,
  input  logic         s_par_tuser,
  input  logic         s_par_tlast,
  input  logic         s_par_tvalid,
  output logic         s_par_tready,

  output logic [255:0] m_out_tdata,
  output logic [31:0]  m_out_tuser,
  output logic         m_out_tlast,
  output logic         m_out_tvalid,
  input  logic         m_out_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SIZES
  // Every size comes from the configuration's package (lfs_cfg_pkg), which
  // the configuration's file list names. The lanes take no parameter from
  // here, so a lane hardened on its own is the lane placed here.

  // LEGAL SIZES
  if (LANE_BITS != (NUM_LANES > 1 ? $clog2(NUM_LANES) : 1)) begin : g_bad_lane_bits
    $error("LANE_BITS does not fit NUM_LANES");
  end

  if (STORE_PAIRS * NUM_LANES != 2) begin : g_bad_store_pairs
    $error("the design keeps four deblock stores: STORE_PAIRS must be 2 / NUM_LANES");
  end

  if (SHARED_LAND != (NUM_LANES > 1)) begin : g_bad_shared_land
    $error("SHARED_LAND must be set exactly when several lanes read the landing register");
  end

  if (NUM_LANES < 1 || NUM_LANES > 2) begin : g_bad_lanes
    $error("NUM_LANES must be 1 or 2");
  end

  if (PIXEL_UNITS != 2 && PIXEL_UNITS != 4) begin : g_bad_pixel_units
    $error("PIXEL_UNITS must be 2 or 4");
  end

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // RESETS
  logic core_open;
  logic rst;
  logic axil_open;
  logic axil_rst;

  lfs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_open (core_open),
    .rst       (rst)
  );

  lfs_reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .port_open (axil_open),
    .rst       (axil_rst)
  );

  // INTERNAL NETS
  logic [11:0]                 frame_width;
  logic [11:0]                 frame_height;
  logic [2:0]                  filter_sharpness;
  logic [1:0]                  filter_damping;
  logic                        clear_sample_error;
  logic                        clear_param_error;
  logic                        sample_error;
  logic                        param_error;
  logic                        resync;
  logic [31:0]                 segments;
  logic [31:0]                 blocks;
  logic [31:0]                 stalls;
  logic [2:0]                  sharpness;
  logic [1:0]                  damping_minus_3;
  logic                        abort_segment;
  logic                        stall_req;

  logic                        first_valid;
  logic [15:0]                 first_number;
  logic                        smp_arriving;
  logic                        smp_error;
  logic                        smp_segment_error;
  logic                        smp_start;
  logic                        smp_drop;
  logic [9:0]                  lines;
  logic [9:0]                  write_ptr;
  logic [9:0]                  free_ptr;
  logic                        wr_req;
  logic [7:0]                  wr_slot;
  logic [959:0]                wr_data;

  logic                        header_valid;
  logic [63:0]                 header;
  logic                        header_last;
  logic                        par_arriving;
  logic                        par_error;
  logic                        par_segment_error;
  logic                        par_start;
  logic                        par_drop;
  logic [9:0]                  stitch_lines;
  logic                        record_ready;
  logic [5:0]                  record_ptr;
  logic                        skip;
  logic [5:0]                  skip_ptr;
  logic                        bcast_ready;

  logic                        issue_pending;
  logic                        issue_fire;
  logic [LANE_BITS-1:0]        issue_lane;
  logic [NUM_LANES-1:0]        issue_valid;
  logic [71:0]                 issue_slot;
  logic [8:0]                  issue_present;
  logic [23:0]                 issue_position;
  logic                        order_ready;

  logic                        bcast_valid;
  logic [LANE_BITS-1:0]        bcast_lane;
  logic [1:0]                  bcast_index;
  logic [127:0]                bcast_word;

  logic [NUM_LANES-1:0]        lane_ready;
  logic [NUM_LANES-1:0]        lane_empty;
  logic [NUM_LANES-1:0]        rd_req;
  logic [NUM_LANES-1:0][7:0]   rd_slot;
  logic [NUM_LANES-1:0]        rd_gnt;
  logic [NUM_LANES-1:0]        rd_valid;
  logic [959:0]                rd_data;
  logic [NUM_LANES-1:0]        out_valid;
  logic [NUM_LANES-1:0][PIXEL_UNITS-1:0][6:0] out_index;
  logic [NUM_LANES-1:0][PIXEL_UNITS-1:0][9:0] out_data;
  logic [NUM_LANES-1:0]        out_last;

  logic                        ingest_busy;
  logic                        bcast_busy;
  logic                        sched_busy;
  logic                        packer_busy;

  // INGEST
  lfs_ingest u_ingest (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .port_open         (core_open),
    .s_smp_tdata       (s_smp_tdata),
    .s_smp_tuser       (s_smp_tuser),
    .s_smp_tlast       (s_smp_tlast),
    .s_smp_tvalid      (s_smp_tvalid),
    .s_smp_tready      (s_smp_tready),
    .resync            (resync),
    .abort_segment     (abort_segment),
    .start             (smp_start),
    .start_lines       (lines),
    .drop              (smp_drop),
    .first_valid       (first_valid),
    .first_number      (first_number),
    .arriving          (smp_arriving),
    .error             (smp_error),
    .segment_error     (smp_segment_error),
    .free_ptr          (free_ptr),
    .write_ptr         (write_ptr),
    .wr_req            (wr_req),
    .wr_slot           (wr_slot),
    .wr_data           (wr_data),
    .busy              (ingest_busy)
  );

  // BAND STORE
  lfs_band_store #(
    .NUM_LANES   (NUM_LANES),
    .SPLIT_STALL (SPLIT_STALL)
  ) u_band (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stall_req (stall_req),
    .wr_req   (wr_req),
    .wr_slot  (wr_slot),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_slot  (rd_slot),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // SCHEDULER
  lfs_scheduler #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_sched (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall_req          (stall_req),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .filter_sharpness   (filter_sharpness),
    .filter_damping     (filter_damping),
    .clear_sample_error (clear_sample_error),
    .clear_param_error  (clear_param_error),
    .sample_error       (sample_error),
    .param_error        (param_error),
    .resync             (resync),
    .segments           (segments),
    .sharpness          (sharpness),
    .damping_minus_3    (damping_minus_3),
    .first_valid        (first_valid),
    .first_number       (first_number),
    .smp_arriving       (smp_arriving),
    .smp_error          (smp_error),
    .smp_segment_error  (smp_segment_error),
    .write_ptr          (write_ptr),
    .smp_start          (smp_start),
    .smp_drop           (smp_drop),
    .lines              (lines),
    .free_ptr           (free_ptr),
    .header_valid       (header_valid),
    .header             (header),
    .header_last        (header_last),
    .par_arriving       (par_arriving),
    .par_error          (par_error),
    .par_segment_error  (par_segment_error),
    .record_ready       (record_ready),
    .record_ptr         (record_ptr),
    .bcast_ready        (bcast_ready),
    .par_start          (par_start),
    .par_drop           (par_drop),
    .stitch_lines       (stitch_lines),
    .skip               (skip),
    .skip_ptr           (skip_ptr),
    .abort_segment      (abort_segment),
    .lane_ready         (lane_ready),
    .lane_empty         (lane_empty),
    .rd_gnt             (rd_gnt),
    .order_ready        (order_ready),
    .issue_pending      (issue_pending),
    .issue_fire         (issue_fire),
    .issue_lane         (issue_lane),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_present      (issue_present),
    .issue_position     (issue_position),
    .busy               (sched_busy)
  );

  // PARAMETER BROADCAST
  lfs_param_bcast #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) u_bcast (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_open          (core_open),
    .stall_req          (stall_req),
    .s_par_tdata        (s_par_tdata),
    .s_par_tuser        (s_par_tuser),
    .s_par_tlast        (s_par_tlast),
    .s_par_tvalid       (s_par_tvalid),
    .s_par_tready       (s_par_tready),
    .resync             (resync),
    .abort_segment      (abort_segment),
    .start              (par_start),
    .start_stitch_lines (stitch_lines),
    .drop               (par_drop),
    .header_valid       (header_valid),
    .header             (header),
    .header_last        (header_last),
    .arriving           (par_arriving),
    .error              (par_error),
    .segment_error      (par_segment_error),
    .record_ready       (record_ready),
    .record_ptr         (record_ptr),
    .skip               (skip),
    .skip_ptr           (skip_ptr),
    .issue_pending      (issue_pending),
    .issue_valid        (issue_fire),
    .issue_lane         (issue_lane),
    .issue_ready        (bcast_ready),
    .bcast_valid        (bcast_valid),
    .bcast_lane         (bcast_lane),
    .bcast_index        (bcast_index),
    .bcast_word         (bcast_word),
    .busy               (bcast_busy)
  );

  // LANES
  // The design keeps four deblock stores whatever the number of lanes. A
  // lane's index is a port, tied here, and its scan chains are stitched in
  // the layout.
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    lfs_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .scan_in         ('0),
      .scan_out        (),
      .lane_index      (LANE_BITS'(k)),
      .stall_req       (stall_req),
      .sharpness       (sharpness),
      .damping_minus_3 (damping_minus_3),
      .ready           (lane_ready[k]),
      .empty           (lane_empty[k]),
      .issue_valid     (issue_valid[k]),
      .issue_slot      (issue_slot),
      .issue_present   (issue_present),
      .bcast_valid     (bcast_valid),
      .bcast_lane      (bcast_lane),
      .bcast_index     (bcast_index),
      .bcast_word      (bcast_word),
      .rd_req          (rd_req[k]),
      .rd_slot         (rd_slot[k]),
      .rd_gnt          (rd_gnt[k]),
      .rd_valid        (rd_valid[k]),
      .rd_data         (rd_data),
      .out_valid       (out_valid[k]),
      .out_index       (out_index[k]),
      .out_data        (out_data[k]),
      .out_last        (out_last[k])
    );
  end

  // PACKER
  lfs_packer #(
    .NUM_LANES   (NUM_LANES),
    .LANE_BITS   (LANE_BITS),
    .PIXEL_UNITS (PIXEL_UNITS),
    .SPLIT_STALL (SPLIT_STALL)
  ) u_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_open      (core_open),
    .out_valid      (out_valid),
    .out_index      (out_index),
    .out_data       (out_data),
    .out_last       (out_last),
    .order_push     (issue_fire),
    .order_lane     (issue_lane),
    .order_position (issue_position),
    .order_ready    (order_ready),
    .stall_req      (stall_req),
    .m_out_tdata    (m_out_tdata),
    .m_out_tuser    (m_out_tuser),
    .m_out_tlast    (m_out_tlast),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (m_out_tready),
    .blocks         (blocks),
    .stalls         (stalls),
    .busy           (packer_busy)
  );

  // REGISTERS
  lfs_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .axil_clk           (axil_clk),
    .rst                (axil_rst),
    .port_open          (axil_open),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .sharpness          (filter_sharpness),
    .damping_minus_3    (filter_damping),
    .clear_sample_error (clear_sample_error),
    .clear_param_error  (clear_param_error),
    .sample_error       (sample_error),
    .param_error        (param_error),
    .resync             (resync),
    .busy               (ingest_busy || bcast_busy || sched_busy || packer_busy),
    .blocks             (blocks),
    .stalls             (stalls),
    .segments           (segments)
  );

endmodule
