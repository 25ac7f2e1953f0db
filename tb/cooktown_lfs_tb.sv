// Top-level testbench of cooktown_lfs, checked against the reference vectors of tests/cases.
module cooktown_lfs_tb;

  // SIZES
  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int PARAM_DEPTH = 1 << 17;
  localparam int OUTPUT_DEPTH = 1 << 16;
  localparam int DEPS_DEPTH = 1 << 15;
  localparam int FRAME_DEPTH = 256;
  localparam int META_DEPTH = 4 + 6 * FRAME_DEPTH;
  localparam int SEGMENT_DEPTH = 4096;

  // LIMITS AND TIMING
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int REOPEN_CYCLES = 6;
  localparam real LANE_CYCLES_LIMIT = 32.0;
  localparam int LATENCY_LIMIT = 128;
  localparam int STALL_RUN_CYCLES = 50000;  // the run must end under this, at every lane count
  localparam int QUIET_CYCLES = 5000;
  localparam int RUN_CYCLES = 2000000;

  // Backpressure sweep of the stall run: every short burst length at every offset after a block's last
  // beat, then long holds that fill the result buffers, so that the lanes stop and restart at every offset.
  localparam int SWEEP_LENGTHS = 8;
  localparam int SWEEP_OFFSETS = 64;
  localparam int SWEEP_SHORT = SWEEP_LENGTHS * SWEEP_OFFSETS;
  localparam int SWEEP_LONG_BASE = 40;
  localparam int SWEEP_BURSTS = SWEEP_SHORT + SWEEP_OFFSETS;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h004;
  localparam logic [11:0] ADDR_FILTER = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_STALLS = 12'h014;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h018;
  localparam logic [11:0] ADDR_CONFIG = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C46_5301;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SWEEP} ready_mode_t;

  // PORTS
  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [255:0] s_smp_tdata;
  logic         s_smp_tuser;
  logic         s_smp_tlast;
  logic         s_smp_tvalid;
  logic         s_smp_tready;
  logic [63:0]  s_par_tdata;
  logic         s_par_tuser;
  logic         s_par_tlast;
  logic         s_par_tvalid;
  logic         s_par_tready;
  logic [255:0] m_out_tdata;
  logic [31:0]  m_out_tuser;
  logic         m_out_tlast;
  logic         m_out_tvalid;
  logic         m_out_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cooktown_lfs dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_smp_tdata    (s_smp_tdata),
    .s_smp_tuser    (s_smp_tuser),
    .s_smp_tlast    (s_smp_tlast),
    .s_smp_tvalid   (s_smp_tvalid),
    .s_smp_tready   (s_smp_tready),
    .s_par_tdata    (s_par_tdata),
    .s_par_tuser    (s_par_tuser),
    .s_par_tlast    (s_par_tlast),
    .s_par_tvalid   (s_par_tvalid),
    .s_par_tready   (s_par_tready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tuser    (m_out_tuser),
    .m_out_tlast    (m_out_tlast),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (m_out_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lfs_axil_master u_axil (
    .clk     (axil_clk),
    .rst_n   (axil_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  lfs_axil_checker u_axil_check (
    .clk     (axil_clk),
    .rst_n   (axil_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // RUN SETTINGS
  string test;
  string cases;
  string case_name;
  int    seed;
  real   period_ns;

  // VECTORS
  logic [259:0] sample_words [SAMPLE_DEPTH];   // {3'b0, tlast, tuser, tdata}
  logic [67:0]  param_words [PARAM_DEPTH];     // {2'b0, tlast, tuser, tdata}
  logic [291:0] output_words [OUTPUT_DEPTH];   // {3'b0, tlast, tuser, tdata}
  logic [31:0]  meta_words [META_DEPTH];
  logic [31:0]  deps_words [DEPS_DEPTH];
  int sample_count;
  int param_count;
  int output_count;
  int block_count;
  int frame_count;
  int frame_width [FRAME_DEPTH];
  int frame_height [FRAME_DEPTH];
  int frame_filter [FRAME_DEPTH];
  int frame_first_sample [FRAME_DEPTH];
  int frame_first_param [FRAME_DEPTH];
  int frame_first_output [FRAME_DEPTH];
  int frame_segments [FRAME_DEPTH];
  int segment_count;
  int segment_first_sample [SEGMENT_DEPTH];
  int segment_first_param [SEGMENT_DEPTH];
  int segment_frame [SEGMENT_DEPTH];
  logic [15:0] number_span;                    // segment numbers used by one pass over the vectors
  int sample_frame_start [SAMPLE_DEPTH];       // frame that starts at this beat, or -1
  int param_frame_start [PARAM_DEPTH];
  int output_frame_start [OUTPUT_DEPTH];
  int sample_threshold [SAMPLE_DEPTH];        // blocks that must have left before this beat is sent, or -1
  int param_threshold [PARAM_DEPTH];
  int sample_accept_cycle [SAMPLE_DEPTH];
  int param_accept_cycle [PARAM_DEPTH];

  // STIMULUS STATE
  // Positions count beats over repeated passes of the vectors, so position p is word p % count.
  int  cycle;
  bit  started;
  bit  sources_on;
  int  stop_frame;
  int  sample_position;
  int  param_position;
  int  sample_end;
  int  param_end;
  int  sample_gap;
  int  param_gap;
  int  starve_percent;
  int  starve_length;
  bit  sample_hold;
  int  hold_frame;
  int  sample_hold_at;                    // position that may not be sent yet, or -1
  int  param_hold_at;
  bit  idle_lanes;
  int  sample_skip_from;
  int  sample_skip_to;
  int  param_corrupt_at;
  int  sample_corrupt_at;
  logic [63:0] param_corrupt_word;
  int  unsigned sample_random;
  int  unsigned param_random;
  int  unsigned ready_random;
  int  unsigned scenario_random;

  logic [255:0] sample_next_data;         // pin values for the next cycle
  logic         sample_next_user;
  logic         sample_next_last;
  logic         sample_next_valid;
  logic [63:0]  param_next_data;
  logic         param_next_user;
  logic         param_next_last;
  logic         param_next_valid;
  logic         ready_next;

  // OUTPUT CHECK STATE
  ready_mode_t ready_mode;
  int  ready_low_percent;
  int  output_position;
  int  output_end;
  int  output_beat;
  bit  frame_damaged [FRAME_DEPTH];          // by position over the passes; such a frame may end early
  int  blocks_done;
  int  blocks_since_reset;
  int  blocks_mark;
  int  first_tlast_cycle;
  int  last_tlast_cycle;
  int  max_latency;
  int  max_latency_block;
  bit  tlast_now;
  int  last_progress;
  int  last_output_cycle;
  int  sweep_index;
  int  sweep_delay;
  int  sweep_low;
  int  sweep_length;
  int  ready_low_cycles;

  // FRAME VALUES
  // Registers hold the values of frames regs_lo..regs_hi; a frame may start only inside that range.
  int  permit;
  int  regs_lo;
  int  regs_hi;
  bit  manager_on;
  bit  manager_hold;
  bit  manager_busy;
  bit  axil_lock;
  bit  reader_on;
  int  lanes;
  int  core_resets;
  int  resume_frame_last;
  int  core_reset_edges;           // clk edges inside the last core reset, and those with every input offered
  int  core_reset_offered;
  int  axil_reset_edges;
  int  axil_reset_offered;

  // RESET SAMPLING
  // A clk edge is judged once rst_n has been low at an earlier one. The ports close only from the
  // second edge of a reset, because a transfer on the first completes normally.
  logic core_rst_previous = 1'b1;   // rst_n at the previous clk edge
  bit   core_judged;
  string core_first_edge;           // transfers on the first edge of the last core reset

  // CLOCKS
  initial begin
    period_ns = 0.6734;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // HELPERS
  task automatic fail(input string message);
    $error("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  // One generator per source of randomness, updated in place, so that a seed gives the same run in every simulator.
  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw_sample();
    sample_random = shuffle(sample_random);
    return sample_random;
  endfunction

  function automatic int unsigned draw_param();
    param_random = shuffle(param_random);
    return param_random;
  endfunction

  function automatic int unsigned draw_ready();
    ready_random = shuffle(ready_random);
    return ready_random;
  endfunction

  function automatic int unsigned draw_scenario();
    scenario_random = shuffle(scenario_random);
    return scenario_random;
  endfunction

  function automatic int frame_sample_start(input int g);
    return (g / frame_count) * sample_count + frame_first_sample[g % frame_count];
  endfunction

  function automatic int frame_param_start(input int g);
    return (g / frame_count) * param_count + frame_first_param[g % frame_count];
  endfunction

  function automatic int frame_output_start(input int g);
    return (g / frame_count) * output_count + frame_first_output[g % frame_count];
  endfunction

  function automatic int frame_of_output(input int position);
    int g;
    g = (position / output_count) * frame_count;
    for (int f = 1; f < frame_count; f++) begin
      if (position % output_count >= frame_first_output[f]) begin
        g = (position / output_count) * frame_count + f;
      end
    end
    return g;
  endfunction

  function automatic logic [31:0] frame_size_value(input int g);
    return 32'(frame_width[g % frame_count]) | (32'(frame_height[g % frame_count]) << 16);
  endfunction

  function automatic logic [31:0] filter_value(input int g);
    return 32'(frame_filter[g % frame_count]);
  endfunction

  // First frame whose start both streams can still reach, with lead beats to spare
  function automatic int frame_ahead(input int lead);
    int g;
    g = (sample_position / sample_count) * frame_count;
    if (g > 0) begin
      g = g - frame_count;
    end
    while (frame_sample_start(g) - lead < sample_position || frame_param_start(g) - lead < param_position) begin
      g++;
    end
    return g;
  endfunction

  function automatic int resume_frame();
    return frame_ahead(0);
  endfunction

  function automatic int segments_in_frames(input int from, input int to);
    int total;
    total = 0;
    for (int g = from; g < to; g++) begin
      total += frame_segments[g % frame_count];
    end
    return total;
  endfunction

  // VECTOR LOADING
  task automatic check_file(input string name);
    int file;
    string path;
    path = {cases, "/", case_name, "/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
    end
    $fclose(file);
  endtask

  task automatic load_vectors();
    string folder;
    int f;
    int number;
    int previous_number;
    int lines;
    int stitch;
    int sample_at;
    int block_at;
    int param_at;
    logic [63:0] header;

    folder = {cases, "/", case_name, "/"};
    check_file("meta.hex");
    check_file("smp.hex");
    check_file("par.hex");
    check_file("out.hex");
    check_file("deps.hex");
    for (int i = 0; i < META_DEPTH; i++) meta_words[i] = '1;
    for (int i = 0; i < DEPS_DEPTH; i++) deps_words[i] = '1;
    $readmemh({folder, "meta.hex"}, meta_words);
    sample_count = meta_words[0];
    param_count = meta_words[1];
    output_count = meta_words[2];
    frame_count = meta_words[3];
    if (sample_count <= 0 || sample_count > SAMPLE_DEPTH || param_count <= 0 || param_count > PARAM_DEPTH
        || output_count <= 0 || output_count > OUTPUT_DEPTH || output_count % 4 != 0
        || frame_count <= 0 || frame_count > FRAME_DEPTH || meta_words[4 + 6 * frame_count] !== '1) begin
      fail($sformatf("vectors: meta.hex of %s does not fit the bench (%0d beats, %0d words, %0d output beats, %0d frames)",
                     case_name, sample_count, param_count, output_count, frame_count));
    end
    block_count = output_count / 4;
    for (int i = 0; i < sample_count + 1 && i < SAMPLE_DEPTH; i++) sample_words[i] = '1;
    for (int i = 0; i < param_count + 1 && i < PARAM_DEPTH; i++) param_words[i] = '1;
    for (int i = 0; i < output_count + 1 && i < OUTPUT_DEPTH; i++) output_words[i] = '1;
    $readmemh({folder, "smp.hex"}, sample_words);
    $readmemh({folder, "par.hex"}, param_words);
    $readmemh({folder, "out.hex"}, output_words);
    $readmemh({folder, "deps.hex"}, deps_words);
    if (sample_words[sample_count - 1][259:258] !== 2'b00 || param_words[param_count - 1][67:66] !== 2'b00
        || output_words[output_count - 1][291:289] !== 3'b000 || deps_words[2 * block_count - 1] === '1
        || (sample_count < SAMPLE_DEPTH && sample_words[sample_count] !== '1)
        || (param_count < PARAM_DEPTH && param_words[param_count] !== '1)
        || (output_count < OUTPUT_DEPTH && output_words[output_count] !== '1)
        || (2 * block_count < DEPS_DEPTH && deps_words[2 * block_count] !== '1)) begin
      fail($sformatf("vectors: the files of %s do not hold the counts of meta.hex", case_name));
    end

    for (f = 0; f < frame_count; f++) begin
      frame_width[f] = meta_words[4 + 6 * f];
      frame_height[f] = meta_words[5 + 6 * f];
      frame_filter[f] = meta_words[6 + 6 * f];
      frame_first_sample[f] = meta_words[7 + 6 * f];
      frame_first_param[f] = meta_words[8 + 6 * f];
      frame_first_output[f] = meta_words[9 + 6 * f];
      frame_segments[f] = 0;
    end
    for (int i = 0; i < sample_count; i++) sample_frame_start[i] = -1;
    for (int i = 0; i < param_count; i++) param_frame_start[i] = -1;
    for (int i = 0; i < output_count; i++) output_frame_start[i] = -1;
    for (f = 0; f < frame_count; f++) begin
      sample_frame_start[frame_first_sample[f]] = f;
      param_frame_start[frame_first_param[f]] = f;
      output_frame_start[frame_first_output[f]] = f;
    end

    // SEGMENT TABLE AND CONSISTENCY
    segment_count = 0;
    sample_at = 0;
    block_at = 0;
    param_at = 0;
    f = -1;
    previous_number = -1;
    while (param_at < param_count) begin
      header = param_words[param_at][63:0];
      if (param_words[param_at][64] !== 1'b1 || segment_count >= SEGMENT_DEPTH) begin
        fail($sformatf("vectors: no segment header at parameter word %0d", param_at));
      end
      if (header[1]) begin
        f++;
        if (f >= frame_count || frame_first_param[f] != param_at || frame_first_sample[f] != sample_at
            || frame_first_output[f] != 4 * block_at) begin
          fail($sformatf("vectors: frame %0d does not start where meta.hex says", f));
        end
      end
      if (f < 0) begin
        fail("vectors: the first segment does not start a frame");
      end
      number = int'(header[51:36]);
      lines = int'(header[35:26]);
      stitch = lines - 2 + int'(header[2]) + int'(header[3]);
      if (stitch < 1 || int'(sample_words[sample_at][255:240]) != number || sample_words[sample_at][256] !== 1'b1
          || (previous_number >= 0 && (((number - previous_number) & 16'hFFFF) == 0
                                       || ((number - previous_number) & 16'hFFFF) >= 32768))) begin
        fail($sformatf("vectors: segment %0d (number %0d) is not well formed", segment_count, number));
      end
      segment_first_sample[segment_count] = sample_at;
      segment_first_param[segment_count] = param_at;
      segment_frame[segment_count] = f;
      frame_segments[f]++;
      for (int b = 0; b < 16 * lines; b++) begin
        if (sample_at + b >= sample_count || sample_words[sample_at + b][256] !== (b == 0)
            || sample_words[sample_at + b][257] !== (b == 16 * lines - 1)) begin
          fail($sformatf("vectors: sample beats of segment %0d are not well formed", segment_count));
        end
      end
      for (int w = 1; w <= 16 * stitch; w++) begin
        if (param_at + w >= param_count || param_words[param_at + w][64] !== 1'b0
            || param_words[param_at + w][65] !== (w == 16 * stitch)) begin
          fail($sformatf("vectors: records of segment %0d are not well formed", segment_count));
        end
      end
      for (int r = 0; r < 2 * stitch; r++) begin
        int line;
        int position;
        logic [31:0] place;
        line = r / 2 + (header[2] ? 0 : 1);
        position = 1 + r % 2;
        if (header[0]) begin
          place = {16'(int'(header[25:15]) + position), 16'(int'(header[14:4]) + line)};
        end else begin
          place = {16'(int'(header[25:15]) + line), 16'(int'(header[14:4]) + position)};
        end
        if (4 * (block_at + r) + 3 >= output_count || output_words[4 * (block_at + r)][287:256] !== place) begin
          fail($sformatf("vectors: output block %0d is not at the place of its record", block_at + r));
        end
      end
      previous_number = number;
      sample_at += 16 * lines;
      param_at += 1 + 16 * stitch;
      block_at += 2 * stitch;
      segment_count++;
    end
    if (sample_at != sample_count || block_at != block_count || f != frame_count - 1) begin
      fail("vectors: segments do not add up to the counts of meta.hex");
    end
    number_span = 16'(previous_number - int'(param_words[0][51:36]) + 1);

    for (int k = 0; k < block_count; k++) begin
      if (deps_words[2 * k] >= sample_count || deps_words[2 * k + 1] >= param_count) begin
        fail($sformatf("vectors: dependencies of block %0d are out of range", k));
      end
    end
    $display("vectors %s: %0d frames, %0d segments, %0d sample beats, %0d parameter words, %0d blocks",
             case_name, frame_count, segment_count, sample_count, param_count, block_count);
  endtask

  // INPUT STREAMS
  function automatic bit sample_may_send();
    int g;
    int start;
    if (!sources_on || sample_position >= sample_end || sample_hold || sample_position == sample_hold_at) begin
      return 0;
    end
    if (sample_gap > 0) begin
      sample_gap--;
      return 0;
    end
    start = sample_frame_start[sample_position % sample_count];
    if (start >= 0) begin
      g = (sample_position / sample_count) * frame_count + start;
      if (g < regs_lo || g > regs_hi || g == hold_frame) begin
        return 0;
      end
    end
    if (idle_lanes && blocks_done < sample_threshold[sample_position % sample_count]) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit param_may_send();
    int start;
    if (!sources_on || param_position >= param_end || param_position == param_hold_at) begin
      return 0;
    end
    if (param_gap > 0) begin
      param_gap--;
      return 0;
    end
    start = param_frame_start[param_position % param_count];
    if (start >= 0 && (param_position / param_count) * frame_count + start == hold_frame) begin
      return 0;
    end
    if (idle_lanes && blocks_done < param_threshold[param_position % param_count]) begin
      return 0;
    end
    return 1;
  endfunction

  // Idle lanes: a beat that completes a block's inputs waits until every block ahead of that one has left.
  // Blocks whose dependency lies at or after the beat count as ahead, so the feed cannot wait on itself.
  task automatic set_thresholds();
    for (int i = 0; i < sample_count; i++) sample_threshold[i] = -1;
    for (int i = 0; i < param_count; i++) param_threshold[i] = -1;
    for (int k = 0; k < block_count; k++) begin
      sample_threshold[deps_words[2 * k]] = block_count;
      param_threshold[deps_words[2 * k + 1]] = block_count;
    end
    for (int k = 0; k < block_count; k++) begin
      for (int q = 0; q <= deps_words[2 * k]; q++) begin
        if (sample_threshold[q] >= 0 && sample_threshold[q] > k) begin
          sample_threshold[q] = k;
        end
      end
      for (int q = 0; q <= deps_words[2 * k + 1]; q++) begin
        if (param_threshold[q] >= 0 && param_threshold[q] > k) begin
          param_threshold[q] = k;
        end
      end
    end
  endtask

  function automatic int next_gap(input bit sample);
    if (starve_percent > 0 && (sample ? draw_sample() : draw_param()) % 100 < starve_percent) begin
      return 1 + (sample ? draw_sample() : draw_param()) % starve_length;
    end
    return 0;
  endfunction

  // Segment numbers run on across passes, so that the block sees one rising sequence.
  function automatic logic [15:0] number_offset(input int position, input int count);
    return 16'((position / count) * int'(number_span));
  endfunction

  task automatic drive_inputs();
    logic [259:0] sample;
    logic [67:0] param;
    logic [255:0] sample_data;
    logic [63:0] param_data;

    if (s_smp_tvalid !== 1'b1 || s_smp_tready === 1'b1) begin
      if (sample_position == sample_skip_from) begin
        sample_position = sample_skip_to;
        sample_skip_from = -1;
      end
      if (sample_may_send()) begin
        sample = sample_words[sample_position % sample_count];
        sample_data = sample[255:0];
        if (sample[256]) begin
          sample_data[255:240] = sample_data[255:240] + number_offset(sample_position, sample_count);
        end
        sample_next_data = sample_data;
        sample_next_user = sample[256];
        sample_next_last = sample[257] || sample_position == sample_corrupt_at;
        sample_next_valid = 1'b1;
      end else begin
        sample_next_valid = 1'b0;
      end
    end

    if (s_par_tvalid !== 1'b1 || s_par_tready === 1'b1) begin
      if (param_may_send()) begin
        param = param_words[param_position % param_count];
        param_data = param[63:0];
        if (param[64]) begin
          param_data[51:36] = param_data[51:36] + number_offset(param_position, param_count);
        end
        if (param_position == param_corrupt_at) begin
          param_data = param_corrupt_word;
        end
        param_next_data = param_data;
        param_next_user = param[64];
        param_next_last = param[65];
        param_next_valid = 1'b1;
      end else begin
        param_next_valid = 1'b0;
      end
    end
  endtask

  task automatic observe_inputs();
    if (s_smp_tvalid === 1'b1 && s_smp_tready === 1'b1) begin
      sample_accept_cycle[sample_position % SAMPLE_DEPTH] = cycle;
      sample_position++;
      sample_gap = next_gap(1'b1);
      last_progress = cycle;
    end
    if (s_par_tvalid === 1'b1 && s_par_tready === 1'b1) begin
      param_accept_cycle[param_position % PARAM_DEPTH] = cycle;
      param_position++;
      param_gap = next_gap(1'b0);
      last_progress = cycle;
    end
  endtask

  // OUTPUT STREAM
  task automatic report_mismatch(input logic [291:0] got, input logic [291:0] expected);
    int block;
    int first_sample;
    block = output_position / 4;
    first_sample = -1;
    for (int i = 23; i >= 0; i--) begin
      if (got[10 * i +: 10] !== expected[10 * i +: 10]) begin
        first_sample = 24 * output_beat + i;
      end
    end
    $display("output beat %0d (block %0d of frame %0d, beat %0d):",
             output_position, block, frame_of_output(output_position), output_beat);
    $display("  got      tlast %b tuser %08h data %064h", got[288], got[287:256], got[255:0]);
    $display("  expected tlast %b tuser %08h data %064h", expected[288], expected[287:256], expected[255:0]);
    if (first_sample >= 0) begin
      $display("  first differing sample %0d: got %0d, expected %0d", first_sample,
               got[10 * (first_sample % 24) +: 10], expected[10 * (first_sample % 24) +: 10]);
    end
    fail($sformatf("output mismatch at beat %0d", output_position));
  endtask

  task automatic observe_output();
    logic [291:0] got;
    logic [291:0] expected;
    int g;
    int k;
    int later;

    tlast_now = 0;
    if (!(m_out_tvalid === 1'b1 && m_out_tready === 1'b1)) begin
      return;
    end
    last_progress = cycle;
    last_output_cycle = cycle;
    got = {3'b000, m_out_tlast, m_out_tuser, m_out_tdata};
    if (output_position >= output_end) begin
      fail($sformatf("output beat beyond the expected stream (tuser %08h)", m_out_tuser));
    end
    expected = output_words[output_position % output_count];
    if (output_beat == 0 && got !== expected) begin
      g = frame_of_output(output_position);
      if (g < FRAME_DEPTH && frame_damaged[g] && got === output_words[frame_output_start(g + 1) % output_count]) begin
        $display("damaged frame %0d ended after %0d of its blocks", g, (output_position - frame_output_start(g)) / 4);
        output_position = frame_output_start(g + 1);
        expected = got;
      end
    end
    if (got !== expected) begin
      report_mismatch(got, expected);
    end

    if (output_beat == 0 && output_frame_start[output_position % output_count] >= 0) begin
      g = frame_of_output(output_position);
      if (g + 1 > permit) begin
        permit = g + 1;
      end
    end

    output_position++;
    output_beat = m_out_tlast ? 0 : output_beat + 1;
    if (m_out_tlast) begin
      tlast_now = 1;
      blocks_done++;
      blocks_since_reset++;
      if (first_tlast_cycle < 0) begin
        first_tlast_cycle = cycle;
      end
      last_tlast_cycle = cycle;
      k = ((output_position - 1) / 4) % block_count;
      later = sample_accept_cycle[deps_words[2 * k] % SAMPLE_DEPTH];
      if (param_accept_cycle[deps_words[2 * k + 1] % PARAM_DEPTH] > later) begin
        later = param_accept_cycle[deps_words[2 * k + 1] % PARAM_DEPTH];
      end
      if (cycle - later > max_latency) begin
        max_latency = cycle - later;
        max_latency_block = k;
      end
    end
  endtask

  task automatic drive_ready();
    bit ready;
    ready = 1'b1;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = draw_ready() % 100 >= ready_low_percent;
      READY_SWEEP: begin
        if (sweep_low > 0) begin
          ready = 1'b0;
          sweep_low--;
        end else if (sweep_delay > 0) begin
          sweep_delay--;
          if (sweep_delay == 0) begin
            ready = 1'b0;
            sweep_low = sweep_length - 1;
          end
        end else if (sweep_index >= SWEEP_BURSTS) begin
          ready = draw_ready() % 100 >= ready_low_percent;
        end else if (tlast_now) begin
          if (sweep_index < SWEEP_SHORT) begin
            sweep_length = 1 + sweep_index / SWEEP_OFFSETS;
          end else begin
            sweep_length = SWEEP_LONG_BASE + (sweep_index * 23) % SWEEP_OFFSETS;
          end
          sweep_delay = sweep_index % SWEEP_OFFSETS;
          sweep_index++;
          if (sweep_delay == 0) begin
            ready = 1'b0;
            sweep_low = sweep_length - 1;
          end
        end
      end
      default: ready = 1'b1;
    endcase
    if (!ready) begin
      ready_low_cycles++;
    end
    ready_next = ready;
  endtask

  // Ports close from the second edge of a core reset.
  task automatic check_stream_ports();
    assert (!$isunknown({s_smp_tready, s_par_tready, m_out_tvalid}))
      else fail("unknown ready or valid on a stream port");
    if (!rst_n && !core_rst_previous) begin
      assert (!s_smp_tready && !s_par_tready && !m_out_tvalid)
        else fail($sformatf("stream port open during reset (s_smp_tready %b s_par_tready %b m_out_tvalid %b)",
                            s_smp_tready, s_par_tready, m_out_tvalid));
    end
  endtask

  // CORE CLOCK PROCESS
  // A transfer on the first edge of a core reset completes, and the reset then discards it with the
  // rest of the state, so the frame to resume at is chosen after that edge.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (core_judged) begin
      check_stream_ports();
      observe_output();
      observe_inputs();
      if (!rst_n && core_rst_previous) begin
        note_first_edge();
        note_core_reset();
      end
    end
    if (started) begin
      drive_inputs();
      drive_ready();
    end
  end

  always @(posedge clk) begin
    core_rst_previous <= rst_n;
    if (started && !rst_n) begin
      core_judged <= 1;
    end
  end

  // Pins change on the falling edge, so that no clock tree inside the design, gated or built
  // from cells, can see a value meant for the next cycle.
  always @(negedge clk) begin
    s_smp_tdata = sample_next_data;
    s_smp_tuser = sample_next_user;
    s_smp_tlast = sample_next_last;
    s_smp_tvalid = sample_next_valid;
    s_par_tdata = param_next_data;
    s_par_tuser = param_next_user;
    s_par_tlast = param_next_last;
    s_par_tvalid = param_next_valid;
    m_out_tready = ready_next;
  end

  // STREAM PROTOCOL CHECKS
  bit           output_held;
  logic [255:0] held_tdata;
  logic [31:0]  held_tuser;
  logic         held_tlast;
  bit           controls_defined;

  always @(posedge clk) begin
    bit closed;
    if (core_judged) begin
      closed = !rst_n && !core_rst_previous;
      if (controls_defined) begin
        assert (!$isunknown({m_out_tlast, m_out_tuser}))
          else fail("unknown m_out_tlast or m_out_tuser after reset");
      end
      if (!closed && output_held) begin
        assert (m_out_tvalid && m_out_tdata === held_tdata && m_out_tuser === held_tuser && m_out_tlast === held_tlast)
          else fail("m_out beat dropped or changed while m_out_tready was low");
      end
      if (!closed && m_out_tvalid) begin
        assert (m_out_tdata[255:240] === 16'h0)
          else fail("m_out_tdata[255:240] is not zero");
      end
      output_held = !closed && m_out_tvalid && !m_out_tready;
      held_tdata = m_out_tdata;
      held_tuser = m_out_tuser;
      held_tlast = m_out_tlast;
    end
  end

  // EDGES INSIDE A RESET
  always @(posedge clk) begin
    if (started && !rst_n) begin
      core_reset_edges++;
      if (s_smp_tvalid === 1'b1 && s_par_tvalid === 1'b1 && m_out_tready === 1'b1) begin
        core_reset_offered++;
      end
    end
  end

  always @(posedge axil_clk) begin
    if (started && !axil_rst_n) begin
      axil_reset_edges++;
      if (s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1 && s_axil_arvalid === 1'b1
          && s_axil_bready === 1'b1 && s_axil_rready === 1'b1) begin
        axil_reset_offered++;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (started && cycle - last_progress > QUIET_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (output beat %0d of %0d, sample beat %0d, parameter word %0d)",
                     QUIET_CYCLES, output_position, output_end, sample_position, param_position));
    end
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
    end
  end

  // Background reads go on while the streams hang, so they are no progress.
  always @(posedge axil_clk) begin
    if (!reader_on && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
        || (s_axil_arvalid && s_axil_arready) || (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready))) begin
      last_progress = cycle;
    end
  end

  // REGISTER ACCESS
  task automatic lock_axil();
    while (axil_lock) @(negedge clk);
    axil_lock = 1;
  endtask

  // Bench state changes between clk edges, so that no process races the core clock process.
  task automatic unlock_axil();
    @(negedge clk);
    axil_lock = 0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    lock_axil();
    u_axil.read(address, value);
    unlock_axil();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    lock_axil();
    u_axil.write(address, value, strobe);
    unlock_axil();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] got;
    read_register(address, got);
    if ((got & mask) !== (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, got, value, mask));
    end
  endtask

  // Frame values from frame g on
  task automatic program_frame(input int g);
    int last;
    manager_busy = 1;
    regs_lo = 1;
    regs_hi = 0;
    lock_axil();
    if (u_axil_check.frame_size !== frame_size_value(g)) begin
      u_axil.write(ADDR_FRAME_SIZE, frame_size_value(g));
    end
    if (u_axil_check.filter !== filter_value(g)) begin
      u_axil.write(ADDR_FILTER, filter_value(g));
    end
    unlock_axil();
    last = g;
    while (last + 1 < stop_frame && frame_size_value(last + 1) == frame_size_value(g)
           && filter_value(last + 1) == filter_value(g)) begin
      last++;
    end
    regs_lo = g;
    regs_hi = last;
    manager_busy = 0;
  endtask

  initial begin : frame_manager
    wait (manager_on);
    forever begin
      @(negedge clk);
      if (!manager_hold && (permit < regs_lo || permit > regs_hi) && permit < stop_frame) begin
        program_frame(permit);
      end
    end
  end

  task automatic hold_manager();
    manager_hold = 1;
    while (manager_busy) @(negedge clk);
  endtask

  // Background reads
  initial begin : background_reader
    logic [31:0] value;
    logic [11:0] address;
    wait (reader_on);
    forever begin
      repeat (8 + draw_scenario() % 24) @(posedge axil_clk);
      if (reader_on) begin
        case (draw_scenario() % 6)
          0: address = ADDR_ID;
          1: address = ADDR_FRAME_SIZE;
          2: address = ADDR_FILTER;
          3: address = ADDR_STATUS;
          4: address = ADDR_CONFIG;
          default: address = ADDR_BLOCKS;
        endcase
        read_register(address, value);
      end
    end
  end

  // RESETS
  // Both phases of an AXI4-Lite cycle: axil_clk high in the first clk cycle of it, low in the second.
  task automatic align_to_phase(input bit axil_high);
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
    end while (axil_clk !== axil_high);
  endtask

  task automatic note_first_edge();
    core_first_edge = "";
    if (s_smp_tvalid === 1'b1 && s_smp_tready === 1'b1) begin
      core_first_edge = {core_first_edge, " s_smp"};
    end
    if (s_par_tvalid === 1'b1 && s_par_tready === 1'b1) begin
      core_first_edge = {core_first_edge, " s_par"};
    end
    if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1) begin
      core_first_edge = {core_first_edge, " m_out"};
    end
    if (core_first_edge == "") begin
      core_first_edge = " none";
    end
  endtask

  task automatic note_core_reset();
    int r;
    r = resume_frame();
    output_position = frame_output_start(r);
    output_beat = 0;
    permit = r;
    blocks_since_reset = 0;
    resume_frame_last = r;
    core_resets++;
  endtask

  // PORTS BETWEEN EDGES
  // Ports close on a clock edge and never between edges, so the ready and valid outputs seen as a
  // reset falls must still stand a moment later.
  logic [2:0] stream_ports_at_fall;
  logic [4:0] axil_ports_at_fall;

  function automatic logic [2:0] stream_ports();
    return {s_smp_tready, s_par_tready, m_out_tvalid};
  endfunction

  function automatic logic [4:0] axil_ports();
    return {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
  endfunction

  task automatic drop_core_reset();
    stream_ports_at_fall = stream_ports();
    rst_n = 1'b0;
  endtask

  task automatic drop_axil_reset();
    axil_ports_at_fall = axil_ports();
    axil_rst_n = 1'b0;
  endtask

  always @(negedge rst_n) begin
    if (controls_defined) begin
      #(period_ns * 0.1);
      if (stream_ports() !== stream_ports_at_fall) begin
        fail($sformatf("stream ready or valid changed between clk edges as rst_n fell (%b, then %b)",
                       stream_ports_at_fall, stream_ports()));
      end
    end
  end

  always @(negedge axil_rst_n) begin
    if (controls_defined) begin
      #(period_ns * 0.1);
      if (axil_ports() !== axil_ports_at_fall) begin
        fail($sformatf("AXI4-Lite ready or valid changed between clk edges as axil_rst_n fell (%b, then %b)",
                       axil_ports_at_fall, axil_ports()));
      end
    end
  end

  task automatic power_up();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #(period_ns * 0.25);
    started = 1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2 * REOPEN_CYCLES + 2) @(negedge clk);
    controls_defined = 1;
  endtask

  // Resets in mid-traffic. With a lead of 0 or more, both streams stop that many beats before a frame
  // start and offer those beats from the edge before the reset falls.
  task automatic reset_in_traffic(input bit core, input bit axil, input bit axil_high, input int lead);
    logic [31:0] value;
    logic [31:0] marker;
    string where;
    string phase;
    int g;
    int start_cycle;

    if (axil) begin
      hold_manager();
      if (!core && regs_lo <= permit && permit <= regs_hi) begin
        // A frame starting now would load the cleared registers: let only the next one start, and wait until it has loaded.
        regs_hi = permit;
        g = permit;
        while (permit <= g) @(negedge clk);
      end
      lock_axil();
      u_axil.leave_read_open(ADDR_FILTER);
      u_axil.leave_write_open(ADDR_FRAME_SIZE);
    end

    if (lead >= 0) begin
      // The held beats go on the first edge of the reset. A frame start among them is discarded by the
      // reset, and one behind them waits through it and must be taken.
      g = frame_ahead(lead);
      sample_hold_at = frame_sample_start(g) - lead;
      param_hold_at = frame_param_start(g) - lead;
      while (!(sample_position == sample_hold_at && param_position == param_hold_at
               && regs_lo <= g && g <= regs_hi && axil_clk !== axil_high)) begin
        @(negedge clk);
      end
      sample_hold_at = -1;
      param_hold_at = -1;
      @(posedge clk);
      #(period_ns * 0.3);
    end else if (core) begin
      while (!(s_smp_tvalid && s_par_tvalid && m_out_tvalid && sample_frame_start[sample_position % sample_count] < 0
               && !s_smp_tuser)) begin
        @(negedge clk);
      end
    end else begin
      start_cycle = cycle;
      while (!m_out_tvalid && cycle < start_cycle + 500) @(negedge clk);
    end

    if (lead < 0) begin
      align_to_phase(axil_high);
    end
    if (lead == 0) begin
      where = "streams at a frame start";
    end else if (lead > 0) begin
      where = $sformatf("streams %0d beat before a frame start", lead);
    end else if (core) begin
      where = "streams mid-segment";
    end else begin
      where = "streams running";
    end
    phase = axil_high ? "axil_clk high" : "axil_clk low";
    $display("reset: core %0d axil %0d, %0s, %0s, at output beat %0d sample beat %0d parameter word %0d",
             core, axil, phase, where, output_position, sample_position, param_position);
    core_reset_edges = 0;
    core_reset_offered = 0;
    axil_reset_edges = 0;
    axil_reset_offered = 0;
    if (axil) begin
      marker = filter_value(permit) ^ 32'h0000_0305;
      u_axil.present_all(ADDR_FILTER, marker, ADDR_FILTER);
      regs_lo = 1;
      regs_hi = 0;

      // A ready that follows its valid settles before the outputs are taken at the fall.
      #(period_ns * 0.05);
      drop_axil_reset();
    end
    if (core) begin
      drop_core_reset();
    end

    fork
      begin
        if (core && !axil) begin
          // The AXI4-Lite side keeps working through a core reset.
          repeat (2) @(posedge axil_clk);
          expect_register(ADDR_ID, ID_VALUE);
          read_register(ADDR_FILTER, value);
        end
      end
      begin
        #(period_ns * CORE_RESET_CYCLES);
        if (core) begin
          rst_n = 1'b1;
        end
        if (axil) begin
          axil_rst_n = 1'b1;
        end
        start_cycle = cycle;
      end
    join
    if (core && (core_reset_edges != CORE_RESET_CYCLES || core_reset_offered != CORE_RESET_CYCLES)) begin
      fail($sformatf("core reset over %0d clk edges, %0d of them with every stream transfer offered",
                     core_reset_edges, core_reset_offered));
    end
    if (axil && (axil_reset_edges != AXIL_RESET_CYCLES || axil_reset_offered != AXIL_RESET_CYCLES)) begin
      fail($sformatf("AXI4-Lite reset over %0d axil_clk edges, %0d of them with every transfer offered",
                     axil_reset_edges, axil_reset_offered));
    end

    if (axil) begin
      u_axil.complete_all(value);
      $display("reset: AXI4-Lite transfers on the first edge:%s", u_axil.reset_edge_names());
      if (u_axil.first_aw_after_reset > REOPEN_CYCLES || u_axil.first_w_after_reset > REOPEN_CYCLES
          || u_axil.first_ar_after_reset > REOPEN_CYCLES) begin
        fail($sformatf("AXI4-Lite transfers waiting through the reset were taken %0d, %0d, %0d edges after its release",
                       u_axil.first_aw_after_reset, u_axil.first_w_after_reset, u_axil.first_ar_after_reset));
      end
      u_axil.read(ADDR_FRAME_SIZE, value);
      u_axil.read(ADDR_FILTER, value);
      if (value !== marker) begin
        fail($sformatf("the write that waited through the AXI4-Lite reset left FILTER at %08h", value));
      end
      unlock_axil();
      manager_hold = 0;
    end
    blocks_mark = blocks_done;
    if (core) begin
      while (sample_accept_cycle[(sample_position + SAMPLE_DEPTH - 1) % SAMPLE_DEPTH] < start_cycle
             && param_accept_cycle[(param_position + PARAM_DEPTH - 1) % PARAM_DEPTH] < start_cycle) begin
        @(negedge clk);
      end
      $display("reset: stream transfers on the first edge:%s", core_first_edge);
      $display("reset: first input transfer %0d cycles after the core reset ended, resuming at frame %0d",
               cycle - start_cycle, resume_frame_last);
    end
  endtask

  task automatic wait_blocks(input int blocks);
    while (blocks_done < blocks_mark + blocks) @(negedge clk);
  endtask

  // RUN CONTROL
  task automatic start_streams(input int frames);
    stop_frame = frames;
    sample_end = frame_sample_start(stop_frame);
    param_end = frame_param_start(stop_frame);
    output_end = frame_output_start(stop_frame);
    manager_on = 1;
    sources_on = 1;
  endtask

  task automatic set_stop_frame(input int frames);
    stop_frame = frames;
    sample_end = frame_sample_start(stop_frame);
    param_end = frame_param_start(stop_frame);
    output_end = frame_output_start(stop_frame);
  endtask

  task automatic wait_output_done();
    while (output_position < output_end) @(negedge clk);
    repeat (64) @(negedge clk);
  endtask

  task automatic check_counters(input int stalls_expected, input int segments_expected);
    logic [31:0] value;
    int polls;
    reader_on = 0;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      polls++;
      if (polls > 64) begin
        fail($sformatf("STATUS still busy after all output (%08h)", value));
      end
    end while (value[3]);
    if (value[2:0] !== 3'b000) begin
      fail($sformatf("STATUS %08h after a clean end, expected no error and no resynchronisation", value));
    end
    expect_register(ADDR_BLOCKS, blocks_since_reset);
    if (segments_expected >= 0) begin
      expect_register(ADDR_SEGMENTS, segments_expected);
    end
    read_register(ADDR_STALLS, value);
    if (stalls_expected == 0 && value != 0) begin
      fail($sformatf("STALLS %0d without backpressure", value));
    end
    if (stalls_expected > 0 && value == 0) begin
      fail("STALLS 0 under backpressure");
    end
    $display("counters: BLOCKS %0d, STALLS %0d, output held %0d cycles", blocks_since_reset, value, ready_low_cycles);
  endtask

  task automatic read_constants();
    logic [31:0] value;
    expect_register(ADDR_ID, ID_VALUE);
    read_register(ADDR_CONFIG, value);
    lanes = int'(value[3:0]);
    if (lanes < 1 || lanes > 5 || value[31:4] != 0) begin
      fail($sformatf("CONFIG %08h", value));
    end
    $display("CONFIG: NUM_LANES %0d", lanes);
  endtask

  // TESTS
  task automatic run_workload();
    real job_cycles;
    real lane_cycles;
    start_streams(frame_count);
    wait_output_done();
    check_counters(0, segment_count);
    if (block_count < 2) begin
      fail("the workload has fewer than two blocks");
    end

    // A stitch block is two jobs, its luma and its chroma.
    job_cycles = real'(last_tlast_cycle - first_tlast_cycle) / (2.0 * (block_count - 1));
    lane_cycles = job_cycles * lanes;
    $display("FIGURE lane_cycles_per_block %0.2f", lane_cycles);
    $display("FIGURE block_cycles_per_job %0.2f", job_cycles);
    if (lane_cycles > LANE_CYCLES_LIMIT) begin
      fail($sformatf("lane_cycles_per_block %0.2f over %0.0f", lane_cycles, LANE_CYCLES_LIMIT));
    end
  endtask

  task automatic run_stalls();
    ready_mode = READY_SWEEP;
    ready_low_percent = 40;
    starve_percent = 20;
    starve_length = 6;
    start_streams(64 * frame_count);
    while (sweep_index < SWEEP_BURSTS) begin
      @(negedge clk);
      if (output_position >= output_end) begin
        fail($sformatf("backpressure sweep ended after %0d of %0d bursts", sweep_index, SWEEP_BURSTS));
      end
    end
    set_stop_frame((sample_position / sample_count + 1) * frame_count);
    wait_output_done();
    check_counters(1, segments_in_frames(0, stop_frame));
    $display("stalls: %0d bursts, %0d passes over the vectors, %0d cycles", sweep_index, stop_frame / frame_count, cycle);
    if (cycle >= STALL_RUN_CYCLES) begin
      fail($sformatf("stall run took %0d cycles, not under %0d", cycle, STALL_RUN_CYCLES));
    end
  endtask

  task automatic run_latency();
    set_thresholds();
    idle_lanes = 1;
    start_streams(frame_count);
    wait_output_done();
    check_counters(0, segment_count);
    $display("FIGURE block_latency_cycles %0d", max_latency);
    $display("latency: largest at block %0d", max_latency_block);
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("block_latency_cycles %0d over %0d", max_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic run_geometry();
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    starve_percent = 10;
    starve_length = 3;
    start_streams(frame_count);
    wait_output_done();
    check_counters(-1, segment_count);
  endtask

  task automatic run_resets();
    reader_on = 1;
    start_streams(64 * frame_count);

    wait_blocks(3);
    reset_in_traffic(1, 0, 1, -1);
    wait_blocks(3);
    reset_in_traffic(1, 0, 0, 0);
    wait_blocks(3);
    reset_in_traffic(1, 0, 1, 1);
    wait_blocks(3);
    reset_in_traffic(0, 1, 1, -1);
    wait_blocks(3);
    reset_in_traffic(0, 1, 0, -1);
    wait_blocks(3);
    reset_in_traffic(1, 1, 1, -1);
    wait_blocks(3);
    reset_in_traffic(1, 1, 0, -1);

    set_stop_frame(resume_frame_last + 1);
    wait_output_done();
    check_counters(0, segments_in_frames(resume_frame_last, stop_frame));
  endtask

  // Segment to damage
  function automatic int damaged_segment(input int f);
    for (int s = 1; s < segment_count; s++) begin
      if (segment_frame[s] == f && segment_frame[s - 1] == f) begin
        return s;
      end
    end
    for (int s = 0; s < segment_count; s++) begin
      if (segment_frame[s] == f) begin
        return s;
      end
    end
    return 0;
  endfunction

  // A damaged frame may end without output, so the next frame is let in once the fault shows in
  // STATUS and the output has been quiet for longer than any block takes.
  task automatic await_damage(input int g);
    logic [31:0] value;
    do begin
      repeat (16) @(posedge axil_clk);
      read_register(ADDR_STATUS, value);
    end while (value[1:0] === 2'b00 && permit <= g + 1);
    while (cycle - last_output_cycle < 2 * LATENCY_LIMIT + 64) @(negedge clk);
    if (permit < g + 1) begin
      permit = g + 1;
    end
    while (permit <= g + 1) @(negedge clk);
  endtask

  task automatic clear_errors(input logic [1:0] expected_bits, input bit exact);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    $display("errors: STATUS %08h after the damaged frame", value);
    if (exact ? value[1:0] !== expected_bits : value[1:0] === 2'b00) begin
      fail($sformatf("STATUS %08h after the damaged frame", value));
    end
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, value & 32'h2, 32'h3);
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0, 32'h3);
  endtask

  task automatic run_errors();
    int g;
    int s;
    int position;
    logic [63:0] header;
    logic [31:0] value;

    // Each damage waits at the start of its frame until the one before has been seen and cleared.
    hold_frame = frame_count;
    start_streams(8 * frame_count);
    s = damaged_segment(0);

    // CORE RESET IN MID-SEGMENT
    position = segment_first_sample[s] + 16;
    while (sample_position < position) @(negedge clk);
    sample_hold = 1;
    align_to_phase(seed % 2);
    drop_core_reset();
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    repeat (2 * REOPEN_CYCLES + 8) @(negedge clk);
    read_register(ADDR_STATUS, value);
    if (value[2:0] !== 3'b100) begin
      fail($sformatf("STATUS %08h after a core reset with the sample stream held, expected resynchronisation alone", value));
    end
    sample_hold = 0;

    // HEADER WITH THE WRONG SIZE
    expect_register(ADDR_STATUS, 32'h0, 32'h3);
    g = frame_count;
    header = param_words[segment_first_param[s]][63:0];
    header[51:36] = header[51:36] + number_offset(frame_param_start(g), param_count);
    header[35:26] = header[35:26] + 1;
    param_corrupt_word = header;
    param_corrupt_at = frame_param_start(g) + segment_first_param[s] - frame_first_param[0];
    frame_damaged[g] = 1;
    hold_frame = 2 * frame_count;
    await_damage(g);
    clear_errors(2'b00, 0);

    // STREAMS OUT OF STEP
    expect_register(ADDR_STATUS, 32'h0, 32'h3);
    g = 2 * frame_count;
    sample_skip_from = frame_sample_start(g) + segment_first_sample[s] - frame_first_sample[0];
    sample_skip_to = frame_sample_start(g) + segment_first_sample[s + 1] - frame_first_sample[0];
    frame_damaged[g] = 1;
    hold_frame = 3 * frame_count;
    await_damage(g);
    clear_errors(2'b10, 1);

    // SAMPLE SEGMENTS ENDING EARLY
    // The tlast comes on each beat of a block in turn. The blocks written before it move the band ring
    // by 5 to 8 slots, so the frames after them start their segments at every slot offset within a line.
    for (int k = 0; k < 4; k++) begin
      expect_register(ADDR_STATUS, 32'h0, 32'h3);
      g = (3 + k) * frame_count;
      sample_corrupt_at = frame_sample_start(g) + segment_first_sample[s] + 20 + 5 * k - frame_first_sample[0];
      frame_damaged[g] = 1;
      hold_frame = g + frame_count;
      await_damage(g);
      clear_errors(2'b01, 1);
    end

    // SEGMENT OUTSIDE THE FRAME
    // A well-formed segment whose last two lines lie below the frame
    expect_register(ADDR_STATUS, 32'h0, 32'h3);
    g = 7 * frame_count;
    header = param_words[segment_first_param[s]][63:0];
    if (header[0]) begin
      fail("the damaged segment of the errors case is not on a vertical seam");
    end
    header[51:36] = header[51:36] + number_offset(frame_param_start(g), param_count);
    header[25:15] = 11'(frame_height[0] + 2 - int'(header[35:26]));
    param_corrupt_word = header;
    param_corrupt_at = frame_param_start(g) + segment_first_param[s] - frame_first_param[0];
    frame_damaged[g] = 1;
    hold_frame = -1;
    await_damage(g);
    clear_errors(2'b10, 1);

    wait_output_done();
    check_counters(0, -1);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] other;
    logic [11:0] unmapped [9];

    // RESET VALUES
    expect_register(ADDR_FRAME_SIZE, 32'h0);
    expect_register(ADDR_FILTER, 32'h0);
    expect_register(ADDR_STATUS, 32'h4);
    expect_register(ADDR_BLOCKS, 32'h0);
    expect_register(ADDR_STALLS, 32'h0);
    expect_register(ADDR_SEGMENTS, 32'h0);

    // WRITE ORDERS
    lock_axil();
    u_axil.write(ADDR_FILTER, 32'h0000_0105, 4'hF, 0, 3, 0);
    u_axil.read(ADDR_FILTER, value);
    u_axil.write(ADDR_FILTER, 32'h0000_0206, 4'hF, 3, 0, 2);
    u_axil.read(ADDR_FILTER, value);
    u_axil.write(ADDR_FILTER, 32'h0000_0307, 4'hF, 0, 0, 1);
    u_axil.read(ADDR_FILTER, value);
    u_axil.write(ADDR_FRAME_SIZE, 32'h0123_0456, 4'hF, 1, 1, 0);
    u_axil.read(ADDR_FRAME_SIZE, value);

    // READ AND WRITE OF ONE REGISTER
    for (int offset = -2; offset <= 3; offset++) begin
      fork
        u_axil.write(ADDR_FRAME_SIZE, 32'h0AB0_0CD0 + offset + 3, 4'hF, offset < 0 ? -offset : 0, offset < 0 ? -offset : 0, 0);
        u_axil.read(ADDR_FRAME_SIZE, value, offset > 0 ? offset : 0, 0);
      join
      fork
        u_axil.write(ADDR_FILTER, 32'h0000_0001 + offset + 2, 4'hF, 0, offset < 0 ? -offset : 0, 0);
        u_axil.read(ADDR_FILTER, value, offset > 0 ? offset : 0, 1);
      join
    end
    if (u_axil_check.reads_old_same_edge == 0 || u_axil_check.reads_new_next_edge == 0) begin
      fail($sformatf("read and write of one register: %0d reads on the write's edge, %0d on the next",
                     u_axil_check.reads_old_same_edge, u_axil_check.reads_new_next_edge));
    end

    // ONE TRANSFER AT A TIME
    u_axil.write_pair(ADDR_FILTER, 32'h0000_0102, 32'h0000_0203, 4);
    u_axil.read(ADDR_FILTER, value);
    u_axil.read_pair(ADDR_FILTER, ADDR_ID, 4, value, other);

    // BYTE STROBES
    u_axil.write(ADDR_FRAME_SIZE, 32'h0);
    for (int b = 0; b < 4; b++) begin
      u_axil.write(ADDR_FRAME_SIZE, 32'hFFFF_FFFF, 4'(1 << b));
      u_axil.read(ADDR_FRAME_SIZE, value);
      u_axil.write(ADDR_FILTER, 32'hFFFF_FFFF, 4'(1 << b));
      u_axil.read(ADDR_FILTER, value);
    end
    u_axil.write(ADDR_FILTER, 32'h0, 4'b0101);
    u_axil.read(ADDR_FILTER, value);

    // UNMAPPED AND READ-ONLY ADDRESSES
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h0FC, 12'h100, 12'h404, 12'h408, 12'h80C, 12'hFFC};
    foreach (unmapped[i]) begin
      u_axil.write(unmapped[i], 32'hFFFF_FFFF);
      u_axil.read(unmapped[i], value);
    end
    u_axil.read(ADDR_FRAME_SIZE, value);
    u_axil.read(ADDR_FILTER, value);
    u_axil.write(ADDR_ID, 32'h0);
    u_axil.write(ADDR_CONFIG, 32'h0);
    u_axil.write(ADDR_BLOCKS, 32'hFFFF_FFFF);
    u_axil.write(ADDR_STALLS, 32'hFFFF_FFFF);
    u_axil.write(ADDR_SEGMENTS, 32'hFFFF_FFFF);
    u_axil.write(ADDR_STATUS, 32'hFFFF_FFFF);
    u_axil.read(ADDR_ID, value);
    u_axil.read(ADDR_CONFIG, value);
    unlock_axil();
    expect_register(ADDR_BLOCKS, 32'h0);
    expect_register(ADDR_STALLS, 32'h0);
    expect_register(ADDR_SEGMENTS, 32'h0);
    expect_register(ADDR_STATUS, 32'h4);
    if (u_axil_check.writes_address_first == 0 || u_axil_check.writes_data_first == 0
        || u_axil_check.writes_together == 0) begin
      fail("not every order of AW and W was seen");
    end

    // FRAMES WITH AN AXI4-LITE RESET AND REGISTER WRITES IN MID-FRAME
    reader_on = 1;
    start_streams(frame_count);
    while (!(regs_lo <= 1 && 1 <= regs_hi)) @(negedge clk);
    if (frame_count < 2 || filter_value(1) == filter_value(0) || output_position >= frame_output_start(1)) begin
      fail("the case gives no FILTER write in mid-frame");
    end
    wait_blocks(2);
    reset_in_traffic(0, 1, seed % 2, -1);
    wait_output_done();
    check_counters(0, segment_count);
  endtask

  task automatic run_xreset();
    repeat (200) @(negedge clk);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  // MAIN
  initial begin : main
    test = "workload";
    cases = "tests/cases";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    case (test)
      "stalls": case_name = "workload";
      "resets": case_name = "errors";
      "xreset": case_name = "latency";
      default: case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));

    sample_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    param_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    ready_random = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    scenario_random = 32'h5A5A_A5A5 ^ (seed * 32'h27D4_EB2F);
    cycle = 0;
    started = 0;
    sources_on = 0;
    sample_position = 0;
    param_position = 0;
    sample_gap = 0;
    param_gap = 0;
    starve_percent = 0;
    starve_length = 1;
    sample_hold = 0;
    hold_frame = -1;
    sample_hold_at = -1;
    param_hold_at = -1;
    idle_lanes = 0;
    sample_skip_from = -1;
    sample_skip_to = -1;
    param_corrupt_at = -1;
    sample_corrupt_at = -1;
    ready_mode = READY_ALWAYS;
    ready_low_percent = 0;
    output_position = 0;
    output_beat = 0;
    for (int i = 0; i < FRAME_DEPTH; i++) frame_damaged[i] = 0;
    blocks_done = 0;
    blocks_since_reset = 0;
    blocks_mark = 0;
    first_tlast_cycle = -1;
    last_tlast_cycle = -1;
    max_latency = 0;
    max_latency_block = -1;
    last_progress = 0;
    last_output_cycle = 0;
    sweep_index = 0;
    sweep_delay = 0;
    sweep_low = 0;
    sweep_length = 1;
    ready_low_cycles = 0;
    permit = 0;
    regs_lo = 1;
    regs_hi = 0;
    manager_on = 0;
    manager_hold = 0;
    manager_busy = 0;
    axil_lock = 0;
    reader_on = 0;
    core_resets = 0;
    core_judged = 0;
    core_first_edge = "";
    controls_defined = 0;
    output_held = 0;
    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_accept_cycle[i] = 0;
    for (int i = 0; i < PARAM_DEPTH; i++) param_accept_cycle[i] = 0;

    s_smp_tvalid = 1'b0;
    s_smp_tdata = '0;
    s_smp_tuser = 1'b0;
    s_smp_tlast = 1'b0;
    s_par_tvalid = 1'b0;
    s_par_tdata = '0;
    s_par_tuser = 1'b0;
    s_par_tlast = 1'b0;
    m_out_tready = 1'b1;
    sample_next_data = '0;
    sample_next_user = 1'b0;
    sample_next_last = 1'b0;
    sample_next_valid = 1'b0;
    param_next_data = '0;
    param_next_user = 1'b0;
    param_next_last = 1'b0;
    param_next_valid = 1'b0;
    ready_next = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    load_vectors();
    output_end = output_count;
    $display("test %s, case %s, seed %0d, clk period %0.4f ns", test, case_name, seed, period_ns);

    power_up();
    read_constants();
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "latency": run_latency();
      "geometry": run_geometry();
      "texture": run_geometry();
      "resets": run_resets();
      "errors": run_errors();
      "registers": run_registers();
      "xreset": run_xreset();
      default: fail({"unknown test ", test});
    endcase
    $display("checked %0d output blocks, %0d core resets, %0d register reads, %0d register writes, %0d cycles",
             blocks_done, core_resets, u_axil_check.reads_checked, u_axil_check.writes_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
