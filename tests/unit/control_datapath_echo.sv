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
  input  logic        pass_residual,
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

  // APP beats to correlate
  input  logic        corr_valid,
  input  logic [1:0]  corr_slot,
  input  logic [8:0]  corr_beat,
  input  logic        corr_last,

  // results
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        written_valid,
  output logic [1:0]  written_slot,
  output logic        written_last,
  output logic [15:0] written_phase,
  output logic        residual_valid,
  output logic [1:0]  residual_slot,
  output logic [15:0] residual_value,

  // checks seen by the testbench
  output int          read_errors
);

  localparam int READS = 4 / LANES;

  logic [1:0] slot;
  logic [2:0] index;
  logic residual_pass;
  logic [9:0] reads_left;
  logic [9:0] reads_seen;
  int prefetch_count;
  int cycle;
  int subblocks [SLOTS];

  // trajectories and residuals waiting to be echoed
  typedef struct {
    int due;
    int slot;
    int left;
    bit last;
  } writes_t;

  typedef struct {
    int due;
    int slot;
    int value;
  } residual_t;

  writes_t writes [$];
  residual_t residuals [$];

  // words three cycles after the read, LLR three cycles later
  logic [2:0] word_valid;
  logic [7:0] word_beat [3];
  logic [2:0] word_half;
  logic [2:0] word_code;
  logic [2:0] out_valid;
  logic [47:0] out_data [3];

  assign pass_ready = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      slot <= 2'd0;
      index <= 3'd0;
      residual_pass <= 1'b0;
      reads_left <= 10'd0;
      reads_seen <= 10'd0;
      prefetch_count <= 0;
      cycle <= 0;
      written_valid <= 1'b0;
      written_slot <= 2'd0;
      written_last <= 1'b0;
      written_phase <= 16'd0;
      residual_valid <= 1'b0;
      residual_slot <= 2'd0;
      residual_value <= 16'd0;
      read_errors <= 0;
      writes.delete();
      residuals.delete();
    end else begin
      cycle <= cycle + 1;
      written_valid <= 1'b0;
      residual_valid <= 1'b0;

      // start: read_ready follows the prefetch, at once when the phases came early
      if (pass_start) begin
        if (reads_left != 10'd0) begin
          read_errors <= read_errors + 1;
        end
        slot <= pass_slot;
        index <= pass_index;
        residual_pass <= pass_residual;
        subblocks[pass_slot] = (int'(pass_beats) + 3) / 4;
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
          if (index == 3'd0) begin
            writes.push_back('{cycle + TRAJECTORY_DELAY, int'(slot), subblocks[slot], 1'b1});
          end
          if (residual_pass) begin
            residuals.push_back('{cycle + RESULT_DELAY, int'(slot), int'(index)});
          end
        end
      end

      // each sub-block of APP beats gives a phase, and the last one completes the trajectory
      if (corr_valid && (corr_last || int'(corr_beat) % (4 * READS) == 4 * READS - 1)) begin
        writes.push_back('{cycle + TRAJECTORY_DELAY, int'(corr_slot), 1, corr_last});
      end

      // echo one phase write a cycle, in order
      if (writes.size() > 0 && writes[0].due <= cycle) begin
        written_valid <= 1'b1;
        written_slot <= 2'(writes[0].slot);
        written_last <= writes[0].left == 1 && writes[0].last;
        written_phase <= {8'hA5, 6'd0, 2'(writes[0].slot)};
        writes[0].left = writes[0].left - 1;
        if (writes[0].left == 0) begin
          void'(writes.pop_front());
        end
      end
      if (residuals.size() > 0 && residuals[0].due <= cycle) begin
        residual_valid <= 1'b1;
        residual_slot <= 2'(residuals[0].slot);
        residual_value <= 16'(residuals[0].value);
        void'(residuals.pop_front());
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
      out_valid <= {out_valid[1:0], word_valid[2] && word_code[2]};
    end
  end

  always_ff @(posedge clk) begin
    word_beat[0] <= rd_beat;
    word_beat[1] <= word_beat[0];
    word_beat[2] <= word_beat[1];
    out_data[0] <= {sym_word0[15:0], soft_word0[15:0], sym_word1[3:0], 3'd0, word_half[2], word_beat[2]};
    out_data[1] <= out_data[0];
    out_data[2] <= out_data[1];
  end

  assign llr_valid = out_valid[2];
  assign llr_data = out_data[2];

  logic unused;
  assign unused = ^{pass_half_window, llr_shift, sym_word0[31:16], sym_word1[31:4], soft_word0[31:16], soft_word1};

endmodule
