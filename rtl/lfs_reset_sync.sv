// Reset synchroniser that closes the ports one cycle before the logic enters reset.
module lfs_reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, active low
  output logic port_open,   // ports may complete transfers
  output logic rst          // synchronous reset of the domain's logic
);

  logic running_n;
  logic sync_rst;
  logic open_early;
  logic open_late;

  // ASYNCHRONOUS STAGES
  // The first stage presets and the second clears, so both QN outputs
  // carry the right polarity without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (running_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (running_n),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (sync_rst)
  );

  // SYNCHRONOUS COPIES
  // Assertion reaches the ports on a clock edge, and the logic one cycle
  // later. On release the logic leaves reset before the ports open.
  always_ff @(posedge clk) begin
    open_early <= !sync_rst;
    open_late  <= open_early;
  end

  assign port_open = open_early && open_late;
  assign rst       = !open_late;

endmodule
