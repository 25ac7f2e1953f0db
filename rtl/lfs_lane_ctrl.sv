// Sequencing of the horizontal pass and the CDEF stage, and the hand-offs between stages.
module lfs_lane_ctrl
  import lfs_pkg::*;
#(
  parameter int STORE_PAIRS = 2,
  parameter int PIXEL_UNITS = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       go,
  input  logic       vp_begin,
  input  logic       vp_last,
  output logic       vp_start_ok,
  output logic       rows_free,       // the row buffer may take the next block
  output logic       hp_active,
  output logic [5:0] hp_mode,         // copies of hp_active for the row buffer
  output logic       hp_done,
  output logic       record_done,     // last use of the record
  output logic       hp_feed,
  output logic       hp_valid,
  output logic [3:0] hp_index,
  output logic       ring_shift,
  output logic [4:0] hp_step,
  input  logic       dir_ready,
  input  logic       dir_now,
  output logic       cdef_start,
  output logic       cdef_active,
  output logic [5:0] cdef_count,
  output logic       write_pair,      // deblock store pair of the horizontal pass
  output logic       read_pair,       // deblock store pair of the CDEF stage
  output logic       busy
);

  // A column leaves an array at step s, waits in the row buffer and enters
  // the filters at step s + 1, and its result is out at step s + 1 + DBF_LAT.
  // The chroma ring holds the 8 columns, the row buffer and the filters.
  localparam int RING_STEPS = 9 + DBF_LAT;
  localparam int FEED_STEPS = (RING_STEPS > 12) ? RING_STEPS : 12;
  localparam int HP_STEPS   = 13 + DBF_LAT;
  localparam bit FAST       = (PIXEL_UNITS == 4);
  localparam int LAST_COUNT = FAST ? 26 : 47;

  // The chroma arrays are free for the next vertical pass as the chroma
  // half reads its last taps: rows -2 and -1 last at cycle 13, the others at
  // cycle 15, and the last column shift is at cycle 11. The first feed after
  // the release keeps no chroma row, the second writes row -3 just after
  // that shift, the third row -2 at the end of cycle 13, and row 0 comes
  // with the fifth, which a stall can bring right after the fourth.
  localparam int CHROMA_RELEASE = (DBF_LAT < 10) ? 10 - DBF_LAT : 0;

  // With four pixel units the CDEF stage reads chroma from its own copy,
  // which is loaded as the horizontal pass ends, and the arrays are free
  // from then on.
  //
  // The CDEF stage reads its deblock store pair last at cycle 35 with one
  // pair and 39 with two, or at 22 with four pixel units (as lfs_lane_cdef
  // schedules them). A horizontal pass into the same pair that starts at
  // cycle STORE_RELEASE or later writes its first column DBF_LAT + 2 cycles
  // after, past that read. With two pairs the next block always writes the
  // other pair.
  localparam int LAST_READ     = FAST ? 22 : (STORE_PAIRS == 2) ? 39 : 35;
  localparam int STORE_RELEASE = (DBF_LAT < LAST_READ - 1) ? LAST_READ - 1 - DBF_LAT : 0;

  logic       hp_pending;
  logic       cdef_pending;
  logic       rows_busy;
  logic [2:0] hp_wait;
  logic       hp_start;
  logic       hp_end;
  logic       cdef_end;

  // HAND-OFFS
  // The next block's first row moves into the row buffer once the
  // horizontal pass has fed its last column through row 0. The horizontal
  // pass starts as the last vertical results are written, unless its
  // deblock store pair is still being read, and the CDEF stage in the cycle
  // the direction arrives. With the chroma copy the horizontal pass also
  // waits until the last block's CDEF stage has started, because its end
  // reloads the copy and the block fields.
  //
  // With two pixel units the next vertical pass also waits for the chroma
  // arrays. With four, its first chroma row is written DBF_LAT + 1 cycles
  // after its first feed, which comes after the horizontal pass's last feed
  // and the move, so always after the copy is taken at the pass's end.
  logic stores_free;
  logic copy_free;
  logic feed_end;

  assign copy_free = !FAST || !cdef_pending;
  assign feed_end  = go && hp_active && hp_step == 5'(FEED_STEPS - 1);

  if (FAST) begin : g_copy_release
    assign vp_start_ok = 1'b1;
  end else begin : g_array_release
    logic chroma_owned;
    logic chroma_release;

    assign chroma_release = go && cdef_active && cdef_count == 6'(CHROMA_RELEASE);

    always_ff @(posedge clk) begin
      if (rst) begin
        chroma_owned <= 1'b0;
      end else if (vp_begin) begin
        chroma_owned <= 1'b1;
      end else if (chroma_release) begin
        chroma_owned <= 1'b0;
      end
    end

    assign vp_start_ok = !chroma_owned;
  end

  assign stores_free = !cdef_active || read_pair != write_pair || cdef_count >= 6'(STORE_RELEASE);
  assign rows_free   = !rows_busy;
  assign hp_start    = go && hp_pending && hp_wait == 3'd0 && !hp_active && stores_free && copy_free;
  assign hp_end      = go && hp_active && hp_step == 5'(HP_STEPS - 1);
  assign cdef_start  = go && cdef_pending && (dir_ready || dir_now) && !cdef_active;
  assign cdef_end    = go && cdef_active && cdef_count == 6'(LAST_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_pending   <= 1'b0;
      hp_active    <= 1'b0;
      hp_mode      <= '0;
      hp_step      <= 5'd0;
      cdef_pending <= 1'b0;
      cdef_active  <= 1'b0;
      cdef_count   <= 6'd0;
      rows_busy    <= 1'b0;
      hp_wait      <= 3'd0;
    end else begin
      if (vp_last) begin
        hp_pending <= 1'b1;
      end else if (hp_start) begin
        hp_pending <= 1'b0;
      end

      if (vp_last) begin
        hp_wait <= 3'(DBF_LAT - 1);
      end else if (go && hp_wait != 3'd0) begin
        hp_wait <= hp_wait - 3'd1;
      end

      if (hp_start) begin
        hp_active <= 1'b1;
      end else if (hp_end) begin
        hp_active <= 1'b0;
      end

      // With four pixel units the row buffer is handed to the next block
      // after the last feed, so its own mode ends there.
      if (hp_start) begin
        hp_mode <= '1;
      end else if (FAST ? feed_end : hp_end) begin
        hp_mode <= '0;
      end

      if (hp_start) begin
        hp_step <= 5'd0;
      end else if (hp_active && go) begin
        hp_step <= hp_step + 5'd1;
      end

      if (hp_end) begin
        cdef_pending <= 1'b1;
      end else if (cdef_start) begin
        cdef_pending <= 1'b0;
      end

      if (cdef_start) begin
        cdef_active <= 1'b1;
      end else if (cdef_end) begin
        cdef_active <= 1'b0;
      end

      if (cdef_start) begin
        cdef_count <= 6'd0;
      end else if (cdef_active && go) begin
        cdef_count <= cdef_count + 6'd1;
      end

      if (vp_last) begin
        rows_busy <= 1'b1;
      end else if (FAST ? feed_end : hp_end) begin
        rows_busy <= 1'b0;
      end
    end
  end

  // STORE PAIRS
  // Blocks take the pairs in turn, in the horizontal pass and again in the
  // CDEF stage, which keeps the same order.
  if (STORE_PAIRS == 2) begin : g_alternate
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pair <= 1'b0;
        read_pair  <= 1'b0;
      end else begin
        if (hp_end) begin
          write_pair <= !write_pair;
        end

        if (cdef_end) begin
          read_pair <= !read_pair;
        end
      end
    end
  end else begin : g_single
    assign write_pair = 1'b0;
    assign read_pair  = 1'b0;
  end

  // A finished horizontal pass has one place to wait for its direction. The
  // check starts once the reset is known, which is a few edges after power-up.
  cdef_waits_once : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                     !(hp_end && cdef_pending && !cdef_start));

  // The chroma copy is reloaded only after the chroma half of the last block.
  copy_reload : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 !(FAST && hp_end && cdef_active && cdef_count < 6'd7));

  // HORIZONTAL PASS STEPS
  assign hp_feed    = hp_active && hp_step < 5'(FEED_STEPS);
  assign hp_valid   = hp_active && hp_step > 5'(DBF_LAT) && hp_step < 5'(DBF_LAT + 13);
  assign hp_index   = 4'(hp_step - 5'(DBF_LAT + 1));
  assign ring_shift = hp_active && hp_step < 5'(RING_STEPS);

  // The block fields are last used by the last feed with four pixel units.
  if (FAST) begin : g_early_fields
    assign record_done = feed_end;
  end else begin : g_late_fields
    assign record_done = hp_end;
  end

  assign hp_done = hp_end;
  assign busy    = hp_pending || hp_active || cdef_pending || cdef_active;

endmodule
