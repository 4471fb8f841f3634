// Mutant 110 changes no output of cfe_aligner as cfe_window drives it. Read by read_verilog -formal.
// Assumptions, each from the RTL:
//   E1 rst_n is low in the first two steps and high after, and clk toggles every step.
//   E2 a descriptor starts only while the window sequencer is idle, at least four unstalled cycles
//      after its last read, so that the last reads have left the aligner's pipeline. cfe_cmd starts
//      an estimate only with lanes_ready from cfe_control, that is with at most 280 cycles of
//      committed lane work; the estimate before it added 1,024 at its start, and only lane reads,
//      one per unstalled cycle, take that work off. Those reads begin after its buffer_done, so
//      after its 256 partial writes, which follow its last read: at least 744 unstalled cycles lie
//      between its last read and the next start. (cfe_window asserts start_when_idle for the same.)
// The stall, the row writes, the index loads, the start index and seed and the captured row data
// are free.
module aligner_m110 (
  input logic         clk,
  input logic         rst_n,
  input logic         stall,
  input logic         start,
  input logic [23:0]  start_index,
  input logic [22:0]  start_seed,
  input logic         row_write,
  input logic [19:0]  write_row,
  input logic         index_load,
  input logic [255:0] row
);

  logic same;
  logic read_issue;

  aligner_probe u_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .start       (start),
    .start_index (start_index),
    .start_seed  (start_seed),
    .row_write   (row_write),
    .write_row   (write_row),
    .index_load  (index_load),
    .row         (row),
    .read_issue  (read_issue),
    .same        (same)
  );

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

  // E2: unstalled cycles since the last read, saturating at 7; 7 after reset
  logic [2:0] quiet;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 3'd7;
    end else if (read_issue) begin
      quiet <= 3'd0;
    end else if (!stall && quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
`ifndef WITHOUT_E2
      assume (!start || quiet >= 3'd4);
`endif
      m110_outputs: assert (same);
    end
  end

endmodule
