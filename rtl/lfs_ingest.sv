// Sample stream ingest: framing checks, block assembly and band-store writes.
module lfs_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic [255:0] s_smp_tdata,
  input  logic         s_smp_tuser,
  input  logic         s_smp_tlast,
  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,

  // segment control
  input  logic         resync,
  input  logic         abort_segment,
  input  logic         start,
  input  logic [9:0]   start_lines,
  input  logic         drop,
  output logic         first_valid,     // a first beat waits for a decision
  output logic [15:0]  first_number,
  output logic         arriving,        // the started segment's last beat is not yet taken
  output logic         error,
  output logic         segment_error,   // the fault cut a started segment

  // band ring
  input  logic [9:0]   free_ptr,
  output logic [9:0]   write_ptr,

  // band store write port, taken in the cycle it is raised
  output logic         wr_req,
  output logic [7:0]   wr_slot,
  output logic [959:0] wr_data,

  output logic         busy
);

  // Bit position of block sample n in a band-store word.
  function automatic int bank_position(int n);
    int chroma;
    if (n < 64) begin
      return 120 * (n / 8) + 10 * (n % 8);
    end
    chroma = n - 64;
    return 120 * (chroma / 4) + 80 + 10 * (chroma % 4);
  endfunction

  logic         in_segment;

  // INPUT STAGE
  logic         head_valid;
  logic         head_pop;
  logic [257:0] head_data;
  logic [255:0] head_tdata;
  logic         head_tuser;
  logic         head_tlast;

  lfs_stream_skid #(
    .WIDTH (258)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .port_open (port_open),
    .in_valid  (s_smp_tvalid),
    .in_ready  (s_smp_tready),
    .in_data   ({s_smp_tlast, s_smp_tuser, s_smp_tdata}),
    .out_valid (head_valid),
    .out_pop   (head_pop),
    .out_data  (head_data)
  );

  assign head_tdata = head_data[255:0];
  assign head_tuser = head_data[256];
  assign head_tlast = head_data[257];

  // ENDS IN THE INPUT STAGE
  // A segment whose last beat has been taken at the port is no longer
  // arriving, although its last beats may still wait here.
  logic [1:0] held_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_ends <= 2'd0;
    end else begin
      held_ends <= held_ends + 2'(s_smp_tvalid && s_smp_tready && s_smp_tlast) - 2'(head_pop && head_tlast);
    end
  end

  assign arriving = in_segment && held_ends == 2'd0;

  assign first_valid  = head_valid && head_tuser && !in_segment;
  assign first_number = head_tdata[255:240];

  // FRAMING
  logic [13:0] beat_count;
  logic [9:0]  last_line;
  logic        at_last;       // beat_count is the segment's last beat
  logic [1:0]  beat_phase;
  logic        quiet;         // drop without error up to the next first beat
  logic        ring_open;
  logic        has_space;
  logic        framing_ok;
  logic        take;
  logic        fault;
  logic        cut;

  assign beat_phase = beat_count[1:0];
  assign has_space  = beat_phase != 2'd3 || ring_open;
  assign framing_ok = head_tlast == at_last;

  always_comb begin
    head_pop = 1'b0;
    take     = 1'b0;
    fault    = 1'b0;
    cut      = 1'b0;
    if (!in_segment) begin
      if (head_valid && !head_tuser) begin
        head_pop = 1'b1;
        fault    = !quiet && !resync;
      end else if (first_valid && drop) begin
        head_pop = 1'b1;
      end
    end else if (head_valid && !abort_segment) begin
      if (head_tuser && beat_count != 14'd0) begin
        fault = 1'b1;
        cut   = 1'b1;
      end else if (has_space) begin
        head_pop = 1'b1;
        take     = framing_ok;
        fault    = !framing_ok;
        cut      = !framing_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_segment    <= 1'b0;
      quiet         <= 1'b0;
      beat_count    <= 14'd0;
      last_line     <= 10'd0;
      at_last       <= 1'b0;
      error         <= 1'b0;
      segment_error <= 1'b0;
    end else begin
      error         <= fault;
      segment_error <= cut;

      if (!in_segment) begin
        if (first_valid && start) begin
          in_segment <= 1'b1;
          quiet      <= 1'b0;
          beat_count <= 14'd0;
          last_line  <= start_lines - 10'd1;
          at_last    <= 1'b0;
        end else if (first_valid && drop) begin
          quiet <= 1'b1;
        end else if (first_valid) begin
          quiet <= 1'b0;
        end else if (fault) begin
          quiet <= 1'b1;
        end
      end else if (abort_segment) begin
        in_segment <= 1'b0;
        quiet      <= 1'b1;
        beat_count <= 14'd0;
      end else if (cut) begin
        // A misplaced first beat stays at the head as the next candidate.
        in_segment <= 1'b0;
        quiet      <= !head_tuser;
        beat_count <= 14'd0;
      end else if (take) begin
        beat_count <= beat_count + 14'd1;
        at_last    <= beat_count + 14'd1 == {last_line, 4'hF};
        if (head_tlast) begin
          in_segment <= 1'b0;
        end
      end
    end
  end

  // BLOCK ASSEMBLY
  // Beats 0 to 2 wait here and beat 3 goes from the input stage straight
  // into the write. A cut segment leaves a partial block that the next
  // block overwrites.
  logic [3:0][239:0] beat_data;
  logic [959:0]      block;

  for (genvar b = 0; b < 3; b++) begin : g_beat
    logic         beat_clk;
    logic [239:0] data;

    lfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((take && beat_phase == b) || rst),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= head_tdata[239:0];
    end

    assign beat_data[b] = data;
  end

  assign beat_data[3] = head_tdata[239:0];

  for (genvar n = 0; n < 96; n++) begin : g_sample
    assign block[bank_position(n) +: 10] = beat_data[n / 24][10 * (n % 24) +: 10];
  end

  // BAND WRITE
  // The write is raised from registered state alone, to keep the framing
  // checks off the SRAM address path. A fourth beat that then fails them
  // is written to the free slot but not counted, and the slot is written
  // again by the next block.
  logic       written;
  logic [9:0] ring_used_next;

  assign wr_req  = in_segment && beat_phase == 2'd3 && head_valid && ring_open;
  assign wr_slot = write_ptr[7:0];
  assign wr_data = block;
  assign written = take && beat_phase == 2'd3;

  // The ring check is registered from the pointers after this cycle's
  // write, so freed slots open one cycle late. A free pointer ahead of the
  // write pointer only passes over dead blocks of a cut segment.
  assign ring_used_next = write_ptr + {9'd0, written} - free_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 10'd0;
      ring_open <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {9'd0, written};
      ring_open <= ring_used_next[9:8] != 2'b01;
    end
  end

  assign busy = head_valid || in_segment;

endmodule
