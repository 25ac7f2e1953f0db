// Directed testbench of cooktown_lfs for segment faults, STATUS clears and irregular input.
module cooktown_lfs_directed_tb;

  // SIZES
  localparam int SAMPLE_DEPTH = 4096;
  localparam int PARAM_DEPTH = 4096;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int META_SIZE = 24;
  localparam int READ_DEPTH = 4096;
  localparam int CASE_DEPTH = 4096;

  // LIMITS AND TIMING
  localparam int RESET_CYCLES = 24;          // 16 clk for the core, 8 axil_clk for the registers
  localparam int REOPEN_CYCLES = 16;
  localparam int FIRST_PHASE_QUIET = 300;
  localparam int PHASE_CYCLES = 40000;
  localparam int AXIL_TIMEOUT = 400;
  localparam int BUSY_POLLS = 64;
  localparam int SEARCH_CYCLES = 3000;
  localparam int SEARCH_LEAD = 24;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h004;
  localparam logic [11:0] ADDR_FILTER = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_STALLS = 12'h014;
  localparam logic [11:0] ADDR_CONFIG = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C46_5301;

  // META WORDS
  // Written by the generator, which holds the same numbers.
  localparam int META_BEATS = 0;
  localparam int META_WORDS = 1;
  localparam int META_BLOCKS = 2;
  localparam int META_FRAME_SIZE = 3;
  localparam int META_FILTER = 4;
  localparam int META_PHASES = 5;
  localparam int META_PHASE_TABLE = 6;
  localparam int META_ERROR_BITS = 12;
  localparam int META_FAULT_BEAT = 13;
  localparam int META_OPTIONAL_FIRST = 14;
  localparam int META_OPTIONAL_COUNT = 15;
  localparam int META_WHOLE_LAST_BEAT = 16;
  localparam int META_WHOLE_LAST_WORD = 17;
  localparam int META_STATUS_BIT = 18;
  localparam int META_QUIET = 19;
  localparam int META_CHECK_STALLS = 20;
  localparam int META_GATES = 21;
  localparam logic [31:0] UNUSED = 32'hFFFF_FFFF;

  localparam logic [3:0] GATE_NONE = 4'd0;
  localparam logic [3:0] GATE_SAMPLE = 4'd1;
  localparam logic [3:0] GATE_PARAM = 4'd2;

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

  // RUN SETTINGS
  string scenario;
  string cases;
  real   period_ns;

  // CASE DATA
  logic [257:0] sample_words [SAMPLE_DEPTH];   // {tlast, tuser, tdata}
  logic [63:0]  sample_gates [SAMPLE_DEPTH];   // {kind, index, delay}
  logic [65:0]  param_words [PARAM_DEPTH];
  logic [63:0]  param_gates [PARAM_DEPTH];
  logic [288:0] output_words [OUTPUT_DEPTH];   // {tlast, tuser, tdata}
  logic [63:0]  case_words [CASE_DEPTH];
  logic [31:0]  meta [META_SIZE];
  int sample_count;
  int param_count;
  int block_count;

  // STREAM STATE
  int  cycle;                 // rising edges of clk; the odd ones are edges of axil_clk
  int  base_cycle;            // last reset release, always just after an axil_clk edge
  bit  driver_on;
  int  sample_limit;
  int  param_limit;
  int  sample_position;
  int  param_position;
  int  sample_accept [SAMPLE_DEPTH];
  int  param_accept [PARAM_DEPTH];
  int  last_input_cycle;
  int  last_output_cycle;
  logic [288:0] got_words [OUTPUT_DEPTH];
  int  got_count;
  int  got_blocks;
  int  write_latency;

  logic [257:0] sample_next;
  logic         sample_next_valid;
  logic [65:0]  param_next;
  logic         param_next_valid;

  // CASE RESULTS
  bit    case_failed;
  string case_message;
  int    lanes;

  // W1C SEARCH LOG
  int read_count;
  int read_at [READ_DEPTH];
  bit read_set [READ_DEPTH];

  // CLOCKS
  // axil_clk toggles on every rising edge of clk, so its rising edges are the odd clk edges.
  initial begin
    period_ns = 0.6734;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic bit axil_edge(input int edge_cycle);
    return edge_cycle % 2 == 1;
  endfunction

  function automatic int now();
    return cycle - base_cycle;
  endfunction

  // COMMON TASKS
  task automatic fail_case(input string message);
    if (!case_failed) begin
      case_failed = 1;
      case_message = message;
    end
    $display("    FAIL %s (t=%0d)", message, now());
  endtask

  function automatic string edge_name(input int offset);
    if (offset == 0) return "E";
    return offset > 0 ? $sformatf("E+%0d", offset) : $sformatf("E-%0d", -offset);
  endfunction

  function automatic string place(input logic [31:0] tuser);
    return $sformatf("(%0d, %0d)", tuser[15:0], tuser[31:16]);
  endfunction

  // STREAM DRIVERS
  // A beat or word is offered once its gate is open: the beat or word it
  // names has been taken, and the given number of cycles has passed since.
  function automatic bit gate_open(input logic [63:0] gate, input int edge_cycle);
    int index;
    int taken;
    index = int'(gate[59:32]);
    case (gate[63:60])
      GATE_NONE: return 1;
      GATE_SAMPLE: taken = index < sample_position ? sample_accept[index] : -1;
      GATE_PARAM: taken = index < param_position ? param_accept[index] : -1;
      default: return 0;
    endcase
    return taken >= 0 && edge_cycle >= taken + int'(gate[31:0]);
  endfunction

  always @(posedge clk) begin
    if (s_smp_tvalid === 1'b1 && s_smp_tready === 1'b1) begin
      sample_accept[sample_position] = cycle;
      sample_position++;
      last_input_cycle = cycle;
    end
    if (s_par_tvalid === 1'b1 && s_par_tready === 1'b1) begin
      param_accept[param_position] = cycle;
      param_position++;
      last_input_cycle = cycle;
    end
    if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1) begin
      if (got_count < OUTPUT_DEPTH) begin
        got_words[got_count] = {m_out_tlast, m_out_tuser, m_out_tdata};
      end
      got_count++;
      if (m_out_tlast) begin
        got_blocks++;
      end
      last_output_cycle = cycle;
    end

    if (!driver_on) begin
      sample_next_valid = 1'b0;
    end else if (!(s_smp_tvalid === 1'b1 && s_smp_tready !== 1'b1)) begin
      sample_next_valid = sample_position < sample_limit && gate_open(sample_gates[sample_position], cycle + 1);
      sample_next = sample_words[sample_position % SAMPLE_DEPTH];
    end
    if (!driver_on) begin
      param_next_valid = 1'b0;
    end else if (!(s_par_tvalid === 1'b1 && s_par_tready !== 1'b1)) begin
      param_next_valid = param_position < param_limit && gate_open(param_gates[param_position], cycle + 1);
      param_next = param_words[param_position % PARAM_DEPTH];
    end
  end

  // Pins change on the falling edge, so that no gated clock inside the block sees a value meant for the next cycle.
  always @(negedge clk) begin
    s_smp_tvalid = sample_next_valid;
    s_smp_tdata = sample_next[255:0];
    s_smp_tuser = sample_next[256];
    s_smp_tlast = sample_next[257];
    s_par_tvalid = param_next_valid;
    s_par_tdata = param_next[63:0];
    s_par_tuser = param_next[64];
    s_par_tlast = param_next[65];
  end

  // CASE LOADING
  // The case file holds the meta words, then the gates, each as
  // {stream, index, stream waited on, its index, delay}.
  task automatic load_case(input string case_file, input string data);
    string names [4];
    int file;
    int gates;
    logic [63:0] entry;
    names = '{case_file, {data, "/smp.hex"}, {data, "/par.hex"}, {data, "/out.hex"}};
    foreach (names[i]) begin
      file = $fopen(names[i], "r");
      if (file == 0) begin
        fail_case({"cannot open ", names[i]});
        return;
      end
      $fclose(file);
    end
    for (int i = 0; i < CASE_DEPTH; i++) case_words[i] = 'x;
    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_words[i] = 'x;
    for (int i = 0; i < PARAM_DEPTH; i++) param_words[i] = 'x;
    for (int i = 0; i < OUTPUT_DEPTH; i++) output_words[i] = 'x;
    $readmemh(case_file, case_words);
    $readmemh({data, "/smp.hex"}, sample_words);
    $readmemh({data, "/par.hex"}, param_words);
    $readmemh({data, "/out.hex"}, output_words);
    for (int i = 0; i < META_SIZE; i++) meta[i] = case_words[i][31:0];
    sample_count = int'(meta[META_BEATS]);
    param_count = int'(meta[META_WORDS]);
    block_count = int'(meta[META_BLOCKS]);
    gates = int'(meta[META_GATES]);
    if ($isunknown(meta[META_SIZE - 1]) || sample_count < 1 || sample_count > SAMPLE_DEPTH
        || param_count < 1 || param_count > PARAM_DEPTH || 4 * block_count > OUTPUT_DEPTH
        || gates < 0 || META_SIZE + gates > CASE_DEPTH
        || (gates > 0 && $isunknown(case_words[META_SIZE + gates - 1]))
        || (META_SIZE + gates < CASE_DEPTH && !$isunknown(case_words[META_SIZE + gates]))
        || $isunknown(sample_words[sample_count - 1]) || $isunknown(param_words[param_count - 1])
        || (sample_count < SAMPLE_DEPTH && !$isunknown(sample_words[sample_count]))
        || (param_count < PARAM_DEPTH && !$isunknown(param_words[param_count]))
        || (block_count > 0 && $isunknown(output_words[4 * block_count - 1]))
        || (4 * block_count < OUTPUT_DEPTH && !$isunknown(output_words[4 * block_count]))) begin
      fail_case({"the files of ", case_file, " and ", data, " do not hold the counts of its meta words"});
      return;
    end

    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_gates[i] = '0;
    for (int i = 0; i < PARAM_DEPTH; i++) param_gates[i] = '0;
    for (int g = 0; g < gates; g++) begin
      entry = case_words[META_SIZE + g];
      if (int'(entry[59:40]) >= (entry[63:60] == GATE_SAMPLE ? sample_count : param_count)) begin
        fail_case($sformatf("gate %016h of %s lies beyond its stream", entry, case_file));
        return;
      end
      case (entry[63:60])
        GATE_SAMPLE: sample_gates[entry[59:40]] = {entry[39:36], 8'h0, entry[35:16], 16'h0, entry[15:0]};
        GATE_PARAM: param_gates[entry[59:40]] = {entry[39:36], 8'h0, entry[35:16], 16'h0, entry[15:0]};
        default: fail_case($sformatf("gate %016h of %s names no stream", entry, case_file));
      endcase
    end
  endtask

  // RESET
  // Both resets fall and rise together, and the release always follows an
  // edge of axil_clk, so that every run from reset has the same timeline.
  task automatic case_reset();
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    driver_on = 0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    sample_limit = 0;
    param_limit = 0;
    sample_position = 0;
    param_position = 0;
    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_accept[i] = -1;
    for (int i = 0; i < PARAM_DEPTH; i++) param_accept[i] = -1;
    got_count = 0;
    got_blocks = 0;
    while (!axil_edge(cycle)) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    base_cycle = cycle;
    last_input_cycle = cycle;
    last_output_cycle = cycle;
    repeat (REOPEN_CYCLES) @(negedge clk);
    driver_on = 1;
  endtask

  // AXI4-LITE
  // A request goes on the pins between edges, to be seen first at the given
  // edge of axil_clk, or at the next one for -1.
  task automatic present_at(input int edge_cycle);
    @(negedge clk);
    if (edge_cycle < 0) begin
      if (!axil_edge(cycle + 1)) @(negedge clk);
    end else begin
      if (cycle >= edge_cycle || !axil_edge(edge_cycle)) begin
        fail_case($sformatf("a request cannot be placed at t=%0d", edge_cycle - base_cycle));
      end
      while (cycle < edge_cycle - 1) @(negedge clk);
    end
  endtask

  // Returns the edges at which AW and W were first offered and at which BVALID rose. BREADY stays high.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input int edge_cycle,
                            output int offered, output int response);
    bit aw_done;
    bit w_done;
    int waited;
    response = -1;
    present_at(edge_cycle);
    offered = cycle + 1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk);
      if (axil_edge(cycle)) begin
        aw_done |= s_axil_awvalid && s_axil_awready === 1'b1;
        w_done |= s_axil_wvalid && s_axil_wready === 1'b1;
        waited++;
      end
      @(negedge clk);
      s_axil_awvalid = s_axil_awvalid && !aw_done;
      s_axil_wvalid = s_axil_wvalid && !w_done;
      if (waited > AXIL_TIMEOUT) begin
        fail_case($sformatf("write to %03h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      @(negedge clk);
      if (++waited > AXIL_TIMEOUT) begin
        fail_case($sformatf("no write response from %03h", address));
        return;
      end
    end
    response = cycle;
    while (s_axil_bvalid === 1'b1) @(negedge clk);
  endtask

  // Returns RDATA and the edge at which RVALID rose. RREADY stays high.
  task automatic axil_read(input logic [11:0] address, input int edge_cycle, output logic [31:0] data,
                           output int valid_at);
    bit done;
    int waited;
    data = 'x;
    valid_at = -1;
    present_at(edge_cycle);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    done = 0;
    waited = 0;
    while (!done) begin
      @(posedge clk);
      if (axil_edge(cycle)) begin
        done = s_axil_arready === 1'b1;
        waited++;
      end
      @(negedge clk);
      s_axil_arvalid = !done;
      if (waited > AXIL_TIMEOUT) begin
        fail_case($sformatf("read of %03h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      @(negedge clk);
      if (++waited > AXIL_TIMEOUT) begin
        fail_case($sformatf("no read data from %03h", address));
        return;
      end
    end
    valid_at = cycle;
    data = s_axil_rdata;
    while (s_axil_rvalid === 1'b1) @(negedge clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int offered;
    int response;
    axil_write(address, data, -1, offered, response);
    if (response >= 0) begin
      if (write_latency < 0) begin
        write_latency = response - offered;
      end else if (response - offered != write_latency) begin
        fail_case($sformatf("BVALID rose %0d edges after AW and W, earlier %0d", response - offered, write_latency));
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int valid_at;
    axil_read(address, -1, data, valid_at);
  endtask

  task automatic program_frame();
    write_register(ADDR_FRAME_SIZE, meta[META_FRAME_SIZE]);
    write_register(ADDR_FILTER, meta[META_FILTER]);
  endtask

  // PHASES
  // A phase ends once nothing has moved on any stream for the given number of cycles.
  task automatic wait_phase(input int beat_end, input int word_end, input int quiet);
    int start;
    int activity;
    @(negedge clk);
    sample_limit = beat_end;
    param_limit = word_end;
    start = cycle;
    forever begin
      @(negedge clk);
      activity = start;
      if (last_input_cycle > activity) activity = last_input_cycle;
      if (last_output_cycle > activity) activity = last_output_cycle;
      if (cycle - activity > quiet) break;
      if (cycle - start > PHASE_CYCLES) begin
        fail_case($sformatf("streams still moving after %0d cycles", PHASE_CYCLES));
        break;
      end
    end
  endtask

  task automatic check_inputs(input int beat_end, input int word_end);
    if (sample_position < beat_end) begin
      fail_case($sformatf("sample beat %0d of %0d never taken", sample_position, beat_end));
    end
    if (param_position < word_end) begin
      fail_case($sformatf("parameter word %0d of %0d never taken", param_position, word_end));
    end
  endtask

  function automatic bit block_equal(input int got_first, input int block);
    for (int k = 0; k < 4; k++) begin
      if (got_first + k >= got_count || got_words[got_first + k] !== output_words[4 * block + k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic report_beat(input int got_index, input int block);
    logic [288:0] got;
    logic [288:0] want;
    int beat;
    got = got_words[got_index];
    beat = got_index % 4;
    want = output_words[4 * block + beat];
    $display("    got      tlast %b tuser %08h data %064h", got[288], got[287:256], got[255:0]);
    $display("    expected tlast %b tuser %08h data %064h", want[288], want[287:256], want[255:0]);
    if (got[287:256] !== want[287:256]) begin
      fail_case($sformatf("block %s came out where %s was expected", place(got[287:256]), place(want[287:256])));
      return;
    end
    if (got[288] !== want[288]) begin
      fail_case($sformatf("tlast %b on beat %0d of block %s", got[288], beat, place(want[287:256])));
      return;
    end
    for (int i = 0; i < 24; i++) begin
      if (got[10 * i +: 10] !== want[10 * i +: 10]) begin
        fail_case($sformatf("block %s differs at sample %0d: got %0d, expected %0d", place(want[287:256]),
                            24 * beat + i, got[10 * i +: 10], want[10 * i +: 10]));
        return;
      end
    end
    fail_case($sformatf("block %s differs in tdata[255:240]", place(want[287:256])));
  endtask

  task automatic list_output(input int got_first);
    string places;
    places = "";
    for (int j = got_first; j < got_count && j < OUTPUT_DEPTH; j += 4) begin
      places = {places, " ", place(got_words[j][287:256])};
    end
    $display("    blocks out in this phase:%s", places == "" ? " none" : places);
  endtask

  // Blocks optional_first onwards may stop early unless optional_whole: an
  // issued prefix of them comes out, and the rest never.
  task automatic judge_output(input int got_first, input int block_first, input int block_end,
                              input int optional_first, input int optional_count, input bit optional_whole,
                              output int got_end);
    int b;
    int j;
    b = block_first;
    j = got_first;
    got_end = got_first;
    while (b < block_end) begin
      if (!optional_whole && b >= optional_first && b < optional_first + optional_count) begin
        if (block_equal(j, b)) begin
          j += 4;
          b++;
        end else begin
          b = optional_first + optional_count;
        end
        continue;
      end
      if (j >= got_count) begin
        list_output(got_first);
        fail_case($sformatf("block %s never came out, %0d blocks did before it", place(output_words[4 * b][287:256]),
                            (j - got_first) / 4));
        return;
      end
      for (int k = 0; k < 4; k++) begin
        if (j + k >= got_count) begin
          list_output(got_first);
          fail_case($sformatf("block %s cut short after %0d beats", place(output_words[4 * b][287:256]), k));
          return;
        end
        if (got_words[j + k] !== output_words[4 * b + k]) begin
          list_output(got_first);
          report_beat(j + k, b);
          return;
        end
      end
      j += 4;
      b++;
    end
    got_end = j;
  endtask

  task automatic check_no_more(input int got_first);
    if (got_count > got_first) begin
      list_output(got_first);
      fail_case($sformatf("%0d output beats more than expected, the first of block %s", got_count - got_first,
                          place(got_words[got_first][287:256])));
    end
  endtask

  // Waits until busy falls, then compares the error bits and the resynchronisation bit.
  task automatic check_status(input logic [31:0] error_bits);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      if (case_failed) return;
      polls++;
      if (polls > BUSY_POLLS) begin
        fail_case($sformatf("STATUS still busy at the end (%08h)", value));
        return;
      end
    end while (value[3]);
    $display("    STATUS %08h", value);
    if (error_bits !== UNUSED && value[1:0] !== error_bits[1:0]) begin
      fail_case($sformatf("STATUS[1:0] %b, expected %b", value[1:0], error_bits[1:0]));
    end
    if (value[2]) begin
      fail_case("still in resynchronisation at the end");
    end
  endtask

  task automatic check_counters(input bit check_stalls);
    logic [31:0] value;
    read_register(ADDR_BLOCKS, value);
    if (value !== 32'(got_blocks)) begin
      fail_case($sformatf("BLOCKS %0d, but %0d blocks came out", value, got_blocks));
    end
    if (check_stalls) begin
      read_register(ADDR_STALLS, value);
      $display("    STALLS %0d", value);
      if (value !== 32'h0) begin
        fail_case($sformatf("STALLS %0d without backpressure", value));
      end
    end
  endtask

  // STREAM CASES
  task automatic run_stream_case();
    int phase_beats;
    int phase_words;
    int phase_blocks;
    int block_first;
    int got_first;
    int got_end;
    int quiet;
    int fault;
    int fault_at;
    int beat_at;
    int word_at;
    bit optional_whole;

    case_reset();
    program_frame();
    if (case_failed) return;

    block_first = 0;
    got_first = 0;
    optional_whole = 1;
    for (int p = 0; p < int'(meta[META_PHASES]); p++) begin
      phase_beats = int'(meta[META_PHASE_TABLE + 3 * p]);
      phase_words = int'(meta[META_PHASE_TABLE + 3 * p + 1]);
      phase_blocks = int'(meta[META_PHASE_TABLE + 3 * p + 2]);
      quiet = p + 1 < int'(meta[META_PHASES]) ? FIRST_PHASE_QUIET : int'(meta[META_QUIET]);
      wait_phase(phase_beats, phase_words, quiet);
      if (case_failed) return;

      fault = int'(meta[META_FAULT_BEAT]);
      if (meta[META_FAULT_BEAT] !== UNUSED && fault < phase_beats) begin
        fault_at = fault < sample_position ? sample_accept[fault] : -1;
        beat_at = sample_accept[meta[META_WHOLE_LAST_BEAT]];
        word_at = param_accept[meta[META_WHOLE_LAST_WORD]];
        optional_whole = beat_at >= 0 && word_at >= 0 && (fault_at < 0 || (beat_at < fault_at && word_at < fault_at));
        $display("    clean segment ends: last sample beat t=%0d, last record word t=%0d; faulty beat t=%0d (%0d cycles after the later end)",
                 beat_at - base_cycle, word_at - base_cycle, fault_at - base_cycle,
                 fault_at - (beat_at > word_at ? beat_at : word_at));
        $display("    the clean segment was %s", optional_whole ? "taken whole before the faulty beat and must be sent whole"
                                                               : "still arriving at the faulty beat");
      end

      judge_output(got_first, block_first, phase_blocks, int'(meta[META_OPTIONAL_FIRST]),
                   int'(meta[META_OPTIONAL_COUNT]), optional_whole, got_end);
      if (case_failed) return;
      check_no_more(got_end);
      check_inputs(phase_beats, phase_words);
      if (case_failed) return;
      $display("    phase %0d: %0d blocks bit-exact, %0d sample beats and %0d parameter words taken",
               p, (got_end - got_first) / 4, phase_beats, phase_words);
      if (p + 1 < int'(meta[META_PHASES])) begin
        check_status(32'h0);
        if (case_failed) return;
      end
      block_first = phase_blocks;
      got_first = got_end;
    end

    check_status(meta[META_ERROR_BITS]);
    check_counters(meta[META_CHECK_STALLS] == 1);
    if (meta[META_CHECK_STALLS] == 1) begin
      $display("    last input taken at t=%0d, last block out %0d cycles later", last_input_cycle - base_cycle,
               last_output_cycle - last_input_cycle);
      if (last_output_cycle - last_input_cycle > int'(meta[META_QUIET])) begin
        fail_case($sformatf("last block out %0d cycles after the last input", last_output_cycle - last_input_cycle));
      end
    end
  endtask

  // W1C AGAINST A NEW ERROR
  // One run from reset: the clean frame, then the faulty segment let go at
  // release_at (relative to the reset release, chosen here when negative). With
  // read_offset 0 or more, STATUS is read back to back from just before the
  // release; otherwise a W1C write is placed with BVALID on write_edge.
  task automatic w1c_pass(input int status_bit, inout int release_at, input int read_offset, input int write_edge,
                          output int fingerprint, output int bit_after, output int response_at);
    logic [31:0] value;
    int valid_at;
    int offered;
    int response;
    int read_from;
    int seen;
    int got_end;

    fingerprint = -1;
    bit_after = -1;
    response_at = -1;
    case_reset();
    program_frame();
    if (case_failed) return;

    wait_phase(int'(meta[META_PHASE_TABLE]), int'(meta[META_PHASE_TABLE + 1]), FIRST_PHASE_QUIET);
    judge_output(0, 0, int'(meta[META_PHASE_TABLE + 2]), -1, 0, 1, got_end);
    check_no_more(got_end);
    check_inputs(int'(meta[META_PHASE_TABLE]), int'(meta[META_PHASE_TABLE + 1]));
    if (case_failed) return;
    fingerprint = last_output_cycle - base_cycle;
    axil_write(ADDR_STATUS, 32'h3, -1, offered, response);
    read_register(ADDR_STATUS, value);
    if (case_failed) return;
    if (value[3:0] !== 4'h0) begin
      fail_case($sformatf("STATUS %08h after the clean frame", value));
      return;
    end

    if (release_at < 0) begin
      release_at = now() + 2 * SEARCH_LEAD + 64;
    end
    read_from = ((release_at - SEARCH_LEAD) & ~1) + 2 * read_offset;
    if (now() + 8 >= read_from) begin
      fail_case($sformatf("the clean frame ends at t=%0d, too late for a release at t=%0d", now(), release_at));
      return;
    end

    fork
      begin
        while (now() < release_at) @(negedge clk);
        sample_limit = sample_count;
        param_limit = param_count;
      end
      if (read_offset >= 0) begin
        seen = 0;
        axil_read(ADDR_STATUS, base_cycle + read_from, value, valid_at);
        while (!case_failed && read_count < READ_DEPTH) begin
          read_at[read_count] = valid_at - base_cycle;
          read_set[read_count] = value[status_bit];
          read_count++;
          if (value[status_bit]) seen++;
          if (seen >= 2 || valid_at - base_cycle > release_at + SEARCH_CYCLES) break;
          axil_read(ADDR_STATUS, -1, value, valid_at);
        end
      end else begin
        axil_write(ADDR_STATUS, 32'h3, base_cycle + write_edge - write_latency, offered, response);
        response_at = response - base_cycle;
        repeat (40) @(negedge clk);
        read_register(ADDR_STATUS, value);
        bit_after = value[status_bit];
      end
    join
  endtask

  task automatic run_w1c_case();
    int status_bit;
    int release_at;
    int first_release;
    int fingerprint;
    int first_fingerprint;
    int bit_after;
    int response_at;
    int first_set [2];
    int error_edge;
    bit resolved;
    int offsets [5];
    string wrong;

    status_bit = int'(meta[META_STATUS_BIT]);
    first_release = -1;
    first_fingerprint = -1;

    // FIND THE ERROR EDGE
    // Reads are spaced by their own handshakes, so runs with later starts
    // fill the gaps until the edge just before the first set read is covered.
    // Both releases are tried, and the one that puts the error on an edge
    // of axil_clk is kept.
    for (int shift = 0; shift < 2; shift++) begin
      read_count = 0;
      resolved = 0;
      first_set[shift] = -1;
      for (int offset = 0; offset < 4 && !resolved; offset++) begin
        release_at = first_release < 0 ? -1 : first_release + shift;
        w1c_pass(status_bit, release_at, offset, -1, fingerprint, bit_after, response_at);
        if (case_failed) return;
        if (first_release < 0) first_release = release_at;
        if (first_fingerprint < 0) first_fingerprint = fingerprint;
        if (fingerprint != first_fingerprint) begin
          fail_case($sformatf("the clean frame ends at t=%0d in one run from reset and at t=%0d in another",
                              first_fingerprint, fingerprint));
          return;
        end
        for (int r = 0; r < read_count; r++) begin
          if (read_set[r] && (first_set[shift] < 0 || read_at[r] < first_set[shift])) first_set[shift] = read_at[r];
        end
        if (first_set[shift] < 0) begin
          fail_case($sformatf("STATUS[%0d] never set within %0d cycles of the release", status_bit, SEARCH_CYCLES));
          return;
        end
        for (int r = 0; r < read_count; r++) begin
          if (read_at[r] == first_set[shift] - 2 && !read_set[r]) resolved = 1;
        end
      end
      if (!resolved) begin
        fail_case("no read landed on the edge before the first read that shows the error");
        return;
      end
      for (int r = 0; r < read_count; r++) begin
        if (read_at[r] > first_set[shift] && !read_set[r]) begin
          fail_case($sformatf("STATUS[%0d] read clear at t=%0d after it was set, with no write", status_bit, read_at[r]));
          return;
        end
      end
      $display("    release at t=%0d: first read with STATUS[%0d] set has RVALID at t=%0d, the read before at t=%0d shows it clear",
               first_release + shift, status_bit, first_set[shift], first_set[shift] - 2);
    end

    if (first_set[1] == first_set[0]) begin
      release_at = first_release;
      error_edge = first_set[0] - 2;
    end else if (first_set[1] == first_set[0] + 2) begin
      release_at = first_release + 1;
      error_edge = first_set[0];
    end else begin
      fail_case($sformatf("a release one cycle later moves the first set read from t=%0d to t=%0d",
                          first_set[0], first_set[1]));
      return;
    end
    $display("    STATUS[%0d] is set on edge E at t=%0d with the release at t=%0d", status_bit, error_edge, release_at);

    // W1C WRITES AROUND THE EDGE
    // BVALID on E or before leaves the new error set, and after E clears it.
    offsets = '{-4, -2, 0, 2, 4};
    wrong = "";
    foreach (offsets[i]) begin
      w1c_pass(status_bit, release_at, -1, error_edge + offsets[i], fingerprint, bit_after, response_at);
      if (case_failed) return;
      if (fingerprint != first_fingerprint) begin
        fail_case($sformatf("the clean frame ends at t=%0d in one run from reset and at t=%0d in another",
                            first_fingerprint, fingerprint));
        return;
      end
      if (response_at != error_edge + offsets[i]) begin
        fail_case($sformatf("BVALID rose at t=%0d, not at %s (t=%0d)", response_at, edge_name(offsets[i]),
                            error_edge + offsets[i]));
        return;
      end
      $display("    W1C with BVALID at %s: STATUS[%0d] reads %0d afterwards, expected %0d", edge_name(offsets[i]),
               status_bit, bit_after, offsets[i] <= 0);
      if (bit_after != (offsets[i] <= 0) && wrong == "") begin
        wrong = $sformatf("W1C with BVALID at %s left STATUS[%0d] %0d, expected %0d", edge_name(offsets[i]),
                          status_bit, bit_after, offsets[i] <= 0);
      end
    end
    if (wrong != "") begin
      fail_case(wrong);
    end
  endtask

  // MAIN
  initial begin : main
    int file;
    int fields;
    int total;
    int failures;
    string folder;
    string data;
    string name;
    string first_failure;
    logic [31:0] value;

    scenario = "";
    cases = "build/directed/cases";
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", cases));

    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    driver_on = 0;
    base_cycle = 0;
    write_latency = -1;
    sample_next = '0;
    sample_next_valid = 1'b0;
    param_next = '0;
    param_next_valid = 1'b0;
    s_smp_tvalid = 1'b0;
    s_par_tvalid = 1'b0;
    m_out_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    got_count = 0;
    got_blocks = 0;
    sample_position = 0;
    param_position = 0;
    sample_limit = 0;
    param_limit = 0;
    case_failed = 0;

    // CONSTANTS
    case_reset();
    read_register(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      $error("bench set-up");
      $display("BENCH FAIL ID reads %08h", value);
      $finish;
    end
    read_register(ADDR_CONFIG, value);
    lanes = int'(value[3:0]);
    $display("CONFIG: NUM_LANES %0d", lanes);
    if (case_failed || lanes < 1 || value[31:4] != 0) begin
      $error("bench set-up");
      $display("BENCH FAIL CONFIG reads %08h", value);
      $finish;
    end

    // CASES
    case (scenario)
      "w1c": $display("w1c: a W1C of 0x3 to STATUS with BVALID 4 and 2 edges before, on, and 2 and 4 edges after the edge E that sets an error bit; the bit must read set afterwards up to E and clear after it");
      "number": $display("number: a header and first beat whose numbers differ; STATUS[1:0] 10, nothing of that segment, every later segment from the next agreeing frame start bit-exact");
      "whole": $display("whole: a clean segment ahead of a faulty first sample beat; it is sent whole and bit-exact when taken whole at both ports before the faulty beat, nothing of the faulty segment, the next frame start bit-exact, STATUS[1:0] 01");
      "starve": $display("starve: irregular input without backpressure; every block bit-exact within the bound after the last input, STALLS 0, STATUS clear");
      default: ;
    endcase
    file = $fopen({cases, "/", scenario, "/cases.txt"}, "r");
    if (file == 0) begin
      $error("bench set-up");
      $display("BENCH FAIL no case list %s/%s/cases.txt", cases, scenario);
      $finish;
    end
    total = 0;
    failures = 0;
    first_failure = "";
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %s", folder, data);
      if (fields != 2) break;
      void'($fgets(name, file));
      name = name.substr(1, name.len() - 2);
      $display("case %s %s", folder, name);
      case_failed = 0;
      case_message = "";
      load_case({cases, "/", scenario, "/", folder, ".hex"}, {cases, "/", scenario, "/", data});
      if (!case_failed) begin
        case (scenario)
          "w1c": run_w1c_case();
          "number", "whole", "starve": run_stream_case();
          default: fail_case({"unknown scenario ", scenario});
        endcase
      end
      total++;
      if (case_failed) begin
        failures++;
        if (first_failure == "") first_failure = {"case ", folder, " ", name, ": ", case_message};
        $display("case %s: FAIL %s", folder, case_message);
      end else begin
        $display("case %s: PASS", folder);
      end
    end
    $fclose(file);

    // The simulator exits 1 on the error, and the closing line stays last.
    if (total == 0) begin
      $error("no cases");
      $display("BENCH FAIL no cases in %s/%s", cases, scenario);
    end else if (failures > 0) begin
      $display("%s: %0d of %0d cases pass", scenario, total - failures, total);
      $error("%0d of %0d cases fail", failures, total);
      $display("BENCH FAIL %0d of %0d cases, first %s", failures, total, first_failure);
    end else begin
      $display("%s: %0d of %0d cases pass", scenario, total, total);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
