// Four-state reset check of cfe: every register starts unknown, one rst_n pulse, then idle and traffic
`timescale 1ns / 1ps

module cfe_xcheck_tb;

  localparam realtime PERIOD = 8.138;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int SAMPLE_WORDS = 1040;
  localparam int RESULTS = 4;
  localparam logic [7:0] MARKER = 8'hA5;

  logic clk;
  logic rst_n;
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
  logic [6:0] bist_fail;

  // Data inputs are unknown whenever their valid is low
  cfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .cmd_data  (cmd_data),
    .cmd_last  (cmd_last),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .bist_en   (1'b0),
    .bist_sel  (3'bx),
    .bist_addr (9'bx),
    .bist_data (8'bx),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_fail (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0) clk = ~clk;
    end
  end

  // Output monitor, in the middle of every cycle
  string phase;
  logic checking;
  int cycle;
  int phase_errors;
  int results;
  int passed;
  int failed;

  // Icarus's $isunknown misreads a concatenation, so the controls are reduced by XOR, which gives x for
  // any x or z bit. The result's sequence number (bits 15:13, release 1.4) counts as a control: it is
  // known in every cycle after reset, valid or not.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ((^{smp_ready, cmd_ready, res_valid, bist_fail, res_data[15:13]}) === 1'bx) begin
        phase_errors++;
        if (phase_errors < 5) begin
          $display("%s, cycle %0d: smp_ready %b cmd_ready %b res_valid %b bist_fail %b sequence %b", phase, cycle,
                   smp_ready, cmd_ready, res_valid, bist_fail, res_data[15:13]);
        end
      end else if (res_valid && (^res_data) === 1'bx) begin
        phase_errors++;
        if (phase_errors < 5) begin
          $display("%s, cycle %0d: res_valid with res_data %h", phase, cycle, res_data);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results <= results + 1;
      $display("%s: result %h", phase, res_data);
    end
  end

  task automatic end_phase();
    if (phase_errors == 0) begin
      passed++;
      $display("%s: no unknown control output", phase);
    end else begin
      failed++;
      $display("%s: %0d cycles with an unknown output", phase, phase_errors);
    end
    phase_errors = 0;
  endtask

  task automatic send_word(logic last, logic [31:0] data);
    int waited;
    waited = 0;
    cmd_valid <= #DRIVE_DELAY 1'b1;
    cmd_data <= #DRIVE_DELAY data;
    cmd_last <= #DRIVE_DELAY last;
    do begin
      @(posedge clk);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < 2000);
    if (cmd_ready !== 1'b1) begin
      $display("%s: command word %h not taken in %0d cycles", phase, data, waited);
      phase_errors++;
    end
    cmd_valid <= #DRIVE_DELAY 1'b0;
    cmd_data <= #DRIVE_DELAY 32'bx;
    cmd_last <= #DRIVE_DELAY 1'bx;
  endtask

  task automatic send_descriptor(logic [7:0] tag, logic [23:0] start_index);
    send_word(1'b0, {MARKER, 4'd1, 4'd0, 8'd0, tag});
    send_word(1'b0, {8'd0, start_index});
    send_word(1'b0, 32'h0000_0123);
    send_word(1'b1, 32'h0012_3457);
  endtask

  // Sample stream of the traffic phase: one word per cycle, known data
  logic samples_on;
  int sample_words;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1) begin
      sample_words <= sample_words + 1;
    end
    if (samples_on && sample_words + (smp_valid && smp_ready === 1'b1) < SAMPLE_WORDS) begin
      smp_valid <= #DRIVE_DELAY 1'b1;
      smp_data <= #DRIVE_DELAY {2{32'(sample_words * 32'h9E37_79B9 + 32'h7F4A_7C15)}};
    end else begin
      smp_valid <= #DRIVE_DELAY 1'b0;
      smp_data <= #DRIVE_DELAY 64'bx;
    end
  end

  // Watchdog
  initial begin
    #(PERIOD * (IDLE_CYCLES + TRAFFIC_CYCLES + 2 * SAMPLE_WORDS));
    $display("%s: watchdog, stopped in cycle %0d", phase, cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

  initial begin
    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_data = 64'bx;
    cmd_valid = 1'b0;
    cmd_data = 32'bx;
    cmd_last = 1'bx;
    res_ready = 1'b1;
    samples_on = 1'b0;
    sample_words = 0;
    checking = 1'b0;
    cycle = 0;
    phase_errors = 0;
    results = 0;
    passed = 0;
    failed = 0;
    phase = "reset";

    // One reset pulse from the unknown state, checked from the first edge inside it
    repeat (4) @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #(0.45 * PERIOD);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    end_phase();

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    end_phase();

    // Traffic: a bin step write, an early and an expired descriptor, a bad packet, then one estimate over
    // the streamed samples with the result port toggling
    phase = "traffic";
    samples_on = 1'b1;
    send_word(1'b0, {MARKER, 4'd2, 4'd0, 8'd0, 8'h01});
    send_word(1'b1, 32'h0000_0180);
    send_descriptor(8'h02, 24'd0);
    send_descriptor(8'h03, 24'hFFEFF0);
    send_word(1'b1, {MARKER, 4'd7, 4'd0, 8'd0, 8'h04});
    wait (sample_words >= SAMPLE_WORDS);
    send_descriptor(8'h05, 24'd16);
    for (int count = 0; count < TRAFFIC_CYCLES && results < RESULTS; count++) begin
      @(posedge clk);
      res_ready <= #DRIVE_DELAY ~res_ready;
    end
    res_ready <= #DRIVE_DELAY 1'b1;
    repeat (200) @(posedge clk);
    if (results != RESULTS) begin
      $display("traffic: %0d of %0d results", results, RESULTS);
      phase_errors++;
    end
    end_phase();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
