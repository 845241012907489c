// Port timing of passes, reports and APP waits

`timescale 1ns/1ps

module port_timing_tb;
  import bpe_pkg::*;

  localparam int READS = 4 / LANES;
  localparam logic [7:0] ADDR_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_PASSES = 8'h03;
  localparam logic [7:0] ADDR_APP_TIMEOUT = 8'h0E;

  // figures of the interface specification
  localparam int NEXT_PASS = 11;
  localparam int LONG_BURST = LANES == 2 ? 35 : 50;
  localparam int SHORT_BOUND = 43;
  localparam int REPORT_AFTER_TLAST = 34;
  localparam int REPORT_AFTER_ABANDON = 2;
  localparam int APP_NEXT_ACCEPT = 19;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  always #3.75 clk = ~clk;
  always #20 csr_clk = ~csr_clk;

  // ports
  logic [63:0] sym_tdata = '0;
  logic [16:0] sym_tuser = '0;
  logic        sym_tvalid = 1'b0;
  logic        sym_tlast = 1'b0;
  logic        sym_tready;
  logic [47:0] llr_tdata;
  logic [12:0] llr_tuser;
  logic        llr_tvalid;
  logic        llr_tlast;
  logic [47:0] app_tdata = '0;
  logic [12:0] app_tuser = '0;
  logic        app_tvalid = 1'b0;
  logic        app_tlast = 1'b0;
  logic        app_tready;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [8:0]  scan_out;

  bpe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_sym_tdata  (sym_tdata),
    .s_axis_sym_tuser  (sym_tuser),
    .s_axis_sym_tvalid (sym_tvalid),
    .s_axis_sym_tready (sym_tready),
    .s_axis_sym_tlast  (sym_tlast),
    .m_axis_llr_tdata  (llr_tdata),
    .m_axis_llr_tuser  (llr_tuser),
    .m_axis_llr_tvalid (llr_tvalid),
    .m_axis_llr_tready (1'b1),
    .m_axis_llr_tlast  (llr_tlast),
    .s_axis_app_tdata  (app_tdata),
    .s_axis_app_tuser  (app_tuser),
    .s_axis_app_tvalid (app_tvalid),
    .s_axis_app_tready (app_tready),
    .s_axis_app_tlast  (app_tlast),
    .csr_clk           (csr_clk),
    .csr_rst_n         (csr_rst_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  // Every monitor reads the count before its edge increments it, so an edge has one number everywhere.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;

  function automatic void check(input bit good, input string message);
    if (!good) begin
      failures++;
      $display("FAIL: %s", message);
    end
  endfunction

  // LLR beats by tag and pass, each first beat by the edge after the one that puts it on the port
  longint first_llr [256][8];
  int     llr_beats [256][8];
  int     slot_of [256];
  bit     pass_open = 1'b0;

  always @(posedge clk) begin
    if (llr_tvalid) begin
      if (!pass_open) first_llr[llr_tuser[7:0]][llr_tuser[10:8]] = cycle;
      llr_beats[llr_tuser[7:0]][llr_tuser[10:8]]++;
      slot_of[llr_tuser[7:0]] = llr_tuser[12:11];
      pass_open = !llr_tlast;
    end
  end

  // The report push and the abandonment are seen on the edge after the one that registers them,
  // which is the edge on which the report queue takes the report.
  longint push_cycle = -1;
  longint abandon_cycle = -1;
  longint free_cycle = -1;
  logic [SLOTS-1:0] busy_before = '0;
  longint app_accepts [$];

  always @(posedge clk) begin
    if (dut.u_sequencer.report_push) push_cycle = cycle;
    if (dut.u_sequencer.ev_abandoned) abandon_cycle = cycle - 1;
    if ((busy_before & ~dut.u_sequencer.slot_busy) != '0) free_cycle = cycle - 1;
    busy_before = dut.u_sequencer.slot_busy;
    if (app_tvalid && app_tready) app_accepts.push_back(cycle);
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic csr_write(input logic [7:0] index, input logic [31:0] value);
    @(posedge csr_clk);
    csr_addr <= index;
    csr_we <= 1'b1;
    csr_wdata <= value;
    csr_req <= 1'b1;
    do @(posedge csr_clk); while (!csr_ack);
    csr_req <= 1'b0;
    do @(posedge csr_clk); while (csr_ack);
  endtask

  // Drive on the falling edge, so that a handshake completes on the next rising edge.
  task automatic send_burst(input int beats, input logic [7:0] tag);
    foreach (llr_beats[tag][pass]) llr_beats[tag][pass] = 0;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      sym_tdata = {$urandom, $urandom};
      sym_tuser = {beat == 0, 8'h00, tag};
      sym_tvalid = 1'b1;
      sym_tlast = beat == beats - 1;
      while (!sym_tready) @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    sym_tvalid = 1'b0;
    sym_tlast = 1'b0;
  endtask

  // Return the APP of a pass with its TLAST on beat index last; gives the edge of the TLAST.
  task automatic send_app(input logic [7:0] tag, input int pass, input int last, output longint tlast_edge);
    for (int beat = 0; beat <= last; beat++) begin
      @(negedge clk);
      app_tdata = {8{6'(beat)}};
      app_tuser = {2'(slot_of[tag]), 3'(pass), tag};
      app_tvalid = 1'b1;
      app_tlast = beat == last;
      while (!app_tready) @(negedge clk);
      if (beat == last) tlast_edge = cycle;
      @(posedge clk);
    end
    @(negedge clk);
    app_tvalid = 1'b0;
    app_tlast = 1'b0;
  endtask

  task automatic wait_llr(input logic [7:0] tag, input int pass, input int beats);
    while (llr_beats[tag][pass] < beats) @(posedge clk);
  endtask

  // next pass after a whole APP, and the report after the APP of the last pass
  task automatic next_pass_and_report(input int half_window, input int beats, input logic [7:0] tag);
    int reads;
    int gap;
    longint tlast_edge;
    reads = beats * READS;
    send_burst(beats, tag);
    wait_llr(tag, 1, reads);
    wait_cycles(3);
    send_app(tag, 1, reads - 1, tlast_edge);
    wait_llr(tag, 2, 1);
    gap = int'(first_llr[tag][2] - 1 - tlast_edge);
    if (beats >= 4 * half_window + LONG_BURST)
      check(gap <= NEXT_PASS, $sformatf("h %0d, %0d beats: next pass %0d cycles after the APP TLAST, at most %0d",
                                        half_window, beats, gap, NEXT_PASS));
    else
      check(gap <= SHORT_BOUND + 2 * half_window,
            $sformatf("h %0d, %0d beats: next pass %0d cycles after the APP TLAST, at most %0d", half_window, beats,
                      gap, SHORT_BOUND + 2 * half_window));
    wait_llr(tag, 2, reads);
    push_cycle = -1;
    send_app(tag, 2, reads - 1, tlast_edge);
    while (push_cycle < 0) @(posedge clk);
    check(push_cycle - tlast_edge == REPORT_AFTER_TLAST + 2 * half_window,
          $sformatf("h %0d, %0d beats: report taken %0d cycles after the APP TLAST, %0d expected", half_window, beats,
                    push_cycle - tlast_edge, REPORT_AFTER_TLAST + 2 * half_window));
    $display("port_timing: h %0d, %0d beats: next pass after %0d cycles, report after %0d", half_window, beats, gap,
             push_cycle - tlast_edge);
    wait_cycles(10);
  endtask

  // the report after an early TLAST on beat index last of the last pass
  task automatic early_report(input int half_window, input int beats, input int last, input logic [7:0] tag);
    int reads;
    longint tlast_edge;
    reads = beats * READS;
    send_burst(beats, tag);
    wait_llr(tag, 1, reads);
    wait_cycles(3);
    send_app(tag, 1, reads - 1, tlast_edge);
    wait_llr(tag, 2, reads);
    push_cycle = -1;
    free_cycle = -1;
    send_app(tag, 2, last, tlast_edge);
    while (push_cycle < 0 || free_cycle < 0) @(posedge clk);
    check(push_cycle - tlast_edge == REPORT_AFTER_TLAST + 2 * half_window + reads - 1 - last,
          $sformatf("h %0d, %0d beats, TLAST on beat %0d of %0d: report after %0d cycles, %0d expected", half_window,
                    beats, last + 1, reads, push_cycle - tlast_edge,
                    REPORT_AFTER_TLAST + 2 * half_window + reads - 1 - last));
    check(free_cycle == push_cycle, $sformatf("slot freed on edge %0d, report taken on %0d", free_cycle, push_cycle));
    wait_cycles(10);
  endtask

  // the abandonment report of a pass whose APP never comes
  task automatic abandon_report(input logic [7:0] tag);
    push_cycle = -1;
    free_cycle = -1;
    abandon_cycle = -1;
    send_burst(16, tag);
    while (push_cycle < 0 || free_cycle < 0 || abandon_cycle < 0) @(posedge clk);
    check(push_cycle - abandon_cycle == REPORT_AFTER_ABANDON,
          $sformatf("abandonment report taken %0d edges after the abandoning edge, %0d expected",
                    push_cycle - abandon_cycle, REPORT_AFTER_ABANDON));
    check(free_cycle == push_cycle, $sformatf("slot freed on edge %0d, report taken on %0d", free_cycle, push_cycle));
    wait_cycles(10);
  endtask

  // APP of two bursts back to back: after beat P - 1 of the first, one beat waits, one more is
  // accepted, and the next is accepted on X + 19 at the earliest
  task automatic app_waits(input logic [7:0] first, input logic [7:0] second);
    int reads;
    longint tlast_edge;
    longint after;
    int index;
    reads = 64 * READS;
    send_burst(64, first);
    send_burst(64, second);
    wait_llr(first, 1, reads);
    wait_llr(second, 1, reads);
    wait_cycles(5);
    app_accepts.delete();
    send_app(first, 1, reads - 1, tlast_edge);
    send_app(second, 1, reads - 1, after);
    index = reads;
    check(app_accepts[index] - tlast_edge <= 16 && app_accepts[index + 1] - tlast_edge <= 16
          && app_accepts[index + 2] - tlast_edge >= APP_NEXT_ACCEPT,
          $sformatf("APP beats of the next pass accepted %0d, %0d and %0d edges after beat P - 1, expected two and then %0d or later",
                    app_accepts[index] - tlast_edge, app_accepts[index + 1] - tlast_edge,
                    app_accepts[index + 2] - tlast_edge, APP_NEXT_ACCEPT));
    $display("port_timing: next pass's APP beats accepted at X + %0d, X + %0d, X + %0d", app_accepts[index] - tlast_edge,
             app_accepts[index + 1] - tlast_edge, app_accepts[index + 2] - tlast_edge);
    wait_llr(second, 2, reads);
    send_app(first, 2, reads - 1, after);
    send_app(second, 2, reads - 1, after);
    wait_cycles(200);
  endtask

  initial begin
    logic [7:0] tag;
    int lengths [$];
    $display("port_timing: LANES = %0d", LANES);
    wait_cycles(4);
    csr_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(20);
    tag = 8'd1;

    // next pass and report, around the length from which the 11 cycles hold
    csr_write(ADDR_PASSES, 2);
    for (int half_window = 0; half_window <= 7; half_window += 7) begin
      csr_write(ADDR_WINDOW, half_window);
      lengths = '{4, 8, 16, 4 * half_window + LONG_BURST - 1, 4 * half_window + LONG_BURST,
                  4 * half_window + LONG_BURST + 1, 128};
      foreach (lengths[n]) begin
        next_pass_and_report(half_window, lengths[n], tag);
        tag++;
      end
      early_report(half_window, 33, 0, tag++);
      early_report(half_window, 64, 64 * READS / 2, tag++);
    end

    // the watchdog at 128 cycles, one pass a burst
    csr_write(ADDR_PASSES, 1);
    csr_write(ADDR_APP_TIMEOUT, 0);
    abandon_report(tag++);
    csr_write(ADDR_APP_TIMEOUT, 31);

    // APP waits at the port
    csr_write(ADDR_PASSES, 2);
    csr_write(ADDR_WINDOW, 2);
    app_waits(tag, tag + 1);
    tag += 2;

    if (failures == 0) $display("port_timing: PASS");
    else $display("port_timing: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("port_timing: FAIL, time-out");
    $finish;
  end

endmodule
