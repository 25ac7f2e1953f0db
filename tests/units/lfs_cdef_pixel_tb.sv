// Unit testbench of the CDEF sample filter against vectors of the model.
module lfs_cdef_pixel_tb;

  import lfs_pkg::*;

  localparam int VECTOR_BITS = 167;
  localparam int MAX_VECTORS = 1 << 20;

  logic            clk = 1'b0;
  logic            rst;
  logic            en;
  logic [9:0]      center;
  logic [3:0][9:0] pri_tap;
  logic [3:0]      pri_avail;
  logic [7:0][9:0] sec_tap;
  logic [7:0]      sec_avail;
  logic [5:0]      pri_strength;
  logic [4:0]      sec_strength;
  logic [3:0]      damping;
  logic [9:0]      result;

  lfs_cdef_pixel u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .en           (en),
    .center       (center),
    .pri_tap      (pri_tap),
    .pri_avail    (pri_avail),
    .sec_tap      (sec_tap),
    .sec_avail    (sec_avail),
    .pri_strength (pri_strength),
    .sec_strength (sec_strength),
    .damping      (damping),
    .result       (result)
  );

  always #5 clk = !clk;

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  logic [31:0]            count_word [1];
  int                     stage_vector [CDEF_LAT];    // vector held by each stage, -1 for none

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
    for (int k = 0; k < CDEF_LAT; k++) begin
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
      if (stage_vector[CDEF_LAT-1] >= 0) begin
        int         index;
        logic [9:0] expected;

        index = stage_vector[CDEF_LAT-1];
        expected = vectors[index][9:0];
        if (result !== expected) begin
          if (index != last_checked) begin
            failed++;
            if (failed <= 8) begin
              $display("MISMATCH vector %0d: %h", index, vectors[index]);
              $display("  expected %0d, got %0d", expected, result);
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
      {center, pri_tap, pri_avail} = 54'({$urandom, $urandom});
      {sec_tap, sec_avail} = 88'({$urandom, $urandom, $urandom});
      {pri_strength, sec_strength, damping} = 15'($urandom);
      if (take) begin
        center = vectors[next][166:157];
        pri_tap = vectors[next][156:117];
        pri_avail = vectors[next][116:113];
        sec_tap = vectors[next][112:33];
        sec_avail = vectors[next][32:25];
        pri_strength = vectors[next][24:19];
        sec_strength = vectors[next][18:14];
        damping = vectors[next][13:10];
      end
      if (!en) begin
        stalls++;
      end

      @(posedge clk);
      if (en) begin
        for (int k = CDEF_LAT - 1; k > 0; k--) begin
          stage_vector[k] = stage_vector[k-1];
        end
        stage_vector[0] = take ? next : -1;
        if (take) begin
          next++;
        end
      end
    end

    $display("lfs_cdef_pixel: %0d vectors, %0d stall cycles", count, stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "lfs_cdef_pixel FAILED");
    end
    $finish;
  end

endmodule
