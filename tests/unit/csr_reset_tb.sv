// Register port reset arrival testbench

`timescale 1ns/1ps

module csr_reset_tb;

  localparam int ELEMENTS = `ELEMENTS;
  localparam int REGISTERS = 11;
  localparam int MAX_SWEPT = 12;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_WINDOW      = 8'h02;
  localparam logic [7:0] ADDR_PASSES      = 8'h03;
  localparam logic [7:0] ADDR_LLR_SHIFT   = 8'h04;
  localparam logic [7:0] ADDR_ERRORS      = 8'h09;
  localparam logic [7:0] ADDR_APP_TIMEOUT = 8'h0E;

  // PASSES before and after rst_n, differing in every bit that it holds
  localparam logic [31:0] PASSES_SET   = 32'h3;
  localparam logic [31:0] PASSES_RESET = 32'h4;

  localparam int CSR_RESET = 0;
  localparam int CORE_RESET_WRITE = 1;
  localparam int CORE_RESET_READ = 2;

  // ports
  logic        clk = 1'b0;
  logic        csr_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csr_rst_n = 1'b0;

  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [7:0]  csr_addr = 8'h0;
  logic [31:0] csr_wdata = 32'h0;
  wire         csr_ack;
  wire [31:0]  csr_rdata;

  wire         s_axis_sym_tready;
  wire [47:0]  m_axis_llr_tdata;
  wire [12:0]  m_axis_llr_tuser;
  wire         m_axis_llr_tvalid;
  wire         m_axis_llr_tlast;
  wire         s_axis_app_tready;
  wire [8:0]   scan_out;

  logic [ELEMENTS-1:0] skew_hold = '0;
  wire  [ELEMENTS-1:0] skew_state;

  bpe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_sym_tdata  (64'h0),
    .s_axis_sym_tuser  (17'h0),
    .s_axis_sym_tvalid (1'b0),
    .s_axis_sym_tready (s_axis_sym_tready),
    .s_axis_sym_tlast  (1'b0),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (1'b1),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .s_axis_app_tdata  (48'h0),
    .s_axis_app_tuser  (13'h0),
    .s_axis_app_tvalid (1'b0),
    .s_axis_app_tready (s_axis_app_tready),
    .s_axis_app_tlast  (1'b0),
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
    .scan_in           (9'h0),
    .scan_out          (scan_out),
    .skew_hold         (skew_hold),
    .skew_state        (skew_state)
  );

  // Place clk edges 1.25 ns off every csr_clk edge, so the hold window around
  // a clk edge never contains a csr_clk edge.
  always #20 csr_clk = !csr_clk;

  initial begin
    #1.25;
    forever #3.75 clk = !clk;
  end

  integer csr_cycles = 0;
  always @(posedge csr_clk) csr_cycles <= csr_cycles + 1;

  // element names from the netlist rewrite
  reg [8*160-1:0] element_name [0:ELEMENTS-1];

  task automatic load_names(input string path);
    integer file;
    integer count;
    integer code;
    reg [8*160-1:0] line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open the element list %0s", path);
      $finish;
    end
    count = 0;
    while (!$feof(file) && count < ELEMENTS) begin
      line = 0;
      code = $fgets(line, file);
      if (code > 0) begin
        element_name[count] = line >> 8;
        count = count + 1;
      end
    end
    $fclose(file);
  endtask

  // host side of the register port
  logic [7:0]  register_addr [0:REGISTERS-1];
  logic [31:0] register_before [0:REGISTERS-1];
  logic [31:0] register_after [0:REGISTERS-1];
  integer      failures = 0;
  integer      print_limit = 40;

  // print the first failures in full, count the rest
  task automatic report(input string message);
    if (failures < print_limit) begin
      $display("FAIL: %0s", message);
    end
    failures = failures + 1;
  endtask

  task automatic csr_edge(input integer count);
    repeat (count) @(posedge csr_clk);
    #2;
  endtask

  task automatic raise(input logic we, input logic [7:0] addr, input logic [31:0] data);
    csr_we = we;
    csr_addr = addr;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  task automatic finish(output logic [31:0] data, output logic acked);
    integer waited;
    acked = 1'b0;
    waited = 0;
    while (!acked && waited < 100) begin
      csr_edge(1);
      acked = csr_ack;
      waited = waited + 1;
    end
    data = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack && waited < 100) begin
      csr_edge(1);
      waited = waited + 1;
    end
  endtask

  task automatic csr_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    logic acked;
    raise(1'b1, addr, data);
    finish(ignored, acked);
    if (!acked) begin
      $display("FAIL: write to %02h not acknowledged (Register port)", addr);
      failures = failures + 1;
    end
  endtask

  task automatic csr_read(input logic [7:0] addr, output logic [31:0] data);
    logic acked;
    raise(1'b0, addr, 32'h0);
    finish(data, acked);
    if (!acked) begin
      $display("FAIL: read of %02h not acknowledged (Register port)", addr);
      failures = failures + 1;
    end
  endtask

  // start from both resets with distinctive settings
  task automatic setup(input integer kind);
    logic [31:0] ignored;
    skew_hold = '0;
    csr_req = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    csr_edge(5);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    csr_edge(5);
    csr_write(ADDR_WINDOW, 32'h5);
    csr_write(ADDR_PASSES, PASSES_SET);
    csr_write(ADDR_LLR_SHIFT, 32'hB);
    csr_write(ADDR_APP_TIMEOUT, 32'h13);
    if (kind == CORE_RESET_READ) begin
      csr_read(ADDR_ID, ignored);
    end else begin
      csr_read(ADDR_ERRORS, ignored);
    end
  endtask

  // A trial asserts the reset pin 0.3 ns before the chosen clk edge. Every
  // element held in late sees the change only 0.5 ns after that edge.
  logic [ELEMENTS-1:0] state_before;
  logic [ELEMENTS-1:0] state_ahead;
  logic [ELEMENTS-1:0] state_at_edge;
  logic [31:0]         outcome;
  logic                outcome_acked;
  logic [REGISTERS*32:0] result;

  task automatic trial(input integer kind, input logic we, input logic [7:0] addr, input logic [31:0] data,
                       input integer edge_number, input logic [ELEMENTS-1:0] late);
    integer index;
    setup(kind);

    // The clocks repeat their phase every three csr_clk cycles. Raise the
    // request at the same phase every time, so an edge number names the same
    // clk edge of the access in every trial.
    @(posedge csr_clk);
    while (csr_cycles % 3 != 0) begin
      @(posedge csr_clk);
    end
    #2;
    raise(we, addr, data);

    // land the reset on the chosen clk edge
    repeat (edge_number + 1) @(posedge clk);
    #6.5;
    state_before = skew_state;
    skew_hold = late;
    #0.7;
    if (kind == CSR_RESET) begin
      csr_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    #0.2;
    state_ahead = skew_state;
    @(posedge clk);
    #0.4;
    state_at_edge = skew_state;
    #0.1;
    skew_hold = '0;

    // let the reset run its minimum length, then finish the access
    if (kind == CSR_RESET) begin
      @(posedge csr_clk);
      #2;
      csr_req = 1'b0;
      csr_edge(4);
      csr_rst_n = 1'b1;
      csr_edge(8);
      read_registers();
      result = '0;
      for (index = 0; index < REGISTERS; index = index + 1) begin
        result[index*32 +: 32] = register_after[index];
      end
    end else begin
      repeat (6) @(posedge clk);
      #1;
      rst_n = 1'b1;
      finish(outcome, outcome_acked);
      if (kind == CORE_RESET_WRITE) begin
        csr_edge(2);
        csr_read(ADDR_CONTROL, outcome);
      end
      result = {outcome_acked, outcome};
    end
  endtask

  task automatic read_registers();
    logic [31:0] value;
    integer index;
    for (index = 0; index < REGISTERS; index = index + 1) begin
      csr_read(register_addr[index], value);
      register_after[index] = value;
    end
  endtask

  task automatic keep_registers();
    integer index;
    for (index = 0; index < REGISTERS; index = index + 1) begin
      register_before[index] = register_after[index];
    end
    $display("csr_reset_tb: registers before the reset: CONTROL %08h WINDOW %08h PASSES %08h LLR_SHIFT %08h APP_TIMEOUT %08h",
             register_before[1], register_before[2], register_before[3], register_before[4], register_before[10]);
  endtask

  // check the register file after csr_rst_n
  task automatic judge_registers(input logic [7:0] addr, input logic [31:0] data, input string what);
    integer index;
    for (index = 0; index < REGISTERS; index = index + 1) begin
      if (register_after[index] !== register_before[index]
          && !(register_addr[index] == addr && register_after[index] === written_value(addr, data))) begin
        report($sformatf("%0s: register %02h holds %08h, before %08h (Resets: csr_rst_n keeps the registers, and only the access in flight may be lost)",
                         what, register_addr[index], register_after[index], register_before[index]));
      end
    end
  endtask

  function automatic logic [31:0] written_value(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_ERRORS: written_value = 32'h0;
      ADDR_APP_TIMEOUT: written_value = data & 32'h1F;
      ADDR_LLR_SHIFT: written_value = data & 32'hF;
      ADDR_WINDOW: written_value = data & 32'h7;
      default: written_value = data;
    endcase
  endfunction

  // check an access cut by rst_n against the reset landing wholly before or after the edge
  task automatic judge_core(input integer kind, input logic [31:0] early, input logic [31:0] late,
                            input string what);
    if (!outcome_acked) begin
      report($sformatf("%0s: no acknowledge after rst_n (Resets: an access that reaches the clk side during rst_n waits and is performed once afterwards)",
                       what));
    end else if (kind == CORE_RESET_WRITE && outcome !== early && outcome !== late) begin
      report($sformatf("%0s: CONTROL reads %08h after the write of 0, expected %08h or %08h (Resets: an access that reaches the clk side during rst_n waits and is performed once afterwards)",
                       what, outcome, early, late));
    end else if (kind == CORE_RESET_READ && outcome !== PASSES_SET && outcome !== PASSES_RESET) begin
      report($sformatf("%0s: read of PASSES returned %08h, expected %08h from before the reset or %08h from after it (Resets: an access that reaches the clk side during rst_n waits and is performed once afterwards)",
                       what, outcome, PASSES_SET, PASSES_RESET));
    end
  endtask

  task automatic judge(input integer kind, input logic [7:0] addr, input logic [31:0] data,
                       input logic [31:0] early, input logic [31:0] late, input string what);
    if (kind == CSR_RESET) begin
      judge_registers(addr, data, what);
    end else begin
      judge_core(kind, early, late, what);
    end
  endtask

  function automatic string element_list(input logic [ELEMENTS-1:0] chosen);
    string text;
    integer index;
    text = "";
    for (index = 0; index < ELEMENTS; index = index + 1) begin
      if (chosen[index]) begin
        text = {text, " ", $sformatf("%0s", element_name[index])};
      end
    end
    return text;
  endfunction

  // sweep every edge of one access and every arrival order of the elements that matter
  integer perturbed_total;
  integer edges = 48;

  task automatic sweep(input integer kind, input logic we, input logic [7:0] addr, input logic [31:0] data,
                       input string title);
    logic [ELEMENTS-1:0] all_late;
    logic [ELEMENTS-1:0] late;
    logic [REGISTERS*32:0] result_early;
    logic [REGISTERS*32:0] result_late;
    logic [ELEMENTS-1:0] before_early;
    logic [ELEMENTS-1:0] ahead_early;
    logic [ELEMENTS-1:0] edge_early;
    logic [ELEMENTS-1:0] edge_late;
    logic [ELEMENTS-1:0] candidates;
    logic [ELEMENTS-1:0] relevant;
    logic [31:0]         outcome_early;
    logic [31:0]         outcome_late;
    integer              chosen [0:MAX_SWEPT-1];
    integer              count;
    integer              edge_number;
    integer              index;
    integer              combination;
    integer              bit_index;
    integer              runs;
    integer              start_failures;
    string               what;

    $display("csr_reset_tb: %0s", title);
    all_late = '1;
    runs = 0;
    start_failures = failures;
    for (edge_number = 0; edge_number < edges; edge_number = edge_number + 1) begin
      // references with the reset landing wholly before and wholly after the edge
      trial(kind, we, addr, data, edge_number, '0);
      result_early = result;
      before_early = state_before;
      ahead_early = state_ahead;
      edge_early = state_at_edge;
      outcome_early = outcome;
      judge(kind, addr, data, outcome_early, outcome_early,
            $sformatf("%0s, edge %0d, reset wholly before the edge", title, edge_number));
      trial(kind, we, addr, data, edge_number, all_late);
      result_late = result;
      edge_late = state_at_edge;
      outcome_late = outcome;
      judge(kind, addr, data, outcome_late, outcome_late,
            $sformatf("%0s, edge %0d, reset wholly after the edge", title, edge_number));
      runs = runs + 2;

      // Perturb each element that the reset clears ahead of the edge or that
      // takes another value at it, alone against each reference. Those that
      // move the result are then swept in every mix.
      candidates = (before_early ^ ahead_early) | (edge_early ^ edge_late);
      perturbed_total = perturbed_total + $countones(candidates);
      relevant = '0;
      for (index = 0; index < ELEMENTS; index = index + 1) begin
        if (candidates[index]) begin
          late = '0;
          late[index] = 1'b1;
          what = $sformatf("%0s, edge %0d, late:%0s", title, edge_number, element_list(late));
          trial(kind, we, addr, data, edge_number, late);
          judge(kind, addr, data, outcome_early, outcome_late, what);
          if (result !== result_early) begin
            relevant[index] = 1'b1;
          end
          what = $sformatf("%0s, edge %0d, early:%0s", title, edge_number, element_list(late));
          trial(kind, we, addr, data, edge_number, ~late);
          judge(kind, addr, data, outcome_early, outcome_late, what);
          if (result !== result_late) begin
            relevant[index] = 1'b1;
          end
          runs = runs + 2;
        end
      end

      count = $countones(relevant);
      if (count > MAX_SWEPT) begin
        report($sformatf("%0s, edge %0d: %0d elements to sweep, more than %0d:%0s",
                         title, edge_number, count, MAX_SWEPT, element_list(relevant)));
        continue;
      end
      if (count > 0) begin
        $display("csr_reset_tb: %0s, edge %0d: %0d of %0d perturbed elements move the outcome, sweeping %0d mixes:%0s",
                 title, edge_number, count, $countones(candidates), (1 << count) - 2, element_list(relevant));
      end else begin
        $display("csr_reset_tb: %0s, edge %0d: none of %0d perturbed elements moves the outcome",
                 title, edge_number, $countones(candidates));
      end
      $fflush();
      count = 0;
      for (index = 0; index < ELEMENTS; index = index + 1) begin
        if (relevant[index]) begin
          chosen[count] = index;
          count = count + 1;
        end
      end

      // every mix of early and late arrival among them
      for (combination = 1; combination < (1 << count) - 1; combination = combination + 1) begin
        late = '0;
        for (bit_index = 0; bit_index < count; bit_index = bit_index + 1) begin
          late[chosen[bit_index]] = combination[bit_index];
        end
        what = $sformatf("%0s, edge %0d, late:%0s", title, edge_number, element_list(late));
        trial(kind, we, addr, data, edge_number, late);
        judge(kind, addr, data, outcome_early, outcome_late, what);
        runs = runs + 1;
      end
    end
    $display("csr_reset_tb: %0s: %0d trials, %0d failures", title, runs, failures - start_failures);
  endtask

  integer replay_edge;
  integer replay_element;
  integer replay_kind = CORE_RESET_WRITE;
  logic [ELEMENTS-1:0] replay_late;

  initial begin
    string path;
    integer index;

    if (!$value$plusargs("elements=%s", path)) begin
      path = "elements.txt";
    end
    load_names(path);
    void'($value$plusargs("edges=%d", edges));
    void'($value$plusargs("print_limit=%d", print_limit));
    $display("csr_reset_tb: %0d storage elements with their own reset arrival", ELEMENTS);

    register_addr[0] = ADDR_ID;
    register_addr[1] = ADDR_CONTROL;
    register_addr[2] = ADDR_WINDOW;
    register_addr[3] = ADDR_PASSES;
    register_addr[4] = ADDR_LLR_SHIFT;
    register_addr[5] = 8'h05;
    register_addr[6] = 8'h08;
    register_addr[7] = ADDR_ERRORS;
    register_addr[8] = 8'h0A;
    register_addr[9] = 8'h0D;
    register_addr[10] = ADDR_APP_TIMEOUT;

    // registers as the settings leave them
    setup(CSR_RESET);
    read_registers();
    keep_registers();
    if (register_before[1] !== 32'h1 || register_before[2] !== 32'h5 || register_before[10] !== 32'h13) begin
      $display("FAIL: settings did not read back (CONTROL %08h WINDOW %08h APP_TIMEOUT %08h)",
               register_before[1], register_before[2], register_before[10]);
      failures = failures + 1;
    end

    // replay one trial of a failure when asked
    if ($value$plusargs("replay_edge=%d", replay_edge)) begin
      replay_late = '0;
      if ($value$plusargs("replay_element=%d", replay_element)) begin
        replay_late[replay_element] = 1'b1;
      end
      void'($value$plusargs("replay_kind=%d", replay_kind));
      trial(replay_kind, replay_kind != CORE_RESET_READ, replay_kind == CSR_RESET ? ADDR_ERRORS
            : replay_kind == CORE_RESET_WRITE ? ADDR_CONTROL : ADDR_PASSES, 32'h0, replay_edge, replay_late);
      $display("csr_reset_tb: replay of kind %0d, edge %0d, late:%0s: result %0h",
               replay_kind, replay_edge, element_list(replay_late), result);
      $finish;
    end

    perturbed_total = 0;
    sweep(CSR_RESET, 1'b1, ADDR_ERRORS, 32'h0, "csr_rst_n during a write of 0 to ERRORS");
    sweep(CSR_RESET, 1'b1, ADDR_APP_TIMEOUT, 32'h0C, "csr_rst_n during a write of 0C to APP_TIMEOUT");
    if (perturbed_total == 0) begin
      $display("FAIL: csr_rst_n reached no storage element whose arrival order could be swept");
      failures = failures + 1;
    end

    perturbed_total = 0;
    sweep(CORE_RESET_WRITE, 1'b1, ADDR_CONTROL, 32'h0, "rst_n during a write of 0 to CONTROL");
    sweep(CORE_RESET_READ, 1'b0, ADDR_PASSES, 32'h0, "rst_n during a read of PASSES after a read of ID");
    if (perturbed_total == 0) begin
      $display("FAIL: rst_n reached no storage element whose arrival order could be swept");
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("PASS: csr_reset_tb");
    end else begin
      $display("FAIL: csr_reset_tb, %0d failures", failures);
    end
    $finish;
  end

endmodule
