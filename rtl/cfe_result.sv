// Result ordering and output queue. Every accepted descriptor and every bad packet pushes a tag and a
// status into the order queue, and beats leave it in that order: an error entry as soon as the output
// queue has room, an estimate entry when its estimate arrives. An estimate always finds its own entry
// at the head: the errors ahead of it leave in the unstalled cycles of the peak unit's 14 steps.
module cfe_result #(
  parameter int ORDER_DEPTH  = 4,
  parameter int STALL_COPIES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [7:0]              push_tag,
  input  logic [2:0]              push_status,
  output logic                    order_full,
  input  logic                    est_valid,
  input  logic                    est_overrun,
  input  logic [9:0]              est_delay,
  input  logic [21:0]             est_freq,
  input  logic [15:0]             est_amp,
  input  logic                    est_delay_edge,
  input  logic                    est_freq_edge,
  output logic [STALL_COPIES-1:0] stall_full,
  output logic [63:0]             res_data,
  output logic                    res_valid,
  input  logic                    res_ready
);

  localparam int POINTER_BITS = $clog2(ORDER_DEPTH);
  localparam int COUNT_BITS   = $clog2(ORDER_DEPTH + 1);
  localparam int BEAT_BITS    = 61;

  // Order queue
  logic [ORDER_DEPTH-1:0][10:0] order_entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   order_count;
  logic [COUNT_BITS-1:0]   order_count_next;
  logic [7:0]              head_tag;
  logic [2:0]              head_status;
  logic                    head_error;
  logic                    head_estimate;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic        entry_clk;
    logic [10:0] entry;

    cfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {push_status, push_tag};
      end
    end

    assign order_entries[i] = entry;
  end

  // Icarus cannot part-select an element picked by a variable index, so the entry is read first
  logic [10:0] head_entry;

  assign head_entry    = order_entries[read_pointer];
  assign head_tag      = head_entry[7:0];
  assign head_status   = head_entry[10:8];
  assign head_error    = order_count != '0 && head_status != 3'd0;
  assign head_estimate = order_count != '0 && head_status == 3'd0;

  // Beat selection
  logic        second_valid;
  logic        room;
  logic        error_move;
  logic        estimate_move;
  logic        beat_push;
  logic [50:0] estimate_fields;
  logic [2:0]  beat_status;
  logic [BEAT_BITS-1:0] beat;

  assign room          = !second_valid;
  assign error_move    = head_error && room;
  assign estimate_move = head_estimate && est_valid;
  assign beat_push     = error_move || estimate_move;

  assign estimate_fields = {est_amp, est_freq, est_delay, est_freq_edge, est_delay_edge, est_overrun};

  always_comb begin
    if (error_move) begin
      beat_status = head_status;
    end else if (estimate_fields[0]) begin
      beat_status = 3'd1;
    end else begin
      beat_status = 3'd0;
    end
  end

  // Errors and overruns carry zero fields
  assign beat = (error_move || estimate_fields[0])
              ? {50'd0, beat_status, head_tag}
              : {estimate_fields[50:1], beat_status, head_tag};

  // Output queue, head register drives the port
  logic                 head_take;
  logic                 head_load;
  logic                 second_load;
  logic                 second_next;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] second_beat;
  logic                 head_clk;
  logic                 second_clk;

  assign head_take   = !res_valid || res_ready;
  assign head_load   = head_take && (second_valid || beat_push);
  assign second_load = beat_push && !head_take;
  assign second_next = second_valid ? !res_ready : second_load;

  cfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  cfe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_beat <= '0;
    end else begin
      head_beat <= second_valid ? second_beat : beat;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= '0;
    end else begin
      second_beat <= beat;
    end
  end

  assign res_data = {head_beat[60:13], 3'b000, head_beat[12:0]};

  // Control state
  assign order_count_next = order_count + COUNT_BITS'(push) - COUNT_BITS'(beat_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      order_count   <= '0;
      order_full    <= 1'b0;
      res_valid     <= 1'b0;
      second_valid  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(ORDER_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (beat_push) begin
        read_pointer <= read_pointer == POINTER_BITS'(ORDER_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      order_count  <= order_count_next;
      order_full   <= order_count_next == COUNT_BITS'(ORDER_DEPTH);
      res_valid    <= head_take ? (second_valid || beat_push) : 1'b1;
      second_valid <= second_next;
    end
  end

  // Stall sources, one per placement region
  // Each copy is its own kept process and flop, because synthesis merges equal flops and would undo
  // the replication that keeps the stall local. Keep on the signal alone is not enough.
  logic stall_next;

  assign stall_next = second_next;

  for (genvar i = 0; i < STALL_COPIES; i++) begin : g_stall
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= stall_next;
      end
    end

    assign stall_full[i] = copy;
  end

  // Producer rules
  // Assertions are off in reset, which Verilator reports as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  push_not_full: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push && order_full)
  );

  estimate_not_stalled: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(est_valid && stall_full[0])
  );

  // Proved by formal/result_held.sby (task held) of the frozen RTL, whose holding register this
  // replaces: an estimate is only ever handed over with its own entry at the head
  estimate_at_head: assert property (
    @(posedge clk) disable iff (!rst_n)
    !est_valid || head_estimate
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
