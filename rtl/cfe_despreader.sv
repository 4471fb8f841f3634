// Despreader for one half-chip delay: correlates eight chips per group against samples DELAY + 2c of
// the aligned window, registers the group's sum, and accumulates the 64 chips of a block. Each block
// starts from the rounding constant 8, so the rounded partial is bits 13:4 of the accumulator, two
// unstalled cycles after in_last.
module cfe_despreader #(
  parameter int DELAY = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   chips,
  input  logic [511:0] window,
  output logic         out_valid,
  output logic [9:0]   out_i,
  output logic [9:0]   out_q
);

  logic               advance;
  logic signed [11:0] group_i;
  logic signed [11:0] group_q;
  logic signed [11:0] group_sum_i;
  logic signed [11:0] group_sum_q;
  logic               group_valid;
  logic               group_first;
  logic               group_last;
  logic signed [14:0] accumulator_i;
  logic signed [14:0] accumulator_q;
  logic               clk_group;
  logic               clk_accumulator;

  // Chip products of one group. A chip bit of 1 negates, as the inverted sample plus one. Each product
  // enters as an offset-binary byte (sign bit inverted), and the constant takes the offset out.
  always_comb begin
    logic [3:0] negations;
    logic [7:0] product_i;
    logic [7:0] product_q;
    negations = '0;
    for (int c = 0; c < 8; c++) begin
      negations = negations + 4'(chips[c]);
    end
    group_i = 12'(negations) - 12'sd1024;
    group_q = 12'(negations) - 12'sd1024;
    for (int c = 0; c < 8; c++) begin
      product_i = window[16*(DELAY+2*c) +: 8] ^ {8{chips[c]}};
      product_q = window[16*(DELAY+2*c)+8 +: 8] ^ {8{chips[c]}};
      group_i   = group_i + 12'({~product_i[7], product_i[6:0]});
      group_q   = group_q + 12'({~product_q[7], product_q[6:0]});
    end
  end

  assign advance = in_valid & ~stall;

  // Group register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
      out_valid   <= 1'b0;
    end else if (!stall) begin
      group_valid <= in_valid;
      group_first <= in_first;
      group_last  <= in_valid & in_last;
      out_valid   <= group_valid & group_last;
    end
  end

  cfe_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  always_ff @(posedge clk_group or negedge rst_n) begin
    if (!rst_n) begin
      group_sum_i <= '0;
      group_sum_q <= '0;
    end else begin
      group_sum_i <= group_i;
      group_sum_q <= group_q;
    end
  end

  // Block accumulator
  // Each block starts from the rounding constant 8.
  cfe_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (group_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= (group_first ? 15'sd8 : accumulator_i) + 15'(group_sum_i);
      accumulator_q <= (group_first ? 15'sd8 : accumulator_q) + 15'(group_sum_q);
    end
  end

  // Partials are not saturated: a sum of 8,184 needs 56 of the 64 chips at -1, and the code has 44 at most
  assign out_i = accumulator_i[13:4];
  assign out_q = accumulator_q[13:4];

  no_rounding_overflow_i: assert property (@(posedge clk) disable iff (!rst_n) !out_valid || accumulator_i[14:13] != 2'b01);
  no_rounding_overflow_q: assert property (@(posedge clk) disable iff (!rst_n) !out_valid || accumulator_q[14:13] != 2'b01);

endmodule
