`timescale 1ns / 1ps

// Self-checking top-level testbench of the detector
module mdet_tb #(
  parameter int NUM_CMUL = 4
);

  // Event kinds of stim.hex
  localparam logic [7:0] KIND_VECTOR = 8'h01;
  localparam logic [7:0] KIND_VERDICT = 8'h02;
  localparam logic [7:0] KIND_WRITE = 8'h03;
  localparam logic [7:0] KIND_READ = 8'h04;
  localparam logic [7:0] KIND_IDLE = 8'h05;
  localparam logic [7:0] KIND_CORE_RESET = 8'h06;
  localparam logic [7:0] KIND_FABRIC_RESET = 8'h07;
  localparam logic [7:0] KIND_END = 8'h08;

  // Figures of this build. A vector within one slot of the vector accepted before it is dropped.
  localparam int LATENCY = 19;
  localparam int LATENCY_LIMIT = 26;
  localparam int SLOT = (NUM_CMUL == 4) ? 4 : 2;

  // Sizes and limits of the bench
  localparam int MAX_EVENTS = 1 << 18;
  localparam int MAX_OUTPUTS = 1 << 18;
  localparam int MAX_VECTORS = 1 << 18;
  localparam int MAX_ACCESSES = 1 << 14;
  localparam int MAX_RESETS = 256;
  localparam int ERROR_LIMIT = 10;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int WATCHDOG_EDGES = 5000;

  // Initial reset and clock placement
  localparam int RESET_EDGES = 24;
  localparam int FIRST_EDGE = -(RESET_EDGES + 4);
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real CLK_START_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real FABRIC_DRIVE_NS = 0.4;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // Bus states of the master
  localparam int BUS_IDLE = 0;
  localparam int BUS_ADDRESS = 1;
  localparam int BUS_DATA = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic [63:0] eq_data = '0;
  logic eq_valid = 1'b0;
  logic [31:0] dec_data;
  logic dec_valid;
  logic [11:0] dec_tag;
  logic [11:0] vd_tag = '0;
  logic vd_pass = 1'b0;
  logic vd_valid = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // Single slave on the bus, so its own hreadyout closes the loop. An unknown level before reset reads as ready.
  assign hready = (hreadyout !== 1'b0);

  // The design is instantiated as built. A run at another NUM_CMUL sets this bench's parameter
  // and the design's together (make bench8).
  mdet dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .vd_tag(vd_tag),
    .vd_pass(vd_pass),
    .vd_valid(vd_valid),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 0.8889;
  int unsigned seed = 0;
  bit verbose = 1'b0;

  // Case files
  logic [127:0] stim [MAX_EVENTS];
  logic [111:0] expected [MAX_OUTPUTS];
  int num_events = 0;
  int num_expected = 0;
  int end_cycle = -1;
  bit loaded = 1'b0;

  // Core resets of the run, initial one first
  int reset_start [MAX_RESETS];
  int reset_length [MAX_RESETS];
  int num_resets = 0;

  // Sustained section of the workload (longest stretch of vectors at most one slot apart)
  int burst_first = 0;
  int burst_last = -1;

  // Failures
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  // Random fill of idle inputs, only with +seed
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] junk();
    if (seed == 0) begin
      return '0;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Event fields
  function automatic logic [7:0] event_kind(int index);
    return stim[index][127:120];
  endfunction

  function automatic int event_cycle(int index);
    return int'(stim[index][119:88]);
  endfunction

  function automatic logic [87:0] event_payload(int index);
    return stim[index][87:0];
  endfunction

  function automatic int expected_input_edge(int index);
    return int'(expected[index][111:80]);
  endfunction

  function automatic int expected_output_edge(int index);
    return int'(expected[index][79:48]);
  endfunction

  function automatic string kind_name(logic [7:0] kind);
    case (kind)
      KIND_VECTOR: return "VECTOR";
      KIND_VERDICT: return "VERDICT";
      KIND_WRITE: return "WRITE";
      KIND_READ: return "READ";
      KIND_IDLE: return "IDLE";
      KIND_CORE_RESET: return "CORE_RESET";
      KIND_FABRIC_RESET: return "FABRIC_RESET";
      KIND_END: return "END";
      default: return $sformatf("kind 0x%02h", kind);
    endcase
  endfunction

  // Latency record
  int max_latency = 0;
  int latency_count = 0;
  int burst_outputs = 0;
  int burst_first_output = 0;
  int burst_last_output = 0;

  task automatic finish_run();
    real interval;
    if (finished) begin
      return;
    end
    finished = 1'b1;

    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      if (burst_outputs >= 2) begin
        interval = real'(burst_last_output - burst_first_output) / real'(burst_outputs - 1);
        $display("FIGURE vector_interval_cycles %0.2f", interval);
      end else begin
        fail_now("workload has no sustained section to measure the vector interval");
      end
      $display("FIGURE num_cmul %0d", NUM_CMUL);
    end

    if (error_count == 0 && latency_count == 0 && num_expected > 0) begin
      error_count = 1;
      first_error = "no latency was measured";
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  // Records an error without ending the run, for use inside finish_run
  function automatic void fail_now(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic fail(string message);
    fail_now(message);
    if (error_count >= ERROR_LIMIT) begin
      $display("ERROR stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  // Load and check the case files
  task automatic load_case();
    string case_folder;
    string stim_file;
    string expect_file;
    int previous_cycle;
    int run_first;
    int run_last;
    int last_vector;

    // Cases for 8 multipliers sit in their own folder. An if, not a ?:, because Icarus crashes on
    // a constant ?: between two strings.
    if (NUM_CMUL == 4) begin
      case_folder = {"tests/cases/", test_name};
    end else begin
      case_folder = {"tests/cases/cmul8/", test_name};
    end
    stim_file = {case_folder, "/stim.hex"};
    expect_file = {case_folder, "/expect.hex"};

    // Sentinels mark the end of what was read, because kind 0 and edge -1 never occur in a case.
    for (int i = 0; i < MAX_EVENTS; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      expected[i] = '1;
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    while (num_events < MAX_EVENTS && stim[num_events][127:120] != 8'h00) begin
      num_events++;
    end
    while (num_expected < MAX_OUTPUTS && expected[num_expected] != '1) begin
      num_expected++;
    end
    if (num_events == 0) begin
      fail({"no events read from ", stim_file});
      finish_run();
    end
    if (num_events == MAX_EVENTS || num_expected == MAX_OUTPUTS) begin
      fail("case files are larger than the bench arrays");
      finish_run();
    end

    // Stimulus order, resets, end and sustained section
    reset_start[0] = FIRST_EDGE;
    reset_length[0] = RESET_EDGES;
    num_resets = 1;
    previous_cycle = 0;
    run_first = -1;
    run_last = -1;
    last_vector = -10;
    for (int i = 0; i < num_events; i++) begin
      if ($isunknown(stim[i]) || event_kind(i) > KIND_END) begin
        fail($sformatf("stim.hex line %0d is not a valid event", i + 1));
      end
      if (event_cycle(i) < previous_cycle) begin
        fail($sformatf("stim.hex line %0d goes back to edge %0d", i + 1, event_cycle(i)));
      end
      previous_cycle = event_cycle(i);
      if (end_cycle >= 0) begin
        fail($sformatf("stim.hex line %0d follows END", i + 1));
      end
      case (event_kind(i))
        KIND_END: begin
          end_cycle = event_cycle(i);
        end
        KIND_CORE_RESET: begin
          if (stim[i][15:0] == 0) begin
            // A pulse between two edges, which no edge samples
          end else if (num_resets < MAX_RESETS) begin
            reset_start[num_resets] = event_cycle(i);
            reset_length[num_resets] = int'(stim[i][15:0]);
            num_resets++;
          end else begin
            fail($sformatf("stim.hex line %0d: core reset not supported", i + 1));
          end
        end
        KIND_FABRIC_RESET: begin
          if (stim[i][7:0] == 0) begin
            fail($sformatf("stim.hex line %0d: fabric reset of zero cycles", i + 1));
          end
        end
        KIND_VECTOR: begin
          if (event_cycle(i) - last_vector <= SLOT) begin
            if (event_cycle(i) == last_vector) begin
              fail($sformatf("stim.hex line %0d: two vectors at edge %0d", i + 1, event_cycle(i)));
            end
          end else begin
            run_first = event_cycle(i);
          end
          run_last = event_cycle(i);
          last_vector = event_cycle(i);
          if (run_last - run_first > burst_last - burst_first) begin
            burst_first = run_first;
            burst_last = run_last;
          end
        end
        default: begin
        end
      endcase
    end
    if (end_cycle < 0) begin
      fail("stim.hex has no END");
      finish_run();
    end

    // Expected outputs in order, none after the end
    for (int i = 0; i < num_expected; i++) begin
      if ($isunknown(expected[i]) || expected[i][47:44] != 4'h0) begin
        fail($sformatf("expect.hex line %0d is not a valid output", i + 1));
      end
      if (i > 0 && expected_output_edge(i) <= expected_output_edge(i - 1)) begin
        fail($sformatf("expect.hex line %0d is out of order", i + 1));
      end
      if (expected_output_edge(i) > end_cycle) begin
        fail($sformatf("expect.hex line %0d falls after END", i + 1));
      end
    end

    $display("mdet_tb: test %s, %0d events, %0d outputs, END at edge %0d, clk %0.4f ns, seed %0d, NUM_CMUL %0d",
             test_name, num_events, num_expected, end_cycle, period_ns, seed, NUM_CMUL);
    loaded = 1'b1;
  endtask

  // Clocks
  initial begin : core_clock
    longint cycle;
    cycle = 0;
    forever begin
      #(CLK_START_NS + real'(cycle) * period_ns - $realtime);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      cycle++;
    end
  end

  initial begin : fabric_clock
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // Core side state
  int edge_index = FIRST_EDGE - 1;
  real clk_edge_time = 0.0;
  int cursor_before = 0;
  int cursor_at = 0;
  int release_edge = FIRST_EDGE + RESET_EDGES;
  int ignore_from = FIRST_EDGE + 4;
  int ignore_to = FIRST_EDGE + RESET_EDGES + 3;
  int output_cursor = 0;
  int pulse_cursor = 0;

  // Vectors driven, with the bench's own acceptance and tag count
  int driven_edge [MAX_VECTORS];
  bit driven_accepted [MAX_VECTORS];
  int driven_tag [MAX_VECTORS];
  int driven_count = 0;
  int driven_cursor = 0;
  int last_accepted = -10;
  int tag_count = 0;

  // Access queue (stim indices) and fabric reset requests
  int access_event [MAX_ACCESSES];
  real access_ready [MAX_ACCESSES];
  int access_head = 0;
  int access_tail = 0;
  int fabric_reset_cycles [MAX_RESETS];
  int fabric_reset_event [MAX_RESETS];
  real fabric_reset_ready [MAX_RESETS];
  int fabric_reset_head = 0;
  int fabric_reset_tail = 0;

  // Fabric side state
  int bus_state = BUS_IDLE;
  int bus_event = 0;
  int next_event = -1;
  bit bus_error_first = 1'b0;
  int bus_waits = 0;
  int fabric_reset_left = FABRIC_RESET_CYCLES;
  bit fabric_started = 1'b0;
  bit reset_before = 1'b0;
  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  int accesses_done = 0;
  int accesses_interrupted = 0;

  // A vector missing from expect.hex must be an overrun or fall in a core reset's window
  function automatic bit lost_by_rule(int index);
    int edge_number;
    edge_number = driven_edge[index];
    if (!driven_accepted[index]) begin
      return 1'b1;
    end
    for (int r = 1; r < num_resets; r++) begin
      if (edge_number >= reset_start[r] - LATENCY - 1 && edge_number <= reset_start[r] + reset_length[r] + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic skip_vector();
    if (!lost_by_rule(driven_cursor)) begin
      fail($sformatf("vector driven at edge %0d has no output in expect.hex and was not lost to a core reset",
                     driven_edge[driven_cursor]));
    end
    driven_cursor++;
  endtask

  // Latency of one dec_valid pulse, matched in order to the vectors driven
  task automatic measure_latency(int edge_number);
    int input_edge;
    int latency;
    if (pulse_cursor >= num_expected) begin
      return;
    end
    input_edge = expected_input_edge(pulse_cursor);
    pulse_cursor++;
    while (driven_cursor < driven_count && driven_edge[driven_cursor] < input_edge) begin
      skip_vector();
    end
    if (driven_cursor >= driven_count || driven_edge[driven_cursor] != input_edge) begin
      fail($sformatf("expect.hex names a vector at edge %0d that the bench did not drive", input_edge));
      return;
    end

    if (!driven_accepted[driven_cursor]) begin
      fail($sformatf("expect.hex names the vector at edge %0d, which the bench counts as ignored", input_edge));
    end

    latency = edge_number - driven_edge[driven_cursor];
    latency_count++;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency != LATENCY || latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles for the vector driven at edge %0d (dec_valid at edge %0d)",
                     latency, input_edge, edge_number));
    end

    // The tag is the count of accepted vectors since the last core reset.
    if (driven_tag[driven_cursor] != int'(expected[pulse_cursor - 1][43:32])) begin
      fail($sformatf("expect.hex gives tag %0d for the vector at edge %0d, the bench counts %0d",
                     expected[pulse_cursor - 1][43:32], input_edge, driven_tag[driven_cursor]));
    end

    if (input_edge >= burst_first && input_edge <= burst_last) begin
      if (burst_outputs == 0) begin
        burst_first_output = edge_number;
      end
      burst_last_output = edge_number;
      burst_outputs++;
    end
    driven_cursor++;
  endtask

  // Outputs as sampled at edge_number
  task automatic check_outputs(int edge_number);
    bit expected_now;
    if (edge_number < FIRST_EDGE + RESET_EDGES) begin
      return;
    end
    if ($isunknown(dec_valid)) begin
      fail($sformatf("dec_valid unknown at edge %0d", edge_number));
      return;
    end

    expected_now = output_cursor < num_expected && expected_output_edge(output_cursor) == edge_number;
    if (dec_valid) begin
      measure_latency(edge_number);
      if (!expected_now) begin
        fail($sformatf("dec_valid at edge %0d, none expected (next expected at edge %0d)", edge_number,
                       output_cursor < num_expected ? expected_output_edge(output_cursor) : -1));
      end else if (dec_tag !== expected[output_cursor][43:32] || dec_data !== expected[output_cursor][31:0]) begin
        fail($sformatf("edge %0d (vector of edge %0d): dec_tag %03h dec_data %08h, expected %03h %08h",
                       edge_number, expected_input_edge(output_cursor), dec_tag, dec_data,
                       expected[output_cursor][43:32], expected[output_cursor][31:0]));
      end
    end else if (expected_now) begin
      fail($sformatf("no dec_valid at edge %0d, expected tag %03h of the vector at edge %0d", edge_number,
                     expected[output_cursor][43:32], expected_input_edge(output_cursor)));
    end
    if (expected_now) begin
      output_cursor++;
    end
  endtask

  task automatic drive_vector(int edge_number, logic [63:0] data);
    bit accepted;
    eq_valid = 1'b1;
    eq_data = data;
    accepted = !(edge_number >= ignore_from && edge_number <= ignore_to) && edge_number - last_accepted >= SLOT;
    if (driven_count >= MAX_VECTORS) begin
      fail("too many vectors for the bench arrays");
      return;
    end
    driven_edge[driven_count] = edge_number;
    driven_accepted[driven_count] = accepted;
    driven_tag[driven_count] = tag_count;
    driven_count++;
    if (accepted) begin
      last_accepted = edge_number;
      tag_count = (tag_count + 1) % 4096;
    end
  endtask

  // Inputs sampled at edge_number, driven just after the edge before it
  task automatic before_edge(int edge_number);
    logic [7:0] kind;
    logic [87:0] payload;
    logic [63:0] fill;
    bit glitch = 1'b0;

    check_outputs(edge_number);

    if (edge_number == release_edge) begin
      rst_n = 1'b1;
    end
    if (edge_number == ignore_from) begin
      tag_count = 0;
      last_accepted = -10;
    end

    fill = junk();
    eq_valid = 1'b0;
    eq_data = fill;
    vd_valid = 1'b0;
    vd_tag = fill[11:0];
    vd_pass = fill[12];

    while (cursor_before < num_events && event_cycle(cursor_before) <= edge_number) begin
      kind = event_kind(cursor_before);
      payload = event_payload(cursor_before);
      if (event_cycle(cursor_before) == edge_number) begin
        case (kind)
          KIND_VECTOR: begin
            drive_vector(edge_number, payload[63:0]);
          end
          KIND_VERDICT: begin
            if (vd_valid) begin
              fail($sformatf("two verdicts at edge %0d", edge_number));
            end
            vd_valid = 1'b1;
            vd_tag = payload[11:0];
            vd_pass = payload[12];
          end
          KIND_CORE_RESET: begin
            if (payload[15:0] == 0) begin
              glitch = 1'b1;
            end else begin
              rst_n = 1'b0;
              release_edge = edge_number + int'(payload[15:0]);
              ignore_from = edge_number + 4;
              ignore_to = release_edge + 3;
              if (verbose) begin
                $display("mdet_tb: core reset, rst_n low at edges %0d to %0d", edge_number, release_edge - 1);
              end
            end
          end
          default: begin
          end
        endcase
      end
      cursor_before++;
    end

    // rst_n low for a quarter period after the drive point, so the next edge samples it high
    if (glitch) begin
      rst_n = 1'b0;
      #(period_ns / 4.0);
      rst_n = 1'b1;
    end
  endtask

  // Events that act at edge_number itself, handled just after it
  task automatic at_edge(int edge_number);
    logic [7:0] kind;
    logic [87:0] payload;

    while (cursor_at < num_events && event_cycle(cursor_at) <= edge_number) begin
      kind = event_kind(cursor_at);
      payload = event_payload(cursor_at);
      if (event_cycle(cursor_at) == edge_number) begin
        case (kind)
          KIND_WRITE, KIND_READ: begin
            if (access_tail < MAX_ACCESSES) begin
              access_event[access_tail] = cursor_at;
              access_ready[access_tail] = clk_edge_time;
              access_tail++;
            end else begin
              fail("too many accesses for the bench arrays");
            end
          end
          KIND_FABRIC_RESET: begin
            if (fabric_reset_tail < MAX_RESETS) begin
              fabric_reset_cycles[fabric_reset_tail] = int'(payload[7:0]);
              fabric_reset_event[fabric_reset_tail] = cursor_at;
              fabric_reset_ready[fabric_reset_tail] = clk_edge_time;
              fabric_reset_tail++;
            end else begin
              fail("too many fabric resets for the bench arrays");
            end
          end
          KIND_IDLE: begin
            if (access_head != access_tail || bus_state != BUS_IDLE || next_event >= 0) begin
              fail($sformatf("IDLE at edge %0d: access of stim.hex line %0d still pending", edge_number,
                             (bus_state != BUS_IDLE ? bus_event : access_event[access_head]) + 1));
            end
          end
          KIND_END: begin
            end_of_run();
          end
          default: begin
          end
        endcase
      end
      cursor_at++;
    end
  endtask

  task automatic end_of_run();
    if (output_cursor != num_expected) begin
      fail($sformatf("END: %0d of %0d expected outputs seen", output_cursor, num_expected));
    end
    while (driven_cursor < driven_count) begin
      skip_vector();
    end
    if (access_head != access_tail || bus_state != BUS_IDLE || next_event >= 0) begin
      fail($sformatf("END: %0d accesses still pending",
                     access_tail - access_head + (bus_state != BUS_IDLE) + (next_event >= 0)));
    end
    if (fabric_reset_head != fabric_reset_tail || fabric_reset_left != 0) begin
      fail("END: fabric reset still pending");
    end
    $display("mdet_tb: %0d vectors driven, %0d outputs checked, %0d accesses done, %0d interrupted by fabric reset",
             driven_count, output_cursor, accesses_done, accesses_interrupted);
    finish_run();
  endtask

  // Core side: one step just after every clk edge
  initial begin : core_side
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (seed != 0) begin
      random_state = random_state ^ {32'h0, seed} ^ ({32'h0, seed} << 32);
    end
    if (NUM_CMUL != 4 && NUM_CMUL != 8) begin
      fail($sformatf("NUM_CMUL %0d, the bench knows 4 and 8", NUM_CMUL));
      finish_run();
    end
    load_case();

    forever begin
      @(posedge clk);
      edge_index++;
      clk_edge_time = $realtime;
      #(CORE_DRIVE_NS);
      at_edge(edge_index);
      before_edge(edge_index + 1);
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (loaded);
    #(CLK_START_NS + real'(end_cycle - FIRST_EDGE + WATCHDOG_EDGES) * period_ns);
    fail("watchdog: the run did not reach END");
    finish_run();
  end

  // A read marked by payload[56] may return any of the four bytes of payload[31:0]
  function automatic bit one_of(logic [31:0] value, logic [31:0] choices);
    for (int lane = 0; lane < 4; lane++) begin
      if (value === {24'd0, choices[8 * lane +: 8]}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Ends the transfer in its data phase and checks the response
  task automatic complete_access(bit error_response);
    logic [87:0] payload;
    bit is_read;
    bit expect_error;
    bit either;
    bit checked;
    string name;
    string response;
    string expectation;
    payload = event_payload(bus_event);
    is_read = event_kind(bus_event) == KIND_READ;
    expect_error = payload[48];
    either = payload[50];
    name = $sformatf("%s 0x%03h (stim.hex line %0d, edge %0d)", kind_name(event_kind(bus_event)), payload[43:32],
                     bus_event + 1, event_cycle(bus_event));
    response = error_response ? "ERROR" : "OKAY";
    expectation = expect_error ? "ERROR" : "OKAY";
    checked = is_read && !error_response && !payload[49] && !(either && expect_error);
    if (!either && error_response != expect_error) begin
      fail($sformatf("%s: %s response, expected %s", name, response, expectation));
    end else if (checked && payload[56] && !one_of(sampled_rdata, payload[31:0])) begin
      fail($sformatf("%s: read 0x%08h, expected one of the bytes of 0x%08h", name, sampled_rdata, payload[31:0]));
    end else if (checked && !payload[56] && sampled_rdata !== payload[31:0]) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, sampled_rdata, payload[31:0]));
    end

    // CORE_READY 0 comes with CORE_RESET 1 in every HSTATUS read, checked or not
    if (is_read && !error_response && payload[43:32] == 12'h004
        && (sampled_rdata[31:2] !== 30'd0 || sampled_rdata[1:0] === 2'b00)) begin
      fail($sformatf("%s: HSTATUS reads 0x%08h", name, sampled_rdata));
    end

    if (verbose) begin
      $display("mdet_tb: %s %s after %0d wait states, data 0x%08h", name, response, bus_waits,
               is_read ? sampled_rdata : payload[31:0]);
    end
    accesses_done++;
    bus_state = BUS_IDLE;

    // The next beat of a burst had its address on the bus, so the slave took it at this edge
    if (next_event >= 0) begin
      bus_event = next_event;
      next_event = -1;
      bus_state = BUS_DATA;
      bus_error_first = 1'b0;
      bus_waits = 0;
      if (event_kind(bus_event) == KIND_WRITE) begin
        hwdata = stim[bus_event][31:0];
      end
    end
  endtask

  // Checks what the slave showed at the hclk edge just passed
  task automatic fabric_observe();
    string name;

    // The slave was reset at the edge before, so it shows ready and OKAY
    if (reset_before) begin
      if (sampled_ready !== 1'b1 || sampled_resp !== 1'b0) begin
        fail($sformatf("slave in fabric reset shows hreadyout %b hresp %b", sampled_ready, sampled_resp));
      end
    end
    reset_before = !hresetn;
    if (!fabric_started || !hresetn) begin
      return;
    end
    name = $sformatf("stim.hex line %0d", bus_event + 1);
    case (bus_state)
      BUS_DATA: begin
        if (bus_error_first) begin
          if (sampled_ready && sampled_resp) begin
            complete_access(1'b1);
          end else begin
            fail($sformatf("%s: ERROR response not followed by hreadyout high with hresp ERROR", name));
            complete_access(1'b1);
          end
        end else if (!sampled_ready && !sampled_resp) begin
          // Wait states count towards a hang only while the core is out of reset
          if (rst_n) begin
            bus_waits++;
          end
          if (bus_waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("%s: hung, still waiting after %0d hclk cycles", name, AHB_WAIT_LIMIT));
            complete_access(1'b0);
          end
        end else if (!sampled_ready && sampled_resp) begin
          bus_error_first = 1'b1;
        end else if (sampled_ready && !sampled_resp) begin
          complete_access(1'b0);
        end else begin
          fail($sformatf("%s: ERROR response without its first cycle (hreadyout low)", name));
          complete_access(1'b1);
        end
      end
      default: begin
        // Address phase or no transfer: the previous data phase is idle, so OKAY and ready.
        if (!sampled_ready || sampled_resp) begin
          fail($sformatf("idle bus answered hreadyout %b hresp %b", sampled_ready, sampled_resp));
        end
        if (bus_state == BUS_ADDRESS) begin
          bus_state = BUS_DATA;
          bus_error_first = 1'b0;
          bus_waits = 0;
          if (event_kind(bus_event) == KIND_WRITE) begin
            hwdata = stim[bus_event][31:0];
          end
        end
      end
    endcase
  endtask

  // Drives the bus for the next hclk edge
  task automatic fabric_drive(real edge_time);
    logic [63:0] fill;
    logic [87:0] payload;
    bit reset_due;
    bit access_due;
    bit beat_due;

    reset_due = fabric_reset_left == 0 && fabric_reset_head != fabric_reset_tail
                && fabric_reset_ready[fabric_reset_head] < edge_time - 0.0001;
    access_due = bus_state == BUS_IDLE && fabric_reset_left == 0 && access_head != access_tail
                 && access_ready[access_head] < edge_time - 0.0001;
    beat_due = bus_state == BUS_DATA && next_event < 0 && !reset_due && fabric_reset_left == 0
               && access_head != access_tail && access_ready[access_head] < edge_time - 0.0001
               && stim[access_event[access_head]][55];

    // Idle values, random with +seed
    fill = junk();
    htrans = seed != 0 ? {1'b0, fill[17]} : HTRANS_IDLE;
    hsel = fill[0];
    hwrite = fill[1];
    hsize = seed != 0 ? fill[4:2] : HSIZE_WORD;
    haddr = fill[16:5];
    if (bus_state != BUS_DATA || event_kind(bus_event) != KIND_WRITE) begin
      hwdata = fill[63:32];
    end

    // A beat marked by payload[55] follows the transfer in its data phase: its address phase
    // overlaps that data phase and holds until the slave is ready
    if (beat_due) begin
      next_event = access_event[access_head];
      access_head++;
      if (verbose) begin
        $display("mdet_tb: stim.hex line %0d, address phase from the hclk edge after %0.3f ns, during a data phase",
                 next_event + 1, edge_time);
      end
    end
    if (next_event >= 0) begin
      payload = event_payload(next_event);
      hsel = 1'b1;
      htrans = HTRANS_SEQ;
      haddr = payload[43:32];
      hwrite = event_kind(next_event) == KIND_WRITE;
      hsize = payload[51] ? payload[54:52] : HSIZE_WORD;
    end

    // Next transfer, in file order with the fabric resets
    if (access_due && (!reset_due || access_event[access_head] < fabric_reset_event[fabric_reset_head])) begin
      bus_event = access_event[access_head];
      access_head++;
      payload = event_payload(bus_event);
      hsel = 1'b1;
      htrans = HTRANS_NONSEQ;
      haddr = payload[43:32];
      hwrite = event_kind(bus_event) == KIND_WRITE;
      hsize = payload[51] ? payload[54:52] : HSIZE_WORD;
      bus_state = BUS_ADDRESS;
      if (verbose) begin
        $display("mdet_tb: stim.hex line %0d, address phase sampled at the hclk edge after %0.3f ns", bus_event + 1,
                 edge_time);
      end
    end

    // Fabric reset, which resets the master too
    if (fabric_reset_left > 0) begin
      hresetn = 1'b0;
      fabric_reset_left--;
    end else if (reset_due) begin
      if (verbose) begin
        $display("mdet_tb: hresetn low for %0d hclk cycles after the hclk edge at %0.3f ns",
                 fabric_reset_cycles[fabric_reset_head], edge_time);
      end
      hresetn = 1'b0;
      fabric_reset_left = fabric_reset_cycles[fabric_reset_head] - 1;
      fabric_reset_head++;
      htrans = HTRANS_IDLE;
      if (bus_state != BUS_IDLE) begin
        // The transfer ends without a response, so only a racing access may meet a fabric reset.
        if (!stim[bus_event][50]) begin
          fail($sformatf("stim.hex line %0d: access cut off by a fabric reset without payload[50]", bus_event + 1));
        end
        accesses_interrupted++;
        bus_state = BUS_IDLE;
      end
      if (next_event >= 0) begin
        if (!stim[next_event][50]) begin
          fail($sformatf("stim.hex line %0d: access cut off by a fabric reset without payload[50]", next_event + 1));
        end
        accesses_interrupted++;
        next_event = -1;
      end
    end else begin
      hresetn = 1'b1;
      fabric_started = 1'b1;
    end
  endtask

  // Fabric side: one step just after every hclk edge
  initial begin : fabric_side
    real edge_time;
    wait (loaded);
    forever begin
      @(posedge hclk);
      edge_time = $realtime;
      #(FABRIC_DRIVE_NS);

      fabric_observe();
      fabric_drive(edge_time);

      // Outputs now present are sampled at the next edge
      if (fabric_started && hresetn && ($isunknown(hreadyout) || $isunknown(hresp))) begin
        fail("hreadyout or hresp unknown after reset");
      end
      sampled_ready = hreadyout;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
    end
  end

endmodule
