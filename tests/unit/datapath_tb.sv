// Datapath unit testbench

module datapath_tb;
  import bpe_pkg::*;

  localparam int MAX_RUN = 64;
  localparam int BEAT_STRIDE = 256;
  localparam int PHASE_STRIDE = 64;
  localparam int LLR_LATENCY = 6;
  localparam int BANK_LATENCY = 3;
  localparam int TIMEOUT = 200000;
  localparam int GAP_LIMIT = 12;
  // a fourth-power pass after another waits for its window tail (h = 7)
  localparam int FOURTH_GAP_LIMIT = 28;
  localparam int APP_WORD_LATENCY = 4;
  localparam int APP_COOLDOWN = 16;

  // vectors
  logic [31:0] command [MAX_RUN];
  logic [31:0] expected_report [MAX_RUN];
  logic [63:0] symbol_words [MAX_RUN * BEAT_STRIDE];
  logic [47:0] app_words [MAX_RUN * BEAT_STRIDE];
  logic [63:0] soft_words [MAX_RUN * BEAT_STRIDE];
  logic [47:0] answer_words [MAX_RUN * BEAT_STRIDE];
  logic [47:0] llr_words [MAX_RUN * BEAT_STRIDE];
  logic [15:0] trajectory_words [MAX_RUN * PHASE_STRIDE];
  logic [31:0] count_word [1];
  int          pass_total;
  string       vectors;
  int          gap_percent;
  int          seed;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // datapath ports
  logic        pass_start;
  logic [1:0]  pass_slot;
  logic [2:0]  pass_index;
  logic        pass_residual;
  logic [8:0]  pass_beats;
  logic [2:0]  pass_half_window;
  logic [3:0]  llr_shift;
  logic        pass_ready;
  logic        read_ready;
  logic        rd_valid;
  logic [7:0]  rd_beat;
  logic        rd_half;
  logic [31:0] sym_word0;
  logic [31:0] sym_word1;
  logic [31:0] soft_word0;
  logic [31:0] soft_word1;
  logic        llr_valid;
  logic [47:0] llr_data;
  logic        corr_valid;
  logic [1:0]  corr_slot;
  logic [8:0]  corr_beat;
  logic        corr_last;
  logic [31:0] corr_soft0;
  logic [31:0] corr_soft1;
  logic [31:0] corr_word0;
  logic [31:0] corr_word1;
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
  logic [15:0] phase_dout_q;

  bpe_datapath u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .pass_slot        (pass_slot),
    .pass_index       (pass_index),
    .pass_residual    (pass_residual),
    .pass_beats       (pass_beats),
    .pass_half_window (pass_half_window),
    .llr_shift        (llr_shift),
    .pass_ready       (pass_ready),
    .read_ready       (read_ready),
    .rd_valid         (rd_valid),
    .rd_beat          (rd_beat),
    .rd_half          (rd_half),
    .sym_word0        (sym_word0),
    .sym_word1        (sym_word1),
    .soft_word0       (soft_word0),
    .soft_word1       (soft_word1),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .corr_valid       (corr_valid),
    .corr_slot        (corr_slot),
    .corr_beat        (corr_beat),
    .corr_last        (corr_last),
    .corr_zero        (1'b0),
    .corr_soft0       (corr_soft0),
    .corr_soft1       (corr_soft1),
    .corr_word0       (corr_word0),
    .corr_word1       (corr_word1),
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
    .phase_dout_q     (phase_dout_q)
  );

  // error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("datapath: too many errors");
      $display("0 passed, 1 failed");
      $fatal(1, "datapath unit test failed");
    end
  endtask

  // phase memory: address edge, macro edge, capture edge
  logic [15:0] phase_memory [256];
  logic [15:0] macro_dout;

  initial begin
    for (int a = 0; a < 256; a++) begin
      phase_memory[a] = 16'($urandom);
    end
  end

  // command fields
  function automatic logic [1:0] command_slot(input int p);
    return command[p][1:0];
  endfunction

  function automatic int command_index(input int p);
    return int'(command[p][4:2]);
  endfunction

  function automatic int command_beats(input int p);
    return int'(command[p][15:7]);
  endfunction

  function automatic int command_subblocks(input int p);
    return (command_beats(p) + 3) / 4;
  endfunction

  function automatic logic command_writes(input int p);
    return command[p][23];
  endfunction

  function automatic logic command_final(input int p);
    return command[p][6];
  endfunction

  function automatic logic command_residual(input int p);
    return command[p][5];
  endfunction

  // the bank mux register loads a second half into bits 15:0 of each word
  function automatic logic [63:0] half_moved(input logic [63:0] words, input logic half);
    if (!half) begin
      return words;
    end
    return {words[63:48], words[63:48], words[31:16], words[31:16]};
  endfunction

  // APP passes waiting to be sent
  int          app_jobs [$];
  int          app_pass;
  int          app_index;
  int          app_cool;
  bit          app_busy;

  // outstanding results per slot, oldest first
  int writing [3][8];
  int writing_count [3];
  int reporting [3][8];
  int reporting_count [3];

  initial begin
    for (int s = 0; s < 3; s++) begin
      writing_count[s] = 0;
      reporting_count[s] = 0;
    end
  end

  // drop the oldest entry of a slot
  task automatic pop_writing(input int s);
    for (int k = 0; k < 7; k++) begin
      writing[s][k] = writing[s][k+1];
    end
    writing_count[s]--;
  endtask

  task automatic pop_reporting(input int s);
    for (int k = 0; k < 7; k++) begin
      reporting[s][k] = reporting[s][k+1];
    end
    reporting_count[s]--;
  endtask

  always @(posedge clk) begin
    if (phase_men && phase_wen) begin
      phase_memory[phase_addr] <= phase_din;
    end
    if (phase_men && phase_ren) begin
      macro_dout <= phase_memory[phase_addr];
    end else begin
      macro_dout <= 16'($urandom);
    end
    phase_dout_q <= macro_dout;
  end

  // check every phase write against the pass that owns the slot
  always @(posedge clk) begin
    if (rst_n && phase_men) begin
      if (phase_wen == phase_ren) begin
        fail($sformatf("phase access with wen %0b and ren %0b", phase_wen, phase_ren));
      end
      if (phase_wen) begin
        if (phase_addr[7:6] == 2'd3 || writing_count[phase_addr[7:6]] == 0) begin
          fail($sformatf("phase write to %02x with no writing pass on its slot", phase_addr));
        end else if (int'(phase_addr[5:0]) >= command_subblocks(writing[phase_addr[7:6]][0])) begin
          fail($sformatf("phase write to %02x past the last sub-block", phase_addr));
        end
      end
    end
  end

  // pass sequencer with random read gaps
  typedef enum logic [1:0] {IDLE, WAIT_READY, READING} sequencer_state_t;
  sequencer_state_t state;
  int pass_number;
  int read_beat;
  int read_half;
  int last_read_cycle;
  int gap_largest;
  int gap_smallest;
  int gap_count;
  int gap_blocked;
  logic slot_clear;
  logic pass_blocked;

  assign slot_clear = pass_number < pass_total
    && writing_count[command_slot(pass_number)] == 0
    && reporting_count[command_slot(pass_number)] == 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_number <= 0;
      pass_blocked <= 1'b0;
      pass_start <= 1'b0;
      rd_valid <= 1'b0;
      rd_beat <= 8'd0;
      rd_half <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      rd_valid <= 1'b0;
      rd_beat <= 8'($urandom);
      rd_half <= 1'($urandom);
      case (state)
        IDLE: begin
          if (pass_ready && !slot_clear) begin
            pass_blocked <= 1'b1;
          end
          if (pass_ready && slot_clear) begin
            pass_start <= 1'b1;
            pass_slot <= command_slot(pass_number);
            pass_index <= 3'(command_index(pass_number));
            pass_residual <= command_residual(pass_number);
            pass_beats <= 9'(command_beats(pass_number));
            pass_half_window <= command[pass_number][18:16];
            llr_shift <= command[pass_number][22:19];
            if (command_writes(pass_number)) begin
              writing[command_slot(pass_number)][writing_count[command_slot(pass_number)]] = pass_number;
              writing_count[command_slot(pass_number)]++;
            end
            if (command_residual(pass_number)) begin
              reporting[command_slot(pass_number)][reporting_count[command_slot(pass_number)]] = pass_number;
              reporting_count[command_slot(pass_number)]++;
            end
            read_beat <= 0;
            read_half <= 0;
            state <= WAIT_READY;
          end
        end
        WAIT_READY, READING: begin
          // the first read goes out in the cycle that read_ready is seen
          if (state == WAIT_READY && read_ready) begin
            if (last_read_cycle >= 0 && pass_blocked) begin
              gap_blocked <= gap_blocked + 1;
            end else if (last_read_cycle >= 0) begin
              gap_count <= gap_count + 1;
              if (cycle - last_read_cycle > gap_largest) begin
                gap_largest <= cycle - last_read_cycle;
              end
              if (cycle - last_read_cycle < gap_smallest) begin
                gap_smallest <= cycle - last_read_cycle;
              end
              if (cycle - last_read_cycle > ((pass_number > 0 && command_index(pass_number) == 0
                                              && command_index(pass_number - 1) == 0) ? FOURTH_GAP_LIMIT : GAP_LIMIT)) begin
                fail($sformatf("pass %0d read_ready %0d cycles after the last read", pass_number, cycle - last_read_cycle));
              end
            end
            pass_blocked <= 1'b0;
            state <= READING;
          end
          if (state == READING && !read_ready) begin
            fail("read_ready fell during a pass");
          end
          if ((state == READING || read_ready) && int'($urandom_range(99)) >= gap_percent) begin
            rd_valid <= 1'b1;
            rd_beat <= 8'(read_beat);
            rd_half <= LANES == 2 ? 1'(read_half) : 1'b0;
            if (LANES == 2 && read_half == 0) begin
              read_half <= 1;
            end else begin
              read_half <= 0;
              read_beat <= read_beat + 1;
              if (read_beat == command_beats(pass_number) - 1) begin
                state <= IDLE;
                pass_number <= pass_number + 1;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // bank words three cycles after their read, with two lanes the read's half in bits 15:0
  logic [BANK_LATENCY-1:1] bank_valid;
  int                      bank_index [BANK_LATENCY];
  logic                    bank_half [BANK_LATENCY];
  logic [47:0]             app_beat;
  logic [31:0]             mapped_word0;
  logic [31:0]             mapped_word1;

  bpe_soft_map u_soft_map (
    .app_data   (app_beat),
    .soft_word0 (mapped_word0),
    .soft_word1 (mapped_word1)
  );

  assign bank_index[0] = pass_number_of_read * BEAT_STRIDE + int'(rd_beat);
  assign bank_half[0] = LANES == 2 && rd_half;
  assign app_beat = bank_valid[BANK_LATENCY-1] ? app_words[bank_index[BANK_LATENCY-1]] : 48'd0;

  always @(posedge clk) begin
    bank_valid <= {bank_valid[BANK_LATENCY-2:1], rd_valid};
    for (int k = 1; k < BANK_LATENCY; k++) begin
      bank_index[k] <= bank_index[k-1];
      bank_half[k] <= bank_half[k-1];
    end
    if (bank_valid[BANK_LATENCY-1]) begin
      {sym_word1, sym_word0} <= half_moved(symbol_words[bank_index[BANK_LATENCY-1]], bank_half[BANK_LATENCY-1]);
      {soft_word1, soft_word0} <= half_moved({mapped_word1, mapped_word0}, bank_half[BANK_LATENCY-1]);
      if ({mapped_word1, mapped_word0} != soft_words[bank_index[BANK_LATENCY-1]]) begin
        fail($sformatf("soft map of %012x gave %016x, expected %016x",
                       app_beat, {mapped_word1, mapped_word0}, soft_words[bank_index[BANK_LATENCY-1]]));
      end
    end else begin
      {sym_word1, sym_word0} <= {$urandom, $urandom};
      {soft_word1, soft_word0} <= {$urandom, $urandom};
    end
  end

  // LLR beats six cycles after their read
  int read_cycles [$];
  int read_indexes [$];
  int read_halves [$];
  int llr_checked = 0;

  always @(posedge clk) begin
    if (rst_n && rd_valid && command_index(pass_number_of_read) != 0) begin
      read_cycles.push_back(cycle);
      read_indexes.push_back(pass_number_of_read * BEAT_STRIDE + int'(rd_beat));
      read_halves.push_back(int'(rd_half));
    end
    if (rst_n && llr_valid) begin
      if (read_cycles.size() == 0) begin
        fail("LLR beat with no read");
      end else begin
        int read_cycle;
        int index;
        int half;
        logic [47:0] expected;
        read_cycle = read_cycles.pop_front();
        index = read_indexes.pop_front();
        half = read_halves.pop_front();
        expected = llr_words[index];
        if (LANES == 2) begin
          expected = {24'd0, expected[12*(2+half) +: 12], expected[12*half +: 12]};
        end
        if (cycle - read_cycle != LLR_LATENCY) begin
          fail($sformatf("LLR beat %0d cycles after its read", cycle - read_cycle));
        end
        if (llr_data != expected) begin
          fail($sformatf("LLR beat %0d of pass %0d half %0d is %012x, expected %012x",
                         index % BEAT_STRIDE, index / BEAT_STRIDE, half, llr_data, expected));
        end
        llr_checked <= llr_checked + 1;
      end
    end
  end

  // the read in flight belongs to the pass before pass_number once the last read is issued
  int pass_number_of_read;
  int reads_issued;
  int pass_last_read [MAX_RUN];
  int trajectory_latency = 0;
  int report_latency = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_number_of_read <= 0;
      reads_issued <= 0;
      last_read_cycle <= -1;
    end else if (rd_valid) begin
      last_read_cycle <= cycle;
      if (reads_issued + 1 == command_beats(pass_number_of_read) * (LANES == 2 ? 2 : 1)) begin
        pass_last_read[pass_number_of_read] <= cycle;
        if (command_index(pass_number_of_read) != 0) begin
          app_jobs.push_back(pass_number_of_read);
        end
        reads_issued <= 0;
        pass_number_of_read <= pass_number_of_read + 1;
      end else begin
        reads_issued <= reads_issued + 1;
      end
    end
  end

  // trajectories, checked two cycles after the last write so that it has landed
  int trajectory_checked = 0;
  int report_checked = 0;
  int trajectory_wait [$];
  int trajectory_due [$];

  always @(posedge clk) begin
    if (rst_n && written_valid && written_last) begin
      if (written_slot == 2'd3 || writing_count[written_slot] == 0) begin
        fail($sformatf("last phase written on slot %0d with no writing pass", written_slot));
      end else begin
        int p;
        p = writing[written_slot][0];
        if (cycle - pass_last_read[p] > trajectory_latency) begin
          trajectory_latency <= cycle - pass_last_read[p];
        end

        // the last phase of the burst's last trajectory is the report's final phase
        if (command_final(p)) begin
          if (written_phase != expected_report[p][31:16]) begin
            fail($sformatf("pass %0d final phase %04x, expected %04x", p, written_phase, expected_report[p][31:16]));
          end
          if (!command_residual(p) && expected_report[p][15:0] != 16'd0) begin
            fail($sformatf("pass %0d has no residual sweep but a residual of %04x", p, expected_report[p][15:0]));
          end
          report_checked <= report_checked + 1;
        end
        trajectory_wait.push_back(p);
        pop_writing(int'(written_slot));
        trajectory_due.push_back(cycle + 2);
      end
    end
    if (trajectory_due.size() != 0 && trajectory_due[0] == cycle) begin
      int p;
      int mismatches;
      void'(trajectory_due.pop_front());
      p = trajectory_wait.pop_front();
      mismatches = 0;
      for (int m = 0; m < command_subblocks(p); m++) begin
        logic [15:0] stored;
        logic [15:0] wanted;
        stored = phase_memory[{command_slot(p), 6'(m)}];
        wanted = trajectory_words[p * PHASE_STRIDE + m];
        if (stored != wanted) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("pass %0d trajectory phase %0d is %04x, expected %04x", p, m, stored, wanted));
          end
        end
      end
      trajectory_checked <= trajectory_checked + 1;
    end
  end

  // residuals of the last sweeps
  int residual_checked = 0;

  always @(posedge clk) begin
    if (rst_n && residual_valid) begin
      if (residual_slot == 2'd3 || reporting_count[residual_slot] == 0) begin
        fail($sformatf("residual on slot %0d with no residual sweep", residual_slot));
      end else begin
        int p;
        p = reporting[residual_slot][0];
        pop_reporting(int'(residual_slot));
        if (cycle - pass_last_read[p] > report_latency) begin
          report_latency <= cycle - pass_last_read[p];
        end
        if (residual_value != expected_report[p][15:0]) begin
          fail($sformatf("pass %0d residual %04x, expected %04x", p, residual_value, expected_report[p][15:0]));
        end
        residual_checked <= residual_checked + 1;
      end
    end
  end

  // APP of each code-aided pass after its sweep, one pass at a time, with the
  // received symbols four cycles after each beat
  logic [47:0] answer_beat;
  int          word_index [APP_WORD_LATENCY];
  logic        word_half [APP_WORD_LATENCY];
  int          answers_sent = 0;

  bpe_soft_map u_answer_map (
    .app_data   (answer_beat),
    .soft_word0 (corr_soft0),
    .soft_word1 (corr_soft1)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      app_busy = 1'b0;
      app_cool = 0;
    end else begin
      corr_valid <= 1'b0;
      if (app_busy) begin
        int total;
        int b;
        int h;
        logic [47:0] word;
        total = command_beats(app_pass) * (LANES == 2 ? 2 : 1);
        b = LANES == 2 ? app_index / 2 : app_index;
        h = LANES == 2 ? app_index % 2 : 0;
        word = answer_words[app_pass * BEAT_STRIDE + b];
        corr_valid <= 1'b1;
        corr_slot <= command_slot(app_pass);
        corr_beat <= 9'(app_index);
        corr_last <= app_index == total - 1;
        answer_beat <= LANES == 2 ? {24'd0, word[12*(2+h) +: 12], word[12*h +: 12]} : word;
        word_index[0] <= app_pass * BEAT_STRIDE + b;
        word_half[0] <= h == 1;
        answers_sent <= answers_sent + 1;
        app_index = app_index + 1;
        if (app_index == total) begin
          app_busy = 1'b0;
          app_cool = APP_COOLDOWN;
        end
      end else if (app_cool > 0) begin
        app_cool = app_cool - 1;
      end else if (app_jobs.size() != 0) begin
        app_pass = app_jobs.pop_front();
        app_index = 0;
        app_busy = 1'b1;
      end
    end
    for (int k = 1; k < APP_WORD_LATENCY; k++) begin
      word_index[k] <= word_index[k-1];
      word_half[k] <= word_half[k-1];
    end
    {corr_word1, corr_word0} <= half_moved(symbol_words[word_index[APP_WORD_LATENCY-1]], word_half[APP_WORD_LATENCY-1]);
  end

  // progress and the end of the run
  int llr_expected_total;
  int trajectory_expected_total;
  int report_expected_total;
  int residual_expected_total;

  function automatic logic finished();
    return pass_number == pass_total && state == IDLE && read_cycles.size() == 0
      && writing_count[0] == 0 && writing_count[1] == 0 && writing_count[2] == 0
      && reporting_count[0] == 0 && reporting_count[1] == 0 && reporting_count[2] == 0
      && trajectory_due.size() == 0 && app_jobs.size() == 0 && !app_busy;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/vectors";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // load the vectors
    $readmemh({vectors, "/datapath_commands.hex"}, command);
    $readmemh({vectors, "/datapath_reports.hex"}, expected_report);
    $readmemh({vectors, "/datapath_symbols.hex"}, symbol_words);
    $readmemh({vectors, "/datapath_app.hex"}, app_words);
    $readmemh({vectors, "/datapath_soft.hex"}, soft_words);
    $readmemh({vectors, "/datapath_answer.hex"}, answer_words);
    $readmemh({vectors, "/datapath_llr.hex"}, llr_words);
    $readmemh({vectors, "/datapath_trajectories.hex"}, trajectory_words);
    $readmemh({vectors, "/datapath_count.hex"}, count_word);
    pass_total = int'(count_word[0]);
    if (pass_total <= 0 || pass_total > MAX_RUN) begin
      $display("datapath: no passes in %s", vectors);
      $display("0 passed, 1 failed");
      $fatal(1, "datapath unit test has no vectors");
    end

    llr_expected_total = 0;
    trajectory_expected_total = 0;
    report_expected_total = 0;
    residual_expected_total = 0;
    for (int p = 0; p < pass_total; p++) begin
      if (command_index(p) != 0) begin
        llr_expected_total += command_beats(p) * (LANES == 2 ? 2 : 1);
      end
      if (command_writes(p)) begin
        trajectory_expected_total++;
      end
      if (command_final(p)) begin
        report_expected_total++;
      end
      if (command_residual(p)) begin
        residual_expected_total++;
      end
    end
    $display("datapath: LANES %0d, %0d passes, gap %0d%%, seed %0d", LANES, pass_total, gap_percent, seed);

    gap_largest = 0;
    gap_smallest = 1 << 30;
    gap_count = 0;
    gap_blocked = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // run until every result is in
    while (!finished() && cycle < TIMEOUT) begin
      @(posedge clk);
      if (pass_number > 0 && cycle % 2000 == 0) begin
        $display("datapath: cycle %0d, pass %0d of %0d, %0d LLR beats checked",
                 cycle, pass_number, pass_total, llr_checked);
      end
    end
    repeat (40) @(posedge clk);

    if (!finished()) begin
      fail("run did not finish");
    end
    if (llr_checked != llr_expected_total) begin
      fail($sformatf("%0d LLR beats checked, %0d expected", llr_checked, llr_expected_total));
    end
    if (trajectory_checked != trajectory_expected_total) begin
      fail($sformatf("%0d trajectories checked, %0d expected", trajectory_checked, trajectory_expected_total));
    end
    if (report_checked != report_expected_total) begin
      fail($sformatf("%0d final phases checked, %0d expected", report_checked, report_expected_total));
    end
    if (residual_checked != residual_expected_total) begin
      fail($sformatf("%0d residuals checked, %0d expected", residual_checked, residual_expected_total));
    end

    $display("datapath: %0d LLR beats, %0d APP beats, %0d trajectories, %0d final phases, %0d residuals checked in %0d cycles",
             llr_checked, answers_sent, trajectory_checked, report_checked, residual_checked, cycle);
    $display("datapath: gap from last read to read_ready %0d to %0d cycles over %0d passes, %0d waited for a trajectory",
             gap_smallest, gap_largest, gap_count, gap_blocked);
    $display("datapath: at most %0d cycles from the last read to a trajectory's last phase, %0d to a residual",
             trajectory_latency, report_latency);
    if (gap_count == 0) begin
      fail("no pass gap measured");
    end
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "datapath unit test failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
