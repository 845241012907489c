// Memory BIST testbench

module bist_tb;

  localparam int BANKS = 12;
  localparam int MARCH_OPS = 2560;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  logic         bist_request = 1'b0;
  logic         input_enable = 1'b0;
  logic [2:0]   slots_busy = '0;
  logic         writer_busy = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic [12:0]  bist_fail;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [31:0]  bist_din;
  logic [383:0] bank_dout;
  logic [15:0]  phase_dout;

  // functional port, registered like the bank control and held off by bist_busy
  logic         traffic = 1'b0;
  logic         traffic_we = 1'b0;
  logic [7:0]   traffic_addr = '0;
  logic [31:0]  traffic_din = '0;
  logic         men = 1'b0;
  logic         wen = 1'b0;
  logic         ren = 1'b0;
  logic [7:0]   addr = '0;
  logic [31:0]  din = '0;

  int passed = 0;
  int failed = 0;

  bpe_bist dut (.*);

  always #3.75 clk = !clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= traffic && !bist_busy;
      wen <= traffic_we;
      ren <= !traffic_we;
      addr <= traffic_addr;
      din <= traffic_din;
    end
  end

  // memories, with their macro enables and mode pins gathered for the checks
  logic [12:0]  pin_enables;
  logic [12:0]  pin_mode;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    bpe_sram #(
      .WIDTH (32)
    ) u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .bm        ('1),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout_q    (bank_dout[i*32 +: 32])
    );

    assign pin_enables[i] = u_sram.g_256x32.u_macro.A_MEN || u_sram.g_256x32.u_macro.A_BIST_MEN;
    assign pin_mode[i] = u_sram.g_256x32.u_macro.A_BIST_EN;
  end

  bpe_sram #(
    .WIDTH (16)
  ) u_phase (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din[15:0]),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[15:0]),
    .dout_q    (phase_dout)
  );

  assign pin_enables[12] = u_phase.g_256x16.u_macro.A_MEN || u_phase.g_256x16.u_macro.A_BIST_MEN;
  assign pin_mode[12] = u_phase.g_256x16.u_macro.A_BIST_EN;

  // Stuck cells. Each is set back to its stuck value on the falling edge,
  // after any write and before the next read, since Verilator cannot force
  // an element of the model's memory array.
  logic [12:0] stuck = '0;
  always @(negedge clk) begin
    if (stuck[0]) begin
      g_bank[0].u_sram.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h00][0] = 1'b1;
    end
    if (stuck[5]) begin
      g_bank[5].u_sram.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h3C][7] = 1'b1;
    end
    if (stuck[7]) begin
      g_bank[7].u_sram.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h02][3] = 1'b1;
    end
    if (stuck[11]) begin
      g_bank[11].u_sram.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hFF][31] = 1'b0;
    end
    if (stuck[12]) begin
      u_phase.g_256x16.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hC1][15] = 1'b0;
    end
  end

  // March C- reference, one entry a cycle: {write, value, address}
  logic [9:0] march [MARCH_OPS];
  int         march_index = 0;

  initial begin
    int n;
    n = 0;
    for (int a = 0; a < 256; a++) begin
      march[n++] = {1'b1, 1'b0, 8'(a)};
    end
    for (int a = 0; a < 256; a++) begin
      march[n++] = {1'b0, 1'b0, 8'(a)};
      march[n++] = {1'b1, 1'b1, 8'(a)};
    end
    for (int a = 0; a < 256; a++) begin
      march[n++] = {1'b0, 1'b1, 8'(a)};
      march[n++] = {1'b1, 1'b0, 8'(a)};
    end
    for (int a = 255; a >= 0; a--) begin
      march[n++] = {1'b0, 1'b0, 8'(a)};
      march[n++] = {1'b1, 1'b1, 8'(a)};
    end
    for (int a = 255; a >= 0; a--) begin
      march[n++] = {1'b0, 1'b1, 8'(a)};
      march[n++] = {1'b1, 1'b0, 8'(a)};
    end
    for (int a = 0; a < 256; a++) begin
      march[n++] = {1'b0, 1'b0, 8'(a)};
    end
  end

  // follow the pins of SRAM 0 through the March
  int order_errors = 0;
  always @(posedge clk) begin
    if (rst_n && g_bank[0].u_sram.bist_men) begin
      if (march_index >= MARCH_OPS) begin
        order_errors++;
      end else if ({g_bank[0].u_sram.bist_wen, g_bank[0].u_sram.bist_din[0], g_bank[0].u_sram.bist_addr} != march[march_index]
                   || g_bank[0].u_sram.bist_ren == g_bank[0].u_sram.bist_wen
                   || (g_bank[0].u_sram.bist_din != '0 && g_bank[0].u_sram.bist_din != '1)
                   || u_phase.bist_din != bist_din[15:0]) begin
        if (order_errors < 5) begin
          $display("  mismatch: March op %0d is %b %h %h", march_index, g_bank[0].u_sram.bist_wen,
                   g_bank[0].u_sram.bist_din, g_bank[0].u_sram.bist_addr);
        end
        order_errors++;
      end
      march_index++;
    end
  end

  // Datasheet rule at the pins of every SRAM: no enable in the cycle before
  // or after A_BIST_EN changes. An rst_n in mid-March is exempt.
  logic switch_before = 1'b0;
  logic enables_before = 1'b0;
  logic reset_seen = 1'b1;
  int   switch_errors = 0;
  int   switches = 0;
  int   busy_cycles = 0;
  int   lead_errors = 0;
  always @(posedge clk) begin
    logic enables;
    enables = |pin_enables;
    if (!rst_n) begin
      reset_seen = 1'b1;
    end else begin
      if (pin_mode[0] != switch_before && !reset_seen) begin
        switches++;
        if (enables || enables_before) begin
          switch_errors++;
          $display("  mismatch: enable high next to a bist_en change at %0t", $time);
        end
        if (pin_mode[0] && busy_cycles < 1) begin
          lead_errors++;
          $display("  mismatch: bist_busy led bist_en by %0d cycles", busy_cycles);
        end
      end
      reset_seen = 1'b0;
    end
    if (pin_mode != '0 && pin_mode != '1) begin
      switch_errors++;
    end
    busy_cycles = bist_busy ? busy_cycles + 1 : 0;
    switch_before = pin_mode[0];
    enables_before = enables;
  end

  // pulse and clock-gate bookkeeping
  int done_pulses = 0;
  int refused_pulses = 0;
  int long_pulses = 0;
  int idle_march_edges = 0;
  int reset_march_edges = 0;
  logic done_before = 1'b0;
  logic refused_before = 1'b0;
  always @(posedge clk) begin
    if (bist_done) begin
      done_pulses++;
    end
    if (bist_refused) begin
      refused_pulses++;
    end
    if ((bist_done && done_before) || (bist_refused && refused_before)) begin
      long_pulses++;
    end
    done_before = bist_done;
    refused_before = bist_refused;
  end

  // The gate stays open in reset, so that the March registers clear even when
  // rst_n never had a falling edge. Count those edges apart from idle ones.
  always @(posedge dut.march_clk) begin
    if (!rst_n) begin
      reset_march_edges++;
    end else if (!bist_busy && !bist_request && !scan_en) begin
      idle_march_edges++;
    end
  end

  task automatic check(input string what, input int got, input int expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      $display("  mismatch: %s got %0d (%h) expected %0d (%h)", what, got, got, expected, expected);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic request();
    bist_request = 1'b1;
    cycles(1);
    bist_request = 1'b0;
  endtask

  // run one March to its end and check its length and order
  task automatic run_march(input string what, input int expected_fail);
    int length;
    int done_before_run;
    done_before_run = done_pulses;
    march_index = 0;
    order_errors = 0;
    request();
    check({what, ": busy after the grant"}, int'(bist_busy), 1);
    length = 0;
    while (bist_busy && length < 4000) begin
      cycles(1);
      length++;
    end
    cycles(1);
    $display("bist_tb: %s kept bist_busy for %0d cycles", what, length);
    check({what, ": length"}, length, MARCH_OPS + 5);
    check({what, ": March order"}, order_errors, 0);
    check({what, ": March ops"}, march_index, MARCH_OPS);
    check({what, ": one done pulse"}, done_pulses - done_before_run, 1);
    check({what, ": fail flags"}, int'(bist_fail), expected_fail);
    check({what, ": mode off"}, int'(bist_en), 0);
  endtask

  // functional write then read, to show the SRAMs are back on their own port
  task automatic functional_check(input logic [7:0] where, input logic [31:0] value);
    traffic = 1'b1;
    traffic_we = 1'b1;
    traffic_addr = where;
    traffic_din = value;
    cycles(1);
    traffic_we = 1'b0;
    cycles(1);
    traffic = 1'b0;
    cycles(3);
    check("functional read of bank 3", int'(bank_dout[3*32 +: 32]), int'(value));
    check("functional read of the phase SRAM", int'(phase_dout), int'(value[15:0]));
  endtask

  initial begin
    int refused_count;
    int fail_now;
    int stops[9] = '{1, 2, 3, 4, 300, 1100, 2563, 2564, 2565};

    $display("bist_tb: reset");
    #20;
    rst_n = 1'b1;
    cycles(3);

    $display("bist_tb: clock gate idle");
    check("gated edges in the first reset", int'(reset_march_edges > 0), 1);
    cycles(20);
    check("gated edges while idle", idle_march_edges, 0);

    $display("bist_tb: functional traffic, then a granted March on good memories");
    traffic = 1'b1;
    for (int i = 0; i < 40; i++) begin
      traffic_we = 1'($urandom);
      traffic_addr = 8'($urandom);
      traffic_din = $urandom;
      cycles(1);
    end
    run_march("good memories", 0);
    traffic = 1'b0;
    cycles(4);
    check("gated edges while idle", idle_march_edges, 0);
    functional_check(8'h5C, 32'hA5C3_0F96);

    $display("bist_tb: refusals");
    stuck[5] = 1'b1;
    run_march("fault for the refusal checks", 13'h0020);
    stuck[5] = 1'b0;
    refused_count = refused_pulses;
    for (int reason = 0; reason < 5; reason++) begin
      input_enable = (reason == 0);
      slots_busy = (reason >= 1 && reason <= 3) ? 3'(1 << (reason - 1)) : 3'b000;
      writer_busy = (reason == 4);
      request();
      cycles(1);
      check($sformatf("reason %0d: refused", reason), refused_pulses - refused_count, 1);
      check($sformatf("reason %0d: not busy", reason), int'(bist_busy), 0);
      cycles(4);
      check($sformatf("reason %0d: still not busy", reason), int'(bist_busy), 0);
      check($sformatf("reason %0d: mode off", reason), int'(bist_en), 0);
      check($sformatf("reason %0d: results kept", reason), int'(bist_fail), 13'h0020);
      refused_count = refused_pulses;
    end
    input_enable = 1'b0;
    slots_busy = '0;
    writer_busy = 1'b0;

    $display("bist_tb: stuck bits in four SRAMs");
    stuck[0] = 1'b1;
    stuck[5] = 1'b1;
    stuck[11] = 1'b1;
    stuck[12] = 1'b1;
    run_march("stuck bits", 13'h1821);
    stuck[0] = 1'b0;
    stuck[5] = 1'b0;
    stuck[11] = 1'b0;
    stuck[12] = 1'b0;

    $display("bist_tb: results cleared by the next March");
    run_march("good memories again", 0);

    $display("bist_tb: requests while running are ignored");
    refused_count = refused_pulses;
    march_index = 0;
    order_errors = 0;
    request();
    cycles(100);
    request();
    input_enable = 1'b1;
    cycles(900);
    request();
    input_enable = 1'b0;
    while (bist_busy) begin
      cycles(1);
    end
    cycles(2);
    check("no refusal while running", refused_pulses - refused_count, 0);
    check("March not restarted", march_index, MARCH_OPS);
    check("March order", order_errors, 0);

    $display("bist_tb: rst_n in mid-March");
    foreach (stops[k]) begin
      int stop_at;
      int done_count;
      stop_at = stops[k];
      stuck[7] = 1'b1;
      done_count = done_pulses;
      request();
      cycles(stop_at - 1);
      #2;
      fail_now = int'(bist_fail);
      rst_n = 1'b0;
      #0.5;
      check($sformatf("reset at %0d: mode off", stop_at), int'(bist_en), 0);
      check($sformatf("reset at %0d: enables off", stop_at), int'({bist_men, bist_wen, bist_ren}), 0);
      check($sformatf("reset at %0d: not busy", stop_at), int'(bist_busy), 0);
      check($sformatf("reset at %0d: results cleared", stop_at), int'(bist_fail), 0);
      cycles(4);
      check($sformatf("reset at %0d: still off", stop_at), int'({bist_en, bist_men}), 0);
      rst_n = 1'b1;
      cycles(3);
      check($sformatf("reset at %0d: no done pulse", stop_at), done_pulses - done_count, 0);
      stuck[7] = 1'b0;
      if (stop_at == 1100) begin
        check("fault seen before the reset", fail_now, 13'h0080);
      end
    end
    $display("bist_tb: request in the first cycle after rst_n");
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    run_march("good memories after the resets", 0);
    functional_check(8'hA7, 32'h1357_9BDF);

    $display("bist_tb: datasheet switching rule");
    check("bist_en changes seen", int'(switches >= 10), 1);
    check("enables low around bist_en changes", switch_errors, 0);
    check("bist_busy leads bist_en", lead_errors, 0);
    check("single-cycle done and refused pulses", long_pulses, 0);
    check("gated edges while idle", idle_march_edges, 0);

    if (failed == 0) begin
      $display("PASS: %0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $display("FAIL: %0d passed, %0d failed", passed, failed);
      $fatal(1, "bist_tb failed");
    end
  end

endmodule
