module csf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESULT_DEPTH = 24;
  localparam int EVENTS = 256;
  localparam int COUNTERS = 64;
  localparam int NOT_YET = 32'h7fff_ffff;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;
  localparam int AXI_RESET_WINDOW = 10;

  // situation classes
  localparam int C_LOOKUPS = 0;
  localparam int C_ONE_PASS = 1;
  localparam int C_TWO_PASS = 2;
  localparam int C_THREE_PASS = 3;
  localparam int C_NULL = 4;
  localparam int C_ZERO = 5;
  localparam int C_DENORMAL = 6;
  localparam int C_INFINITY = 7;
  localparam int C_NAN = 8;
  localparam int C_ALL_ZERO = 9;
  localparam int C_DISABLED = 10;
  localparam int C_LOG2_RANGE = 11;
  localparam int C_FACE_TIE = 12;
  localparam int C_STREAM = 13;
  localparam int C_TWO_TILE = 14;
  localparam int C_FOUR_TILE = 15;
  localparam int C_CORNER_TIE = 16;
  localparam int C_MISS_LATENCY_0 = 17;
  localparam int C_MISS_LATENCY_1 = 18;
  localparam int C_MISS_LATENCY_2 = 19;
  localparam int C_MISS_LATENCY_LONG = 20;
  localparam int C_MISS_LATENCY_RANDOM = 21;
  localparam int C_TILES_OWED_2 = 22;
  localparam int C_TILES_OWED_4 = 23;
  localparam int C_REFETCH = 24;
  localparam int C_INVALIDATE_FILL = 25;
  localparam int C_INVALIDATE_PARK = 26;
  localparam int C_FACE_WRITE_CACHED = 27;
  localparam int C_DESCRIPTOR_OLD = 28;
  localparam int C_DESCRIPTOR_NEW = 29;
  localparam int C_RESET_CORE = 30;
  localparam int C_RESET_AXI = 31;
  localparam int C_RESET_BOTH = 32;
  localparam int C_RESET_PHASE_0 = 33;
  localparam int C_RESET_PHASE_1 = 34;
  localparam int C_RESET_FILL = 35;
  localparam int C_RESET_INVALIDATE_CORE = 36;
  localparam int C_RESET_INVALIDATE_AXI = 37;
  localparam int C_RESET_INVALIDATE_BOTH = 38;
  localparam int C_RESET_WINDOW = 39;
  localparam int C_FIRST_CYCLE_ACCESS = 40;
  localparam int C_RESULT_STALL = 41;
  localparam int C_CREDIT_LIMIT = 42;
  localparam int C_SLVERR = 43;
  localparam int C_AXI_READ = 44;
  localparam int C_AXI_WRITE = 45;
  localparam int C_TAG_ONLY = 46;
  localparam int C_AFTER_INVALIDATE = 47;
  localparam int C_WRITE_ABANDONED = 48;
  localparam int C_FILL_STALL = 49;
  localparam int C_INVALIDATE = 50;
  localparam int C_RESIDENT = 51;
  localparam int C_RESET_FULL = 52;
  localparam int C_AW_FIRST = 53;
  localparam int C_W_FIRST = 54;

  typedef struct packed {
    logic [127:0] request;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    logic [7:0] event_id;
    logic [3:0] mode;
    logic [31:0] classes;
  } lookup_t;

  typedef struct packed {
    lookup_t lookup;
    int accept_edge;
    int accept_fill_requests;
  } pending_t;

  typedef struct packed {
    logic [7:0] op;
    logic [127:0] f0;
    logic [31:0] f1;
    logic [31:0] f2;
    logic [31:0] f3;
    logic [31:0] f4;
    logic [31:0] f5;
    logic [31:0] f6;
    logic [31:0] f7;
  } command_t;

  typedef struct packed {
    logic is_read;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strobe;
    logic [1:0] response;
    logic [7:0] event_id;
    logic [3:0] trigger;
    logic [15:0] anchor;
    logic [15:0] offset;
    logic [7:0] aw_wait;
    logic [7:0] w_wait;
  } axi_job_t;

  typedef struct packed {
    logic [19:0] tile;
    logic [7:0] generation;
    int ready_edge;
  } tile_job_t;

  // ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [127:0] req_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic fill_req_valid;
  logic fill_req_ready = 1'b0;
  logic [19:0] fill_req_tile;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [255:0] fill_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  malbork_csf dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile(fill_req_tile),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int edge_count = 0;
  int errors = 0;
  int max_edges = 200000;
  int last_progress = 0;
  logic finished = 1'b0;
  logic stop_requested = 1'b0;

  command_t commands[$];
  int command_index = 0;
  int wait_kind = 5;
  int wait_until = 0;
  int command_started = 0;

  int reach[COUNTERS];
  int reach_needed[COUNTERS];
  string reach_name[COUNTERS];
  int max_tile[8];

  int event_start[EVENTS];
  int event_accept[EVENTS];
  int event_bvalid[EVENTS];
  int accept_by_tag[65536];

  // request driver and scoreboard
  lookup_t request_queue[$];
  logic request_presented = 1'b0;
  int request_gap = 0;
  pending_t scoreboard[$];
  int results_checked = 0;
  int outstanding_peak = 0;

  // result sink
  int sink_mode = 0;
  int sink_percent = 0;
  int sink_burst = 0;
  logic sink_level = 1'b1;

  // texture L1 model
  tile_job_t l1_queue[$];
  int l1_beat = 0;
  int l1_latency = 0;
  int l1_gap = 0;
  int l1_request_gap = 0;
  logic fill_presented = 1'b0;
  logic [7:0] generation[8];
  int fill_request_count = 0;
  int last_fill_request = -1000;
  int light_epoch[8];
  int light_tiles[8];
  int fetched_epoch[1048576];

  // configuration master
  axi_job_t axi_queue[$];
  axi_job_t axi_job;
  logic axi_active = 1'b0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic ar_done = 1'b0;
  int aw_delay = 0;
  int w_delay = 0;
  int axi_gap = 0;
  logic [7:0] aw_fixed = 8'hff;
  logic [7:0] w_fixed = 8'hff;
  int tap_lanes = -1;

  // reset sequencer
  int reset_state = 2;
  int reset_kind = 3;
  int reset_trigger = 0;
  int reset_reference = 0;
  int reset_offset = 0;
  int reset_length = 24;
  int reset_event = EVENTS - 1;
  int reset_count = 0;
  int reset_arm_fill = 0;
  logic [31:0] invalidate_offsets[4];
  logic first_access_pending = 1'b0;

  // monitor history
  logic [15:0] core_history = '1;
  logic [7:0] axi_history = '1;
  logic previous_res_valid = 1'b0;
  logic previous_res_ready = 1'b0;
  logic [31:0] previous_res_data = '0;
  logic previous_fill_req_valid = 1'b0;
  logic previous_fill_req_ready = 1'b0;
  logic [19:0] previous_fill_req_tile = '0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;

  // workload figures
  int stream_first = -1;
  int stream_last = -1;
  int stream_results = 0;
  int stream_latency_max = 0;
  int stream_fill_requests = 0;

  function automatic logic [15:0] texel(logic [2:0] light, logic [2:0] face, logic [31:0] x, logic [31:0] y,
                                        logic [7:0] generation_number);
    logic [31:0] h;
    h = ({29'd0, light} << 27) | ({29'd0, face} << 24) | ({24'd0, generation_number} << 16);
    h = h ^ (x * 32'h9E37) ^ ((y * 32'h79B9) << 8);
    h = (h ^ (h >> 13)) * 32'h5BD1_E995;
    h = h ^ (h >> 15);
    return h[15:0];
  endfunction

  function automatic logic [255:0] beat_data(logic [19:0] tile, logic [7:0] generation_number, int beat);
    logic [255:0] data;
    logic [31:0] x;
    logic [31:0] y;
    data = '0;
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        x = {25'd0, tile[6:0]} * 16 + 4 * (beat % 4) + lane;
        y = {25'd0, tile[13:7]} * 16 + 4 * (beat / 4) + row;
        data[64 * row + 16 * lane +: 16] = texel(tile[19:17], tile[16:14], x, y, generation_number);
      end
    end
    return data;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic chance(int percent_low);
    return percent_low == 0 || $urandom_range(99, 0) >= percent_low;
  endfunction

  function automatic int owed_beats();
    return 16 * l1_queue.size() - l1_beat;
  endfunction

  task automatic report_error(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      stop_requested = 1'b1;
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors > 0) begin
      $display("state at edge %0d: req_valid %b req_ready %b res_valid %b res_ready %b fill_req_valid %b fill_req_ready %b tile %h",
               edge_count, req_valid, req_ready, res_valid, res_ready, fill_req_valid, fill_req_ready, fill_req_tile);
      $display("  fill_valid %b fill_ready %b tiles owed %0d beats owed %0d tile requests %0d last at edge %0d",
               fill_valid, fill_ready, l1_queue.size(), owed_beats(), fill_request_count, last_fill_request);
      $display("  oldest lookup %h accepted at edge %0d", scoreboard.size() > 0 ? scoreboard[0].lookup.request : '0,
               scoreboard.size() > 0 ? scoreboard[0].accept_edge : -1);
    end
    $display("lookups checked %0d, results outstanding %0d (peak %0d), AXI jobs left %0d", results_checked,
             scoreboard.size(), outstanding_peak, axi_queue.size() + (axi_active ? 1 : 0));
    for (int i = 0; i < COUNTERS; i++) begin
      if (reach_name[i] != "" && (reach[i] != 0 || reach_needed[i] != 0)) begin
        $display("REACH %-28s %6d%s", reach_name[i], reach[i], reach_needed[i] != 0 ? $sformatf("  (needs %0d)", reach_needed[i]) : "");
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (reach[i] < reach_needed[i]) begin
        errors++;
        $display("ERROR: class %s reached %0d times, the run needs %0d", reach_name[i], reach[i], reach_needed[i]);
      end
    end
    if (stream_results > 1) begin
      $display("FIGURE hit_cycles %0d", stream_last - stream_first);
      $display("FIGURE hit_lookups %0d", stream_results - 1);
      $display("FIGURE hit_latency_max %0d", stream_latency_max);
    end
    if (tap_lanes >= 0) begin
      $display("FIGURE tap_lanes %0d", tap_lanes);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // command file tests/cases/TEST.cmd, one command a line, fields in hex
  //   L request expect_a expect_b event mode classes: lookup. mode 0 expects expect_a, 1 expects expect_b when
  //     accepted after the edge at which BVALID rose for the write event, 2 accepts either inside the window
  //     that opens when the reset event is first sampled, 3 checks only the tag until that BVALID edge
  //   W address data strobe response event trigger anchor offset: write, started when the trigger fires
  //     (0 now, offset cycles after 1 write anchor was accepted, 2 the next tile request, 3 lookup tag anchor)
  //   X kinds trigger anchor offset length event: reset (kinds 1 core, 2 AXI), trigger 0 waits for aclk phase offset
  //   R address data mask response: read. J, Q, D wait for the AXI jobs, every acceptance, every result
  //   C cycles, G light generation, F latency fill_gap request_gap (latency ff draws 0 to 24),
  //   S sink_mode percent, T request_gap, O axi_gap, K class minimum, V light last_tile, Z cycle limit,
  //   A aw_delay w_delay: clk cycles before AWVALID and WVALID of each write (ff draws as O says)
  //   class bit 16 marks a lookup whose tiles are resident, so no tile request may happen while it is in flight
  initial begin
    int file;
    int fields;
    string line;
    string path;
    byte op;
    logic [127:0] f0;
    logic [31:0] f1;
    logic [31:0] f2;
    logic [31:0] f3;
    logic [31:0] f4;
    logic [31:0] f5;
    logic [31:0] f6;
    logic [31:0] f7;
    command_t command;
    int seed;

    reach_name[C_LOOKUPS] = "lookups";
    reach_name[C_ONE_PASS] = "one_pass";
    reach_name[C_TWO_PASS] = "edge_two_pass";
    reach_name[C_THREE_PASS] = "corner_three_pass";
    reach_name[C_NULL] = "null_lookup";
    reach_name[C_ZERO] = "zero_component";
    reach_name[C_DENORMAL] = "denormal_component";
    reach_name[C_INFINITY] = "infinite_component";
    reach_name[C_NAN] = "nan_component";
    reach_name[C_ALL_ZERO] = "all_zero_vector";
    reach_name[C_DISABLED] = "disabled_light";
    reach_name[C_LOG2_RANGE] = "face_log2_out_of_range";
    reach_name[C_FACE_TIE] = "face_select_tie";
    reach_name[C_STREAM] = "stream_hit";
    reach_name[C_TWO_TILE] = "two_tile_window";
    reach_name[C_FOUR_TILE] = "four_tile_window";
    reach_name[C_CORNER_TIE] = "corner_overshoot_tie";
    reach_name[C_MISS_LATENCY_0] = "miss_latency_0";
    reach_name[C_MISS_LATENCY_1] = "miss_latency_1";
    reach_name[C_MISS_LATENCY_2] = "miss_latency_2";
    reach_name[C_MISS_LATENCY_LONG] = "miss_latency_3_up";
    reach_name[C_MISS_LATENCY_RANDOM] = "miss_latency_random";
    reach_name[C_TILES_OWED_2] = "two_tiles_owed";
    reach_name[C_TILES_OWED_4] = "four_tiles_owed";
    reach_name[C_REFETCH] = "tile_fetched_again";
    reach_name[C_INVALIDATE_FILL] = "invalidate_during_fill";
    reach_name[C_INVALIDATE_PARK] = "invalidate_near_tile_request";
    reach_name[C_FACE_WRITE_CACHED] = "face_write_tiles_cached";
    reach_name[C_DESCRIPTOR_OLD] = "descriptor_write_old";
    reach_name[C_DESCRIPTOR_NEW] = "descriptor_write_new";
    reach_name[C_RESET_CORE] = "reset_core";
    reach_name[C_RESET_AXI] = "reset_axi";
    reach_name[C_RESET_BOTH] = "reset_both";
    reach_name[C_RESET_PHASE_0] = "reset_on_aclk_edge";
    reach_name[C_RESET_PHASE_1] = "reset_between_aclk_edges";
    reach_name[C_RESET_FILL] = "reset_with_beats_owed";
    reach_name[C_RESET_INVALIDATE_CORE] = "core_reset_invalidate_cycles";
    reach_name[C_RESET_INVALIDATE_AXI] = "axi_reset_invalidate_cycles";
    reach_name[C_RESET_INVALIDATE_BOTH] = "both_reset_invalidate_cycles";
    reach_name[C_RESET_WINDOW] = "lookup_in_reset_window";
    reach_name[C_FIRST_CYCLE_ACCESS] = "access_first_cycle_after_reset";
    reach_name[C_RESULT_STALL] = "result_backpressure";
    reach_name[C_CREDIT_LIMIT] = "credit_limit";
    reach_name[C_SLVERR] = "slverr";
    reach_name[C_AXI_READ] = "axi_read";
    reach_name[C_AXI_WRITE] = "axi_write";
    reach_name[C_TAG_ONLY] = "lookup_tag_only";
    reach_name[C_AFTER_INVALIDATE] = "lookup_after_invalidate";
    reach_name[C_WRITE_ABANDONED] = "axi_write_abandoned";
    reach_name[C_FILL_STALL] = "fill_beat_stalled";
    reach_name[C_INVALIDATE] = "invalidate_write";
    reach_name[C_RESIDENT] = "resident_hit";
    reach_name[C_RESET_FULL] = "core_reset_pipeline_full";
    reach_name[C_AW_FIRST] = "axi_address_before_data";
    reach_name[C_W_FIRST] = "axi_data_before_address";

    for (int i = 0; i < EVENTS; i++) begin
      event_start[i] = NOT_YET;
      event_accept[i] = NOT_YET;
      event_bvalid[i] = NOT_YET;
    end
    for (int i = 0; i < 65536; i++) begin
      accept_by_tag[i] = NOT_YET;
    end
    for (int i = 0; i < 8; i++) begin
      generation[i] = '0;
      max_tile[i] = -1;
    end
    for (int i = 0; i < 4; i++) begin
      invalidate_offsets[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    path = {"tests/cases/", test_name, ".cmd"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      op = 0;
      f0 = '0;
      f1 = '0;
      f2 = '0;
      f3 = '0;
      f4 = '0;
      f5 = '0;
      f6 = '0;
      f7 = '0;
      fields = $sscanf(line, "%c %h %h %h %h %h %h %h %h", op, f0, f1, f2, f3, f4, f5, f6, f7);
      if (fields < 1 || op == "#" || op == "\n") begin
        continue;
      end
      command.op = op;
      command.f0 = f0;
      command.f1 = f1;
      command.f2 = f2;
      command.f3 = f3;
      command.f4 = f4;
      command.f5 = f5;
      command.f6 = f6;
      command.f7 = f7;
      commands.push_back(command);
    end
    $fclose(file);
    if (commands.size() == 0) begin
      $display("ERROR: %s holds no commands", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d commands", test_name, commands.size());
  end

  // clocks: aclk rises on every second rising edge of clk
  initial begin
    real period_ns;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      edge_count = edge_count + 1;
      clk = 1'b1;
      aclk = !edge_count[0];
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!finished) begin
      monitor_step();
    end
  end

  always @(negedge clk) begin
    if (!finished) begin
      driver_step();
    end
    if (stop_requested) begin
      finish_run();
    end
  end

  // sampling and checking, at every rising edge of clk
  task automatic monitor_step();
    logic aclk_edge;
    logic core_quiet;
    logic core_valid_quiet;
    logic core_settling;
    logic axi_write_quiet;
    logic axi_quiet;
    logic axi_valid_quiet;
    logic axi_settling;
    int owed;

    aclk_edge = aclk;
    core_history = {core_history[14:0], rst_n};
    if (aclk_edge) begin
      axi_history = {axi_history[6:0], aresetn};
    end
    core_quiet = !core_history[3];
    core_valid_quiet = !core_history[4] && !core_history[3];
    core_settling = core_history[4:0] != 5'h1f;
    axi_write_quiet = !core_history[6] && !core_history[2];
    axi_quiet = !axi_history[3];
    axi_valid_quiet = !axi_history[4] && !axi_history[3];
    axi_settling = axi_history[4:0] != 5'h1f;

    // core reset: the neighbours drop their state with it
    if (!rst_n) begin
      if (core_history[1]) begin
        if (reset_state != 0) begin
          event_start[reset_event] = edge_count;
        end
        // a front end filled behind a parked miss holds twelve lookups or more
        if (scoreboard.size() >= 12 && l1_queue.size() > 0) begin
          reach[C_RESET_FULL]++;
        end
        for (int i = 0; i < 8; i++) begin
          light_epoch[i]++;
          light_tiles[i] = 0;
        end
      end
      scoreboard.delete();
      l1_queue.delete();
      l1_beat = 0;
      fill_presented = 1'b0;
      request_queue.delete();
      request_presented = 1'b0;
    end
    if (!aresetn && aclk_edge && axi_history[1] && reset_state != 0 && !reset_kind[0]) begin
      event_start[reset_event] = edge_count;
    end

    // readys must be low from the fourth edge that samples a reset, after two synchronizer stages and the
    // reset edge itself, and valids one edge later
    if (core_quiet && (req_ready || fill_ready)) begin
      report_error($sformatf("core port ready in core reset: req_ready %b fill_ready %b (rst_n history %b)", req_ready,
                             fill_ready, core_history[7:0]));
    end
    if (core_valid_quiet && (res_valid || fill_req_valid)) begin
      report_error($sformatf("core port valid in core reset: res_valid %b fill_req_valid %b", res_valid, fill_req_valid));
    end

    // requests
    if (req_valid && !req_ready && scoreboard.size() == RESULT_DEPTH) begin
      reach[C_CREDIT_LIMIT]++;
    end
    if (scoreboard.size() > outstanding_peak) begin
      outstanding_peak = scoreboard.size();
    end
    if (req_valid && req_ready) begin
      pending_t entry;
      if (scoreboard.size() >= RESULT_DEPTH) begin
        report_error($sformatf("lookup accepted with %0d results outstanding", scoreboard.size()));
      end
      if (request_queue.size() == 0 || !request_presented) begin
        report_error("lookup accepted while the bench presented none");
      end
      else begin
        entry.lookup = request_queue.pop_front();
        entry.accept_edge = edge_count;
        entry.accept_fill_requests = fill_request_count;
        accept_by_tag[entry.lookup.request[127:112]] = edge_count;
        scoreboard.push_back(entry);
        request_presented = 1'b0;
      end
      last_progress = edge_count;
    end
    if (first_access_pending) begin
      if (req_valid || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
        reach[C_FIRST_CYCLE_ACCESS]++;
      end
      first_access_pending = 1'b0;
    end

    // results
    if (!core_settling) begin
      if (previous_res_valid && !previous_res_ready) begin
        if (!res_valid) begin
          report_error("res_valid fell before res_ready");
        end
        else if (res_data != previous_res_data) begin
          report_error($sformatf("res_data changed while stalled: %h to %h", previous_res_data, res_data));
        end
      end
      if (res_valid && scoreboard.size() == 0) begin
        report_error($sformatf("res_valid with no lookup outstanding (res_data %h)", res_data));
      end
    end
    if (res_valid && !res_ready) begin
      reach[C_RESULT_STALL]++;
    end
    if (res_valid && res_ready && scoreboard.size() > 0 && !core_settling) begin
      check_result(scoreboard.pop_front());
      last_progress = edge_count;
    end

    // fill beats
    owed = owed_beats();
    if (!core_settling && fill_ready && owed == 0) begin
      report_error("fill_ready high with no beat owed");
    end
    if (fill_valid && !fill_ready) begin
      reach[C_FILL_STALL]++;
    end
    if (fill_valid && fill_ready && fill_presented && rst_n) begin
      fill_presented = 1'b0;
      l1_beat++;
      if (l1_beat == 16) begin
        l1_beat = 0;
        void'(l1_queue.pop_front());
      end
    end

    // tile requests
    if (!core_settling) begin
      if (previous_fill_req_valid && !previous_fill_req_ready) begin
        if (!fill_req_valid || fill_req_tile != previous_fill_req_tile) begin
          report_error($sformatf("tile request %h withdrawn or changed before fill_req_ready", previous_fill_req_tile));
        end
      end
      if (fill_req_valid) begin
        check_tile(fill_req_tile);
      end
    end
    if (fill_req_valid && fill_req_ready && rst_n) begin
      accept_tile(fill_req_tile);
    end

    // configuration port
    if (aclk_edge) begin
      axi_monitor(axi_quiet, axi_valid_quiet, axi_settling, axi_write_quiet);
    end

    // watchdogs
    if ((scoreboard.size() > 0 || request_presented || axi_active) && edge_count - last_progress > STALL_LIMIT) begin
      report_error($sformatf("no progress for %0d cycles: %0d results outstanding, request presented %b, AXI busy %b",
                             STALL_LIMIT, scoreboard.size(), request_presented, axi_active));
      stop_requested = 1'b1;
    end
    if (wait_kind > 1 && edge_count - command_started > STALL_LIMIT && edge_count - last_progress > STALL_LIMIT) begin
      report_error($sformatf("command %0d (%c) waited %0d cycles", command_index, commands[command_index - 1].op,
                             STALL_LIMIT));
      stop_requested = 1'b1;
    end
    if (edge_count > max_edges) begin
      report_error($sformatf("run exceeded %0d cycles at command %0d of %0d", max_edges, command_index, commands.size()));
      stop_requested = 1'b1;
    end

    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_res_data = res_data;
    previous_fill_req_valid = fill_req_valid;
    previous_fill_req_ready = fill_req_ready;
    previous_fill_req_tile = fill_req_tile;
  endtask

  task automatic check_result(pending_t entry);
    logic [31:0] expected;
    logic either;
    logic tag_only;
    int edge_mark;
    lookup_t item;

    item = entry.lookup;
    expected = item.expect_a;
    either = 1'b0;
    tag_only = 1'b0;
    case (item.mode)
      4'd1: begin
        edge_mark = event_bvalid[item.event_id];
        if (edge_mark != NOT_YET && entry.accept_edge > edge_mark) begin
          expected = item.expect_b;
          reach[C_DESCRIPTOR_NEW]++;
        end
        else begin
          reach[C_DESCRIPTOR_OLD]++;
        end
      end
      4'd2: begin
        edge_mark = event_start[item.event_id];
        if (edge_mark != NOT_YET && entry.accept_edge > edge_mark + AXI_RESET_WINDOW) begin
          expected = item.expect_b;
        end
        else if (edge_mark != NOT_YET && entry.accept_edge >= edge_mark) begin
          either = 1'b1;
          reach[C_RESET_WINDOW]++;
        end
      end
      4'd3: begin
        edge_mark = event_bvalid[item.event_id];
        if (edge_mark != NOT_YET && entry.accept_edge > edge_mark) begin
          expected = item.expect_b;
          reach[C_AFTER_INVALIDATE]++;
        end
        else begin
          tag_only = 1'b1;
          reach[C_TAG_ONLY]++;
        end
      end
      default: begin
      end
    endcase

    results_checked++;
    reach[C_LOOKUPS]++;
    for (int i = 0; i < 16; i++) begin
      if (item.classes[i]) begin
        reach[C_ONE_PASS + i]++;
      end
    end

    if (res_data[31:16] != expected[31:16]) begin
      report_error($sformatf("result out of order: tag %h, expected tag %h (request %h)", res_data[31:16],
                             expected[31:16], item.request));
    end
    else if (!tag_only && res_data != expected && !(either && res_data == item.expect_b)) begin
      report_error($sformatf("tag %h factor %h, expected %h%s (request %h, accepted edge %0d)", res_data[31:16],
                             res_data[15:0], expected[15:0], either ? $sformatf(" or %h", item.expect_b[15:0]) : "",
                             item.request, entry.accept_edge));
    end

    // a resident lookup follows a drain, so any tile request while it is in flight is a refetch
    if (item.classes[16]) begin
      reach[C_RESIDENT]++;
      if (fill_request_count != entry.accept_fill_requests) begin
        report_error($sformatf("tile requested for tag %h, whose tiles should be resident", res_data[31:16]));
      end
    end

    if (item.classes[12]) begin
      if (stream_first < 0) begin
        stream_first = edge_count;
        stream_fill_requests = fill_request_count;
      end
      stream_last = edge_count;
      stream_results++;
      if (edge_count - entry.accept_edge > stream_latency_max) begin
        stream_latency_max = edge_count - entry.accept_edge;
      end
      if (fill_request_count != stream_fill_requests) begin
        report_error("tile request during the hit stream");
        stream_fill_requests = fill_request_count;
      end
    end
  endtask

  task automatic check_tile(logic [19:0] tile);
    int light;
    light = tile[19:17];
    if (tile[16:14] > 3'd5) begin
      report_error($sformatf("tile request %h names face %0d", tile, tile[16:14]));
    end
    if (max_tile[light] < 0) begin
      report_error($sformatf("tile request %h for light %0d, which no lookup can reach", tile, light));
    end
    else if (tile[13:7] > max_tile[light] || tile[6:0] > max_tile[light]) begin
      report_error($sformatf("tile request %h lies outside the face of light %0d", tile, light));
    end
  endtask

  task automatic accept_tile(logic [19:0] tile);
    tile_job_t job;
    int light;
    int latency;
    light = tile[19:17];
    latency = l1_latency;
    if (l1_latency == 255) begin
      latency = $urandom_range(24, 0);
      reach[C_MISS_LATENCY_RANDOM]++;
    end
    else if (l1_latency == 0) begin
      reach[C_MISS_LATENCY_0]++;
    end
    else if (l1_latency == 1) begin
      reach[C_MISS_LATENCY_1]++;
    end
    else if (l1_latency == 2) begin
      reach[C_MISS_LATENCY_2]++;
    end
    else begin
      reach[C_MISS_LATENCY_LONG]++;
    end
    job.tile = tile;
    job.generation = generation[light];
    job.ready_edge = edge_count + 1 + latency;
    l1_queue.push_back(job);
    if (l1_queue.size() >= 2) begin
      reach[C_TILES_OWED_2]++;
    end
    if (l1_queue.size() >= 4) begin
      reach[C_TILES_OWED_4]++;
    end
    if (fetched_epoch[tile] == light_epoch[light] + 1) begin
      reach[C_REFETCH]++;
    end
    fetched_epoch[tile] = light_epoch[light] + 1;
    light_tiles[light]++;
    fill_request_count++;
    last_fill_request = edge_count;
  endtask

  // AXI4-Lite checks, at rising edges of aclk
  task automatic axi_monitor(logic axi_quiet, logic axi_valid_quiet, logic axi_settling, logic axi_write_quiet);
    logic invalidating;
    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      report_error($sformatf("AXI port ready in AXI reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                             s_axi_arready));
    end
    if (axi_valid_quiet && (s_axi_bvalid || s_axi_rvalid)) begin
      report_error($sformatf("AXI port valid in AXI reset: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
    end
    if (axi_write_quiet && (s_axi_awready || s_axi_wready)) begin
      report_error($sformatf("AXI write channel ready in core reset: awready %b wready %b (rst_n history %b)", s_axi_awready,
                             s_axi_wready, core_history));
    end

    if (axi_active && !axi_job.is_read && !aw_done && !w_done) begin
      if (s_axi_awvalid && s_axi_awready && !(s_axi_wvalid && s_axi_wready)) begin
        reach[C_AW_FIRST]++;
      end
      if (s_axi_wvalid && s_axi_wready && !(s_axi_awvalid && s_axi_awready)) begin
        reach[C_W_FIRST]++;
      end
    end
    if (s_axi_awvalid && s_axi_awready && axi_active && !axi_job.is_read && !aw_done) begin
      aw_done = 1'b1;
      last_progress = edge_count;
    end
    if (s_axi_wvalid && s_axi_wready && axi_active && !axi_job.is_read && !w_done) begin
      w_done = 1'b1;
      last_progress = edge_count;
    end
    if (axi_active && !axi_job.is_read && aw_done && w_done && event_accept[axi_job.event_id] == NOT_YET) begin
      event_accept[axi_job.event_id] = edge_count;
      invalidating = (axi_job.address == 8'h80 && axi_job.strobe[0] && axi_job.data[7:0] != 0) ||
                     (axi_job.address < 8'h80 && axi_job.address[3:0] == 4'hC && axi_job.strobe != 0);
      if (invalidating) begin
        reach[C_INVALIDATE]++;
        if (l1_queue.size() > 0) begin
          reach[C_INVALIDATE_FILL]++;
        end
        if (edge_count - last_fill_request <= 5 && edge_count - last_fill_request >= -5) begin
          reach[C_INVALIDATE_PARK]++;
        end
        if (axi_job.address < 8'h80 && light_tiles[axi_job.address[6:4]] > 0) begin
          reach[C_FACE_WRITE_CACHED]++;
        end
      end
    end

    if (!axi_settling) begin
      if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp != previous_bresp)) begin
        report_error("write response withdrawn or changed before s_axi_bready");
      end
      if (previous_rvalid && !previous_rready && (!s_axi_rvalid || s_axi_rdata != previous_rdata ||
                                                  s_axi_rresp != previous_rresp)) begin
        report_error("read data withdrawn or changed before s_axi_rready");
      end
    end

    if (s_axi_bvalid && !axi_settling) begin
      if (!(axi_active && !axi_job.is_read && aw_done && w_done)) begin
        report_error("s_axi_bvalid with no write outstanding");
      end
      else begin
        if (!previous_bvalid && event_bvalid[axi_job.event_id] == NOT_YET) begin
          event_bvalid[axi_job.event_id] = edge_count - 2;
        end
        if (s_axi_bready) begin
          if (s_axi_bresp != axi_job.response) begin
            report_error($sformatf("write of %h to %h: bresp %0d, expected %0d", axi_job.data, axi_job.address,
                                   s_axi_bresp, axi_job.response));
          end
          if (s_axi_bresp == 2'b10) begin
            reach[C_SLVERR]++;
          end
          reach[C_AXI_WRITE]++;
          if ((axi_job.address == 8'h80 && axi_job.strobe[0] && axi_job.data[7:0] != 0) ||
              (axi_job.address < 8'h80 && axi_job.address[3:0] == 4'hC && axi_job.strobe != 0)) begin
            for (int i = 0; i < 8; i++) begin
              if ((axi_job.address == 8'h80 && axi_job.data[i]) || (axi_job.address < 8'h80 && axi_job.address[6:4] == i)) begin
                light_epoch[i]++;
                light_tiles[i] = 0;
              end
            end
          end
          axi_active = 1'b0;
          last_progress = edge_count;
        end
      end
    end

    if (s_axi_arvalid && s_axi_arready && axi_active && axi_job.is_read && !ar_done) begin
      ar_done = 1'b1;
      last_progress = edge_count;
    end
    if (s_axi_rvalid && !axi_settling) begin
      if (!(axi_active && axi_job.is_read && ar_done)) begin
        report_error("s_axi_rvalid with no read outstanding");
      end
      else if (s_axi_rready) begin
        if (s_axi_rresp != axi_job.response || (s_axi_rdata & axi_job.mask) != (axi_job.data & axi_job.mask)) begin
          report_error($sformatf("read of %h: data %h resp %0d, expected %h (mask %h) resp %0d", axi_job.address,
                                 s_axi_rdata, s_axi_rresp, axi_job.data, axi_job.mask, axi_job.response));
        end
        if (s_axi_rresp == 2'b10) begin
          reach[C_SLVERR]++;
        end
        if (axi_job.address == 8'h88) begin
          tap_lanes = int'(s_axi_rdata[7:0]);
          if (tap_lanes != 8 && tap_lanes != 16) begin
            report_error($sformatf("ID register gives %0d tap lanes", tap_lanes));
          end
        end
        reach[C_AXI_READ]++;
        axi_active = 1'b0;
        last_progress = edge_count;
      end
    end

    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  endtask

  // stimulus, at every falling edge of clk
  task automatic driver_step();
    reset_step();
    interpret();
    request_step();
    l1_step();
    axi_step();
    sink_step();
  endtask

  function automatic logic trigger_ready(int trigger, int anchor, int offset, int armed_fill);
    case (trigger)
      0: return 1'b1;
      1: return event_accept[anchor] != NOT_YET && edge_count >= event_accept[anchor] + offset;
      2: return fill_request_count > armed_fill && edge_count >= last_fill_request + offset;
      3: return accept_by_tag[anchor[15:0]] != NOT_YET && edge_count >= accept_by_tag[anchor[15:0]] + offset;
      default: return 1'b1;
    endcase
  endfunction

  task automatic reset_step();
    logic go;
    if (reset_state == 1) begin
      if (reset_trigger == 0) begin
        go = ((edge_count + 1) % 2 == 0) == (reset_offset == 0);
      end
      else begin
        go = trigger_ready(reset_trigger, reset_reference, reset_offset, reset_arm_fill);
      end
      if (go) begin
        if (reset_kind[0]) begin
          rst_n = 1'b0;
        end
        if (reset_kind[1]) begin
          aresetn = 1'b0;
        end
        if (reset_kind == 1) begin
          reach[C_RESET_CORE]++;
        end
        if (reset_kind == 2) begin
          reach[C_RESET_AXI]++;
        end
        if (reset_kind == 3) begin
          reach[C_RESET_BOTH]++;
        end
        if ((edge_count + 1) % 2 == 0) begin
          reach[C_RESET_PHASE_0]++;
        end
        else begin
          reach[C_RESET_PHASE_1]++;
        end
        if (l1_queue.size() > 0 && reset_kind[0]) begin
          reach[C_RESET_FILL]++;
        end
        if (reset_trigger == 1 && event_bvalid[reset_reference] == NOT_YET && reset_offset < 32) begin
          invalidate_offsets[reset_kind] = invalidate_offsets[reset_kind] | (32'd1 << reset_offset);
          reach[C_RESET_INVALIDATE_CORE] = $countones(invalidate_offsets[1]);
          reach[C_RESET_INVALIDATE_AXI] = $countones(invalidate_offsets[2]);
          reach[C_RESET_INVALIDATE_BOTH] = $countones(invalidate_offsets[3]);
        end
        if (reset_kind[1] && axi_active && !axi_job.is_read) begin
          reach[C_WRITE_ABANDONED]++;
        end
        reset_state = 2;
        reset_count = 0;
      end
    end
    else if (reset_state == 2) begin
      reset_count++;
      if (reset_count >= reset_length) begin
        rst_n = 1'b1;
        aresetn = 1'b1;
        reset_state = 0;
        first_access_pending = 1'b1;
      end
    end
  endtask

  function automatic logic blocked();
    case (wait_kind)
      1: return edge_count < wait_until;
      2: return axi_queue.size() > 0 || axi_active;
      3: return request_queue.size() > 0 || request_presented;
      4: return request_queue.size() > 0 || request_presented || scoreboard.size() > 0;
      5: return reset_state != 0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic interpret();
    command_t command;
    lookup_t item;
    axi_job_t job;
    while (!stop_requested) begin
      if (blocked()) begin
        return;
      end
      wait_kind = 0;
      if (command_index >= commands.size()) begin
        if (request_queue.size() > 0 || request_presented || scoreboard.size() > 0 || axi_queue.size() > 0 || axi_active ||
            reset_state != 0) begin
          wait_kind = 4;
          if (request_queue.size() == 0 && !request_presented && scoreboard.size() == 0) begin
            wait_kind = 2;
          end
          return;
        end
        stop_requested = 1'b1;
        return;
      end
      command = commands[command_index];
      command_index++;
      command_started = edge_count;
      case (command.op)
        "L": begin
          item.request = command.f0;
          item.expect_a = command.f1;
          item.expect_b = command.f2;
          item.event_id = command.f3[7:0];
          item.mode = command.f4[3:0];
          item.classes = command.f5;
          request_queue.push_back(item);
        end
        "W", "R": begin
          job.is_read = command.op == "R";
          job.address = command.f0[7:0];
          job.data = command.f1;
          job.aw_wait = command.op == "R" ? 8'hff : aw_fixed;
          job.w_wait = w_fixed;
          if (command.op == "R") begin
            job.mask = command.f2;
            job.strobe = 4'h0;
            job.response = command.f3[1:0];
            job.event_id = 8'd0;
            job.trigger = 4'd0;
            job.anchor = 16'd0;
            job.offset = 16'd0;
          end
          else begin
            job.mask = 32'd0;
            job.strobe = command.f2[3:0];
            job.response = command.f3[1:0];
            job.event_id = command.f4[7:0];
            job.trigger = command.f5[3:0];
            job.anchor = command.f6[15:0];
            job.offset = command.f7[15:0];
            event_start[job.event_id] = NOT_YET;
            event_accept[job.event_id] = NOT_YET;
            event_bvalid[job.event_id] = NOT_YET;
            if (job.trigger == 3) begin
              accept_by_tag[job.anchor] = NOT_YET;
            end
            if (job.trigger == 2) begin
              job.anchor = 16'(fill_request_count);
            end
          end
          axi_queue.push_back(job);
        end
        "J": begin
          wait_kind = 2;
        end
        "Q": begin
          wait_kind = 3;
        end
        "D": begin
          wait_kind = 4;
        end
        "C": begin
          wait_kind = 1;
          wait_until = edge_count + int'(command.f0[31:0]);
        end
        "G": begin
          generation[command.f0[2:0]] = command.f1[7:0];
        end
        "F": begin
          l1_latency = int'(command.f0[31:0]);
          l1_gap = int'(command.f1);
          l1_request_gap = int'(command.f2);
        end
        "S": begin
          sink_mode = int'(command.f0[31:0]);
          sink_percent = int'(command.f1);
          sink_burst = 0;
        end
        "T": begin
          request_gap = int'(command.f0[31:0]);
        end
        "O": begin
          axi_gap = int'(command.f0[31:0]);
        end
        "A": begin
          aw_fixed = command.f0[7:0];
          w_fixed = command.f1[7:0];
        end
        "X": begin
          reset_kind = int'(command.f0[1:0]);
          reset_trigger = int'(command.f1);
          reset_reference = int'(command.f2);
          reset_offset = int'(command.f3);
          reset_length = int'(command.f4);
          reset_event = int'(command.f5[7:0]);
          event_start[reset_event] = NOT_YET;
          reset_arm_fill = fill_request_count;
          if (reset_trigger == 3) begin
            accept_by_tag[reset_reference] = NOT_YET;
          end
          reset_state = 1;
          wait_kind = 5;
          reset_step();
        end
        "K": begin
          reach_needed[command.f0[5:0]] = int'(command.f1);
        end
        "V": begin
          max_tile[command.f0[2:0]] = command.f1[7:0] == 8'hff ? -1 : int'(command.f1[7:0]);
        end
        "Z": begin
          max_edges = int'(command.f0[31:0]);
        end
        default: begin
          report_error($sformatf("unknown command %c", command.op));
        end
      endcase
    end
  endtask

  task automatic request_step();
    if (!rst_n) begin
      req_valid = 1'b0;
      req_data = random_word();
      return;
    end
    if (!request_presented) begin
      if (request_queue.size() > 0 && chance(request_gap)) begin
        req_valid = 1'b1;
        req_data = request_queue[0].request;
        request_presented = 1'b1;
      end
      else begin
        req_valid = 1'b0;
        req_data = random_word();
      end
    end
  endtask

  task automatic l1_step();
    if (!rst_n) begin
      fill_req_ready = 1'b0;
      fill_valid = 1'b0;
      fill_data = {random_word(), random_word()};
      return;
    end
    fill_req_ready = chance(l1_request_gap);
    if (!fill_presented) begin
      if (l1_queue.size() > 0 && edge_count + 1 >= l1_queue[0].ready_edge && chance(l1_gap)) begin
        fill_valid = 1'b1;
        fill_data = beat_data(l1_queue[0].tile, l1_queue[0].generation, l1_beat);
        fill_presented = 1'b1;
      end
      else begin
        fill_valid = 1'b0;
        fill_data = {random_word(), random_word()};
      end
    end
  endtask

  task automatic axi_step();
    if (!aresetn) begin
      if (axi_active) begin
        axi_active = 1'b0;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (!axi_active && axi_queue.size() > 0) begin
      if (trigger_ready(int'(axi_queue[0].trigger), int'(axi_queue[0].anchor), int'(axi_queue[0].offset),
                        int'(axi_queue[0].anchor))) begin
        axi_job = axi_queue.pop_front();
        axi_active = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        aw_delay = axi_gap > 0 ? $urandom_range(3, 0) : 0;
        w_delay = axi_gap > 0 ? $urandom_range(3, 0) : 0;
        if (axi_job.aw_wait != 8'hff) begin
          aw_delay = int'(axi_job.aw_wait);
        end
        if (axi_job.w_wait != 8'hff) begin
          w_delay = int'(axi_job.w_wait);
        end
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 8'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_araddr = 8'($urandom);
    if (axi_active && !axi_job.is_read) begin
      if (!aw_done) begin
        if (aw_delay > 0) begin
          aw_delay--;
        end
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = axi_job.address;
        end
      end
      if (!w_done) begin
        if (w_delay > 0) begin
          w_delay--;
        end
        else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = axi_job.data;
          s_axi_wstrb = axi_job.strobe;
        end
      end
    end
    if (axi_active && axi_job.is_read && !ar_done) begin
      if (aw_delay > 0) begin
        aw_delay--;
      end
      else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = axi_job.address;
      end
    end
    s_axi_bready = chance(axi_gap);
    s_axi_rready = chance(axi_gap);
  endtask

  task automatic sink_step();
    if (!rst_n) begin
      res_ready = 1'b0;
      return;
    end
    case (sink_mode)
      1: res_ready = chance(sink_percent);
      2: begin
        if (sink_burst == 0) begin
          sink_level = !sink_level;
          sink_burst = sink_level ? $urandom_range(40, 1) : $urandom_range(200, 20);
        end
        sink_burst--;
        res_ready = sink_level;
      end
      default: res_ready = 1'b1;
    endcase
  endtask

endmodule
