// Mutant 104 (cfe_lane's twiddle_valid never reset, in lane 1): the lane and the mutant side by side
// on the same free inputs. SECOND names the mutant's module, which scripts/formal.sh writes from the
// RTL in FORMAL_RTL. Read by Yosys-slang; lane_m104.sv adds the checks.
module lane_reset_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [15:0] base,
  input  logic [15:0] step,
  output logic        same,
  // For the helper invariants of lane_m104.sv
  output logic        helpers_hold
);

  logic [1:0]  out_valid;
  logic [23:0] out_i [2];
  logic [23:0] out_q [2];

  cfe_lane #(
    .INDEX (1),
    .LANES (8)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .stall     (stall),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .base      (base),
    .step      (step),
    .out_valid (out_valid[0]),
    .out_i     (out_i[0]),
    .out_q     (out_q[0])
  );

  `SECOND #(
    .INDEX (1),
    .LANES (8)
  ) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .stall     (stall),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .base      (base),
    .step      (step),
    .out_valid (out_valid[1]),
    .out_i     (out_i[1]),
    .out_q     (out_q[1])
  );

  assign same = out_valid[0] == out_valid[1] && out_i[0] == out_i[1] && out_q[0] == out_q[1];

  // Helper invariants, for k-induction: every register but twiddle_valid agrees, and the two
  // twiddle_valid differ only while the twiddle stage and the accumulator still hold their reset
  // values, so that the mutant's extra accumulator load takes the zero it already holds
  logic others_agree;
  logic still_reset;

  assign others_agree = u_lane.increment == u_mutant.increment
                     && u_lane.phase == u_mutant.phase
                     && u_lane.twiddle_first == u_mutant.twiddle_first
                     && u_lane.twiddle_last == u_mutant.twiddle_last
                     && u_lane.partial_i == u_mutant.partial_i
                     && u_lane.partial_q == u_mutant.partial_q
                     && u_lane.sine_negative_reg == u_mutant.sine_negative_reg
                     && u_lane.sine_one_reg == u_mutant.sine_one_reg
                     && u_lane.sine_two_reg == u_mutant.sine_two_reg
                     && u_lane.cosine_negative_reg == u_mutant.cosine_negative_reg
                     && u_lane.cosine_one_reg == u_mutant.cosine_one_reg
                     && u_lane.cosine_two_reg == u_mutant.cosine_two_reg
                     && u_lane.accumulator_i == u_mutant.accumulator_i
                     && u_lane.accumulator_q == u_mutant.accumulator_q
                     && u_lane.result_i == u_mutant.result_i
                     && u_lane.result_q == u_mutant.result_q
                     && out_valid[0] == out_valid[1];

  assign still_reset = !u_lane.twiddle_valid && !u_lane.twiddle_first && !u_lane.twiddle_last
                    && u_lane.partial_i == '0 && u_lane.partial_q == '0
                    && u_lane.sine_negative_reg == '0 && u_lane.sine_one_reg == '0
                    && u_lane.sine_two_reg == '0 && u_lane.cosine_negative_reg == '0
                    && u_lane.cosine_one_reg == '0 && u_lane.cosine_two_reg == '0
                    && u_lane.accumulator_i == '0 && u_lane.accumulator_q == '0;

  assign helpers_hold = others_agree && (u_lane.twiddle_valid == u_mutant.twiddle_valid || still_reset);

endmodule
