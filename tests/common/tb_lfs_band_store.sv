// Unit test of lfs_band_store: write priority, bounded read waits, landing timing and data, the stall.
`timescale 1ns/1ps
module tb_lfs_band_store #(
  parameter int NUM_LANES       = 1,
  parameter bit SPLIT_STALL     = 1'b0,         // the lanes send their requests without the stall term
  parameter bit DUT_SPLIT_STALL = SPLIT_STALL   // differs only in the self-test
);

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      stall_req = 1'b0;
  logic                      stall_q;
  logic                      wr_req = 1'b0;
  logic [7:0]                wr_slot = '0;
  logic [959:0]              wr_data = '0;
  logic [NUM_LANES-1:0]      request = '0;     // the lanes' own, held until granted
  logic [NUM_LANES-1:0]      rd_req;
  logic [NUM_LANES-1:0][7:0] rd_slot = '0;
  logic [NUM_LANES-1:0]      rd_gnt;
  logic [NUM_LANES-1:0]      rd_valid;
  logic [959:0]              rd_data;

  always #5 clk = !clk;

  // LANE STALL
  // The lanes' stall copy, loaded like every other copy. A lane stops its
  // request with it, unless the store applies the stall itself.
  always_ff @(posedge clk) begin
    stall_q <= rst ? 1'b0 : stall_req;
  end

  assign rd_req = (SPLIT_STALL || !stall_q) ? request : '0;

  lfs_band_store #(
    .NUM_LANES   (NUM_LANES),
    .SPLIT_STALL (DUT_SPLIT_STALL)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .stall_req (stall_req),
    .wr_req   (wr_req),
    .wr_slot  (wr_slot),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_slot  (rd_slot),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // The SRAM enables, one a bank
  logic [7:0] bank_enable;

  for (genvar r = 0; r < 8; r++) begin : g_bank_enable
    assign bank_enable[r] = dut.g_bank[r].u_ram.enable;
  end

  // Every slot is written once before it is read, and later writes go
  // to slots that no read asks for, so each read has one known answer.
  logic [959:0] contents [256];
  int           slots_written = 0;
  int           failures = 0;
  int           break_check;
  int           reads_checked = 0;
  int           writes_seen = 0;
  int           stalled_cycles = 0;
  int           stalled_requests = 0;
  int           cycle = 0;
  int           wait_cycles [NUM_LANES];
  int           longest_wait [NUM_LANES];
  int           landing_lane [$];       // per cycle: lane whose read lands, or -1
  logic [959:0] landing_data [$];

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    failures++;
  endtask

  // Requests change on falling edges, the combinational grant is read one
  // step later in the same cycle, and the landing register is checked in
  // the cycle two after its grant. A write comes at most once in four
  // cycles, as the ingest sends one block per four beats.
  initial begin
    int landing_delay;
    int write_gap;
    int stall_percent;
    logic [NUM_LANES-1:0] last_grant;
    if (!$value$plusargs("BREAK=%d", break_check)) begin
      break_check = 0;
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 8;
    end
    landing_delay = break_check == 1 ? 3 : 2;
    last_grant = '0;
    write_gap = 0;
    for (int k = 0; k < NUM_LANES; k++) begin
      wait_cycles[k] = 0;
      longest_wait[k] = 0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    while (slots_written < 256 || reads_checked < 2000) begin
      logic [NUM_LANES-1:0] grant;
      @(negedge clk);
      cycle++;
      if (wr_req) begin
        contents[wr_slot] = wr_data;
        slots_written++;
      end
      request = request & ~last_grant;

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
          if (rd_data !== landing_data[landing_data.size() - landing_delay]) begin
            fail($sformatf("lane %0d read returned the wrong data", lane));
          end
          reads_checked++;
        end
      end

      // NEW REQUESTS
      // A write is a single cycle; a read is held until granted, and a
      // free lane asks again at random for a slot already written.
      write_gap++;
      wr_req = slots_written < 256 && write_gap >= 4 && $urandom_range(99) < 60;
      if (wr_req) begin
        write_gap = 0;
        wr_slot = 8'(slots_written);
        for (int w = 0; w < 30; w++) begin
          wr_data[32 * w +: 32] = $urandom;
        end
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        if (!request[k] && slots_written > 0 && $urandom_range(99) < 70) begin
          request[k] = 1'b1;
          rd_slot[k] = 8'($urandom_range(slots_written - 1));
        end
      end

      // Stalls come in bursts. A stalled lane keeps its request, and the
      // ingest write goes on.
      stall_req = $urandom_range(99) < (stall_req ? 70 : stall_percent);

      #1;
      grant = rd_gnt;
      if ($countones(grant) > 1) begin
        fail($sformatf("grants %b", grant));
      end
      if ((grant & ~rd_req) != '0) begin
        fail($sformatf("grant %b without request %b", grant, rd_req));
      end
      if (wr_req && grant != '0) begin
        fail("read granted beside a write");
      end
      if (!wr_req && !stall_q && rd_req != '0 && grant == '0) begin
        fail("read requests but no grant in a cycle without a write");
      end
      if (wr_req) begin
        writes_seen++;
      end

      // STALL CHECK
      if (stall_q) begin
        stalled_cycles++;
        stalled_requests += request != '0;
        if (grant != '0) begin
          fail($sformatf("read granted while the stall copy is set, grant %b", grant));
        end
        for (int r = 0; r < 8; r++) begin
          if (bank_enable[r] && !wr_req) begin
            fail($sformatf("bank %0d access without a write while the stall copy is set", r));
          end
        end
      end

      // Writes keep their pace through a stall, so two of them can come
      // back to back around it, and a wait counts again from the stall's end.
      for (int k = 0; k < NUM_LANES; k++) begin
        if (request[k] && !grant[k] && !stall_q) begin
          wait_cycles[k]++;
          if (wait_cycles[k] > longest_wait[k]) begin
            longest_wait[k] = wait_cycles[k];
          end
        end else begin
          wait_cycles[k] = 0;
        end
      end

      landing_lane.push_back(-1);
      landing_data.push_back('0);
      for (int k = 0; k < NUM_LANES; k++) begin
        if (grant[k]) begin
          landing_lane[landing_lane.size() - 1] = k;
          landing_data[landing_data.size() - 1] = contents[rd_slot[k]];
        end
      end

      // the granted requests are dropped at the next falling edge
      last_grant = grant;

      if (cycle > 200000) begin
        fail("time-out");
        break;
      end
    end

    // A read waits for the other lanes once each and for one write.
    for (int k = 0; k < NUM_LANES; k++) begin
      if (longest_wait[k] > NUM_LANES) begin
        fail($sformatf("lane %0d waited %0d cycles", k, longest_wait[k]));
      end
    end

    if (stalled_requests == 0) begin
      fail("no request was held through a stall");
    end
    $display("%0d lanes, split stall %0d, %0d writes, %0d reads checked, %0d stalled cycles, %0d of them with a request, longest waits %p",
             NUM_LANES, SPLIT_STALL, writes_seen, reads_checked, stalled_cycles, stalled_requests, longest_wait);
    if (failures == 0) begin
      $display("tb_lfs_band_store: 1 passed, 0 failed");
    end else begin
      $display("tb_lfs_band_store: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
