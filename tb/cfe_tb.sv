// Self-checking top-level testbench of cfe, one case folder of tests/cases per run
`timescale 1ns / 1ps

// Every input changes 1 ns after the clock edge. At the edge itself, Verilator lets a nonblocking assignment
// from an initial process reach the design in the same step, and the clock-gate latches would race with it.
// The clock period comes from a plusarg, so the delays are not constant.
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module cfe_tb;

  localparam int SAMPLE_DEPTH = 65536;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int PENDING_DEPTH = 256;
  localparam int MAX_ERRORS = 10;
  localparam longint STEP_TIMEOUT = 50000;
  localparam longint RUN_TIMEOUT = 200000;
  localparam int END_QUIET_CYCLES = 1600;
  localparam int BIST_ENTRY_WAIT = 8;
  localparam int STALL_LOG_DEPTH = 8192;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam logic [63:0] RESET_MARKER = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [7:0] HEADER_MARKER = 8'hA5;
  localparam logic [15:0] BIN_STEP_RESET = 16'h0100;

  // script operations
  localparam logic [3:0] OP_CMD = 4'h1;
  localparam logic [3:0] OP_SYNC = 4'h2;
  localparam logic [3:0] OP_DRAIN = 4'h3;
  localparam logic [3:0] OP_LIMIT = 4'h4;
  localparam logic [3:0] OP_IDLE = 4'h5;
  localparam logic [3:0] OP_READY = 4'h6;
  localparam logic [3:0] OP_RESET = 4'h7;
  localparam logic [3:0] OP_MARK = 4'h8;
  localparam logic [3:0] OP_END = 4'hF;

  typedef enum logic [2:0] {
    PACE_FAST,
    PACE_RANDOM,
    PACE_PREFILL_NOMINAL
  } pacing_t;

  typedef enum logic [2:0] {
    READY_HIGH,
    READY_RANDOM,
    READY_TOGGLE,
    READY_HALF_TOGGLE
  } ready_mode_t;

  // Design ports
  logic clk;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic [63:0] smp_data;
  logic smp_valid;
  logic smp_ready;
  logic [31:0] cmd_data;
  logic cmd_last;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready;
  logic bist_en;
  logic [2:0] bist_sel;
  logic [8:0] bist_addr;
  logic [7:0] bist_data;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [6:0] bist_fail;

  cfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_fail(bist_fail)
  );

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  int seed;
  pacing_t pacing;
  ready_mode_t ready_mode;

  // Vectors
  logic [63:0] samples [SAMPLE_DEPTH];
  logic [47:0] script [SCRIPT_DEPTH];
  logic [63:0] expect_beats [EXPECT_DEPTH];
  int sample_count;
  int script_count;
  int expect_count;
  int expect_results;

  // State shared between processes, written with nonblocking assignments at the clock edge
  longint cycle;
  int errors;
  int sample_next;
  int sample_limit;
  int results_received;
  int results_pushed;
  int expect_index;
  logic ready_hold;
  logic [1:0] mark_state;
  logic prefill_done;
  logic bist_phase;
  logic bist_quiet_check;
  int resets_seen;
  int cycles_since_release;

  // Result monitor state
  logic previous_valid;
  logic previous_taken;
  logic [63:0] previous_data;
  logic reset_handled;
  logic checks_armed;
  logic first_reset_done;
  logic first_access_required;
  logic smp_first_ready_seen;
  logic cmd_first_ready_seen;
  int sample_access_misses;
  int command_access_misses;
  int release_to_ready;

  // Command packet tracking, as the interface document defines packets
  int packet_words;
  int cycles_since_last_word;
  logic [31:0] packet_header;
  logic packet_extra_row;
  logic packet_discard;
  logic after_reset;

  // Descriptors and bad packets waiting for their result beat
  logic [7:0] pending_tag [PENDING_DEPTH];
  longint pending_cycle [PENDING_DEPTH];
  logic pending_descriptor [PENDING_DEPTH];
  logic pending_in_window [PENDING_DEPTH];
  logic pending_alone [PENDING_DEPTH];
  logic pending_extra_row [PENDING_DEPTH];
  int pending_head;
  int pending_tail;

  // Row writes, counted at the sample port: the word at position 3 of a row completes it, and the row
  // write stalls the pipeline two cycles after that word is taken (specification, Global stall).
  // row_writes_by[c % STALL_LOG_DEPTH] is the number of row-completing words taken up to cycle c.
  logic [1:0] sample_position;
  longint row_writes_taken;
  longint row_writes_by [STALL_LOG_DEPTH];
  longint ready_since;
  longint stall_free_latency;
  int stall_checked;

  // Figures
  longint latency_max;
  int latency_measured;
  longint window_first_result;
  longint window_last_result;
  int window_results;

  // Failure reporting
  function automatic string describe_beat(logic [63:0] beat);
    return $sformatf("%016h (tag %02h status %0d edges %0d%0d delay %0d freq %0d amp %0d)", beat, beat[7:0],
                     beat[10:8], beat[12], beat[11], beat[25:16], $signed(beat[47:26]), beat[63:48]);
  endfunction

  task automatic fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL: test=%s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: test=%s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic int count_values(string path);
    int fd;
    int count;
    int code;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h", value);
      if (code != 1) begin
        break;
      end
      count = count + 1;
    end
    $fclose(fd);
    return count;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.138;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample driver
  int sample_gap;

  always @(posedge clk) begin
    int next;
    int gap;
    int pick;
    logic taken;
    taken = smp_valid && smp_ready;
    next = sample_next;
    gap = sample_gap;
    if (taken) begin
      next = next + 1;
      case (pacing)
        PACE_FAST: gap = 0;
        PACE_PREFILL_NOMINAL: gap = prefill_done ? 127 : 0;
        default: begin
          pick = $urandom_range(99);
          if (pick < 50) begin
            gap = 0;
          end else if (pick < 90) begin
            gap = $urandom_range(3, 1);
          end else begin
            gap = $urandom_range(24, 4);
          end
        end
      endcase
    end else if (!smp_valid && gap > 0) begin
      gap = gap - 1;
    end
    sample_next <= next;
    sample_gap <= gap;

    // A word once offered stays offered until taken, through resets too
    if (smp_valid && !taken) begin
      smp_valid <= #DRIVE_DELAY 1'b1;
    end else if (gap == 0 && next < sample_limit) begin
      smp_valid <= #DRIVE_DELAY 1'b1;
      smp_data <= #DRIVE_DELAY samples[next];
    end else begin
      smp_valid <= #DRIVE_DELAY 1'b0;
    end
  end

  // Result ready driver
  always @(posedge clk) begin
    if (ready_hold) begin
      res_ready <= #DRIVE_DELAY 1'b0;
    end else begin
      case (ready_mode)
        READY_RANDOM: res_ready <= #DRIVE_DELAY 1'($urandom_range(1));
        READY_TOGGLE: res_ready <= #DRIVE_DELAY !res_ready;
        READY_HALF_TOGGLE: res_ready <= #DRIVE_DELAY (2 * results_received < expect_results) ? !res_ready : 1'b1;
        default: res_ready <= #DRIVE_DELAY 1'b1;
      endcase
    end
  end

  // Reset entry: drop everything in flight and skip to the beats after the reset marker
  task automatic handle_reset();
    int index;
    resets_seen <= resets_seen + 1;
    smp_first_ready_seen <= 1'b0;
    cmd_first_ready_seen <= 1'b0;
    packet_words <= 0;
    packet_discard <= 1'b0;
    after_reset <= 1'b1;
    pending_head <= pending_tail;
    results_pushed <= results_received;
    if (test_name != "bist") begin
      index = expect_index;
      while (index < expect_count && expect_beats[index] != RESET_MARKER) begin
        index = index + 1;
      end
      if (index >= expect_count) begin
        fail("reset in the script without a reset marker left in expect.hex");
      end else begin
        expect_index <= index + 1;
      end
    end
  endtask

  // A word the port must take in the cycle it is offered
  function automatic logic must_take(int words, logic [31:0] header, logic discard);
    if (words == 0 || discard) begin
      return 1'b1;
    end
    if (header[23:20] == 4'd1 && words == 3) begin
      return 1'b0;
    end
    if (header[23:20] == 4'd2 && words == 1) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic packet_gives_result(logic [31:0] header, int words);
    if (header[31:24] != HEADER_MARKER) begin
      return 1'b1;
    end
    if (header[23:20] == 4'd1) begin
      return 1'b1;
    end
    if (header[23:20] == 4'd2 && words == 2 && header[19:16] <= 4'd1) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stall-exact latency (specification, Global stall). For a descriptor accepted with no result
  // outstanding, and with res_ready high from the cycle before its acceptance to its result (so that
  // the result queue never fills), the only stalls are row writes, and each one that falls between the
  // first cycle in which its reads can issue (acceptance + 2) and the cycle in which its estimate is
  // handed to the result queue (the one before res_valid rises) delays its result by exactly one
  // cycle. A row-completing word taken in cycle t stalls cycle t + 2, so those are the words taken
  // from the acceptance cycle to three cycles before the result. The latency less those row writes,
  // and less one cycle for a span of 258 rows, is the same for every such estimate of a run (OK or
  // OVERRUN, which both run the whole pipeline); the first one sets it.
  task automatic check_stalled_latency(logic [7:0] tag, longint accepted, logic extra_row);
    longint latency;
    longint steals;
    latency = cycle - accepted - longint'(extra_row);
    if (ready_since > accepted - 1 || res_ready !== 1'b1 || latency + 8 > STALL_LOG_DEPTH) begin
      return;
    end
    steals = row_writes_by[(cycle - 3) % STALL_LOG_DEPTH] - row_writes_by[(accepted - 1) % STALL_LOG_DEPTH];
    stall_checked <= stall_checked + 1;
    if (stall_checked == 0 && stall_free_latency == 0) begin
      stall_free_latency <= latency - steals;
    end else if (latency - steals != stall_free_latency) begin
      fail($sformatf("tag %02h: latency %0d with %0d row writes in its span, so %0d without them; the first estimate gave %0d",
                     tag, latency, steals, latency - steals, stall_free_latency));
    end
  endtask

  // Pin monitor: reset behaviour, stream rules, command packets and result checks
  always @(posedge clk) begin
    logic result_taken;
    logic new_head;
    logic word_taken;
    int words;
    logic [31:0] header;
    logic discard;
    int outstanding;

    // Reset and SRAM test
    if (rst_n !== 1'b1) begin
      cycles_since_release <= 0;
      if (first_reset_done === 1'b0 && checks_armed === 1'b1 && rst_n === 1'b0) begin
        first_reset_done <= 1'b1;
      end
      if (!reset_handled) begin
        reset_handled <= 1'b1;
        handle_reset();
      end
      if (first_reset_done && (smp_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("in reset: smp_ready %b cmd_ready %b res_valid %b", smp_ready, cmd_ready, res_valid));
      end
      if (first_reset_done && bist_fail !== 7'd0) begin
        fail($sformatf("in reset: bist_fail %b", bist_fail));
      end
    end else begin
      reset_handled <= !first_reset_done;
      cycles_since_release <= cycles_since_release + 1;
    end

    if (rst_n === 1'b1 && first_reset_done) begin
      // Low in the cycle that rst_n rises in and in the two synchronizer cycles after it
      if (cycles_since_release < 3) begin
        if (smp_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0 || bist_fail !== 7'd0) begin
          fail($sformatf("%0d cycles after reset release: smp_ready %b cmd_ready %b res_valid %b bist_fail %b",
                         cycles_since_release + 1, smp_ready, cmd_ready, res_valid, bist_fail));
        end
      end
      if ($isunknown(res_valid) || $isunknown(smp_ready) || $isunknown(cmd_ready)) begin
        fail($sformatf("unknown control output: res_valid %b smp_ready %b cmd_ready %b", res_valid, smp_ready,
                       cmd_ready));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        fail($sformatf("unknown bits in res_data %h", res_data));
      end

      // Access in the first ready cycle after a reset
      if (!smp_first_ready_seen && smp_ready === 1'b1 && !bist_phase) begin
        smp_first_ready_seen <= 1'b1;
        release_to_ready <= cycles_since_release + 1;
        if (smp_valid !== 1'b1 && first_access_required && resets_seen > 0) begin
          sample_access_misses <= sample_access_misses + 1;
        end
      end
      if (!cmd_first_ready_seen && cmd_ready === 1'b1 && !bist_phase) begin
        cmd_first_ready_seen <= 1'b1;
        if (cmd_valid !== 1'b1 && first_access_required && resets_seen > 0) begin
          command_access_misses <= command_access_misses + 1;
        end
      end

      // The sample port never back-pressures while running
      if (!bist_phase && cycles_since_release >= 3 && smp_ready !== 1'b1) begin
        fail($sformatf("smp_ready low %0d cycles after reset release, out of SRAM test", cycles_since_release + 1));
      end

      // Held in SRAM test
      if (bist_quiet_check && (smp_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("in SRAM test: smp_ready %b cmd_ready %b res_valid %b", smp_ready, cmd_ready, res_valid));
      end
    end

    // Row writes and the run of res_ready high, for the stall-exact latency
    begin
      longint taken_rows;
      taken_rows = row_writes_taken;
      if (rst_n !== 1'b1) begin
        sample_position <= 2'd0;
      end else if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
        if (sample_position == 2'd3) begin
          taken_rows = taken_rows + 1;
        end
        sample_position <= sample_position + 2'd1;
      end
      row_writes_taken <= taken_rows;
      row_writes_by[cycle % STALL_LOG_DEPTH] <= taken_rows;
      if (rst_n !== 1'b1 || res_ready !== 1'b1) begin
        ready_since <= cycle + 1;
      end
    end

    // Command packets
    word_taken = rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1;
    words = packet_words;
    header = packet_header;
    discard = packet_discard;
    outstanding = results_pushed - results_received;
    if (word_taken && cycles_since_last_word < 2) begin
      fail($sformatf("command word %08h taken %0d cycle(s) after a packet's last word", cmd_data,
                     cycles_since_last_word + 1));
    end
    if (rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready !== 1'b1 && !bist_phase && cycles_since_release >= 8
        && cycles_since_last_word >= 2 && outstanding <= 1 && must_take(words, header, discard)) begin
      fail($sformatf("cmd_ready low for word %0d %08h of a packet (header %08h) with %0d result(s) outstanding",
                     words, cmd_data, words == 0 ? cmd_data : header, outstanding));
    end
    if (word_taken && cmd_last) begin
      cycles_since_last_word <= 0;
    end else if (cycles_since_last_word < 2) begin
      cycles_since_last_word <= cycles_since_last_word + 1;
    end
    if (word_taken) begin
      if (words == 0) begin
        header = cmd_data;
        discard = after_reset && cmd_data[31:24] != HEADER_MARKER;
        after_reset <= 1'b0;
      end
      if (words == 1) begin
        packet_extra_row <= cmd_data[3:0] > 4'd10;
      end
      words = words + 1;
      if (cmd_last) begin
        // A SAMPLE_INDEX write numbers the sample words taken in later cycles from its value
        if (!discard && header[31:24] == HEADER_MARKER && header[23:20] == 4'd2 && header[19:16] == 4'd1
            && words == 2) begin
          sample_position <= cmd_data[3:2];
        end
        if (!discard && packet_gives_result(header, words)) begin
          if (pending_tail - pending_head >= PENDING_DEPTH) begin
            fail("more than 256 result-bearing packets outstanding");
          end
          pending_tag[pending_tail % PENDING_DEPTH] <= header[7:0];
          pending_cycle[pending_tail % PENDING_DEPTH] <= cycle;
          pending_descriptor[pending_tail % PENDING_DEPTH] <= header[31:24] == HEADER_MARKER
                                                              && header[23:20] == 4'd1 && words == 4;
          pending_in_window[pending_tail % PENDING_DEPTH] <= mark_state == 2'd1;
          pending_alone[pending_tail % PENDING_DEPTH] <= pending_head == pending_tail;
          pending_extra_row[pending_tail % PENDING_DEPTH] <= packet_extra_row;
          pending_tail <= pending_tail + 1;
          results_pushed <= results_pushed + 1;
        end
        words = 0;
        discard = 1'b0;
      end
      packet_words <= words;
      packet_header <= header;
      packet_discard <= discard;
    end else if (rst_n === 1'b0 && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      fail("command word taken in reset");
    end

    // Results
    result_taken = rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1;
    new_head = rst_n === 1'b1 && res_valid === 1'b1 && (!previous_valid || previous_taken);
    if (rst_n === 1'b1 && res_valid === 1'b1 && previous_valid && !previous_taken && res_data !== previous_data) begin
      fail($sformatf("res_data changed while res_valid was held without res_ready: %s then %s",
                     describe_beat(previous_data), describe_beat(res_data)));
    end
    if (rst_n === 1'b1 && !bist_phase && res_valid !== 1'b1 && previous_valid && !previous_taken) begin
      fail($sformatf("res_valid dropped without a transfer, beat %s", describe_beat(previous_data)));
    end
    previous_valid <= rst_n === 1'b1 && res_valid === 1'b1;
    previous_taken <= result_taken;
    previous_data <= res_data;

    if (new_head) begin
      if (pending_head == pending_tail) begin
        fail($sformatf("result %s presented with no descriptor or bad packet outstanding", describe_beat(res_data)));
      end else begin
        if (res_data[7:0] != pending_tag[pending_head % PENDING_DEPTH]) begin
          fail($sformatf("result %s presented where tag %02h is next in packet order", describe_beat(res_data),
                         pending_tag[pending_head % PENDING_DEPTH]));
        end
        if (pending_descriptor[pending_head % PENDING_DEPTH] && pending_alone[pending_head % PENDING_DEPTH]
            && res_data[10:8] <= 3'd1) begin
          check_stalled_latency(pending_tag[pending_head % PENDING_DEPTH], pending_cycle[pending_head % PENDING_DEPTH],
                                pending_extra_row[pending_head % PENDING_DEPTH]);
        end
        if (pending_descriptor[pending_head % PENDING_DEPTH] && pending_in_window[pending_head % PENDING_DEPTH]) begin
          latency_measured <= latency_measured + 1;
          if (cycle - pending_cycle[pending_head % PENDING_DEPTH] > latency_max) begin
            latency_max <= cycle - pending_cycle[pending_head % PENDING_DEPTH];
          end
        end
        pending_head <= pending_head + 1;
      end
      if (mark_state == 2'd1) begin
        if (window_results == 0) begin
          window_first_result <= cycle;
        end
        window_last_result <= cycle;
        window_results <= window_results + 1;
      end
    end

    if (result_taken) begin
      results_received <= results_received + 1;
      if (bist_phase) begin
        fail($sformatf("result %s left in SRAM test", describe_beat(res_data)));
      end else if (expect_index >= expect_count) begin
        fail($sformatf("result %0d beyond the %0d expected: %s", results_received, expect_results,
                       describe_beat(res_data)));
      end else if (expect_beats[expect_index] == RESET_MARKER) begin
        fail($sformatf("result %0d before a reset beyond the expected prefix: %s", results_received,
                       describe_beat(res_data)));
      end else if (res_data !== expect_beats[expect_index]) begin
        fail($sformatf("result %0d (expect.hex line %0d): expected %s, seen %s", results_received, expect_index + 1,
                       describe_beat(expect_beats[expect_index]), describe_beat(res_data)));
        expect_index <= expect_index + 1;
      end else begin
        expect_index <= expect_index + 1;
      end
    end
  end

`ifdef CFE_INTERNAL_CHECKS
  // Aligner settings against the window flags
  // The func constraints give the paths from u_aligner's shift to its used flags two cycles, which holds
  // only if used never loads at the edge right after the one that loads shift, that is, never in the
  // cycle after a start. The check reaches inside the design, which the sign-off bench and the gate-level
  // runs may not, so only the RTL build of make bench-internal defines CFE_INTERNAL_CHECKS.
  logic settings_loaded;
  logic settings_pending;
  longint settings_edge;
  int settings_checked;
  longint settings_gap_min;

  always @(posedge clk) begin
    logic window_load;
    window_load = dut.u_aligner.row_emit === 1'b1 && dut.u_aligner.stall === 1'b0;
    if (rst_n !== 1'b1) begin
      settings_loaded <= 1'b0;
      settings_pending <= 1'b0;
    end else begin
      if (settings_loaded) begin
        settings_checked <= settings_checked + 1;
        if (window_load) begin
          fail("u_aligner's used loads one edge after shift, with row_emit high and no stall in the cycle after a start");
        end
      end
      if (settings_pending && window_load && (settings_gap_min == 0 || cycle - settings_edge < settings_gap_min)) begin
        settings_gap_min <= cycle - settings_edge;
      end
      if (dut.u_aligner.start === 1'b1) begin
        settings_edge <= cycle;
        settings_pending <= 1'b1;
      end else if (window_load) begin
        settings_pending <= 1'b0;
      end
      settings_loaded <= dut.u_aligner.start === 1'b1;
    end
  end
`endif

  // Command port
  task automatic send_word(logic last, logic [31:0] data);
    longint start;
    start = cycle;
    cmd_valid <= #DRIVE_DELAY 1'b1;
    cmd_data <= #DRIVE_DELAY data;
    cmd_last <= #DRIVE_DELAY last;
    do begin
      @(posedge clk);
      if (cycle - start > STEP_TIMEOUT) begin
        fail($sformatf("watchdog: command word %08h not taken in %0d cycles", data, STEP_TIMEOUT));
        finish_run();
      end
    end while (!(cmd_ready === 1'b1 && rst_n === 1'b1));
    cmd_valid <= #DRIVE_DELAY 1'b0;
  endtask

  task automatic send_descriptor(logic [7:0] tag, logic [23:0] start_index, logic [15:0] coarse, logic [22:0] seed_value);
    send_word(1'b0, {HEADER_MARKER, 4'd1, 4'd0, 8'd0, tag});
    send_word(1'b0, {8'd0, start_index});
    send_word(1'b0, {16'd0, coarse});
    send_word(1'b1, {9'd0, seed_value});
  endtask

  // Asynchronous reset pulse, low for the given number of clock edges
  task automatic pulse_reset(int edges);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(0.45 * period_ns);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic wait_until_samples(int count);
    longint start;
    start = cycle;
    while (sample_next < count) begin
      @(posedge clk);
      if (cycle - start > STEP_TIMEOUT) begin
        fail($sformatf("watchdog: %0d of %0d sample words taken after %0d cycles", sample_next, count, STEP_TIMEOUT));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_results(int count);
    longint start;
    start = cycle;
    while (results_received < count) begin
      @(posedge clk);
      if (cycle - start > STEP_TIMEOUT) begin
        fail($sformatf("watchdog: %0d of %0d results received after %0d cycles", results_received, count,
                       STEP_TIMEOUT));
        finish_run();
      end
    end
  endtask

  // Run the case script
  task automatic run_script();
    logic [3:0] op;
    longint argument;
    for (int step = 0; step < script_count; step++) begin
      op = script[step][47:44];
      argument = longint'(script[step][43:0]);
      case (op)
        OP_CMD: send_word(script[step][32], script[step][31:0]);
        OP_SYNC: begin
          wait_until_samples(int'(argument));
          if (!prefill_done) begin
            prefill_done <= 1'b1;
          end
        end
        OP_DRAIN: wait_until_results(int'(argument));
        OP_LIMIT: begin
          if (argument > longint'(sample_count)) begin
            fail($sformatf("script step %0d: LIMIT %0d beyond the %0d words of samples.hex", step + 1, argument,
                           sample_count));
          end
          sample_limit <= int'(argument);
        end
        OP_IDLE: repeat (int'(argument)) @(posedge clk);
        OP_READY: ready_hold <= argument == 0;
        OP_RESET: begin
          if (argument < 2) begin
            fail($sformatf("script step %0d: RESET of %0d cycles", step + 1, argument));
          end
          pulse_reset(int'(argument));
        end
        OP_MARK: mark_state <= argument == 0 ? 2'd1 : 2'd2;
        OP_END: return;
        default: fail($sformatf("script step %0d: unknown operation %h", step + 1, script[step]));
      endcase
    end
    fail("script.hex has no END");
  endtask

  // Expected beat of an estimate over an all-zero window: every power is 0, so the peak is address 0 with
  // both edge flags set and zero offsets
  function automatic logic [63:0] flat_beat(logic [7:0] tag, logic [15:0] coarse, logic [15:0] step);
    int frequency;
    frequency = 64 * int'($signed(coarse)) - 16 * 64 * int'(step);
    return {16'd0, frequency[21:0], 10'd0, 3'd0, 1'b1, 1'b1, 3'd0, tag};
  endfunction

  task automatic bist_access(logic [2:0] select, logic [8:0] address, logic [7:0] pattern, logic write);
    bist_sel <= #DRIVE_DELAY select;
    bist_addr <= #DRIVE_DELAY address;
    bist_data <= #DRIVE_DELAY pattern;
    bist_men <= #DRIVE_DELAY 1'b1;
    bist_wen <= #DRIVE_DELAY write;
    bist_ren <= #DRIVE_DELAY !write;
    @(posedge clk);
    if (bist_fail !== 7'd0) begin
      fail($sformatf("bist_fail %b during the march on good macros (address %0d)", bist_fail, address));
    end
  endtask

  task automatic bist_idle(int cycles);
    bist_men <= #DRIVE_DELAY 1'b0;
    bist_wen <= #DRIVE_DELAY 1'b0;
    bist_ren <= #DRIVE_DELAY 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // A read with a wrong pattern, given at the pins in cycle t, must set exactly the expected bits in t + 4
  task automatic bist_wrong_read(logic [2:0] select, logic [8:0] address, logic [7:0] pattern, logic [6:0] expected);
    bist_sel <= #DRIVE_DELAY select;
    bist_addr <= #DRIVE_DELAY address;
    bist_data <= #DRIVE_DELAY pattern;
    bist_men <= #DRIVE_DELAY 1'b1;
    bist_wen <= #DRIVE_DELAY 1'b0;
    bist_ren <= #DRIVE_DELAY 1'b1;
    @(posedge clk);
    bist_men <= #DRIVE_DELAY 1'b0;
    bist_ren <= #DRIVE_DELAY 1'b0;
    repeat (3) @(posedge clk);
    if (bist_fail !== 7'd0) begin
      fail($sformatf("bist_fail %b in cycle t+3 of a read of macro set %0d at %0d, expected 0", bist_fail, select,
                     address));
    end
    @(posedge clk);
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %b in cycle t+4 of a read of macro set %0d at %0d with pattern %02h, expected %b",
                     bist_fail, select, address, pattern, expected));
    end
    repeat (4) @(posedge clk);
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %b not sticky, expected %b", bist_fail, expected));
    end
  endtask

  // Clear the sticky failures with rst_n and enter the test again. The block runs for a few cycles in
  // between, so the port check pauses. The first access comes in the first cycle after the 8-cycle wait
  // that follows the cycle in which bist_en rises, the earliest the interface document allows.
  task automatic bist_reenter();
    bist_quiet_check <= 1'b0;
    pulse_reset(3);
    repeat (4) @(posedge clk);
    if (bist_fail !== 7'd0) begin
      fail($sformatf("bist_fail %b after rst_n", bist_fail));
    end
    bist_en <= #DRIVE_DELAY 1'b1;
    repeat (3) @(posedge clk);
    bist_quiet_check <= 1'b1;
    repeat (BIST_ENTRY_WAIT - 2) @(posedge clk);
  endtask

  task automatic bist_restart();
    bist_idle(2);
    bist_en <= #DRIVE_DELAY 1'b0;
    repeat (3) @(posedge clk);
    bist_reenter();
  endtask

  // Expected pattern at the address and in the macros' read registers, then the written pattern at the
  // address, so the failing read shows only if it reaches the macros
  task automatic bist_prepare(logic [2:0] select, logic [8:0] address, logic [7:0] written, logic [7:0] expected);
    bist_access(select, address, expected, 1'b1);
    bist_access(select, address, expected, 1'b0);
    bist_access(select, address, written, 1'b1);
  endtask

  // bist_en falls in the cycle of a failing read, and a second failing read follows in the next cycle with
  // bist_men still high. The collar keeps the macros on their BIST ports until a quiet cycle, so both reads
  // complete, the first setting its bits in t + 4 and the second in t + 5.
  task automatic bist_exit_on_reads(logic [8:0] first_address, logic [7:0] first_pattern,
                                    logic [6:0] first_expected, logic [8:0] second_address,
                                    logic [7:0] second_pattern, logic [6:0] second_expected);
    bist_sel <= #DRIVE_DELAY 3'd7;
    bist_addr <= #DRIVE_DELAY first_address;
    bist_data <= #DRIVE_DELAY first_pattern;
    bist_men <= #DRIVE_DELAY 1'b1;
    bist_wen <= #DRIVE_DELAY 1'b0;
    bist_ren <= #DRIVE_DELAY 1'b1;
    bist_en <= #DRIVE_DELAY 1'b0;
    @(posedge clk);
    bist_addr <= #DRIVE_DELAY second_address;
    bist_data <= #DRIVE_DELAY second_pattern;
    @(posedge clk);
    bist_men <= #DRIVE_DELAY 1'b0;
    bist_ren <= #DRIVE_DELAY 1'b0;
    repeat (2) @(posedge clk);
    if (bist_fail !== 7'd0) begin
      fail($sformatf("bist_fail %b in cycle t+3 of a read given as bist_en fell, expected 0", bist_fail));
    end
    @(posedge clk);
    if (bist_fail !== first_expected) begin
      fail($sformatf("bist_fail %b in cycle t+4 of a read given as bist_en fell, expected %b", bist_fail,
                     first_expected));
    end
    @(posedge clk);
    if (bist_fail !== (first_expected | second_expected)) begin
      fail($sformatf("bist_fail %b in cycle t+4 of a read given one cycle after bist_en fell, expected %b",
                     bist_fail, first_expected | second_expected));
    end
    repeat (4) @(posedge clk);
    if (bist_fail !== (first_expected | second_expected)) begin
      fail($sformatf("bist_fail %b not sticky after SRAM test exit, expected %b", bist_fail,
                     first_expected | second_expected));
    end
  endtask

  task automatic run_bist();
    logic [63:0] stale;
    int words_at_exit;

    // Traffic: one result held at the port, one estimate in its reads, one descriptor waiting for acceptance
    sample_limit <= 1040;
    wait_until_samples(1040);
    ready_hold <= 1'b1;
    send_descriptor(8'h31, 24'd16, 16'h0123, 23'h0ABCDE);
    begin
      longint start;
      start = cycle;
      while (res_valid !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail("watchdog: no result before SRAM test entry");
          finish_run();
        end
      end
    end
    stale = flat_beat(8'h31, 16'h0123, BIN_STEP_RESET);
    if (res_data !== stale) begin
      fail($sformatf("result before SRAM test: expected %s, seen %s", describe_beat(stale), describe_beat(res_data)));
    end
    send_descriptor(8'h32, 24'd32, 16'hFF00, 23'h000001);
    send_word(1'b0, {HEADER_MARKER, 4'd1, 4'd0, 8'd0, 8'h33});
    send_word(1'b0, {8'd0, 24'd48});
    send_word(1'b0, {16'd0, 16'h0040});
    repeat (100) @(posedge clk);

    // Entry in mid-traffic
    cmd_valid <= #DRIVE_DELAY 1'b1;
    cmd_data <= #DRIVE_DELAY 32'd5;
    cmd_last <= #DRIVE_DELAY 1'b1;
    sample_limit <= 4096;
    bist_en <= #DRIVE_DELAY 1'b1;
    bist_phase <= 1'b1;
    repeat (3) @(posedge clk);
    bist_quiet_check <= 1'b1;
    ready_hold <= 1'b0;
    repeat (20) @(posedge clk);
    cmd_valid <= #DRIVE_DELAY 1'b0;
    bist_restart();

    // March over 512 addresses on every macro
    for (int address = 0; address < 512; address++) begin
      bist_access(3'd7, 9'(address), 8'h55, 1'b1);
    end
    for (int address = 0; address < 512; address++) begin
      bist_access(3'd7, 9'(address), 8'h55, 1'b0);
      bist_access(3'd7, 9'(address), 8'hAA, 1'b1);
    end
    for (int address = 511; address >= 0; address--) begin
      bist_access(3'd7, 9'(address), 8'hAA, 1'b0);
      bist_access(3'd7, 9'(address), 8'h55, 1'b1);
    end
    for (int address = 511; address >= 0; address--) begin
      bist_access(3'd7, 9'(address), 8'h55, 1'b0);
    end
    bist_idle(6);
    if (bist_fail !== 7'd0) begin
      fail($sformatf("bist_fail %b after the march on good macros", bist_fail));
    end

    // Wrong patterns: only the selected macros, and no 256-word macro above address 255
    bist_wrong_read(3'd7, 9'd300, 8'h00, 7'b0001111);
    bist_restart();
    bist_wrong_read(3'd7, 9'd17, 8'hAA, 7'b1111111);
    bist_restart();
    bist_access(3'd5, 9'd200, 8'h55, 1'b0);
    bist_access(3'd3, 9'd200, 8'h55, 1'b0);
    bist_idle(6);
    bist_wrong_read(3'd5, 9'd200, 8'h5A, 7'b0100000);
    bist_restart();
    bist_wrong_read(3'd2, 9'd511, 8'h54, 7'b0000100);
    bist_restart();
    bist_wrong_read(3'd4, 9'd300, 8'h00, 7'b0000000);
    bist_wrong_read(3'd6, 9'd255, 8'hD5, 7'b1000000);
    bist_restart();

    // One wrong bit, walking one and walking zero over the byte, on every macro
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        logic [7:0] written;
        logic [8:0] address;
        written = polarity == 0 ? 8'h00 : 8'hFF;
        address = 9'(30 * bit_index + 7 * polarity + 3);
        bist_prepare(3'd7, address, written, written ^ (8'd1 << bit_index));
        bist_wrong_read(3'd7, address, written ^ (8'd1 << bit_index), 7'b1111111);
        bist_restart();
      end
    end

    // Exit with bist_en falling in the cycle of a read that only the window macros take (address 300), and
    // a read of every macro in the next cycle, then one descriptor through the whole block
    bist_prepare(3'd7, 9'd90, 8'h3C, 8'h2C);
    bist_prepare(3'd7, 9'd300, 8'hC3, 8'hD3);
    bist_exit_on_reads(9'd300, 8'hD3, 7'b0001111, 9'd90, 8'h2C, 7'b1110000);
    repeat (2) @(posedge clk);
    bist_quiet_check <= 1'b0;
    pulse_reset(3);
    bist_phase <= 1'b0;
    words_at_exit = sample_next;
    sample_limit <= words_at_exit + 1040;

    // A bin step write at its reset value is offered before the readies rise
    send_word(1'b0, {HEADER_MARKER, 4'd2, 4'd0, 8'd0, 8'h40});
    send_word(1'b1, {16'd0, BIN_STEP_RESET});
    wait_until_samples(words_at_exit + 1040);
    send_descriptor(8'h34, 24'd16, 16'h7FFF, 23'h7FFFFF);
  endtask

  task automatic finish_run();
    logic [63:0] cycles_per_estimate;
    if (test_name == "latency") begin
      if (latency_measured == 0) begin
        fail("no descriptor measured between MARK 0 and MARK 1");
      end else begin
        $display("latency: %0d descriptors measured between MARK 0 and MARK 1", latency_measured);
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    if (test_name == "workload") begin
      if (window_results < 9) begin
        fail($sformatf("%0d results between MARK 0 and MARK 1, at least 9 needed", window_results));
      end else begin
        cycles_per_estimate = (window_last_result - window_first_result + longint'(window_results) - 2)
                              / (longint'(window_results) - 1);
        $display("workload: %0d results between MARK 0 and MARK 1, first in cycle %0d, last in cycle %0d",
                 window_results, window_first_result, window_last_result);
        $display("FIGURE cycles_per_estimate %0d", cycles_per_estimate);
      end
    end
    if (first_access_required && (sample_access_misses != 0 || command_access_misses != 0)) begin
      fail($sformatf("no word offered in the first ready cycle after %0d of %0d resets at the sample port and %0d at the command port",
                     sample_access_misses, resets_seen, command_access_misses));
    end
    $display("SUMMARY test=%s results=%0d expected=%0d resets=%0d samples=%0d cycles=%0d release_to_ready=%0d errors=%0d",
             test_name, results_received, expect_results, resets_seen, sample_next, cycle, release_to_ready, errors);
    $display("stall-exact latency: %0d estimates checked, %0d cycles less their row writes", stall_checked,
             stall_free_latency);
`ifdef CFE_INTERNAL_CHECKS
    $display("aligner settings: %0d starts checked, used loaded at the earliest %0d edges after shift", settings_checked,
             settings_gap_min);
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test=%s %0d error(s)", test_name, errors);
    end
    $finish;
    forever begin
      @(posedge clk);
    end
  endtask

  // Run watchdog
  initial begin
    #1;
    wait (cycle > RUN_TIMEOUT);
    fail($sformatf("watchdog: run longer than %0d cycles", RUN_TIMEOUT));
    finish_run();
  end

  // Main sequence
  initial begin
    // Every bench variable is set here, because gate-level runs start from random values
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    smp_data = 64'd0;
    smp_valid = 1'b0;
    cmd_data = 32'd0;
    cmd_last = 1'b0;
    cmd_valid = 1'b0;
    res_ready = 1'b0;
    bist_en = 1'b0;
    bist_sel = 3'd0;
    bist_addr = 9'd0;
    bist_data = 8'd0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    cycle = 0;
    errors = 0;
    sample_next = 0;
    sample_limit = 0;
    sample_gap = 0;
    results_received = 0;
    results_pushed = 0;
    expect_index = 0;
    ready_hold = 1'b0;
    mark_state = 2'd0;
    prefill_done = 1'b0;
    bist_phase = 1'b0;
    bist_quiet_check = 1'b0;
    resets_seen = 0;
    cycles_since_release = 0;
    previous_valid = 1'b0;
    previous_taken = 1'b0;
    previous_data = 64'd0;
    reset_handled = 1'b1;
    checks_armed = 1'b0;
    first_reset_done = 1'b0;
    first_access_required = 1'b0;
    smp_first_ready_seen = 1'b0;
    cmd_first_ready_seen = 1'b0;
    sample_access_misses = 0;
    command_access_misses = 0;
    release_to_ready = 0;
    packet_words = 0;
    cycles_since_last_word = 2;
    packet_header = 32'd0;
    packet_extra_row = 1'b0;
    packet_discard = 1'b0;
    after_reset = 1'b1;
    pending_head = 0;
    pending_tail = 0;
    latency_max = 0;
    sample_position = 2'd0;
    row_writes_taken = 0;
    ready_since = 0;
    stall_free_latency = 0;
    stall_checked = 0;
    for (int index = 0; index < STALL_LOG_DEPTH; index++) begin
      row_writes_by[index] = 0;
    end
    latency_measured = 0;
    window_first_result = 0;
    window_last_result = 0;
    window_results = 0;
`ifdef CFE_INTERNAL_CHECKS
    settings_loaded = 1'b0;
    settings_pending = 1'b0;
    settings_edge = 0;
    settings_checked = 0;
    settings_gap_min = 0;
`endif

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Pacing and result back-pressure by run
    pacing = PACE_FAST;
    ready_mode = READY_HIGH;
    case (test_name)
      "random1": begin
        pacing = PACE_RANDOM;
        ready_mode = READY_RANDOM;
      end
      "random2": ready_mode = READY_TOGGLE;
      "backpressure": begin
        pacing = PACE_RANDOM;
        ready_mode = READY_HALF_TOGGLE;
      end
      "workload": pacing = PACE_PREFILL_NOMINAL;
      "smoke", "errors", "window", "config", "reset", "bist", "latency", "flat": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    // Vectors
    sample_count = count_values({case_dir, "/", test_name, "/samples.hex"});
    script_count = count_values({case_dir, "/", test_name, "/script.hex"});
    expect_count = count_values({case_dir, "/", test_name, "/expect.hex"});
    if (sample_count < 0 || script_count < 0 || expect_count < 0) begin
      fail($sformatf("case folder %s/%s incomplete: samples %0d script %0d expect %0d values", case_dir, test_name,
                     sample_count, script_count, expect_count));
      finish_run();
    end
    if (sample_count > SAMPLE_DEPTH || script_count > SCRIPT_DEPTH || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("case %s larger than the bench holds", test_name));
      finish_run();
    end
    for (int index = 0; index < SAMPLE_DEPTH; index++) begin
      samples[index] = 64'd0;
    end
    if (sample_count > 0) begin
      $readmemh({case_dir, "/", test_name, "/samples.hex"}, samples, 0, sample_count - 1);
    end
    if (script_count > 0) begin
      $readmemh({case_dir, "/", test_name, "/script.hex"}, script, 0, script_count - 1);
    end
    if (expect_count > 0) begin
      $readmemh({case_dir, "/", test_name, "/expect.hex"}, expect_beats, 0, expect_count - 1);
    end
    expect_results = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_beats[index] != RESET_MARKER) begin
        expect_results = expect_results + 1;
      end
    end
    if (test_name == "bist") begin
      if (expect_count != 0 || script_count != 1 || script[0][47:44] != OP_END) begin
        fail("the bist case must hold only END and no results, because the bench drives that run itself");
      end
      sample_count = SAMPLE_DEPTH;
      for (int index = 0; index < SAMPLE_DEPTH; index++) begin
        samples[index] = 64'd0;
      end
      expect_beats[0] = flat_beat(8'h34, 16'h7FFF, BIN_STEP_RESET);
      expect_count = 1;
      expect_results = 1;
    end
    first_access_required = test_name == "reset";

    // Power-on reset. Simulated flops start at 0 or at random, and an asynchronous reset acts on its falling
    // edge. The first pulse brings the synchronizer and the SRAM-test hold to known values, so the second
    // one reaches every flop with a falling edge, and the checks start with it.
    pulse_reset(4);
    repeat (3) @(posedge clk);
    checks_armed <= 1'b1;
    pulse_reset(4);

    if (test_name == "bist") begin
      run_bist();
    end else begin
      run_script();
    end

    // All expected results, then nothing more
    ready_hold <= 1'b0;
    begin
      longint start;
      start = cycle;
      while (expect_index < expect_count) begin
        @(posedge clk);
        if (cycle - start > STEP_TIMEOUT) begin
          fail($sformatf("watchdog: expect.hex line %0d of %0d not reached", expect_index + 1, expect_count));
          finish_run();
        end
      end
    end
    repeat (END_QUIET_CYCLES) @(posedge clk);
    finish_run();
  end

endmodule
