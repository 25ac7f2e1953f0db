// AXI4-Lite register slave on the AXI4-Lite clock.
module lfs_regs #(
  parameter int NUM_LANES = 2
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
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        b_valid_q;
  logic        aw_held;
  logic        w_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_taken;
  logic        w_taken;
  logic        b_taken;
  logic        perform;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_valid_next;

  assign s_axil_awready = aw_ready_q && port_open;
  assign s_axil_wready  = w_ready_q && port_open;
  assign s_axil_bvalid  = b_valid_q && port_open;
  assign s_axil_bresp   = 2'b00;

  assign aw_taken = s_axil_awvalid && s_axil_awready;
  assign w_taken  = s_axil_wvalid && s_axil_wready;
  assign b_taken  = s_axil_bvalid && s_axil_bready;
  assign perform  = aw_held && w_held;

  assign aw_held_next = (aw_held && !perform) || aw_taken;
  assign w_held_next  = (w_held && !perform) || w_taken;
  assign b_valid_next = (b_valid_q && !b_taken) || perform;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      aw_ready_q   <= 1'b0;
      w_ready_q    <= 1'b0;
      b_valid_q    <= 1'b0;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      write_address <= 12'd0;
      write_data   <= 32'd0;
      write_strobe <= 4'd0;
    end else begin
      aw_held    <= aw_held_next;
      w_held     <= w_held_next;
      b_valid_q  <= b_valid_next;
      aw_ready_q <= !aw_held_next && !b_valid_next;
      w_ready_q  <= !w_held_next && !b_valid_next;
      if (aw_taken) begin
        write_address <= s_axil_awaddr;
      end
      if (w_taken) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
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
      clear_sample_error <= perform && write_address == STATUS_ADDRESS && write_strobe[0] && write_data[0];
      clear_param_error  <= perform && write_address == STATUS_ADDRESS && write_strobe[0] && write_data[1];

      if (perform && write_address == FRAME_SIZE_ADDRESS) begin
        if (write_strobe[0]) begin
          frame_width[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          frame_width[11:8] <= write_data[11:8];
        end
        if (write_strobe[2]) begin
          frame_height[7:0] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          frame_height[11:8] <= write_data[27:24];
        end
      end

      if (perform && write_address == FILTER_ADDRESS) begin
        if (write_strobe[0]) begin
          sharpness <= write_data[2:0];
        end
        if (write_strobe[1]) begin
          damping_minus_3 <= write_data[9:8];
        end
      end
    end
  end

  // READ CHANNELS
  logic        ar_ready_q;
  logic        r_valid_q;
  logic        ar_held;
  logic [11:0] read_address;
  logic        ar_taken;
  logic        r_taken;
  logic        ar_held_next;
  logic        r_valid_next;
  logic [31:0] read_value;

  assign s_axil_arready = ar_ready_q && port_open;
  assign s_axil_rvalid  = r_valid_q && port_open;
  assign s_axil_rresp   = 2'b00;

  assign ar_taken     = s_axil_arvalid && s_axil_arready;
  assign r_taken      = s_axil_rvalid && s_axil_rready;
  assign ar_held_next = ar_taken;
  assign r_valid_next = (r_valid_q && !r_taken) || ar_held;

  always_comb begin
    case (read_address)
      ID_ADDRESS:         read_value = lfs_pkg::ID_VALUE;
      FRAME_SIZE_ADDRESS: read_value = {4'd0, frame_height, 4'd0, frame_width};
      FILTER_ADDRESS:     read_value = {22'd0, damping_minus_3, 5'd0, sharpness};
      STATUS_ADDRESS:     read_value = {28'd0, busy, resync, param_error, sample_error};
      BLOCKS_ADDRESS:     read_value = blocks;
      STALLS_ADDRESS:     read_value = stalls;
      SEGMENTS_ADDRESS:   read_value = segments;
      CONFIG_ADDRESS:     read_value = 32'(NUM_LANES);
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      ar_ready_q   <= 1'b0;
      r_valid_q    <= 1'b0;
      ar_held      <= 1'b0;
      read_address <= 12'd0;
      s_axil_rdata <= 32'd0;
    end else begin
      ar_held    <= ar_held_next;
      r_valid_q  <= r_valid_next;
      ar_ready_q <= !ar_held_next && !r_valid_next;
      if (ar_taken) begin
        read_address <= s_axil_araddr;
      end
      if (ar_held) begin
        s_axil_rdata <= read_value;
      end
    end
  end

endmodule
