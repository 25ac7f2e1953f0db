// Unit test of lfs_band_store: arbitration, bounded waits, landing timing and data.
`timescale 1ns/1ps
module tb_lfs_band_store;

  localparam int NUM_LANES = 4;
  localparam int LANE_BITS = 3;
  localparam int PORTS     = NUM_LANES + 1;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      wr_req = 1'b0;
  logic [7:0]                wr_slot = '0;
  logic [959:0]              wr_data = '0;
  logic                      wr_gnt;
  logic [NUM_LANES-1:0]      rd_req = '0;
  logic [NUM_LANES-1:0][7:0] rd_slot = '0;
  logic [NUM_LANES-1:0]      rd_gnt;
  logic [NUM_LANES-1:0]      rd_valid;
  logic [959:0]              rd_data;

  always #5 clk = !clk;

  lfs_band_store #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .wr_req   (wr_req),
    .wr_slot  (wr_slot),
    .wr_data  (wr_data),
    .wr_gnt   (wr_gnt),
    .rd_req   (rd_req),
    .rd_slot  (rd_slot),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // Every slot is written once, so each read has one known answer.
  logic [959:0] contents [256];
  int           slots_written = 0;
  int           failures = 0;
  int           break_check;
  int           reads_checked = 0;
  int           cycle = 0;
  int           wait_cycles [PORTS];
  int           longest_wait [PORTS];
  int           landing_lane [$];       // per cycle: lane whose read lands, or -1
  logic [7:0]   landing_slot [$];

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    failures++;
  endtask

  // Requests change on falling edges, the combinational grant is read one
  // step later in the same cycle, and the landing register is checked in
  // the cycle two after its grant.
  initial begin
    int landing_delay;
    logic [PORTS-1:0] last_grant;
    if (!$value$plusargs("BREAK=%d", break_check)) begin
      break_check = 0;
    end
    landing_delay = break_check == 1 ? 3 : 2;
    last_grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      wait_cycles[p] = 0;
      longest_wait[p] = 0;
    end
    repeat (3) @(negedge clk);
    if (rd_gnt != '0 || wr_gnt) begin
      fail("grant in reset");
    end
    rst = 1'b0;

    while (slots_written < 256 || reads_checked < 2000) begin
      logic [PORTS-1:0] request;
      logic [PORTS-1:0] grant;
      @(negedge clk);
      cycle++;
      if (last_grant[NUM_LANES]) begin
        contents[wr_slot] = wr_data;
        slots_written++;
        wr_req = 1'b0;
      end
      rd_req = rd_req & ~last_grant[NUM_LANES-1:0];

      // LANDING CHECK
      if (landing_lane.size() >= landing_delay) begin
        int lane;
        lane = landing_lane[landing_lane.size() - landing_delay];
        for (int k = 0; k < NUM_LANES; k++) begin
          if (rd_valid[k] != (lane == k)) begin
            fail($sformatf("rd_valid[%0d] is %b, landing lane %0d", k, rd_valid[k], lane));
          end
        end
        if (lane >= 0) begin
          if (rd_data !== contents[landing_slot[landing_slot.size() - landing_delay]][959:0]) begin
            fail($sformatf("lane %0d read of slot %0d returned the wrong data", lane, landing_slot[landing_slot.size() - landing_delay]));
          end
          reads_checked++;
        end
      end

      // NEW REQUESTS
      // A request is held until granted; a free requester asks again at random.
      if (!wr_req && slots_written < 256 && $urandom_range(99) < 60) begin
        wr_req = 1'b1;
        wr_slot = 8'(slots_written);
        for (int w = 0; w < 30; w++) begin
          wr_data[32 * w +: 32] = $urandom;
        end
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        if (!rd_req[k] && slots_written > 0 && $urandom_range(99) < 70) begin
          rd_req[k] = 1'b1;
          rd_slot[k] = 8'($urandom_range(slots_written - 1));
        end
      end

      #1;
      request = {wr_req, rd_req};
      grant = {wr_gnt, rd_gnt};
      if ($countones(grant) > 1) begin
        fail($sformatf("grants %b", grant));
      end
      if ((grant & ~request) != '0) begin
        fail($sformatf("grant %b without request %b", grant, request));
      end
      if (request != '0 && grant == '0) begin
        fail("requests but no grant");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (request[p] && !grant[p]) begin
          wait_cycles[p]++;
          if (wait_cycles[p] > longest_wait[p]) begin
            longest_wait[p] = wait_cycles[p];
          end
        end else begin
          wait_cycles[p] = 0;
        end
      end

      landing_lane.push_back(-1);
      landing_slot.push_back(8'd0);
      for (int k = 0; k < NUM_LANES; k++) begin
        if (rd_gnt[k]) begin
          landing_lane[landing_lane.size() - 1] = k;
          landing_slot[landing_slot.size() - 1] = rd_slot[k];
        end
      end

      // the granted requests are dropped at the next falling edge
      last_grant = grant;

      if (cycle > 200000) begin
        fail("time-out");
        break;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (longest_wait[p] > NUM_LANES) begin
        fail($sformatf("requester %0d waited %0d cycles", p, longest_wait[p]));
      end
    end
    $display("%0d slots written, %0d reads checked, longest waits %p", slots_written, reads_checked, longest_wait);
    if (failures == 0) begin
      $display("tb_lfs_band_store: 1 passed, 0 failed");
    end else begin
      $display("tb_lfs_band_store: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
