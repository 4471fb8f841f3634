// Formal model of the kit's integrated clock gate sg13g2_slgcp_1, after the kit's Verilog model:
// a latch that is open while CLK is low and holds GATE | SCE, ANDed with CLK. Read only by the .sby
// files here, with multiclock on, so that every clock-gated register of the RTL keeps its clock gate.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
