// Clock gate cell model

// Stands in for the kit cell in Verilator, which cannot run the kit model's
// specify-delayed inputs.
// verilator lint_off DECLFILENAME
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
