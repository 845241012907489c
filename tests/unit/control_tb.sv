// Control unit test

`timescale 1ns / 1ps

module control_tb;
  import bpe_pkg::*;

  localparam int READS = 4 / LANES;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #3.75 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // register fields and BIST, driven by the test
  logic input_enable = 1'b1;
  logic [2:0] half_window = 3'd2;
  logic [2:0] passes = 3'd4;
  logic [3:0] llr_shift = 4'd8;
  logic [4:0] app_timeout = 5'd31;
  logic bist_busy = 1'b0;

  // ports
  logic [63:0] sym_tdata = '0;
  logic [SYM_TUSER_W-1:0] sym_tuser = '0;
  logic sym_tvalid = 1'b0;
  logic sym_tready;
  logic sym_tlast = 1'b0;
  logic [47:0] llr_tdata;
  logic [12:0] llr_tuser;
  logic llr_tvalid;
  logic llr_tready = 1'b1;
  logic llr_tlast;
  logic [47:0] app_tdata = '0;
  logic [12:0] app_tuser = '0;
  logic app_tvalid = 1'b0;
  logic app_tready;
  logic app_tlast = 1'b0;

  // nets between the units
  logic writer_busy;
  logic claim;
  logic accept;
  logic drop;
  logic [1:0] burst_slot;
  logic [8:0] burst_beats;
  logic [7:0] burst_tag;
  logic [7:0] carrier_tag;
  logic burst_overrun;
  logic [2:0] burst_half_window;
  logic [2:0] burst_passes;
  logic [2:0] slots_busy;
  logic ev_runt;
  logic ev_overrun;
  logic ev_fragment;
  logic ev_unmatched;
  logic ev_length;
  logic ev_abandoned;
  logic sym_write;
  logic [1:0] sym_write_slot;
  logic [7:0] sym_write_addr;
  logic [63:0] sym_write_data;
  logic soft_write;
  logic [1:0] soft_write_halves;
  logic [1:0] soft_write_slot;
  logic [7:0] soft_write_addr;
  logic [31:0] soft_write_data0;
  logic [31:0] soft_write_data1;
  logic pass_start;
  logic [1:0] pass_slot;
  logic [2:0] pass_index;
  logic pass_residual;
  logic [8:0] pass_beats;
  logic [2:0] pass_half_window;
  logic [3:0] pass_llr_shift;
  logic pass_ready;
  logic read_ready;
  logic rd_valid;
  logic [7:0] rd_beat;
  logic rd_half;
  logic read_issue;
  logic [1:0] read_slot;
  logic [7:0] read_beat;
  logic read_half;
  logic read_soft;
  logic [31:0] sym_word0;
  logic [31:0] sym_word1;
  logic [31:0] soft_word0;
  logic [31:0] soft_word1;
  logic llr_valid;
  logic [47:0] llr_data;
  logic written_valid;
  logic [1:0] written_slot;
  logic written_last;
  logic [15:0] written_phase;
  logic residual_valid;
  logic [1:0] residual_slot;
  logic [15:0] residual_value;
  logic [2:0] app_begin;
  logic [2:0] app_wait;
  logic corr_valid;
  logic [1:0] corr_slot;
  logic [8:0] corr_beat;
  logic corr_last;
  logic corr_zero;
  logic [31:0] corr_soft0;
  logic [31:0] corr_soft1;
  logic corr_read;
  logic [7:0] corr_read_addr;
  logic corr_read_half;
  logic [31:0] corr_word0;
  logic [31:0] corr_word1;
  logic beat_valid;
  logic [12:0] beat_user;
  logic beat_first;
  logic beat_last;
  logic credit_return;
  logic [2:0] app_open;
  logic [2:0] app_start;
  logic [2:0][2:0] app_pass;
  logic [2:0][7:0] app_tag;
  logic [2:0][8:0] app_beats;
  logic sweep_active;
  logic [1:0] sweep_slot;
  logic [2:0] app_match;
  logic [2:0] app_close;
  logic [2:0] app_length;
  logic report_push;
  logic [7:0] report_burst_tag;
  logic [7:0] report_carrier_tag;
  logic report_overrun;
  logic report_length;
  logic report_abandoned;
  logic [15:0] report_phase;
  logic [15:0] report_residual;
  logic [383:0] bank_dout;
  logic [15:0] phase_dout;
  logic [15:0] phase_dout_q;
  int read_errors;

  // units under test
  bpe_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_sym_tdata  (sym_tdata),
    .s_axis_sym_tuser  (sym_tuser),
    .s_axis_sym_tvalid (sym_tvalid),
    .s_axis_sym_tready (sym_tready),
    .s_axis_sym_tlast  (sym_tlast),
    .input_enable      (input_enable),
    .half_window       (half_window),
    .passes            (passes),
    .bist_busy         (bist_busy),
    .slot_busy         (slots_busy),
    .claim             (claim),
    .accept            (accept),
    .drop              (drop),
    .burst_slot        (burst_slot),
    .burst_beats       (burst_beats),
    .burst_tag         (burst_tag),
    .carrier_tag       (carrier_tag),
    .burst_overrun     (burst_overrun),
    .burst_half_window (burst_half_window),
    .burst_passes      (burst_passes),
    .writer_busy       (writer_busy),
    .ev_runt           (ev_runt),
    .ev_overrun        (ev_overrun),
    .ev_fragment       (ev_fragment),
    .sym_write         (sym_write),
    .sym_write_slot    (sym_write_slot),
    .sym_write_addr    (sym_write_addr),
    .sym_write_data    (sym_write_data)
  );

  bpe_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .llr_shift          (llr_shift),
    .app_timeout        (app_timeout),
    .bist_busy          (bist_busy),
    .claim              (claim),
    .accept             (accept),
    .drop               (drop),
    .burst_slot         (burst_slot),
    .burst_beats        (burst_beats),
    .burst_tag          (burst_tag),
    .carrier_tag        (carrier_tag),
    .burst_overrun      (burst_overrun),
    .burst_half_window  (burst_half_window),
    .burst_passes       (burst_passes),
    .slot_busy          (slots_busy),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_index         (pass_index),
    .pass_residual      (pass_residual),
    .pass_beats         (pass_beats),
    .pass_half_window   (pass_half_window),
    .pass_llr_shift     (pass_llr_shift),
    .pass_ready         (pass_ready),
    .read_ready         (read_ready),
    .rd_valid           (rd_valid),
    .rd_beat            (rd_beat),
    .rd_half            (rd_half),
    .written_valid      (written_valid),
    .written_slot       (written_slot),
    .written_last       (written_last),
    .written_phase      (written_phase),
    .residual_valid     (residual_valid),
    .residual_slot      (residual_slot),
    .residual_value     (residual_value),
    .read_issue         (read_issue),
    .read_slot          (read_slot),
    .read_beat          (read_beat),
    .read_half          (read_half),
    .read_soft          (read_soft),
    .beat_valid         (beat_valid),
    .beat_user          (beat_user),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .credit_return      (credit_return),
    .app_open           (app_open),
    .app_start          (app_start),
    .app_pass           (app_pass),
    .app_tag            (app_tag),
    .app_beats          (app_beats),
    .sweep_active       (sweep_active),
    .sweep_slot         (sweep_slot),
    .app_match          (app_match),
    .app_close          (app_close),
    .app_length         (app_length),
    .app_begin          (app_begin),
    .app_wait           (app_wait),
    .ev_abandoned       (ev_abandoned),
    .report_push        (report_push),
    .report_burst_tag   (report_burst_tag),
    .report_carrier_tag (report_carrier_tag),
    .report_overrun     (report_overrun),
    .report_length      (report_length),
    .report_abandoned   (report_abandoned),
    .report_phase       (report_phase),
    .report_residual    (report_residual),
    .m_axis_llr_tvalid  (llr_tvalid),
    .m_axis_llr_tready  (llr_tready),
    .m_axis_llr_tuser   (llr_tuser)
  );

  bpe_banks u_banks (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .read_issue       (read_issue),
    .read_slot        (read_slot),
    .read_beat        (read_beat),
    .read_half        (read_half),
    .read_soft        (read_soft),
    .corr_read        (corr_read),
    .corr_read_slot   (corr_slot),
    .corr_read_addr   (corr_read_addr),
    .corr_read_half   (corr_read_half),
    .sym_write        (sym_write),
    .sym_write_slot   (sym_write_slot),
    .sym_write_addr   (sym_write_addr),
    .sym_write_data   (sym_write_data),
    .soft_write       (soft_write),
    .soft_write_halves (soft_write_halves),
    .soft_write_slot  (soft_write_slot),
    .soft_write_addr  (soft_write_addr),
    .soft_write_data0 (soft_write_data0),
    .soft_write_data1 (soft_write_data1),
    .sym_word0        (sym_word0),
    .sym_word1        (sym_word1),
    .soft_word0       (soft_word0),
    .soft_word1       (soft_word1),
    .corr_word0       (corr_word0),
    .corr_word1       (corr_word1),
    .phase_men        (1'b0),
    .phase_wen        (1'b0),
    .phase_ren        (1'b0),
    .phase_addr       (8'd0),
    .phase_din        (16'd0),
    .phase_dout_q     (phase_dout_q),
    .bist_busy        (bist_busy),
    .bist_en          (1'b0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (8'd0),
    .bist_din         (32'd0),
    .bank_dout        (bank_dout),
    .phase_dout       (phase_dout)
  );

  bpe_llr_out u_llr_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .beat_valid        (beat_valid),
    .beat_user         (beat_user),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .m_axis_llr_tdata  (llr_tdata),
    .m_axis_llr_tuser  (llr_tuser),
    .m_axis_llr_tvalid (llr_tvalid),
    .m_axis_llr_tready (llr_tready),
    .m_axis_llr_tlast  (llr_tlast),
    .credit_return     (credit_return)
  );

  bpe_app_in u_app_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_app_tdata  (app_tdata),
    .s_axis_app_tuser  (app_tuser),
    .s_axis_app_tvalid (app_tvalid),
    .s_axis_app_tready (app_tready),
    .s_axis_app_tlast  (app_tlast),
    .app_open          (app_open),
    .app_start         (app_start),
    .app_pass          (app_pass),
    .app_tag           (app_tag),
    .app_beats         (app_beats),
    .sweep_active      (sweep_active),
    .sweep_slot        (sweep_slot),
    .app_match         (app_match),
    .app_close         (app_close),
    .app_length        (app_length),
    .app_begin         (app_begin),
    .app_wait          (app_wait),
    .ev_unmatched      (ev_unmatched),
    .ev_length         (ev_length),
    .soft_write        (soft_write),
    .soft_write_halves (soft_write_halves),
    .soft_write_slot   (soft_write_slot),
    .soft_write_addr   (soft_write_addr),
    .soft_write_data0  (soft_write_data0),
    .soft_write_data1  (soft_write_data1),
    .corr_valid        (corr_valid),
    .corr_slot         (corr_slot),
    .corr_beat         (corr_beat),
    .corr_last         (corr_last),
    .corr_zero         (corr_zero),
    .corr_soft0        (corr_soft0),
    .corr_soft1        (corr_soft1),
    .corr_read         (corr_read),
    .corr_read_addr    (corr_read_addr),
    .corr_read_half    (corr_read_half)
  );

  control_datapath_echo u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass_start       (pass_start),
    .pass_slot        (pass_slot),
    .pass_index       (pass_index),
    .pass_residual    (pass_residual),
    .pass_beats       (pass_beats),
    .pass_half_window (pass_half_window),
    .llr_shift        (pass_llr_shift),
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
    .written_valid    (written_valid),
    .written_slot     (written_slot),
    .written_last     (written_last),
    .written_phase    (written_phase),
    .residual_valid   (residual_valid),
    .residual_slot    (residual_slot),
    .residual_value   (residual_value),
    .read_errors      (read_errors)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // stimulus data
  function automatic logic [63:0] symbol_word(input logic [7:0] tag, input int beat);
    logic [7:0] b;
    b = 8'(beat);
    return {b + 8'd1, tag, tag ^ 8'h3C, b ^ 8'hA5, b, ~tag, tag, b};
  endfunction

  function automatic logic [47:0] app_word(input logic [7:0] tag, input int pass, input int beat);
    logic [47:0] word;
    for (int i = 0; i < 8; i++) begin
      word[6*i +: 6] = 6'(int'(tag) + 3 * pass + beat + 5 * i);
    end
    return word;
  endfunction

  // round(127 tanh(A / 8)), halves away from zero
  function automatic logic [7:0] soft_value(input logic [5:0] llr);
    real value;
    value = 127.0 * $tanh(real'($signed(llr)) / 8.0);
    return 8'(int'(value));
  endfunction

  function automatic logic [15:0] soft_symbol0(input logic [47:0] word);
    return {soft_value(word[11:6]), soft_value(word[5:0])};
  endfunction

  // event and report logs
  int runt_count;
  int overrun_count;
  int unmatched_count;
  int length_count;
  int abandoned_count;
  int abandon_edges[$];

  typedef struct {
    int cycle;
    logic [7:0] tag;
    logic [7:0] carrier;
    logic overrun;
    logic length;
    logic abandoned;
    logic [15:0] phase;
    logic [15:0] residual;
  } report_t;

  report_t reports[$];

  typedef struct {
    int cycle;
    logic [1:0] slot;
    logic [2:0] index;
    logic [7:0] tag;
    int beats;
    int first_read;
    int last_read;
    int reads;
  } pass_t;

  pass_t pass_log[$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (ev_runt) runt_count++;
      if (ev_overrun) overrun_count++;
      if (ev_unmatched) unmatched_count++;
      if (ev_length) length_count++;
      if (ev_abandoned) begin
        abandoned_count++;
        abandon_edges.push_back(cycle);
      end
      if (report_push) begin
        reports.push_back('{cycle, report_burst_tag, report_carrier_tag, report_overrun,
                            report_length, report_abandoned, report_phase, report_residual});
      end
    end
  end

  // pass and read log
  int pass_beats_of [int];

  always @(negedge clk) begin
    if (rst_n && pass_start) begin
      pass_t entry;
      // the pass starts on the edge that samples pass_start
      entry.cycle = cycle + 1;
      entry.slot = pass_slot;
      entry.index = pass_index;
      entry.tag = u_sequencer.app_tag[pass_slot];
      entry.beats = int'(pass_beats);
      entry.first_read = -1;
      entry.last_read = -1;
      entry.reads = 0;
      pass_log.push_back(entry);
      pass_beats_of[{pass_slot, pass_index, entry.tag}] = int'(pass_beats);
    end
    if (rst_n && rd_valid) begin
      if (pass_log[$].first_read < 0) begin
        pass_log[$].first_read = cycle;
      end
      pass_log[$].last_read = cycle;
      pass_log[$].reads++;
    end
  end

  // APP close to the first LLR beat of the burst's next pass
  localparam int CLOSE_LIMIT = 15;
  int close_edge [int];
  int close_passes [int];
  int close_measured;
  int close_worst;

  // note a close that the next pass waits on, with the lanes idle and the first phases written
  function automatic void note_close(input logic [12:0] user);
    int key;
    key = int'(user);
    close_edge.delete(key);
    close_passes.delete(key);
    // the limit holds only for a TLAST on the pass's last beat
    if (key == short_user) begin
      return;
    end
    if (!u_sequencer.active && u_sequencer.start_ok[user[12:11]]) begin
      close_edge[key] = cycle + 1;
      close_passes[key] = pass_log.size();
    end
  endfunction

  function automatic void measure_close(input logic [12:0] user);
    int key;
    int previous;
    int position;
    int figure;
    if (user[10:8] < 3'd2 || llr_ready_pattern != 0 || llr_ready_percent != 100) begin
      return;
    end
    key = int'(user);
    previous = int'({user[12:11], user[10:8] - 3'd1, user[7:0]});
    if (!close_edge.exists(previous)) begin
      return;
    end
    position = -1;
    foreach (pass_log[i]) begin
      if (int'({pass_log[i].slot, pass_log[i].index, pass_log[i].tag}) == key) begin
        position = i;
      end
    end
    // only a pass that was the next to start after the close
    if (position != close_passes[previous]) begin
      return;
    end
    figure = cycle - close_edge[previous];
    close_measured++;
    close_worst = (figure > close_worst) ? figure : close_worst;
    check(figure <= CLOSE_LIMIT, $sformatf("first LLR beat of tuser %h %0d edges after the APP TLAST of its previous pass", user, figure));
  endfunction

  // LLR sink and scoreboard
  int llr_ready_percent = 100;
  int llr_count [int];
  int llr_first_port [int];
  int llr_beats_total;
  int soft_checks;
  bit soft_check_off [int];

  // The port carries only 12 x LANES bits of a beat and drives the rest low, so keep
  // each whole echo word in port order and check the bank words from it.
  localparam int PORT_W = 12 * LANES;
  logic [47:0] echo_words[$];

  always @(negedge clk) begin
    if (rst_n && llr_valid) begin
      echo_words.push_back(llr_data);
    end
  end

  // ready patterns: random, every other cycle, or three cycles in 23
  int llr_ready_pattern = 0;

  always @(negedge clk) begin
    case (llr_ready_pattern)
      1: llr_tready = cycle[0];
      2: llr_tready = (cycle % 23) >= 20;
      default: llr_tready = ($urandom_range(99) < llr_ready_percent);
    endcase
  end

  always @(negedge clk) begin
    if (rst_n && llr_tvalid) begin
      int key;
      key = int'(llr_tuser);
      if (!llr_first_port.exists(key)) begin
        llr_first_port[key] = cycle;
        measure_close(llr_tuser);
      end
    end
    if (rst_n && llr_tvalid && llr_tready) begin
      int key;
      int j;
      int beat;
      int total;
      int half;
      logic [63:0] symbols;
      logic [7:0] tag;
      logic [47:0] word;
      int pass;
      key = int'(llr_tuser);
      tag = llr_tuser[7:0];
      pass = int'(llr_tuser[10:8]);
      j = llr_count.exists(key) ? llr_count[key] : 0;
      llr_count[key] = j + 1;
      llr_beats_total++;
      beat = j / READS;
      total = pass_beats_of.exists(key) ? pass_beats_of[key] * READS : -1;
      check(total > 0, $sformatf("LLR beat for a pass that never started, tuser %h", llr_tuser));
      check(llr_tdata[7:0] == 8'(beat) && llr_tdata[8] == ((READS == 2) && j[0]),
            $sformatf("LLR beat order, tuser %h beat %0d got %0d", llr_tuser, j, llr_tdata[7:0]));

      // take the echo word of this beat and compare what the port carries
      check(echo_words.size() != 0, $sformatf("datapath word for tuser %h beat %0d", llr_tuser, j));
      word = (echo_words.size() != 0) ? echo_words.pop_front() : 48'd0;
      check(llr_tdata == 48'(word[PORT_W-1:0]),
            $sformatf("port data, tuser %h beat %0d got %h expected %h", llr_tuser, j, llr_tdata, 48'(word[PORT_W-1:0])));
      // with two lanes the bank mux register loads the read's half into bits 15:0
      half = (READS == 2) && j[0];
      symbols = symbol_word(tag, beat);
      check(word[47:32] == symbols[16*half +: 16] && word[15:12] == symbols[32+16*half +: 4],
            $sformatf("symbol words, tuser %h beat %0d half %0d got %h %h expected %h %h", llr_tuser, beat, half,
                      word[47:32], word[15:12], symbols[16*half +: 16], symbols[32+16*half +: 4]));
      check(llr_tlast == (j == total - 1), $sformatf("TLAST, tuser %h beat %0d of %0d", llr_tuser, j, total));
      // only the last pass reads the soft banks, for its residual
      if (pass >= 2 && pass == int'(u_sequencer.slot_passes[llr_tuser[12:11]]) && !soft_check_off.exists(int'(tag))) begin
        logic [15:0] expected;
        int source;
        // beats after an early TLAST keep the soft symbols of the pass before
        source = pass - 1;
        if (int'({llr_tuser[12:11], 3'(source), tag}) == short_user && j > short_at) begin
          source = pass - 2;
        end
        expected = soft_symbol0(app_word(tag, source, j));
        check(word[31:16] == expected,
              $sformatf("soft word, tuser %h beat %0d got %h expected %h", llr_tuser, beat, word[31:16], expected));
        soft_checks++;
      end
      decoder_take(llr_tuser, llr_tlast, j);
    end
  end

  // decoder model: each LLR beat comes back as an APP beat after app_latency cycles
  typedef struct {
    int due;
    logic [12:0] user;
    logic [47:0] data;
    logic last;
  } app_t;

  app_t app_queue[$];
  int app_latency = 272;
  bit app_on = 1'b1;
  int drop_user = -1;
  int short_user = -1;
  int short_at = 0;
  int long_user = -1;
  int held_cycles;

  function automatic void decoder_take(input logic [12:0] user, input logic last, input int j);
    app_t beat;
    if (!app_on || int'(user) == drop_user) begin
      return;
    end
    if (int'(user) == short_user && j > short_at) begin
      return;
    end
    beat.due = cycle + app_latency;
    beat.user = user;
    beat.data = app_word(user[7:0], int'(user[10:8]), j);
    beat.last = last || (int'(user) == short_user && j == short_at);
    if (int'(user) == long_user && last) begin
      beat.last = 1'b0;
      app_queue.push_back(beat);
      beat.last = 1'b0;
      app_queue.push_back(beat);
      beat.last = 1'b1;
    end
    app_queue.push_back(beat);
  endfunction

  always @(negedge clk) begin
    if (app_queue.size() != 0 && app_queue[0].due <= cycle) begin
      app_tvalid = 1'b1;
      app_tuser = app_queue[0].user;
      app_tdata = app_queue[0].data;
      app_tlast = app_queue[0].last;
      if (app_tready) begin
        if (rst_n && app_queue[0].last) begin
          note_close(app_queue[0].user);
        end
        void'(app_queue.pop_front());
      end else if (rst_n) begin
        held_cycles++;
      end
    end else begin
      app_tvalid = 1'b0;
    end
  end

  // symbol source
  task automatic send_burst(input logic [7:0] tag, input logic [7:0] carrier, input int beats);
    int b;
    b = 0;
    while (b < beats) begin
      @(negedge clk);
      sym_tvalid = 1'b1;
      sym_tdata = symbol_word(tag, b);
      sym_tuser = {b == 0, carrier, tag};
      sym_tlast = (b == beats - 1);
      if (sym_tready) begin
        b++;
      end
    end
    @(negedge clk);
    sym_tvalid = 1'b0;
    sym_tlast = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reports(input int count, input int limit);
    int start;
    start = cycle;
    while (reports.size() < count && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while ((slots_busy != 3'b000 || app_queue.size() != 0 || llr_tvalid || writer_busy) && cycle - start < limit) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    app_queue.delete();
    app_tvalid = 1'b0;
    sym_tvalid = 1'b0;
    reports.delete();
    pass_log.delete();
    llr_count.delete();
    llr_first_port.delete();
    close_edge.delete();
    close_passes.delete();
    pass_beats_of.delete();
    soft_check_off.delete();
    echo_words.delete();
    runt_count = 0;
    overrun_count = 0;
    unmatched_count = 0;
    length_count = 0;
    abandoned_count = 0;
    abandon_edges.delete();
    llr_beats_total = 0;
    soft_checks = 0;
    held_cycles = 0;
    drop_user = -1;
    short_user = -1;
    long_user = -1;
    app_on = 1'b1;
    llr_ready_percent = 100;
    llr_ready_pattern = 0;
    app_latency = 272;
    input_enable = 1'b1;
    passes = 3'd4;
    half_window = 3'd2;
    app_timeout = 5'd31;
    bist_busy = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // pass checks
  function automatic int passes_of(input logic [7:0] tag);
    int count;
    count = 0;
    foreach (pass_log[i]) begin
      if (pass_log[i].tag == tag) begin
        check(int'(pass_log[i].index) == count, $sformatf("burst %h pass %0d started out of order", tag, pass_log[i].index));
        count++;
      end
    end
    return count;
  endfunction

  function automatic report_t report_of(input logic [7:0] tag);
    report_t none;
    none = '{-1, 8'd0, 8'd0, 1'b0, 1'b0, 1'b0, 16'd0, 16'd0};
    foreach (reports[i]) begin
      if (reports[i].tag == tag) begin
        return reports[i];
      end
    end
    return none;
  endfunction

  // two bursts alternate, reads back to back, latency, TUSER and TLAST
  task automatic test_alternation();
    int gap_max;
    int gap_min;
    int gap_sum;
    int period;
    report_t report;
    $display("test alternation: two 256-beat bursts, N = 4, decoder L = 272, no back-pressure");
    send_burst(8'h11, 8'hC1, 256);
    send_burst(8'h22, 8'hC2, 256);
    wait_idle(20000);
    check(reports.size() == 2, $sformatf("two reports, got %0d", reports.size()));
    check(pass_log.size() == 10, $sformatf("ten passes, got %0d", pass_log.size()));
    foreach (pass_log[i]) begin
      check(pass_log[i].tag == ((i % 2 == 0) ? 8'h11 : 8'h22), $sformatf("pass %0d alternates", i));
      check(int'(pass_log[i].index) == i / 2, $sformatf("pass %0d index %0d", i, pass_log[i].index));
      check(pass_log[i].reads == 256 * READS, $sformatf("pass %0d reads %0d", i, pass_log[i].reads));
      check(pass_log[i].last_read - pass_log[i].first_read == 256 * READS - 1,
            $sformatf("pass %0d reads back to back over %0d cycles", i, pass_log[i].last_read - pass_log[i].first_read + 1));
      if (pass_log[i].index != 0) begin
        int key;
        key = int'({pass_log[i].slot, pass_log[i].index, pass_log[i].tag});
        check(llr_first_port.exists(key) && llr_first_port[key] - pass_log[i].first_read == 7,
              $sformatf("pass %0d first LLR beat %0d edges after its first address", i,
                        llr_first_port.exists(key) ? llr_first_port[key] - pass_log[i].first_read : -1));
        check(llr_count.exists(key) && llr_count[key] == 256 * READS, $sformatf("pass %0d LLR beats", i));
      end
    end
    gap_max = 0;
    gap_min = 1000000;
    gap_sum = 0;
    for (int i = 1; i < pass_log.size(); i++) begin
      int gap;
      gap = pass_log[i].first_read - pass_log[i-1].last_read - 1;
      $display("  pass %0d of burst %h starts %0d cycles after the last read of the previous pass", pass_log[i].index, pass_log[i].tag, gap);
      gap_max = (gap > gap_max) ? gap : gap_max;
      gap_min = (gap < gap_min) ? gap : gap_min;
      if (i >= 3 && i <= 8) begin
        gap_sum += gap;
      end
    end
    // steady state: three whole pairs of passes
    period = (pass_log[9].first_read - pass_log[3].first_read) * 5 / 6;
    $display("  pass gap %0d to %0d cycles, mean %0d in steady state, burst every %0d cycles", gap_min, gap_max, gap_sum / 6, period);
    check(gap_min <= 24, $sformatf("gap between ready passes %0d within 24", gap_min));
    check(gap_sum <= 6 * (app_latency - 244) / 2, $sformatf("mean gap %0d within (L - 244) / 2", gap_sum / 6));
    check(period * LANES / 4 <= 1400, $sformatf("burst every %0d cycles, %0d normalized to four lanes", period, period * LANES / 4));
    report = report_of(8'h11);
    check(report.carrier == 8'hC1 && !report.overrun && !report.length && !report.abandoned
          && report.phase == 16'hA500 + 16'(pass_log[0].slot) && report.residual == 16'd4, "report of burst 11");
    check(soft_checks == 2 * 256 * READS, $sformatf("soft words checked %0d", soft_checks));

    // two lanes sweep for 512 cycles, longer than L
    check(held_cycles == 0 || LANES == 2, "no APP hold-off at L = 272");
    check(slots_busy == 3'b000, "slots free after the reports");
    check(read_errors == 0, "datapath saw reads in order");
  endtask

  // three bursts under random back-pressure
  task automatic test_back_pressure();
    $display("test back-pressure: three bursts, N = 2, LLR ready 40 percent");
    llr_ready_percent = 40;
    passes = 3'd2;
    app_latency = 300;
    send_burst(8'h31, 8'hD1, 40);
    send_burst(8'h32, 8'hD2, 256);
    send_burst(8'h33, 8'hD3, 17);
    wait_idle(40000);
    check(reports.size() == 3, $sformatf("three reports, got %0d", reports.size()));
    check(passes_of(8'h31) == 3 && passes_of(8'h32) == 3 && passes_of(8'h33) == 3, "three passes a burst");
    check(llr_beats_total == 2 * (40 + 256 + 17) * READS, $sformatf("LLR beats %0d", llr_beats_total));
    check(read_errors == 0, "datapath saw reads in order");
  endtask

  // fixed stall patterns on the LLR port
  task automatic test_stall_patterns(input int pattern);
    $display("test stall pattern %0d: two bursts, N = 2", pattern);
    llr_ready_pattern = pattern;
    passes = 3'd2;
    app_latency = 60;
    send_burst(8'h35, 8'hD5, 40);
    send_burst(8'h36, 8'hD6, 24);
    wait_idle(40000);
    check(reports.size() == 2, $sformatf("two reports, got %0d", reports.size()));
    check(llr_beats_total == 2 * (40 + 24) * READS, $sformatf("LLR beats %0d", llr_beats_total));
    check(read_errors == 0, "datapath saw reads in order");
  endtask

  // APP beats that come back during their own burst's sweep
  task automatic test_hold_off();
    $display("test hold-off: decoder L = 24, APP meets its own sweep");
    app_latency = 24;
    passes = 3'd3;
    send_burst(8'h41, 8'hE1, 64);
    send_burst(8'h42, 8'hE2, 64);
    wait_idle(20000);
    check(reports.size() == 2, $sformatf("two reports, got %0d", reports.size()));
    check(held_cycles > 0, $sformatf("APP held for %0d cycles", held_cycles));
    check(soft_checks == 2 * 64 * READS, $sformatf("soft words checked %0d", soft_checks));
    check(length_count == 0 && unmatched_count == 0, "no APP errors");
  endtask

  // runt and overrun
  task automatic test_runt_overrun();
    report_t report;
    $display("test runt and overrun: 3, 1 and 260 beats");
    passes = 3'd1;
    send_burst(8'h51, 8'hF1, 3);
    send_burst(8'h52, 8'hF2, 1);
    send_burst(8'h53, 8'hF3, 260);
    wait_idle(20000);
    check(runt_count == 2, $sformatf("two runts, got %0d", runt_count));
    check(overrun_count == 1, $sformatf("one overrun, got %0d", overrun_count));
    check(passes_of(8'h51) == 0 && passes_of(8'h52) == 0, "runts get no pass");
    check(passes_of(8'h53) == 2, "overrun burst processed");
    check(pass_log.size() == 2 && pass_log[0].beats == 256, "overrun keeps 256 beats");
    report = report_of(8'h53);
    check(report.cycle >= 0 && report.overrun && !report.abandoned && report.residual == 16'd0, "overrun report, N = 1 so residual 0");
    check(reports.size() == 1, "no report for runts");
    check(slots_busy == 3'b000, "slots free");
  endtask

  // unmatched beats and length errors
  task automatic test_app_errors();
    report_t report;
    $display("test APP errors: unmatched, early TLAST, extra beats");
    passes = 3'd3;
    app_latency = 280;
    soft_check_off[int'(8'h61)] = 1'b1;
    soft_check_off[int'(8'h62)] = 1'b1;
    short_user = int'({2'd0, 3'd1, 8'h61});
    short_at = 9;
    long_user = int'({2'd1, 3'd2, 8'h62});
    send_burst(8'h61, 8'hA1, 32);
    send_burst(8'h62, 8'hA2, 32);
    app_queue.push_back('{cycle + 5, {2'd2, 3'd1, 8'h99}, 48'd0, 1'b1});
    app_queue.push_back('{cycle + 6, {2'd0, 3'd5, 8'h61}, 48'd0, 1'b0});
    wait_idle(20000);
    check(unmatched_count == 2, $sformatf("two unmatched beats, got %0d", unmatched_count));
    check(length_count == 2, $sformatf("two length errors, got %0d", length_count));
    report = report_of(8'h61);
    check(report.cycle >= 0 && report.length && !report.abandoned, "early TLAST sets LENGTH");
    report = report_of(8'h62);
    check(report.cycle >= 0 && report.length && !report.abandoned, "extra beats set LENGTH");
    check(passes_of(8'h61) == 4 && passes_of(8'h62) == 4, "both bursts complete");
    check(slots_busy == 3'b000, "slots free");
  endtask

  // an early TLAST on an even beat, then on an odd one
  task automatic test_short_soft(input int beat);
    report_t report;
    $display("test soft symbols after an early TLAST on APP beat %0d of pass 2", beat);
    passes = 3'd3;
    short_user = int'({2'd0, 3'd2, 8'h66});
    short_at = beat;
    send_burst(8'h66, 8'hA6, 32);
    wait_idle(20000);
    report = report_of(8'h66);
    check(report.cycle >= 0 && report.length && !report.abandoned, "early TLAST sets LENGTH");
    check(passes_of(8'h66) == 4, "burst complete");
    check(soft_checks == 32 * READS, $sformatf("soft words checked %0d", soft_checks));
  endtask

  // edge on which a pass of a burst started, or -1
  function automatic int open_edge_of(input logic [7:0] tag, input logic [2:0] index);
    foreach (pass_log[i]) begin
      if (pass_log[i].tag == tag && pass_log[i].index == index) begin
        return pass_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // a lost APP pass abandons its burst 128 x (T + 1) edges after the pass starts
  task automatic test_watchdog(input logic [4:0] timeout, input int latency);
    report_t report;
    int open_cycle;
    int limit;
    limit = 128 * (int'(timeout) + 1);
    $display("test watchdog: APP_TIMEOUT %0d, limit %0d cycles, APP of pass 2 of one burst never comes", timeout, limit);
    app_timeout = timeout;
    passes = 3'd4;
    app_latency = latency;
    drop_user = int'({2'd0, 3'd2, 8'h71});
    send_burst(8'h71, 8'hB1, 16);
    send_burst(8'h72, 8'hB2, 16);
    wait_reports(2, 20000);
    check(reports.size() == 2, $sformatf("two reports, got %0d", reports.size()));
    check(abandoned_count == 1, $sformatf("one abandon, got %0d", abandoned_count));
    report = report_of(8'h71);
    check(report.cycle >= 0 && report.abandoned && report.phase == 16'h0000 && report.residual == 16'hFFFF
          && report.carrier == 8'hB1, "abandon report");
    open_cycle = open_edge_of(8'h71, 3'd2);
    check(open_cycle >= 0 && abandon_edges.size() == 1 && abandon_edges[0] - open_cycle == limit,
          $sformatf("abandoned %0d edges after the pass started, limit %0d",
                    abandon_edges.size() == 1 ? abandon_edges[0] - open_cycle : -1, limit));
    check(report.cycle - open_cycle >= limit && report.cycle - open_cycle <= limit + 4,
          $sformatf("abandon report %0d cycles after the pass opened", report.cycle - open_cycle));
    check(passes_of(8'h71) == 3, "no pass after the abandon");
    report = report_of(8'h72);
    check(report.cycle >= 0 && !report.abandoned && passes_of(8'h72) == 5, "other burst completes");
    wait_cycles(20);
    check(slots_busy == 3'b000, "slots free");
  endtask

  task automatic wait_open(input logic [7:0] tag, input logic [2:0] index, input int limit);
    int start;
    start = cycle;
    while (open_edge_of(tag, index) < 0 && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  // a limit lowered below a running count abandons the pass on the next edge
  task automatic test_watchdog_lowered();
    report_t report;
    int open_cycle;
    int write_cycle;
    $display("test watchdog: APP_TIMEOUT lowered from 31 to 3 while a lost pass has counted 1000 cycles");
    passes = 3'd4;
    app_latency = 100;
    drop_user = int'({2'd0, 3'd2, 8'h73});
    send_burst(8'h73, 8'hB3, 16);
    send_burst(8'h74, 8'hB4, 16);
    wait_open(8'h73, 3'd2, 20000);
    open_cycle = open_edge_of(8'h73, 3'd2);
    check(open_cycle >= 0, "lost pass started");

    // change the register value after the edge, as a register write does
    while (cycle < open_cycle + 1000) begin
      @(negedge clk);
    end
    app_timeout = 5'd3;
    write_cycle = cycle;
    check(abandoned_count == 0, "no abandon before the write");
    wait_reports(2, 20000);
    check(abandon_edges.size() == 1 && abandon_edges[0] == write_cycle + 1,
          $sformatf("abandoned %0d edges after the write", abandon_edges.size() == 1 ? abandon_edges[0] - write_cycle : -1));
    report = report_of(8'h73);
    check(report.cycle >= 0 && report.abandoned && report.residual == 16'hFFFF, "abandon report after the write");
    report = report_of(8'h74);
    check(report.cycle >= 0 && !report.abandoned && passes_of(8'h74) == 5, "other burst completes");
    wait_cycles(20);
    check(slots_busy == 3'b000, "slots free");
  endtask

  // BIST hold-off and register latching at TLAST
  task automatic test_registers();
    $display("test registers: BIST holds the input, PASSES latched at TLAST");
    bist_busy = 1'b1;
    wait_cycles(2);
    check(!sym_tready && !writer_busy, "input held off while BIST runs");
    bist_busy = 1'b0;
    wait_cycles(2);
    check(sym_tready, "input ready after BIST");
    app_latency = 40;
    passes = 3'd2;
    fork
      send_burst(8'h81, 8'h91, 8);
      begin
        // a write in the TLAST cycle shows at the edge that takes the beat
        do @(posedge clk); while (!(sym_tvalid && sym_tlast && sym_tready));
        #1 passes = 3'd5;
      end
    join
    wait_cycles(4);
    passes = 3'd3;
    fork
      send_burst(8'h82, 8'h92, 8);
      begin
        // a write one cycle earlier is present during the TLAST cycle
        do @(posedge clk); while (!(sym_tvalid && sym_tready && sym_tdata == symbol_word(8'h82, 6)));
        #1 passes = 3'd1;
      end
    join
    wait_reports(2, 20000);
    check(passes_of(8'h81) == 3, $sformatf("burst 81 latched the old PASSES, %0d passes", passes_of(8'h81)));
    check(passes_of(8'h82) == 2, $sformatf("burst 82 latched the new PASSES, %0d passes", passes_of(8'h82)));
  endtask

  initial begin
    $display("control unit test, LANES = %0d", LANES);
    restart();
    test_alternation();
    restart();
    test_back_pressure();
    restart();
    test_stall_patterns(1);
    restart();
    test_stall_patterns(2);
    restart();
    test_hold_off();
    restart();
    test_runt_overrun();
    restart();
    test_app_errors();
    restart();
    test_short_soft(0);
    restart();
    test_short_soft(8);
    restart();
    test_short_soft(9);
    restart();
    test_watchdog(5'd31, 100);
    restart();
    test_watchdog(5'd1, 100);
    restart();
    test_watchdog(5'd0, 40);
    restart();
    test_watchdog_lowered();
    restart();
    test_registers();
    $display("APP TLAST to the next pass's first LLR beat: %0d passes measured, at most %0d edges", close_measured, close_worst);
    check(close_measured > 0, "APP close to next pass measured");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #10ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
