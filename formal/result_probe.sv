// cfe_result as it stands in cfe, with the peak unit that drives its estimate input and the stall that
// both see (its valid and stall logic; the estimate's fields are left free). SECOND, when defined, names
// a second copy on the same inputs: mutant 105, or cfe_result of commit 52345c4 with its holding
// register (PREVIOUS_RTL), both written by scripts/formal.sh. Read by Yosys-slang; result_held.sv wraps
// it with the environment and the checks.
module result_probe (
  input  logic        clk,
  input  logic        rst_n,
  // Command parser side
  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic [2:0]  push_status,
  // Upstream of the peak unit
  input  logic        stall_write,
  input  logic        power_done,
  input  logic [31:0] in_max,
  input  logic [7:0]  in_addr,
  input  logic [15:0] in_coarse,
  input  logic [15:0] in_step,
  input  logic [31:0] grid_q,
  input  logic        tail_overrun,
  // The estimate's fields: any values, since no check here depends on them
  input  logic [9:0]  est_delay,
  input  logic [21:0] est_freq,
  input  logic [15:0] est_amp,
  input  logic        est_delay_edge,
  input  logic        est_freq_edge,
  // Result port
  input  logic        res_ready,
  // Observed
  output logic        stall,
  output logic        peak_start,
  output logic        est_valid,
  output logic        head_estimate,
  output logic [2:0]  order_count,
  output logic [1:0]  read_pointer,
  output logic [1:0]  write_pointer,
  output logic [3:0][10:0] order_entries,
  output logic        second_valid,
  output logic [3:0]  peak_count,
  output logic        peak_valid,
  output logic        order_full,
  output logic [5:0]  stall_full,
  output logic [63:0] res_data,
  output logic        res_valid,
  // The second copy
  output logic        second_order_full,
  output logic [5:0]  second_stall_full,
  output logic [63:0] second_res_data,
  output logic        second_res_valid,
  output logic        held_load,
  output logic        held_valid,
  // For the helper invariant of the comparing tasks
  output logic        second_agrees
);

  // As in cfe: the peak region's stall is its copy of the row-write stall OR its copy of the full stall
  assign stall      = stall_write | stall_full[5];
  assign peak_start = power_done & ~stall;

  cfe_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stall          (stall),
    .in_valid       (power_done),
    .in_max         (in_max),
    .in_addr        (in_addr),
    .in_coarse      (in_coarse),
    .in_step        (in_step),
    .grid_ren       (),
    .grid_addr      (),
    .grid_q         (grid_q),
    .out_valid      (peak_valid),
    .out_delay      (),
    .out_freq       (),
    .out_amp        (),
    .out_delay_edge (),
    .out_freq_edge  ()
  );

  assign est_valid = peak_valid & ~stall;

  cfe_result #(
    .ORDER_DEPTH  (4),
    .STALL_COPIES (6)
  ) u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push           (push),
    .push_tag       (push_tag),
    .push_status    (push_status),
    .order_full     (order_full),
    .est_valid      (est_valid),
    .est_overrun    (tail_overrun),
    .est_delay      (est_delay),
    .est_freq       (est_freq),
    .est_amp        (est_amp),
    .est_delay_edge (est_delay_edge),
    .est_freq_edge  (est_freq_edge),
    .stall_full     (stall_full),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

  assign head_estimate = u_result.head_estimate;
  assign order_count   = u_result.order_count;
  assign read_pointer  = u_result.read_pointer;
  assign write_pointer = u_result.write_pointer;
  assign order_entries = u_result.order_entries;
  assign second_valid  = u_result.second_valid;
  assign peak_count    = u_peak.count;

`ifdef SECOND
  `SECOND #(
    .ORDER_DEPTH  (4),
    .STALL_COPIES (6)
  ) u_second (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push           (push),
    .push_tag       (push_tag),
    .push_status    (push_status),
    .order_full     (second_order_full),
    .est_valid      (est_valid),
    .est_overrun    (tail_overrun),
    .est_delay      (est_delay),
    .est_freq       (est_freq),
    .est_amp        (est_amp),
    .est_delay_edge (est_delay_edge),
    .est_freq_edge  (est_freq_edge),
    .stall_full     (second_stall_full),
    .res_data       (second_res_data),
    .res_valid      (second_res_valid),
    .res_ready      (res_ready)
  );
  // The second copy's state equals the first's, so the comparison is inductive
  assign second_agrees = u_second.write_pointer == u_result.write_pointer
                      && u_second.read_pointer == u_result.read_pointer
                      && u_second.order_count == u_result.order_count
                      && u_second.order_entries == u_result.order_entries
                      && u_second.second_valid == u_result.second_valid
                      && u_second.head_beat == u_result.head_beat
                      && u_second.second_beat == u_result.second_beat
                      && second_order_full == order_full
                      && second_res_valid == res_valid
                      && second_stall_full == stall_full;
`else
  assign second_agrees     = 1'b1;
  assign second_order_full = 1'b0;
  assign second_stall_full = '0;
  assign second_res_data   = '0;
  assign second_res_valid  = 1'b0;
`endif

`ifdef PREVIOUS_RTL
  assign held_load  = u_second.held_load;
  assign held_valid = u_second.held_valid;
`else
  assign held_load  = 1'b0;
  assign held_valid = 1'b0;
`endif

endmodule
