// Highland top-level testbench

`timescale 1ns/1ps

module highland_tb;

  localparam int FRAME_WORDS = 224;
  localparam int OUTPUT_WORDS = 44;
  localparam int BLOCK_LINES = 45;
  localparam int CASE_FRAMES = 32;
  localparam int LEVEL_FRAMES = 4;
  localparam int LEVELS = 8;
  localparam int SHORT_CASES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam real CONFIG_DELAY_NS = 200.0;
  localparam int IDLE_FRAME_CYCLES = 1650;
  localparam int LAST_WORD_OUT_CYCLES = 3126;
  localparam int PAUSE_CYCLES = 4000;
  localparam logic [15:0] CONTROL_RESET = 16'h0071;
  localparam logic [15:0] ID_VALUE = 16'h4C44;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam bit [1:0] HOLD_RING = 2'b01;
  localparam bit [1:0] HOLD_CORE = 2'b10;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [63:0] llr_data = 64'h0;
  logic        llr_valid = 1'b0;
  logic        llr_start = 1'b0;
  logic        llr_ready;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        dec_ready = 1'b0;
  logic [3:0]  pma_flag;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  logic [19:0] scan_out;

  highland dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_start      (llr_start),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .dec_ready      (dec_ready),
    .pma_flag       (pma_flag),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 1.0;
  real   ring_period = 5.0;
  real   ring_phase = 0.0;
  real   watchdog_ns = 60000.0;

  // case files
  logic [63:0] llr_memory [CASE_FRAMES * FRAME_WORDS];
  logic [63:0] expect_memory [LEVELS * CASE_FRAMES * BLOCK_LINES];
  logic [63:0] short_memory [SHORT_CASES * BLOCK_LINES];
  logic [63:0] info_memory [CASE_FRAMES * OUTPUT_WORDS];

  // Frames whose result differs at every level from 1 to 7 are sources CASE_FRAMES and up.
  logic [63:0] level_llr_memory [LEVEL_FRAMES * FRAME_WORDS];
  logic [63:0] level_expect_memory [LEVELS * LEVEL_FRAMES * BLOCK_LINES];

  function automatic logic [63:0] llr_word(int source, int k);
    if (source >= CASE_FRAMES) begin
      return level_llr_memory[(source - CASE_FRAMES) * FRAME_WORDS + k];
    end
    return llr_memory[source * FRAME_WORDS + k];
  endfunction

  // results
  int    error_count = 0;
  string first_error = "";
  bit    run_over = 1'b0;

  function automatic int short_length(int short_case);
    case (short_case)
      0: return 1;
      1: return 100;
      2: return 150;
      default: return 223;
    endcase
  endfunction

  function automatic void check_failed(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 40) begin
      $display("%12.3f ns  ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  // random numbers of the run, apart from the simulator's own
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Configuration in force

  // Each entry is a value that may be in force from start and is surely
  // in force from stop, unless a reset still holds it open.
  typedef struct {
    realtime     start;
    realtime     stop;
    logic [15:0] value;
    bit [1:0]    holds;
  } config_event_t;

  config_event_t config_events [$];

  function automatic logic [15:0] config_sure(realtime when);
    logic [15:0] value = CONTROL_RESET;
    foreach (config_events[i]) begin
      if (config_events[i].holds == 2'b00 && config_events[i].stop <= when) begin
        value = config_events[i].value;
      end
    end
    return value;
  endfunction

  // Return one bit for each {enable, level} that may be in force.
  function automatic logic [15:0] config_candidates(realtime when);
    logic [15:0] mask = 16'h0;
    logic [15:0] value = config_sure(when);
    mask[{value[0], value[6:4]}] = 1'b1;
    foreach (config_events[i]) begin
      if (config_events[i].start <= when && (config_events[i].holds != 2'b00 || when < config_events[i].stop)) begin
        value = config_events[i].value;
        mask[{value[0], value[6:4]}] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic void config_add(realtime start, realtime stop, logic [15:0] value, bit [1:0] holds);
    config_event_t entry;
    entry.start = start;
    entry.stop = stop;
    entry.value = value & CONTROL_RESET;
    entry.holds = holds;
    config_events.push_back(entry);
  endfunction

  // A reset leaves every value that was on its way open until it ends.
  function automatic void config_reset_begin(bit [1:0] kind, logic [15:0] ring_value);
    realtime now = $realtime;
    logic [15:0] sure = config_sure(now);
    foreach (config_events[i]) begin
      if (config_events[i].holds != 2'b00 || config_events[i].stop > now) begin
        config_events[i].holds = config_events[i].holds | kind;
      end
    end
    if (kind == HOLD_RING) begin
      config_add(now, now, sure, kind);
      config_add(now, now, CONTROL_RESET, kind);
    end else begin
      config_add(now, now, CONTROL_RESET, kind);
      config_add(now, now, ring_value, kind);
    end
  endfunction

  function automatic void config_reset_end(bit [1:0] kind);
    realtime now = $realtime;
    foreach (config_events[i]) begin
      if ((config_events[i].holds & kind) != 2'b00) begin
        config_events[i].holds = config_events[i].holds & ~kind;
        if (config_events[i].stop < now + CONFIG_DELAY_NS) begin
          config_events[i].stop = now + CONFIG_DELAY_NS;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // LLR driver

  typedef struct {
    logic [63:0] data;
    bit          start;
    int          source;
    int          index;
    int          gap;
  } llr_word_t;

  llr_word_t tx_queue [$];
  int        tx_gap_percent = 0;
  int        tx_gap_longest = 1;
  bit        tx_hold = 1'b0;
  int        tx_taken = 0;
  int        tx_popped = 0;
  int        tx_replace_requests = 0;
  int        tx_replace_done = 0;
  int        drive_source = -1;
  int        drive_index = -1;

  int        ready_mode = READY_NEVER;
  int        ready_percent = 50;
  int        ready_low_longest = 400;
  int        ready_high_longest = 100;
  int        ready_burst_left = 0;

  function automatic int next_gap();
    if (tx_gap_percent > 0 && random_percent(tx_gap_percent)) begin
      return random_range(1, tx_gap_longest);
    end
    return 0;
  endfunction

  // Queue a frame, holding word pause_word back for pause_cycles.
  function automatic void push_frame(int source, int length = FRAME_WORDS, int pause_word = -1, int pause_cycles = 0);
    llr_word_t word;
    for (int k = 0; k < length; k++) begin
      word.data = llr_word(source, k);
      word.start = (k == 0);
      word.source = source;
      word.index = k;
      word.gap = next_gap();
      if (k == pause_word) begin
        word.gap = pause_cycles;
      end
      tx_queue.push_back(word);
    end
  endfunction

  function automatic void push_short(int short_case);
    push_frame(short_case, short_length(short_case));
  endfunction

  // words with llr_start low between frames
  function automatic void push_stray(int count);
    llr_word_t word;
    for (int k = 0; k < count; k++) begin
      word.data = {random_word(), random_word()};
      word.start = 1'b0;
      word.source = -1;
      word.index = -1;
      word.gap = next_gap();
      tx_queue.push_back(word);
    end
  endfunction

  always @(negedge clk) begin
    if (tx_replace_done != tx_replace_requests) begin
      tx_replace_done = tx_replace_requests;
      tx_popped = tx_taken;
      llr_valid = 1'b0;
    end

    while (tx_popped < tx_taken) begin
      tx_popped++;
      if (tx_queue.size() > 0) begin
        void'(tx_queue.pop_front());
      end
      llr_valid = 1'b0;
    end

    if (!llr_valid && !tx_hold && tx_queue.size() > 0) begin
      if (tx_queue[0].gap > 0) begin
        tx_queue[0].gap--;
      end else begin
        llr_valid = 1'b1;
        llr_data = tx_queue[0].data;
        llr_start = tx_queue[0].start;
        drive_source = tx_queue[0].source;
        drive_index = tx_queue[0].index;
      end
    end

    if (!llr_valid) begin
      llr_data = {random_word(), random_word()};
      llr_start = random_word() % 2 == 0;
    end

    case (ready_mode)
      READY_ALWAYS: dec_ready = 1'b1;
      READY_NEVER: dec_ready = 1'b0;
      READY_RANDOM: dec_ready = random_percent(ready_percent);
      default: begin
        if (ready_burst_left > 0) begin
          ready_burst_left--;
        end else begin
          dec_ready = !dec_ready;
          ready_burst_left = dec_ready ? random_range(0, ready_high_longest) : random_range(0, ready_low_longest);
        end
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Core side: reset tracking, input framer model, output scoreboard

  typedef struct {
    int          number;
    int          source;
    int          length;
    int          short_case;
    bit          predictable;
    logic [7:0]  levels;
    int          likely_level;
    realtime     opened;
    longint      closed_cycle;
  } frame_t;

  longint  core_cycle = 0;
  int      core_low_edges = 0;
  int      core_release_edges = -1;
  bit      core_judging = 1'b0;
  int      core_resets = 0;
  bit      output_closed = 1'b0;
  realtime core_edge_time = -1.0;
  realtime rst_n_change_time = -1.0;

  frame_t  open_frame;
  bit      frame_is_open = 1'b0;
  int      frame_number = 0;
  frame_t  expected_frames [$];
  int      frames_opened = 0;
  realtime last_open_time = 0.0;
  int      frames_out = 0;
  int      words_out = 0;
  int      words_taken = 0;
  int      stray_dropped = 0;
  int      ready_stall = 0;
  int      ready_stall_longest = 0;
  int      ready_high_cycles = 0;
  int      ready_first_high = -1;
  longint  output_stop_cycle = 0;
  int      out_delay_frames = 0;
  longint  out_delay_longest = 0;
  int      out_delay_frame = -1;

  logic [63:0] out_words [OUTPUT_WORDS];
  int          out_count = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic [15:0] held_status;

  // counts since the last core reset, for the ring counters and flags
  int      done_count [4];
  int      fail_count [4];
  int      short_count = 0;
  bit      last_failed [4];
  realtime done_times [4][$];
  realtime open_times [4][$];
  int      in_flight [4];
  longint  settled_since [4];

  // first-word and last-word cycles of each frame number since the last core reset
  longint  first_word_cycle [int];
  longint  last_word_cycle [int];
  longint  out_delay [int];
  int      frame_level [int];
  int      distinct_frames = 0;
  int      checked_frames = 0;

  // cycle in which the first word of position 4 was taken, by frame number
  longint  position_four_cycle [int];

  function automatic logic [63:0] block_word(frame_t frame, int level, int k);
    if (frame.short_case >= 0) begin
      return short_memory[frame.short_case * BLOCK_LINES + k];
    end
    if (frame.source >= CASE_FRAMES) begin
      return level_expect_memory[(level * LEVEL_FRAMES + frame.source - CASE_FRAMES) * BLOCK_LINES + k];
    end
    return expect_memory[(level * CASE_FRAMES + frame.source) * BLOCK_LINES + k];
  endfunction

  function automatic logic [15:0] block_status(frame_t frame, int level);
    logic [63:0] line = block_word(frame, level, OUTPUT_WORDS);
    logic [15:0] status = line[15:0];
    status[14] = frame.short_case >= 0;
    status[13:12] = frame.number[1:0];
    return status;
  endfunction

  function automatic bit block_matches(frame_t frame, int level, logic [15:0] status);
    if (status != block_status(frame, level)) begin
      return 1'b0;
    end
    for (int k = 0; k < OUTPUT_WORDS; k++) begin
      if (out_words[k] != block_word(frame, level, k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit blocks_differ(frame_t frame, int level, int other);
    for (int k = 0; k <= OUTPUT_WORDS; k++) begin
      if (block_word(frame, level, k) != block_word(frame, other, k)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void core_reset_begin();
    core_resets++;
    frame_is_open = 1'b0;
    expected_frames.delete();
    frame_number = 0;
    out_count = 0;
    hold_pending = 1'b0;
    short_count = 0;
    first_word_cycle.delete();
    last_word_cycle.delete();
    out_delay.delete();
    frame_level.delete();
    position_four_cycle.delete();
    for (int d = 0; d < 4; d++) begin
      done_count[d] = 0;
      fail_count[d] = 0;
      last_failed[d] = 1'b0;
      done_times[d].delete();
      open_times[d].delete();
      in_flight[d] = 0;
      settled_since[d] = core_cycle;
    end
    config_reset_begin(HOLD_CORE, ring_control);
  endfunction

  function automatic void open_new_frame();
    logic [15:0] candidates = config_candidates($realtime);
    logic [15:0] sure = config_sure($realtime);
    open_frame.number = frame_number;
    open_frame.source = drive_source;
    open_frame.length = 1;
    open_frame.short_case = -1;
    open_frame.predictable = drive_source >= 0 && drive_index == 0;
    open_frame.levels = candidates[15:8];
    open_frame.likely_level = sure[0] ? int'(sure[6:4]) : 7;
    open_frame.opened = $realtime;
    first_word_cycle[frame_number] = core_cycle;
    if (!open_frame.predictable) begin
      check_failed($sformatf("bench: frame %0d opened by a word that no case file holds", frame_number));
    end
    if (candidates[15:8] == 8'h00) begin
      check_failed($sformatf("frame %0d opened while enable was 0 (the write of enable 0 is over 200 ns old)", frame_number));
      open_frame.levels = 8'h80;
    end
    frame_is_open = 1'b1;
    frame_number++;
    frames_opened++;
    output_closed = 1'b0;
    last_open_time = $realtime;
    open_times[open_frame.number % 4].push_back($realtime);
    in_flight[open_frame.number % 4]++;
  endfunction

  function automatic void close_frame();
    frame_is_open = 1'b0;
    open_frame.closed_cycle = core_cycle;
    if (open_frame.length < FRAME_WORDS) begin
      short_count++;
      if (open_frame.source >= 0 && open_frame.source < SHORT_CASES && open_frame.length == short_length(open_frame.source)) begin
        open_frame.short_case = open_frame.source;
        if (!open_frame.levels[7]) begin
          check_failed($sformatf("bench: short frame %0d was opened at a level other than 7", open_frame.number));
        end
        open_frame.levels = 8'h80;
      end else begin
        check_failed($sformatf("bench: frame %0d ended short after %0d words of case frame %0d, which no case file holds",
                               open_frame.number, open_frame.length, open_frame.source));
        open_frame.predictable = 1'b0;
      end
    end
    expected_frames.push_back(open_frame);
  endfunction

  function automatic void take_llr_word();
    words_taken++;
    if (drive_source >= 0 && llr_data != llr_word(drive_source, drive_index)) begin
      check_failed("bench: driven word differs from its case file");
    end
    if (!frame_is_open) begin
      if (llr_start) begin
        open_new_frame();
      end else begin
        stray_dropped++;
      end
    end else if (llr_start) begin
      close_frame();
      open_new_frame();
    end else begin
      if (drive_source != open_frame.source || drive_index != open_frame.length) begin
        open_frame.predictable = 1'b0;
      end
      open_frame.length++;
      if (open_frame.length == 41) begin
        position_four_cycle[open_frame.number] = core_cycle;
      end
      if (open_frame.length == FRAME_WORDS) begin
        close_frame();
      end
    end
  endfunction

  function automatic void finish_output_frame(logic [15:0] status);
    frame_t frame;
    int     matched = -1;
    int     level;
    int     wrong = 0;
    int     first_wrong = -1;
    int     d;

    if (expected_frames.size() == 0) begin
      check_failed($sformatf("output frame (status %04h) while no frame was expected", status));
      return;
    end
    frame = expected_frames.pop_front();
    d = frame.number % 4;

    if (frame.predictable) begin
      for (int l = LEVELS - 1; l >= 0; l--) begin
        if (matched < 0 && frame.levels[l] && block_matches(frame, l, status)) begin
          matched = l;
        end
      end

      // record the level the frame took, allowed or not
      frame_level[frame.number] = matched;
      for (int l = LEVELS - 1; l >= 0 && frame_level[frame.number] < 0; l--) begin
        if (block_matches(frame, l, status)) begin
          frame_level[frame.number] = l;
        end
      end
      if (matched < 0) begin
        level = frame.levels[frame.likely_level] ? frame.likely_level : 7;
        for (int k = 0; k < OUTPUT_WORDS; k++) begin
          if (out_words[k] != block_word(frame, level, k)) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = k;
            end
          end
        end
        check_failed($sformatf("frame %0d (case frame %0d, %0d words%0s, levels %08b): %0d of 44 words differ%0s; status %04h, expected %04h at level %0d",
                               frame.number, frame.source, frame.length, frame.short_case >= 0 ? ", short" : "", frame.levels, wrong,
                               first_wrong >= 0 ? $sformatf(", first word %0d is %016h, expected %016h", first_wrong, out_words[first_wrong],
                                                            block_word(frame, level, first_wrong)) : "",
                               status, block_status(frame, level), level));
      end else begin
        checked_frames++;
        if (frame.levels == (8'h01 << matched) && frame.short_case < 0 && blocks_differ(frame, matched, matched == 7 ? 0 : 7)) begin
          distinct_frames++;
        end
      end
    end

    // time the last word out for frames whose output was ready all along
    if (output_stop_cycle < frame.closed_cycle) begin
      check_out_delay(frame);
    end

    frames_out++;
    in_flight[d]--;
    settled_since[d] = core_cycle;
    done_count[d]++;
    done_times[d].push_back($realtime);
    last_failed[d] = status[15];
    if (status[15]) begin
      fail_count[d]++;
    end
    last_word_cycle[frame.number] = core_cycle;
  endfunction

  function automatic void check_out_delay(frame_t frame);
    longint delay = core_cycle - frame.closed_cycle;
    out_delay_frames++;
    out_delay[frame.number] = delay;
    if (delay > out_delay_longest) begin
      out_delay_longest = delay;
      out_delay_frame = frame.number;
    end
    if (delay > LAST_WORD_OUT_CYCLES) begin
      check_failed($sformatf("frame %0d left %0d cycles after its last word was taken, with dec_ready high throughout, over %0d",
                             frame.number, delay, LAST_WORD_OUT_CYCLES));
    end
  endfunction

  function automatic void take_output_word();
    words_out++;
    if (out_count < OUTPUT_WORDS) begin
      out_words[out_count] = dec_data;
    end
    out_count++;
    if (!dec_last && dec_status != 16'h0) begin
      check_failed($sformatf("dec_status %04h on word %0d, which is not a last word", dec_status, out_count - 1));
    end
    if (dec_last && out_count != OUTPUT_WORDS) begin
      check_failed($sformatf("dec_last on word %0d of a frame", out_count - 1));
    end
    if (!dec_last && out_count == OUTPUT_WORDS) begin
      check_failed("word 43 of a frame left without dec_last");
    end
    if (dec_last || out_count == OUTPUT_WORDS) begin
      finish_output_frame(dec_status);
      out_count = 0;
    end
  endfunction

  // Flag a change of rst_n on a clk edge, where the edge counts below are not defined.
  always @(rst_n) begin
    rst_n_change_time = $realtime;
    if ($realtime == core_edge_time) begin
      check_failed("bench: rst_n changed on a clk edge");
    end
  end

  always @(posedge clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (rst_n_change_time == $realtime) begin
      check_failed("bench: rst_n changed on a clk edge");
    end

    // track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_release_edges = -1;
      if (core_low_edges == 1) begin
        core_reset_begin();
      end
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_release_edges = 0;
      config_reset_end(HOLD_CORE);
    end else if (core_release_edges >= 0) begin
      core_release_edges++;
      if (!core_judging && core_release_edges == 3) begin
        core_judging = 1'b1;
      end
      if (core_release_edges > 64) begin
        core_release_edges = -1;
      end
    end

    // Both ports close on the fourth edge that samples rst_n low. llr_ready stays low up to the third edge that
    // samples it high, and dec_valid until a frame has been opened after the reset, since the frames in the
    // block are lost with it.
    if (core_low_edges == 4) begin
      output_closed = 1'b1;
    end
    if (core_judging || core_low_edges > 4) begin
      if (llr_ready && (core_low_edges >= 4 || (core_release_edges >= 0 && core_release_edges <= 2))) begin
        check_failed($sformatf("llr_ready high %0s", core_low_edges > 0 ? $sformatf("at edge %0d of a core reset", core_low_edges)
                                                                     : $sformatf("%0d edges after the core reset", core_release_edges)));
      end
      if (dec_valid && output_closed) begin
        check_failed(core_low_edges > 0 ? $sformatf("dec_valid high at edge %0d of a core reset", core_low_edges)
                                        : $sformatf("dec_valid high %0s, before any frame was opened",
                                                    core_release_edges >= 0 ? $sformatf("%0d edges after the core reset", core_release_edges)
                                                                            : "after a core reset"));
      end
    end
    if (core_release_edges >= 0 && llr_ready && ready_first_high < 0) begin
      ready_first_high = core_release_edges;
    end

    // input transfers
    if (llr_valid && llr_ready) begin
      tx_taken++;
      if (core_judging && core_low_edges == 0 && core_release_edges != 0 && core_release_edges != 1 && core_release_edges != 2) begin
        take_llr_word();
      end
    end
    if (core_judging && core_low_edges == 0) begin
      if (llr_ready) begin
        ready_high_cycles++;
      end
      if (llr_valid && !llr_ready) begin
        ready_stall++;
        if (ready_stall > ready_stall_longest) begin
          ready_stall_longest = ready_stall;
        end
      end else begin
        ready_stall = 0;
      end
    end

    // Check each flag once its decoder has had nothing in flight for a while.
    if (core_judging && core_low_edges == 0) begin
      for (int d = 0; d < 4; d++) begin
        if (in_flight[d] == 0 && core_cycle - settled_since[d] == 100 && pma_flag[d] != last_failed[d]) begin
          check_failed($sformatf("pma_flag[%0d] is %0d 100 cycles after the decoder's last frame left, which %0s",
                                 d, pma_flag[d], last_failed[d] ? "failed" : "did not fail"));
        end
      end
    end

    // output transfers
    if (!dec_ready) begin
      output_stop_cycle = core_cycle;
    end
    if (core_judging && core_low_edges == 0) begin
      if (hold_pending && (!dec_valid || dec_data != held_data || dec_last != held_last || dec_status != held_status)) begin
        check_failed("a decoded word changed or left before dec_ready took it");
      end
      hold_pending = dec_valid && !dec_ready;
      held_data = dec_data;
      held_last = dec_last;
      held_status = dec_status;
      if (dec_valid && dec_ready) begin
        take_output_word();
      end
    end
  end

  // Outputs come straight from registers, so they hold from a settled
  // point after the input changes up to the next edge.
  logic [86:0] core_settled = '0;
  logic [8:0]  ring_settled = '0;
  bit          core_settled_valid = 1'b0;
  bit          ring_settled_valid = 1'b0;

  always @(negedge clk) begin
    #(clk_period / 8.0);
    core_settled = {llr_ready, dec_valid, dec_last, dec_status, dec_data, pma_flag};
    core_settled_valid = 1'b1;
  end

  always @(posedge clk) begin
    if (core_judging && core_settled_valid && core_settled != {llr_ready, dec_valid, dec_last, dec_status, dec_data, pma_flag}) begin
      check_failed($sformatf("a core-side output changed between clock edges: %h now %h", core_settled, {llr_ready, dec_valid, dec_last, dec_status, dec_data, pma_flag}));
    end
    core_settled_valid = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_judging && ring_settled_valid && ring_settled != {ring_out_valid, ring_out}) begin
      check_failed("a ring output changed between ring_clk edges");
    end
    ring_settled_valid = 1'b0;
    #2;
    ring_settled = {ring_out_valid, ring_out};
    ring_settled_valid = 1'b1;
  end

  // ------------------------------------------------------------------
  // Ring checker

  longint      ring_cycle = 0;
  int          ring_low_edges = 0;
  int          ring_release_edges = -1;
  bit          ring_judging = 1'b0;
  realtime     ring_edge_time = 0.0;
  int          ring_position = 0;
  bit          ring_local = 1'b0;
  logic [1:0]  ring_operation = 2'b00;
  logic [7:0]  ring_address = 8'h00;
  logic [7:0]  ring_high = 8'h00;
  logic [15:0] ring_control = CONTROL_RESET;
  logic [15:0] ring_value = 16'h0;
  logic [15:0] ring_value_mask = 16'h0;
  logic        expected_out_valid = 1'b0;
  logic [7:0]  expected_out = 8'h00;
  logic [7:0]  expected_out_mask = 8'h00;
  int          ring_bytes_checked = 0;
  int          ring_out_errors = 0;
  bit          ring_in_step = 1'b1;
  bit          ring_ignored = 1'b0;
  bit          ring_out_cut = 1'b0;

  function automatic void ring_register(logic [7:0] address);
    ring_value_mask = 16'hFFFF;
    case (address)
      8'h00: ring_value = ID_VALUE;
      8'h01: ring_value = ring_control;
      8'h02: begin
        ring_value = 16'h0000;
        ring_value_mask = 16'hFFFE;
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18: begin
        ring_value = 16'h0000;
        ring_value_mask = 16'h0000;
      end
      default: ring_value = 16'h0000;
    endcase
  endfunction

  function automatic void ring_byte(logic [7:0] data);
    expected_out = data;
    expected_out_mask = 8'hFF;
    case (ring_position)
      0: begin
        ring_operation = data[7:6];
        ring_local = 1'b0;
        if (data[7:6] == 2'b01 || data[7:6] == 2'b10) begin
          if (data[5:0] == 6'd0) begin
            ring_local = 1'b1;
            expected_out = 8'hC0;
          end else begin
            expected_out = {data[7:6], data[5:0] - 6'd1};
          end
        end
      end
      1: begin
        ring_address = data;
        if (ring_local && ring_operation == 2'b10) begin
          ring_register(data);
        end
      end
      2: begin
        ring_high = data;
        if (ring_local && ring_operation == 2'b10) begin
          expected_out = ring_value[15:8];
          expected_out_mask = ring_value_mask[15:8];
        end
      end
      default: begin
        if (ring_local && ring_operation == 2'b10) begin
          expected_out = ring_value[7:0];
          expected_out_mask = ring_value_mask[7:0];
        end
        if (ring_local && ring_operation == 2'b01 && ring_address == 8'h01) begin
          ring_control = {ring_high, data} & CONTROL_RESET;
          config_add($realtime, $realtime + CONFIG_DELAY_NS, ring_control, 2'b00);
        end
      end
    endcase
    ring_position = (ring_position + 1) % 4;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;

    // track the ring reset
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_release_edges = -1;
      if (ring_low_edges == 1) begin
        config_reset_begin(HOLD_RING, ring_control);
      end
    end else if (ring_low_edges > 0) begin
      ring_low_edges = 0;
      ring_release_edges = 0;
      config_reset_end(HOLD_RING);
    end else if (ring_release_edges >= 0) begin
      ring_release_edges++;
      if (!ring_judging && ring_release_edges == 3) begin
        ring_judging = 1'b1;
      end
      if (ring_release_edges > 64) begin
        ring_release_edges = -1;
      end
    end

    // Check what left for the byte sampled on the last edge. Bytes sampled on the two edges after
    // ring_rst_n falls may or may not get through, but one that does must be the expected byte, and
    // once one is cut the next is too.
    if (ring_low_edges >= 4 || (ring_release_edges >= 0 && ring_release_edges <= 2)) begin
      if ((ring_judging || ring_low_edges >= 6) && ring_out_valid) begin
        check_failed("ring_out_valid high during a ring reset");
        ring_out_errors++;
      end
    end else if (ring_judging && (ring_low_edges == 2 || ring_low_edges == 3)) begin
      if (ring_low_edges == 2) begin
        ring_out_cut = 1'b0;
      end
      if (ring_out_valid && (ring_out_cut || !expected_out_valid || ((ring_out ^ expected_out) & expected_out_mask) != 8'h00)) begin
        check_failed($sformatf("ring_out %02h at edge %0d of a ring reset, expected %0s", ring_out, ring_low_edges,
                               !expected_out_valid || ring_out_cut ? "none" : $sformatf("%02h (mask %02h) or none", expected_out, expected_out_mask)));
        ring_out_errors++;
      end
      ring_out_cut = !ring_out_valid;
    end else if (ring_judging) begin
      if (ring_out_valid != expected_out_valid) begin
        check_failed($sformatf("ring_out_valid is %0d, expected %0d%0s", ring_out_valid, expected_out_valid,
                               ring_ignored ? " (a byte after a ring reset, before any gap)" : ""));
        ring_out_errors++;
      end else if (expected_out_valid && ((ring_out ^ expected_out) & expected_out_mask) != 8'h00) begin
        check_failed($sformatf("ring_out is %02h, expected %02h (mask %02h)", ring_out, expected_out, expected_out_mask));
        ring_out_errors++;
      end else if (expected_out_valid) begin
        ring_bytes_checked++;
      end
    end

    // The node is held in reset from the third edge that samples ring_rst_n low to the second
    // edge that samples it high (two synchronizer stages). After that it ignores every byte until
    // a cycle with ring_in_valid low, since a stream that runs on through the reset gives no packet
    // boundary. A gap in the reset's last cycle counts.
    ring_ignored = 1'b0;
    if (ring_low_edges >= 3 || (ring_release_edges >= 0 && ring_release_edges <= 1)) begin
      ring_position = 0;
      ring_local = 1'b0;
      ring_control = CONTROL_RESET;
      ring_in_step = !ring_in_valid;
      expected_out_valid = 1'b0;
    end else if (!ring_in_valid) begin
      ring_position = 0;
      ring_in_step = 1'b1;
      expected_out_valid = 1'b0;
    end else if (!ring_in_step) begin
      ring_ignored = 1'b1;
      expected_out_valid = 1'b0;
    end else begin
      expected_out_valid = 1'b1;
      ring_byte(ring_in);
    end
  end

  // ------------------------------------------------------------------
  // Ring master

  bit ring_busy = 1'b0;
  bit ring_quiet = 1'b0;
  realtime last_byte_time = 0.0;

  // Bytes are driven 1 ns after a ring edge and their output is read 1 ns after the next.
  task automatic ring_align();
    if ($realtime - ring_edge_time > 1.001 || $realtime - ring_edge_time < 0.999) begin
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic ring_idle(int cycles);
    ring_align();
    ring_in_valid = 1'b0;
    repeat (cycles) begin
      ring_in = random_word();
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic ring_send(input logic [7:0] packet [4], input int count, input bit chain, output logic [7:0] response [4]);
    ring_align();
    for (int k = 0; k < count; k++) begin
      ring_in = packet[k];
      ring_in_valid = 1'b1;
      @(posedge ring_clk);
      last_byte_time = $realtime;
      #1;
      response[k] = ring_out;
    end
    if (!chain) begin
      ring_in_valid = 1'b0;
      ring_in = random_word();
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic ring_access(input logic [1:0] operation, input logic [5:0] hops, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value, input bit chain = 1'b0, input int count = 4);
    logic [7:0] packet [4];
    logic [7:0] response [4];
    packet[0] = {operation, hops};
    packet[1] = address;
    packet[2] = data[15:8];
    packet[3] = data[7:0];
    ring_send(packet, count, chain, response);
    value = {response[2], response[3]};
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(2'b10, 6'd0, address, random_word(), value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    ring_access(2'b01, 6'd0, address, data, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value != expected) begin
      check_failed($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
    end
  endtask

  task automatic ring_lock();
    while (ring_busy) begin
      @(posedge ring_clk);
      #1;
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Write the snapshot register and poll it until the snapshot completes.
  task automatic take_snapshot(output bit completed, output bit pending_seen, output realtime written);
    logic [15:0] value;
    completed = 1'b0;
    ring_write(8'h02, 16'h0001);
    written = last_byte_time;
    ring_read(8'h02, value);
    pending_seen = value[0];
    for (int poll = 0; poll < 60 && value[0]; poll++) begin
      ring_read(8'h02, value);
    end
    completed = !value[0];
  endtask

  task automatic read_counters(output int done [4], output int failed [4], output int shorts);
    logic [15:0] value;
    for (int d = 0; d < 4; d++) begin
      ring_read(8'h10 + d, value);
      done[d] = value;
      ring_read(8'h14 + d, value);
      failed[d] = value;
    end
    ring_read(8'h18, value);
    shorts = value;
  endtask

  // Check the counters after a snapshot taken with nothing in flight.
  task automatic check_counters_exact(input string what);
    bit      completed;
    bit      pending_seen;
    realtime written;
    int      done [4];
    int      failed [4];
    int      shorts;
    ring_lock();
    take_snapshot(completed, pending_seen, written);
    if (!completed) begin
      check_failed($sformatf("%s: snapshot still pending after 60 reads", what));
    end
    read_counters(done, failed, shorts);
    ring_unlock();
    for (int d = 0; d < 4; d++) begin
      if (done[d] != done_count[d] % 65536 || failed[d] != fail_count[d] % 65536) begin
        check_failed($sformatf("%s: decoder %0d counters read DONE %0d FAIL %0d, expected %0d and %0d",
                               what, d, done[d], failed[d], done_count[d], fail_count[d]));
      end
    end
    if (shorts != short_count % 65536) begin
      check_failed($sformatf("%s: SHORT reads %0d, expected %0d", what, shorts, short_count));
    end
    note($sformatf("%s: counters DONE %0d %0d %0d %0d FAIL %0d %0d %0d %0d SHORT %0d", what,
                   done[0], done[1], done[2], done[3], failed[0], failed[1], failed[2], failed[3], shorts));
  endtask

  // ------------------------------------------------------------------
  // Sequencing helpers

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_ns(real delay);
    if (delay > 0.0) begin
      #(delay);
    end
  endtask

  function automatic bit traffic_done();
    return tx_queue.size() == 0 && !llr_valid && !frame_is_open && expected_frames.size() == 0 && out_count == 0;
  endfunction

  task automatic wait_frames_out(int count, int timeout_cycles, string what);
    int waited = 0;
    while (frames_out < count) begin
      if (waited >= timeout_cycles) begin
        check_failed($sformatf("%s: %0d of %0d frames out after %0d cycles", what, frames_out, count, timeout_cycles));
        return;
      end
      core_wait(10);
      waited += 10;
    end
  endtask

  task automatic wait_traffic_done(int timeout_cycles, string what);
    int waited = 0;
    while (!traffic_done()) begin
      if (waited >= timeout_cycles) begin
        check_failed($sformatf("%s: traffic not done after %0d cycles (%0d words queued, %0d frames expected, frame open %0d)",
                               what, timeout_cycles, tx_queue.size(), expected_frames.size(), frame_is_open));
        return;
      end
      core_wait(10);
      waited += 10;
    end
  endtask

  // Check the status flags once nothing is in flight.
  task automatic check_flags(string what);
    core_wait(50);
    for (int d = 0; d < 4; d++) begin
      if (pma_flag[d] != last_failed[d]) begin
        check_failed($sformatf("%s: pma_flag[%0d] is %0d, the decoder's last frame %0s", what, d, pma_flag[d],
                               last_failed[d] ? "failed" : "did not fail"));
      end
    end
    if (dec_valid) begin
      check_failed($sformatf("%s: dec_valid high with no frame in flight", what));
    end
  endtask

  // Hold rst_n low for exactly the given number of clk edges.
  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  // Hold ring_rst_n low for the given number of ring edges and return after the given number of
  // edges that sample it high, by default at the first ring cycle in which the node is out of
  // reset. Unless the input is kept, ring_in_valid is low from the rise.
  task automatic ring_reset(int cycles, int release_edges = 2, bit keep_input = 1'b0);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    if (!keep_input) begin
      ring_in_valid = 1'b0;
    end
    repeat (release_edges) begin
      @(posedge ring_clk);
      #1;
    end
  endtask

  function automatic int decodable_frame();
    return random_range(0, 23);
  endfunction

  // Keep frames offered while traffic_on is set.
  bit traffic_on = 1'b0;
  int traffic_failing_percent = 0;
  int traffic_short_percent = 0;
  int traffic_stray_percent = 0;
  int traffic_level_percent = 0;

  task automatic keep_traffic();
    while (traffic_on) begin
      if (tx_queue.size() < FRAME_WORDS) begin
        if (traffic_stray_percent > 0 && random_percent(traffic_stray_percent)) begin
          push_stray(random_range(1, 4));
        end
        if (traffic_short_percent > 0 && random_percent(traffic_short_percent)) begin
          push_short(random_range(0, SHORT_CASES - 1));
        end
        if (traffic_failing_percent > 0 && random_percent(traffic_failing_percent)) begin
          push_frame(random_range(28, 31));
        end else if (traffic_level_percent > 0 && random_percent(traffic_level_percent)) begin
          push_frame(random_range(CASE_FRAMES, CASE_FRAMES + LEVEL_FRAMES - 1));
        end else begin
          push_frame(decodable_frame());
        end
      end
      core_wait(20);
    end
  endtask

  // Random ring packets that change nothing in force.
  bit ring_traffic_on = 1'b0;

  task automatic keep_ring_traffic();
    logic [15:0] value;
    logic [7:0]  address;
    int          kind;
    while (ring_traffic_on) begin
      if (ring_quiet || ring_busy) begin
        @(posedge ring_clk);
        #1;
        continue;
      end
      ring_busy = 1'b1;
      kind = random_range(0, 9);
      address = random_percent(50) ? 8'(random_range(0, 3)) : 8'(random_word());

      // a second packet straight after the first one now and then
      if (random_percent(30)) begin
        ring_access(2'b10, 6'd0, 8'(random_range(0, 3)), random_word(), value, 1'b1);
      end
      case (kind)
        0, 1: ring_access(2'b10, 6'd0, address, random_word(), value);
        2: ring_access(2'b10, 6'(random_range(1, 63)), address, random_word(), value);
        3: ring_access(2'b01, 6'(random_range(1, 63)), 8'h01, random_word(), value);
        4: ring_access(2'b11, 6'(random_word()), address, random_word(), value);
        5: ring_access(2'b00, 6'(random_word()), address, random_word(), value);
        6: ring_access(2'b01, 6'd0, 8'h02, 16'h0001, value);
        7: ring_access(2'b10, 6'd0, 8'(random_range(8'h10, 8'h18)), random_word(), value);
        8: ring_access(2'(random_word()), 6'(random_word()), 8'h01, 16'h0000, value, 1'b0, random_range(1, 3));
        default: ring_access(2'b01, 6'd0, 8'(random_range(3, 255)), random_word(), value);
      endcase
      ring_busy = 1'b0;
      repeat (random_range(0, 4)) begin
        @(posedge ring_clk);
        #1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int      frames = 28;
    longint  longest = 0;
    real     interval;
    int      last_round;

    ready_mode = READY_ALWAYS;
    for (int n = 0; n < frames; n++) begin
      push_frame(n % 24);
    end
    note($sformatf("%0d frames offered back to back", frames));
    wait_frames_out(frames, frames * 1400 + 6000, "workload");
    wait_traffic_done(2000, "workload");
    check_flags("workload");

    // skip the first round, which holds the warm-up
    for (int n = 4; n + 4 < frames; n++) begin
      if (last_word_cycle.exists(n) && last_word_cycle.exists(n + 4)) begin
        if (last_word_cycle[n + 4] - last_word_cycle[n] > longest) begin
          longest = last_word_cycle[n + 4] - last_word_cycle[n];
        end
      end
    end
    last_round = 4 + 4 * ((frames - 1 - 4) / 4);
    if (last_word_cycle.exists(4) && last_word_cycle.exists(last_round)) begin
      interval = real'(last_word_cycle[last_round] - last_word_cycle[4]) / real'(last_round - 4);
    end else begin
      interval = 1.0e9;
    end
    $display("FIGURE decode_cycles %0d", longest);
    $display("FIGURE frame_interval_cycles %0.1f", interval);
    if (longest == 0 || longest > 1200) begin
      check_failed($sformatf("decode_cycles %0d is over 1200", longest));
    end
    if (interval > 300.0) begin
      check_failed($sformatf("frame_interval_cycles %0.1f is over 300", interval));
    end
  endtask

  task automatic run_backpressure();
    int frames = 22;
    int out_before;
    int first;

    tx_gap_percent = 5;
    tx_gap_longest = 3;
    for (int n = 0; n < frames; n++) begin
      push_frame(n == 7 || n == 13 ? random_range(28, 31) : decodable_frame());
    end

    // fill everything behind a stopped output
    ready_mode = READY_NEVER;
    for (int waited = 0; ready_stall_longest < 1500 && waited < 12000; waited += 10) begin
      core_wait(10);
    end
    if (ready_stall_longest < 1500) begin
      check_failed($sformatf("llr_ready did not fall for long behind a stopped output (longest stall %0d cycles)", ready_stall_longest));
    end
    if (words_out != 0) begin
      check_failed("words left while dec_ready was low");
    end
    if (!dec_valid) begin
      check_failed("dec_valid low with decoded frames waiting");
    end

    // Each decoder ends its first frame and then waits in slide 11 of its second for output
    // credits, so those four frames never free their slots and exactly ten frames fit.
    if (frames_opened != 10) begin
      check_failed($sformatf("%0d frames opened behind a stopped output from an empty block, expected 10", frames_opened));
    end
    note($sformatf("output stopped: %0d frames opened, llr_ready low for %0d cycles", frames_opened, ready_stall_longest));

    // toggle ready every cycle
    note("output ready toggled at random");
    ready_mode = READY_RANDOM;
    ready_percent = random_range(30, 70);
    core_wait(3000);

    // long stops and short bursts
    note($sformatf("output ready in bursts, %0d frames out", frames_out));
    ready_mode = READY_BURSTS;
    ready_low_longest = 900;
    ready_high_longest = 200;
    out_before = frames_out;
    wait_frames_out(out_before + 6, 20000, "backpressure bursts");

    // a second full stop
    note($sformatf("output stopped again, %0d frames out", frames_out));
    ready_mode = READY_NEVER;
    core_wait(3000);

    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_frames_out(frames, 30000, "backpressure");
    wait_traffic_done(3000, "backpressure");
    check_flags("backpressure");

    // Stop the output early in each frame of a round until the same decoder has ended its
    // next frame, so that its reorder buffer holds two statuses. Paired frames differ in status.
    note("output stopped inside frames until the next frame of the decoder is done");
    first = frame_number;
    ready_mode = READY_ALWAYS;
    tx_gap_percent = 0;
    push_frame(28);
    push_frame(decodable_frame());
    push_frame(30);
    push_frame(29);
    push_frame(decodable_frame());
    push_frame(31);
    push_frame(28);
    push_frame(decodable_frame());
    for (int n = first; n < first + 4; n++) begin
      stop_inside_frame(n, 30, 1600);
    end
    wait_traffic_done(8000, "backpressure with two statuses held");
    check_flags("backpressure with two statuses held");
  endtask

  // Wait until the given number of words of a frame has left.
  task automatic wait_output_words(int number, int words, int timeout_cycles);
    for (int waited = 0; !(expected_frames.size() > 0 && expected_frames[0].number == number && out_count >= words); waited++) begin
      if (waited >= timeout_cycles) begin
        check_failed($sformatf("frame %0d did not reach word %0d of the output", number, words - 1));
        return;
      end
      core_wait(1);
    end
  endtask

  // Hold dec_ready low once the given number of words of a frame has left.
  task automatic stop_inside_frame(int number, int words, int cycles);
    wait_output_words(number, words, 8000);
    ready_mode = READY_NEVER;
    core_wait(cycles);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_gaps();
    int      out_before;
    longint  start_cycle;
    longint  latency;

    tx_gap_percent = random_range(20, 40);
    tx_gap_longest = random_range(3, 9);
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // full frames with stray words between them
    push_stray(3);
    push_frame(decodable_frame());
    push_stray(2);
    push_frame(decodable_frame());
    push_frame(decodable_frame());
    push_stray(random_range(1, 6));

    // misplaced frame starts in the order of the seed
    for (int k = 0; k < SHORT_CASES; k++) begin
      push_short((k + seed) % SHORT_CASES);
      if (random_percent(50)) begin
        push_frame(decodable_frame());
        push_stray(random_range(0, 3));
      end
    end
    push_frame(decodable_frame());
    push_stray(2);
    push_frame(random_range(24, 31));

    // an input slower than the decoders, which then wait for their loads
    note($sformatf("%0d words queued with gaps of up to %0d cycles", tx_queue.size(), tx_gap_longest));
    tx_gap_percent = 90;
    tx_gap_longest = 15;
    push_frame(decodable_frame());
    push_short((seed + 2) % SHORT_CASES);
    push_frame(random_range(24, 31));
    wait_traffic_done(40000, "gaps");
    check_flags("gaps");
    note($sformatf("%0d frames out, %0d stray words dropped, %0d short frames", frames_out, stray_dropped, short_count));

    // following frames that stop after four positions, and frames that come too late to join
    join_rounds(1'b0);
    join_rounds(1'b1);

    // one frame into an idle block
    tx_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    core_wait(2500);
    out_before = frames_out;
    start_cycle = core_cycle;
    push_frame(decodable_frame());
    wait_frames_out(out_before + 1, 4000, "frame after idle");
    latency = last_word_cycle.exists(frame_number - 1) ? last_word_cycle[frame_number - 1] - start_cycle : 0;
    note($sformatf("frame after idle out %0d cycles after its first word was offered", latency));

    // Allow 29 slides of 50 cycles (warm-up and frame) plus the input and output pipelines.
    if (latency > IDLE_FRAME_CYCLES) begin
      check_failed($sformatf("frame into an idle block took %0d cycles, over %0d", latency, IDLE_FRAME_CYCLES));
    end

    // a short frame into an idle block, ended by the next start
    core_wait(1500);
    push_short(seed % SHORT_CASES);
    push_frame(decodable_frame());
    wait_traffic_done(6000, "gaps after idle");
    check_flags("gaps after idle");

    // paused frames that must not hold back the frames before them
    run_input_pause();
  endtask

  // Run one round on each decoder: a frame A, three one-word frames for the other decoders,
  // then a frame B for the decoder of A. Without late, B pauses for 1500 cycles after position 3,
  // and A must leave during the pause, since a frame whose words are all taken never waits for
  // the input of the next. With late, B is offered
  // after A's word 30 has left (slide 16) at a delay swept by round and seed, which places its
  // position 0 from just before slide 19 of A to slide 22. If it misses slide 19, it must wait
  // for the next round.
  task automatic join_rounds(bit late);
    int     first;
    int     a;
    int     b;
    int     delay;
    longint apart;

    note(late ? "frames offered around slides 19 to 23 of the decoder's frame" : "following frames paused after position 3");
    tx_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    first = frame_number;
    for (int round = 0; round < 4; round++) begin
      push_frame(decodable_frame());
      for (int k = 0; k < 3; k++) begin
        push_short(0);
      end
      if (!late) begin
        push_frame(CASE_FRAMES + (round + seed) % LEVEL_FRAMES, FRAME_WORDS, 40, 1500);
        continue;
      end

      // hold B back until A is in slide 16
      a = first + 5 * round;
      wait_queue_empty();
      tx_hold = 1'b1;
      push_frame(24 + (round + seed) % 4);
      wait_output_words(a, 31, 4000);
      delay = 60 + 60 * round + 30 * (seed % 2);
      core_wait(delay);
      tx_hold = 1'b0;
      note($sformatf("round %0d: frame %0d offered %0d cycles after word 30 of frame %0d", round, a + 4, delay, a));
      wait_traffic_done(6000, "late frames");
    end
    wait_traffic_done(20000, late ? "late frames" : "following frames paused");

    // compare the last words of A and B
    for (int round = 0; round < 4; round++) begin
      a = first + 5 * round;
      b = a + 4;
      if (!last_word_cycle.exists(a) || !last_word_cycle.exists(b)) begin
        check_failed($sformatf("bench: frames %0d and %0d of round %0d not both out", a, b, round));
        continue;
      end
      apart = last_word_cycle[b] - last_word_cycle[a];
      note($sformatf("round %0d: frame %0d out %0d cycles after frame %0d", round, b, apart, a));
      if (!late && (!position_four_cycle.exists(b) || last_word_cycle[a] >= position_four_cycle[b])) begin
        check_failed($sformatf("frame %0d waited for position 4 of frame %0d, whose input was paused", a, b));
      end

      // B is held before A ends, so it needs at most one empty slide, its warm-up and its own 24 slides.
      if (late && apart > 1500 + 20) begin
        check_failed($sformatf("frame %0d out %0d cycles after frame %0d, over 30 slides", b, apart, a));
      end
    end
  endtask

  // Pause frame 4 of each try after its first words. Frames 0 to 3 have all their words taken
  // and must leave as if frame 4 were not there.
  task automatic run_input_pause();
    int     lengths [6] = '{9, 10, 30, 59, 60, 100};
    int     first;
    longint latency;
    longint longest;

    ready_mode = READY_ALWAYS;
    tx_gap_percent = 0;
    foreach (lengths[i]) begin
      first = frame_number;
      for (int n = 0; n < 4; n++) begin
        push_frame(decodable_frame());
      end
      push_frame(decodable_frame(), FRAME_WORDS, lengths[i], PAUSE_CYCLES);
      note($sformatf("frames %0d to %0d back to back, frame %0d paused for %0d cycles after %0d words",
                     first, first + 3, first + 4, PAUSE_CYCLES, lengths[i]));
      wait_traffic_done(PAUSE_CYCLES + 8000, "input_pause");

      // time each frame from its first word
      longest = 0;
      for (int n = first; n < first + 4; n++) begin
        if (!first_word_cycle.exists(n) || !last_word_cycle.exists(n)) begin
          check_failed($sformatf("bench: frame %0d was not both opened and out", n));
          continue;
        end
        latency = last_word_cycle[n] - first_word_cycle[n];
        if (latency > longest) begin
          longest = latency;
        end
        if (latency > IDLE_FRAME_CYCLES) begin
          check_failed($sformatf("frame %0d out %0d cycles after its first word, over %0d, with frame %0d paused after %0d words",
                                 n, latency, IDLE_FRAME_CYCLES, first + 4, lengths[i]));
        end
      end
      note($sformatf("frames %0d to %0d out at most %0d cycles after their first words", first, first + 3, longest));
      core_wait(200);
    end

    late_follower_search();

    // start words that wait at the framer while the level changes
    held_start_level(7, 1);
    held_start_level(6, 2);
    held_start_level(5, 1);
    held_start_level(4, 2);
    ring_lock();
    ring_write(8'h01, CONTROL_RESET);
    ring_unlock();
    check_flags("input_pause");
  endtask

  // Fill the block behind a stopped output until the start word of frame 10, which ends frame 9
  // short, waits at the framer for slot 4, then change the level. Frame 10 must keep the level in
  // force when its start word was taken, though its slot opens after the change.
  task automatic held_start_level(int old_level, int new_level);
    int      first = frame_number;
    int      held = first + 10;
    int      taken_before;
    realtime written;
    realtime taken;

    ring_lock();
    ring_write(8'h01, CONTROL_RESET);
    written = last_byte_time;
    ring_unlock();
    wait_ns(written + CONFIG_DELAY_NS - $realtime);

    // Frames 0 to 8, the first 100 words of frame 9 and a level frame. The short frame's result
    // is known at level 7 only, so frame 9 pauses while the old level is written.
    ready_mode = READY_NEVER;
    for (int n = 0; n < 9; n++) begin
      push_frame(decodable_frame());
    end
    push_frame(1, short_length(1), 50, 400);
    push_frame(CASE_FRAMES + (first + seed) % LEVEL_FRAMES);
    for (int waited = 0; !(frame_number == held && open_frame.length >= 50); waited++) begin
      if (waited >= 8000) begin
        check_failed($sformatf("bench: frame %0d did not reach its pause behind a stopped output", held - 1));
        break;
      end
      core_wait(1);
    end
    ring_lock();
    ring_write(8'h01, 16'(16 * old_level + 1));
    written = last_byte_time;
    ring_unlock();
    wait_ns(written + CONFIG_DELAY_NS - $realtime);
    if (frame_number != held || open_frame.length != 50) begin
      check_failed($sformatf("bench: frame %0d went on before level %0d was in force", held - 1, old_level));
    end

    // the start word of frame 10
    for (int waited = 0; frame_number <= held; waited++) begin
      if (waited >= 8000) begin
        check_failed($sformatf("bench: start word of frame %0d not taken behind a stopped output", held));
        break;
      end
      core_wait(1);
    end
    taken = last_open_time;
    taken_before = words_taken;
    if (open_frame.levels != 8'h01 << old_level) begin
      check_failed($sformatf("bench: frame %0d may take levels %08b, not only level %0d", held, open_frame.levels, old_level));
    end

    // change the level while the start word waits
    wait_ns(taken + 300.0 - $realtime);
    ring_lock();
    ring_write(8'h01, 16'(16 * new_level + 1));
    ring_unlock();
    core_wait(3000);
    if (words_taken != taken_before) begin
      check_failed($sformatf("bench: %0d words after the start word of frame %0d taken behind a stopped output", words_taken - taken_before, held));
    end
    ready_mode = READY_ALWAYS;
    wait_traffic_done(12000, "held start words");

    if (!frame_level.exists(held) || frame_level[held] != old_level) begin
      check_failed($sformatf("frame %0d decoded at level %0d, not at level %0d, which was in force when its start word was taken",
                             held, frame_level.exists(held) ? frame_level[held] : -1, old_level));
    end
    note($sformatf("frame %0d held at the framer from level %0d to level %0d, decoded at level %0d", held, old_level, new_level,
                   frame_level.exists(held) ? frame_level[held] : -1));
  endtask

  // Find the first delay at which a frame X misses slide 19 of its decoder's frame W. X then
  // waits for W to end, and the next frame of the same decoder, right behind X at full rate,
  // gives the longest time from a last word taken to the last word out.
  task automatic late_follower_search();
    int low = 0;
    int high = 128;
    int delay;
    bit joined;
    bit low_seen = 1'b0;
    bit high_seen = 1'b0;

    note("frames offered ever later after word 30 of the decoder's frame");
    while (high - low > 1) begin
      delay = (low + high) / 2;
      late_follower_probe(delay, joined);
      if (joined) begin
        low = delay;
        low_seen = 1'b1;
      end else begin
        high = delay;
        high_seen = 1'b1;
      end
    end
    if (!low_seen || !high_seen) begin
      check_failed($sformatf("bench: every frame offered from 1 to %0d cycles after word 30 %0s slide 19", high - 1, low_seen ? "joined" : "missed"));
      return;
    end
    note($sformatf("a frame offered %0d cycles after word 30 of its decoder's frame is the first to miss slide 19", high));

    // Offer X later still, once on each decoder, so that its position 0 is held while W is in slides 20 to 22,
    // where no load may take it.
    for (int k = 0; k < 4; k++) begin
      late_follower_probe(high + 60 + 20 * k, joined);
      if (joined) begin
        check_failed($sformatf("bench: a frame offered %0d cycles after word 30 joined slide 19", high + 60 + 20 * k));
      end
    end
  endtask

  // Offer X delay cycles after word 30 of W has left, then three one-word frames and the next frame of W's decoder.
  task automatic late_follower_probe(int delay, output bit joined);
    int     w = frame_number;
    int     x = w + 4;
    int     follower = w + 8;
    longint apart;

    push_frame(decodable_frame());
    for (int k = 0; k < 3; k++) begin
      push_short(0);
    end
    wait_queue_empty();
    tx_hold = 1'b1;
    push_frame(decodable_frame());
    for (int k = 0; k < 3; k++) begin
      push_short(0);
    end
    push_frame(decodable_frame());
    wait_output_words(w, 31, 4000);
    core_wait(delay);
    tx_hold = 1'b0;
    wait_traffic_done(8000, "late followers");

    // compare the last words of W and X
    joined = 1'b0;
    if (!last_word_cycle.exists(w) || !last_word_cycle.exists(x) || !out_delay.exists(x) || !out_delay.exists(follower)) begin
      check_failed($sformatf("bench: frames %0d, %0d and %0d not all out with dec_ready high", w, x, follower));
      return;
    end
    apart = last_word_cycle[x] - last_word_cycle[w];
    joined = apart <= 1300;
    note($sformatf("delay %0d: frame %0d out %0d cycles after frame %0d (%0s), frames %0d and %0d out %0d and %0d cycles after their last words",
                   delay, x, apart, w, joined ? "joined" : "missed slide 19", x, follower, out_delay[x], out_delay[follower]));
  endtask

  // Wait until every queued word has been taken.
  task automatic wait_queue_empty();
    for (int waited = 0; tx_queue.size() != 0 || llr_valid; waited++) begin
      if (waited >= 4000) begin
        check_failed("bench: queued words not taken within 4000 cycles");
        return;
      end
      core_wait(1);
    end
  endtask

  // Wait for a frame half taken whose number is not a multiple of 4.
  task automatic wait_reset_point(bit output_waiting);
    for (int waited = 0; waited < 8000; waited++) begin
      if (frame_is_open && frame_number % 4 != 0 && open_frame.length > 20 && open_frame.length < 200 && (dec_valid || !output_waiting)) begin
        return;
      end
      core_wait(1);
    end
    check_failed("bench: no point found for a core reset in mid-traffic");
  endtask

  // Wait until a frame opened at or after the given time has left.
  task automatic wait_frame_opened_after(realtime when, string what);
    int waited = 0;
    int number;
    while (!(frame_number > 0 && last_open_time >= when)) begin
      if (waited >= 6000) begin
        check_failed($sformatf("%s: no frame opened after %0.1f ns", what, when));
        return;
      end
      core_wait(10);
      waited += 10;
    end
    number = frame_number - 1;
    for (waited = 0; !last_word_cycle.exists(number); waited += 10) begin
      if (waited >= 6000) begin
        check_failed($sformatf("%s: frame %0d not out after 6000 cycles", what, number));
        return;
      end
      core_wait(10);
    end
  endtask

  task automatic run_core_reset();
    logic [15:0] id_value;
    logic [15:0] control_value;
    int          lead;
    realtime     released;

    ready_mode = READY_ALWAYS;
    tx_gap_percent = 3;
    tx_gap_longest = 2;
    for (int n = 0; n < 12; n++) begin
      push_frame(decodable_frame());
    end
    wait_frames_out(3, 6000, "core_reset before the reset");

    // A frame number that is not a multiple of 4 makes the restart visible in the status.
    wait_reset_point(1'b0);

    // minimum reset in mid-traffic with a ring read across it
    ring_lock();
    ring_align();
    lead = random_range(1, 4);
    fork
      begin
        ring_access(2'b10, 6'd0, 8'h00, random_word(), id_value, 1'b1);
        ring_access(2'b10, 6'd0, 8'h01, random_word(), control_value);
      end
      begin
        #(lead * 1.3);
        note($sformatf("core reset with %0d frames out and %0d opened", frames_out, frames_opened));
        core_reset(CORE_RESET_CYCLES);

        // Offer the first word of a new frame in the first cycle after the reset. A level
        // frame shows whether it took the core's reset level or the ring's.
        tx_queue.delete();
        push_frame(CASE_FRAMES + seed % LEVEL_FRAMES);
        tx_replace_requests++;
        ready_first_high = -1;
      end
    join
    ring_unlock();
    if (id_value != ID_VALUE || control_value != CONTROL_RESET) begin
      check_failed($sformatf("ring reads across a core reset returned ID %04h CONTROL %04h", id_value, control_value));
    end
    for (int n = 0; n < 6; n++) begin
      push_frame(decodable_frame());
    end
    wait_traffic_done(12000, "core_reset after the first reset");
    note($sformatf("llr_ready first high %0d edges after rst_n was sampled high", ready_first_high));
    check_flags("core_reset after the first reset");
    check_counters_exact("core_reset after the first reset");

    // a second reset with output waiting, a frame half sent and level 0 on the ring side
    note("level 0 written for the second core reset");
    ring_lock();
    ring_write(8'h01, 16'h0001);
    ring_unlock();
    for (int n = 0; n < 3; n++) begin
      push_frame(decodable_frame());
    end
    wait_frames_out(frames_out + 1, 4000, "core_reset before the second reset");
    tx_gap_percent = 80;
    tx_gap_longest = 8;
    for (int n = 0; n < 4; n++) begin
      push_frame(decodable_frame());
    end
    ready_mode = READY_NEVER;
    wait_reset_point(1'b1);
    note($sformatf("second core reset, dec_valid %0d, input frame %0d open with %0d words", dec_valid, frame_number - 1, open_frame.length));
    core_reset(CORE_RESET_CYCLES);
    released = $realtime;
    ready_mode = READY_ALWAYS;
    tx_gap_percent = 3;
    tx_gap_longest = 2;
    push_frame(CASE_FRAMES + (seed + 1) % LEVEL_FRAMES);
    for (int n = 0; n < 2; n++) begin
      push_frame(decodable_frame());
    end
    wait_frame_opened_after(released + CONFIG_DELAY_NS, "core_reset at the ring's level after the reset");
    wait_traffic_done(20000, "core_reset after the second reset");
    note($sformatf("%0d stray words dropped", stray_dropped));
    check_flags("core_reset after the second reset");
    check_counters_exact("core_reset after the second reset");

    sweep_core_resets();
    reset_disabled_level();
  endtask

  // Hold a start word from the first cycle after a minimum core reset while the ring side holds
  // enable 0 and level 2, with the release moved across a ring cycle from try to try. The word is
  // taken only under the core's reset value, so its frame must be decoded at level 7.
  task automatic reset_disabled_level();
    int early = 0;

    ready_mode = READY_ALWAYS;
    tx_gap_percent = 0;
    for (int phase = 0; phase < 5; phase++) begin
      ring_lock();
      ring_write(8'h01, 16'h0020);
      ring_unlock();
      wait_traffic_done(8000, "disabled reset");
      @(posedge ring_clk);
      #(1.0 * phase + 0.3);
      core_reset(CORE_RESET_CYCLES);
      tx_queue.delete();
      push_frame(CASE_FRAMES + (phase + seed) % LEVEL_FRAMES);
      tx_replace_requests++;
      core_wait(3000);
      if (frame_is_open) begin
        early++;
      end

      // enable again, so that the frame opens
      ring_lock();
      ring_write(8'h01, CONTROL_RESET);
      ring_unlock();
      wait_traffic_done(8000, "disabled reset");
    end
    check_flags("disabled reset");
    note($sformatf("5 start words held across a core reset under enable 0, %0d taken before enable was set", early));
  endtask

  // Start the same five frames in the first cycle after a minimum core reset.
  task automatic restart_frames(output longint released_cycle);
    core_reset(CORE_RESET_CYCLES);
    released_cycle = core_cycle;
    tx_queue.delete();
    for (int f = 0; f < 5; f++) begin
      push_frame(f);
    end
    tx_replace_requests++;
  endtask

  // Minimum core resets swept over the words on their way to and from decoder 2. The traffic after each reset
  // is the same, so each step moves the fall of rst_n one cycle further into it. The first 50 steps cover a
  // whole slide of frame 2 from the last word of frame 0, while decoder 2 still loads it, and the other 24 the
  // end of frame 2.
  task automatic sweep_core_resets();
    longint released_cycle;
    longint first_end;
    longint second_end;
    int     steps = 74;
    int     offset;

    note("core resets swept over decoder 2's streams");
    ring_lock();
    ring_write(8'h01, CONTROL_RESET);
    ring_unlock();
    ready_mode = READY_ALWAYS;
    tx_gap_percent = 0;

    // time the traffic once without a reset in it
    restart_frames(released_cycle);
    wait_frames_out(frames_out + 3, 6000, "core reset sweep, timing pass");
    if (!last_word_cycle.exists(0) || !last_word_cycle.exists(2)) begin
      check_failed("core reset sweep: frames 0 and 2 did not leave");
      return;
    end
    first_end = last_word_cycle[0] - released_cycle;
    second_end = last_word_cycle[2] - released_cycle;
    note($sformatf("frames 0 and 2 leave %0d and %0d cycles after the reset", first_end, second_end));

    for (int step = 0; step < steps; step++) begin
      offset = step < 50 ? int'(first_end) + step : int'(second_end) - 16 + (step - 50);
      restart_frames(released_cycle);
      core_wait(offset);
    end
    note($sformatf("%0d core resets swept, %0d frames out", steps, frames_out));

    // nothing left over from the last reset
    restart_frames(released_cycle);
    wait_traffic_done(8000, "core reset sweep");
    check_flags("core reset sweep");
    check_counters_exact("core reset sweep");
  endtask

  task automatic run_ring_reset();
    logic [15:0] value;
    realtime     written;

    ready_mode = READY_ALWAYS;
    tx_gap_percent = 2;
    tx_gap_longest = 2;
    traffic_on = 1'b1;
    traffic_failing_percent = 20;
    fork
      keep_traffic();
    join_none
    wait_frames_out(2, 6000, "ring_reset before the write");

    // level 0 in force, then a ring reset in mid-traffic
    ring_lock();
    ring_write(8'h01, 16'h0001);
    written = last_byte_time;
    ring_unlock();
    wait_frame_opened_after(written + CONFIG_DELAY_NS, "ring_reset at level 0");
    ring_lock();
    ring_idle(random_range(0, 3));
    note("ring reset in mid-traffic");
    ring_reset(RING_RESET_CYCLES);
    written = $realtime;
    expect_register(8'h01, CONTROL_RESET, "first access after a ring reset");
    expect_register(8'h02, 16'h0000, "after a ring reset");
    expect_register(8'h10, 16'h0000, "after a ring reset");
    ring_unlock();
    wait_frame_opened_after(written + CONFIG_DELAY_NS, "ring_reset back at level 7");
    wait_frames_out(frames_out + 2, 6000, "ring_reset after the reset");

    // a snapshot, then a ring reset while it may still be pending
    note("ring reset right after a snapshot write");
    ring_lock();
    ring_write(8'h02, 16'h0001);
    ring_reset(RING_RESET_CYCLES);
    expect_register(8'h02, 16'h0000, "pending snapshot after a ring reset");
    for (int address = 8'h10; address <= 8'h18; address++) begin
      expect_register(address, 16'h0000, "counter copies after a ring reset");
    end
    ring_unlock();
    wait_frames_out(frames_out + 3, 6000, "ring_reset after the second reset");

    // a ring reset during a packet
    note("ring reset during a packet");
    ring_lock();
    ring_align();
    fork
      ring_access(2'b10, 6'd0, 8'h00, random_word(), value);
      begin
        #(random_range(2, 14) * 1.0 + 0.4);
        ring_rst_n = 1'b0;
      end
    join
    ring_idle(4);
    ring_rst_n = 1'b1;
    ring_idle(2);
    expect_register(8'h00, ID_VALUE, "after a ring reset during a packet");

    // A packet whose byte 0 comes on the second edge after the rise is lost, and its other bytes
    // must not be taken as a packet. One whose byte 0 comes on the fourth edge after a gap is taken.
    note("packets just after a ring reset");
    ring_reset(RING_RESET_CYCLES, 1);
    ring_access(2'b10, 6'd1, 8'h40, 16'h0100, value);
    expect_register(8'h01, CONTROL_RESET, "CONTROL after a packet in the ring reset's last cycle");
    ring_reset(RING_RESET_CYCLES, 3);
    ring_write(8'h01, 16'h0011);
    expect_register(8'h01, 16'h0011, "CONTROL written on the fourth edge after a ring reset");
    ring_write(8'h01, CONTROL_RESET);
    ring_unlock();

    sweep_stream_resets();

    traffic_on = 1'b0;
    wait_traffic_done(12000, "ring_reset");
    check_flags("ring_reset");
    check_counters_exact("ring_reset, counters kept through ring resets");
  endtask

  // Runs of bytes forwarded from the stream, each from byte 0 of a packet. Only a ring reset may
  // cut one short.
  logic [7:0] stream_forwarded [4] = '{8'h80, 8'h40, 8'h01, 8'h00};
  bit         stream_watch = 1'b0;
  int         stream_run = 0;
  bit         stream_run_bad = 1'b0;
  int         stream_errors = 0;

  always @(posedge ring_clk) begin
    if (stream_watch && ring_out_valid) begin
      if (!stream_run_bad && ring_out != stream_forwarded[stream_run % 4]) begin
        check_failed($sformatf("forwarded stream out of step: byte %0d of a run is %02h, expected %02h", stream_run, ring_out, stream_forwarded[stream_run % 4]));
        stream_run_bad = 1'b1;
        stream_errors++;
      end
      stream_run++;
    end else begin
      if (stream_watch && !stream_run_bad && stream_run % 4 != 0 && ring_low_edges < 2) begin
        check_failed($sformatf("forwarded stream cut after %0d bytes outside a ring reset", stream_run));
        stream_errors++;
      end
      stream_run = 0;
      stream_run_bad = 1'b0;
    end
  end

  // Minimum ring resets swept over the phases of a gapless stream of reads for the next lane.
  // The node must take and forward nothing from the reset until the stream's next gap.
  task automatic sweep_stream_resets();
    logic [15:0] value;
    int          tries = 24;
    int          lead;
    int          packets;
    int          errors_before;
    int          stream_errors_before;
    int          control_wrong = 0;
    int          forward_wrong = 0;
    int          step_wrong = 0;

    note("ring resets swept over a gapless packet stream");
    ring_lock();
    for (int t = 0; t < tries; t++) begin
      ring_write(8'h01, CONTROL_RESET);
      errors_before = ring_out_errors;
      stream_errors_before = stream_errors;
      stream_watch = 1'b1;

      // reset after lead bytes of the stream, then about 180 more cycles of it
      lead = 40 + t;
      packets = (lead + RING_RESET_CYCLES + 180) / 4 + 1;
      fork
        for (int k = 0; k < packets; k++) begin
          ring_access(2'b10, 6'd1, 8'h40, 16'h0100, value, 1'b1);
        end
        begin
          repeat (lead) begin
            @(posedge ring_clk);
            #1;
          end
          ring_reset(RING_RESET_CYCLES, 0, 1'b1);
        end
      join
      ring_idle(3);
      stream_watch = 1'b0;

      // registers kept and nothing out of step
      ring_read(8'h01, value);
      if (value != CONTROL_RESET) begin
        check_failed($sformatf("ring reset at byte %0d of a packet stream: CONTROL reads %04h, expected %04h", lead % 4, value, CONTROL_RESET));
        control_wrong++;
      end
      if (ring_out_errors != errors_before) begin
        forward_wrong++;
      end
      if (stream_errors != stream_errors_before) begin
        step_wrong++;
      end
    end
    ring_unlock();
    note($sformatf("%0d ring resets in a packet stream: CONTROL wrong after %0d, bytes forwarded before a gap after %0d, out of step after %0d",
                   tries, control_wrong, forward_wrong, step_wrong));
  endtask

  // Resets at their minimum lengths from a random state.
  task automatic run_reset_min();
    int          out_before;
    int          choice;
    logic [15:0] value;
    int          steps;
    realtime     written;
    int          opened_before;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    tx_gap_percent = 15;
    tx_gap_longest = 5;
    traffic_on = 1'b1;
    traffic_failing_percent = 15;
    traffic_level_percent = 20;
    traffic_short_percent = 15;
    traffic_stray_percent = 20;
    ring_traffic_on = 1'b1;
    fork
      keep_traffic();
      keep_ring_traffic();
    join_none

    for (int event_index = 0; event_index < 9; event_index++) begin
      choice = (event_index + seed) % 3;
      core_wait(random_range(100, 1500));
      #(random_range(0, 740) * 0.001);
      out_before = frames_out;
      case (choice)
        0: begin
          note("core reset alone");
          core_reset(CORE_RESET_CYCLES);
        end
        1: begin
          note("ring reset alone");
          ring_quiet = 1'b1;
          ring_reset(RING_RESET_CYCLES);
          ring_quiet = 1'b0;
        end
        default: begin
          note("core and ring resets together");
          ring_quiet = 1'b1;
          fork
            core_reset(CORE_RESET_CYCLES);
            begin
              #(random_range(0, 8) * 0.7);
              ring_reset(RING_RESET_CYCLES);
            end
          join
          ring_quiet = 1'b0;
        end
      endcase
      ring_lock();
      expect_register(8'h01, CONTROL_RESET, "after a reset from a random state");
      expect_register(8'h00, ID_VALUE, "after a reset from a random state");
      ring_unlock();
      wait_frames_out(out_before + 1, 5000, "a frame after a reset from a random state");
    end

    // ring reset at every core-cycle offset of the transfer that carries a write
    note("ring resets swept over a write's transfer");
    ring_traffic_on = 1'b0;
    traffic_short_percent = 0;
    steps = int'(20.0 * ring_period / clk_period);
    ring_lock();
    for (int step = 0; step < steps; step++) begin
      ring_access(2'b01, 6'd0, 8'h01, step % 2 == 0 ? 16'h0001 : 16'h0051, value, 1'b1);
      ring_in_valid = 1'b0;
      written = last_byte_time;
      wait_ns(written + 1.37 + step * clk_period - $realtime);
      ring_reset(RING_RESET_CYCLES);
      expect_register(8'h01, CONTROL_RESET, $sformatf("ring reset %0d core cycles after a write", step));
    end
    ring_unlock();
    note($sformatf("%0d ring resets swept over the write's transfer", steps));
    out_before = frames_out;
    wait_frames_out(out_before + 2, 5000, "frames after the sweep");

    traffic_on = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_traffic_done(15000, "reset_min");
    check_flags("reset_min");
    check_counters_exact("reset_min");

    // A core reset inside a long ring reset leaves the core at its reset level until the ring
    // is back, so the level frames opened in between must all decode at level 7.
    note("core reset inside a ring reset, level frames opened before the ring leaves reset");
    opened_before = frames_opened;
    tx_gap_percent = 0;
    ring_lock();
    fork
      ring_reset(RING_RESET_CYCLES + 220);
      begin
        wait_ns(3.0 * ring_period);
        core_reset(CORE_RESET_CYCLES);
        for (int f = 0; f < LEVEL_FRAMES; f++) begin
          push_frame(CASE_FRAMES + (f + seed) % LEVEL_FRAMES);
        end
      end
    join
    if (frames_opened - opened_before < LEVEL_FRAMES) begin
      check_failed($sformatf("only %0d level frames opened while the ring was in reset", frames_opened - opened_before));
    end
    expect_register(8'h01, CONTROL_RESET, "CONTROL after a core reset inside a ring reset");
    ring_unlock();
    wait_traffic_done(8000, "reset_min after a core reset inside a ring reset");
    check_flags("reset_min after a core reset inside a ring reset");
    check_counters_exact("reset_min after a core reset inside a ring reset");
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] other;
    bit          completed;
    bit          pending_seen;
    realtime     written;
    realtime     finished;
    int          done [4];
    int          failed [4];
    int          shorts;
    int          previous_done [4];
    int          low;
    int          high;
    int          pending_count = 0;
    int          steps;
    int          kept_done [4];
    int          kept_failed [4];
    int          kept_shorts;
    bit          completed_before_release;
    int          completed_count = 0;

    ready_mode = READY_RANDOM;
    ready_percent = 90;
    tx_gap_percent = 5;
    tx_gap_longest = 3;
    traffic_on = 1'b1;
    traffic_failing_percent = 35;
    traffic_short_percent = 20;
    fork
      keep_traffic();
    join_none

    ring_lock();
    ring_idle(2);

    // registers after reset
    note("register reads and writes");
    expect_register(8'h00, ID_VALUE, "ID");
    expect_register(8'h01, CONTROL_RESET, "CONTROL after reset");
    expect_register(8'h02, 16'h0000, "SNAPSHOT after reset");
    for (int address = 8'h10; address <= 8'h18; address++) begin
      expect_register(address, 16'h0000, "counter before any snapshot");
    end
    expect_register(8'h03, 16'h0000, "unused address");
    expect_register(8'h0F, 16'h0000, "unused address");
    expect_register(8'h19, 16'h0000, "unused address");
    expect_register(8'h80, 16'h0000, "unused address");
    expect_register(8'hFF, 16'h0000, "unused address");

    // writes that must not land
    ring_write(8'h00, 16'h1234);
    expect_register(8'h00, ID_VALUE, "ID after a write");
    ring_write(8'h05, 16'hFFFF);
    expect_register(8'h05, 16'h0000, "unused address after a write");
    ring_write(8'h12, 16'hABCD);
    expect_register(8'h12, 16'h0000, "DONE_2 after a write");

    // only enable and level are kept
    ring_write(8'h01, 16'hFFFF);
    expect_register(8'h01, CONTROL_RESET, "CONTROL after writing ones");
    ring_write(8'h01, 16'h5A71);
    expect_register(8'h01, CONTROL_RESET, "CONTROL after writing spare bits");

    // packets for other lanes lose one hop and change nothing here
    note("packets for other lanes, cut short and back to back");
    for (int k = 0; k < 6; k++) begin
      ring_access(2'b01, 6'(k == 0 ? 1 : k == 1 ? 63 : random_range(1, 62)), 8'h01, 16'h0000, value);
      ring_access(2'b10, 6'(random_range(1, 63)), 8'h00, random_word(), value);
      ring_access(2'b11, 6'(random_word()), 8'h01, 16'h0000, value);
      ring_access(2'b00, 6'(random_word()), 8'h01, 16'h0000, value);
      ring_access(2'b11, 6'd0, 8'h01, 16'h0000, value);
    end
    expect_register(8'h01, CONTROL_RESET, "CONTROL after packets for other lanes");

    // packets cut short
    for (int count = 1; count <= 3; count++) begin
      ring_access(2'b01, 6'd0, 8'h01, 16'h0000, value, 1'b0, count);
      ring_idle(random_range(0, 2));
      ring_access(2'b10, 6'd0, 8'h00, random_word(), value, 1'b0, count);
    end
    ring_access(2'b01, 6'd0, 8'h02, 16'h0001, value, 1'b0, 3);
    expect_register(8'h01, CONTROL_RESET, "CONTROL after writes cut short");
    expect_register(8'h02, 16'h0000, "SNAPSHOT after a write cut short");

    // back-to-back packets
    ring_access(2'b10, 6'd0, 8'h00, random_word(), value, 1'b1);
    ring_access(2'b01, 6'd3, 8'h01, 16'h0000, other, 1'b1);
    if (value != ID_VALUE) begin
      check_failed($sformatf("back-to-back read of ID returned %04h", value));
    end
    ring_access(2'b10, 6'd0, 8'h01, random_word(), value, 1'b1);
    if (value != CONTROL_RESET) begin
      check_failed($sformatf("back-to-back read of CONTROL returned %04h", value));
    end
    ring_access(2'b01, 6'd0, 8'h01, 16'hFFF1, value, 1'b1);
    ring_access(2'b10, 6'd0, 8'h01, random_word(), value, 1'b1);
    if (value != CONTROL_RESET) begin
      check_failed($sformatf("back-to-back read after a write of CONTROL returned %04h", value));
    end
    ring_access(2'b11, 6'd5, 8'h10, 16'h1234, value, 1'b1);
    ring_access(2'b10, 6'd0, 8'h02, random_word(), value, 1'b1);
    ring_access(2'b00, 6'd0, 8'h00, 16'h0000, value, 1'b1);
    ring_access(2'b10, 6'd2, 8'h18, random_word(), value);

    // a snapshot write while one is pending is ignored
    ring_access(2'b01, 6'd0, 8'h02, 16'h0001, value, 1'b1);
    ring_access(2'b01, 6'd0, 8'h02, 16'h0001, value, 1'b1);
    ring_access(2'b10, 6'd0, 8'h02, random_word(), value);
    for (int poll = 0; poll < 60 && value[0]; poll++) begin
      ring_read(8'h02, value);
    end
    if (value[0]) begin
      check_failed("two snapshot writes left the snapshot pending");
    end
    ring_unlock();

    // snapshots in mid-traffic
    note("snapshots in mid-traffic");
    for (int d = 0; d < 4; d++) begin
      previous_done[d] = 0;
    end
    wait_frames_out(4, 8000, "ring before the snapshots");
    for (int k = 0; k < 6; k++) begin
      core_wait(random_range(50, 700));
      ring_lock();
      take_snapshot(completed, pending_seen, written);
      finished = $realtime;
      pending_count += pending_seen;
      if (!completed) begin
        check_failed("snapshot in mid-traffic still pending after 60 reads");
      end
      read_counters(done, failed, shorts);
      ring_unlock();
      for (int d = 0; d < 4; d++) begin
        low = 0;
        foreach (done_times[d][i]) begin
          low += done_times[d][i] < written;
        end
        high = 0;
        foreach (open_times[d][i]) begin
          high += open_times[d][i] < finished;
        end
        if (done[d] < low || done[d] > high || done[d] < previous_done[d] || failed[d] > done[d]) begin
          check_failed($sformatf("snapshot %0d: decoder %0d DONE %0d FAIL %0d, expected DONE from %0d to %0d and at least %0d",
                                 k, d, done[d], failed[d], low, high, previous_done[d]));
        end
        previous_done[d] = done[d];
      end
    end
    note($sformatf("pending seen on %0d of 6 reads right after a snapshot write", pending_count));

    traffic_on = 1'b0;
    wait_traffic_done(15000, "ring before the core reset");
    check_flags("ring before the core reset");
    check_counters_exact("ring before the core reset");

    // a snapshot while the core is in reset
    note("snapshot while the core is in reset");
    fork
      core_reset(600);
      begin
        ring_lock();
        ring_idle(6);
        ring_write(8'h02, 16'h0001);
        expect_register(8'h02, 16'h0001, "SNAPSHOT while the core is in reset");
        ring_idle(40);
        expect_register(8'h02, 16'h0001, "SNAPSHOT later in the core reset");
        ring_unlock();
      end
    join
    ring_lock();
    for (int poll = 0; poll < 60; poll++) begin
      ring_read(8'h02, value);
      if (!value[0]) begin
        break;
      end
    end
    if (value[0]) begin
      check_failed("snapshot taken in a core reset did not complete after it");
    end
    read_counters(done, failed, shorts);
    ring_unlock();
    for (int d = 0; d < 4; d++) begin
      if (done[d] != 0 || failed[d] != 0) begin
        check_failed($sformatf("counters of decoder %0d after a snapshot in a core reset: DONE %0d FAIL %0d", d, done[d], failed[d]));
      end
    end
    if (shorts != 0) begin
      check_failed($sformatf("SHORT after a snapshot in a core reset: %0d", shorts));
    end

    // counts after the core reset
    for (int n = 0; n < 10; n++) begin
      if (n % 4 == 1) begin
        push_short(random_range(0, SHORT_CASES - 1));
      end
      push_frame(n % 3 == 0 ? random_range(28, 31) : decodable_frame());
    end
    wait_traffic_done(20000, "ring after the core reset");
    check_flags("ring after the core reset");
    check_counters_exact("ring after the core reset");

    // A snapshot that completes before rst_n rises was taken before the reset and holds the
    // counts from before it. One still pending then completes after the reset with zeros.
    note("core resets swept over a snapshot's transfer");
    steps = int'(7.0 * ring_period / clk_period);
    for (int step = 0; step < steps; step++) begin
      push_short(step % SHORT_CASES);
      push_frame(28 + step % 4);
      wait_traffic_done(6000, "ring before a core reset in a snapshot");
      for (int d = 0; d < 4; d++) begin
        kept_done[d] = done_count[d];
        kept_failed[d] = fail_count[d];
      end
      kept_shorts = short_count;

      // write the snapshot and reset the core step cycles later
      ring_lock();
      ring_access(2'b01, 6'd0, 8'h02, 16'h0001, value, 1'b1);
      ring_in_valid = 1'b0;
      written = last_byte_time;
      wait_ns(written + 1.37 + step * clk_period - $realtime);
      completed_before_release = 1'b0;

      // poll SNAPSHOT through a long core reset
      fork
        core_reset(200);
        begin
          for (int poll = 0; poll < 5; poll++) begin
            ring_read(8'h02, value);
            if (!rst_n && !value[0]) begin
              completed_before_release = 1'b1;
            end
          end
        end
      join

      // wait for a snapshot left pending by the reset
      if (completed_before_release) begin
        completed_count++;
      end else begin
        for (int poll = 0; poll < 60 && value[0]; poll++) begin
          ring_read(8'h02, value);
        end
        if (value[0]) begin
          check_failed($sformatf("snapshot with a core reset %0d cycles after its write still pending after 60 reads", step));
        end
        for (int d = 0; d < 4; d++) begin
          kept_done[d] = 0;
          kept_failed[d] = 0;
        end
        kept_shorts = 0;
      end
      read_counters(done, failed, shorts);
      ring_unlock();

      // compare with the counts that the snapshot must hold
      for (int d = 0; d < 4; d++) begin
        if (done[d] != kept_done[d] || failed[d] != kept_failed[d]) begin
          check_failed($sformatf("snapshot with a core reset %0d cycles after its write, %0s: decoder %0d DONE %0d FAIL %0d, expected %0d and %0d",
                                 step, completed_before_release ? "complete before rst_n rose" : "pending through the reset",
                                 d, done[d], failed[d], kept_done[d], kept_failed[d]));
        end
      end
      if (shorts != kept_shorts) begin
        check_failed($sformatf("snapshot with a core reset %0d cycles after its write, %0s: SHORT %0d, expected %0d",
                               step, completed_before_release ? "complete before rst_n rose" : "pending through the reset", shorts, kept_shorts));
      end
    end
    note($sformatf("%0d of %0d snapshots complete before rst_n rose, the rest after the reset", completed_count, steps));
  endtask

  task automatic run_config();
    logic [15:0] level_values [6];
    realtime     written;
    int          taken_before;
    int          opened_before;
    int          ready_before;

    level_values = '{16'h0031, 16'h0001, 16'h0051, 16'h0011, 16'h0061, 16'h0071};
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    tx_gap_percent = 4;
    tx_gap_longest = 4;
    traffic_on = 1'b1;
    traffic_level_percent = 40;
    fork
      keep_traffic();
    join_none
    wait_frames_out(1, 6000, "config before the writes");

    // level changes during traffic
    for (int k = 0; k < 6; k++) begin
      wait_ns(random_range(250, 1200) * 1.0 + 0.3);
      ring_lock();
      ring_write(8'h01, level_values[(k + seed) % 6]);
      ring_unlock();
      note($sformatf("CONTROL %04h written", level_values[(k + seed) % 6]));
    end
    ring_lock();
    ring_write(8'h01, 16'h0071);
    ring_unlock();

    // enable cleared with a frame half taken
    for (int waited = 0; waited < 3000 && !(frame_is_open && open_frame.length > 30 && open_frame.length < 150); waited++) begin
      core_wait(1);
    end
    traffic_on = 1'b0;
    ring_lock();
    ring_write(8'h01, 16'h0070);
    written = last_byte_time;
    ring_unlock();
    note($sformatf("enable cleared, input frame open %0d with %0d words", frame_is_open, open_frame.length));
    push_frame(decodable_frame());
    wait_ns(written + CONFIG_DELAY_NS - $realtime);
    for (int waited = 0; waited < 2000 && frame_is_open; waited++) begin
      core_wait(1);
    end
    if (frame_is_open) begin
      check_failed("the frame open when enable was cleared did not complete");
    end
    taken_before = words_taken;
    opened_before = frames_opened;
    ready_before = ready_high_cycles;
    wait_traffic_frames_out();
    core_wait(1500);
    if (words_taken != taken_before || frames_opened != opened_before) begin
      check_failed($sformatf("%0d words and %0d frames taken while enable was 0", words_taken - taken_before, frames_opened - opened_before));
    end
    if (ready_high_cycles != ready_before) begin
      check_failed($sformatf("llr_ready high for %0d cycles while enable was 0 and a frame start was offered", ready_high_cycles - ready_before));
    end
    check_flags("config while disabled");

    // enable set again
    note($sformatf("enable set again, %0d frames out", frames_out));
    ring_lock();
    ring_write(8'h01, 16'h0071);
    ring_unlock();
    traffic_on = 1'b1;
    fork
      keep_traffic();
    join_none
    wait_frames_out(frames_out + 5, 8000, "config after enable");
    traffic_on = 1'b0;
    wait_traffic_done(15000, "config");
    check_flags("config");
    enable_edge_sweep();
    note($sformatf("%0d frames matched exactly one level whose result differs from another level's", distinct_frames));
  endtask

  // Offer a start word into an idle block 8 to 40 ns after the ring edge that samples a write of
  // enable 0, one ns further each try and with another pair of levels, in three passes. A word taken
  // before the core's copy of CONTROL changes was admitted under enable 1, so its frame must keep the
  // level of that value. The copy changes 10 to 35 ns after the write, at a point that moves from try
  // to try, so only some tries offer the word in the cycle of the change.
  task automatic enable_edge_sweep();
    int      tries = 0;
    int      early = 0;
    int      level = 7;
    int      cleared;
    realtime written;

    ready_mode = READY_ALWAYS;
    tx_gap_percent = 0;
    ring_lock();
    ring_write(8'h01, 16'(16 * level + 1));
    written = last_byte_time;
    ring_unlock();
    for (int pass = 0; pass < 3; pass++) begin
      for (int delay = 8; delay <= 40; delay++) begin
        wait_ns(written + CONFIG_DELAY_NS - $realtime);
        cleared = (level + 1 + (tries + seed) % 7) % 8;

        // clear enable, then offer the start word of a level frame
        ring_lock();
        ring_write(8'h01, 16'(16 * cleared));
        written = last_byte_time;
        ring_unlock();
        wait_ns(written + delay - $realtime);
        push_frame(CASE_FRAMES + (frame_number + seed) % LEVEL_FRAMES);
        wait_ns(written + 250.0 - $realtime);
        if (last_open_time > written) begin
          early++;
        end

        // set enable again at another level, and let the frame in
        level = (level + 3 + pass) % 8;
        ring_lock();
        ring_write(8'h01, 16'(16 * level + 1));
        written = last_byte_time;
        ring_unlock();
        for (int waited = 0; tx_queue.size() != 0 || llr_valid; waited++) begin
          if (waited >= 2000) begin
            check_failed($sformatf("enable edge: the frame offered %0d ns after the write was not taken", delay));
            break;
          end
          core_wait(1);
        end
        tries++;
      end
    end
    wait_traffic_done(12000, "enable edge");
    check_flags("enable edge");
    ring_lock();
    ring_write(8'h01, CONTROL_RESET);
    ring_unlock();
    note($sformatf("%0d start words offered 8 to 40 ns after a write of enable 0, %0d taken before enable was set again",
                   tries, early));
  endtask

  // Wait until every opened frame has left.
  task automatic wait_traffic_frames_out();
    for (int waited = 0; waited < 8000 && (expected_frames.size() != 0 || out_count != 0); waited += 10) begin
      core_wait(10);
    end
    if (expected_frames.size() != 0 || out_count != 0) begin
      check_failed("frames in flight did not all leave while enable was 0");
    end
  endtask

  // ------------------------------------------------------------------
  // Start

  function automatic bit load_cases();
    int     file;
    frame_t level_frame;
    string names [6] = '{"tests/cases/llr.hex", "tests/cases/expect.hex", "tests/cases/short.hex", "tests/cases/info.hex",
                         "tests/cases/level_llr.hex", "tests/cases/level_expect.hex"};
    foreach (names[i]) begin
      file = $fopen(names[i], "r");
      if (file == 0) begin
        check_failed($sformatf("cannot read %s", names[i]));
        return 1'b0;
      end
      $fclose(file);
    end
    $readmemh("tests/cases/llr.hex", llr_memory);
    $readmemh("tests/cases/expect.hex", expect_memory);
    $readmemh("tests/cases/short.hex", short_memory);
    $readmemh("tests/cases/info.hex", info_memory);
    $readmemh("tests/cases/level_llr.hex", level_llr_memory);
    $readmemh("tests/cases/level_expect.hex", level_expect_memory);

    // The runs rely on frames 0 to 23 decoding and 28 to 31 failing above level 0.
    for (int f = 0; f < CASE_FRAMES; f++) begin
      for (int level = 1; level < LEVELS; level++) begin
        if (f >= 28 && !expect_memory[(level * CASE_FRAMES + f) * BLOCK_LINES + OUTPUT_WORDS][15]) begin
          check_failed($sformatf("case files: frame %0d does not fail at level %0d", f, level));
        end
      end
      if (f < 24) begin
        if (expect_memory[(7 * CASE_FRAMES + f) * BLOCK_LINES + OUTPUT_WORDS] != 64'h0) begin
          check_failed($sformatf("case files: frame %0d does not decode at level 7", f));
        end
        for (int k = 0; k < OUTPUT_WORDS; k++) begin
          if (expect_memory[(7 * CASE_FRAMES + f) * BLOCK_LINES + k] != info_memory[f * OUTPUT_WORDS + k]) begin
            check_failed($sformatf("case files: frame %0d word %0d at level 7 differs from the information sent", f, k));
            break;
          end
        end
      end
    end

    // The level frames must tell every level from 1 to 7 apart.
    level_frame.short_case = -1;
    for (int f = 0; f < LEVEL_FRAMES; f++) begin
      level_frame.source = CASE_FRAMES + f;
      for (int level = 1; level < LEVELS; level++) begin
        for (int other = 1; other < level; other++) begin
          if (!blocks_differ(level_frame, level, other)) begin
            check_failed($sformatf("case files: level frame %0d has the same result at levels %0d and %0d", f, other, level));
          end
        end
      end
    end
    return error_count == 0;
  endfunction

  task automatic finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    note($sformatf("%0d frames opened, %0d frames out, %0d checked bit for bit, %0d ring bytes checked, %0d core resets",
                   frames_opened, frames_out, checked_frames, ring_bytes_checked, core_resets));
    if (out_delay_frames > 0) begin
      note($sformatf("last word out at most %0d cycles after the frame's last word was taken (frame %0d), over %0d frames with dec_ready high throughout",
                     out_delay_longest, out_delay_frame, out_delay_frames));
    end else begin
      note("no frame kept dec_ready high from its last word taken to its last word out");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    for (int k = 0; k < 8; k++) begin
      void'(random_word());
    end

    // Vary the ring clock's phase and ratio by seed, within 0.5% of 5 ns.
    ring_period = 5.0 * (1.0 + 0.0011 * real'((seed % 9) - 4) + 0.0003);
    ring_phase = 0.37 + 0.113 * real'(seed % 7);
    $display("run %s seed %0d: clk %0.3f ns, ring_clk %0.4f ns from %0.3f ns", test_name, seed, clk_period, ring_period, ring_phase);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "backpressure": watchdog_ns = 120000.0;
      "reset_min": watchdog_ns = 120000.0;
      "core_reset": watchdog_ns = 250000.0;
      "ring": watchdog_ns = 150000.0;
      "gaps": watchdog_ns = 350000.0;
      "config": watchdog_ns = 200000.0;
      default: watchdog_ns = 90000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        check_failed($sformatf("watchdog: run %s not over after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    if (!load_cases()) begin
      finish_run();
    end

    // power-on reset of both domains
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40.0 * clk_period);
    rst_n = 1'b1;
    #(10.0);
    ring_rst_n = 1'b1;
    core_wait(8);
    ring_idle(3);
    core_wait(2);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "ring": run_ring();
      "config": run_config();
      default: check_failed($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
