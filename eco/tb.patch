diff -ru a/tb/bpe_tb.sv b/tb/bpe_tb.sv
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [7:0] REG_LENGTH_ERRORS = 8'h0A;
   localparam logic [7:0] REG_BIST_START = 8'h0B;
   localparam logic [7:0] REG_BIST_RESULT = 8'h0C;
+  localparam logic [7:0] REG_APP_TIMEOUT = 8'h0E;
 
   localparam logic [31:0] ID_VALUE = 32'h4250_4531;
 
@@ -152,6 +153,7 @@
   logic [31:0] rep_pop [KEYS];
   int reports_received = 0;
   int pop_index = 0;
+  int report_order [$];
 
   // poller control
   int poll_mode = POLL_OFF;
@@ -636,6 +638,7 @@
     rep_state[key] = REP_RECEIVED;
     rep_pop[key] = pop;
     reports_received++;
+    report_order.push_back(key);
     if (head[15:8] !== rep_carrier[key])
       fail($sformatf("report of tag %0d: carrier tag %h, expected %h", tag, head[15:8], rep_carrier[key]));
     if (head[18:16] !== rep_flags[key])
@@ -1796,7 +1799,7 @@
     note("unlisted indexes");
     for (int a = 8'h0D; a < 256; a++) begin
       write_reg(a[7:0], 32'hFFFF_FFFF);
-      expect_reg(a[7:0], 32'hFFFF_FFFF, 32'h0, $sformatf("index %h", a));
+      expect_reg(a[7:0], 32'hFFFF_FFFF, a == REG_APP_TIMEOUT ? 32'h1F : 32'h0, $sformatf("index %h", a));
     end
     expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after unlisted writes");
     expect_reset_values("after unlisted writes");
@@ -2077,6 +2080,616 @@
     final_checks();
   endtask
 
+  // APP timeout
+
+  // APP_TIMEOUT reset value, and its field alone kept by a write
+  task automatic timeout_register();
+    note("APP_TIMEOUT at reset and after writes");
+    expect_reg(REG_APP_TIMEOUT, 32'hFFFF_FFFF, 32'h1F, "APP_TIMEOUT at reset");
+    write_reg(REG_APP_TIMEOUT, 32'hA5A5_A5A9);
+    expect_reg(REG_APP_TIMEOUT, 32'hFFFF_FFFF, 32'h09, "APP_TIMEOUT after writing A5A5A5A9");
+    write_reg(REG_APP_TIMEOUT, 32'h0000_0016);
+    expect_reg(REG_APP_TIMEOUT, 32'hFFFF_FFFF, 32'h16, "APP_TIMEOUT after writing 16");
+    write_reg(REG_APP_TIMEOUT, 32'hFFFF_FFE0);
+    expect_reg(REG_APP_TIMEOUT, 32'hFFFF_FFFF, 32'h00, "APP_TIMEOUT after writing FFFFFFE0");
+    write_reg(REG_APP_TIMEOUT, 31);
+    expect_reg(REG_APP_TIMEOUT, 32'hFFFF_FFFF, 32'h1F, "APP_TIMEOUT after writing 31");
+  endtask
+
+  // test-mode fold of the phase memory
+
+  function automatic int sine_entry(input int r);
+    real value;
+    value = 127.0 * $sin(2.0 * 3.14159265358979 * r / 1024.0);
+    return value < 0.0 ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
+  endfunction
+
+  function automatic logic [5:0] clamped_llr(input int y, input int shift);
+    int value;
+    value = y >>> shift;
+    if (value > 31) value = 31;
+    if (value < -31) value = -31;
+    return value[5:0];
+  endfunction
+
+  // LLR pair of a symbol {Q, I} derotated by a phase
+  function automatic logic [11:0] derotated(input logic [15:0] symbol, input logic [15:0] phase, input int shift);
+    int index, r, c, n, i, q;
+    index = ((int'(phase) + 32) % 65536) >> 6;
+    r = index % 256;
+    case (index >> 8)
+      0: begin c = sine_entry(256 - r); n = sine_entry(r); end
+      1: begin c = -sine_entry(r); n = sine_entry(256 - r); end
+      2: begin c = -sine_entry(256 - r); n = -sine_entry(r); end
+      default: begin c = sine_entry(r); n = -sine_entry(256 - r); end
+    endcase
+    i = int'($signed(symbol[7:0]));
+    q = int'($signed(symbol[15:8]));
+    return {clamped_llr(q * c - i * n, shift), clamped_llr(i * c + q * n, shift)};
+  endfunction
+
+  // LLR beat k of a pass in test mode with two lanes. Reads of burst beat b fold the pins of the
+  // next read, so beat 2b sees the address and beat 2b + 1 sees only the held write data.
+  function automatic logic [47:0] folded_beat(input logic [63:0] held, input int k, input logic [15:0] phase,
+                                              input int shift);
+    logic [47:0] beat;
+    logic [31:0] data;
+    logic [31:0] sum;
+    logic [15:0] symbol;
+    beat = '0;
+    for (int j = 0; j < 2; j++) begin
+      data = held[32 * j +: 32];
+      sum = (data << 11) + ((k / 2) << 3) + 5;
+      symbol = k % 2 == 0 ? sum[15:0] ^ {5'd0, data[31:21]} : data[20:5];
+      beat[12 * j +: 12] = derotated(symbol, phase, shift);
+    end
+    return beat;
+  endfunction
+
+  // A 4-beat burst with N = 1 in slot 0 of the fold, framing checked and LLR beats kept.
+  function automatic logic [7:0] queue_fold_burst(input int offset);
+    logic [7:0] tag;
+    tag = new_tag();
+    llr_check.expect_burst(tag, 0, 4, 1, 0, 0);
+    rep_state[tag] = REP_EXPECTED;
+    rep_flags[tag] = 3'b000;
+    rep_carrier[tag] = carrier_of(tag);
+    rep_check_values[tag] = 1'b0;
+    expect_bursts++;
+    llr_kept[tag] = 1'b1;
+    kept_beats[tag].delete();
+    source.push(offset, 4, tag, carrier_of(tag));
+    return tag;
+  endfunction
+
+  // Five 4-beat bursts in test mode. Pass 1 of the fifth is derotated by a phase that the phase
+  // memory folds from the final phase of the first, which REPORT_POP gives.
+  task automatic timeout_fold();
+    logic [7:0] tags [5];
+    logic [15:0] written;
+    logic [15:0] phase;
+    logic [63:0] held;
+    logic [47:0] want;
+    int offset;
+    int word;
+    int shift;
+    int sensitive;
+    int differ;
+
+    note("test mode: five bursts of 4 beats with N = 1 in slot 0");
+    write_reg(REG_PASSES, 1);
+    shadow_passes = 1;
+    decoder.mode = decoder.MODE_FIXED;
+    decoder.fixed_app = {24'h0, 6'(-20), 6'(26), 6'(28), 6'(24)};
+    offset = field(find_case(ROLE_LENGTH, 0), F_SYMBOLS);
+    @(negedge clk);
+    test_mode = 1'b1;
+    for (int n = 0; n < 4; n++) begin
+      tags[n] = queue_fold_burst(offset);
+      wait_idle(3000, $sformatf("burst %0d in test mode", n + 1));
+    end
+    written = rep_pop[tags[0]][31:16];
+    phase = ({written[4:0], 11'd0} + 16'd5) ^ {5'd0, written[15:5]};
+    note($sformatf("final phase of the first burst %h, so pass 1 of the fifth is derotated by %h", written, phase));
+
+    // pick a held beat and a shift for which bit 5 of the phase moves some LLR of pass 1
+    sensitive = 0;
+    for (int s = 6; s < 12 && sensitive == 0; s++) begin
+      for (int w = 3; w < 1024 && sensitive == 0; w++) begin
+        for (int k = 0; k < 8; k++)
+          if (folded_beat(source.symbol_word(w), k, phase, s) !== folded_beat(source.symbol_word(w), k, phase ^ 16'h20, s))
+            sensitive++;
+        shift = s;
+        word = w;
+      end
+    end
+    held = source.symbol_word(word);
+    if (sensitive == 0) fail("no held beat makes pass 1 depend on bit 5 of the phase");
+    note($sformatf("held beat %h from symbol word %0d, LLR_SHIFT %0d: %0d beats depend on bit 5 of the phase", held,
+                   word, shift, sensitive));
+    write_reg(REG_LLR_SHIFT, shift);
+    shadow_shift = shift;
+    tags[4] = queue_fold_burst(word - 3);
+    wait_idle(3000, "burst 5 in test mode");
+
+    // every beat of pass 1 as the fold gives it
+    differ = 0;
+    if (kept_beats[tags[4]].size() != 8) fail($sformatf("burst 5 sent %0d LLR beats, expected 8", kept_beats[tags[4]].size()));
+    foreach (kept_beats[tags[4]][k]) begin
+      want = folded_beat(held, k, phase, shift);
+      if (kept_beats[tags[4]][k][47:0] !== want) begin
+        differ++;
+        fail($sformatf("test mode, burst 5 LLR beat %0d is %h, expected %h for phase %h", k,
+                       kept_beats[tags[4]][k][47:0], want, phase));
+      end
+    end
+    note($sformatf("%0d of 8 folded LLR beats differ from the expected", differ));
+
+    @(negedge clk);
+    test_mode = 1'b0;
+    decoder.mode = decoder.MODE_DOUBLE;
+    write_reg(REG_LLR_SHIFT, 8);
+    shadow_shift = 8;
+  endtask
+
+  // register port and s_axis_sym_tready edges as clk cycle numbers
+  longint request_cycle = 0;
+  longint acknowledge_cycle = 0;
+  longint ready_rise_cycle = 0;
+  logic ready_before = 1'b1;
+
+  always @(posedge csr_req) request_cycle = cycle;
+  always @(posedge csr_ack) acknowledge_cycle = cycle;
+
+  // the first rise after ready_rise_cycle is cleared
+  always @(posedge clk) begin
+    if (s_axis_sym_tready === 1'b1 && ready_before !== 1'b1 && ready_rise_cycle == 0) ready_rise_cycle = cycle;
+    ready_before = s_axis_sym_tready;
+  end
+
+  function automatic int limit_of(input int setting);
+    return 128 * (setting + 1);
+  endfunction
+
+  function automatic int smallest_safe(input int latency, input int hold);
+    int setting;
+    setting = (latency + hold + 16 + 127) / 128 - 1;
+    return setting < 0 ? 0 : setting > 31 ? 31 : setting;
+  endfunction
+
+  task automatic set_timeout(input int setting);
+    write_reg(REG_APP_TIMEOUT, setting);
+    note($sformatf("APP_TIMEOUT %0d, a limit of %0d cycles", setting, limit_of(setting)));
+  endtask
+
+  // A burst whose APP never comes, so the watchdog abandons it.
+  function automatic logic [7:0] queue_lost(input int index, input int slot);
+    logic [7:0] tag;
+    tag = queue_case(index, slot, FLAG_ABANDONED);
+    rep_phase[tag] = 16'h0;
+    rep_residual[tag] = 16'hFFFF;
+    rep_check_values[tag] = 1'b1;
+    llr_check.stop_after(tag, 1);
+    decoder.silent[tag] = 1'b1;
+    expect_abandoned++;
+    return tag;
+  endfunction
+
+  // Pass 1 starts on edge s and its first LLR beat is accepted on edge s + 14 with TREADY high.
+  // The pass survives when APP beat 0 is accepted on edge s + limit - 2 at the latest, that is
+  // gap = limit - 16 cycles after LLR beat 0, and one cycle later it is abandoned on edge
+  // s + limit. Beat 0 is then still matched, and lost with the burst, so the other P - 1 beats
+  // count as unmatched.
+  task automatic timeout_edge(input int setting, input bit late);
+    logic [7:0] tag;
+    int index;
+    int gap;
+    int measured;
+
+    index = find_case(ROLE_LENGTH, 0);
+    program_for(index);
+    gap = limit_of(setting) - 16 + late;
+    decoder.latency = gap;
+    decoder.first_app_cycle[next_tag][1] = 0;
+    if (late) begin
+      tag = queue_case(index, -1, FLAG_ABANDONED);
+      rep_phase[tag] = 16'h0;
+      rep_residual[tag] = 16'hFFFF;
+      rep_check_values[tag] = 1'b1;
+      expect_abandoned++;
+      expect_unmatched += llr_check.pass_beats[tag] - 1;
+    end else begin
+      tag = queue_case(index);
+    end
+    wait_idle(limit_of(setting) + 2000, $sformatf("APP beat 0 after %0d cycles", gap));
+    measured = int'(decoder.first_app_cycle[tag][1] - llr_check.first_cycle[tag][1]);
+    note($sformatf("T = %0d: APP beat 0 accepted %0d cycles after LLR beat 0, burst %s", setting, measured,
+                   late ? "abandoned" : "kept"));
+    if (measured != gap) fail($sformatf("APP beat 0 came %0d cycles after LLR beat 0, %0d planned", measured, gap));
+    check_counters($sformatf("APP beat 0 after %0d cycles with T = %0d", gap, setting));
+  endtask
+
+  // Queue three bursts without APP, which fill the slots, and a fourth that waits at the input, at
+  // the falling edge of the given cycle.
+  task automatic queue_full(input longint when, output logic [7:0] tags [3], output logic [7:0] waiting);
+    int index;
+    index = find_case(ROLE_LENGTH, 0);
+    while (cycle < when) @(negedge clk);
+    for (int s = 0; s < 3; s++) tags[s] = queue_lost(index, s);
+    waiting = queue_case(index);
+    wait_accepted(tags[2]);
+    ready_rise_cycle = 0;
+  endtask
+
+  // The first abandonment frees slot 0, and s_axis_sym_tready rises a fixed number of cycles later
+  // for the burst waiting at the input.
+  task automatic timeout_full(input int setting, output int push_to_first, output int first_to_rise);
+    logic [7:0] tags [3];
+    logic [7:0] waiting;
+    longint pushed;
+
+    program_for(find_case(ROLE_LENGTH, 0));
+    decoder.latency = 64;
+    @(negedge clk);
+    pushed = cycle;
+    queue_full(pushed, tags, waiting);
+    wait_idle(limit_of(setting) + 3000, "three bursts without APP");
+    push_to_first = int'(llr_check.first_cycle[tags[0]][1] - pushed);
+    first_to_rise = int'(ready_rise_cycle - llr_check.first_cycle[tags[0]][1]);
+    note($sformatf("T = %0d: slot 0 free and s_axis_sym_tready high %0d cycles after LLR beat 0 of slot 0",
+                   setting, first_to_rise));
+    if (source.accept_cycle[waiting] < ready_rise_cycle) fail("the waiting burst went in before slot 0 was freed");
+    check_counters($sformatf("three bursts without APP, T = %0d", setting));
+  endtask
+
+  // Abandonment edge for T = 0, 13 and 31. Slot 0 is freed the same number of cycles after the
+  // edge for each, and that number is returned with the time from queueing to LLR beat 0.
+  task automatic timeout_limits(output int push_to_first, output int freed_after);
+    int settings [3] = '{0, 13, 31};
+    int offset [3];
+    int pushed [3];
+    note("abandonment edge for three settings");
+    foreach (settings[n]) begin
+      set_timeout(settings[n]);
+      timeout_edge(settings[n], 1'b0);
+      timeout_edge(settings[n], 1'b1);
+      timeout_full(settings[n], pushed[n], offset[n]);
+      offset[n] -= limit_of(settings[n]);
+    end
+
+    // same delays for every setting
+    foreach (settings[n]) begin
+      if (offset[n] != offset[0] || pushed[n] != pushed[0])
+        fail($sformatf("T = %0d: slot 0 freed at limit + %0d after LLR beat 0, %0d cycles from the queue, T = 0 gave %0d and %0d",
+                       settings[n], offset[n], pushed[n], offset[0], pushed[0]));
+    end
+    push_to_first = pushed[0];
+    freed_after = offset[0] + 14;
+    note($sformatf("slot 0 freed %0d cycles after the edge that abandons its pass", freed_after));
+  endtask
+
+  // Register writes on the clk side
+
+  // The clocks line up every 16 clk and 3 csr_clk cycles, so requests 16 cycles apart reach the clk
+  // domain after the same number of cycles. Every planned write is requested on such an edge.
+  longint phase_edge = 0;
+
+  function automatic longint request_edge_after(input longint earliest);
+    return phase_edge + 16 * ((earliest - phase_edge + 15) / 16);
+  endfunction
+
+  // the source starts its queue on the falling edge of this cycle
+  longint source_release = -1;
+
+  always @(negedge clk) begin
+    if (source_release >= 0 && cycle >= source_release) begin
+      source.enable = 1'b1;
+      source_release = -1;
+    end
+  end
+
+  // Call this from the main thread only. On the RTL as Yosys reads it, a write from a forked thread
+  // reached the clk domain one cycle apart from the others.
+  task automatic write_at(input longint request, input logic [7:0] index, input logic [31:0] value);
+    while (request - cycle > 6) @(posedge csr_clk);
+    write_reg(index, value);
+    if (request_cycle != request)
+      fail($sformatf("write of index %h requested at cycle %0d, planned for %0d", index, request_cycle, request));
+  endtask
+
+  // A 4-beat burst whose TLAST is accepted delta cycles after the request of a PASSES write of 2, with
+  // PASSES at 1 before it. The burst is checked for pass 1 and runs one pass or two.
+  task automatic passes_trial(input int delta, input int push_to_last, output bit latched);
+    logic [7:0] tag;
+    longint request;
+    int index;
+
+    index = find_case(ROLE_LENGTH, 0);
+    tag = new_tag();
+    llr_check.expect_burst(tag, field(index, F_LLR), field(index, F_BEATS), 2, 1, -1);
+    rep_state[tag] = REP_EXPECTED;
+    rep_flags[tag] = 3'b000;
+    rep_carrier[tag] = carrier_of(tag);
+    rep_check_values[tag] = 1'b0;
+    expect_bursts++;
+    pause_poller();
+    request = request_edge_after(cycle + 80);
+    source.enable = 1'b0;
+    source.push(field(index, F_SYMBOLS), field(index, F_BEATS), tag, carrier_of(tag));
+    source_release = request + delta - push_to_last;
+    write_at(request, REG_PASSES, 2);
+    while (source_release >= 0) @(negedge clk);
+    poll_pause = 0;
+    while (rep_state[tag] == REP_EXPECTED) @(posedge clk);
+    if (source.accept_cycle[tag] != request + delta)
+      fail($sformatf("TLAST accepted at cycle %0d, planned for %0d", source.accept_cycle[tag], request + delta));
+    latched = llr_check.first_cycle[tag][2] != 0;
+    if (!latched) llr_check.stop_after(tag, 1);
+    write_reg(REG_PASSES, 1);
+  endtask
+
+  // A write and a TLAST on the same edge leave the burst with the old PASSES. The first TLAST that
+  // takes the new value therefore comes one cycle after the edge that performs the write.
+  task automatic timeout_write_edge(output int request_to_write);
+    logic [7:0] tag;
+    longint pushed;
+    int push_to_last;
+    bit latched;
+
+    note("clk edge of a register write, from PASSES written around a TLAST");
+    program_for(find_case(ROLE_LENGTH, 0));
+
+    // any request edge will do as the reference
+    phase_edge = request_cycle;
+    @(negedge clk);
+    pushed = cycle;
+    send_case(find_case(ROLE_LENGTH, 0), tag);
+    wait_idle(2000, "burst before the PASSES writes");
+    push_to_last = int'(source.accept_cycle[tag] - pushed);
+    request_to_write = -1;
+    for (int delta = 0; delta < 24 && request_to_write < 0; delta++) begin
+      passes_trial(delta, push_to_last, latched);
+      note($sformatf("TLAST %0d cycles after the request: %0d passes", delta, latched ? 2 : 1));
+      if (latched && delta == 0) fail("a TLAST on the request edge took the new PASSES");
+      if (latched) request_to_write = delta - 1;
+    end
+    wait_idle(2000, "PASSES written around a TLAST");
+    if (request_to_write < 0) fail("no TLAST took the new PASSES");
+    note($sformatf("a write requested on cycle q is performed on edge q + %0d", request_to_write));
+    check_counters("PASSES written around a TLAST");
+  endtask
+
+  // A write that lowers the limit below the counts of slots 0 and 1 abandons slot 0 on the first edge
+  // after the write and slot 1 on the next, while slot 2 keeps its count and meets the new limit later.
+  task automatic timeout_lowered(input int request_to_write, input int freed_after);
+    logic [31:0] value;
+    logic [7:0] tags [3];
+    logic [7:0] waiting;
+    longint start;
+    longint request;
+    longint acknowledge;
+    int index;
+    int first;
+    int second;
+    int setting;
+
+    note("APP_TIMEOUT lowered below the counts of two slots");
+    set_timeout(31);
+    index = find_case(ROLE_LENGTH, 0);
+    program_for(index);
+    decoder.latency = 64;
+    tags[0] = queue_lost(index, 0);
+    tags[1] = queue_lost(index, 1);
+    while (llr_check.last_cycle[tags[1]][1] == 0) @(posedge clk);
+    wait_cycles(600);
+    tags[2] = queue_lost(index, 2);
+    waiting = queue_case(index);
+    wait_accepted(tags[2]);
+    ready_rise_cycle = 0;
+    while (llr_check.last_cycle[tags[2]][1] == 0) @(posedge clk);
+    wait_cycles(200);
+    pause_poller();
+    host.read(REG_ERRORS, value);
+    if (value[31:24] !== 8'(expect_abandoned - 3))
+      fail($sformatf("ERRORS.ABANDONED %0d before the lowering write, expected %0d", value[31:24], expect_abandoned - 3));
+
+    // 3 gives 512 cycles, below the count of slots 0 and 1 and above that of slot 2
+    setting = 3;
+    start = llr_check.first_cycle[tags[2]][1] - 14;
+    request = request_edge_after(cycle + 20);
+    if (request - (llr_check.first_cycle[tags[1]][1] - 14) <= limit_of(setting)
+        || request - start + 40 >= limit_of(setting))
+      fail("the counts do not straddle the new limit");
+    write_at(request, REG_APP_TIMEOUT, setting);
+    acknowledge = acknowledge_cycle;
+    note($sformatf("write requested at cycle %0d and performed on %0d, slot 0 free and s_axis_sym_tready high at %0d",
+                   request, request + request_to_write, ready_rise_cycle));
+    if (ready_rise_cycle != request + request_to_write + 1 + freed_after)
+      fail($sformatf("slot 0 freed at cycle %0d after a write on edge %0d, expected %0d", ready_rise_cycle,
+                     request + request_to_write, request + request_to_write + 1 + freed_after));
+    expect_abandoned -= 1;
+    host.read(REG_ERRORS, value);
+    if (value[31:24] !== 8'(expect_abandoned))
+      fail($sformatf("ERRORS.ABANDONED %0d just after the write, %0d expected from slots 0 and 1", value[31:24],
+                     expect_abandoned));
+
+    // Slot 2 is abandoned on edge start + 512. A read performed between its request and its
+    // acknowledge must see that, with a few cycles for the count to follow the edge.
+    while (cycle < start + limit_of(setting) + 200) begin
+      host.read(REG_ERRORS, value);
+      if (value[31:24] > 8'(expect_abandoned) && acknowledge_cycle < start + limit_of(setting))
+        fail($sformatf("slot 2 abandoned in a read acknowledged at cycle %0d, before its edge %0d",
+                       acknowledge_cycle, start + limit_of(setting)));
+      if (value[31:24] == 8'(expect_abandoned) && request_cycle > start + limit_of(setting) + 4)
+        fail($sformatf("slot 2 still open in a read requested at cycle %0d, after its edge %0d", request_cycle,
+                       start + limit_of(setting)));
+    end
+    expect_abandoned += 1;
+    poll_pause = 0;
+    wait_idle(4000, "lowered limit");
+
+    // reports in the order of abandonment
+    first = -1;
+    second = -1;
+    foreach (report_order[n]) begin
+      if (report_order[n] == tags[0]) first = n;
+      if (report_order[n] == tags[1]) second = n;
+    end
+    if (first < 0 || second != first + 1)
+      fail($sformatf("reports of slots 0 and 1 at places %0d and %0d, slot 0 first and slot 1 next expected",
+                     first, second));
+    check_counters("after the lowering write");
+  endtask
+
+  // A write that raises T from 0 to 1 on the edge before the firing of slot 0, on that edge or on
+  // the edge after it. Slot 0 starts its pass on edge first - 14 and fires on edge first + 114.
+  task automatic timeout_meet(input int offset, input int push_to_first, input int request_to_write,
+                              input int freed_after);
+    logic [7:0] tags [3];
+    logic [7:0] waiting;
+    longint request;
+    longint first;
+    longint rise;
+
+    set_timeout(0);
+    program_for(find_case(ROLE_LENGTH, 0));
+    decoder.latency = 64;
+    pause_poller();
+    request = request_edge_after(cycle + push_to_first + limit_of(0) + 100);
+    first = request + request_to_write + 14 - limit_of(0) - offset;
+    queue_full(first - push_to_first, tags, waiting);
+    write_at(request, REG_APP_TIMEOUT, 1);
+    if (llr_check.first_cycle[tags[0]][1] != first)
+      fail($sformatf("LLR beat 0 of slot 0 at cycle %0d, planned for %0d", llr_check.first_cycle[tags[0]][1], first));
+    poll_pause = 0;
+    wait_idle(3000, "write that meets a firing");
+
+    // before the firing edge the new limit of 256 applies, and on it or after it the old one
+    rise = first - 14 + (offset < 0 ? limit_of(1) : limit_of(0)) + freed_after;
+    note($sformatf("write %0d cycles after the firing edge of slot 0: freed at cycle %0d, %0d expected", offset,
+                   ready_rise_cycle, rise));
+    if (ready_rise_cycle != rise)
+      fail($sformatf("write %0d cycles after the firing edge: slot 0 freed at cycle %0d, expected %0d", offset,
+                     ready_rise_cycle, rise));
+    check_counters($sformatf("write %0d cycles after a firing", offset));
+  endtask
+
+  // With T = 0, APP beats that wait in the input register through the sweep of their own burst keep
+  // the count at zero for longer than the limit.
+  task automatic timeout_held();
+    logic [7:0] tag;
+    note("T = 0 with APP beats held through the sweep of their burst");
+    set_timeout(0);
+    decoder.latency = 32;
+    decoder.longest_held = 0;
+    send_case(find_case(ROLE_SHORT, 5), tag);
+    wait_idle(8000, "APP beats held with T = 0");
+    note($sformatf("an APP beat waited %0d cycles in the input register", decoder.longest_held));
+    if (decoder.longest_held <= limit_of(0))
+      fail($sformatf("the longest wait of an APP beat was %0d cycles, not over the limit of %0d", decoder.longest_held,
+                     limit_of(0)));
+    check_counters("APP beats held with T = 0");
+  endtask
+
+  // Longest time from LLR beat 0 to the offer of APP beat 0 over the passes of the given tags
+  function automatic int longest_return(input logic [7:0] tags [$]);
+    longint wait_cycles;
+    int longest;
+    longest = 0;
+    foreach (tags[n]) begin
+      for (int k = 1; k < 8; k++) begin
+        if (llr_check.first_cycle[tags[n]][k] == 0 || decoder.first_offer_cycle[tags[n]][k] == 0) continue;
+        wait_cycles = decoder.first_offer_cycle[tags[n]][k] - llr_check.first_cycle[tags[n]][k];
+        if (wait_cycles > longest) longest = int'(wait_cycles);
+      end
+    end
+    return longest;
+  endfunction
+
+  // The traffic of test=backpressure with the LLR TREADY holds and the lateness of APP beats capped,
+  // at the smallest safe T of the decoder's slower setting. Its latency takes in the lateness, and its
+  // hold the 11 cycles that the first read may wait for phases in short bursts. The faster setting, at
+  // L = 32, returns APP beats while their own burst is swept, so they wait in the input register and
+  // the APP of the next burst queues up behind them. It then returns far later than L, and its part
+  // stays at the same T.
+  task automatic timeout_backpressure();
+    logic [7:0] tag;
+    logic [7:0] tags [$];
+    int count;
+    int latency;
+    int hold;
+    int setting;
+
+    decoder.latency = FULL_PASS;
+    decoder.ready_percent = 60;
+    decoder.gap_percent = 30;
+    decoder.hold_limit = 6;
+    decoder.late_limit = 4;
+    latency = decoder.latency + decoder.late_limit;
+    hold = decoder.hold_limit + 11;
+    setting = smallest_safe(latency, hold);
+    note($sformatf("back-pressure traffic, seed %0d, L = %0d and H = %0d, smallest safe T = %0d", seed, latency,
+                   hold, setting));
+    set_timeout(setting);
+    decoder.longest_ready_low = 0;
+
+    // short bursts with random back-pressure and APP gaps
+    count = role_count(ROLE_SHORT);
+    for (int n = 0; n < count; n++) begin
+      send_case(find_case(ROLE_SHORT, n), tag);
+      tags.push_back(tag);
+    end
+    send_case(find_case(ROLE_OVERRUN, 0), tag);
+    tags.push_back(tag);
+    wait_idle(30000, "back-pressure at the smallest safe T");
+    note($sformatf("APP beat 0 offered at most %0d cycles after LLR beat 0", longest_return(tags)));
+    if (smallest_safe(longest_return(tags), hold) > setting)
+      fail($sformatf("APP beat 0 offered %0d cycles after LLR beat 0, too late for T = %0d to be the smallest safe value",
+                     longest_return(tags), setting));
+    note($sformatf("longest TREADY hold %0d cycles", decoder.longest_ready_low));
+    if (decoder.longest_ready_low != decoder.hold_limit)
+      fail($sformatf("the longest TREADY hold was %0d cycles, so the cap of %0d went untested", decoder.longest_ready_low,
+                     decoder.hold_limit));
+    check_counters("back-pressure at the smallest safe T");
+
+    // heavy back-pressure and a fast decoder
+    decoder.latency = 32;
+    decoder.ready_percent = 25;
+    decoder.gap_percent = 0;
+    tags.delete();
+    send_case(find_case(ROLE_SLOW_REPORTS, 1), tag);
+    tags.push_back(tag);
+    send_case(find_case(ROLE_SHORT, 5), tag);
+    tags.push_back(tag);
+    wait_idle(20000, "heavy back-pressure at the smallest safe T");
+    note($sformatf("APP beat 0 offered at most %0d cycles after LLR beat 0 with L = 32", longest_return(tags)));
+    check_counters("heavy back-pressure at the smallest safe T");
+    decoder.ready_percent = 100;
+    decoder.hold_limit = 0;
+    decoder.late_limit = 0;
+  endtask
+
+  task automatic test_timeout();
+    int push_to_first;
+    int freed_after;
+    int request_to_write;
+
+    watchdog_limit = 200000;
+    decoder.latency = 64;
+    poll_mode = POLL_NORMAL;
+    timeout_register();
+    timeout_limits(push_to_first, freed_after);
+    timeout_write_edge(request_to_write);
+    timeout_lowered(request_to_write, freed_after);
+    note("APP_TIMEOUT written around a firing");
+    for (int offset = -1; offset <= 1; offset++) timeout_meet(offset, push_to_first, request_to_write, freed_after);
+    timeout_held();
+    timeout_backpressure();
+    set_timeout(31);
+    timeout_fold();
+    final_checks();
+  endtask
+
   // run
 
   initial begin
@@ -2096,6 +2709,7 @@
       "registers": test_registers();
       "backpressure": test_backpressure();
       "test_mode": test_test_mode();
+      "timeout": test_timeout();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
diff -ru a/tb/bpe_tb_decoder.sv b/tb/bpe_tb_decoder.sv
--- a/tb/bpe_tb_decoder.sv
+++ b/tb/bpe_tb_decoder.sv
@@ -52,6 +52,10 @@
   int gap_percent = 0;
   bit enable = 1;
 
+  // longest run of a low LLR TREADY, and latest an APP beat is offered after it is due, 0 for no limit
+  int hold_limit = 0;
+  int late_limit = 0;
+
   // the answer in MODE_FIXED, whatever the LLRs
   logic [47:0] fixed_app = '0;
 
@@ -85,6 +89,12 @@
   int app_beats = 0;
   int app_beats_after_mark = 0;
   int held_cycles = 0;
+  int ready_low_run = 0;
+  int held_run = 0;
+  int longest_ready_low = 0;
+  int longest_held = 0;
+  longint first_offer_cycle [256][8];
+  longint first_app_cycle [256][8];
   longint last_app_cycle [256][8];
   longint close_cycle [256][8];
   longint last_llr_cycle = 0;
@@ -103,6 +113,8 @@
   function automatic void clear_times();
     for (int t = 0; t < 256; t++) begin
       for (int p = 0; p < 8; p++) begin
+        first_offer_cycle[t][p] = 0;
+        first_app_cycle[t][p] = 0;
         last_app_cycle[t][p] = 0;
         close_cycle[t][p] = 0;
         beat_index[t][p] = 0;
@@ -249,14 +261,22 @@
       last_llr_cycle = cycle;
       take_llr();
     end
+    ready_low_run = llr_tready === 1'b1 ? 0 : ready_low_run + 1;
+    if (ready_low_run > longest_ready_low) longest_ready_low = ready_low_run;
     if (ready_percent >= 100) llr_tready <= 1'b1;
+    else if (hold_limit > 0 && ready_low_run >= hold_limit) llr_tready <= 1'b1;
     else llr_tready <= ($urandom_range(99) < ready_percent);
 
     // APP side
+    if (app_tvalid === 1'b1 && first_offer_cycle[app_tuser[7:0]][app_tuser[10:8]] == 0)
+      first_offer_cycle[app_tuser[7:0]][app_tuser[10:8]] = cycle;
+    held_run = (app_tvalid === 1'b1 && app_tready === 1'b0) ? held_run + 1 : 0;
+    if (held_run > longest_held) longest_held = held_run;
     if (app_tvalid === 1'b1 && app_tready === 1'b0) held_cycles++;
     if (app_tvalid && app_tready) begin
       app_beats++;
       app_beats_after_mark++;
+      if (first_app_cycle[app_tuser[7:0]][app_tuser[10:8]] == 0) first_app_cycle[app_tuser[7:0]][app_tuser[10:8]] = cycle;
       last_app_cycle[app_tuser[7:0]][app_tuser[10:8]] = cycle;
       if (app_tlast) close_cycle[app_tuser[7:0]][app_tuser[10:8]] = cycle;
 
@@ -274,7 +294,8 @@
 
     if (!app_tvalid || app_tready) begin
       if (enable && queue.size() > 0 && queue[0].due <= cycle + 1
-          && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
+          && (gap_percent == 0 || $urandom_range(99) >= gap_percent
+              || (late_limit > 0 && cycle + 1 - queue[0].due >= late_limit))) begin
         app_beat_t beat;
         beat = queue.pop_front();
         cut_in_offered = cut_in_next;
