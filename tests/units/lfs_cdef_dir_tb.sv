// Unit testbench of the CDEF direction search against vectors of the model.
module lfs_cdef_dir_tb;

  import lfs_pkg::*;

  localparam int VECTOR_BITS = 675;
  localparam int MAX_VECTORS = 1 << 20;
  localparam int MIN_SPACING = 40;           // en-cycles from column 0 to the next column 0

  logic            clk = 1'b0;
  logic            rst;
  logic            en;
  logic            col_valid;
  logic [7:0][9:0] col;
  logic            dir_valid;
  logic [2:0]      dir;
  logic [31:0]     variance;

  lfs_cdef_dir u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .en        (en),
    .col_valid (col_valid),
    .col       (col),
    .dir_valid (dir_valid),
    .dir       (dir),
    .variance  (variance)
  );

  always #5 clk = !clk;

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  logic [31:0]            count_word [1];
  int                     due_block [$];     // blocks whose column 7 went in, oldest first
  longint                 due_edge [$];      // en-edge count after which dir_valid is due

  initial begin
    string  vector_file;
    string  count_file;
    int     count;
    int     flip;
    int     seed;
    int     block;
    int     column;
    int     gap;
    int     passed;
    int     failed;
    int     stalls;
    int     dense_blocks;
    int     early;
    int     spacing;
    int     tight_blocks;
    longint start_edge;
    longint en_edges;
    longint cycles;
    bit     dense;
    bit     edge_was_en;
    int     reset_block;
    int     dropped;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("count=%s", count_file)) begin
      $fatal(1, "give +vectors=FILE and +count=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = -1;
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = -1;
    end

    count_word[0] = 'x;
    $readmemh(count_file, count_word);
    count = count_word[0];
    if ($isunknown(count_word[0]) || count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "no vector count in %s", count_file);
    end
    vectors[count-1] = 'x;
    $readmemh(vector_file, vectors, 0, count - 1);
    if ($isunknown(vectors[count-1])) begin
      $fatal(1, "%s holds fewer than %0d vectors", vector_file, count);
    end

    // a deliberately wrong expectation, to see the check fail
    if (flip >= 0) begin
      vectors[flip][0] = !vectors[flip][0];
    end

    void'($urandom(seed));
    block = 0;
    column = 0;
    gap = 0;
    passed = 0;
    failed = 0;
    stalls = 0;
    dense_blocks = 0;
    tight_blocks = 0;
    spacing = 0;
    start_edge = -longint'(MIN_SPACING);
    en_edges = 0;
    cycles = 0;
    dense = 1'b1;
    edge_was_en = 1'b0;
    reset_block = count / 2;
    dropped = 0;

    // RESET
    rst = 1'b1;
    en = 1'b0;
    col_valid = 1'b0;
    col = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // RUN
    while (block < count || due_block.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 160 * longint'(count) + 1000) begin
        $fatal(1, "time-out with %0d results outstanding", due_block.size());
      end

      // check the result port in every cycle
      begin
        bit expect_valid;

        expect_valid = due_block.size() != 0 && edge_was_en && en_edges == due_edge[0];
        if (dir_valid !== expect_valid) begin
          failed++;
          if (failed <= 8) begin
            $display("MISMATCH dir_valid is %b, expected %b (block %0d due at en-edge %0d, now %0d)",
                     dir_valid, expect_valid, due_block.size() != 0 ? due_block[0] : -1,
                     due_block.size() != 0 ? due_edge[0] : -1, en_edges);
          end
        end
        if (expect_valid) begin
          int          index;
          logic [2:0]  expected_dir;
          logic [31:0] expected_variance;

          index = due_block.pop_front();
          void'(due_edge.pop_front());
          expected_dir = vectors[index][34:32];
          expected_variance = vectors[index][31:0];
          if (dir !== expected_dir || variance !== expected_variance) begin
            failed++;
            if (failed <= 8) begin
              $display("MISMATCH block %0d: expected dir %0d var %0d, got dir %0d var %0d", index,
                       expected_dir, expected_variance, dir, variance);
            end
          end else begin
            passed++;
          end
        end
      end

      // a reset in the middle of a block drops that block and the pending results
      if (block == reset_block && column == 4) begin
        rst = 1'b1;
        en = 1'b0;
        col_valid = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        edge_was_en = 1'b0;
        dropped = due_block.size() + 1;
        due_block.delete();
        due_edge.delete();
        block++;
        column = 0;
        gap = 0;
        start_edge = en_edges - longint'(MIN_SPACING);
      end

      // next column: dense blocks have no gaps between columns, others random ones
      en = ($urandom % 8) != 0;
      if (!en) begin
        stalls++;
      end
      col_valid = 1'b0;
      col = 80'({$urandom, $urandom, $urandom});
      if (block < count) begin
        if (gap > 0) begin
          gap--;
        end else if (column != 0 || en_edges + 1 - start_edge >= longint'(spacing) || block == early) begin
          col_valid = 1'b1;
          col = vectors[block][35 + 80 * column +: 80];
        end
      end

      @(posedge clk);
      edge_was_en = en;
      if (en) begin
        en_edges++;
      end
      if (en && col_valid) begin
        if (column == 0) begin
          if (en_edges - start_edge == longint'(MIN_SPACING)) begin
            tight_blocks++;
          end
          start_edge = en_edges;
        end
        if (column == 7) begin
          due_block.push_back(block);
          due_edge.push_back(en_edges + longint'(DIR_LAT) - 1);
          block++;
          column = 0;
          dense = ($urandom % 2) == 0;
          if (dense) begin
            dense_blocks++;
          end
          spacing = ($urandom % 2) == 0 ? MIN_SPACING : MIN_SPACING + $urandom % 48;
        end else begin
          column++;
        end
        gap = dense ? 0 : $urandom % 3;
      end
    end

    $display("lfs_cdef_dir: %0d blocks, %0d with consecutive columns, %0d at the minimum spacing, %0d stall cycles",
             count, dense_blocks, tight_blocks, stalls);
    $display("reset in block %0d, which dropped %0d blocks", reset_block, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count - dropped || dropped == 0 || tight_blocks == 0) begin
      $fatal(1, "lfs_cdef_dir FAILED");
    end
    $finish;
  end

endmodule
