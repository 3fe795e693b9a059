// Self-checking top-level testbench of the Redonda-EQ block.
module redonda_eq_tb;

  // LIMITS
  localparam int MAX_WORDS = 65536;          // per case file
  localparam int BURST_WORDS = 116;
  localparam int BURST_BUDGET = 2000;        // cycles allowed per expected burst
  localparam int PSK_LIMIT = 1900;
  localparam int GMSK_LIMIT = 800;

  // BURST SCHEDULE
  // Burst intervals of the workload run at full rate, as the RTL schedules
  // them; a carrier 0 burst takes one more cycle to start its timeslot. These
  // are measured figures, not limits: a change of the schedule must update them.
  localparam int PSK_INTERVAL = 1797;
  localparam int GMSK_INTERVAL = 649;
  localparam int RESET_CYCLES = 4;           // minimum rst_n low time
  localparam int STARTUP_CYCLES = 4;
  localparam int RELEASE_EDGES = 3;          // edges until the logic leaves reset
  localparam int START_TRAFFIC_MAX = 4000;   // cycles of traffic ahead of the first reset
  localparam int DRAIN_CYCLES = 4000;
  localparam int IDLE_LIMIT = 6000;
  localparam int MAX_ERRORS = 8;

  // RELEASE RULE CASES
  localparam int AHEAD_IDLE = 60;            // stream 2 idles before each marker of dropped_ahead
  localparam int LOST_MARKER_WORD = 149;     // stream 1 idles where marker D would follow P's 148 words
  localparam int BEHIND_IDLE = 1000;         // streams 1 to 3 idle before their first word of config_behind
  localparam int LATE_IDLE = 1000;           // the late stream idles before its first word of dropped_fifth_*
  localparam int HELD_IDLE = 60;             // streams 0, 1 and 3 idle before their first word of dropped_held
  localparam logic [23:0] RESET_MARKER = 24'h15_0080;  // marker 21, the reset point of reset_markers
  localparam int SOFT_READY_PERIOD = 21;
  localparam int SOFT_READY_HIGH = 14;

  // STALL SCHEDULE
  localparam int STALL_COUNT = 3;
  localparam int STALL_MIN = 5500;
  localparam int STALL_MAX = 6500;
  localparam int STALL_WINDOW = 1000;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] rx_data [4];
  logic [3:0]  rx_valid = '0;
  logic [3:0]  rx_ready;
  logic [23:0] soft_data;
  logic        soft_valid;
  logic        soft_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  redonda_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_data(rx_data[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_ready(rx_ready[0]),
    .rx1_data(rx_data[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_ready(rx_ready[1]),
    .rx2_data(rx_data[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_ready(rx_ready[2]),
    .rx3_data(rx_data[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_ready(rx_ready[3]),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string next_test = "";
  string case_root = "tests/cases";
  int    seed = 1;
  real   period_ns = 7.14;
  logic [31:0] random_state = 32'h1;

  typedef enum int {MODE_WORKLOAD, MODE_CONFIG, MODE_MARKERS, MODE_CORNERS, MODE_BOUNDARIES, MODE_TIES, MODE_RESET,
                    MODE_RESET_START, MODE_STALLS, MODE_PSK_BITS, MODE_DROPPED, MODE_RESET_MARKERS} mode_t;
  mode_t mode = MODE_WORKLOAD;
  string followers [$];

  // CASE DATA
  // Set 0 is fed from the start. Set 1 is the reset case of the reset runs.
  // Cases that follow one another after a reset take the two sets in turn.
  logic [35:0] load_buffer [MAX_WORDS];
  logic [31:0] rx_words [2][4][MAX_WORDS];
  int          rx_length [2][4];
  int          last_marker [2][4];
  logic [23:0] soft_words [2][MAX_WORDS];
  int          soft_length [2];
  int          case_set = 0;
  int          next_set = 1;

  // STREAM STATE
  int   rx_index [4];
  logic [3:0] rx_offered = '0;
  int   rx_gap [4];
  int   rx_gap_index [4];                    // word whose idle cycles are set
  int   soft_index = 0;
  int   soft_hold_low = 0;
  logic judging = 1'b1;

  // CHECK STATE
  int   errors = 0;
  int   cycle = 0;
  int   idle_cycles = 0;
  int   watchdog_cycles = 0;
  int   startup_left = STARTUP_CYCLES;
  int   reset_edges_left = 0;
  logic reset_request = 1'b0;
  int   release_edges = RELEASE_EDGES;
  logic hold_pending = 1'b0;
  logic [3:0] settled_ready = '0;
  logic settled_soft_valid = 1'b0;
  logic settled_rst_n = 1'b0;
  logic [23:0] hold_data = '0;
  logic finished = 1'b0;
  int   drain_left = 0;
  logic draining = 1'b0;

  // BURST TIMING
  int   last_word_cycle = -1;
  int   interval = 0;
  int   burst_word = 0;
  int   bursts_done = 0;
  logic [7:0] burst_number = '0;
  int   psk_worst = 0;
  int   gmsk_worst = 0;
  int   psk_count = 0;
  int   gmsk_count = 0;

  // MID-TRAFFIC RESET
  typedef enum int {TRIGGER_BURST, TRIGGER_DELAY, TRIGGER_MOVES, TRIGGER_BIAS_WRITE, TRIGGER_MARKER,
                    TRIGGER_DONE} trigger_t;
  trigger_t trigger = TRIGGER_DONE;
  int   trigger_burst = 0;
  int   trigger_delay = 0;
  int   trigger_moves = 0;
  logic trigger_on_moves = 1'b1;
  int   first_words_seen = 0;
  logic mid_traffic_reset = 1'b0;
  logic streams_held = 1'b0;               // sources keep their words through the reset
  logic bias_write_taken = 1'b0;

  // SOFT_READY STALLS
  int   stall_done = 0;
  int   stall_left = 0;
  int   stall_length = 0;
  int   run_left = 0;
  logic stall_checked = 1'b0;
  int   stall_windows = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // CASE FILES
  function automatic logic file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Clear the buffer first so that a file without its end word is seen as one.
  task automatic load_file(string path, int end_bit, output int length);
    logic [35:0] end_word;
    length = -1;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < MAX_WORDS; i++)
      load_buffer[i] = '0;
    $readmemh(path, load_buffer);
    end_word = 36'd1 << end_bit;
    for (int i = 0; i < MAX_WORDS; i++) begin
      if (load_buffer[i] >> end_bit != 0) begin
        if (load_buffer[i] != end_word)
          fail($sformatf("%s line %0d: %h is neither a word nor the end word", path, i + 1, load_buffer[i]));
        length = i;
        break;
      end
    end
    if (length < 0)
      fail($sformatf("%s has no end word within %0d lines", path, MAX_WORDS));
  endtask

  task automatic load_case(int set, string name);
    string path;
    int    length;
    for (int stream = 0; stream < 4; stream++) begin
      path = $sformatf("%s/%s/rx%0d.hex", case_root, name, stream);
      load_file(path, 32, length);
      rx_length[set][stream] = length < 0 ? 0 : length;
      last_marker[set][stream] = -1;
      for (int i = 0; i < rx_length[set][stream]; i++) begin
        rx_words[set][stream][i] = load_buffer[i][31:0];
        if (load_buffer[i][15:0] == 16'h0080)
          last_marker[set][stream] = i;
      end
    end
    path = $sformatf("%s/%s/soft.hex", case_root, name);
    load_file(path, 24, length);
    soft_length[set] = length < 0 ? 0 : length;
    for (int i = 0; i < soft_length[set]; i++)
      soft_words[set][i] = load_buffer[i][23:0];
    if (length == 0)
      fail($sformatf("%s holds no soft words", path));
    $display("case %s: %0d %0d %0d %0d stream words, %0d soft words", name,
             rx_length[set][0], rx_length[set][1], rx_length[set][2], rx_length[set][3], soft_length[set]);
  endtask

  // Cases that start on an idle block, which can follow one another
  function automatic logic chained_case(string name, output mode_t found);
    case (name)
      "markers": found = MODE_MARKERS;
      "corners": found = MODE_CORNERS;
      "boundaries": found = MODE_BOUNDARIES;
      "ties": found = MODE_TIES;
      "psk_bits": found = MODE_PSK_BITS;
      "dropped_renamed", "dropped_idle", "dropped_queued", "dropped_ahead", "lost_marker_ahead", "lost_marker_back",
      "numbers_differ", "config_behind", "dropped_fifth_late2", "dropped_fifth_late0", "dropped_held",
      "processed_clears_list": found = MODE_DROPPED;
      "reset_markers": found = MODE_RESET_MARKERS;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Only the words after its own reset are judged in reset_markers.
  task automatic start_case();
    judging = mode != MODE_RESET_MARKERS;
    if (mode == MODE_RESET_MARKERS) begin
      trigger = TRIGGER_MARKER;
      $display("reset point: stream 0 takes marker %0d", RESET_MARKER[23:16]);
    end
  endtask

  // Idle cycles of a stream ahead of one of its words
  function automatic int idle_before(int stream, int index);
    logic [31:0] word;
    word = rx_words[case_set][stream][index];
    case (test_name)
      "dropped_ahead": return stream == 2 && word[15:0] == 16'h0080 ? AHEAD_IDLE : 0;
      "lost_marker_ahead", "lost_marker_back": return stream == 1 && index == LOST_MARKER_WORD ? 1 : 0;
      "config_behind": return stream != 0 && index == 0 ? BEHIND_IDLE : 0;
      "dropped_fifth_late2": return stream == 2 && index == 0 ? LATE_IDLE : 0;
      "dropped_fifth_late0": return stream == 0 && index == 0 ? LATE_IDLE : 0;
      "dropped_held": return stream != 2 && index == 0 ? HELD_IDLE : 0;
      default: return 0;
    endcase
  endfunction

  function automatic int case_budget(int set);
    int longest = 0;
    for (int stream = 0; stream < 4; stream++)
      if (rx_length[set][stream] > longest)
        longest = rx_length[set][stream];
    return 3 * longest + BURST_BUDGET * (soft_length[set] / BURST_WORDS + 2);
  endfunction

  // RESET
  task automatic release_reset();
    rst_n = 1'b1;
    release_edges = 0;
    hold_pending = 1'b0;
    if (streams_held) begin
      streams_held = 1'b0;
      judging = 1'b1;
      last_word_cycle = -1;
    end
    if (mid_traffic_reset) begin
      mid_traffic_reset = 1'b0;
      case_set = next_set;
      judging = 1'b1;
      last_word_cycle = -1;
      for (int stream = 0; stream < 4; stream++) begin
        rx_index[stream] = 0;
        rx_offered[stream] = 1'b0;
        rx_gap[stream] = 0;
        rx_gap_index[stream] = -1;
      end
      if (mode == MODE_RESET_MARKERS)
        start_case();
    end
  endtask

  // DRIVE
  // Inputs change half a period before the rising edge.
  task automatic drive();
    settled_ready = rx_ready;
    settled_soft_valid = soft_valid;
    settled_rst_n = rst_n;

    if (reset_request) begin
      reset_request = 1'b0;
      rst_n = 1'b0;
      reset_edges_left = RESET_CYCLES;
    end else if (!rst_n && reset_edges_left == 0) begin
      release_reset();
    end

    if (startup_left > 0 && mode != MODE_RESET_START) begin
      rx_valid = '0;
      soft_ready = 1'b0;
      return;
    end

    for (int stream = 0; stream < 4; stream++) begin
      if (!rx_offered[stream] && rx_index[stream] < rx_length[case_set][stream]) begin
        if (mode == MODE_CONFIG) begin
          if (rx_gap[stream] > 0) begin
            rx_gap[stream]--;
          end else begin
            logic [31:0] roll;
            roll = next_random();
            if (roll[5:0] == 6'd0)
              rx_gap[stream] = draw(20, 200);
            else if (roll[7:6] != 2'd0)
              rx_offered[stream] = 1'b1;
          end
        end else begin
          if (rx_gap_index[stream] != rx_index[stream]) begin
            rx_gap_index[stream] = rx_index[stream];
            rx_gap[stream] = idle_before(stream, rx_index[stream]);
          end
          if (rx_gap[stream] > 0)
            rx_gap[stream]--;
          else
            rx_offered[stream] = 1'b1;
        end
      end
      rx_valid[stream] = rx_offered[stream];
      if (rx_offered[stream])
        rx_data[stream] = rx_words[case_set][stream][rx_index[stream]];
      else
        rx_data[stream] = mode == MODE_CONFIG ? next_random() : 32'd0;
    end

    case (mode)
      MODE_CONFIG: begin
        if (soft_hold_low > 0) begin
          soft_hold_low--;
          soft_ready = 1'b0;
        end else begin
          logic [31:0] roll;
          roll = next_random();
          if (roll[7:0] == 8'd0)
            soft_hold_low = draw(50, 400);
          soft_ready = roll[7:0] != 8'd0 && roll[9:8] != 2'd0;
        end
      end
      MODE_RESET_START: begin
        logic [31:0] roll;
        roll = next_random();
        soft_ready = startup_left == 0 || roll[1:0] != 2'd0;
      end
      MODE_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          soft_ready = 1'b0;
          if (stall_left == 0) begin
            stall_done++;
            stall_windows += int'(stall_checked);
            stall_checked = 1'b0;
          end
        end else if (stall_done < STALL_COUNT && run_left == 0) begin
          stall_length = draw(STALL_MIN, STALL_MAX);
          stall_left = stall_length - 1;
          run_left = draw(300, 1500);
          soft_ready = 1'b0;
        end else begin
          if (run_left > 0)
            run_left--;
          soft_ready = 1'b1;
        end
      end
      MODE_RESET_MARKERS: soft_ready = cycle % SOFT_READY_PERIOD < SOFT_READY_HIGH;
      default: soft_ready = 1'b1;
    endcase
  endtask

  // SAMPLE AND CHECK
  // Outputs are read a quarter period before the rising edge, so a transfer
  // counted here is the one that the coming edge makes.
  task automatic sample();
    logic [3:0] taken;
    logic       soft_taken;
    logic       moved;

    cycle++;
    taken = '0;
    soft_taken = 1'b0;

    // A simulator applies an asynchronous clear only on a falling edge of the
    // reset net. Every run therefore holds rst_n high until the synchronizer
    // and the retiming registers have risen, and only then asserts it, so
    // every register with a reset is cleared whatever its start value.
    if (startup_left > 0) begin
      startup_left--;
      if (mode == MODE_RESET_START) begin
        taken = rx_valid & rx_ready;
        for (int stream = 0; stream < 4; stream++) begin
          if (taken[stream]) begin
            rx_index[stream]++;
            rx_offered[stream] = 1'b0;
          end
        end
      end
      if (startup_left == 0) begin
        reset_request = 1'b1;
        mid_traffic_reset = mode == MODE_RESET_START;
        if (mode == MODE_RESET_START)
          $display("reset asserted after cycle %0d, stream words %0d %0d %0d %0d taken", cycle,
                   rx_index[0], rx_index[1], rx_index[2], rx_index[3]);
      end
      return;
    end

    if (!rst_n) begin
      if (rx_ready !== 4'b0000)
        fail($sformatf("rx_ready %b while rst_n is low", rx_ready));
      if (soft_valid !== 1'b0)
        fail("soft_valid high while rst_n is low");
      hold_pending = 1'b0;
      if (reset_edges_left > 0)
        reset_edges_left--;
      return;
    end

    if ($isunknown(rx_ready) || $isunknown(soft_valid))
      fail($sformatf("unknown handshake output, rx_ready %b, soft_valid %b", rx_ready, soft_valid));
    if (soft_valid === 1'b1 && $isunknown(soft_data))
      fail($sformatf("unknown bits in soft_data %h", soft_data));

    // Inputs changed since the outputs settled, and no edge came between.
    if (settled_rst_n && (rx_ready !== settled_ready || soft_valid !== settled_soft_valid))
      fail($sformatf("rx_ready %b to %b, soft_valid %b to %b between edges, after a change of the inputs",
                     settled_ready, rx_ready, settled_soft_valid, soft_valid));

    if (release_edges < RELEASE_EDGES) begin
      if (rx_ready != 4'b0000 || soft_valid)
        fail($sformatf("rx_ready %b, soft_valid %b at edge %0d after the reset release, before the logic leaves reset",
                       rx_ready, soft_valid, release_edges + 1));
      release_edges++;
    end

    // Soft hold
    if (hold_pending && (soft_valid !== 1'b1 || soft_data !== hold_data))
      fail($sformatf("soft word %h withdrawn or changed to %h (valid %b) before it was taken", hold_data, soft_data, soft_valid));
    hold_pending = soft_valid && !soft_ready;
    hold_data = soft_data;

    // Streams
    taken = rx_valid & rx_ready;
    bias_write_taken = taken[0] && rx_words[case_set][0][rx_index[0]][23:0] == 24'h02_0180;
    for (int stream = 0; stream < 4; stream++) begin
      if (mode == MODE_STALLS && stall_left > 0 && stall_left < STALL_WINDOW
          && rx_index[stream] <= last_marker[case_set][stream]) begin
        stall_checked = 1'b1;
        if (taken[stream])
          fail($sformatf("rx%0d took word %0d with soft_ready low for %0d cycles", stream, rx_index[stream], stall_length - stall_left));
      end
      if (taken[stream]) begin
        rx_index[stream]++;
        rx_offered[stream] = 1'b0;
      end
    end
    moved = taken != 4'b0000;

    // Soft stream
    if (judging && soft_valid && soft_index >= soft_length[case_set]) begin
      fail($sformatf("extra soft word %h offered after the last expected word", soft_data));
    end else if (soft_valid && soft_ready) begin
      soft_taken = 1'b1;
      if (judging) begin
        if (soft_index < soft_length[case_set]) begin
          if (soft_data !== soft_words[case_set][soft_index])
            fail($sformatf("soft word %0d is %h, expected %h", soft_index, soft_data, soft_words[case_set][soft_index]));
          soft_index++;
        end
        if (soft_data[20])
          burst_word = 0;
        if (burst_word < 4)
          burst_number[2 * burst_word +: 2] = soft_data[23:22];
        burst_word++;
        if (soft_data[21]) begin
          interval = last_word_cycle < 0 ? 0 : cycle - last_word_cycle;
          bursts_done++;
          $display("burst %0d: timeslot %0d carrier %0d %s, last word in cycle %0d, interval %0d", bursts_done,
                   burst_number, soft_data[18], soft_data[19] ? "8PSK" : "GMSK", cycle, interval);
          if (last_word_cycle >= 0 && mode == MODE_WORKLOAD
              && interval != (soft_data[19] ? PSK_INTERVAL : GMSK_INTERVAL) + int'(!soft_data[18]))
            fail($sformatf("%s burst interval %0d cycles, the schedule gives %0d", soft_data[19] ? "8PSK" : "GMSK",
                           interval, (soft_data[19] ? PSK_INTERVAL : GMSK_INTERVAL) + int'(!soft_data[18])));
          if (last_word_cycle >= 0) begin
            if (soft_data[19]) begin
              psk_count++;
              if (interval > psk_worst)
                psk_worst = interval;
            end else begin
              gmsk_count++;
              if (interval > gmsk_worst)
                gmsk_worst = interval;
            end
          end
          last_word_cycle = cycle;
        end
      end else if (soft_data[20]) begin
        first_words_seen++;
      end
    end

    // Reset trigger
    case (trigger)
      // Assert the reset while the bias write is still in the stream slice
      // and the two writes ahead of it are in the intake, so all three must be lost.
      TRIGGER_BIAS_WRITE: begin
        if (bias_write_taken) begin
          reset_request = 1'b1;
          mid_traffic_reset = 1'b1;
          trigger = TRIGGER_DONE;
          $display("reset asserted after cycle %0d, with a bias write taken at the coming edge", cycle);
        end
      end
      // Stream 0 takes the marker one word ahead of the others, and the reset
      // comes while streams 1 to 3 offer theirs.
      TRIGGER_MARKER: begin
        if (taken[0] && rx_words[case_set][0][rx_index[0] - 1][23:0] == RESET_MARKER) begin
          for (int stream = 1; stream < 4; stream++)
            if (rx_index[stream] >= rx_length[case_set][stream]
                || rx_words[case_set][stream][rx_index[stream]][23:0] != RESET_MARKER)
              fail($sformatf("rx%0d is at word %0d, not at its marker %0d, when stream 0 takes marker %0d", stream,
                             rx_index[stream], RESET_MARKER[23:16], RESET_MARKER[23:16]));
          reset_request = 1'b1;
          streams_held = 1'b1;
          trigger = TRIGGER_DONE;
          $display("reset asserted after cycle %0d, stream words %0d %0d %0d %0d taken, sources hold their words",
                   cycle, rx_index[0], rx_index[1], rx_index[2], rx_index[3]);
        end
      end
      TRIGGER_BURST: begin
        if (first_words_seen > trigger_burst)
          trigger = TRIGGER_DELAY;
      end
      // Without the transfer count the reset can land in any burst phase.
      // With it, it lands where the streams move, which in a full-rate
      // workload is after a release.
      TRIGGER_DELAY: begin
        if (trigger_delay > 0) begin
          trigger_delay--;
        end else if (trigger_on_moves) begin
          trigger = TRIGGER_MOVES;
        end else begin
          reset_request = 1'b1;
          mid_traffic_reset = 1'b1;
          trigger = TRIGGER_DONE;
          $display("reset asserted after cycle %0d", cycle);
        end
      end
      TRIGGER_MOVES: begin
        if (moved) begin
          if (trigger_moves > 0) begin
            trigger_moves--;
          end else begin
            reset_request = 1'b1;
            mid_traffic_reset = 1'b1;
            trigger = TRIGGER_DONE;
            $display("reset asserted after cycle %0d, stream words %0d %0d %0d %0d taken", cycle,
                     rx_index[0], rx_index[1], rx_index[2], rx_index[3]);
          end
        end
      end
      default: ;
    endcase

    // Progress
    if (moved || soft_taken || (soft_valid && !soft_ready))
      idle_cycles = 0;
    else
      idle_cycles++;
  endtask

  function automatic logic streams_done();
    for (int stream = 0; stream < 4; stream++)
      if (rx_index[stream] < rx_length[case_set][stream])
        return 1'b0;
    return 1'b1;
  endfunction

  // END OF RUN
  task automatic check_end();
    if (!judging || soft_index < soft_length[case_set]) begin
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, %0d of %0d soft words received, stream words %0d %0d %0d %0d of %0d %0d %0d %0d taken",
                       idle_cycles, soft_index, soft_length[case_set], rx_index[0], rx_index[1], rx_index[2], rx_index[3],
                       rx_length[case_set][0], rx_length[case_set][1], rx_length[case_set][2], rx_length[case_set][3]));
        finished = 1'b1;
      end
      if (trigger != TRIGGER_DONE && streams_done()) begin
        fail("workload ended before the reset point was reached");
        finished = 1'b1;
      end
    end else if (!draining) begin
      draining = 1'b1;
      drain_left = DRAIN_CYCLES;
      $display("last expected soft word taken in cycle %0d", cycle);
    end else if (drain_left > 0) begin
      drain_left--;
    end else begin
      for (int stream = 0; stream < 4; stream++)
        if (rx_index[stream] < rx_length[case_set][stream])
          fail($sformatf("rx%0d: %0d of %0d words taken at the end of the drain", stream, rx_index[stream], rx_length[case_set][stream]));
      if (followers.size() > 0) begin
        $display("%s: %0d cycles, %0d of %0d soft words received", test_name, cycle, soft_index, soft_length[case_set]);
        test_name = followers.pop_front();
        void'(chained_case(test_name, mode));
        next_set = 1 - case_set;
        load_case(next_set, test_name);
        watchdog_cycles = cycle + RESET_CYCLES + DRAIN_CYCLES + case_budget(next_set);
        soft_index = 0;
        draining = 1'b0;
        idle_cycles = 0;
        reset_request = 1'b1;
        mid_traffic_reset = 1'b1;
        $display("reset asserted after cycle %0d, test %s follows", cycle, test_name);
      end else begin
        finished = 1'b1;
      end
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired, %0d of %0d soft words received", soft_index, soft_length[case_set]));
      finished = 1'b1;
    end
    if (errors >= MAX_ERRORS)
      finished = 1'b1;
  endtask

  task automatic report();
    $display("%s: %0d cycles, %0d of %0d soft words received", test_name, cycle, soft_index, soft_length[case_set]);
    if (mode == MODE_WORKLOAD) begin
      $display("bursts measured: %0d 8PSK, %0d GMSK", psk_count, gmsk_count);
      if (psk_count > 0)
        $display("FIGURE psk_burst_cycles %0d", psk_worst);
      if (gmsk_count > 0)
        $display("FIGURE gmsk_burst_cycles %0d", gmsk_worst);
      if (psk_count == 0)
        fail("no 8PSK burst interval measured");
      else if (psk_worst > PSK_LIMIT)
        fail($sformatf("8PSK burst interval %0d cycles, limit %0d", psk_worst, PSK_LIMIT));
      if (gmsk_count == 0)
        fail("no GMSK burst interval measured");
      else if (gmsk_worst > GMSK_LIMIT)
        fail($sformatf("GMSK burst interval %0d cycles, limit %0d", gmsk_worst, GMSK_LIMIT));
    end
    if (mode == MODE_STALLS) begin
      $display("soft_ready stalls: %0d completed, %0d with stream words waiting", stall_done, stall_windows);
      if (stall_done < STALL_COUNT)
        fail($sformatf("only %0d of %0d soft_ready stalls completed", stall_done, STALL_COUNT));
      if (stall_windows == 0)
        fail("no soft_ready stall ended with stream words waiting");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  // MAIN
  initial begin : main
    real half_period;
    real quarter_period;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("next=%s", next_test));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1;
    half_period = period_ns / 2.0;
    quarter_period = period_ns / 4.0;

    for (int stream = 0; stream < 4; stream++) begin
      rx_data[stream] = '0;
      rx_index[stream] = 0;
      rx_gap[stream] = 0;
      rx_gap_index[stream] = -1;
      for (int set = 0; set < 2; set++) begin
        rx_length[set][stream] = 0;
        last_marker[set][stream] = -1;
      end
    end
    soft_length[0] = 0;
    soft_length[1] = 0;

    case (test_name)
      "workload": begin
        mode = MODE_WORKLOAD;
        load_case(0, "workload");
      end
      "config": begin
        mode = MODE_CONFIG;
        load_case(0, "config");
      end
      "markers": begin
        mode = MODE_MARKERS;
        load_case(0, "markers");
      end
      "corners": begin
        mode = MODE_CORNERS;
        load_case(0, "corners");
      end
      "boundaries": begin
        mode = MODE_BOUNDARIES;
        load_case(0, "boundaries");
      end
      "ties": begin
        mode = MODE_TIES;
        load_case(0, "ties");
      end
      "psk_bits": begin
        mode = MODE_PSK_BITS;
        load_case(0, "psk_bits");
      end
      "dropped_renamed", "dropped_idle", "dropped_queued", "dropped_ahead", "lost_marker_ahead", "lost_marker_back",
      "numbers_differ", "config_behind", "dropped_fifth_late2", "dropped_fifth_late0", "dropped_held",
      "processed_clears_list": begin
        mode = MODE_DROPPED;
        load_case(0, test_name);
      end
      "reset_markers": begin
        mode = MODE_RESET_MARKERS;
        load_case(0, test_name);
        start_case();
      end
      "reset", "reset_config", "reset_trellis": begin
        mode = MODE_RESET;
        load_case(0, "workload");
        load_case(1, "reset");
        judging = 1'b0;
      end
      // The start state is set by traffic from power-up, with no reset
      // before it, for a drawn number of cycles. Only the reset case is judged.
      "reset_start": begin
        mode = MODE_RESET_START;
        load_case(0, "workload");
        load_case(1, "reset");
        judging = 1'b0;
      end
      "stalls": begin
        mode = MODE_STALLS;
        load_case(0, "workload");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The bench takes twelve runs at most, so short cases can share one, given
    // as a list such as +next=a,b. Each starts after the one before it has
    // drained and a reset, and is loaded then.
    if (next_test != "") begin
      mode_t found;
      string name;
      name = "";
      for (int i = 0; i <= next_test.len(); i++) begin
        if (i == next_test.len() || next_test[i] == ",") begin
          followers.push_back(name);
          name = "";
        end else begin
          name = {name, next_test.substr(i, i)};
        end
      end
      if (!chained_case(test_name, found))
        fail($sformatf("test %s cannot be followed by another", test_name));
      foreach (followers[i])
        if (!chained_case(followers[i], found))
          fail($sformatf("test %s cannot follow another", followers[i]));
    end
    $display("test %s%s, seed %0d, period %0.3f ns", test_name, next_test == "" ? "" : {" then ", next_test},
             seed, period_ns);

    if (errors == 0) begin
      watchdog_cycles = STARTUP_CYCLES + RESET_CYCLES + DRAIN_CYCLES + case_budget(0);
      if (mode == MODE_RESET && test_name == "reset_config") begin
        watchdog_cycles += case_budget(1);
        trigger = TRIGGER_BIAS_WRITE;
        $display("reset point: first bias write taken on stream 0");
      end else if (mode == MODE_RESET) begin
        watchdog_cycles += case_budget(1);
        trigger = TRIGGER_BURST;
        trigger_burst = draw(0, 2);
        if (trigger_burst > soft_length[0] / BURST_WORDS - 3)
          trigger_burst = 0;
        trigger_delay = draw(0, 1200);
        trigger_moves = draw(0, 120);
        trigger_on_moves = test_name != "reset_trellis";
        if (trigger_on_moves)
          $display("reset point: burst %0d, %0d cycles, then %0d stream transfers", trigger_burst, trigger_delay, trigger_moves);
        else
          $display("reset point: burst %0d, %0d cycles", trigger_burst, trigger_delay);
      end
      if (mode == MODE_RESET_START) begin
        startup_left = STARTUP_CYCLES + draw(0, START_TRAFFIC_MAX);
        watchdog_cycles += startup_left + case_budget(1);
        $display("reset point: %0d cycles of traffic from power-up", startup_left);
      end
      if (mode == MODE_STALLS) begin
        watchdog_cycles += STALL_COUNT * (STALL_MAX + 1500);
        run_left = draw(1500, 3000);
      end

      // Clock with its first rising edge one full period in
      fork
        begin
          #(half_period);
          forever begin
            #(half_period);
            clk = ~clk;
          end
        end
      join_none

      #(half_period);
      forever begin
        drive();
        #(quarter_period);
        sample();
        check_end();
        if (finished)
          break;
        @(negedge clk);
      end
    end

    report();
    $finish;
  end

endmodule
