// AXI4-Lite protocol checks and register model of the Cooktown-LFS testbench.
module lfs_axil_checker (
  input logic        clk,
  input logic        rst_n,
  input logic [11:0] awaddr,
  input logic        awvalid,
  input logic        awready,
  input logic [31:0] wdata,
  input logic [3:0]  wstrb,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic [11:0] araddr,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h004;
  localparam logic [11:0] ADDR_FILTER = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_STALLS = 12'h014;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h018;
  localparam logic [11:0] ADDR_CONFIG = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C46_5301;
  localparam logic [31:0] FRAME_SIZE_FIELDS = 32'h0FFF_0FFF;
  localparam logic [31:0] FILTER_FIELDS = 32'h0000_0307;

  logic [31:0] frame_size;          // register model
  logic [31:0] filter;
  logic [31:0] config_value;
  bit          config_known;

  int   edges;
  bit   judged;                     // rst_n was low at an earlier edge
  logic rst_previous = 1'b1;        // rst_n at the previous edge
  bit   aw_held;
  bit   w_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int   write_edge;                 // edge on which the slave came to hold both halves, or -1
  bit   write_applied;
  bit   aw_arrived_first;
  bit   read_open;
  int   read_edge;
  logic [11:0] read_address;
  logic [32:0] read_expect;         // {known, value}
  bit   held_b;
  logic [1:0]  held_bresp;
  bit   held_r;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  int   last_write_effect_edge;
  logic [11:0] last_write_address;

  // Cases seen, for the register test's coverage checks
  int   writes_address_first;
  int   writes_data_first;
  int   writes_together;
  int   reads_old_same_edge;        // RVALID rose on the edge of the write to that register
  int   reads_new_next_edge;        // RVALID rose one edge later
  int   reads_checked;
  int   writes_checked;

  initial begin
    frame_size = '0;
    filter = '0;
    config_known = 0;
    edges = 0;
    judged = 0;
    clear_transfers();
    writes_address_first = 0;
    writes_data_first = 0;
    writes_together = 0;
    reads_old_same_edge = 0;
    reads_new_next_edge = 0;
    reads_checked = 0;
    writes_checked = 0;
    last_write_effect_edge = -10;
    last_write_address = '0;
  end

  function automatic void clear_transfers();
    aw_held = 0;
    w_held = 0;
    write_edge = -1;
    write_applied = 1;
    read_open = 0;
    read_edge = -1;
    held_b = 0;
    held_r = 0;
  endfunction

  task automatic fail(input string message);
    $error("BENCH FAIL AXI4-Lite: %s (edge %0d)", message, edges);
    $finish;
  endtask

  function automatic logic [32:0] model_value(input logic [11:0] address);
    case (address)
      ADDR_ID: return {1'b1, ID_VALUE};
      ADDR_FRAME_SIZE: return {1'b1, frame_size};
      ADDR_FILTER: return {1'b1, filter};
      ADDR_STATUS, ADDR_BLOCKS, ADDR_STALLS, ADDR_SEGMENTS: return {1'b0, 32'h0};
      ADDR_CONFIG: return {config_known, config_value};
      default: return {1'b1, 32'h0};
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe,
                                        input logic [31:0] fields);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value & fields;
  endfunction

  function automatic void apply_write();
    case (write_address)
      ADDR_FRAME_SIZE: frame_size = merge(frame_size, write_data, write_strobe, FRAME_SIZE_FIELDS);
      ADDR_FILTER: filter = merge(filter, write_data, write_strobe, FILTER_FIELDS);
      default: ;
    endcase
  endfunction

  // CHECKS AT EVERY EDGE
  // Values are sampled just before the edge, so a transfer seen here completes on this edge. The
  // first edge of a reset is an ordinary one, and the ports are closed from the second.
  always @(posedge clk) begin
    edges = edges + 1;
    if (judged) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        fail("unknown ready or valid output");
      end
    end

    if (judged && !rst_n && !rst_previous) begin
      // CLOSED PORTS
      if (awready || wready || arready || bvalid || rvalid) begin
        fail($sformatf("ready or valid output high during reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       awready, wready, arready, bvalid, rvalid));
      end
      frame_size = '0;
      filter = '0;
      clear_transfers();
    end else if (judged) begin
      // WRITE TAKES EFFECT ON THE BVALID EDGE
      if (write_edge >= 0 && !write_applied && edges == write_edge + 2) begin
        apply_write();
        write_applied = 1;
        last_write_effect_edge = write_edge + 1;
        last_write_address = write_address;
      end

      // READ DATA
      if (read_open && edges == read_edge + 1) begin
        if (rvalid) begin
          fail("RVALID on the edge of the AR handshake");
        end
        read_expect = model_value(read_address);
        if (last_write_effect_edge == read_edge && last_write_address == read_address
            && (read_address == ADDR_FRAME_SIZE || read_address == ADDR_FILTER)) begin
          reads_new_next_edge++;
        end
        if (write_edge >= 0 && !write_applied && write_edge + 1 == read_edge + 1 && write_address == read_address
            && (read_address == ADDR_FRAME_SIZE || read_address == ADDR_FILTER)) begin
          reads_old_same_edge++;
        end
      end
      if (read_open && edges == read_edge + 2) begin
        if (!rvalid) begin
          fail($sformatf("RVALID did not rise on the edge after the AR handshake (address %03h)", read_address));
        end
        if ($isunknown(rdata)) begin
          fail("unknown RDATA");
        end
        if (read_expect[32] && rdata !== read_expect[31:0]) begin
          fail($sformatf("read of %03h returned %08h, expected %08h", read_address, rdata, read_expect[31:0]));
        end
        if (read_address == ADDR_CONFIG && !config_known) begin
          config_value = rdata;
          config_known = 1;
        end
        reads_checked++;
      end

      // RESPONSE TIMING
      if (write_edge >= 0 && edges == write_edge + 1 && bvalid) begin
        fail("BVALID on the edge that completed the write request");
      end
      if (write_edge >= 0 && edges == write_edge + 2 && !bvalid) begin
        fail("BVALID did not rise on the edge after the write request was complete");
      end
      if (bvalid && !(aw_held && w_held)) begin
        fail("BVALID without a write");
      end
      if (rvalid && !read_open) begin
        fail("RVALID without a read");
      end
      if (bvalid && bresp !== 2'b00) begin
        fail($sformatf("BRESP %b", bresp));
      end
      if (rvalid && rresp !== 2'b00) begin
        fail($sformatf("RRESP %b", rresp));
      end

      // SLAVE HOLDS ITS RESPONSES
      if (held_b && !(bvalid && bresp === held_bresp)) begin
        fail("write response dropped or changed before BREADY");
      end
      if (held_r && !(rvalid && rdata === held_rdata && rresp === held_rresp)) begin
        fail("read data dropped or changed before RREADY");
      end

      // HANDSHAKES ON THIS EDGE
      if (awvalid && awready) begin
        if (aw_held) begin
          fail("AW accepted while a write is held");
        end
        aw_held = 1;
        write_address = awaddr;
        if (!w_held) begin
          aw_arrived_first = 1;
        end
      end
      if (wvalid && wready) begin
        if (w_held) begin
          fail("W accepted while a write is held");
        end
        w_held = 1;
        write_data = wdata;
        write_strobe = wstrb;
        if (!aw_held) begin
          aw_arrived_first = 0;
        end
      end
      if (aw_held && w_held && write_edge < 0) begin
        write_edge = edges;
        write_applied = 0;
        if (awvalid && awready && wvalid && wready) begin
          writes_together++;
        end else if (aw_arrived_first) begin
          writes_address_first++;
        end else begin
          writes_data_first++;
        end
      end
      if (bvalid && bready) begin
        if (edges < write_edge + 2) begin
          fail("B handshake before BVALID was due");
        end
        aw_held = 0;
        w_held = 0;
        write_edge = -1;
        writes_checked++;
      end
      if (rvalid && rready) begin
        read_open = 0;
      end
      if (arvalid && arready) begin
        if (read_open) begin
          fail("AR accepted while a read is open");
        end
        read_open = 1;
        read_edge = edges;
        read_address = araddr;
      end

      held_b = bvalid && !bready;
      held_bresp = bresp;
      held_r = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;

      // TRANSFERS DISCARDED BY THE RESET
      // A write taken on the first edge may have taken effect, and the reset clears the register anyway.
      // A read taken on it gets no response.
      if (!rst_n) begin
        frame_size = '0;
        filter = '0;
        clear_transfers();
      end
    end

    if (!rst_n) begin
      judged = 1;
    end
    rst_previous = rst_n;
  end

endmodule
