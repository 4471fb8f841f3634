// Environment and checks for result_probe: the rule estimate_at_head of cfe_result (an estimate is
// only handed over with its own entry at the head of the order queue), mutant 105 (head_estimate
// without the order count), and the holding register of commit 52345c4, which that rule made
// unreachable. Read by read_verilog -formal.
//
// Free inputs stand for everything upstream, limited only by these assumptions, each from the RTL:
//   E1 rst_n is low in the first two steps and high after; clk toggles every step. A later reset
//      resets cfe_result, cfe_peak and every upstream unit alike (all on rst_n_func), which is the
//      state the proof starts from.
//   E2 no push while order_full: the RTL's own producer rule push_not_full in cfe_result, which
//      cfe_cmd meets (its cmd_ready needs !order_full, and a push for a word taken in this cycle or
//      the one before is covered by room; see cfe_cmd "Ready for the next cycle").
//   E3 a peak start (power_done while the peak region is not stalled) belongs to an estimate that
//      was started in an earlier cycle: peak starts never outnumber the estimate pushes (push with
//      status 0, which cfe_cmd raises in the same cycle as start) of earlier cycles. Each unit from
//      the window sequencer to the power unit gives at most one completion per estimate it was
//      given, in order, at least one cycle later: cfe_window reads only after start, buffer_done
//      needs the 256 partial writes of those reads, cfe_control starts a lane phase only on a full
//      buffer, and cfe_power's done ends a lane phase.
//   E4 stall_write is any sequence: cfe_sample_in registers it from the row write, one value copied
//      to all six regions, and the row writes follow the sample port.
//   E5 a peak start finds the peak unit's step counter idle: the RTL's own rule idle_at_start in
//      cfe_peak, which holds because cfe_power raises done once per lane phase of 1,024 unstalled
//      cycles and the peak unit needs 14.
// Everything else (the estimate's fields, tags, statuses, res_ready) is free. cfe_peak is the RTL,
// of which only the step counter and out_valid reach these checks.
module result_held (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic [7:0]  push_tag,
  input logic [2:0]  push_status,
  input logic        stall_write,
  input logic        power_done,
  input logic [31:0] in_max,
  input logic [7:0]  in_addr,
  input logic [15:0] in_coarse,
  input logic [15:0] in_step,
  input logic [31:0] grid_q,
  input logic        tail_overrun,
  input logic [9:0]  est_delay,
  input logic [21:0] est_freq,
  input logic [15:0] est_amp,
  input logic        est_delay_edge,
  input logic        est_freq_edge,
  input logic        res_ready
);

  logic        stall;
  logic        peak_start;
  logic        est_valid;
  logic        head_estimate;
  logic [2:0]  order_count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [3:0][10:0] order_entries;
  logic        second_valid;
  logic [3:0]  peak_count;
  logic        peak_valid;
  logic        order_full;
  logic [5:0]  stall_full;
  logic [63:0] res_data;
  logic        res_valid;
  logic        second_order_full;
  logic [5:0]  second_stall_full;
  logic [63:0] second_res_data;
  logic        second_res_valid;
  logic        held_load;
  logic        held_valid;
  logic        second_agrees;

  result_probe u_probe (
    .clk               (clk),
    .rst_n             (rst_n),
    .push              (push),
    .push_tag          (push_tag),
    .push_status       (push_status),
    .stall_write       (stall_write),
    .power_done        (power_done),
    .in_max            (in_max),
    .in_addr           (in_addr),
    .in_coarse         (in_coarse),
    .in_step           (in_step),
    .grid_q            (grid_q),
    .tail_overrun      (tail_overrun),
    .est_delay         (est_delay),
    .est_freq          (est_freq),
    .est_amp           (est_amp),
    .est_delay_edge    (est_delay_edge),
    .est_freq_edge     (est_freq_edge),
    .res_ready         (res_ready),
    .stall             (stall),
    .peak_start        (peak_start),
    .est_valid         (est_valid),
    .head_estimate     (head_estimate),
    .order_count       (order_count),
    .read_pointer      (read_pointer),
    .write_pointer     (write_pointer),
    .order_entries     (order_entries),
    .second_valid      (second_valid),
    .peak_count        (peak_count),
    .peak_valid        (peak_valid),
    .order_full        (order_full),
    .stall_full        (stall_full),
    .res_data          (res_data),
    .res_valid         (res_valid),
    .second_order_full (second_order_full),
    .second_stall_full (second_stall_full),
    .second_res_data   (second_res_data),
    .second_res_valid  (second_res_valid),
    .held_load         (held_load),
    .held_valid        (held_valid),
    .second_agrees     (second_agrees)
  );

  // E1
  logic [1:0] steps = 2'd0;

  always @($global_clock) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    assume (rst_n == (steps >= 2'd2));
    if (steps != 2'd0) begin
      assume (clk != $past(clk));
    end
  end

  // E3: estimates pushed and not yet started in the peak unit
  logic [2:0] waiting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 3'd0;
    end else begin
      waiting <= waiting + {2'd0, push && push_status == 3'd0} - {2'd0, peak_start};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // E2
      assume (!(push && order_full));
`ifndef WITHOUT_E3
      // E3
      assume (!peak_start || waiting != 3'd0);
`endif
    end
  end

  // errors_ahead is the number of error entries at the head of the order queue before its first
  // estimate entry, estimates the number of estimate entries, and busy says that the peak unit holds
  // an estimate
  logic [2:0] errors_ahead;
  logic [2:0] estimates;
  logic       found;
  logic       busy;

  always_comb begin
    errors_ahead = 3'd0;
    estimates    = 3'd0;
    found        = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < order_count) begin
        if (order_entries[2'(read_pointer + 2'(k))][10:8] == 3'd0) begin
          estimates = estimates + 3'd1;
          found     = 1'b1;
        end else if (!found) begin
          errors_ahead = errors_ahead + 3'd1;
        end
      end
    end
  end

  assign busy = peak_count != 4'd0 || peak_valid;

`ifdef HELPERS
  // Helper invariants for the k-induction of estimate_at_head, which the same induction proves
  always @(posedge clk) begin
    if (rst_n) begin
      h_stall_copies: assert (stall_full == {6{second_valid}});
      h_count:        assert (order_count <= 3'd4 && order_full == (order_count == 3'd4)
                              && write_pointer == read_pointer + order_count[1:0]);
      h_second:       assert (!second_valid || res_valid);
      h_peak:         assert (peak_count <= 4'd14 && (!peak_valid || peak_count == 4'd0));
      h_waiting:      assert ({1'b0, waiting} + {3'd0, busy} <= {1'b0, estimates});
      h_errors:       assert (!busy || errors_ahead == 3'd0
                              || (!peak_valid && {1'b0, errors_ahead} + {1'b0, peak_count} <= 4'd4));
    end
  end
`endif

`ifdef COVERS
  // The environment is not vacuous: estimates reach the result queue, also with error results
  // queued behind them, and an error result can wait at the head of the order queue behind a full
  // output queue while the peak unit holds an estimate (the case that the holding register was for)
  always @(posedge clk) begin
    if (rst_n) begin
      estimate_handed_over: cover (est_valid);
      estimate_before_errors: cover (est_valid && order_count >= 3'd2);
      error_waits_while_peak_busy: cover (second_valid && errors_ahead != 3'd0 && busy);
    end
  end
`endif

`ifdef CHECK_SECOND
  // The second copy changes no output of cfe_result. estimate_at_head, which task at_head proves of
  // the first copy under the same assumptions, is taken as given (the .sby file turns it into an
  // assumption, except in the tasks that must fail): it holds in every reachable state of that copy,
  // and the reachable states of the pair are pairs whose first half is one of those.
`ifdef PREVIOUS_RTL
  // Bits 15:13 of a beat are release 1.4's beat number, which commit 52345c4 predates, so the
  // comparison leaves them out. On the frozen RTL both copies hold them at 0.
  localparam logic [63:0] COMPARED = {48'hFFFF_FFFF_FFFF, 3'b000, 13'h1FFF};
`else
  localparam logic [63:0] COMPARED = {64{1'b1}};
`endif

  always @(posedge clk) begin
    if (rst_n) begin
      same_order_full: assert (second_order_full == order_full);
      same_stall_full: assert (second_stall_full == stall_full);
      same_res_valid:  assert (second_res_valid == res_valid);
      same_res_data:   assert (((second_res_data ^ res_data) & COMPARED) == 64'd0);
`ifdef SECOND_HELPERS
      // Helper invariant: both copies hold the same state. The induction proves it too, and in a
      // bounded test it keeps each step's check short.
      h_second_agrees: assert (second_agrees && !held_valid);
`endif
    end
  end
`endif

`ifdef PREVIOUS_RTL
  // The holding register of commit 52345c4 never loads, so it never holds
  always @(posedge clk) begin
    if (rst_n) begin
      held_never_loads: assert (!held_load);
      held_never_valid: assert (!held_valid);
    end
  end
`endif

endmodule
