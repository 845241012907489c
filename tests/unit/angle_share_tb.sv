// Angle unit sharing testbench

module angle_share_tb;
  import bpe_pkg::*;

  localparam int BANK_LATENCY = 3;
  localparam int APP_WORD_LATENCY = 4;
  localparam int QUIET_CYCLES = 100;
  localparam int CASE_TIMEOUT = 4000;
  localparam int FOURTH_SLOT = 1;
  localparam int APP_SLOT = 0;
  localparam int READS = LANES == 2 ? 2 : 1;

  typedef struct packed {
    int address;
    int value;
    bit last;
  } phase_write_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // datapath ports
  logic        pass_start = 1'b0;
  logic [1:0]  pass_slot = 2'd0;
  logic [2:0]  pass_index = 3'd0;
  logic [8:0]  pass_beats = 9'd4;
  logic [2:0]  pass_half_window = 3'd0;
  logic        pass_ready;
  logic        read_ready;
  logic        rd_valid = 1'b0;
  logic [7:0]  rd_beat = 8'd0;
  logic        rd_half = 1'b0;
  logic [31:0] sym_word0;
  logic [31:0] sym_word1;
  logic        corr_valid = 1'b0;
  logic [1:0]  corr_slot = 2'd0;
  logic [8:0]  corr_beat = 9'd0;
  logic        corr_last = 1'b0;
  logic        corr_zero = 1'b0;
  logic [31:0] corr_soft0 = '0;
  logic [31:0] corr_soft1 = '0;
  logic [31:0] corr_word0;
  logic [31:0] corr_word1;
  logic        llr_valid;
  logic [47:0] llr_data;
  logic        written_valid;
  logic [1:0]  written_slot;
  logic        written_last;
  logic [15:0] written_phase;
  logic        residual_valid;
  logic [1:0]  residual_slot;
  logic [15:0] residual_value;
  logic        phase_men;
  logic        phase_wen;
  logic        phase_ren;
  logic [7:0]  phase_addr;
  logic [15:0] phase_din;

  bpe_datapath u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .pass_slot        (pass_slot),
    .pass_index       (pass_index),
    .pass_residual    (1'b0),
    .pass_beats       (pass_beats),
    .pass_half_window (pass_half_window),
    .llr_shift        (4'd8),
    .pass_ready       (pass_ready),
    .read_ready       (read_ready),
    .rd_valid         (rd_valid),
    .rd_beat          (rd_beat),
    .rd_half          (rd_half),
    .sym_word0        (sym_word0),
    .sym_word1        (sym_word1),
    .soft_word0       (32'd0),
    .soft_word1       (32'd0),
    .corr_valid       (corr_valid),
    .corr_slot        (corr_slot),
    .corr_beat        (corr_beat),
    .corr_last        (corr_last),
    .corr_zero        (corr_zero),
    .corr_soft0       (corr_soft0),
    .corr_soft1       (corr_soft1),
    .corr_word0       (corr_word0),
    .corr_word1       (corr_word1),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .written_valid    (written_valid),
    .written_slot     (written_slot),
    .written_last     (written_last),
    .written_phase    (written_phase),
    .residual_valid   (residual_valid),
    .residual_slot    (residual_slot),
    .residual_value   (residual_value),
    .phase_men        (phase_men),
    .phase_wen        (phase_wen),
    .phase_ren        (phase_ren),
    .phase_addr       (phase_addr),
    .phase_din        (phase_din),
    .phase_dout_q     (16'd0)
  );

  // error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("angle_share: too many errors");
      $display("0 passed, 1 failed");
      $fatal(1, "angle sharing test failed");
    end
  endtask

  // fixed bank contents, so that a pass gives the same phases at any timing
  logic [63:0] symbol_table [512];
  logic [63:0] soft_table [512];
  logic [63:0] word_table [512];

  initial begin
    for (int k = 0; k < 512; k++) begin
      symbol_table[k] = {$urandom, $urandom};
      soft_table[k] = {$urandom, $urandom};
      word_table[k] = {$urandom, $urandom};
    end
  end

  // symbol words three cycles after their read
  logic [BANK_LATENCY-1:1] bank_valid = '0;
  int                      bank_index [BANK_LATENCY];

  assign bank_index[0] = 2 * int'(rd_beat) + int'(rd_half);

  always @(posedge clk) begin
    bank_valid <= {bank_valid[BANK_LATENCY-2:1], rd_valid};
    for (int k = 1; k < BANK_LATENCY; k++) begin
      bank_index[k] <= bank_index[k-1];
    end
    if (bank_valid[BANK_LATENCY-1]) begin
      {sym_word1, sym_word0} <= symbol_table[bank_index[BANK_LATENCY-1]];
    end else begin
      {sym_word1, sym_word0} <= {$urandom, $urandom};
    end
  end

  // received symbols four cycles after each APP beat
  int word_index [APP_WORD_LATENCY];

  assign word_index[0] = int'(corr_beat);

  always @(posedge clk) begin
    for (int k = 1; k < APP_WORD_LATENCY; k++) begin
      word_index[k] <= word_index[k-1];
    end
    {corr_word1, corr_word0} <= word_table[word_index[APP_WORD_LATENCY-1]];
  end

  // record the phase writes of each slot
  phase_write_t writes [4][$];
  int           last_write_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && written_valid) begin
      phase_write_t entry;
      entry.address = int'(phase_addr);
      entry.value = int'(written_phase);
      entry.last = written_last;
      if (!phase_men || !phase_wen || phase_addr[7:6] != written_slot || phase_din != written_phase) begin
        fail($sformatf("written port disagrees with the memory write at %02x", phase_addr));
      end
      writes[written_slot].push_back(entry);
      last_write_cycle <= cycle;
    end
  end

  // count the cycles with one and with two APP windows held
  int held_once = 0;
  int held_twice = 0;

  always @(posedge clk) begin
    if (rst_n && u_datapath.app_held) begin
      if (u_datapath.app_spare) begin
        held_twice <= held_twice + 1;
      end else begin
        held_once <= held_once + 1;
      end
    end
  end

  // The tasks drive on the falling edge, so that every input is settled
  // before the rising edge whatever the order of processes in the simulator.

  // pass on a slot, returning the delay from pass_start to the first read
  task automatic run_pass(input int slot, input int index, input int beats, input int half_window, input int gap,
                          output int first_read);
    int reads;
    int issued;
    int start;
    bit go;
    while (!pass_ready) begin
      @(negedge clk);
    end
    pass_start <= 1'b1;
    pass_slot <= 2'(slot);
    pass_index <= 3'(index);
    pass_beats <= 9'(beats);
    pass_half_window <= 3'(half_window);
    start = cycle;
    @(negedge clk);
    pass_start <= 1'b0;
    reads = beats * READS;
    issued = 0;
    first_read = -1;

    // issue a read the cycle after read_ready is seen, as the sequencer does
    go = 1'b0;
    while (issued < reads) begin
      @(negedge clk);
      rd_valid <= 1'b0;
      if (go) begin
        if (first_read < 0) begin
          first_read = cycle - start;
        end
        rd_valid <= 1'b1;
        rd_beat <= 8'(issued / READS);
        rd_half <= LANES == 2 ? 1'(issued % 2) : 1'b0;
        issued++;
      end
      go = issued < reads && read_ready && int'($urandom_range(99)) >= gap;
    end
    @(negedge clk);
    rd_valid <= 1'b0;
  endtask

  // APP of a pass, one beat a cycle apart from gaps, zero from an early TLAST on
  task automatic run_app(input int slot, input int beats, input int zero_from, input int gap);
    int total;
    int sent;
    total = beats * READS;
    sent = 0;
    while (sent < total) begin
      corr_valid <= 1'b0;
      if (sent < zero_from && int'($urandom_range(99)) < gap) begin
        @(negedge clk);
        continue;
      end
      corr_valid <= 1'b1;
      corr_slot <= 2'(slot);
      corr_beat <= 9'(sent);
      corr_last <= sent == total - 1;
      corr_zero <= sent >= zero_from;
      {corr_soft1, corr_soft0} <= soft_table[sent];
      sent++;
      @(negedge clk);
    end
    corr_valid <= 1'b0;
    corr_last <= 1'b0;
    corr_zero <= 1'b0;
  endtask

  // wait until the phase writes have stopped
  task automatic settle(input string what);
    int start;
    start = cycle;
    while (cycle - start < QUIET_CYCLES || cycle - last_write_cycle < QUIET_CYCLES || !pass_ready) begin
      @(negedge clk);
      if (cycle - start > CASE_TIMEOUT) begin
        fail($sformatf("%s did not settle", what));
        return;
      end
    end
  endtask

  task automatic clear_writes();
    for (int s = 0; s < 4; s++) begin
      writes[s].delete();
    end
  endtask

  // check that a slot received its sub-block phases once each, in order
  task automatic check_complete(input string what, input int slot, input int beats);
    int subblocks;
    subblocks = (beats + 3) / 4;
    if (writes[slot].size() != subblocks) begin
      fail($sformatf("%s wrote %0d phases on slot %0d, expected %0d", what, writes[slot].size(), slot, subblocks));
      return;
    end
    for (int m = 0; m < subblocks; m++) begin
      if (writes[slot][m].address != 64 * slot + m || writes[slot][m].last != (m == subblocks - 1)) begin
        fail($sformatf("%s write %0d on slot %0d went to %02x, last %0b", what, m, slot,
                       writes[slot][m].address, writes[slot][m].last));
        return;
      end
    end
  endtask

  // check that a slot received the same phases as in its run alone
  task automatic check_same(input string what, input int slot, input phase_write_t reference [$]);
    if (writes[slot].size() != reference.size()) begin
      fail($sformatf("%s wrote %0d phases on slot %0d, %0d alone", what, writes[slot].size(), slot, reference.size()));
      return;
    end
    for (int m = 0; m < reference.size(); m++) begin
      if (writes[slot][m] != reference[m]) begin
        fail($sformatf("%s write %0d on slot %0d is %04x at %02x, %04x at %02x alone", what, m, slot,
                       writes[slot][m].value, writes[slot][m].address, reference[m].value, reference[m].address));
        return;
      end
    end
  endtask

  // Run the APP of one burst and the fourth-power pass of another, each
  // alone, and keep their phases for reference.
  phase_write_t app_reference [$];
  phase_write_t fourth_reference [$];
  int           latency;
  int           cases = 0;
  int           app_windows = 0;
  int           fourth_windows = 0;

  task automatic run_alone(input int app_beats, input int app_half_window, input int zero_from,
                           input int fourth_beats, input int fourth_half_window,
                           input int app_gap, input int fourth_gap);
    int first_read;

    // set the APP slot's half window
    clear_writes();
    run_pass(APP_SLOT, 0, 4, app_half_window, 0, first_read);
    settle("setup pass");

    clear_writes();
    run_app(APP_SLOT, app_beats, zero_from, app_gap);
    settle("APP alone");
    check_complete("APP alone", APP_SLOT, app_beats);
    app_reference = writes[APP_SLOT];

    clear_writes();
    run_pass(FOURTH_SLOT, 0, fourth_beats, fourth_half_window, fourth_gap, latency);
    settle("fourth-power pass alone");
    check_complete("fourth-power pass alone", FOURTH_SLOT, fourth_beats);
    fourth_reference = writes[FOURTH_SLOT];
  endtask

  // Run both at once, the first APP beat the given number of cycles after
  // the fourth-power pass's first read, and compare with the runs alone.
  // A sweep of the APP's burst can follow the fourth-power pass at once, so
  // that its phase fetches hold up the phase writes.
  task automatic run_together(input int app_beats, input int app_half_window, input int zero_from,
                              input int fourth_beats, input int fourth_half_window, input int offset,
                              input int app_gap, input int fourth_gap, input int sweep_beats);
    int sweep_read;
    int first_read;
    int app_delay;
    int fourth_delay;
    string what;

    what = $sformatf("APP of %0d beats h %0d zero from %0d with a fourth-power pass of %0d beats h %0d offset %0d sweep %0d",
                     app_beats, app_half_window, zero_from, fourth_beats, fourth_half_window, offset, sweep_beats);
    app_delay = latency + offset > 0 ? latency + offset : 0;
    fourth_delay = latency + offset < 0 ? -(latency + offset) : 0;
    clear_writes();
    fork
      begin
        repeat (app_delay) @(negedge clk);
        run_app(APP_SLOT, app_beats, zero_from, app_gap);
      end
      begin
        repeat (fourth_delay) @(negedge clk);
        run_pass(FOURTH_SLOT, 0, fourth_beats, fourth_half_window, fourth_gap, first_read);
        if (sweep_beats != 0) begin
          run_pass(APP_SLOT, 2, sweep_beats, app_half_window, fourth_gap, sweep_read);
        end
      end
    join
    settle(what);
    if (fourth_gap == 0 && first_read != latency) begin
      fail($sformatf("%s: first read after %0d cycles, %0d alone", what, first_read, latency));
    end
    check_same(what, APP_SLOT, app_reference);
    check_same(what, FOURTH_SLOT, fourth_reference);
    cases++;
    app_windows += app_reference.size();
    fourth_windows += fourth_reference.size();
  endtask

  // beat counts with a one-beat last sub-block and without
  int app_beat_list [4] = '{5, 9, 14, 65};
  int fourth_beat_list [4] = '{5, 9, 12, 65};
  int half_window_list [3] = '{0, 2, 7};
  int random_cases;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("random=%d", random_cases)) begin
      random_cases = 200;
    end
    void'($urandom(seed));
    $display("angle_share: LANES %0d, seed %0d", LANES, seed);

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // Sweep the line-up of the two streams around the close of both last
    // windows, and around the APP's last windows meeting the preamble.
    foreach (app_beat_list[a]) begin
      foreach (fourth_beat_list[f]) begin
        foreach (half_window_list[i]) begin
          foreach (half_window_list[j]) begin
            int centres [2];
            centres[0] = fourth_beat_list[f] * READS - app_beat_list[a] * READS + 1;
            centres[1] = 4 - app_beat_list[a] * READS;
            run_alone(app_beat_list[a], half_window_list[i], app_beat_list[a] * READS,
                      fourth_beat_list[f], half_window_list[j], 0, 0);
            foreach (centres[c]) begin
              for (int offset = centres[c] - 30; offset <= centres[c] + 30; offset++) begin
                run_together(app_beat_list[a], half_window_list[i], app_beat_list[a] * READS,
                             fourth_beat_list[f], half_window_list[j], offset, 0, 0, 0);
                run_together(app_beat_list[a], half_window_list[i], app_beat_list[a] * READS,
                             fourth_beat_list[f], half_window_list[j], offset, 0, 0, 32);
              end
            end
          end
        end
        $display("angle_share: cycle %0d, %0d cases, APP of %0d beats against %0d beats swept",
                 cycle, cases, app_beat_list[a], fourth_beat_list[f]);
      end
    end

    // random lengths, line-ups, gaps and early ends
    for (int n = 0; n < random_cases; n++) begin
      int app_beats;
      int app_half_window;
      int zero_from;
      int fourth_beats;
      int fourth_half_window;
      int app_gap;
      int fourth_gap;
      app_beats = int'($urandom_range(80, 4));
      app_half_window = int'($urandom_range(7, 0));
      zero_from = int'($urandom_range(app_beats * READS, 0));
      fourth_beats = int'($urandom_range(80, 4));
      fourth_half_window = int'($urandom_range(7, 0));
      app_gap = $urandom_range(2, 0) == 0 ? 0 : int'($urandom_range(40, 0));
      fourth_gap = $urandom_range(2, 0) == 0 ? 0 : int'($urandom_range(30, 0));
      run_alone(app_beats, app_half_window, zero_from, fourth_beats, fourth_half_window, app_gap, fourth_gap);
      for (int k = 0; k < 4; k++) begin
        run_together(app_beats, app_half_window, zero_from, fourth_beats, fourth_half_window,
                     int'($urandom_range(fourth_beats * READS + 40, 0)) - 20 - app_beats * READS / 2,
                     app_gap, fourth_gap, $urandom_range(1, 0) == 0 ? 0 : int'($urandom_range(64, 4)));
      end
    end

    $display("angle_share: %0d cases, %0d APP and %0d fourth-power windows checked in %0d cycles",
             cases, app_windows, fourth_windows, cycle);
    $display("angle_share: %0d cycles with one APP window held, %0d with two", held_once, held_twice);
    if (cases == 0) begin
      fail("no case ran");
    end

    // four lanes must reach the worst case, two consecutive closes in both streams at once
    if (LANES == 4 && held_twice == 0) begin
      fail("no case held two APP windows");
    end
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "angle sharing test failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
