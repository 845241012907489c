// Burst writer unit test

`timescale 1ns / 1ps

module writer_tb;
  import bpe_pkg::*;

  localparam logic [SYM_TUSER_W-1:0] FIRST = SYM_TUSER_W'(1) << SYM_FIRST_BIT;
  localparam int WAIT_LIMIT = 5000;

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
  logic bist_busy = 1'b0;
  logic [2:0] half_window = 3'd2;
  logic [2:0] passes = 3'd4;

  // symbol port
  logic [63:0] sym_tdata = '0;
  logic [SYM_TUSER_W-1:0] sym_tuser = '0;
  logic sym_tvalid = 1'b0;
  logic sym_tready;
  logic sym_tlast = 1'b0;

  // writer outputs
  logic [SLOTS-1:0] slot_busy;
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
  logic writer_busy;
  logic ev_runt;
  logic ev_overrun;
  logic ev_fragment;
  logic sym_write;
  logic [1:0] sym_write_slot;
  logic [7:0] sym_write_addr;
  logic [63:0] sym_write_data;

  bpe_writer dut (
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
    .slot_busy         (slot_busy),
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

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // slots as the sequencer keeps them, freed a set time after acceptance
  logic [SLOTS-1:0] slot_accepted;
  int free_at [SLOTS];
  int free_delay = 0;
  bit hold_slots = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_accepted <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (claim && burst_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end
        if (drop && burst_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (accept && burst_slot == 2'(s)) begin
          slot_accepted[s] <= 1'b1;
          free_at[s] = cycle + free_delay;
        end
        if (slot_accepted[s] && !hold_slots && cycle >= free_at[s]) begin
          slot_busy[s] <= 1'b0;
          slot_accepted[s] <= 1'b0;
        end
      end
    end
  end

  // symbol banks and what the writer hands over
  typedef struct {
    logic [7:0] tag;
    logic [7:0] carrier;
    int beats;
    bit overrun;
    int slot;
    int data_start;
  } burst_t;

  logic [63:0] bank [SLOTS][MAX_BEATS];
  burst_t accepted[$];
  logic [63:0] accepted_data[$];
  int claims = 0;
  int drops = 0;
  int runts = 0;
  int overruns = 0;
  int fragments = 0;
  int writes = 0;
  int handshakes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sym_tvalid && sym_tready) begin
        handshakes++;
      end
      if (sym_write) begin
        check(!slot_accepted[sym_write_slot],
              $sformatf("write of beat %0d into slot %0d, which holds an accepted burst", sym_write_addr, sym_write_slot));
        check(sym_write_slot != 2'd3, "write into slot 3");
        bank[sym_write_slot][sym_write_addr] = sym_write_data;
        writes++;
      end
      if (claim) begin
        claims++;
        check(!slot_busy[burst_slot], $sformatf("claim of busy slot %0d", burst_slot));
      end
      if (accept) begin
        accepted.push_back('{burst_tag, carrier_tag, int'(burst_beats), burst_overrun, int'(burst_slot),
                             accepted_data.size()});
        for (int b = 0; b < int'(burst_beats); b++) begin
          accepted_data.push_back(bank[burst_slot][b]);
        end
      end
      if (drop) drops++;
      if (ev_runt) runts++;
      if (ev_overrun) overruns++;
      if (ev_fragment) fragments++;
    end
  end

  // stimulus data
  function automatic logic [63:0] word_of(input logic [7:0] tag, input int beat);
    return {8'hB5, tag, 16'(beat), 16'hC3A0 ^ 16'(beat * 37), 8'(tag * 3), 8'(beat)};
  endfunction

  // present a beat at the port and hold it until it is taken
  task automatic offer(input logic [63:0] data, input logic [SYM_TUSER_W-1:0] user, input logic last);
    int waited;
    waited = 0;
    @(negedge clk);
    sym_tvalid = 1'b1;
    sym_tdata = data;
    sym_tuser = user;
    sym_tlast = last;
    while (!(sym_tready && rst_n) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(waited < WAIT_LIMIT, $sformatf("beat %h not taken in %0d cycles", data, WAIT_LIMIT));
  endtask

  task automatic release_port();
    @(negedge clk);
    sym_tvalid = 1'b0;
    sym_tlast = 1'b0;
  endtask

  // beats from to upto - 1 of a burst of count beats, FIRST on beat 0 only unless every_first is set
  task automatic send_burst(input logic [7:0] tag, input logic [7:0] carrier, input int count,
                            input int from = 0, input int upto = -1, input bit every_first = 1'b0);
    logic [SYM_TUSER_W-1:0] user;
    int stop;
    stop = upto < 0 ? count : upto;
    for (int b = from; b < stop; b++) begin
      user = {1'b0, carrier, tag};
      if (b == 0 || every_first) begin
        user = user | FIRST;
      end
      offer(word_of(tag, b), user, b == count - 1);
    end
    release_port();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // pulse rst_n at a falling edge, with the port left as it is
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
  endtask

  task automatic restart();
    sym_tvalid = 1'b0;
    sym_tlast = 1'b0;
    input_enable = 1'b1;
    bist_busy = 1'b0;
    hold_slots = 1'b0;
    free_delay = 0;
    pulse_reset();
    accepted.delete();
    accepted_data.delete();
    claims = 0;
    drops = 0;
    runts = 0;
    overruns = 0;
    fragments = 0;
    writes = 0;
    handshakes = 0;
  endtask

  // the writer has nothing left in its input register
  task automatic drain();
    int waited;
    waited = 0;
    wait_cycles(2);
    while (dut.beat && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(2);
    check(waited < WAIT_LIMIT, "writer input register drains");
  endtask

  // accepted burst i is burst tag with count beats of word_of data
  function automatic void expect_burst(input int i, input logic [7:0] tag, input logic [7:0] carrier,
                                       input int count, input bit overrun);
    burst_t burst;
    int kept;
    int wrong;
    if (i >= accepted.size()) begin
      check(1'b0, $sformatf("burst %h was not accepted", tag));
      return;
    end
    burst = accepted[i];
    kept = count > MAX_BEATS ? MAX_BEATS : count;
    check(burst.tag == tag && burst.carrier == carrier,
          $sformatf("accepted burst %0d has tags %h %h, expected %h %h", i, burst.tag, burst.carrier, tag, carrier));
    check(burst.beats == kept, $sformatf("burst %h has %0d beats, expected %0d", tag, burst.beats, kept));
    check(burst.overrun == overrun, $sformatf("burst %h overrun flag %0d", tag, burst.overrun));
    wrong = 0;
    for (int b = 0; b < burst.beats && b < kept; b++) begin
      if (accepted_data[burst.data_start + b] != word_of(tag, b)) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("burst %h has %0d beats with wrong data", tag, wrong));
  endfunction

  // a whole burst
  task automatic test_whole();
    $display("test whole burst: 256 beats with FIRST on beat 0");
    send_burst(8'h01, 8'h81, 256);
    drain();
    check(accepted.size() == 1, $sformatf("one burst accepted, got %0d", accepted.size()));
    expect_burst(0, 8'h01, 8'h81, 256, 1'b0);
    check(accepted[0].slot == 0, "lowest free slot");
    check(writes == 256 && claims == 1, $sformatf("%0d writes and %0d claims", writes, claims));
    check(fragments == 0 && runts == 0 && overruns == 0, "no events");
  endtask

  // rst_n while beat 100 of 256 is offered, then the rest of that burst and the next one
  task automatic test_reset_mid_burst();
    int writes_before;
    $display("test rst_n at beat 100: beats 100 to 255 dropped, next burst whole");
    send_burst(8'h10, 8'h90, 256, 0, 100);
    @(negedge clk);
    sym_tvalid = 1'b1;
    sym_tdata = word_of(8'h10, 100);
    sym_tuser = {1'b0, 8'h90, 8'h10};
    sym_tlast = 1'b0;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    check(slot_busy == '0, "reset frees the slot");
    writes_before = writes;
    send_burst(8'h10, 8'h90, 256, 100);
    drain();
    check(writes == writes_before, $sformatf("%0d beats of the cut burst written", writes - writes_before));
    check(claims == 1 && drops == 0 && runts == 0 && overruns == 0,
          $sformatf("cut burst made %0d claims, %0d drops, %0d runts, %0d overruns", claims, drops, runts, overruns));
    check(fragments == 1, $sformatf("one fragment counted, got %0d", fragments));
    check(slot_busy == '0, "no slot claimed by the cut burst");
    send_burst(8'h11, 8'h91, 256);
    drain();
    check(accepted.size() == 1, $sformatf("only the next burst accepted, got %0d", accepted.size()));
    expect_burst(0, 8'h11, 8'h91, 256, 1'b0);
    check(fragments == 1, "still one fragment");
  endtask

  // rst_n with no burst open, and with a first beat offered
  task automatic test_reset_between();
    $display("test rst_n between bursts and with a first beat waiting");
    send_burst(8'h20, 8'hA0, 64);
    drain();
    pulse_reset();
    send_burst(8'h21, 8'hA1, 64);
    drain();
    @(negedge clk);
    sym_tvalid = 1'b1;
    sym_tdata = word_of(8'h22, 0);
    sym_tuser = FIRST | {1'b0, 8'hA2, 8'h22};
    sym_tlast = 1'b0;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    send_burst(8'h22, 8'hA2, 40);
    drain();
    check(accepted.size() == 3, $sformatf("three bursts accepted, got %0d", accepted.size()));
    expect_burst(0, 8'h20, 8'hA0, 64, 1'b0);
    expect_burst(1, 8'h21, 8'hA1, 64, 1'b0);
    expect_burst(2, 8'h22, 8'hA2, 40, 1'b0);
    check(fragments == 0, $sformatf("no fragment, got %0d", fragments));
  endtask

  // FIRST inside a burst, and dropped runs ended by FIRST or TLAST
  task automatic test_first_rules();
    $display("test FIRST inside a burst and runs of dropped beats");
    send_burst(8'h30, 8'hB0, 12, 0, -1, 1'b1);
    send_burst(8'h31, 8'hB1, 5, 2);
    send_burst(8'h32, 8'hB2, 9);
    send_burst(8'h33, 8'hB3, 1, 0);
    offer(word_of(8'h34, 7), {1'b0, 8'hB4, 8'h34}, 1'b1);
    release_port();
    for (int b = 3; b < 6; b++) begin
      offer(word_of(8'h35, b), {1'b0, 8'hB5, 8'h35}, 1'b0);
    end
    send_burst(8'h36, 8'hB6, 4);
    drain();
    check(accepted.size() == 3, $sformatf("three bursts accepted, got %0d", accepted.size()));
    expect_burst(0, 8'h30, 8'hB0, 12, 1'b0);
    expect_burst(1, 8'h32, 8'hB2, 9, 1'b0);
    expect_burst(2, 8'h36, 8'hB6, 4, 1'b0);
    check(fragments == 3, $sformatf("three fragments, got %0d", fragments));
    check(runts == 1, $sformatf("the one-beat burst is a runt, got %0d runts", runts));
  endtask

  // runts and overrun as before
  task automatic test_runt_overrun();
    $display("test runt and overrun: 3, 1 and 260 beats");
    send_burst(8'h40, 8'hC0, 3);
    send_burst(8'h41, 8'hC1, 1);
    send_burst(8'h42, 8'hC2, 260);
    drain();
    check(runts == 2 && drops == 1, $sformatf("%0d runts and %0d drops", runts, drops));
    check(overruns == 1, $sformatf("one overrun, got %0d", overruns));
    check(accepted.size() == 1, $sformatf("one burst accepted, got %0d", accepted.size()));
    expect_burst(0, 8'h42, 8'hC2, 260, 1'b1);
    check(fragments == 0, "no fragment");
  endtask

  // every slot busy: a beat without FIRST waits like any other
  task automatic test_slots_full();
    int taken_before;
    $display("test slots full: a beat without FIRST waits for a slot");
    hold_slots = 1'b1;
    send_burst(8'h50, 8'hD0, 8);
    send_burst(8'h51, 8'hD1, 8);
    send_burst(8'h52, 8'hD2, 8);
    drain();
    check(slot_busy == 3'b111, "three slots held");
    taken_before = handshakes;
    @(negedge clk);
    sym_tvalid = 1'b1;
    sym_tdata = word_of(8'h53, 1);
    sym_tuser = {1'b0, 8'hD3, 8'h53};
    sym_tlast = 1'b0;
    wait_cycles(50);
    check(handshakes == taken_before && !sym_tready, "no beat taken while every slot is busy");
    hold_slots = 1'b0;
    for (int b = 1; b < 4; b++) begin
      offer(word_of(8'h53, b), {1'b0, 8'hD3, 8'h53}, b == 3);
    end
    send_burst(8'h54, 8'hD4, 6);
    drain();
    check(accepted.size() == 4, $sformatf("four bursts accepted, got %0d", accepted.size()));
    expect_burst(3, 8'h54, 8'hD4, 6, 1'b0);
    check(fragments == 1, $sformatf("one fragment, got %0d", fragments));
  endtask

  // INPUT_ENABLE and BIST hold the port, in a burst and in a dropped run
  task automatic test_hold_off();
    int taken_before;
    $display("test INPUT_ENABLE pause and BIST hold-off");
    send_burst(8'h60, 8'hE0, 64, 0, 30);
    input_enable = 1'b0;
    wait_cycles(2);
    taken_before = handshakes;
    fork
      send_burst(8'h60, 8'hE0, 64, 30);
      begin
        wait_cycles(25);
        check(handshakes == taken_before, $sformatf("%0d beats taken while INPUT_ENABLE is clear", handshakes - taken_before));
        input_enable = 1'b1;
      end
    join
    for (int b = 0; b < 5; b++) begin
      offer(word_of(8'h61, b), {1'b0, 8'hE1, 8'h61}, 1'b0);
    end
    input_enable = 1'b0;
    wait_cycles(2);
    taken_before = handshakes;
    fork
      begin
        for (int b = 5; b < 10; b++) begin
          offer(word_of(8'h61, b), {1'b0, 8'hE1, 8'h61}, b == 9);
        end
        release_port();
      end
      begin
        wait_cycles(25);
        check(handshakes == taken_before, "no beat of a dropped run taken while INPUT_ENABLE is clear");
        input_enable = 1'b1;
      end
    join
    drain();
    bist_busy = 1'b1;
    wait_cycles(2);
    taken_before = handshakes;
    fork
      send_burst(8'h62, 8'hE2, 16);
      begin
        wait_cycles(40);
        check(handshakes == taken_before && !sym_tready, "no beat taken while BIST runs");
        bist_busy = 1'b0;
      end
    join
    drain();
    check(accepted.size() == 2, $sformatf("two bursts accepted, got %0d", accepted.size()));
    expect_burst(0, 8'h60, 8'hE0, 64, 1'b0);
    expect_burst(1, 8'h62, 8'hE2, 16, 1'b0);
    check(fragments == 1, $sformatf("one fragment, got %0d", fragments));
  endtask

  // random stream with resets, against the reference model
  bit random_run = 1'b0;

  always @(negedge clk) begin
    if (random_run && $urandom_range(0, 199) == 0) begin
      input_enable = 1'b0;
      repeat ($urandom_range(1, 20)) @(negedge clk);
      input_enable = 1'b1;
    end
  end

  task automatic test_random(input string folder);
    int stream;
    int expected;
    int items;
    int beats;
    int resets;
    int count;
    string kind;
    logic [63:0] data;
    logic [SYM_TUSER_W-1:0] user;
    int last;
    int want_runts;
    int want_overruns;
    int want_fragments;
    int want_bursts;
    logic [7:0] tag;
    logic [7:0] carrier;
    int overrun;
    int wrong;
    burst_t burst;

    stream = $fopen({folder, "/stream.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    check(stream != 0 && expected != 0, $sformatf("vectors in %s", folder));
    if (stream == 0 || expected == 0) begin
      return;
    end
    beats = 0;
    resets = 0;

    // send the stream, with resets where it says
    random_run = 1'b1;
    while ($fscanf(stream, "%s", kind) == 1) begin
      if (kind == "R") begin
        release_port();
        drain();
        pulse_reset();
        resets++;
        free_delay = $urandom_range(0, 300);
      end else begin
        items = $fscanf(stream, "%h %h %d", data, user, last);
        check(items == 3, $sformatf("stream line after beat %0d", beats));
        if (items != 3) begin
          break;
        end
        if ($urandom_range(0, 3) == 0) begin
          release_port();
          wait_cycles($urandom_range(0, 3));
        end
        offer(data, user, last[0]);
        beats++;
        if (last != 0 && $urandom_range(0, 9) == 0) begin
          free_delay = $urandom_range(0, 300);
        end
      end
    end
    release_port();
    drain();
    random_run = 1'b0;
    input_enable = 1'b1;
    $fclose(stream);
    $display("random stream: %0d beats and %0d resets sent, %0d bursts accepted", beats, resets, accepted.size());

    // compare with the model
    items = $fscanf(expected, "%s %d %d %d %d", kind, want_runts, want_overruns, want_fragments, want_bursts);
    check(items == 5 && kind == "C", "expected counts line");
    check(runts == want_runts, $sformatf("%0d runts, model %0d", runts, want_runts));
    check(overruns == want_overruns, $sformatf("%0d overruns, model %0d", overruns, want_overruns));
    check(fragments == want_fragments, $sformatf("%0d fragments, model %0d", fragments, want_fragments));
    check(accepted.size() == want_bursts, $sformatf("%0d bursts, model %0d", accepted.size(), want_bursts));
    for (int i = 0; i < want_bursts; i++) begin
      items = $fscanf(expected, "%s %h %h %d %d", kind, tag, carrier, count, overrun);
      check(items == 5 && kind == "A", $sformatf("expected burst line %0d", i));
      if (items != 5) begin
        break;
      end
      wrong = 0;
      for (int b = 0; b < count; b++) begin
        items = $fscanf(expected, "%s %h", kind, data);
        if (i < accepted.size() && b < accepted[i].beats
            && accepted_data[accepted[i].data_start + b] != data) begin
          wrong++;
        end
      end
      if (i < accepted.size()) begin
        burst = accepted[i];
        check(burst.tag == tag && burst.carrier == carrier && burst.beats == count && burst.overrun == overrun[0],
              $sformatf("burst %0d: tags %h %h, %0d beats, overrun %0d; model %h %h, %0d beats, overrun %0d",
                        i, burst.tag, burst.carrier, burst.beats, burst.overrun, tag, carrier, count, overrun));
        check(wrong == 0, $sformatf("burst %0d: %0d beats differ from the model", i, wrong));
      end
    end
    $fclose(expected);
  endtask

  // stop a hung run
  initial begin
    #20ms;
    $display("FAIL: time-out at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    string folder;
    $display("burst writer unit test");
    restart();
    test_whole();
    restart();
    test_reset_mid_burst();
    restart();
    test_reset_between();
    restart();
    test_first_rules();
    restart();
    test_runt_overrun();
    restart();
    test_slots_full();
    restart();
    test_hold_off();
    if ($value$plusargs("vectors=%s", folder)) begin
      restart();
      test_random(folder);
    end else begin
      check(1'b0, "no +vectors folder for the random stream");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
