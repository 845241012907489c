// Echo datapath for the control unit test

module control_datapath_echo
  import bpe_pkg::*;
#(
  parameter int PREFETCH = 0,
  parameter int TRAJECTORY_DELAY = 12,
  parameter int RESULT_DELAY = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // passes
  input  logic        pass_start,
  input  logic [1:0]  pass_slot,
  input  logic [2:0]  pass_index,
  input  logic        pass_update,
  input  logic        pass_final,
  input  logic [8:0]  pass_beats,
  input  logic [2:0]  pass_half_window,
  input  logic [3:0]  llr_shift,
  output logic        pass_ready,
  output logic        read_ready,

  // reads and bank words
  input  logic        rd_valid,
  input  logic [7:0]  rd_beat,
  input  logic        rd_half,
  input  logic [31:0] sym_word0,
  input  logic [31:0] sym_word1,
  input  logic [31:0] soft_word0,
  input  logic [31:0] soft_word1,

  // results
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        trajectory_done,
  output logic [1:0]  trajectory_slot,
  output logic        report_valid,
  output logic [1:0]  report_slot,
  output logic [15:0] report_phase,
  output logic [15:0] report_residual,

  // checks seen by the testbench
  output int          read_errors
);

  localparam int READS = 4 / LANES;

  logic [1:0] slot;
  logic [2:0] index;
  logic update;
  logic final_pass;
  logic [9:0] reads_left;
  logic [9:0] reads_seen;
  int prefetch_count;
  int trajectory_count;
  int result_count;
  logic [1:0] trajectory_pending_slot;
  logic [1:0] result_pending_slot;
  logic [2:0] result_pending_index;

  // words three cycles after the read, LLR four cycles later
  logic [2:0] word_valid;
  logic [7:0] word_beat [3];
  logic [2:0] word_half;
  logic [2:0] word_code;
  logic [3:0] out_valid;
  logic [47:0] out_data [4];

  assign pass_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      slot <= 2'd0;
      index <= 3'd0;
      update <= 1'b0;
      final_pass <= 1'b0;
      reads_left <= 10'd0;
      reads_seen <= 10'd0;
      prefetch_count <= 0;
      trajectory_count <= 0;
      result_count <= 0;
      trajectory_done <= 1'b0;
      trajectory_slot <= 2'd0;
      trajectory_pending_slot <= 2'd0;
      report_valid <= 1'b0;
      report_slot <= 2'd0;
      report_phase <= 16'd0;
      report_residual <= 16'd0;
      result_pending_slot <= 2'd0;
      result_pending_index <= 3'd0;
      read_errors <= 0;
    end else begin
      trajectory_done <= 1'b0;
      report_valid <= 1'b0;

      // start: read_ready follows the prefetch, at once when the phases came early
      if (pass_start) begin
        if (reads_left != 10'd0) begin
          read_errors <= read_errors + 1;
        end
        slot <= pass_slot;
        index <= pass_index;
        update <= pass_update;
        final_pass <= pass_final;
        reads_left <= 10'(pass_beats) * 10'(READS);
        reads_seen <= 10'd0;
        read_ready <= (PREFETCH == 0);
        prefetch_count <= PREFETCH;
      end else if (prefetch_count > 1) begin
        prefetch_count <= prefetch_count - 1;
      end else if (prefetch_count == 1) begin
        prefetch_count <= 0;
        read_ready <= 1'b1;
      end

      // reads must follow the beat order of the pass
      if (rd_valid) begin
        if (reads_left == 10'd0 || !read_ready) begin
          read_errors <= read_errors + 1;
        end
        if (rd_beat != 8'(reads_seen / 10'(READS)) || rd_half != ((READS == 2) && reads_seen[0])) begin
          read_errors <= read_errors + 1;
        end
        reads_left <= reads_left - 10'd1;
        reads_seen <= reads_seen + 10'd1;
        if (reads_left == 10'd1) begin
          if (index == 3'd0 || update) begin
            trajectory_count <= TRAJECTORY_DELAY;
            trajectory_pending_slot <= slot;
          end
          if (final_pass) begin
            result_count <= RESULT_DELAY;
            result_pending_slot <= slot;
            result_pending_index <= index;
          end
        end
      end

      // trajectory and result pulses
      if (trajectory_count > 1) begin
        trajectory_count <= trajectory_count - 1;
      end else if (trajectory_count == 1) begin
        trajectory_count <= 0;
        trajectory_done <= 1'b1;
        trajectory_slot <= trajectory_pending_slot;
      end
      if (result_count > 1) begin
        result_count <= result_count - 1;
      end else if (result_count == 1) begin
        result_count <= 0;
        report_valid <= 1'b1;
        report_slot <= result_pending_slot;
        report_phase <= {8'hA5, 6'd0, result_pending_slot};
        report_residual <= {13'd0, result_pending_index};
      end
    end
  end

  // bank words arrive three cycles after rd_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_half <= '0;
      word_code <= '0;
      out_valid <= '0;
    end else begin
      word_valid <= {word_valid[1:0], rd_valid};
      word_half <= {word_half[1:0], rd_half};
      word_code <= {word_code[1:0], index != 3'd0};
      out_valid <= {out_valid[2:0], word_valid[2] && word_code[2]};
    end
  end

  always_ff @(posedge clk) begin
    word_beat[0] <= rd_beat;
    word_beat[1] <= word_beat[0];
    word_beat[2] <= word_beat[1];
    out_data[0] <= {sym_word0[15:0], soft_word0[15:0], sym_word1[3:0], 3'd0, word_half[2], word_beat[2]};
    out_data[1] <= out_data[0];
    out_data[2] <= out_data[1];
    out_data[3] <= out_data[2];
  end

  assign llr_valid = out_valid[3];
  assign llr_data = out_data[3];

  logic unused;
  assign unused = ^{pass_half_window, llr_shift, sym_word0[31:16], sym_word1[31:4], soft_word0[31:16], soft_word1};

endmodule
