// Mutant 108 (cfe_partial_store's lane_valid stuck at 1): the lane sequencer (cfe_control) and the
// partial store as they drive the lanes in cfe, and two copies of one lane, the first fed lane_valid
// and the second fed 1, which is all the mutant changes: lane_valid goes to the lanes' in_valid and
// nowhere else. INDEX picks the lane. Read by Yosys-slang; lane_m108.sv adds the checks.
module lane_probe #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        start,
  input  logic [15:0] start_coarse,
  input  logic [15:0] start_step,
  input  logic        overrun,
  input  logic        partial_valid,
  // The partial buffers' read data: any value, as the buffers' contents are not modelled
  input  logic [19:0] part_q0,
  input  logic [19:0] part_q1,
  output logic        same,
  // For the helper invariants of lane_m108.sv
  output logic        helpers_hold
);

  logic        buffer_done;
  logic        write_buffer;
  logic        read_issue;
  logic        read_buffer;
  logic [7:0]  read_addr;
  logic        read_first;
  logic        read_last;
  logic [15:0] lane_base;
  logic [15:0] lane_step;
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic [9:0]  lane_i;
  logic [9:0]  lane_q;

  cfe_control #(
    .LANES (8)
  ) u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .start        (start),
    .start_coarse (start_coarse),
    .start_step   (start_step),
    .overrun      (overrun),
    .buffer_done  (buffer_done),
    .write_buffer (write_buffer),
    .lanes_ready  (),
    .read_issue   (read_issue),
    .read_buffer  (read_buffer),
    .read_addr    (read_addr),
    .read_first   (read_first),
    .read_last    (read_last),
    .lane_base    (lane_base),
    .lane_step    (lane_step),
    .tail_coarse  (),
    .tail_step    (),
    .tail_overrun ()
  );

  // The partials' values do not reach the lanes except through the buffers, which part_q0 and
  // part_q1 stand for
  cfe_partial_store u_partial_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall         (stall),
    .partial_valid (partial_valid),
    .partial_i     (80'd0),
    .partial_q     (80'd0),
    .buffer_done   (buffer_done),
    .write_buffer  (write_buffer),
    .read_issue    (read_issue),
    .read_buffer   (read_buffer),
    .read_addr     (read_addr),
    .read_first    (read_first),
    .read_last     (read_last),
    .part_men      (),
    .part_wen      (),
    .part_ren      (),
    .part_addr0    (),
    .part_addr1    (),
    .part_din      (),
    .part_q0       (part_q0),
    .part_q1       (part_q1),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first),
    .lane_last     (lane_last),
    .lane_i        (lane_i),
    .lane_q        (lane_q)
  );

  logic [1:0]  out_valid;
  logic [23:0] out_i [2];
  logic [23:0] out_q [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    cfe_lane #(
      .INDEX (INDEX),
      .LANES (8)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .stall     (stall),
      .in_valid  (copy == 0 ? lane_valid : 1'b1),
      .in_first  (lane_first),
`ifdef BAD_LAST
      // The check's own test: the copy that sees the extra valid cycles also sees a last flag in them
      .in_last   (copy == 0 ? lane_last : lane_last | ~lane_valid),
`else
      .in_last   (lane_last),
`endif
      .in_i      (lane_i),
      .in_q      (lane_q),
      .base      (lane_base),
      .step      (lane_step),
      .out_valid (out_valid[copy]),
      .out_i     (out_i[copy]),
      .out_q     (out_q[copy])
    );
  end

  assign same = out_valid[0] == out_valid[1] && out_i[0] == out_i[1] && out_q[0] == out_q[1];

  // Helper invariants, for k-induction: the read flags stay in step through the partial store, a
  // pass's reads follow each other in unstalled cycles, and the two lanes agree wherever the
  // unmutated lane's next use of a register depends on it.
  logic [9:0] position;
  logic macro_valid, macro_first, macro_last, data_valid, data_first, data_last;
  logic [1:0] twiddle_valid, twiddle_first, twiddle_last;

  assign position    = u_control.position;
  assign macro_valid = u_partial_store.macro_valid;
  assign macro_first = u_partial_store.macro_first;
  assign macro_last  = u_partial_store.macro_last;
  assign data_valid  = u_partial_store.data_valid;
  assign data_first  = u_partial_store.data_first;
  assign data_last   = u_partial_store.data_last;
  assign twiddle_valid = {g_copy[1].u_lane.twiddle_valid, g_copy[0].u_lane.twiddle_valid};
  assign twiddle_first = {g_copy[1].u_lane.twiddle_first, g_copy[0].u_lane.twiddle_first};
  assign twiddle_last  = {g_copy[1].u_lane.twiddle_last, g_copy[0].u_lane.twiddle_last};

  logic flags_in_step;
  logic passes_contiguous;
  logic lanes_agree;

  assign flags_in_step = (!macro_last || macro_valid) && (!data_last || data_valid) && (!lane_last || lane_valid)
                      && (!twiddle_last[0] || twiddle_valid[0])
                      && (position == '0 || (macro_valid && macro_first == (position[4:0] == 5'd1)
                                                         && macro_last == (position[4:0] == 5'd0)));
  assign passes_contiguous = (!(macro_valid && !macro_first) || (data_valid && !data_last))
                          && (!(data_valid && !data_first) || (lane_valid && !lane_last))
                          && (!(lane_valid && !lane_first) || (twiddle_valid[0] && !twiddle_last[0]));
  assign lanes_agree = twiddle_first[0] == twiddle_first[1] && twiddle_last[0] == twiddle_last[1]
                    && (!twiddle_valid[0] || twiddle_valid[1])
                    && g_copy[0].u_lane.result_i == g_copy[1].u_lane.result_i
                    && g_copy[0].u_lane.result_q == g_copy[1].u_lane.result_q
                    && out_valid[0] == out_valid[1]
                    && (!twiddle_valid[0] || (g_copy[0].u_lane.partial_i == g_copy[1].u_lane.partial_i
                        && g_copy[0].u_lane.partial_q == g_copy[1].u_lane.partial_q
                        && g_copy[0].u_lane.sine_negative_reg == g_copy[1].u_lane.sine_negative_reg
                        && g_copy[0].u_lane.sine_one_reg == g_copy[1].u_lane.sine_one_reg
                        && g_copy[0].u_lane.sine_two_reg == g_copy[1].u_lane.sine_two_reg
                        && g_copy[0].u_lane.cosine_negative_reg == g_copy[1].u_lane.cosine_negative_reg
                        && g_copy[0].u_lane.cosine_one_reg == g_copy[1].u_lane.cosine_one_reg
                        && g_copy[0].u_lane.cosine_two_reg == g_copy[1].u_lane.cosine_two_reg))
                    && (!(twiddle_valid[0] && !twiddle_first[0])
                        || (g_copy[0].u_lane.accumulator_i == g_copy[1].u_lane.accumulator_i
                            && g_copy[0].u_lane.accumulator_q == g_copy[1].u_lane.accumulator_q))
                    && (!(lane_valid && !lane_first)
                        || (g_copy[0].u_lane.phase == g_copy[1].u_lane.phase
                            && g_copy[0].u_lane.increment == g_copy[1].u_lane.increment));

  assign helpers_hold = flags_in_step && passes_contiguous && lanes_agree;

endmodule
