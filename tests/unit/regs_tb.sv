// Register file testbench

module regs_tb;

  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] CONTROL       = 8'h01;
  localparam logic [7:0] WINDOW        = 8'h02;
  localparam logic [7:0] PASSES        = 8'h03;
  localparam logic [7:0] LLR_SHIFT     = 8'h04;
  localparam logic [7:0] STATUS        = 8'h05;
  localparam logic [7:0] REPORT_HEAD   = 8'h06;
  localparam logic [7:0] REPORT_POP    = 8'h07;
  localparam logic [7:0] BURSTS        = 8'h08;
  localparam logic [7:0] ERRORS        = 8'h09;
  localparam logic [7:0] LENGTH_ERRORS = 8'h0A;
  localparam logic [7:0] BIST_START    = 8'h0B;
  localparam logic [7:0] BIST_RESULT   = 8'h0C;
  localparam logic [7:0] FRAGMENTS     = 8'h0D;
  localparam logic [7:0] APP_TIMEOUT   = 8'h0E;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        access = 1'b0;
  logic        access_we = 1'b0;
  logic [7:0]  access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata;
  logic        input_enable;
  logic [2:0]  half_window;
  logic [2:0]  passes;
  logic [3:0]  llr_shift;
  logic [4:0]  app_timeout;
  logic        ev_runt = 1'b0;
  logic        ev_overrun = 1'b0;
  logic        ev_unmatched = 1'b0;
  logic        ev_abandoned = 1'b0;
  logic        ev_length = 1'b0;
  logic        ev_fragment = 1'b0;
  logic [2:0]  slots_busy = '0;
  logic        report_push = 1'b0;
  logic [7:0]  report_burst_tag = '0;
  logic [7:0]  report_carrier_tag = '0;
  logic        report_overrun = 1'b0;
  logic        report_length = 1'b0;
  logic        report_abandoned = 1'b0;
  logic [15:0] report_phase = '0;
  logic [15:0] report_residual = '0;
  logic        bist_request;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_refused = 1'b0;
  logic [12:0] bist_fail = '0;

  int passed = 0;
  int failed = 0;
  int request_pulses = 0;

  bpe_regs dut (.*);

  always #3.75 clk = !clk;

  // count BIST requests as the unit sees them
  always @(posedge clk) begin
    if (bist_request) begin
      request_pulses++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("  mismatch: %s got %08h expected %08h", what, got, expected);
    end
  endtask

  // drive a strobe in the next cycle, with whatever events are set up
  task automatic strobe(input logic we, input logic [7:0] addr, input logic [31:0] data);
    access = 1'b1;
    access_we = we;
    access_addr = addr;
    access_wdata = data;
    @(posedge clk);
    #1;
    access = 1'b0;
    access_we = 1'b0;
    report_push = 1'b0;
    {ev_runt, ev_overrun, ev_unmatched, ev_abandoned, ev_length, ev_fragment} = '0;
    {bist_done, bist_refused} = '0;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    strobe(1'b1, addr, data);
    check($sformatf("write data of %02h", addr), access_rdata, 32'd0);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    strobe(1'b0, addr, 32'hDEAD_BEEF);
    data = access_rdata;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read(addr, data);
    check($sformatf("read of %02h", addr), data, expected);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic set_report(input logic [7:0] tag);
    report_push = 1'b1;
    report_burst_tag = tag;
    report_carrier_tag = ~tag;
    report_overrun = tag[0];
    report_length = tag[1];
    report_abandoned = tag[2];
    report_phase = {tag, 8'h5A};
    report_residual = {8'hC3, tag};
  endtask

  function automatic logic [31:0] head_of(input logic [7:0] tag);
    return {1'b1, 12'd0, tag[2], tag[1], tag[0], ~tag, tag};
  endfunction

  function automatic logic [31:0] pop_of(input logic [7:0] tag);
    return {tag, 8'h5A, 8'hC3, tag};
  endfunction

  task automatic push_report(input logic [7:0] tag);
    set_report(tag);
    @(posedge clk);
    #1;
    report_push = 1'b0;
  endtask

  task automatic pulse(ref logic event_line, input int count);
    repeat (count) begin
      event_line = 1'b1;
      @(posedge clk);
      #1;
      event_line = 1'b0;
    end
  endtask

  task automatic check_reset_values();
    expect_read(ID, 32'h4250_4531);
    expect_read(CONTROL, 32'h1);
    expect_read(WINDOW, 32'h2);
    expect_read(PASSES, 32'h4);
    expect_read(LLR_SHIFT, 32'h8);
    expect_read(STATUS, 32'h0);
    expect_read(REPORT_HEAD, 32'h0);
    expect_read(REPORT_POP, 32'h0);
    expect_read(BURSTS, 32'h0);
    expect_read(ERRORS, 32'h0);
    expect_read(LENGTH_ERRORS, 32'h0);
    expect_read(BIST_START, 32'h0);
    expect_read(BIST_RESULT, 32'h0);
    expect_read(FRAGMENTS, 32'h0);
    expect_read(APP_TIMEOUT, 32'h1F);
    check("input_enable", 32'(input_enable), 32'h1);
    check("half_window", 32'(half_window), 32'h2);
    check("passes", 32'(passes), 32'h4);
    check("llr_shift", 32'(llr_shift), 32'h8);
    check("app_timeout", 32'(app_timeout), 32'h1F);
    check("bist_request", 32'(bist_request), 32'h0);
  endtask

  // reference model for the random run
  logic [31:0] model_control;
  logic [31:0] model_window;
  logic [31:0] model_passes;
  logic [31:0] model_shift;
  logic [31:0] model_timeout;
  logic        model_done;
  logic        model_refused;
  logic        model_lost;
  logic [7:0]  model_counts [6];
  logic [15:0] model_bursts;
  logic [50:0] model_queue [$];

  task automatic model_reset();
    model_control = 1;
    model_window = 2;
    model_passes = 4;
    model_shift = 8;
    model_timeout = 31;
    model_done = 0;
    model_refused = 0;
    model_lost = 0;
    for (int i = 0; i < 6; i++) begin
      model_counts[i] = 0;
    end
    model_bursts = 0;
    model_queue.delete();
  endtask

  function automatic logic [7:0] model_count(input logic [7:0] count, input logic hit, input logic clear);
    logic [7:0] base;
    base = clear ? 8'd0 : count;
    if (hit && base != 8'hFF) begin
      base++;
    end
    return base;
  endfunction

  // one clock edge of the model: returns the read data of a read strobe
  function automatic logic [31:0] model_step();
    logic [31:0] value;
    logic [50:0] head;
    logic        popping;
    logic        lost;
    logic [2:0]  written;
    value = 0;
    head = model_queue.size() != 0 ? model_queue[0] : '0;
    if (access && !access_we) begin
      case (access_addr)
        ID: value = 32'h4250_4531;
        CONTROL: value = model_control;
        WINDOW: value = model_window;
        PASSES: value = model_passes;
        LLR_SHIFT: value = model_shift;
        STATUS: value = {24'd0, slots_busy, model_lost, model_queue.size() != 0, model_refused, model_done, bist_busy};
        REPORT_HEAD: value = model_queue.size() != 0 ? {1'b1, 12'd0, head[18:0]} : 0;
        REPORT_POP: value = model_queue.size() != 0 ? head[50:19] : 0;
        BURSTS: value = {16'd0, model_bursts};
        ERRORS: value = {model_counts[3], model_counts[2], model_counts[1], model_counts[0]};
        LENGTH_ERRORS: value = {24'd0, model_counts[4]};
        BIST_RESULT: value = {19'd0, bist_fail};
        FRAGMENTS: value = {24'd0, model_counts[5]};
        APP_TIMEOUT: value = model_timeout;
        default: value = 0;
      endcase
    end
    popping = access && !access_we && access_addr == REPORT_POP && model_queue.size() != 0;
    lost = report_push && model_queue.size() == 4 && !popping;
    if (popping) begin
      void'(model_queue.pop_front());
    end
    if (report_push && !lost) begin
      model_queue.push_back({report_phase, report_residual, report_abandoned, report_length,
                             report_overrun, report_carrier_tag, report_burst_tag});
    end
    if (report_push) begin
      model_bursts++;
    end
    if (access && access_we) begin
      case (access_addr)
        CONTROL: model_control = {31'd0, access_wdata[0]};
        WINDOW: model_window = {29'd0, access_wdata[2:0]};
        PASSES: begin
          written = access_wdata[2:0];
          if (written == 0) begin
            written = 1;
          end
          if (written == 7) begin
            written = 6;
          end
          model_passes = {29'd0, written};
        end
        LLR_SHIFT: model_shift = {28'd0, access_wdata[3:0]};
        APP_TIMEOUT: model_timeout = {27'd0, access_wdata[4:0]};
        STATUS: begin
          if (access_wdata[1]) begin
            model_done = 0;
          end
          if (access_wdata[2]) begin
            model_refused = 0;
          end
          if (access_wdata[4]) begin
            model_lost = 0;
          end
        end
        default: ;
      endcase
    end
    if (bist_done) begin
      model_done = 1;
    end
    if (bist_refused) begin
      model_refused = 1;
    end
    if (lost) begin
      model_lost = 1;
    end
    model_counts[0] = model_count(model_counts[0], ev_runt, access && access_we && access_addr == ERRORS);
    model_counts[1] = model_count(model_counts[1], ev_overrun, access && access_we && access_addr == ERRORS);
    model_counts[2] = model_count(model_counts[2], ev_unmatched, access && access_we && access_addr == ERRORS);
    model_counts[3] = model_count(model_counts[3], ev_abandoned, access && access_we && access_addr == ERRORS);
    model_counts[4] = model_count(model_counts[4], ev_length, access && access_we && access_addr == LENGTH_ERRORS);
    model_counts[5] = model_count(model_counts[5], ev_fragment, access && access_we && access_addr == FRAGMENTS);
    return value;
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] expected;
    logic [2:0]  clamped;
    int          bursts_before;
    int          reads;

    $display("regs_tb: reset");
    #20;
    rst_n = 1'b1;
    idle(2);

    $display("regs_tb: reset values");
    check_reset_values();
    expect_read(8'h0F, 32'h0);
    expect_read(8'h81, 32'h0);
    expect_read(8'hFF, 32'h0);

    $display("regs_tb: read-write fields");
    write(CONTROL, 32'hFFFF_FFFE);
    expect_read(CONTROL, 32'h0);
    check("input_enable low", 32'(input_enable), 32'h0);
    write(CONTROL, 32'h0000_0001);
    expect_read(CONTROL, 32'h1);
    check("input_enable high", 32'(input_enable), 32'h1);
    write(WINDOW, 32'hFFFF_FFF5);
    expect_read(WINDOW, 32'h5);
    check("half_window", 32'(half_window), 32'h5);
    write(LLR_SHIFT, 32'h0ABC_DEF3);
    expect_read(LLR_SHIFT, 32'h3);
    check("llr_shift", 32'(llr_shift), 32'h3);
    for (int value = 0; value < 8; value++) begin
      clamped = 3'(value);
      if (value == 0) begin
        clamped = 3'd1;
      end
      if (value == 7) begin
        clamped = 3'd6;
      end
      write(PASSES, 32'hFFFF_FFF8 | 32'(value));
      expect_read(PASSES, 32'(clamped));
      check($sformatf("passes after writing %0d", value), 32'(passes), 32'(clamped));
    end

    // only bits 4:0 of an APP_TIMEOUT write are kept
    write(APP_TIMEOUT, 32'hFFFF_FFE0);
    expect_read(APP_TIMEOUT, 32'h00);
    check("app_timeout after FFFFFFE0", 32'(app_timeout), 32'h00);
    write(APP_TIMEOUT, 32'hA5A5_A5A9);
    expect_read(APP_TIMEOUT, 32'h09);
    check("app_timeout after A5A5A5A9", 32'(app_timeout), 32'h09);
    write(APP_TIMEOUT, 32'hFFFF_FFFF);
    expect_read(APP_TIMEOUT, 32'h1F);
    check("app_timeout after FFFFFFFF", 32'(app_timeout), 32'h1F);
    write(APP_TIMEOUT, 32'h0000_0016);
    expect_read(APP_TIMEOUT, 32'h16);
    check("app_timeout after 16", 32'(app_timeout), 32'h16);

    $display("regs_tb: read-only and unlisted indexes ignore writes");
    write(ID, 32'h0);
    write(REPORT_HEAD, 32'hFFFF_FFFF);
    write(REPORT_POP, 32'hFFFF_FFFF);
    write(BURSTS, 32'hFFFF_FFFF);
    write(BIST_RESULT, 32'hFFFF_FFFF);
    write(8'h0F, 32'hFFFF_FFFF);
    write(8'h81, 32'h0);
    write(8'h82, 32'h0);
    write(8'hFF, 32'hFFFF_FFFF);
    expect_read(ID, 32'h4250_4531);
    expect_read(CONTROL, 32'h1);
    expect_read(WINDOW, 32'h5);
    expect_read(PASSES, 32'h6);
    expect_read(LLR_SHIFT, 32'h3);
    expect_read(BURSTS, 32'h0);
    expect_read(APP_TIMEOUT, 32'h16);
    expect_read(8'h0F, 32'h0);

    $display("regs_tb: read data holds until the next access");
    read(ID, held);
    slots_busy = 3'b101;
    pulse(ev_runt, 3);
    idle(4);
    check("held read data", access_rdata, held);
    slots_busy = 3'b000;
    write(ERRORS, 32'h0);

    $display("regs_tb: STATUS live bits");
    bist_busy = 1'b1;
    slots_busy = 3'b110;
    expect_read(STATUS, 32'hC1);
    bist_busy = 1'b0;
    slots_busy = 3'b001;
    expect_read(STATUS, 32'h20);
    slots_busy = 3'b000;

    $display("regs_tb: STATUS W1C bits");
    pulse(bist_done, 1);
    pulse(bist_refused, 1);
    expect_read(STATUS, 32'h06);
    write(STATUS, 32'hFFFF_FFE9);
    expect_read(STATUS, 32'h06);
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h04);
    write(STATUS, 32'h4);
    expect_read(STATUS, 32'h00);

    $display("regs_tb: W1C write meets its setting event");
    bist_done = 1'b1;
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h02);
    bist_refused = 1'b1;
    write(STATUS, 32'h6);
    expect_read(STATUS, 32'h04);
    bist_done = 1'b1;
    write(STATUS, 32'h4);
    expect_read(STATUS, 32'h02);
    write(STATUS, 32'hFF);
    expect_read(STATUS, 32'h00);

    $display("regs_tb: report queue empty");
    expect_read(REPORT_HEAD, 32'h0);
    expect_read(REPORT_POP, 32'h0);
    expect_read(REPORT_HEAD, 32'h0);

    $display("regs_tb: report queue one entry");
    push_report(8'h11);
    expect_read(STATUS, 32'h08);
    expect_read(REPORT_HEAD, head_of(8'h11));
    expect_read(REPORT_HEAD, head_of(8'h11));
    write(REPORT_POP, 32'h0);
    expect_read(REPORT_POP, pop_of(8'h11));
    expect_read(REPORT_HEAD, 32'h0);
    expect_read(REPORT_POP, 32'h0);
    expect_read(STATUS, 32'h00);

    $display("regs_tb: report queue full and lost");
    push_report(8'h21);
    push_report(8'h22);
    push_report(8'h23);
    push_report(8'h24);
    expect_read(STATUS, 32'h08);
    push_report(8'h25);
    expect_read(STATUS, 32'h18);
    for (int i = 1; i <= 4; i++) begin
      expect_read(REPORT_HEAD, head_of(8'h20 + 8'(i)));
      expect_read(REPORT_POP, pop_of(8'h20 + 8'(i)));
    end
    expect_read(REPORT_HEAD, 32'h0);
    expect_read(STATUS, 32'h10);
    write(STATUS, 32'h10);
    expect_read(STATUS, 32'h00);

    $display("regs_tb: pop and push in one cycle, full queue");
    push_report(8'h31);
    push_report(8'h32);
    push_report(8'h33);
    push_report(8'h34);
    set_report(8'h35);
    expect_read(REPORT_POP, pop_of(8'h31));
    expect_read(STATUS, 32'h08);
    for (int i = 2; i <= 5; i++) begin
      expect_read(REPORT_HEAD, head_of(8'h30 + 8'(i)));
      expect_read(REPORT_POP, pop_of(8'h30 + 8'(i)));
    end
    expect_read(STATUS, 32'h00);

    $display("regs_tb: pop and push in one cycle, empty queue");
    set_report(8'h41);
    expect_read(REPORT_POP, 32'h0);
    expect_read(REPORT_HEAD, head_of(8'h41));
    expect_read(REPORT_POP, pop_of(8'h41));
    set_report(8'h42);
    expect_read(REPORT_HEAD, 32'h0);
    expect_read(REPORT_HEAD, head_of(8'h42));

    $display("regs_tb: pop and push in one cycle, part-full queue");
    push_report(8'h43);
    set_report(8'h44);
    expect_read(REPORT_POP, pop_of(8'h42));
    expect_read(REPORT_POP, pop_of(8'h43));
    expect_read(REPORT_POP, pop_of(8'h44));
    expect_read(REPORT_POP, 32'h0);

    $display("regs_tb: lost report meets a W1C write");
    for (int i = 0; i < 4; i++) begin
      push_report(8'h50 + 8'(i));
    end
    set_report(8'h5F);
    write(STATUS, 32'h10);
    expect_read(STATUS, 32'h18);
    for (int i = 0; i < 4; i++) begin
      expect_read(REPORT_POP, pop_of(8'h50 + 8'(i)));
    end
    write(STATUS, 32'h10);

    $display("regs_tb: error counters");
    write(ERRORS, 32'h0);
    write(LENGTH_ERRORS, 32'h0);
    pulse(ev_runt, 3);
    pulse(ev_overrun, 5);
    pulse(ev_unmatched, 7);
    pulse(ev_abandoned, 9);
    pulse(ev_length, 11);
    pulse(ev_fragment, 13);
    expect_read(ERRORS, 32'h0907_0503);
    expect_read(LENGTH_ERRORS, 32'd11);
    expect_read(FRAGMENTS, 32'd13);
    write(LENGTH_ERRORS, 32'hFFFF_FFFF);
    expect_read(LENGTH_ERRORS, 32'd0);
    expect_read(ERRORS, 32'h0907_0503);
    expect_read(FRAGMENTS, 32'd13);
    write(ERRORS, 32'h0);
    expect_read(ERRORS, 32'h0);
    expect_read(FRAGMENTS, 32'd13);
    write(FRAGMENTS, 32'hFFFF_FFFF);
    expect_read(FRAGMENTS, 32'd0);

    $display("regs_tb: counters saturate");
    pulse(ev_unmatched, 300);
    pulse(ev_length, 256);
    pulse(ev_fragment, 260);
    expect_read(ERRORS, 32'h00FF_0000);
    expect_read(LENGTH_ERRORS, 32'hFF);
    expect_read(FRAGMENTS, 32'hFF);

    $display("regs_tb: clearing write meets a counted event");
    ev_runt = 1'b1;
    ev_abandoned = 1'b1;
    write(ERRORS, 32'h0);
    expect_read(ERRORS, 32'h0100_0001);
    ev_length = 1'b1;
    write(LENGTH_ERRORS, 32'h0);
    expect_read(LENGTH_ERRORS, 32'h1);
    ev_length = 1'b1;
    write(ERRORS, 32'h0);
    expect_read(LENGTH_ERRORS, 32'h2);
    expect_read(ERRORS, 32'h0);
    ev_fragment = 1'b1;
    write(FRAGMENTS, 32'h0);
    expect_read(FRAGMENTS, 32'h1);
    write(FRAGMENTS, 32'h0);

    $display("regs_tb: BURSTS wraps");
    read(BURSTS, data);
    bursts_before = int'(data);
    report_push = 1'b1;
    repeat (65536 + 3) begin
      @(posedge clk);
    end
    #1;
    report_push = 1'b0;
    expect_read(BURSTS, 32'((bursts_before + 3) % 65536));
    repeat (4) begin
      expect_read(REPORT_POP, pop_of(8'h5F));
    end
    write(STATUS, 32'h10);

    $display("regs_tb: BIST start and result");
    request_pulses = 0;
    write(BIST_START, 32'h1);
    check("request after start", 32'(bist_request), 32'h1);
    idle(1);
    check("request is one cycle", 32'(bist_request), 32'h0);
    write(BIST_START, 32'hFFFF_FFFE);
    expect_read(BIST_START, 32'h0);
    write(BIST_START, 32'hFFFF_FFFF);
    idle(3);
    check("request pulses", 32'(request_pulses), 32'd2);
    bist_fail = 13'h1ABC;
    expect_read(BIST_RESULT, 32'h1ABC);
    bist_fail = 13'h0;

    $display("regs_tb: read data survives rst_n");
    push_report(8'h77);
    pulse(ev_overrun, 2);
    pulse(ev_fragment, 2);
    write(CONTROL, 32'h0);
    write(APP_TIMEOUT, 32'h3);
    read(ID, held);
    #2;
    rst_n = 1'b0;
    idle(4);
    check("read data through reset", access_rdata, held);
    rst_n = 1'b1;
    #1;

    $display("regs_tb: access in the first cycle after rst_n");
    write(WINDOW, 32'h6);
    expect_read(WINDOW, 32'h6);
    write(WINDOW, 32'h2);
    check_reset_values();

    $display("regs_tb: random run against the model");
    model_reset();
    reads = 0;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      access = ($urandom_range(0, 2) == 0);
      access_we = ($urandom_range(0, 2) == 0);
      access_addr = 8'($urandom_range(0, 14));
      if ($urandom_range(0, 15) == 0) begin
        access_addr = 8'($urandom);
      end
      access_wdata = $urandom;
      ev_runt = ($urandom_range(0, 3) == 0);
      ev_overrun = ($urandom_range(0, 3) == 0);
      ev_unmatched = ($urandom_range(0, 2) == 0);
      ev_abandoned = ($urandom_range(0, 5) == 0);
      ev_length = ($urandom_range(0, 3) == 0);
      ev_fragment = ($urandom_range(0, 3) == 0);
      slots_busy = 3'($urandom);
      bist_busy = 1'($urandom);
      bist_done = ($urandom_range(0, 7) == 0);
      bist_refused = ($urandom_range(0, 7) == 0);
      bist_fail = 13'($urandom);
      report_push = ($urandom_range(0, 3) == 0);
      report_burst_tag = 8'($urandom);
      report_carrier_tag = 8'($urandom);
      {report_overrun, report_length, report_abandoned} = 3'($urandom);
      report_phase = 16'($urandom);
      report_residual = 16'($urandom);
      @(posedge clk);
      expected = model_step();
      #1;
      if (access && !access_we) begin
        reads++;
        check($sformatf("random read of %02h in cycle %0d", access_addr, cycle), access_rdata, expected);
      end else if (access) begin
        check("random write data", access_rdata, 32'h0);
        if (access_addr == APP_TIMEOUT) begin
          check($sformatf("app_timeout after a random write in cycle %0d", cycle), 32'(app_timeout), model_timeout);
        end
      end
      if (failed > 20) begin
        break;
      end
    end
    access = 1'b0;
    $display("regs_tb: %0d random reads compared", reads);

    if (failed == 0) begin
      $display("PASS: %0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $display("FAIL: %0d passed, %0d failed", passed, failed);
      $fatal(1, "regs_tb failed");
    end
  end

endmodule
