// Unit testbench of the deblocking filter against vectors of the model.
module lfs_dbf_filter_tb #(
  parameter bit LUMA = 1'b1
);

  import lfs_pkg::*;

  localparam int VECTOR_BITS = 291;
  localparam int MAX_VECTORS = 1 << 20;

  logic             clk = 1'b0;
  logic             rst;
  logic             en;
  logic [13:0][9:0] px_in;
  logic [5:0]       level;
  logic [1:0]       size;
  logic [2:0]       sharpness;
  logic [13:0][9:0] px_out;

  lfs_dbf_filter #(
    .LUMA (LUMA)
  ) u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .en        (en),
    .px_in     (px_in),
    .level     (level),
    .size      (size),
    .sharpness (sharpness),
    .px_out    (px_out)
  );

  always #5 clk = !clk;

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  logic [31:0]            count_word [1];
  int                     stage_vector [DBF_LAT];    // vector held by each stage, -1 for none

  initial begin
    string vector_file;
    string count_file;
    int    count;
    int    flip;
    int    seed;
    int    next;
    int    last_checked;
    int    passed;
    int    failed;
    int    stalls;
    bit    take;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("count=%s", count_file)) begin
      $fatal(1, "give +vectors=FILE and +count=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = -1;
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
    for (int k = 0; k < DBF_LAT; k++) begin
      stage_vector[k] = -1;
    end
    next = 0;
    last_checked = -1;
    passed = 0;
    failed = 0;
    stalls = 0;

    // RESET
    rst = 1'b1;
    en = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // RUN
    while (last_checked < count - 1) begin
      @(negedge clk);

      // check the output stage, also while it holds
      if (stage_vector[DBF_LAT-1] >= 0) begin
        int          index;
        logic [139:0] expected;

        index = stage_vector[DBF_LAT-1];
        expected = vectors[index][139:0];
        if (px_out !== expected) begin
          if (index != last_checked) begin
            failed++;
            if (failed <= 8) begin
              $display("MISMATCH vector %0d: in %h level %0d size %0d sharpness %0d", index,
                       vectors[index][290:151], vectors[index][150:145], vectors[index][144:143],
                       vectors[index][142:140]);
              $display("  expected %h", expected);
              $display("  got      %h", px_out);
            end
          end
        end else if (index != last_checked) begin
          passed++;
        end
        last_checked = index;
      end

      // next inputs, random while the pipeline stalls
      en = ($urandom % 8) != 0;
      take = en && next < count;
      px_in = 140'({$urandom, $urandom, $urandom, $urandom, $urandom});
      level = 6'($urandom);
      size = 2'($urandom);
      sharpness = 3'($urandom);
      if (take) begin
        px_in = vectors[next][290:151];
        level = vectors[next][150:145];
        size = vectors[next][144:143];
        sharpness = vectors[next][142:140];
      end
      if (!en) begin
        stalls++;
      end

      @(posedge clk);
      if (en) begin
        for (int k = DBF_LAT - 1; k > 0; k--) begin
          stage_vector[k] = stage_vector[k-1];
        end
        stage_vector[0] = take ? next : -1;
        if (take) begin
          next++;
        end
      end
    end

    $display("lfs_dbf_filter %s: %0d vectors, %0d stall cycles", LUMA ? "luma" : "chroma", count, stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "lfs_dbf_filter %s FAILED", LUMA ? "luma" : "chroma");
    end
    $finish;
  end

endmodule
