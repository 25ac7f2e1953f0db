// Two-entry input stage of a stream port, with a registered ready.
module lfs_stream_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             port_open,
  input  logic             in_valid,
  output logic             in_ready,    // to the pin, closed with the port
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,     // only while out_valid
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_index;
  logic             read_index;
  logic             push;
  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic             entry_0_clk;
  logic             entry_1_clk;

  // Both entries full is count 2, the only value with bit 1 set.
  assign in_ready = !count[1] && port_open;
  assign push     = in_valid && in_ready;

  // The write entry follows the read entry by the number held.
  assign write_index = read_index ^ count[0];

  assign out_valid = count != 2'd0;
  assign out_data  = read_index ? entry_1 : entry_0;

  always_comb begin
    count_next = count;
    if (push && !out_pop) begin
      count_next = count + 2'd1;
    end else if (!push && out_pop) begin
      count_next = count - 2'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 2'd0;
      read_index <= 1'b0;
    end else begin
      count <= count_next;
      if (out_pop) begin
        read_index <= !read_index;
      end
    end
  end

  // ENTRIES
  // The write entry is always empty, so it loads whenever the port is ready
  // and only the count looks at in_valid. This keeps the input pin a single
  // register away, off the clock gate enables.
  lfs_clock_gate u_gate_0 (
    .clk       (clk),
    .enable    ((in_ready && !write_index) || rst),
    .scan_en   (scan_en),
    .gated_clk (entry_0_clk)
  );

  lfs_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    ((in_ready && write_index) || rst),
    .scan_en   (scan_en),
    .gated_clk (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= in_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= in_data;
  end

endmodule
