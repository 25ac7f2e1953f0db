// AXI4-Lite register slave on the AXI4-Lite clock.
module lfs_regs #(
  parameter int NUM_LANES = 1
) (
  input  logic        axil_clk,
  input  logic        rst,
  input  logic        port_open,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // configuration
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [2:0]  sharpness,
  output logic [1:0]  damping_minus_3,
  output logic        clear_sample_error,    // one AXI4-Lite cycle
  output logic        clear_param_error,

  // core status, read directly across the synchronous clocks
  input  logic        sample_error,
  input  logic        param_error,
  input  logic        resync,
  input  logic        busy,
  input  logic [31:0] blocks,
  input  logic [31:0] stalls,
  input  logic [31:0] segments
);

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] FRAME_SIZE_ADDRESS = 12'h004;
  localparam logic [11:0] FILTER_ADDRESS     = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] BLOCKS_ADDRESS     = 12'h010;
  localparam logic [11:0] STALLS_ADDRESS     = 12'h014;
  localparam logic [11:0] SEGMENTS_ADDRESS   = 12'h018;
  localparam logic [11:0] CONFIG_ADDRESS     = 12'h01C;

  // WRITE CHANNELS
  // The address is decoded as it is taken, and only the data bits that a
  // register field uses are held.
  logic        b_valid_q;
  logic        aw_held;
  logic        w_held;
  logic        write_frame_size;
  logic        write_filter;
  logic        write_status;
  logic [11:0] write_low;       // wdata[11:0]
  logic [11:0] write_high;      // wdata[27:16]
  logic [3:0]  write_strobe;
  logic        aw_taken;
  logic        w_taken;
  logic        b_taken;
  logic        perform;

  assign s_axil_awready = !aw_held && !b_valid_q && port_open;
  assign s_axil_wready  = !w_held && !b_valid_q && port_open;
  assign s_axil_bvalid  = b_valid_q && port_open;
  assign s_axil_bresp   = 2'b00;

  assign aw_taken = s_axil_awvalid && s_axil_awready;
  assign w_taken  = s_axil_wvalid && s_axil_wready;
  assign b_taken  = s_axil_bvalid && s_axil_bready;
  assign perform  = aw_held && w_held;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
    end else begin
      aw_held   <= (aw_held && !perform) || aw_taken;
      w_held    <= (w_held && !perform) || w_taken;
      b_valid_q <= (b_valid_q && !b_taken) || perform;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_taken) begin
      write_frame_size <= s_axil_awaddr == FRAME_SIZE_ADDRESS;
      write_filter     <= s_axil_awaddr == FILTER_ADDRESS;
      write_status     <= s_axil_awaddr == STATUS_ADDRESS;
    end
    if (w_taken) begin
      write_low    <= s_axil_wdata[11:0];
      write_high   <= s_axil_wdata[27:16];
      write_strobe <= s_axil_wstrb;
    end
  end

  // REGISTERS
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      frame_width        <= 12'd0;
      frame_height       <= 12'd0;
      sharpness          <= 3'd0;
      damping_minus_3    <= 2'd0;
      clear_sample_error <= 1'b0;
      clear_param_error  <= 1'b0;
    end else begin
      clear_sample_error <= perform && write_status && write_strobe[0] && write_low[0];
      clear_param_error  <= perform && write_status && write_strobe[0] && write_low[1];

      if (perform && write_frame_size) begin
        if (write_strobe[0]) begin
          frame_width[7:0] <= write_low[7:0];
        end
        if (write_strobe[1]) begin
          frame_width[11:8] <= write_low[11:8];
        end
        if (write_strobe[2]) begin
          frame_height[7:0] <= write_high[7:0];
        end
        if (write_strobe[3]) begin
          frame_height[11:8] <= write_high[11:8];
        end
      end

      if (perform && write_filter) begin
        if (write_strobe[0]) begin
          sharpness <= write_low[2:0];
        end
        if (write_strobe[1]) begin
          damping_minus_3 <= write_low[9:8];
        end
      end
    end
  end

  // READ CHANNELS
  // Mapped addresses are word aligned below 0x020, so the taken address
  // is held as a word index and a mapped flag.
  logic        r_valid_q;
  logic        ar_held;
  logic        read_mapped;
  logic [2:0]  read_index;
  logic        ar_taken;
  logic        r_taken;
  logic [31:0] read_value;

  assign s_axil_arready = !ar_held && !r_valid_q && port_open;
  assign s_axil_rvalid  = r_valid_q && port_open;
  assign s_axil_rresp   = 2'b00;

  assign ar_taken = s_axil_arvalid && s_axil_arready;
  assign r_taken  = s_axil_rvalid && s_axil_rready;

  always_comb begin
    read_value = 32'd0;
    if (read_mapped) begin
      case ({read_index, 2'b00})
        ID_ADDRESS[4:0]:         read_value = lfs_pkg::ID_VALUE;
        FRAME_SIZE_ADDRESS[4:0]: read_value = {4'd0, frame_height, 4'd0, frame_width};
        FILTER_ADDRESS[4:0]:     read_value = {22'd0, damping_minus_3, 5'd0, sharpness};
        STATUS_ADDRESS[4:0]:     read_value = {28'd0, busy, resync, param_error, sample_error};
        BLOCKS_ADDRESS[4:0]:     read_value = blocks;
        STALLS_ADDRESS[4:0]:     read_value = stalls;
        SEGMENTS_ADDRESS[4:0]:   read_value = segments;
        CONFIG_ADDRESS[4:0]:     read_value = 32'(NUM_LANES);
        default:                 read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      ar_held   <= 1'b0;
    end else begin
      ar_held   <= ar_taken;
      r_valid_q <= (r_valid_q && !r_taken) || ar_held;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (ar_taken) begin
      read_mapped <= s_axil_araddr[11:5] == 7'd0 && s_axil_araddr[1:0] == 2'd0;
      read_index  <= s_axil_araddr[4:2];
    end
    if (ar_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
