// Top-level testbench of czt_recon
module czt_recon_tb;

  import czt_tb_pkg::*;

  localparam int LANES = 3;
  localparam int MAX_HITS = 73728;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_CONFIG = 8192;
  localparam real PCLK_PERIOD_NS = 20.0;

  // Limits of the specification
  localparam real CYCLES_PER_EVENT_LIMIT = 16.0;
  localparam int LATENCY_LIMIT = 47;
  localparam real RST_N_MIN_NS = 200.0;
  localparam real PRESETN_MIN_NS = 400.0;
  localparam int CORE_RESET_SEEN_PCLK = 3;
  localparam int FIFO_WORDS = 512;
  localparam int STAGE_WORDS = 8;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOW = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_MASK = 16'h0014;
  localparam logic [15:0] DROPS = 16'h0020;
  localparam logic [15:0] EVENTS = 16'h0030;
  localparam logic [15:0] GAIN = 16'h4000;
  localparam logic [15:0] DEPTH = 16'h4400;
  localparam logic [15:0] PAIRMAP = 16'h4800;
  localparam logic [31:0] ID_VALUE = 32'h435A_5400 + LANES;
  localparam logic [31:0] WINDOW_RESET = 32'h0040_0010;
  localparam logic [31:0] DEPTH_RESET = 32'h0000_4000;
  localparam logic [31:0] ALL_LANES = (32'd1 << LANES) - 1;

  // Run-time watchdog
  localparam longint WATCHDOG_CYCLES = 200_000;
  localparam int STALL_LIMIT_CYCLES = 20_000;

  // Clocks and resets
  real clk_period_ns = 9.615;
  real pclk_phase_ns = 3.7;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  // Ports
  logic [LANES-1:0] hit_valid;
  logic [LANES-1:0] hit_ready;
  logic [32*LANES-1:0] hit_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [15:0] scan_out;

  czt_recon dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  czt_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Run state

  typedef string string_queue_t [$];
  string test_name = "workload";
  string case_list = "";
  string case_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int failures = 0;
  longint cycle = 0;
  bit clk_checks_on = 1'b0;
  bit pclk_checks_on = 1'b0;

  // Case data, lane L at offset L*MAX_*
  logic [31:0] hit_words [LANES*MAX_HITS];
  logic [31:0] event_words [LANES*MAX_EVENTS];
  logic [63:0] expected_words [LANES*MAX_WORDS];
  logic [47:0] config_lines [MAX_CONFIG];
  logic [31:0] count_words [2*LANES];
  int config_count = 0;
  int lane_count = LANES;
  logic [LANES-1:0] active_lanes = '1;
  int event_total [LANES];
  int hit_total [LANES];
  int word_total [LANES];
  int hit_start [LANES*(MAX_EVENTS+1)];
  int word_start [LANES*(MAX_EVENTS+1)];

  // Hit sources
  bit feed_on [LANES];
  int feed_limit [LANES];
  int gap_percent = 0;
  int next_hit [LANES];
  int source_event [LANES];
  int hits_accepted [LANES];
  int events_accepted [LANES];
  int events_since_reset [LANES];
  int events_lost [LANES];
  longint accept_cycle [LANES];
  longint event_end_cycle [LANES*MAX_EVENTS];

  // Output checker
  int check_event [LANES];
  int check_word [LANES];
  int events_checked [LANES];
  int events_skipped [LANES];
  int words_checked [LANES];
  int words_skipped [LANES];
  longint word_cycle [LANES];
  longint first_word_cycle [LANES*MAX_EVENTS];
  longint close_cycle [LANES*MAX_EVENTS];
  longint event_start_cycle [LANES*MAX_EVENTS];
  bit stalled_valid = 1'b0;
  logic [63:0] stalled_data;

  // Second expectation of a case whose run rewrites WINDOW
  localparam int WINDOW_WRITES = 12;
  localparam int OPEN_WORDS = 4;
  bit window_check_on = 1'b0;
  logic [31:0] rewrite_value;
  logic [63:0] rewrite_words [LANES*MAX_WORDS];
  logic [31:0] rewrite_events [LANES*MAX_EVENTS];
  int rewrite_start [LANES*(MAX_EVENTS+1)];
  logic [63:0] open_words [LANES*OPEN_WORDS];
  int open_count [LANES];
  bit event_rewritten [LANES*MAX_EVENTS];
  longint write_start_cycle [WINDOW_WRITES];
  longint write_done_cycle [WINDOW_WRITES];

  // Forked reset and hit timing
  int fork_delay;
  logic [31:0] mask_value;
  int fork_lane;
  int fork_target;
  real reset_assert_ns;

  // Output ready pattern
  typedef enum int {READY_HIGH, READY_DROPS, READY_TOGGLE, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  longint ready_low_cycles = 0;
  longint hit_ready_low_cycles = 0;
  longint lane_ready_low [LANES];
  longint words_out = 0;
  longint first_out_cycle = 0;
  longint last_out_cycle = 0;

  // Addresses that must end with PSLVERR
  logic [15:0] unmapped_addresses [16] = '{
    16'h0018, 16'h001C, 16'h002C, 16'h003C, 16'h0040, 16'h0100, 16'h0FFC, 16'h3FFC,
    16'h4500, 16'h4600, 16'h47FC, 16'h8000, 16'h8400, 16'h8800, 16'hC000, 16'hFFFC
  };

  // Unmapped addresses whose word offset is that of CTRL, WINDOW or IRQ_MASK
  logic [15:0] aliasing_addresses [6] = '{
    16'h0104, 16'h010C, 16'h0114, 16'h1004, 16'h8004, 16'h800C
  };

  // Map words of a lane that the map phase loads: every word of lane 0, and in the other lanes
  // every seventh word and each address bit, with every depth entry
  function automatic bit map_word_used(int lane, int index);
    return lane == 0 || index % 7 == 0 || (index & (index - 1)) == 0 || index == 255 || index == 511;
  endfunction

  // Offsets in a lane window that absent lanes must refuse
  logic [15:0] absent_lane_offsets [8] = '{
    16'h0000, 16'h01FC, 16'h03FC, 16'h0400, 16'h04FC, 16'h0800, 16'h0BFC, 16'h0FFC
  };

  // Base address of the map or table that holds an address
  function automatic logic [15:0] map_target(logic [15:0] address);
    if (address[11:0] < 12'h400)
      return GAIN;
    if (address[11:0] < 12'h500)
      return DEPTH;
    if (address[11:0] >= 12'h800)
      return PAIRMAP;
    return 16'h0;
  endfunction

  // First address of a lane's map or depth table that the case loads
  function automatic logic [15:0] loaded_address(int lane, logic [15:0] target);
    for (int i = 0; i < config_count; i++) begin
      logic [15:0] address;
      address = config_lines[i][47:32];
      if (address >= GAIN && address[15:12] == 4'(4 + lane) && map_target(address) == target)
        return address;
    end
    return target + 16'(lane_window(lane));
  endfunction

  function automatic logic [31:0] map_pattern(int lane, int target, int index);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (32'(lane) * 1024 + 32'(target) * 512 + 32'(index) + 1);
    return value ^ (value >> 15);
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      pclk_phase_ns = 1.3 + real'(seed % 17) * 1.07;
    #(pclk_phase_ns);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Helpers

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", failures);
      $finish;
    end
  endtask

  function automatic string lane_values(int values [LANES]);
    string text;
    text = "";
    foreach (values[lane])
      text = {text, $sformatf(" %0d", values[lane])};
    return text;
  endfunction

  function automatic int hit_count_of(int lane, int index);
    return int'(event_words[lane*MAX_EVENTS+index][31:16]);
  endfunction

  function automatic int word_count_of(int lane, int index);
    return int'(event_words[lane*MAX_EVENTS+index][15:0]);
  endfunction

  // Case loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({folder, "/config.hex"})) begin
      fail({"case not found: ", folder});
      $display("BENCH FAIL");
      $finish;
    end

    // configuration writes
    for (int i = 0; i < MAX_CONFIG; i++)
      config_lines[i] = {16'hFFFF, 32'h0};
    $readmemh({folder, "/config.hex"}, config_lines);
    config_count = 0;
    while (config_count < MAX_CONFIG && config_lines[config_count][47:32] != 16'hFFFF)
      config_count++;

    // per lane hits, events and expected words
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int e = 0; e < MAX_EVENTS; e++)
        event_words[lane*MAX_EVENTS+e] = 32'hFFFF_FFFF;
      $readmemh($sformatf("%s/hits_%0d.hex", folder, lane), hit_words, lane * MAX_HITS);
      $readmemh($sformatf("%s/events_%0d.hex", folder, lane), event_words, lane * MAX_EVENTS);
      $readmemh($sformatf("%s/expect_%0d.hex", folder, lane), expected_words, lane * MAX_WORDS);
      event_total[lane] = 0;
      hit_total[lane] = 0;
      word_total[lane] = 0;
      while (event_total[lane] < MAX_EVENTS && event_words[lane*MAX_EVENTS+event_total[lane]] != 32'hFFFF_FFFF) begin
        hit_start[lane*(MAX_EVENTS+1)+event_total[lane]] = hit_total[lane];
        word_start[lane*(MAX_EVENTS+1)+event_total[lane]] = word_total[lane];
        hit_total[lane] += hit_count_of(lane, event_total[lane]);
        word_total[lane] += word_count_of(lane, event_total[lane]);
        event_total[lane]++;
      end
      hit_start[lane*(MAX_EVENTS+1)+event_total[lane]] = hit_total[lane];
      word_start[lane*(MAX_EVENTS+1)+event_total[lane]] = word_total[lane];
      if (hit_total[lane] > MAX_HITS || word_total[lane] > MAX_WORDS)
        fail($sformatf("case %s lane %0d is larger than the bench arrays", name, lane));
    end
    $readmemh({folder, "/counts.hex"}, count_words);

    reset_accounting();
    $display("case %s: %0d config writes; events%s; hits%s; words%s", name, config_count, lane_values(event_total),
             lane_values(hit_total), lane_values(word_total));
  endtask

  // Expectations under the WINDOW value that the run writes in traffic
  task automatic load_rewrite();
    string folder;
    logic [31:0] value [1];
    folder = {"tests/cases/", case_name};
    if (!file_exists({folder, "/rewrite.hex"})) begin
      fail({"case without a second window: ", folder});
      return;
    end
    $readmemh({folder, "/rewrite.hex"}, value);
    rewrite_value = value[0];
    for (int lane = 0; lane < lane_count; lane++) begin
      int words;
      words = 0;
      for (int e = 0; e < MAX_EVENTS; e++)
        rewrite_events[lane*MAX_EVENTS+e] = 32'hFFFF_FFFF;
      $readmemh($sformatf("%s/rewrite_events_%0d.hex", folder, lane), rewrite_events, lane * MAX_EVENTS);
      $readmemh($sformatf("%s/rewrite_expect_%0d.hex", folder, lane), rewrite_words, lane * MAX_WORDS);
      for (int e = 0; e < event_total[lane]; e++) begin
        rewrite_start[lane*(MAX_EVENTS+1)+e] = words;
        if (rewrite_events[lane*MAX_EVENTS+e][31:16] != event_words[lane*MAX_EVENTS+e][31:16])
          fail($sformatf("lane %0d event %0d has other hits in the second expectation", lane, e));
        words += int'(rewrite_events[lane*MAX_EVENTS+e][15:0]);
      end
      rewrite_start[lane*(MAX_EVENTS+1)+event_total[lane]] = words;
      open_count[lane] = 0;
    end
    $display("case %s: second window %h", case_name, rewrite_value);
  endtask

  // Repeat the case's events until each lane has min_events. This is sound because an event's words follow
  // from its own hits and the settings alone.
  task automatic extend_case(input int min_events);
    for (int lane = 0; lane < lane_count; lane++) begin
      int events;
      int hits;
      int words;
      int copies;
      events = event_total[lane];
      hits = hit_total[lane];
      words = word_total[lane];
      if (events == 0)
        continue;
      copies = 1;
      while (event_total[lane] < min_events && hit_total[lane] + hits <= MAX_HITS && word_total[lane] + words <= MAX_WORDS
             && event_total[lane] + events <= MAX_EVENTS) begin
        for (int h = 0; h < hits; h++)
          hit_words[lane*MAX_HITS+hit_total[lane]+h] = hit_words[lane*MAX_HITS+h];
        for (int w = 0; w < words; w++)
          expected_words[lane*MAX_WORDS+word_total[lane]+w] = expected_words[lane*MAX_WORDS+w];
        for (int e = 0; e < events; e++) begin
          event_words[lane*MAX_EVENTS+event_total[lane]] = event_words[lane*MAX_EVENTS+e];
          hit_total[lane] += hit_count_of(lane, e);
          word_total[lane] += word_count_of(lane, e);
          event_total[lane]++;
          hit_start[lane*(MAX_EVENTS+1)+event_total[lane]] = hit_total[lane];
          word_start[lane*(MAX_EVENTS+1)+event_total[lane]] = word_total[lane];
        end
        copies++;
      end
      count_words[lane] = count_words[lane] * 32'(copies);
      count_words[LANES+lane] = {16'(count_words[LANES+lane][31:16] * copies), 16'(count_words[LANES+lane][15:0] * copies)};
    end
    $display("case %s fed repeatedly: events%s", case_name, lane_values(event_total));
  endtask

  // Whether the end-of-event hit of an event is kept by the intake rules
  function automatic bit end_hit_kept(int lane, int index);
    int counts [4];
    int first;
    int last;
    logic [31:0] hit;
    counts = '{0, 0, 0, 0};
    first = hit_start[lane*(MAX_EVENTS+1)+index];
    last = hit_start[lane*(MAX_EVENTS+1)+index+1] - 1;
    for (int h = first; h < last; h++)
      counts[hit_words[lane*MAX_HITS+h][30:29]]++;
    hit = hit_words[lane*MAX_HITS+last];
    case (hit[30:29])
      2'd0, 2'd1: return hit[31] && counts[hit[30:29]] < 6;
      2'd2: return hit[31] && counts[2] < 8;
      default: return 1'b0;
    endcase
  endfunction

  // Start every source and checker at the first event
  task automatic reset_accounting();
    for (int lane = 0; lane < lane_count; lane++) begin
      feed_on[lane] = 1'b0;
      feed_limit[lane] = MAX_EVENTS;
      next_hit[lane] = 0;
      source_event[lane] = 0;
      hits_accepted[lane] = 0;
      events_accepted[lane] = 0;
      events_since_reset[lane] = 0;
      events_lost[lane] = 0;
      check_event[lane] = 0;
      check_word[lane] = 0;
      events_checked[lane] = 0;
      events_skipped[lane] = 0;
      words_checked[lane] = 0;
      words_skipped[lane] = 0;
      skip_empty_events(lane);
    end
  endtask

  // Empty case, for hit words made by the bench
  task automatic clear_case();
    case_name = "bench";
    config_count = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      event_total[lane] = 0;
      hit_total[lane] = 0;
      word_total[lane] = 0;
      hit_start[lane*(MAX_EVENTS+1)] = 0;
      word_start[lane*(MAX_EVENTS+1)] = 0;
    end
    reset_accounting();
  endtask

  // Append an event of reserved-side hits, which gives no interaction
  task automatic add_reserved_event(input int lane, input int hits);
    int index;
    for (int h = 0; h < hits; h++)
      hit_words[lane*MAX_HITS+hit_total[lane]+h] = {h == hits - 1, 2'd3, 5'(h), 12'(100 + h), 12'(h)};
    index = event_total[lane];
    event_words[lane*MAX_EVENTS+index] = {16'(hits), 16'd0};
    hit_total[lane] += hits;
    event_total[lane]++;
    hit_start[lane*(MAX_EVENTS+1)+event_total[lane]] = hit_total[lane];
    word_start[lane*(MAX_EVENTS+1)+event_total[lane]] = word_total[lane];
  endtask

  // Append an event of hits of one side on rising strips, which gives no interaction
  task automatic add_side_event(input int lane, input int side, input int hits);
    int index;
    for (int h = 0; h < hits; h++)
      hit_words[lane*MAX_HITS+hit_total[lane]+h] = {h == hits - 1, 2'(side), 5'(h), 12'(h * 7), 12'(h)};
    index = event_total[lane];
    event_words[lane*MAX_EVENTS+index] = {16'(hits), 16'd0};
    hit_total[lane] += hits;
    event_total[lane]++;
    hit_start[lane*(MAX_EVENTS+1)+event_total[lane]] = hit_total[lane];
    word_start[lane*(MAX_EVENTS+1)+event_total[lane]] = word_total[lane];
  endtask

  // Per-cycle bench: hit sources, output checker, out_ready

  function automatic void skip_empty_events(int lane);
    while (check_event[lane] < event_total[lane] && word_count_of(lane, check_event[lane]) == 0
           && check_event[lane] < source_event[lane])
      check_event[lane]++;
  endfunction

  function automatic void accept_hit(int lane);
    int index;
    index = source_event[lane];
    if (next_hit[lane] == hit_start[lane*(MAX_EVENTS+1)+index])
      event_start_cycle[lane*MAX_EVENTS+index] = cycle;
    hits_accepted[lane]++;
    next_hit[lane]++;
    accept_cycle[lane] = cycle;
    if (next_hit[lane] == hit_start[lane*(MAX_EVENTS+1)+index+1]) begin
      event_end_cycle[lane*MAX_EVENTS+index] = cycle;
      events_accepted[lane]++;
      source_event[lane]++;
    end
    if (hit_words[lane*MAX_HITS+next_hit[lane]-1][31])
      events_since_reset[lane]++;
    skip_empty_events(lane);
  endfunction

  function automatic void check_output(logic [63:0] word);
    int lane;
    int index;
    int event_index;
    logic [63:0] expected;
    lane = int'(word[63:62]);
    index = check_word[lane];
    event_index = check_event[lane];
    word_cycle[lane] = cycle;
    if (index >= word_total[lane] || event_index >= source_event[lane]) begin
      failures++;
      $display("ERROR t=%0t cycle=%0d: lane %0d word %h unexpected (word %0d of %0d, event %0d, %0d events accepted)",
               $time, cycle, lane, word, index, word_total[lane], event_index, source_event[lane]);
      return;
    end
    expected = expected_words[lane*MAX_WORDS+index];
    if (word !== expected) begin
      failures++;
      $display("ERROR t=%0t cycle=%0d: lane %0d event %0d word %0d: expected %h seen %h",
               $time, cycle, lane, event_index, index - word_start[lane*(MAX_EVENTS+1)+event_index], expected, word);
    end
    if (index == word_start[lane*(MAX_EVENTS+1)+event_index])
      first_word_cycle[lane*MAX_EVENTS+event_index] = cycle;
    check_word[lane]++;
    words_checked[lane]++;
    if (check_word[lane] == word_start[lane*(MAX_EVENTS+1)+event_index+1]) begin
      close_cycle[lane*MAX_EVENTS+event_index] = cycle;
      events_checked[lane]++;
      check_event[lane]++;
      skip_empty_events(lane);
    end
  endfunction

  // Collect the words of an event up to its last bit, then match them against both expectations
  function automatic void check_window_output(logic [63:0] word);
    int lane;
    int index;
    int count;
    int first_index;
    int second_index;
    bit matches_first;
    bit matches_second;
    lane = int'(word[63:62]);
    if (lane >= lane_count || check_event[lane] >= source_event[lane] || open_count[lane] == OPEN_WORDS) begin
      failures++;
      $display("ERROR t=%0t cycle=%0d: word %h unexpected", $time, cycle, word);
      return;
    end
    index = check_event[lane];
    if (open_count[lane] == 0)
      first_word_cycle[lane*MAX_EVENTS+index] = cycle;
    open_words[lane*OPEN_WORDS+open_count[lane]] = word;
    open_count[lane]++;
    words_checked[lane]++;
    word_cycle[lane] = cycle;
    if (!word[61])
      return;

    count = open_count[lane];
    first_index = word_start[lane*(MAX_EVENTS+1)+index];
    second_index = rewrite_start[lane*(MAX_EVENTS+1)+index];
    matches_first = count == word_count_of(lane, index);
    matches_second = count == int'(rewrite_events[lane*MAX_EVENTS+index][15:0]);
    for (int w = 0; w < count; w++) begin
      if (matches_first && open_words[lane*OPEN_WORDS+w] !== expected_words[lane*MAX_WORDS+first_index+w])
        matches_first = 1'b0;
      if (matches_second && open_words[lane*OPEN_WORDS+w] !== rewrite_words[lane*MAX_WORDS+second_index+w])
        matches_second = 1'b0;
    end
    if (matches_first == matches_second) begin
      failures++;
      $display("ERROR t=%0t cycle=%0d: lane %0d event %0d matches %s window", $time, cycle, lane, index,
               matches_first ? "either" : "neither");
      for (int w = 0; w < count; w++)
        $display("  seen   %h", open_words[lane*OPEN_WORDS+w]);
      for (int w = 0; w < word_count_of(lane, index); w++)
        $display("  first  %h", expected_words[lane*MAX_WORDS+first_index+w]);
      for (int w = 0; w < int'(rewrite_events[lane*MAX_EVENTS+index][15:0]); w++)
        $display("  second %h", rewrite_words[lane*MAX_WORDS+second_index+w]);
    end
    event_rewritten[lane*MAX_EVENTS+index] = matches_second;
    close_cycle[lane*MAX_EVENTS+index] = cycle;
    open_count[lane] = 0;
    events_checked[lane]++;
    check_event[lane]++;
  endfunction

  // The output checks wait for the first edge in rst_n, since a core that starts from a random
  // state without it offers words of that state.
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      core_reset_seen <= 1'b1;

    // accepted hits and next offers
    for (int lane = 0; lane < lane_count; lane++) begin
      if (rst_n && hit_valid[lane] && hit_ready[lane])
        accept_hit(lane);
      if (hit_valid[lane] && !hit_ready[lane] && rst_n && next_hit[lane] < hit_total[lane] && gap_percent == 0) begin
        hit_data[32*lane +: 32] <= hit_words[lane*MAX_HITS+next_hit[lane]];
      end else if (feed_on[lane] && next_hit[lane] < hit_total[lane] && source_event[lane] < feed_limit[lane]
                   && (gap_percent == 0 || random_below(100) >= gap_percent)) begin
        hit_valid[lane] <= 1'b1;
        hit_data[32*lane +: 32] <= hit_words[lane*MAX_HITS+next_hit[lane]];
      end else begin
        hit_valid[lane] <= 1'b0;
        hit_data[32*lane +: 32] <= 32'(next_random());
      end
      if (!hit_ready[lane] && hit_valid[lane] && rst_n) begin
        hit_ready_low_cycles++;
        lane_ready_low[lane]++;
      end
    end

    // interaction words
    if (rst_n && core_reset_seen && out_valid && out_ready) begin
      if (window_check_on)
        check_window_output(out_data);
      else
        check_output(out_data);
      if (words_out == 0)
        first_out_cycle = cycle;
      last_out_cycle = cycle;
      words_out++;
    end

    // stalled word must hold
    if (rst_n && core_reset_seen && stalled_valid) begin
      if (!out_valid)
        fail("out_valid fell before its word was taken");
      else if (out_data !== stalled_data)
        fail($sformatf("out_data changed from %h to %h while stalled", stalled_data, out_data));
    end
    stalled_valid <= rst_n && out_valid && !out_ready;
    stalled_data <= out_data;

    // out_ready pattern
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_DROPS: out_ready <= !out_ready || random_below(100) >= 25;
      READY_TOGGLE: out_ready <= random_below(2) == 1;
      READY_LOW: out_ready <= 1'b0;
    endcase
    if (!out_ready)
      ready_low_cycles++;
  end

  // Port rules

  // Nothing is accepted or offered while the core is in reset
  always @(negedge clk) begin
    if (!rst_n) begin
      if (out_valid !== 1'b0)
        fail("out_valid is not low during rst_n");
      if (hit_ready !== '0)
        fail($sformatf("hit_ready %b is not low during rst_n", hit_ready));
    end else if (clk_checks_on) begin
      if ($isunknown({out_valid, hit_ready}))
        fail("out_valid or hit_ready unknown after reset");
      if (out_valid && $isunknown(out_data))
        fail("out_data unknown while out_valid");
    end
  end

  always @(negedge pclk) begin
    if (!presetn && pclk_checks_on && {apb_pready, apb_pslverr, apb_prdata, irq} !== '0)
      fail("apb_pready, apb_pslverr, apb_prdata or irq not low during presetn");
    if (presetn && pclk_checks_on) begin
      if ($isunknown({apb_pready, irq}))
        fail("apb_pready or irq unknown after reset");
      if (apb_pready && $isunknown({apb_prdata, apb_pslverr}))
        fail("apb_prdata or apb_pslverr unknown while apb_pready");
    end
  end

  // Each pready answers an access phase and lasts one pclk cycle, also while rst_n is low
  // The check samples between edges, where pready and the access phase of its cycle are stable.
  logic pready_before = 1'b0;

  always @(negedge pclk) begin
    if (presetn && pclk_checks_on && apb_pready) begin
      if (!(apb_psel && apb_penable))
        fail($sformatf("apb_pready high without an access phase (psel %b penable %b)", apb_psel, apb_penable));
      if (pready_before)
        fail("apb_pready high for a second pclk cycle");
    end
    pready_before = presetn && apb_pready;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Resets

  // Drop the open event of each lane and every event that had not left at out_data
  task automatic account_core_reset();
    for (int lane = 0; lane < lane_count; lane++) begin
      int index;
      index = source_event[lane];
      if (next_hit[lane] != hit_start[lane*(MAX_EVENTS+1)+index]) begin
        next_hit[lane] = hit_start[lane*(MAX_EVENTS+1)+index+1];
        source_event[lane]++;
        events_lost[lane]++;
      end
      while (check_event[lane] < source_event[lane]) begin
        if (word_count_of(lane, check_event[lane]) != 0) begin
          events_skipped[lane]++;
          words_skipped[lane] += word_start[lane*(MAX_EVENTS+1)+check_event[lane]+1] - check_word[lane];
        end
        check_event[lane]++;
        check_word[lane] = word_start[lane*(MAX_EVENTS+1)+check_event[lane]];
      end
      events_since_reset[lane] = 0;
    end
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    account_core_reset();
  endtask

  // Wait for a clk edge and move off it by a random part of the period
  task automatic clk_edge_offset();
    @(posedge clk);
    #(0.5 + real'(random_below(80)) * clk_period_ns / 100.0);
  endtask

  task automatic pclk_edge_offset();
    @(posedge pclk);
    #(1.0 + real'(random_below(90)) * 0.2);
  endtask

  // Hold rst_n low for length_ns from a random phase
  task automatic pulse_core_reset(input real length_ns);
    clk_edge_offset();
    assert_core_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Release presetn at release_ns with an access phase at the first pclk edge after it
  task automatic release_apb_with_access(input real release_ns, input logic write, input logic [15:0] address,
                                         input logic [31:0] data, output logic [31:0] read_data,
                                         output logic error, output apb_result_t result);
    while ($realtime + 2.0 * PCLK_PERIOD_NS <= release_ns)
      @(posedge pclk);
    apb.drive_setup(write, address, data);
    @(posedge pclk);
    apb.drive_access();
    if (release_ns > $realtime)
      #(release_ns - $realtime);
    presetn = 1'b1;
    apb.await_answer(read_data, error, result);
  endtask

  // Release rst_n at release_ns with an access phase at the first pclk edge after it
  task automatic release_core_with_access(input real release_ns, input logic write, input logic [15:0] address,
                                          input logic [31:0] data, output logic [31:0] read_data,
                                          output logic error, output apb_result_t result);
    while ($realtime + 2.0 * PCLK_PERIOD_NS <= release_ns)
      @(posedge pclk);
    apb.drive_setup(write, address, data);
    @(posedge pclk);
    apb.drive_access();
    if (release_ns > $realtime)
      #(release_ns - $realtime);
    rst_n = 1'b1;
    apb.await_answer(read_data, error, result);
  endtask

  // APB accesses

  // One process serves every access, so that each call is only a request
  typedef enum int {OP_PLAIN, OP_ANY, OP_WRITE, OP_READ, OP_CHECK, OP_ERROR} apb_op_t;
  apb_op_t op_kind;
  bit op_pending = 1'b0;
  logic op_write;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_expected;
  logic [31:0] op_read_data;
  logic op_error;
  apb_result_t op_result;

  initial begin
    forever begin
      wait (op_pending);
      apb.transfer(op_write, op_address, op_data, op_read_data, op_error, op_result);
      if (op_kind != OP_PLAIN && op_result == APB_TIMEOUT)
        fail($sformatf("APB %s of %h got no pready", op_write ? "write" : "read", op_address));
      else if (op_kind != OP_PLAIN && op_result == APB_ABORTED)
        fail($sformatf("APB %s of %h aborted by presetn", op_write ? "write" : "read", op_address));
      else if ((op_kind == OP_WRITE || op_kind == OP_READ || op_kind == OP_CHECK) && op_error)
        fail($sformatf("APB %s of %h ended with PSLVERR", op_write ? "write" : "read", op_address));
      else if (op_kind == OP_CHECK && op_read_data !== op_expected)
        fail($sformatf("APB read of %h: expected %h seen %h", op_address, op_expected, op_read_data));
      else if (op_kind == OP_ERROR && (!op_error || op_read_data !== 32'h0))
        fail($sformatf("APB %s of %h: expected PSLVERR and data 0, seen PSLVERR %b data %h",
                       op_write ? "write" : "read", op_address, op_error, op_read_data));
      op_pending = 1'b0;
    end
  end

  task automatic apb_op(input apb_op_t kind, input logic write, input logic [15:0] address,
                        input logic [31:0] data, input logic [31:0] expected);
    op_kind = kind;
    op_write = write;
    op_address = address;
    op_data = data;
    op_expected = expected;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic apb_request(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error, output apb_result_t result);
    apb_op(OP_PLAIN, write, address, data, 32'h0);
    read_data = op_read_data;
    error = op_error;
    result = op_result;
  endtask

  // Any access; a missing answer fails
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    apb_op(OP_ANY, write, address, data, 32'h0);
    read_data = op_read_data;
    error = op_error;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_op(OP_WRITE, 1'b1, address, data, 32'h0);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_op(OP_READ, 1'b0, address, 32'h0, 32'h0);
    data = op_read_data;
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected);
    apb_op(OP_CHECK, 1'b0, address, 32'h0, expected);
  endtask

  task automatic apb_expect_error(input logic write, input logic [15:0] address, input logic [31:0] data);
    apb_op(OP_ERROR, write, address, data, 32'h0);
  endtask

  // At the rated clocks, an access that starts more than three pclk cycles after rst_n rises
  // completes normally
  task automatic check_core_answers(input real release_ns);
    while ($realtime < release_ns + real'(CORE_RESET_SEEN_PCLK) * PCLK_PERIOD_NS)
      @(posedge pclk);
    apb_check(ID, ID_VALUE);
  endtask

  // Poll until the core answers without PSLVERR
  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(1'b0, ID, 32'h0, data, error);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID after reset: expected %h seen %h", ID_VALUE, data));
        return;
      end
      if (data !== 32'h0)
        fail($sformatf("PSLVERR with data %h during core reset", data));
    end
    fail("core never answered after rst_n");
  endtask

  function automatic logic [31:0] lane_window(int lane);
    return 32'h1000 * lane;
  endfunction

  function automatic bit is_map_address(logic [15:0] address);
    return address >= GAIN && (address[11:0] < 12'h400 || address[11:0] >= 12'h800);
  endfunction

  // Apply the case's writes; CTRL goes last, limited to lane_mask
  task automatic apply_config(input logic [31:0] lane_mask, input bit skip_maps);
    int writes;
    logic [31:0] control;
    control = '0;
    writes = 0;
    for (int i = 0; i < config_count; i++) begin
      logic [15:0] address;
      address = config_lines[i][47:32];
      if (address == CTRL)
        control = config_lines[i][31:0];
      else if (!(skip_maps && is_map_address(address))) begin
        apb_write(address, config_lines[i][31:0]);
        writes++;
      end
    end
    apb_write(CTRL, control & lane_mask);
    $display("config of %s applied: %0d writes, CTRL %h", case_name, writes + 1, control & lane_mask);
  endtask

  function automatic logic [31:0] config_value(logic [15:0] address);
    for (int i = 0; i < config_count; i++)
      if (config_lines[i][47:32] == address)
        return config_lines[i][31:0];
    return 32'h0;
  endfunction

  function automatic logic [31:0] config_control();
    return config_value(CTRL);
  endfunction

  // Traffic

  function automatic bit lane_done(int lane);
    return next_hit[lane] >= hit_total[lane] && check_event[lane] >= event_total[lane];
  endfunction

  function automatic bit all_done();
    for (int lane = 0; lane < lane_count; lane++)
      if (active_lanes[lane] && !lane_done(lane))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int progress_sum();
    int sum;
    sum = 0;
    for (int lane = 0; lane < lane_count; lane++)
      sum += hits_accepted[lane] + words_checked[lane] + words_skipped[lane];
    return sum;
  endfunction

  task automatic start_feed(input logic [31:0] lane_mask);
    for (int lane = 0; lane < lane_count; lane++)
      feed_on[lane] = lane_mask[lane];
  endtask

  task automatic report_lanes(input string phase);
    for (int lane = 0; lane < lane_count; lane++)
      $display("%s lane %0d: hits %0d of %0d, events checked %0d, skipped %0d, lost at intake %0d, words checked %0d, skipped %0d of %0d",
               phase, lane, hits_accepted[lane], hit_total[lane], events_checked[lane], events_skipped[lane],
               events_lost[lane], words_checked[lane], words_skipped[lane], word_total[lane]);
  endtask

  // Wait until every hit is in and every expected word is out
  task automatic wait_all_done(input string phase);
    int last_progress;
    int still_cycles;
    last_progress = -1;
    still_cycles = 0;
    while (!all_done()) begin
      @(posedge clk);
      if (progress_sum() != last_progress) begin
        last_progress = progress_sum();
        still_cycles = 0;
      end else if (++still_cycles > STALL_LIMIT_CYCLES) begin
        report_lanes(phase);
        fail($sformatf("%s: no progress for %0d cycles", phase, STALL_LIMIT_CYCLES));
        return;
      end
    end
    repeat (20) @(posedge clk);
    report_lanes(phase);
  endtask

  // Compare EVENTS and DROPS with the case's counts
  task automatic check_counts();
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_check(EVENTS + 16'(4 * lane), count_words[lane]);
      apb_check(DROPS + 16'(4 * lane), count_words[LANES+lane]);
      if (count_words[lane] != 32'(events_since_reset[lane]))
        fail($sformatf("lane %0d: counts.hex gives %0d events, the hits close %0d",
                       lane, count_words[lane], events_since_reset[lane]));
    end
    begin
      int closed [LANES];
      foreach (closed[lane])
        closed[lane] = int'(count_words[lane]);
      $display("counts checked: EVENTS%s", lane_values(closed));
    end
  endtask

  task automatic check_events_counter();
    for (int lane = 0; lane < lane_count; lane++)
      apb_check(EVENTS + 16'(4 * lane), 32'(events_since_reset[lane]));
  endtask

  // Wait until the lanes in lane_mask show idle
  task automatic wait_idle(input logic [31:0] lane_mask);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      apb_read(STATUS, status);
      if ((status & lane_mask) == lane_mask)
        return;
    end
    fail($sformatf("lanes %h never showed idle", lane_mask));
  endtask

  // Start of every run

  task automatic power_on();
    string order;
    out_ready = 1'b0;
    hit_valid = '0;
    hit_data = '0;
    clear_case();
    if ($value$plusargs("start=%s", order)) begin
      minimum_reset_start(order);
      return;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESETN_MIN_NS + 10.0);
    pclk_edge_offset();
    presetn = 1'b1;
    clk_edge_offset();
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    clk_checks_on = 1'b1;
    pclk_checks_on = 1'b1;
    wait_core_ready();
  endtask

  // Start from the registers' own state, with each reset at its minimum length. The order is
  // rst_n alone then presetn alone, presetn alone then rst_n alone, or both from time 0.
  task automatic minimum_reset_start(input string order);
    logic [31:0] read_data;
    logic error;
    apb_result_t result;
    real release_ns;
    if (!(order inside {"rst_n", "presetn", "both"})) begin
      fail({"unknown start ", order});
      end_run();
    end
    rst_n = order == "presetn";
    presetn = order == "rst_n";
    if (order != "presetn") begin
      fork
        begin
          #(RST_N_MIN_NS - 0.5);
          if (irq !== 1'b0)
            fail("irq still high at the end of the minimum rst_n");
        end
      join_none
    end

    // rst_n alone: the lanes stay disabled and nothing leaves while the bridge keeps its start state
    if (order == "rst_n") begin
      $display("phase start: rst_n alone for %0.0f ns", RST_N_MIN_NS);
      #(RST_N_MIN_NS);
      rst_n = 1'b1;
      repeat (4) @(posedge pclk);
      clk_checks_on = 1'b1;
      repeat (40) begin
        @(negedge clk);
        if (hit_ready !== '0 || out_valid !== 1'b0)
          fail($sformatf("after rst_n alone: hit_ready %b out_valid %b", hit_ready, out_valid));
      end
      $display("phase start: presetn alone for %0.0f ns", PRESETN_MIN_NS);
      pclk_edge_offset();
      release_ns = $realtime + PRESETN_MIN_NS;
      presetn = 1'b0;
      pclk_checks_on = 1'b1;
      release_apb_with_access(release_ns, 1'b0, ID, 32'h0, read_data, error, result);
      if (result != APB_DONE || error || read_data !== ID_VALUE)
        fail($sformatf("access in the first cycle after presetn: result %0d PSLVERR %b data %h", result, error,
                       read_data));
    end

    // presetn alone: the bridge answers nothing unasked while the core runs from its start state
    if (order == "presetn") begin
      $display("phase start: presetn alone for %0.0f ns", PRESETN_MIN_NS);
      @(posedge pclk);
      pclk_checks_on = 1'b1;
      #(PRESETN_MIN_NS - $realtime);
      presetn = 1'b1;
      repeat (10) @(posedge pclk);
      $display("phase start: rst_n alone for %0.0f ns", RST_N_MIN_NS);
      clk_edge_offset();
      release_ns = $realtime + RST_N_MIN_NS;
      assert_core_reset();
      fork
        begin
          #(RST_N_MIN_NS - 0.5);
          if (irq !== 1'b0)
            fail("irq still high at the end of the minimum rst_n");
        end
      join_none
      release_core_with_access(release_ns, 1'b0, ID, 32'h0, read_data, error, result);
      if (result != APB_DONE)
        fail("access in the first cycle after rst_n got no answer");
      else if (error ? read_data !== 32'h0 : read_data !== ID_VALUE)
        fail($sformatf("access after rst_n: PSLVERR %b data %h", error, read_data));
      check_core_answers(release_ns);
    end

    // both from time 0, rst_n released first
    if (order == "both") begin
      $display("phase start: rst_n for %0.0f ns and presetn for %0.0f ns together", RST_N_MIN_NS, PRESETN_MIN_NS);
      @(posedge pclk);
      pclk_checks_on = 1'b1;
      #(RST_N_MIN_NS - $realtime);
      rst_n = 1'b1;
      release_apb_with_access(PRESETN_MIN_NS, 1'b0, ID, 32'h0, read_data, error, result);
      if (result != APB_DONE || error || read_data !== ID_VALUE)
        fail($sformatf("access in the first cycle after presetn: result %0d PSLVERR %b data %h", result, error,
                       read_data));
    end

    clk_checks_on = 1'b1;
    pclk_checks_on = 1'b1;
    wait_core_ready();
  endtask

  // Runs

  // Workload: back-to-back 16-hit events on every lane, out_ready high
  task automatic run_workload();
    real slowest;
    int slowest_lane;
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    $display("phase workload: feeding every lane back to back");
    for (int lane = 0; lane < lane_count; lane++)
      lane_ready_low[lane] = 0;
    start_feed(ALL_LANES);
    wait_all_done("workload");
    begin
      int low_cycles [LANES];
      foreach (low_cycles[lane])
        low_cycles[lane] = int'(lane_ready_low[lane]);
      $display("hit_ready low while a hit was offered:%s cycles", lane_values(low_cycles));
    end
    $display("%0d words left in %0d cycles from the first to the last", words_out, last_out_cycle - first_out_cycle + 1);
    check_counts();

    // mean cycles between closures after the pipeline is full
    slowest = 0.0;
    slowest_lane = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      int first;
      int last;
      int closures;
      first = -1;
      last = -1;
      closures = 0;
      for (int e = 0; e < event_total[lane]; e++) begin
        if (word_count_of(lane, e) == 0)
          continue;
        closures++;
        if (closures == 9)
          first = e;
        last = e;
      end
      if (first < 0 || last <= first) begin
        fail($sformatf("lane %0d has too few events with interactions for the figure", lane));
        continue;
      end
      begin
        real mean;
        mean = real'(close_cycle[lane*MAX_EVENTS+last] - close_cycle[lane*MAX_EVENTS+first]) / real'(closures - 9);
        $display("lane %0d: %0d closures measured, %0.3f cycles per event", lane, closures - 9, mean);
        if (mean > slowest) begin
          slowest = mean;
          slowest_lane = lane;
        end
      end
    end
    $display("FIGURE cycles_per_event %0.3f", slowest);
    if (slowest > CYCLES_PER_EVENT_LIMIT)
      fail($sformatf("lane %0d closes an event every %0.3f cycles, limit %0.1f", slowest_lane, slowest,
                     CYCLES_PER_EVENT_LIMIT));
  endtask

  // Random gaps on the hits and single-cycle drops of out_ready
  task automatic run_random();
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    ready_mode = READY_DROPS;
    gap_percent = 30;
    $display("phase random: hits with 30%% gaps, out_ready with single-cycle drops");
    start_feed(ALL_LANES);
    wait_all_done("random");
    check_counts();
    $display("out_ready low in %0d cycles", ready_low_cycles);
  endtask

  // Full input rate, then out_ready low for several thousand cycles
  task automatic run_full_rate();
    int third;
    load_case(case_list);
    extend_case(180);
    apply_config(ALL_LANES, 1'b0);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    $display("phase full rate: every lane back to back");
    start_feed(ALL_LANES);
    third = event_total[0] / 3;
    while (events_accepted[0] < third)
      @(posedge clk);
    $display("phase stall: out_ready low for 5000 cycles after %0d events of lane 0", third);
    hit_ready_low_cycles = 0;
    ready_mode = READY_LOW;
    repeat (5000) @(posedge clk);
    $display("hit_ready held low in %0d lane cycles of the stall", hit_ready_low_cycles);
    if (hit_ready_low_cycles == 0)
      fail("hit_ready never fell during the stall");

    // the FIFO and every staging buffer fill before the intake stops
    begin
      int held;
      held = 0;
      for (int lane = 0; lane < lane_count; lane++)
        held += word_start[lane*(MAX_EVENTS+1)+source_event[lane]] - check_word[lane];
      $display("interactions of accepted events held at the end of the stall: %0d", held);
      if (held < FIFO_WORDS + STAGE_WORDS * LANES)
        fail($sformatf("the block stopped its intake holding %0d interactions, less than the FIFO and staging buffers (%0d)",
                       held, FIFO_WORDS + STAGE_WORDS * LANES));
    end
    ready_mode = READY_HIGH;
    wait_all_done("full rate");
    check_counts();
  endtask

  // Disable a lane at each cycle of an event, then a map write once it is idle
  task automatic run_disable();
    int steps;
    int map_errors;
    logic [31:0] control;
    load_case(case_list);
    extend_case(100);
    apply_config(ALL_LANES, 1'b0);
    control = config_control();
    ready_mode = READY_TOGGLE;
    gap_percent = 0;
    $display("phase disable: out_ready toggling, lane disabled at each cycle of an event");
    start_feed(ALL_LANES);
    steps = 0;
    map_errors = 0;
    for (int step = 0; step < 80; step++) begin
      int lane;
      int delay;
      int start_event;
      int word_index;
      logic [15:0] map_address;
      logic [31:0] original;
      logic [31:0] poison;
      logic [31:0] read_data;
      logic error;
      lane = step % LANES;
      delay = step / LANES;
      if (source_event[lane] + 4 >= event_total[lane])
        break;
      // first hit of the next event to start, then delay
      start_event = source_event[lane];
      if (next_hit[lane] != hit_start[lane*(MAX_EVENTS+1)+start_event])
        start_event++;
      for (int other = 0; other < lane_count; other++)
        if (other == lane)
          feed_limit[other] = start_event + 1;
        else if (step % 2 == 0)
          feed_limit[other] = source_event[other] + 1;
      while (next_hit[lane] <= hit_start[lane*(MAX_EVENTS+1)+start_event] && !lane_done(lane))
        @(posedge clk);
      repeat (delay) @(posedge clk);
      apb_write(CTRL, control & ~(32'd1 << lane));

      // gain-map word of the lane's last accepted event with interactions
      word_index = word_start[lane*(MAX_EVENTS+1)+source_event[lane]];
      map_address = PAIRMAP + 16'(lane_window(lane));
      if (word_index > 0) begin
        logic [63:0] word;
        word = expected_words[lane*MAX_WORDS+word_index-1];
        map_address = PAIRMAP + 16'(lane_window(lane)) + 16'(4 * (int'(word[59:55]) * 16 + int'(word[54:51])));
      end
      original = config_value(map_address);
      poison = original ^ 32'h0155_0155;

      // poison writes until one is taken, which must find the lane idle
      for (int attempt = 0; attempt < 200; attempt++) begin
        apb_access(1'b1, map_address, poison, read_data, error);
        if (!error)
          break;
        map_errors++;
      end
      if (error)
        fail($sformatf("lane %0d: map write never taken after disable", lane));
      begin
        logic [31:0] status;
        apb_read(STATUS, status);
        if (!status[lane])
          fail($sformatf("lane %0d: map write taken while STATUS %h shows it busy", lane, status));
      end
      if (next_hit[lane] != hit_start[lane*(MAX_EVENTS+1)+source_event[lane]])
        fail($sformatf("lane %0d: intake stopped inside event %0d", lane, source_event[lane]));
      if (check_word[lane] != word_start[lane*(MAX_EVENTS+1)+source_event[lane]])
        fail($sformatf("lane %0d idle with %0d words of accepted events not out", lane,
                       word_start[lane*(MAX_EVENTS+1)+source_event[lane]] - check_word[lane]));
      apb_check(map_address, poison);
      apb_write(map_address, original);
      apb_check(map_address, original);
      apb_write(CTRL, control);
      steps++;
    end
    $display("disable steps %0d, map writes refused while draining %0d", steps, map_errors);
    if (steps < 4 * 20)
      fail($sformatf("only %0d disable steps; the case needs more events", steps));
    disable_empty_lane(control);
    for (int lane = 0; lane < lane_count; lane++)
      feed_limit[lane] = MAX_EVENTS;
    ready_mode = READY_DROPS;
    wait_all_done("disable");
    check_counts();
  endtask

  // Disable an empty lane while an event starts in the cycles around the arrival of the write.
  // A hit taken in the cycle after the disable arrives opens an event that the lane must finish,
  // so the hits that follow it must all be taken. The write reaches the lane 9 to 11 clk cycles
  // after its transfer starts, which the delays of 6 to 10 cycles straddle.
  task automatic disable_empty_lane(input logic [31:0] control);
    int steps;
    int started;
    steps = 0;
    started = 0;
    for (int lane = 0; lane < lane_count; lane++)
      feed_limit[lane] = source_event[lane];
    $display("phase disable of an empty lane with an event starting at each cycle of the write");
    for (int step = 0; step < 20 * LANES; step++) begin
      int lane;
      int first_hit;
      lane = step % LANES;
      if (source_event[lane] + 2 >= event_total[lane])
        break;

      // drain the lane, credits included
      while (check_event[lane] < source_event[lane] || next_hit[lane] != hit_start[lane*(MAX_EVENTS+1)+source_event[lane]])
        @(posedge clk);
      repeat (40) @(posedge clk);

      first_hit = next_hit[lane];
      fork_lane = lane;
      fork_delay = 6 + (step / LANES) % 5;
      fork_target = source_event[lane] + 1;
      fork
        begin
          repeat (fork_delay) @(posedge clk);
          feed_limit[fork_lane] = fork_target;
        end
      join_none
      apb_write(CTRL, control & ~(32'd1 << lane));
      wait_idle(32'd1 << lane);
      if (next_hit[lane] != hit_start[lane*(MAX_EVENTS+1)+source_event[lane]])
        fail($sformatf("lane %0d: idle inside event %0d", lane, source_event[lane]));
      if (check_word[lane] != word_start[lane*(MAX_EVENTS+1)+source_event[lane]])
        fail($sformatf("lane %0d idle with %0d words of accepted events not out", lane,
                       word_start[lane*(MAX_EVENTS+1)+source_event[lane]] - check_word[lane]));
      if (next_hit[lane] != first_hit)
        started++;
      apb_write(CTRL, control);
      while (source_event[lane] < fork_target)
        @(posedge clk);
      steps++;
    end
    $display("empty-lane disable steps %0d, event taken before the disable in %0d", steps, started);
    if (started == 0 || started == steps)
      fail("the event start never crossed the disable");
  endtask

  // Read back every map word and depth entry written by the map phase
  task automatic check_maps();
    int map_words;
    map_words = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int w = 0; w < 256; w++)
        if (map_word_used(lane, w)) begin
          apb_check(GAIN + 16'(lane_window(lane)) + 16'(4 * w), map_pattern(lane, 0, w));
          map_words++;
        end
      for (int d = 0; d < 64; d++) begin
        apb_check(DEPTH + 16'(lane_window(lane)) + 16'(4 * d), map_pattern(lane, 1, d) & 32'hFFFF);
        map_words++;
      end
      for (int w = 0; w < 512; w++)
        if (map_word_used(lane, w)) begin
          apb_check(PAIRMAP + 16'(lane_window(lane)) + 16'(4 * w), map_pattern(lane, 2, w));
          map_words++;
        end
    end
    $display("maps read back: %0d words", map_words);
  endtask

  // Read one word of a lane window written by the map phase; gaps in the window must refuse
  task automatic check_map_word(input int lane, input logic [15:0] offset);
    logic [15:0] address;
    address = 16'h4000 + 16'(lane_window(lane)) + offset;
    if (offset < 16'h0400 && !map_word_used(lane, int'(offset[9:2])))
      return;
    if (offset >= 16'h0800 && !map_word_used(lane, int'(offset[10:2])))
      return;
    if (offset < 16'h0400)
      apb_check(address, map_pattern(lane, 0, int'(offset[9:2])));
    else if (offset < 16'h0500)
      apb_check(address, map_pattern(lane, 1, int'(offset[7:2])) & 32'hFFFF);
    else if (offset < 16'h0800)
      apb_expect_error(1'b0, address, 32'h0);
    else
      apb_check(address, map_pattern(lane, 2, int'(offset[10:2])));
  endtask

  // Register map, map load and readback, PSLVERR cases
  task automatic run_registers();
    logic [31:0] data;
    $display("phase reset values");
    apb_check(ID, ID_VALUE);
    apb_check(CTRL, 32'h0);
    apb_check(STATUS, ALL_LANES);
    apb_check(WINDOW, WINDOW_RESET);
    apb_check(IRQ_STATUS, 32'h0);
    apb_check(IRQ_MASK, 32'h0);
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_check(DROPS + 16'(4 * lane), 32'h0);
      apb_check(EVENTS + 16'(4 * lane), 32'h0);
      for (int d = 0; d < 64; d += 9)
        apb_check(DEPTH + 16'(lane_window(lane)) + 16'(4 * d), DEPTH_RESET);
    end

    $display("phase register fields");
    apb_write(WINDOW, 32'hFFFF_FFFF);
    apb_check(WINDOW, 32'h0FFF_0FFF);
    apb_write(WINDOW, 32'h0123_0456);
    apb_check(WINDOW, 32'h0123_0456);
    apb_write(IRQ_MASK, 32'hFFFF_FFFF);
    apb_check(IRQ_MASK, ALL_LANES);
    apb_write(IRQ_MASK, 32'h0);
    apb_check(IRQ_MASK, 32'h0);
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_check(CTRL, ALL_LANES);
    apb_write(CTRL, 32'h0);
    apb_check(CTRL, 32'h0);
    wait_idle(ALL_LANES);
    apb_write(ID, 32'h0);
    apb_check(ID, ID_VALUE);
    apb_write(STATUS, 32'h0);
    apb_check(STATUS, ALL_LANES);
    apb_write(EVENTS, 32'h1234);
    apb_check(EVENTS, 32'h0);
    apb_write(DROPS, 32'h1234);
    apb_check(DROPS, 32'h0);

    $display("phase unmapped addresses");
    foreach (unmapped_addresses[i]) begin
      apb_expect_error(1'b0, unmapped_addresses[i], 32'h0);
      apb_expect_error(1'b1, unmapped_addresses[i], 32'hA5A5_5A5A);
    end
    apb_check(ID, ID_VALUE);
    foreach (aliasing_addresses[i])
      apb_expect_error(1'b1, aliasing_addresses[i], 32'hA5A5_5A5A);
    apb_check(CTRL, 32'h0);
    apb_check(WINDOW, 32'h0123_0456);
    apb_check(IRQ_MASK, 32'h0);

    $display("phase map load and readback: every depth entry, every map word of lane 0, a sample of the others");
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int w = 0; w < 256; w++)
        if (map_word_used(lane, w))
          apb_write(GAIN + 16'(lane_window(lane)) + 16'(4 * w), map_pattern(lane, 0, w));
      for (int d = 0; d < 64; d++)
        apb_write(DEPTH + 16'(lane_window(lane)) + 16'(4 * d), map_pattern(lane, 1, d));
      for (int w = 0; w < 512; w++)
        if (map_word_used(lane, w))
          apb_write(PAIRMAP + 16'(lane_window(lane)) + 16'(4 * w), map_pattern(lane, 2, w));
    end
    check_maps();

    $display("phase absent lane: the window of lane %0d and every address above it", LANES);
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      logic [15:0] address;
      address = 16'h4000 + 16'(lane_window(LANES)) + (16'd1 << bit_index);
      apb_expect_error(1'b1, address, 32'hFFFF_FFFF);
      apb_expect_error(1'b0, address, 32'h0);
    end
    foreach (absent_lane_offsets[i]) begin
      for (int lane = LANES; lane < 12; lane++) begin
        logic [15:0] address;
        address = 16'h4000 + 16'(lane_window(lane)) + absent_lane_offsets[i];
        apb_expect_error(1'b1, address, ~map_pattern(0, 0, i));
        apb_expect_error(1'b0, address, 32'h0);
      end
    end
    apb_check(CTRL, 32'h0);
    apb_check(WINDOW, 32'h0123_0456);
    apb_check(IRQ_MASK, 32'h0);

    // the same offsets in the present lanes keep their words
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int bit_index = 2; bit_index < 12; bit_index++)
        check_map_word(lane, 16'd1 << bit_index);
      foreach (absent_lane_offsets[i])
        check_map_word(lane, absent_lane_offsets[i]);
    end

    $display("phase traffic with map accesses to running lanes");
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    ready_mode = READY_DROPS;
    gap_percent = 10;
    start_feed(ALL_LANES);
    while (events_accepted[0] < 1)
      @(posedge clk);
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_expect_error(1'b1, loaded_address(lane, GAIN), 32'h0000_0001);
      apb_expect_error(1'b1, loaded_address(lane, DEPTH), 32'h0000_0001);
      apb_expect_error(1'b1, loaded_address(lane, PAIRMAP), 32'h0000_0001);
      apb_expect_error(1'b0, loaded_address(lane, GAIN), 32'h0);
      apb_expect_error(1'b0, loaded_address(lane, DEPTH), 32'h0);
      apb_expect_error(1'b0, loaded_address(lane, PAIRMAP), 32'h0);
    end
    wait_all_done("registers");
    check_counts();
    apb_write(CTRL, 32'h0);
    wait_idle(ALL_LANES);
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_check(loaded_address(lane, GAIN), config_value(loaded_address(lane, GAIN)));
      apb_check(loaded_address(lane, DEPTH), config_value(loaded_address(lane, DEPTH)) & 32'hFFFF);
      apb_check(loaded_address(lane, PAIRMAP), config_value(loaded_address(lane, PAIRMAP)));
    end

    $display("phase accesses during rst_n");
    clk_edge_offset();
    assert_core_reset();
    repeat (4) @(posedge pclk);
    apb_expect_error(1'b1, WINDOW, 32'h0000_0001);
    apb_expect_error(1'b1, CTRL, ALL_LANES);
    apb_expect_error(1'b1, loaded_address(0, PAIRMAP), 32'h0000_0001);
    apb_expect_error(1'b0, ID, 32'h0);
    apb_expect_error(1'b0, STATUS, 32'h0);
    if (apb.last_wait_cycles > 2)
      fail($sformatf("access during rst_n took %0d cycles to end", apb.last_wait_cycles));
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
    wait_core_ready();
    apb_check(WINDOW, WINDOW_RESET);
    apb_check(CTRL, 32'h0);
    apb_check(STATUS, ALL_LANES);
    apb_check(loaded_address(0, PAIRMAP), config_value(loaded_address(0, PAIRMAP)));
    apb_check(loaded_address(0, GAIN), config_value(loaded_address(0, GAIN)));
    apb_check(DEPTH + 16'(4 * 63), DEPTH_RESET);
    apb_check(EVENTS, 32'h0);
  endtask

  // Directed cases one after another, each from a fresh rst_n
  task automatic run_directed();
    string_queue_t names;
    names = split_names(case_list);
    foreach (names[n]) begin
      if (n > 0) begin
        pulse_core_reset(RST_N_MIN_NS);
        wait_core_ready();
      end
      $display("phase case %s", names[n]);
      load_case(names[n]);
      apply_config(ALL_LANES, 1'b0);
      ready_mode = READY_DROPS;
      gap_percent = 5;
      start_feed(ALL_LANES);
      wait_all_done(names[n]);
      check_counts();
    end
  endtask

  // Latency from the last hit of an event to its first word, one lane active
  task automatic run_latency();
    int measured;
    longint worst;
    longint total;
    load_case(case_list);
    apply_config(32'h1, 1'b0);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    measured = 0;
    worst = 0;
    total = 0;
    $display("phase latency: lane 0 alone, one event at a time");
    active_lanes = 'b1;
    feed_on[0] = 1'b1;
    for (int e = 0; e < event_total[0] && measured < 24; e++) begin
      int start_cycle;
      feed_limit[0] = e + 1;
      start_cycle = int'(cycle);
      while (!(source_event[0] > e && check_event[0] > e)) begin
        @(posedge clk);
        if (int'(cycle) - start_cycle > STALL_LIMIT_CYCLES) begin
          fail($sformatf("latency: event %0d never left", e));
          return;
        end
      end
      if (word_count_of(0, e) > 0 && end_hit_kept(0, e)) begin
        longint latency;
        latency = first_word_cycle[e] - event_end_cycle[e];
        if (close_cycle[e] - first_word_cycle[e] != longint'(word_count_of(0, e) - 1))
          fail($sformatf("event %0d: %0d words over %0d cycles", e, word_count_of(0, e),
                         close_cycle[e] - first_word_cycle[e] + 1));
        measured++;
        total += latency;
        if (latency > worst)
          worst = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("event %0d: first word %0d cycles after its last hit, limit %0d", e, latency, LATENCY_LIMIT));
      end
      repeat (8) @(posedge clk);
    end
    if (measured == 0)
      fail("latency: no event with interactions");
    else
      $display("latency over %0d events: mean %0.2f, worst %0d cycles, limit %0d",
               measured, real'(total) / real'(measured), worst, LATENCY_LIMIT);
    $display("FIGURE latency_cycles %0d", worst);
    feed_limit[0] = MAX_EVENTS;
    wait_all_done("latency");
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] control;
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    control = config_control();
    ready_mode = READY_DROPS;
    gap_percent = 10;
    start_feed(ALL_LANES);
    for (int pulse = 0; pulse < 6; pulse++) begin
      logic [31:0] read_data;
      logic error;
      apb_result_t result;
      real release_ns;
      repeat (300 + random_below(600)) @(posedge clk);
      if (all_done())
        break;
      $display("phase rst_n pulse %0d of %0.0f ns in traffic", pulse, RST_N_MIN_NS);
      clk_edge_offset();
      assert_core_reset();
      release_ns = $realtime + RST_N_MIN_NS;
      fork
        begin
          #(RST_N_MIN_NS - 0.5);
          if (irq !== 1'b0)
            fail("irq still high at the end of the minimum rst_n");
        end
      join_none
      release_core_with_access(release_ns, 1'b0, WINDOW, 32'h0, read_data, error, result);
      if (result != APB_DONE)
        fail("access in the first cycle after rst_n got no answer");
      else if (error ? read_data !== 32'h0 : read_data !== WINDOW_RESET)
        fail($sformatf("access after rst_n: PSLVERR %b data %h", error, read_data));
      check_core_answers(release_ns);
      apb_check(CTRL, 32'h0);
      apb_check(STATUS, ALL_LANES);
      apb_check(WINDOW, WINDOW_RESET);
      apb_check(DEPTH + 16'(4 * 5), DEPTH_RESET);
      apply_config(ALL_LANES, 1'b1);
      report_lanes("after reset");
    end
    wait_all_done("reset core");
    check_events_counter();
  endtask

  // rst_n asserted at random points of a clk cycle: in traffic while the status is polled, and
  // at each clk cycle of a map write. The RTL's own assertions judge the register inputs and the
  // map pins at every change; this test checks the answers and reads the written map back.
  task automatic run_reset_instant();
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    ready_mode = READY_DROPS;
    gap_percent = 10;
    start_feed(ALL_LANES);
    for (int pulse = 0; pulse < 6; pulse++) begin
      repeat (40 + random_below(120)) @(posedge clk);
      if (all_done())
        break;
      $display("phase rst_n at a random point while the status is polled, pulse %0d", pulse);
      fork
        begin
          for (int poll = 0; poll < 10; poll++) begin
            logic [31:0] data;
            logic error;
            logic [15:0] address;
            address = poll % 2 == 0 ? STATUS : EVENTS + 16'(4 * random_below(lane_count));
            apb_access(1'b0, address, 32'h0, data, error);
            if (error && data !== 32'h0)
              fail($sformatf("poll of %h: PSLVERR with data %h", address, data));
            if (!error && address == STATUS && data[31:LANES] !== '0)
              fail($sformatf("poll of STATUS: reserved bits set in %h", data));
          end
        end
        begin
          repeat (4 + random_below(20)) @(posedge pclk);
          clk_edge_offset();
          assert_core_reset();
          #(RST_N_MIN_NS);
          rst_n = 1'b1;
        end
      join
      wait_core_ready();
      apply_config(ALL_LANES, 1'b1);
    end
    wait_all_done("reset instant");
    check_events_counter();

    // One word of three maps, with rst_n at each of the first 16 clk cycles of its write
    apb_write(CTRL, 32'h0);
    wait_idle(ALL_LANES);
    for (int map = 0; map < 3; map++) begin
      int lane;
      int words;
      int word;
      logic [15:0] base;
      logic [15:0] address;
      logic [31:0] old_words [512];
      logic [31:0] seen;
      lane = map % lane_count;
      base = (map % 2 == 0 ? GAIN : PAIRMAP) + 16'(lane_window(lane));
      words = map % 2 == 0 ? 256 : 512;
      word = random_below(words);
      address = base + 16'(4 * word);
      for (int w = 0; w < words; w++)
        apb_read(base + 16'(4 * w), old_words[w]);
      for (int step = 0; step < 16; step++) begin
        logic [31:0] read_data;
        logic error;
        apb_result_t result;
        $display("phase rst_n at clk cycle %0d of a map write to %h, lane %0d", step, address, lane);
        fork_delay = step;
        fork
          begin
            @(posedge pclk);
            repeat (fork_delay + 1) @(posedge clk);
            #(0.5 + real'(random_below(80)) * clk_period_ns / 100.0);
            reset_assert_ns = $realtime;
            assert_core_reset();
          end
        join_none
        apb_request(1'b1, address, ~old_words[word] ^ 32'(step), read_data, error, result);
        if (result != APB_DONE)
          fail("map write cut by rst_n got no answer");
        else if (error && read_data !== 32'h0)
          fail($sformatf("map write cut by rst_n: PSLVERR with data %h", read_data));
        wait (rst_n == 1'b0);
        if (reset_assert_ns + RST_N_MIN_NS > $realtime)
          #(reset_assert_ns + RST_N_MIN_NS - $realtime);
        rst_n = 1'b1;
        wait_core_ready();
        apb_write(address, old_words[word]);
      end
      for (int w = 0; w < words; w++) begin
        apb_read(base + 16'(4 * w), seen);
        if (seen !== old_words[w])
          fail($sformatf("map word %h changed from %h to %h by writes to %h cut by rst_n",
                         base + 16'(4 * w), old_words[w], seen, address));
      end
      $display("map of lane %0d at %h read back after 16 cut writes to %h", lane, base, address);
    end
    apply_config(ALL_LANES, 1'b1);
  endtask

  // APB reset alone in mid-traffic and at each pclk cycle of a transfer
  task automatic run_reset_apb();
    logic [31:0] window_value;
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    window_value = config_value(WINDOW);
    mask_value = config_value(IRQ_MASK);
    ready_mode = READY_DROPS;
    gap_percent = 10;
    start_feed(ALL_LANES);
    for (int step = 0; step < 28; step++) begin
      logic write;
      int delay;
      write = step % 2 == 1;
      delay = step / 2;
      $display("phase presetn at pclk cycle %0d of a %s", delay, write ? "write" : "read");
      apb_reset_in_transfer(write, delay, window_value);
    end
    wait_all_done("reset apb");
    check_counts();
  endtask

  // One presetn pulse of minimum length, delay pclk cycles into an IRQ_MASK access
  task automatic apb_reset_in_transfer(input logic write, input int delay, input logic [31:0] window_value);
    logic [31:0] read_data;
    logic error;
    apb_result_t result;
    logic [31:0] old_mask;
    logic [31:0] new_mask;
    logic [31:0] seen;
    old_mask = mask_value;
    new_mask = write ? old_mask ^ ALL_LANES : old_mask;
    fork_delay = delay;
    fork
      begin
        repeat (fork_delay + 1) @(posedge pclk);
        #(1.0 + real'(random_below(90)) * 0.2);
        reset_assert_ns = $realtime;
        presetn = 1'b0;
      end
    join_none
    apb_request(write, IRQ_MASK, new_mask, read_data, error, result);
    if (result == APB_TIMEOUT)
      fail("IRQ_MASK access got no pready");
    if (result == APB_DONE && (error || (!write && read_data !== old_mask)))
      fail($sformatf("IRQ_MASK access before presetn: PSLVERR %b data %h", error, read_data));
    wait (presetn == 1'b0);
    #1;
    if (irq !== 1'b0)
      fail("irq not low during presetn");
    release_apb_with_access(reset_assert_ns + PRESETN_MIN_NS, 1'b0, ID, 32'h0, read_data, error, result);
    if (result != APB_DONE || error || read_data !== ID_VALUE)
      fail($sformatf("access in the first cycle after presetn: result %0d PSLVERR %b data %h",
                     result, error, read_data));
    apb_read(IRQ_MASK, seen);
    if (seen !== old_mask && seen !== new_mask)
      fail($sformatf("IRQ_MASK after a write cut by presetn: %h, neither %h nor %h", seen, old_mask, new_mask));
    mask_value = seen;
    apb_check(WINDOW, window_value);
    apb_check(CTRL, config_control());
    apb_check(ID, ID_VALUE);
  endtask

  // Test-mode release of presetn

  // With test_mode 1 the APB reset passes straight through, so the bridge leaves reset with
  // presetn. An access phase in the first pclk cycle after presetn rises, with the core still
  // in reset, must then end as soon as any later access during rst_n.
  task automatic release_apb_in_test_mode();
    logic [31:0] read_data;
    logic error;
    apb_result_t result;
    real access_ns;
    real release_ns;
    int first_wait;
    int later_wait;

    // drive the access phase, then raise presetn inside its first cycle
    @(posedge pclk);
    apb.drive_setup(1'b0, STATUS, 32'h0);
    @(posedge pclk);
    apb.drive_access();
    access_ns = $realtime;
    #(1.0 + real'(random_below(90)) * 0.2);
    release_ns = $realtime;
    presetn = 1'b1;
    apb.await_answer(read_data, error, result);
    first_wait = apb.last_wait_cycles;
    if (!(test_mode && !rst_n && release_ns - access_ns < PCLK_PERIOD_NS)) begin
      fail("test-mode release: the access phase missed the first cycle after presetn with the core in reset");
      return;
    end
    $display("test-mode release reached: access phase in the first pclk cycle after presetn, core in reset, %0d wait cycles",
             first_wait);
    if (result != APB_DONE || !error || read_data !== 32'h0)
      fail($sformatf("test-mode release: access during rst_n gave result %0d PSLVERR %b data %h",
                     result, error, read_data));

    // repeat the access once the bridge has long left reset
    repeat (4) @(posedge pclk);
    apb_expect_error(1'b0, STATUS, 32'h0);
    later_wait = apb.last_wait_cycles;
    $display("test-mode release: a later access during rst_n took %0d wait cycles", later_wait);
    if (first_wait != later_wait)
      fail($sformatf("test mode: the access after presetn took %0d wait cycles, a later one %0d, so presetn was not passed straight through",
                     first_wait, later_wait));
  endtask

  // rst_n at each clk cycle of a write, then both resets at minimum length, alone and together
  task automatic run_reset_both();
    logic [31:0] window_value;
    logic [31:0] control;

    // test_mode passes both resets straight through; both resets are asserted before it falls
    $display("phase test_mode: resets released with the synchronizers bypassed");
    assert_core_reset();
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    test_mode = 1'b1;
    release_apb_in_test_mode();
    clk_edge_offset();
    rst_n = 1'b1;
    wait_core_ready();
    apb_write(WINDOW, 32'h0055_0066);
    apb_check(WINDOW, 32'h0055_0066);
    apb_check(STATUS, ALL_LANES);
    clk_edge_offset();
    assert_core_reset();
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    test_mode = 1'b0;
    #(PCLK_PERIOD_NS);
    pclk_edge_offset();
    presetn = 1'b1;
    clk_edge_offset();
    rst_n = 1'b1;
    wait_core_ready();
    apb_check(WINDOW, WINDOW_RESET);

    // rst_n at each clk cycle of a WINDOW write
    for (int step = 0; step < 30; step++) begin
      logic [31:0] read_data;
      logic error;
      apb_result_t result;
      logic [31:0] seen;
      $display("phase rst_n at clk cycle %0d of a write", step);
      fork_delay = step;
      fork
        begin
          @(posedge pclk);
          repeat (fork_delay + 1) @(posedge clk);
          #(0.5 + real'(random_below(80)) * clk_period_ns / 100.0);
          reset_assert_ns = $realtime;
          assert_core_reset();
        end
      join_none
      apb_request(1'b1, WINDOW, 32'h0123_0456, read_data, error, result);
      if (result != APB_DONE)
        fail("WINDOW write interrupted by rst_n got no answer");
      else if (error && read_data !== 32'h0)
        fail($sformatf("PSLVERR with data %h", read_data));
      wait (rst_n == 1'b0);
      release_core_with_access(reset_assert_ns + RST_N_MIN_NS, 1'b0, ID, 32'h0, read_data, error, result);
      if (result != APB_DONE)
        fail("access in the first cycle after rst_n got no answer");
      else if (error ? read_data !== 32'h0 : read_data !== ID_VALUE)
        fail($sformatf("access after rst_n: PSLVERR %b data %h", error, read_data));
      check_core_answers(reset_assert_ns + RST_N_MIN_NS);
      apb_read(WINDOW, seen);
      if (seen !== WINDOW_RESET)
        fail($sformatf("WINDOW after a write cut by rst_n: %h, expected the reset value %h", seen, WINDOW_RESET));
      apb_write(WINDOW, WINDOW_RESET);
    end

    // both resets at minimum length, in either order of release
    load_case(case_list);
    apply_config(ALL_LANES, 1'b0);
    window_value = config_value(WINDOW);
    control = config_control();
    ready_mode = READY_DROPS;
    gap_percent = 10;
    start_feed(ALL_LANES);
    for (int step = 0; step < 6; step++) begin
      logic [31:0] read_data;
      logic error;
      apb_result_t result;
      real core_release_ns;
      real apb_release_ns;
      repeat (200 + random_below(400)) @(posedge clk);
      if (step % 2 == 0) begin
        $display("phase rst_n then presetn, rst_n released first, step %0d", step);
        clk_edge_offset();
        assert_core_reset();
        core_release_ns = $realtime + RST_N_MIN_NS;
        #(real'(random_below(300)) * 0.1);
        presetn = 1'b0;
        apb_release_ns = $realtime + PRESETN_MIN_NS;
        #(core_release_ns - $realtime);
        rst_n = 1'b1;
        release_apb_with_access(apb_release_ns, 1'b0, ID, 32'h0, read_data, error, result);
      end else begin
        $display("phase presetn then rst_n, presetn released first, step %0d", step);
        pclk_edge_offset();
        presetn = 1'b0;
        apb_release_ns = $realtime + PRESETN_MIN_NS;
        #(RST_N_MIN_NS + 10.0 + real'(random_below(900)) * 0.1);
        assert_core_reset();
        core_release_ns = $realtime + RST_N_MIN_NS;
        #(apb_release_ns - $realtime);
        presetn = 1'b1;
        release_core_with_access(core_release_ns, 1'b0, ID, 32'h0, read_data, error, result);
      end
      if (result != APB_DONE)
        fail("access in the first cycle after both resets got no answer");
      else if (error ? read_data !== 32'h0 : read_data !== ID_VALUE)
        fail($sformatf("access after both resets: PSLVERR %b data %h", error, read_data));
      check_core_answers(core_release_ns);
      apb_check(WINDOW, WINDOW_RESET);
      apb_check(CTRL, 32'h0);
      apply_config(ALL_LANES, 1'b1);
    end
    wait_all_done("reset both");
    check_events_counter();
  endtask

  // Interrupts from reserved-side hits
  task automatic run_irq();
    logic [31:0] data;
    int outcome_set;
    int outcome_clear;
    int accepted_before [LANES];
    clear_case();
    for (int lane = 0; lane < lane_count; lane++)
      for (int k = 0; k < 40; k++)
        add_reserved_event(lane, 1 + k % 3);
    apb_write(CTRL, ALL_LANES);
    ready_mode = READY_HIGH;

    $display("phase irq masked");
    for (int lane = 0; lane < lane_count; lane++) begin
      feed_limit[lane] = 1;
      feed_on[lane] = 1'b1;
      while (source_event[lane] < 1)
        @(posedge clk);
      repeat (10) @(posedge clk);
      apb_check(IRQ_STATUS, 32'((1 << (lane + 1)) - 1));
      apb_check(DROPS + 16'(4 * lane), 32'h0001_0000);
      if (irq !== 1'b0)
        fail("irq high with IRQ_MASK 0");
    end

    $display("phase irq follows the mask");
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_write(IRQ_MASK, 32'd1 << lane);
      repeat (8) @(posedge pclk);
      if (irq !== 1'b1)
        fail($sformatf("irq low with status and mask of lane %0d", lane));
    end
    apb_write(IRQ_MASK, 32'h0);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high after the mask is cleared");

    $display("phase write-1-to-clear");
    apb_write(IRQ_MASK, ALL_LANES);
    apb_write(IRQ_STATUS, 32'h0000_0005);
    apb_check(IRQ_STATUS, ALL_LANES & ~32'h0000_0005);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low with a lane still set");
    apb_write(IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(IRQ_STATUS, 32'h0);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high after every status bit is cleared");

    // a reserved hit taken after the clearing write has completed must leave the bit set
    $display("phase set against clear, hit swept across the clearing write");
    outcome_set = 0;
    outcome_clear = 0;
    for (int step = 0; step < 64; step++) begin
      int lane;
      longint done_cycle;
      longint hit_cycle;
      lane = step % LANES;
      fork_lane = lane;
      fork_delay = step;
      fork_target = source_event[lane] + 1;
      fork
        begin
          repeat (fork_delay) @(posedge clk);
          feed_limit[fork_lane] = fork_target;
        end
      join_none
      apb_write(IRQ_STATUS, 32'd1 << lane);
      done_cycle = cycle;
      while (source_event[lane] < fork_target)
        @(posedge clk);
      hit_cycle = accept_cycle[lane];
      repeat (12) @(posedge clk);
      apb_read(IRQ_STATUS, data);
      if (data[lane])
        outcome_set++;
      else
        outcome_clear++;
      if (!data[lane] && hit_cycle >= done_cycle)
        fail($sformatf("lane %0d: reserved hit at cycle %0d after the clear at %0d left IRQ_STATUS clear",
                       lane, hit_cycle, done_cycle));
      apb_write(IRQ_STATUS, ALL_LANES);
    end
    $display("set against clear: %0d left set, %0d cleared", outcome_set, outcome_clear);
    if (outcome_set == 0 || outcome_clear == 0)
      fail("the sweep never crossed the clearing write");

    $display("phase drop counters");
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_write(DROPS + 16'(4 * lane), 32'h0);
      apb_check(DROPS + 16'(4 * lane), 32'h0);
      accepted_before[lane] = next_hit[lane];
      feed_limit[lane] = MAX_EVENTS;
    end
    wait_all_done("irq");
    for (int lane = 0; lane < lane_count; lane++)
      apb_check(DROPS + 16'(4 * lane), {16'(hit_total[lane] - accepted_before[lane]), 16'h0});
    check_events_counter();

    // more than 65535 drops of each kind: anode hits over six, reserved-side hits, steering hits
    // over eight
    $display("phase drop counters saturate");
    for (int lane = 0; lane < lane_count; lane++) begin
      int side;
      int kept;
      side = lane % 3 == 0 ? 0 : lane % 3 == 1 ? 3 : 2;
      kept = side == 0 ? 6 : side == 2 ? 8 : 0;
      apb_write(DROPS + 16'(4 * lane), 32'h0);
      for (int e = 0; e < 4; e++)
        add_side_event(lane, side, kept + 16400);
      feed_limit[lane] = MAX_EVENTS;
    end
    wait_all_done("saturation");
    for (int lane = 0; lane < lane_count; lane++)
      apb_check(DROPS + 16'(4 * lane), lane % 3 == 0 ? 32'h0000_FFFF : 32'hFFFF_0000);
    check_events_counter();
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_write(DROPS + 16'(4 * lane), 32'h0);
      apb_check(DROPS + 16'(4 * lane), 32'h0);
    end
  endtask

  // WINDOW rewritten in traffic, between the case's value and its second one
  task automatic run_window_write();
    logic [31:0] first_value;
    load_case(case_list);
    load_rewrite();
    apply_config(ALL_LANES, 1'b0);
    first_value = config_value(WINDOW);
    window_check_on = 1'b1;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    $display("phase window writes: %0d writes in traffic, alternating %h and %h", WINDOW_WRITES,
             rewrite_value, first_value);
    start_feed(ALL_LANES);

    // space the writes by a step that is prime to the event period, so each lands at another phase
    for (int w = 0; w < WINDOW_WRITES; w++) begin
      repeat (120 + 7 * w) @(posedge clk);
      write_start_cycle[w] = cycle;
      apb_write(WINDOW, w % 2 == 0 ? rewrite_value : first_value);
      write_done_cycle[w] = cycle;
    end
    apb_check(WINDOW, WINDOW_WRITES % 2 == 0 ? first_value : rewrite_value);
    wait_all_done("window write");
    check_counts();
    check_window_switches();
    window_check_on = 1'b0;
  endtask

  // Every lane must switch once at each write. An event whose last hit was taken after a write
  // completed must use it, and one whose first word left before a write started must not.
  task automatic check_window_switches();
    int in_flight;
    int in_flight_new;
    int writes_hit;
    for (int lane = 0; lane < lane_count; lane++) begin
      int generation;
      generation = 0;
      for (int e = 0; e < event_total[lane]; e++) begin
        int lowest;
        int highest;
        if (int'(event_rewritten[lane*MAX_EVENTS+e]) != generation % 2)
          generation++;
        lowest = 0;
        highest = 0;
        for (int w = 0; w < WINDOW_WRITES; w++) begin
          if (write_done_cycle[w] < event_end_cycle[lane*MAX_EVENTS+e])
            lowest = w + 1;
          if (write_start_cycle[w] < first_word_cycle[lane*MAX_EVENTS+e])
            highest = w + 1;
        end
        if (generation < lowest || generation > highest)
          fail($sformatf("lane %0d event %0d (last hit at cycle %0d, first word at %0d) used the window of write %0d, allowed %0d to %0d",
                         lane, e, event_end_cycle[lane*MAX_EVENTS+e], first_word_cycle[lane*MAX_EVENTS+e],
                         generation, lowest, highest));
      end
      $display("lane %0d: %0d events, %0d window switches", lane, event_total[lane], generation);
      if (generation != WINDOW_WRITES)
        fail($sformatf("lane %0d switched windows %0d times for %0d writes", lane, generation, WINDOW_WRITES));
    end

    // events inside the lane for the whole write, whose window is free
    in_flight = 0;
    in_flight_new = 0;
    writes_hit = 0;
    for (int w = 0; w < WINDOW_WRITES; w++) begin
      int found;
      found = 0;
      for (int lane = 0; lane < lane_count; lane++)
        for (int e = 0; e < event_total[lane]; e++)
          if (event_end_cycle[lane*MAX_EVENTS+e] < write_start_cycle[w] && first_word_cycle[lane*MAX_EVENTS+e] > write_done_cycle[w]) begin
            found++;
            if (int'(event_rewritten[lane*MAX_EVENTS+e]) != w % 2)
              in_flight_new++;
          end
      in_flight += found;
      if (found > 0)
        writes_hit++;
    end
    $display("window writes with an event in a lane: %0d of %0d; %0d such events, %0d of them took the new window",
             writes_hit, WINDOW_WRITES, in_flight, in_flight_new);
    if (writes_hit != WINDOW_WRITES)
      fail("a window write found no event in a lane");
  endtask

  // Place of the clear among three drops on consecutive cycles, from the counts read afterwards,
  // or -1 where no place gives them
  localparam int DROP_DELAYS = 16;
  localparam int DROP_WRITE_LEAD = 7;
  localparam int DROP_ROUNDS = 2;
  string drop_places [4] = '{"with the first drop or before", "with the middle drop", "with the last drop",
                             "after the last drop"};
  bit write_open = 1'b0;

  function automatic int drop_place(bit strip_middle, int strip_count, int other_count);
    int middle;
    int outer;
    middle = strip_middle ? strip_count : other_count;
    outer = strip_middle ? other_count : strip_count;
    if (middle == 1 && outer == 2)
      return 0;
    if (middle == 1 && outer == 1)
      return 1;
    if (middle == 0 && outer == 1)
      return 2;
    if (middle == 0 && outer == 0)
      return 3;
    return -1;
  endfunction

  // Append an event of six anodes and six steering hits, all kept, then three dropped hits taken
  // on consecutive cycles: a hit of one count between two of the other
  task automatic add_drop_event(input int lane, input bit strip_middle);
    int first;
    first = hit_total[lane];
    for (int h = 0; h < 6; h++) begin
      hit_words[lane*MAX_HITS+first+2*h] = {1'b0, 2'd0, 5'(4 * h), 12'(300 + h), 12'(h)};
      hit_words[lane*MAX_HITS+first+2*h+1] = {1'b0, 2'd2, 5'(h), 12'(20 + h), 12'(h)};
    end
    for (int h = 0; h < 3; h++) begin
      bit strip_side;
      strip_side = strip_middle ? h == 1 : h != 1;
      hit_words[lane*MAX_HITS+first+12+h] = {h == 2, strip_side ? 2'd0 : 2'd3, 5'(25 + h), 12'(400 + h), 12'(h)};
    end
    event_words[lane*MAX_EVENTS+event_total[lane]] = {16'd15, 16'd0};
    hit_total[lane] += 15;
    event_total[lane]++;
    hit_start[lane*(MAX_EVENTS+1)+event_total[lane]] = hit_total[lane];
    word_start[lane*(MAX_EVENTS+1)+event_total[lane]] = word_total[lane];
  endtask

  // DROPS_L cleared while its counts are incremented, the dropped hits swept across the write.
  // With drops on three consecutive cycles, the counts read afterwards give the cycle of the
  // clear: with the first drop or before, with the middle one, with the last one, or after all.
  // In the last-drop trials the count incremented in the clearing cycle must read 1 and the
  // other 0, and in the middle-drop trials the middle count must read 1.
  task automatic run_drops_clear();
    int outcomes [2][4];
    logic [31:0] data;
    clear_case();
    for (int lane = 0; lane < lane_count; lane++)
      for (int trial = 0; trial < 2 * DROP_ROUNDS * DROP_DELAYS; trial++) begin
        add_side_event(lane, 0, 7);
        add_reserved_event(lane, 2);
        add_drop_event(lane, trial % 2 == 0);
      end
    apb_write(CTRL, ALL_LANES);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    foreach (outcomes[kind, place])
      outcomes[kind][place] = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      feed_limit[lane] = 0;
      feed_on[lane] = 1'b1;
    end

    $display("phase counts against their clearing write, the hits delayed 0 to %0d cycles, %0d rounds", DROP_DELAYS - 1,
             DROP_ROUNDS);
    for (int step = 0; step < 2 * DROP_ROUNDS * DROP_DELAYS * LANES; step++) begin
      int lane;
      bit strip_middle;
      int index;
      int strip_count;
      int other_count;
      int place;
      lane = step % LANES;
      strip_middle = (step / LANES) % 2 == 0;
      fork_delay = (step / (2 * LANES)) % DROP_DELAYS;

      // earlier drops, so that neither count is 0 before the clear
      feed_limit[lane] = source_event[lane] + 2;
      while (source_event[lane] < feed_limit[lane])
        @(posedge clk);
      repeat (8) @(posedge clk);

      // The write starts on a pclk edge, so the feed is delayed in clk cycles from the same edge.
      // Delaying the write instead would move its clear in steps of two clk cycles.
      index = source_event[lane];
      fork_lane = lane;
      write_open = 1'b1;
      @(posedge pclk);
      fork
        begin
          repeat (DROP_WRITE_LEAD) @(posedge pclk);
          apb_write(DROPS + 16'(4 * fork_lane), 32'h0);
          write_open = 1'b0;
        end
      join_none
      repeat (fork_delay) @(posedge clk);
      feed_limit[lane] = index + 1;
      while (source_event[lane] <= index || write_open)
        @(posedge clk);
      repeat (8) @(posedge clk);
      if (event_end_cycle[lane*MAX_EVENTS+index] - event_start_cycle[lane*MAX_EVENTS+index] != 14)
        fail($sformatf("lane %0d: the 15 hits of a drop trial took %0d cycles", lane,
                       event_end_cycle[lane*MAX_EVENTS+index] - event_start_cycle[lane*MAX_EVENTS+index] + 1));

      apb_read(DROPS + 16'(4 * lane), data);
      strip_count = int'(data[15:0]);
      other_count = int'(data[31:16]);
      place = drop_place(strip_middle, strip_count, other_count);
      if (place < 0) begin
        fail($sformatf("lane %0d: DROPS %h after a clear across drops of %s (hits delayed %0d cycles)", lane, data,
                       strip_middle ? "other, strip, other" : "strip, other, strip", fork_delay));
      end else begin
        $display("lane %0d, hits delayed %0d cycles, drops %s: DROPS %h, clear %s", lane, fork_delay,
                 strip_middle ? "other, strip, other" : "strip, other, strip", data, drop_places[place]);
        outcomes[strip_middle][place]++;
      end
    end

    for (int kind = 1; kind >= 0; kind--)
      $display("drops %s: clear with the first drop or before %0d, with the middle %0d, with the last %0d, after %0d",
               kind == 1 ? "other, strip, other" : "strip, other, strip",
               outcomes[kind][0], outcomes[kind][1], outcomes[kind][2], outcomes[kind][3]);
    foreach (outcomes[kind, place])
      if (outcomes[kind][place] == 0)
        fail($sformatf("drops %s: no clear %s", kind == 1 ? "other, strip, other" : "strip, other, strip",
                       drop_places[place]));
    wait_all_done("drops clear");
    check_events_counter();
  endtask

  // Sequencer

  string_queue_t test_names;

  function automatic string_queue_t split_names(string text);
    string_queue_t names;
    string name;
    name = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.substr(i, i) == ",") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else
        name = {name, text.substr(i, i)};
    end
    return names;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "random": run_random();
      "full_rate": run_full_rate();
      "disable": run_disable();
      "registers": run_registers();
      "directed": run_directed();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_instant": run_reset_instant();
      "irq": run_irq();
      "window_write": run_window_write();
      "drops_clear": run_drops_clear();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // A list of tests runs in order, each after a fresh rst_n
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    if (case_list.len() == 0)
      case_list = test_name;
    test_names = split_names(test_name);
    $display("run %s, case %s, seed %0d, clk %0.3f ns, pclk %0.1f ns with phase %0.2f ns",
             test_name, case_list, seed, clk_period_ns, PCLK_PERIOD_NS, pclk_phase_ns);
    power_on();
    foreach (test_names[i])
      if (!(test_names[i] inside {"workload", "random", "full_rate", "disable", "registers", "directed", "latency",
                                  "reset_core", "reset_apb", "reset_both", "reset_instant", "irq", "window_write",
                                  "drops_clear"})) begin
        fail({"unknown test ", test_names[i]});
        end_run();
      end
    foreach (test_names[i]) begin
      if (i > 0) begin
        $display("phase rst_n before test %s", test_names[i]);
        pulse_core_reset(RST_N_MIN_NS);
        wait_core_ready();
      end
      run_test(test_names[i]);
    end
    end_run();
  end

  task automatic end_run();
    repeat (10) @(posedge clk);
    $display("run %s finished at %0t after %0d cycles, %0d APB transfers", test_name, $time, cycle, apb.transfers);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endtask

endmodule
