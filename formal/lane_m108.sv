// Mutant 108 changes no output of a lane fed by cfe_control and cfe_partial_store. Read by
// read_verilog -formal. Assumptions: rst_n is low in the first two steps and high after, and clk
// toggles every step. The stall, the descriptor starts, coarse frequencies and bin steps, the
// overrun flag, the despreaders' partial_valid and the buffers' read data are free.
module lane_m108 (
  input logic        clk,
  input logic        rst_n,
  input logic        stall,
  input logic        start,
  input logic [15:0] start_coarse,
  input logic [15:0] start_step,
  input logic        overrun,
  input logic        partial_valid,
  input logic [19:0] part_q0,
  input logic [19:0] part_q1
);

  logic same;
  logic helpers_hold;

  lane_probe u_probe (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .start         (start),
    .start_coarse  (start_coarse),
    .start_step    (start_step),
    .overrun       (overrun),
    .partial_valid (partial_valid),
    .part_q0       (part_q0),
    .part_q1       (part_q1),
    .same          (same),
    .helpers_hold  (helpers_hold)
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

  always @(posedge clk) begin
    if (rst_n) begin
      m108_outputs: assert (same);
`ifdef HELPERS
      m108_helpers: assert (helpers_hold);
`endif
    end
  end

endmodule
