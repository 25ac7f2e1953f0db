// AXI4-Lite master of the Cooktown-LFS testbench, one transfer at a time per channel.
module lfs_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_EDGES = 2000;

  int edges;               // rising edges of clk so far
  int release_edge;        // first edge after the last reset release
  int first_aw_after_reset;
  int first_w_after_reset;
  int first_ar_after_reset;
  logic rst_previous = 1'b1;    // rst_n at the previous edge
  logic [4:0] reset_edge_taken;  // {AW, W, B, AR, R} taken on the first edge of the last reset

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    edges = 0;
    release_edge = 0;
    reset_edge_taken = '0;
  end

  // EDGE COUNT AND REOPEN TIMES
  always @(posedge clk) begin
    edges = edges + 1;
    if (!rst_n && rst_previous) begin
      reset_edge_taken = {awvalid && awready, wvalid && wready, bvalid && bready, arvalid && arready, rvalid && rready};
    end
    rst_previous = rst_n;
    if (rst_n && edges == release_edge) begin
      first_aw_after_reset = -1;
      first_w_after_reset = -1;
      first_ar_after_reset = -1;
    end
    if (rst_n && edges >= release_edge) begin
      if (awvalid && awready && first_aw_after_reset < 0) begin
        first_aw_after_reset = edges - release_edge;
      end
      if (wvalid && wready && first_w_after_reset < 0) begin
        first_w_after_reset = edges - release_edge;
      end
      if (arvalid && arready && first_ar_after_reset < 0) begin
        first_ar_after_reset = edges - release_edge;
      end
    end
  end

  always @(posedge rst_n) begin
    release_edge = edges + 1;
  end

  task automatic timeout(input string channel);
    $error("BENCH FAIL AXI4-Lite %s handshake timed out after %0d edges", channel, TIMEOUT_EDGES);
    $finish;
  endtask

  // CHANNEL DRIVERS
  // Pins change on the falling edge and handshakes are seen on the rising edge, so no assignment races the slave.
  task automatic send_address(input logic [11:0] address, input int delay);
    int waited;
    repeat (delay) @(posedge clk);
    @(negedge clk);
    awaddr = address;
    awvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_EDGES) timeout("AW");
    end while (!awready);
    @(negedge clk);
    awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    int waited;
    repeat (delay) @(posedge clk);
    @(negedge clk);
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_EDGES) timeout("W");
    end while (!wready);
    @(negedge clk);
    wvalid = 1'b0;
  endtask

  // A delay of 0 keeps BREADY high ahead of BVALID; n > 0 holds it low for n edges of BVALID.
  task automatic take_response(input int delay);
    int waited;
    waited = 0;
    if (delay > 0) begin
      @(negedge clk);
      bready = 1'b0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > TIMEOUT_EDGES) timeout("B");
      end while (!bvalid);
      repeat (delay - 1) @(posedge clk);
    end
    @(negedge clk);
    bready = 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_EDGES) timeout("B");
    end while (!bvalid);
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic send_read_address(input logic [11:0] address, input int delay);
    int waited;
    repeat (delay) @(posedge clk);
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_EDGES) timeout("AR");
    end while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
  endtask

  task automatic take_read_data(input int delay, output logic [31:0] data);
    int waited;
    waited = 0;
    if (delay > 0) begin
      @(negedge clk);
      rready = 1'b0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > TIMEOUT_EDGES) timeout("R");
      end while (!rvalid);
      repeat (delay - 1) @(posedge clk);
    end
    @(negedge clk);
    rready = 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_EDGES) timeout("R");
    end while (!rvalid);
    data = rdata;
    @(negedge clk);
    rready = 1'b0;
  endtask

  // TRANSACTIONS
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
      take_response(response_delay);
    join
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input int address_delay = 0, input int data_delay = 0);
    logic [31:0] value;
    fork
      send_read_address(address, address_delay);
      take_read_data(data_delay, value);
    join
    data = value;
  endtask

  // A second write whose AW and W wait on the bus while the first response is held back.
  task automatic write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                            input int response_delay);
    fork
      begin
        send_address(address, 0);
        send_address(address, 0);
      end
      begin
        send_data(first, 4'hF, 0);
        send_data(second, 4'hF, 0);
      end
      begin
        take_response(response_delay);
        take_response(0);
      end
    join
  endtask

  // A second read request that waits on the bus while the first read data is held back.
  task automatic read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                           input int data_delay, output logic [31:0] first, output logic [31:0] second);
    logic [31:0] value0;
    logic [31:0] value1;
    fork
      begin
        send_read_address(first_address, 0);
        send_read_address(second_address, 0);
      end
      begin
        take_read_data(data_delay, value0);
        take_read_data(0, value1);
      end
    join
    first = value0;
    second = value1;
  endtask

  // PARTIAL TRANSFERS AROUND A RESET
  task automatic leave_write_open(input logic [11:0] address);
    send_address(address, 0);
  endtask

  task automatic leave_read_open(input logic [11:0] address);
    rready = 1'b0;
    send_read_address(address, 0);
  endtask

  // Called between edges, together with the reset.
  task automatic present_all(input logic [11:0] write_address, input logic [31:0] data, input logic [11:0] read_address);
    awaddr = write_address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    araddr = read_address;
    arvalid = 1'b1;
    rready = 1'b1;
  endtask

  function automatic string reset_edge_names();
    string names;
    names = "";
    if (reset_edge_taken[4]) names = {names, " AW"};
    if (reset_edge_taken[3]) names = {names, " W"};
    if (reset_edge_taken[2]) names = {names, " B"};
    if (reset_edge_taken[1]) names = {names, " AR"};
    if (reset_edge_taken[0]) names = {names, " R"};
    if (names == "") names = " none";
    return names;
  endfunction

  // Transfers left by present_all. One taken on the first edge of the reset is discarded by it, and
  // the same request stays offered as a new one.
  task automatic complete_all(output logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int waited;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    waited = 0;
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_EDGES) timeout("after reset");
      aw_done |= awvalid && awready;
      w_done |= wvalid && wready;
      b_done |= bvalid && bready;
      ar_done |= arvalid && arready;
      if (rvalid && rready) begin
        data = rdata;
        r_done = 1;
      end
      @(negedge clk);
      awvalid = awvalid && !aw_done;
      wvalid = wvalid && !w_done;
      bready = bready && !b_done;
      arvalid = arvalid && !ar_done;
      rready = rready && !r_done;
    end
  endtask

endmodule
