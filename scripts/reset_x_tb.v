// Four-state reset testbench

`timescale 1ns/10ps

module reset_x_tb;

  localparam integer BLOCK_ID = 32'h42504531;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer LLR_TIMEOUT = 6000;

  reg clk = 1'b0;
  reg csr_clk = 1'b0;
  reg rst_n = 1'b0;
  reg csr_rst_n = 1'b0;

  reg [63:0] sym_tdata = 64'd0;
  reg [31:0] sym_tuser = 32'd0;
  reg sym_tvalid = 1'b0;
  reg sym_tlast = 1'b0;
  reg csr_req = 1'b0;
  reg csr_we = 1'b0;
  reg [7:0] csr_addr = 8'd0;
  reg [31:0] csr_wdata = 32'd0;

  // The ports are read through the instance, so that the bench fits any width of TUSER.
  bpe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_sym_tdata  (sym_tdata),
    .s_axis_sym_tuser  (sym_tuser),
    .s_axis_sym_tvalid (sym_tvalid),
    .s_axis_sym_tready (),
    .s_axis_sym_tlast  (sym_tlast),
    .m_axis_llr_tdata  (),
    .m_axis_llr_tuser  (),
    .m_axis_llr_tvalid (),
    .m_axis_llr_tready (1'b1),
    .m_axis_llr_tlast  (),
    .s_axis_app_tdata  (48'd0),
    .s_axis_app_tuser  (32'd0),
    .s_axis_app_tvalid (1'b0),
    .s_axis_app_tready (),
    .s_axis_app_tlast  (1'b0),
    .csr_clk           (csr_clk),
    .csr_rst_n         (csr_rst_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (),
    .csr_rdata         (),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (9'd0),
    .scan_out          ()
  );

  // clocks at 133 MHz and 25 MHz
  always #3.75 clk = !clk;
  always #20 csr_clk = !csr_clk;

  reg checking = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  integer llr_beats = 0;
  integer llr_lasts = 0;
  integer acks = 0;
  integer wrong = 0;

  // Count an unknown output, and show the first few.
  integer unknown_count [0:7];
  integer index;
  integer bit_index;
  reg [63:0] scan_out_unknown = 64'd0;
  initial for (index = 0; index < 8; index = index + 1) unknown_count[index] = 0;

`define CHECK_KNOWN(port, slot) \
  if (^dut.port === 1'bx) begin \
    unknown = unknown + 1; \
    unknown_count[slot] = unknown_count[slot] + 1; \
    if (unknown <= 20) $display("reset_x_tb: %t: %0s is %b", $time, `"port`", dut.port); \
  end

  // core-clock outputs, sampled before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      `CHECK_KNOWN(s_axis_sym_tready, 0)
      `CHECK_KNOWN(s_axis_app_tready, 1)
      `CHECK_KNOWN(m_axis_llr_tvalid, 2)
      `CHECK_KNOWN(scan_out, 3)
      for (bit_index = 0; bit_index < $bits(dut.scan_out); bit_index = bit_index + 1)
        if (dut.scan_out[bit_index] === 1'bx) scan_out_unknown[bit_index] = 1'b1;
      if (dut.m_axis_llr_tvalid === 1'b1) begin
        llr_beats = llr_beats + 1;
        `CHECK_KNOWN(m_axis_llr_tlast, 4)
        `CHECK_KNOWN(m_axis_llr_tuser, 5)
        if (dut.m_axis_llr_tlast === 1'b1) llr_lasts = llr_lasts + 1;
      end
    end
  end

  // register-port outputs
  always @(negedge csr_clk) begin
    if (checking) begin
      samples = samples + 1;
      `CHECK_KNOWN(csr_ack, 6)
      if (dut.csr_ack === 1'b1) begin
        acks = acks + 1;
        `CHECK_KNOWN(csr_rdata, 7)
      end
    end
  end

  // Read one register over the four-phase handshake.
  task read_register(input [7:0] address, output [31:0] value);
    integer waited;
    begin
      @(posedge csr_clk);
      csr_addr <= address;
      csr_we <= 1'b0;
      csr_req <= 1'b1;
      waited = 0;
      while (dut.csr_ack !== 1'b1 && waited < 100) begin
        @(posedge csr_clk);
        waited = waited + 1;
      end
      value = dut.csr_rdata;
      csr_req <= 1'b0;
      waited = 0;
      while (dut.csr_ack !== 1'b0 && waited < 100) begin
        @(posedge csr_clk);
        waited = waited + 1;
      end
    end
  endtask

  integer beat;
  integer waited;
  reg [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset_x_tb: both resets asserted with every input known");
    #200;
    @(negedge clk) rst_n = 1'b1;
    @(negedge csr_clk) csr_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge csr_clk);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("reset_x_tb: resets released, checking the control outputs from %0t", $time);

    // register port
    read_register(8'h00, value);
    $display("reset_x_tb: ID reads %h", value);
    if (value !== BLOCK_ID) begin
      $display("reset_x_tb: ID should read %h", BLOCK_ID);
      wrong = wrong + 1;
    end

    // One burst of four beats, the shortest, so that a code-aided pass sends LLR beats. FIRST (bit 16)
    // marks its first beat, since the writer drops beats outside a burst without it.
    $display("reset_x_tb: sending a burst of 4 beats");
    for (beat = 0; beat < 4; beat = beat + 1) begin
      @(posedge clk);
      sym_tdata <= {16{4'h5 + beat[3:0]}};
      sym_tuser <= (beat == 0) ? 32'h0001_2A17 : 32'h0000_2A17;
      sym_tvalid <= 1'b1;
      sym_tlast <= (beat == 3);
      @(negedge clk);
      waited = 0;
      while (dut.s_axis_sym_tready !== 1'b1 && waited < 1000) begin
        @(negedge clk);
        waited = waited + 1;
      end
    end
    @(posedge clk);
    sym_tvalid <= 1'b0;
    sym_tlast <= 1'b0;

    // wait for the first code-aided pass to close
    waited = 0;
    while (llr_lasts == 0 && waited < LLR_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (200) @(posedge clk);
    read_register(8'h05, value);
    $display("reset_x_tb: STATUS reads %h", value);

    checking = 1'b0;
    $display("reset_x_tb: %0d samples, %0d LLR beats, %0d with TLAST, %0d acknowledges, %0d unknown",
             samples, llr_beats, llr_lasts, acks, unknown);
    if (unknown_count[0]) $display("reset_x_tb: s_axis_sym_tready unknown in %0d samples", unknown_count[0]);
    if (unknown_count[1]) $display("reset_x_tb: s_axis_app_tready unknown in %0d samples", unknown_count[1]);
    if (unknown_count[2]) $display("reset_x_tb: m_axis_llr_tvalid unknown in %0d samples", unknown_count[2]);
    if (unknown_count[3]) begin
      $display("reset_x_tb: scan_out unknown in %0d samples", unknown_count[3]);
      for (bit_index = 0; bit_index < $bits(dut.scan_out); bit_index = bit_index + 1)
        if (scan_out_unknown[bit_index]) $display("reset_x_tb: scan_out[%0d] unknown at least once", bit_index);
    end
    if (unknown_count[4]) $display("reset_x_tb: m_axis_llr_tlast unknown in %0d valid beats", unknown_count[4]);
    if (unknown_count[5]) $display("reset_x_tb: m_axis_llr_tuser unknown in %0d valid beats", unknown_count[5]);
    if (unknown_count[6]) $display("reset_x_tb: csr_ack unknown in %0d samples", unknown_count[6]);
    if (unknown_count[7]) $display("reset_x_tb: csr_rdata unknown in %0d acknowledges", unknown_count[7]);
    if (unknown != 0 || wrong != 0)
      $display("reset_x_tb: FAIL: %0d unknown control outputs, %0d wrong reads", unknown, wrong);
    else if (llr_lasts == 0)
      $display("reset_x_tb: FAIL: no LLR beat with TLAST, so TUSER and TLAST went unchecked");
    else if (acks == 0)
      $display("reset_x_tb: FAIL: no acknowledge, so csr_rdata went unchecked");
    else
      $display("reset_x_tb: PASS");
    $finish;
  end

endmodule
