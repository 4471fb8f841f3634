// Mutant 110 (cfe_aligner's row_valid stuck at 1): the window sequencer as it drives the aligner in
// cfe, an unmutated aligner and the mutant (scripts/formal.sh writes it from FORMAL_RTL) side by
// side on the same reads, stall and row data. Read by Yosys-slang; aligner_m110.sv adds the checks.
module aligner_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         start,
  input  logic [23:0]  start_index,
  input  logic [22:0]  start_seed,
  input  logic         row_write,
  input  logic [19:0]  write_row,
  input  logic         index_load,
  // The captured row: any value, as the window macros' contents are not modelled
  input  logic [255:0] row,
  output logic         read_issue,
  output logic         same
);

  logic read_emit;
  logic read_first;
  logic read_last;
  logic read_load;

  cfe_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .stall       (stall),
    .start       (start),
    .start_index (start_index),
    .row_write   (row_write),
    .write_row   (write_row),
    .index_load  (index_load),
    .read_issue  (read_issue),
    .read_emit   (read_emit),
    .read_first  (read_first),
    .read_last   (read_last),
    .read_load   (read_load),
    .win_men     (),
    .win_wen     (),
    .win_ren     (),
    .win_addr    (),
    .overrun     ()
  );

  logic [511:0] window [2];
  logic [1:0]   group_valid;
  logic [1:0]   group_first;
  logic [1:0]   group_last;
  logic [1:0]   code_load;
  logic [22:0]  code_seed [2];

  cfe_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .start        (start),
    .start_offset (start_index[3:0]),
    .start_seed   (start_seed),
    .read_issue   (read_issue),
    .read_emit    (read_emit),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_load    (read_load),
    .row          (row),
    .window       (window[0]),
    .group_valid  (group_valid[0]),
    .group_first  (group_first[0]),
    .group_last   (group_last[0]),
    .code_load    (code_load[0]),
    .code_seed    (code_seed[0])
  );

  cfe_aligner_m110 u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .start        (start),
    .start_offset (start_index[3:0]),
    .start_seed   (start_seed),
    .read_issue   (read_issue),
    .read_emit    (read_emit),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_load    (read_load),
    .row          (row),
    .window       (window[1]),
    .group_valid  (group_valid[1]),
    .group_first  (group_first[1]),
    .group_last   (group_last[1]),
    .code_load    (code_load[1]),
    .code_seed    (code_seed[1])
  );

  // Every output of the aligner, which is all that the despreaders and the code replica see
  assign same = window[0] == window[1] && group_valid[0] == group_valid[1] && group_first[0] == group_first[1]
             && group_last[0] == group_last[1] && code_load[0] == code_load[1] && code_seed[0] == code_seed[1];

endmodule
