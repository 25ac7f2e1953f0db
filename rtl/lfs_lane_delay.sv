// Fixed-length delay line that advances with a pipeline enable.
module lfs_lane_delay #(
  parameter int WIDTH   = 1,
  parameter int DEPTH   = 1,
  parameter bit CONTROL = 1'b0     // ungated, cleared by reset
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic             any      // some stage holds a nonzero word
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  if (CONTROL) begin : g_control
    always_ff @(posedge clk) begin
      if (rst) begin
        stage <= '0;
      end else if (en) begin
        stage[0] <= d;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end
  end else begin : g_data
    logic gated_clk;

    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (en || rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stage[0] <= d;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q   = stage[DEPTH-1];
  assign any = |stage;

endmodule
