// Scan shift testbench of the stitched cooktown_lfs netlist: every chain must pass its input through unchanged.
module cooktown_lfs_scan_tb;

  localparam int CHAINS = 16;
  localparam int AXIL_CHAIN = 15;
  localparam int DEPTH = 1 << 15;

  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         s_smp_tready;
  logic         s_par_tready;
  logic [255:0] m_out_tdata;
  logic [31:0]  m_out_tuser;
  logic         m_out_tlast;
  logic         m_out_tvalid;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;

  cooktown_lfs dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_smp_tdata    (256'h0),
    .s_smp_tuser    (1'b0),
    .s_smp_tlast    (1'b0),
    .s_smp_tvalid   (1'b0),
    .s_smp_tready   (s_smp_tready),
    .s_par_tdata    (64'h0),
    .s_par_tuser    (1'b0),
    .s_par_tlast    (1'b0),
    .s_par_tvalid   (1'b0),
    .s_par_tready   (s_par_tready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tuser    (m_out_tuser),
    .m_out_tlast    (m_out_tlast),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (1'b0),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns;
  int  longest;                          // longest chain that the run looks for
  bit  sent [CHAINS][DEPTH];
  bit  seen [CHAINS][DEPTH];
  logic seen_unknown [CHAINS][DEPTH];
  int  shifts [CHAINS];
  int  unsigned pattern [CHAINS];

  initial begin
    period_ns = 0.6734;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic bit next_bit(input int c);
    int unsigned value;
    value = pattern[c];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    pattern[c] = value;
    return value[0];
  endfunction

  // SHIFT
  // Each chain takes a new bit on the falling edge of its clock and is sampled on the rising edge.
  task automatic shift_chain(input int c);
    while (shifts[c] < longest + 256) begin
      if (c == AXIL_CHAIN) begin
        @(posedge axil_clk);
      end else begin
        @(posedge clk);
      end
      seen[c][shifts[c]] = scan_out[c] === 1'b1;
      seen_unknown[c][shifts[c]] = $isunknown(scan_out[c]);
      if (c == AXIL_CHAIN) begin
        @(negedge axil_clk);
      end else begin
        @(negedge clk);
      end
      shifts[c]++;
      sent[c][shifts[c]] = next_bit(c);
      scan_in[c] = sent[c][shifts[c]];
    end
  endtask

  // The chain length is the one delay at which the output repeats the input, or its inverse.
  function automatic int chain_length(input int c, output bit inverted);
    for (int length = 1; length <= longest; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1;
        for (int t = length; t < shifts[c] && match; t++) begin
          match = !seen_unknown[c][t] && (seen[c][t] ^ polarity[0]) == sent[c][t - length];
        end
        if (match) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin : main
    int length;
    bit inverted;
    int failures;
    longest = 4096;
    void'($value$plusargs("longest=%d", longest));
    if (longest + 257 > DEPTH) begin
      $error("BENCH FAIL +longest=%0d is beyond the record of %0d shifts", longest, DEPTH);
      $finish;
    end
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = 32'h1357_9BDF + 32'h0101_0101 * c;
      shifts[c] = 0;
      sent[c][0] = next_bit(c);
      scan_in[c] = sent[c][0];
    end

    for (int c = 0; c < CHAINS; c++) begin
      fork
        automatic int chain = c;
        shift_chain(chain);
      join_none
    end
    wait fork;

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_length(c, inverted);
      if (length < 0) begin
        $display("chain %0d: no length up to %0d passes the input through", c, longest);
        failures++;
      end else if (inverted) begin
        $display("chain %0d: %0d flip-flops, inverted", c, length);
      end else begin
        $display("chain %0d: %0d flip-flops", c, length);
      end
    end
    if (failures > 0) begin
      $error("BENCH FAIL %0d of %0d scan chains do not shift", failures, CHAINS);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
