// Register port testbench

module csr_tb;

  logic        clk = 1'b0;
  logic        csr_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csr_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        core_rst_n;
  logic        csr_side_rst_n;
  logic        handshake_rst_n;

  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  int passed = 0;
  int failed = 0;
  int clk_offset_ps = 0;

  localparam realtime CLK_PERIOD = 7.5ns;

  // what the register model saw
  int          performed = 0;
  int          strobes_in_reset = 0;
  realtime     strobe_times[$];
  logic        logged_we;
  logic [7:0]  logged_addr;
  logic [31:0] logged_wdata;

  // resets as the top builds them
  bpe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bpe_reset_sync u_csr_reset (
    .clk       (csr_clk),
    .rst_in_n  (csr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (csr_side_rst_n)
  );

  bpe_reset_sync u_handshake_reset (
    .clk       (clk),
    .rst_in_n  (csr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_rst_n)
  );

  bpe_csr_port dut (.*);

  // clocks, clk shifted by the chosen offset
  always #20 csr_clk = !csr_clk;

  initial begin
    void'($value$plusargs("clk_offset_ps=%d", clk_offset_ps));
    #(clk_offset_ps * 1ps);
    forever #3.75 clk = !clk;
  end

  // Register model. Each access performed gets a serial number that its read
  // data carries, and a strobe caught by rst_n loads junk like a reset file would.
  always @(posedge clk) begin
    if (access) begin
      if (core_rst_n) begin
        performed = performed + 1;
        strobe_times.push_back($realtime);
        logged_we = access_we;
        logged_addr = access_addr;
        logged_wdata = access_wdata;
        access_rdata <= access_we ? 32'h0 : {16'(performed), access_addr, 8'h5A};
      end else begin
        strobes_in_reset = strobes_in_reset + 1;
        access_rdata <= 32'hBAD0_0000;
      end
    end
  end

  // acknowledge and read data stay low through csr_rst_n and three cycles after
  int after_release = 4;
  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      after_release = 0;
    end
    if (after_release < 4) begin
      if (csr_ack !== 1'b0 || csr_rdata !== 32'h0) begin
        failed++;
        $display("  mismatch: csr_ack %b csr_rdata %08h near csr_rst_n", csr_ack, csr_rdata);
      end
      if (csr_rst_n) begin
        after_release++;
      end
    end
  end

  // read data holds while acknowledged
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  always @(posedge csr_clk) begin
    if (csr_ack && ack_before && csr_rdata !== rdata_before) begin
      failed++;
      $display("  mismatch: csr_rdata moved while acknowledged");
    end
    ack_before = csr_ack;
    rdata_before = csr_rdata;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("  mismatch: %s got %08h expected %08h at %0t", what, got, expected, $time);
    end
  endtask

  task automatic csr_cycles(input int count);
    repeat (count) begin
      @(posedge csr_clk);
    end
    #2;
  endtask

  task automatic raise(input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
  endtask

  // wait for the acknowledge, free the fields and close the handshake
  task automatic finish(output logic [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    waited = 0;
    while (!acked && waited < 200) begin
      @(posedge csr_clk);
      #2;
      acked = csr_ack;
      waited++;
    end
    rdata = csr_rdata;
    csr_we = 1'($urandom);
    csr_addr = 8'($urandom);
    csr_wdata = $urandom;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack && waited < 200) begin
      @(posedge csr_clk);
      #2;
      waited++;
    end
    if (!acked || csr_ack) begin
      failed++;
      $display("  mismatch: handshake did not close at %0t", $time);
    end
  endtask

  // check one completed handshake against the model
  task automatic judge(input string what, input int count_before, input logic we, input logic [7:0] addr,
                       input logic [31:0] wdata, input logic [31:0] rdata, input int times = 1);
    csr_cycles(2);
    check({what, ": accesses performed"}, 32'(performed - count_before), 32'(times));
    check({what, ": fields"}, {logged_we, 15'd0, logged_addr, 8'd0}, {we, 15'd0, addr, 8'd0});
    if (we) begin
      check({what, ": write data"}, logged_wdata, wdata);
      check({what, ": read data of a write"}, rdata, 32'h0);
    end else begin
      check({what, ": read data"}, rdata, {16'(performed), addr, 8'h5A});
    end
  endtask

  task automatic transfer(input string what, input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    int count_before;
    logic [31:0] rdata;
    bit acked;
    count_before = performed;
    raise(we, addr, wdata);
    finish(rdata, acked);
    judge(what, count_before, we, addr, wdata, rdata);
  endtask

  initial begin
    int          span;
    int          count_before;
    int          strobes_before;
    int          start_time;
    logic [31:0] rdata;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic        we;
    bit          acked;
    realtime     reset_time;
    int          times;
    int          repeated;

    $display("csr_tb: clk offset %0d ps", clk_offset_ps);
    #100;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    csr_cycles(6);

    $display("csr_tb: reads and writes");
    start_time = int'($time);
    transfer("first read", 1'b0, 8'h03, 32'h0);
    span = (int'($time) - start_time) / 40;
    $display("csr_tb: one access takes %0d csr_clk cycles", span);
    for (int i = 0; i < 60; i++) begin
      we = 1'($urandom);
      transfer($sformatf("access %0d", i), we, 8'($urandom), $urandom);
      if ($urandom_range(0, 1) == 1) begin
        csr_cycles($urandom_range(0, 3));
      end
    end

    // A strobe less than one clk cycle ahead of rst_n may have been split by it,
    // so the access is made once more after the reset.
    $display("csr_tb: rst_n alone in each clk cycle of a handshake");
    repeated = 0;
    for (int delay = 0; delay < 120; delay++) begin
      we = (delay >= 60);
      addr = 8'(delay);
      wdata = $urandom;
      count_before = performed;
      csr_cycles(1);
      strobe_times.delete();
      raise(we, addr, wdata);
      fork
        finish(rdata, acked);
        begin
          repeat (delay % 60) begin
            @(posedge clk);
          end
          #1.3;
          rst_n = 1'b0;
          reset_time = $realtime;
          #30;
          rst_n = 1'b1;
        end
      join
      times = 1;
      if (strobe_times.size() > 0 && strobe_times[0] < reset_time && reset_time - strobe_times[0] < CLK_PERIOD) begin
        times = 2;
        repeated++;
      end
      judge($sformatf("%s with rst_n after %0d cycles", we ? "write" : "read", delay % 60),
            count_before, we, addr, wdata, rdata, times);
    end
    check("accesses split by rst_n were made again", 32'(repeated > 0), 32'd1);
    check("strobes caught by rst_n were made again", 32'(strobes_in_reset > 0), 32'd1);

    $display("csr_tb: request waits out rst_n");
    rst_n = 1'b0;
    csr_cycles(1);
    count_before = performed;
    strobes_before = strobes_in_reset;
    raise(1'b0, 8'h21, 32'h0);
    csr_cycles(3);
    check("no access during rst_n", 32'(performed - count_before), 32'd0);
    check("no strobe during rst_n", 32'(strobes_in_reset - strobes_before), 32'd0);
    rst_n = 1'b1;
    finish(rdata, acked);
    judge("request across rst_n", count_before, 1'b0, 8'h21, 32'h0, rdata);

    $display("csr_tb: access in the first cycle after rst_n");
    for (int phase = 0; phase < 8; phase++) begin
      csr_cycles(1);
      #(phase * 5);
      rst_n = 1'b0;
      #30;
      rst_n = 1'b1;
      count_before = performed;
      raise(1'b0, 8'h30 + 8'(phase), 32'h0);
      finish(rdata, acked);
      judge($sformatf("read right after rst_n, phase %0d", phase), count_before, 1'b0, 8'h30 + 8'(phase), 32'h0, rdata);
      count_before = performed;
      #(phase * 5);
      rst_n = 1'b0;
      #30;
      rst_n = 1'b1;
      raise(1'b1, 8'h40 + 8'(phase), 32'h1234_0000 + 32'(phase));
      finish(rdata, acked);
      judge($sformatf("write right after rst_n, phase %0d", phase), count_before, 1'b1, 8'h40 + 8'(phase), 32'h1234_0000 + 32'(phase), rdata);
    end

    $display("csr_tb: csr_rst_n alone in mid-handshake, request abandoned");
    for (int delay = 0; delay < 400; delay += 5) begin
      csr_cycles(1);
      count_before = performed;
      raise(1'b0, 8'h50, 32'h0);
      #(delay * 1ns);
      csr_rst_n = 1'b0;
      #1;
      csr_req = 1'b0;
      #159;
      csr_rst_n = 1'b1;
      csr_cycles(4);
      if (performed - count_before > 1) begin
        failed++;
        $display("  mismatch: abandoned access made %0d times", performed - count_before);
      end else begin
        passed++;
      end
      transfer($sformatf("access after csr_rst_n at %0d ns", delay), 1'b1, 8'h51, 32'(delay));
    end

    $display("csr_tb: csr_rst_n alone in mid-handshake, request held across release");
    for (int delay = 0; delay < 400; delay += 5) begin
      csr_cycles(1);
      raise(1'b0, 8'h60, 32'h0);
      #(delay * 1ns);
      csr_rst_n = 1'b0;
      #160;
      count_before = performed;
      csr_rst_n = 1'b1;
      finish(rdata, acked);
      judge($sformatf("held request, csr_rst_n at %0d ns", delay), count_before, 1'b0, 8'h60, 32'h0, rdata);
    end

    $display("csr_tb: both resets in mid-handshake, request held across release");
    for (int delay = 0; delay < 400; delay += 25) begin
      csr_cycles(1);
      raise(1'b1, 8'h70, 32'(delay));
      #(delay * 1ns);
      csr_rst_n = 1'b0;
      rst_n = 1'b0;
      #160;
      count_before = performed;
      csr_rst_n = 1'b1;
      rst_n = 1'b1;
      finish(rdata, acked);
      judge($sformatf("held request, both resets at %0d ns", delay), count_before, 1'b1, 8'h70, 32'(delay), rdata);
    end

    $display("csr_tb: access in the first cycle after csr_rst_n");
    for (int phase = 0; phase < 8; phase++) begin
      csr_cycles(1);
      csr_rst_n = 1'b0;
      #(160 + phase * 5);
      csr_rst_n = 1'b1;
      @(posedge csr_clk);
      #2;
      count_before = performed;
      raise(1'b0, 8'h80 + 8'(phase), 32'h0);
      finish(rdata, acked);
      judge($sformatf("read right after csr_rst_n, phase %0d", phase), count_before, 1'b0, 8'h80 + 8'(phase), 32'h0, rdata);
    end

    $display("csr_tb: access in the first cycle after both resets");
    csr_cycles(1);
    csr_rst_n = 1'b0;
    rst_n = 1'b0;
    #160;
    csr_rst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge csr_clk);
    #2;
    count_before = performed;
    raise(1'b1, 8'h90, 32'hCAFE_F00D);
    finish(rdata, acked);
    judge("write right after both resets", count_before, 1'b1, 8'h90, 32'hCAFE_F00D, rdata);
    transfer("read after both resets", 1'b0, 8'h91, 32'h0);

    if (failed == 0) begin
      $display("PASS: %0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $display("FAIL: %0d passed, %0d failed", passed, failed);
      $fatal(1, "csr_tb failed");
    end
  end

endmodule
