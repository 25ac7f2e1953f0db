// Unit test of lfs_regs: every AXI4-Lite ordering and collision case, strobes, W1C and resets.
`timescale 1ns/1ps
module tb_lfs_regs #(
  parameter int NUM_LANES = 1
);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        port_open = 1'b0;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [2:0]  sharpness;
  logic [1:0]  damping_minus_3;
  logic        clear_sample_error;
  logic        clear_param_error;
  logic        sample_error = 1'b0;
  logic        param_error = 1'b0;
  logic        resync = 1'b0;
  logic        busy = 1'b0;
  logic [31:0] blocks = '0;
  logic [31:0] stalls = '0;
  logic [31:0] segments = '0;

  always #10 clk = !clk;

  lfs_regs #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .axil_clk           (clk),
    .rst                (rst),
    .port_open          (port_open),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (wready),
    .s_axil_bresp       (bresp),
    .s_axil_bvalid      (bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (rready),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .sharpness          (sharpness),
    .damping_minus_3    (damping_minus_3),
    .clear_sample_error (clear_sample_error),
    .clear_param_error  (clear_param_error),
    .sample_error       (sample_error),
    .param_error        (param_error),
    .resync             (resync),
    .busy               (busy),
    .blocks             (blocks),
    .stalls             (stalls),
    .segments           (segments)
  );

  // Inputs change and outputs are checked on falling edges, so what is
  // seen at a falling edge is what the next rising edge takes.
  int failures = 0;
  int checks = 0;
  int break_check;

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      failures++;
    end
  endtask

  task automatic expect_idle(input string where);
    check(awready && wready && arready && !bvalid && !rvalid, {where, ": slave not idle"});
  endtask

  // AW and W offered together and held until taken, then B taken at once.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    bready  = 1'b1;
    while (!(awready && wready)) begin
      tick();
    end
    tick();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid) begin
      tick();
    end
    tick();
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!arready) begin
      tick();
    end
    tick();
    arvalid = 1'b0;
    while (!rvalid) begin
      tick();
    end
    data = rdata;
    check(rresp == 2'b00, "RRESP not OKAY");
    tick();
    rready = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("BREAK=%d", break_check)) begin
      break_check = 0;
    end

    // RESET
    // Valid held high across the reset: nothing is taken while closed.
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    awaddr  = 12'h004;
    araddr  = 12'h000;
    wdata   = 32'hFFFF_FFFF;
    wstrb   = 4'hF;
    repeat (4) begin
      tick();
      check(!awready && !wready && !arready && !bvalid && !rvalid, "ready or valid in reset");
    end
    rst = 1'b0;
    tick();
    check(!awready && !wready && !arready, "ready while the port is still closed");
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    port_open = 1'b1;
    tick();
    expect_idle("after reset");
    check(frame_width == 0 && frame_height == 0 && sharpness == 0 && damping_minus_3 == 0, "registers not cleared");

    // AW FIRST
    awaddr  = 12'h004;
    awvalid = 1'b1;
    tick();                                   // AW taken on this edge
    awvalid = 1'b0;
    check(!awready && wready && !bvalid, "AW first: held address");
    tick();
    tick();
    wdata  = 32'h0123_0456;
    wstrb  = 4'hF;
    wvalid = 1'b1;
    tick();                                   // W taken, the slave holds both
    wvalid = 1'b0;
    check(!bvalid && !awready && !wready, "AW first: BVALID on the edge that took W");
    check(frame_width == 12'h000, "AW first: write before the BVALID edge");
    tick();                                   // write and BVALID on this edge
    check(bvalid && bresp == 2'b00, "AW first: BVALID not on the edge after");
    check(frame_width == 12'h456 && frame_height == 12'h123, "AW first: write not done on the BVALID edge");
    check(!awready && !wready, "AW first: ready before the B handshake");
    tick();
    check(bvalid, "AW first: BVALID dropped without BREADY");
    bready = 1'b1;
    tick();                                   // B taken
    bready = 1'b0;
    check(!bvalid && awready && wready, "AW first: not ready after the B handshake");

    // W FIRST
    wdata  = 32'h0000_0305;
    wstrb  = 4'hF;
    wvalid = 1'b1;
    awaddr = 12'h008;
    tick();
    wvalid = 1'b0;
    check(awready && !wready && !bvalid, "W first: held data");
    tick();
    awvalid = 1'b1;
    tick();
    awvalid = 1'b0;
    check(!bvalid && sharpness == 3'd0, "W first: early response");
    tick();
    check(bvalid && sharpness == 3'd5 && damping_minus_3 == 2'd3, "W first: no write on the BVALID edge");
    bready = 1'b1;
    tick();
    bready = 1'b0;
    expect_idle("W first");

    // TOGETHER, RESPONSE HELD
    // While BVALID waits for BREADY, no new AW or W is taken.
    awaddr  = 12'h008;
    awvalid = 1'b1;
    wdata   = 32'h0000_0102;
    wvalid  = 1'b1;
    tick();
    check(!awready && !wready, "together: ready after both were taken");
    tick();
    check(bvalid && sharpness == 3'd2 && damping_minus_3 == 2'd1, "together: BVALID or write missing");
    wdata = 32'h0000_0007;
    repeat (3) begin
      tick();
      check(bvalid && !awready && !wready, "together: next request taken before the B handshake");
    end
    check(sharpness == 3'd2, "together: second write taken early");
    bready = 1'b1;
    tick();
    bready = 1'b0;
    check(awready && wready, "together: not ready after the B handshake");
    tick();                                   // second write taken now
    awvalid = 1'b0;
    wvalid  = 1'b0;
    tick();
    check(bvalid && sharpness == 3'd7, "together: second write lost");
    bready = 1'b1;
    tick();
    bready = 1'b0;
    expect_idle("together");

    // READ TIMING
    blocks  = 32'hCAFE_0001;
    araddr  = 12'h010;
    arvalid = 1'b1;
    tick();                                   // AR taken
    arvalid = 1'b0;
    check(!rvalid && !arready, "read: RVALID on the AR edge or AR still ready");
    blocks = 32'hCAFE_0002;                   // value before the RVALID edge
    tick();
    check(rvalid && rdata == 32'hCAFE_0002, "read: RVALID or RDATA wrong on the edge after AR");
    blocks = 32'hCAFE_0003;
    tick();
    check(rvalid && rdata == 32'hCAFE_0002 && !arready, "read: data not held until RREADY");
    rready = 1'b1;
    tick();
    rready = 1'b0;
    check(!rvalid && arready, "read: not ready after the R handshake");

    // READ AND WRITE OF ONE REGISTER
    // AR with AW and W: RVALID and BVALID rise on the same edge, old value.
    awaddr  = 12'h004;
    wdata   = 32'h0AAA_0BBB;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    araddr  = 12'h004;
    arvalid = 1'b1;
    rready  = 1'b1;
    tick();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    tick();
    check(bvalid && rvalid, "same edge: BVALID and RVALID not together");
    check(rdata == (break_check == 1 ? 32'h0AAA_0BBB : 32'h0123_0456), "same edge: read did not return the old value");
    tick();
    bready = 1'b0;
    rready = 1'b0;
    expect_idle("same edge");

    // AR one edge after the pair: RVALID after BVALID, new value.
    awaddr  = 12'h004;
    wdata   = 32'h0CCC_0DDD;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    tick();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    araddr  = 12'h004;
    arvalid = 1'b1;
    rready  = 1'b1;
    tick();
    arvalid = 1'b0;
    check(bvalid && !rvalid, "next edge: order of BVALID and RVALID");
    tick();
    check(rvalid && rdata == 32'h0CCC_0DDD, "next edge: read did not return the new value");
    tick();
    bready = 1'b0;
    rready = 1'b0;
    expect_idle("next edge");

    // BYTE STROBES
    write(12'h004, 32'h0111_0222, 4'b0101);
    check(frame_width == 12'hD22 && frame_height == 12'hC11, "strobes 0101 on FRAME_SIZE");
    write(12'h004, 32'h0333_0444, 4'b1010);
    check(frame_width == 12'h422 && frame_height == 12'h311, "strobes 1010 on FRAME_SIZE");
    write(12'h008, 32'hFFFF_FEFE, 4'b0010);
    check(sharpness == 3'd7 && damping_minus_3 == 2'd2, "strobe 0010 on FILTER");
    read(12'h004, value);
    check(value == 32'h0311_0422, "FRAME_SIZE read back");
    read(12'h008, value);
    check(value == 32'h0000_0207, "FILTER read back, reserved bits not zero");

    // UNMAPPED
    write(12'h020, 32'hFFFF_FFFF, 4'hF);
    write(12'h005, 32'hFFFF_FFFF, 4'hF);
    write(12'h000, 32'hFFFF_FFFF, 4'hF);
    check(frame_width == 12'h422 && sharpness == 3'd7 && damping_minus_3 == 2'd2, "write to an unmapped or RO address changed a register");
    read(12'h020, value);
    check(value == 32'd0, "unmapped 0x020 not zero");
    read(12'h005, value);
    check(value == 32'd0, "unaligned 0x005 not zero");
    read(12'hFFC, value);
    check(value == 32'd0, "unmapped 0xFFC not zero");

    // CONSTANTS AND CORE VALUES
    read(12'h000, value);
    check(value == 32'h4C46_5301, "ID");
    read(12'h01C, value);
    check(value == 32'(NUM_LANES), "CONFIG");
    sample_error = 1'b1;
    resync       = 1'b1;
    busy         = 1'b1;
    stalls       = 32'h1234_5678;
    segments     = 32'h0000_0042;
    read(12'h00C, value);
    check(value == 32'h0000_000D, "STATUS");
    read(12'h014, value);
    check(value == 32'h1234_5678, "STALLS");
    read(12'h018, value);
    check(value == 32'h0000_0042, "SEGMENTS");

    // W1C
    // The clear request rises with BVALID and lasts one cycle.
    awaddr  = 12'h00C;
    wdata   = 32'h0000_0003;
    wstrb   = 4'h1;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    tick();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    check(!clear_sample_error && !clear_param_error, "W1C: clear before the BVALID edge");
    tick();
    check(bvalid && clear_sample_error && clear_param_error, "W1C: no clear on the BVALID edge");
    tick();
    check(!clear_sample_error && !clear_param_error, "W1C: clear longer than one cycle");
    bready = 1'b0;
    write(12'h00C, 32'h0000_0002, 4'h1);
    check(!clear_sample_error, "W1C: bit 0 cleared by a zero");
    write(12'h00C, 32'h0000_0003, 4'h2);
    check(!clear_sample_error && !clear_param_error, "W1C: clear without strobe 0");

    // RESET IN A TRANSACTION
    // AW taken, W never comes; the reset drops it and clears the registers.
    awaddr  = 12'h004;
    awvalid = 1'b1;
    tick();
    awvalid = 1'b0;
    port_open = 1'b0;
    #1;
    check(!awready && !wready && !arready && !bvalid && !rvalid, "ports open after port_open fell");
    wvalid = 1'b1;
    wdata  = 32'h0FFF_0FFF;
    tick();
    rst = 1'b1;
    repeat (3) tick();
    check(frame_width == 0 && frame_height == 0 && sharpness == 0, "registers kept through the reset");
    wvalid = 1'b0;
    rst = 1'b0;
    tick();
    port_open = 1'b1;
    tick();
    expect_idle("after the second reset");
    repeat (3) tick();
    check(!bvalid, "BVALID for a write cut by the reset");
    write(12'h008, 32'h0000_0001, 4'hF);
    check(sharpness == 3'd1, "first write after the reset");

    $display("%0d checks", checks);
    if (failures == 0) begin
      $display("tb_lfs_regs: 1 passed, 0 failed");
    end else begin
      $display("tb_lfs_regs: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
