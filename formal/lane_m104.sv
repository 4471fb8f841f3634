// Mutant 104 changes no output of cfe_lane. Read by read_verilog -formal. Assumptions, each from the
// RTL:
//   E1 rst_n is low in the first two steps and high after, and clk toggles every step. The mutant's
//      twiddle_valid starts from any value and keeps it through the reset, so every value that it can
//      have when a reset ends is covered, and a later reset brings the lane back to the same states.
//   E2 the lane's inputs change only in a step in which clk rises: in cfe each is a register output
//      (the region's stall is the OR of its two stall copies, in_valid, in_first and in_last come from
//      cfe_partial_store's flag pipeline, in_i and in_q from its broadcast register, base and step
//      from cfe_control).
// Within that, the stall and every lane input are free.
module lane_m104 (
  input logic        clk,
  input logic        rst_n,
  input logic        stall,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_last,
  input logic [9:0]  in_i,
  input logic [9:0]  in_q,
  input logic [15:0] base,
  input logic [15:0] step
);

  logic same;
  logic helpers_hold;

  lane_reset_probe u_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_i         (in_i),
    .in_q         (in_q),
    .base         (base),
    .step         (step),
    .same         (same),
    .helpers_hold (helpers_hold)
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
    if (steps != 2'd0 && !(clk && !$past(clk))) begin
      assume ({stall, in_valid, in_first, in_last, in_i, in_q, base, step}
              == $past({stall, in_valid, in_first, in_last, in_i, in_q, base, step}));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      m104_outputs: assert (same);
`ifdef HELPERS
      m104_helpers: assert (helpers_hold);
`endif
    end
  end

endmodule
