// Pass start probe for the LLR latency

`timescale 1ns/1ps

module bpe_tb_start_probe (
  input logic [2:0] app_start
);

  initial bpe_tb.start_probes++;

  // The sequencer raises a slot's app_start for the one cycle after the edge that starts a
  // code-aided pass, the edge from which that pass's watchdog counts, so a start seen on this
  // edge belongs to the edge before.
  always @(posedge bpe_tb.clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (app_start[slot] === 1'b1) bpe_tb.note_pass_start(slot);
    end
  end

endmodule

bind bpe_sequencer bpe_tb_start_probe start_probe (
  .app_start (app_start)
);
