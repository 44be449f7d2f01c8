module ingress_assembler
  import iquitos_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         dist_valid,
  input  logic         dist_kind,
  input  logic [1:0]   dist_stream,
  input  logic         dist_error,
  input  logic [63:0]  dist_data,

  input  logic [3:0]   restart,

  output logic         line_write,
  output logic         line_burst_start,
  output logic         line_burst_end,
  output logic         line_discard,
  output logic [4:0]   line_word_index,
  output logic [1:0]   word_stream,
  output logic [127:0] pack_data,

  output logic         start_write,
  output logic         start_discard,

  output logic [3:0]   stream_error,
  output logic [3:0]   flush
);

  logic        valid_q;
  logic        kind_q;
  logic [1:0]  stream_q;
  logic        error_q;
  logic [63:0] data_q;

  logic [5:0]  line_count;
  logic        line_word;
  logic        start_word;
  logic        word_bad;
  logic [3:0]  error_next;

  logic        low_enable;
  logic        high_enable;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] pack_low;
  logic [63:0] pack_high;

  // port registers, without reset so that a word in the first cycle out of reset is kept
  always_ff @(posedge clk) begin
    valid_q <= dist_valid;
    kind_q <= dist_kind;
    stream_q <= dist_stream;
    error_q <= dist_error;
    data_q <= dist_data;
  end

  assign line_word = reset_n & valid_q & (kind_q == KIND_LINE);
  assign start_word = reset_n & valid_q & (kind_q == KIND_START);
  assign word_bad = error_q | stream_error[stream_q];
  assign word_stream = stream_q;

  // a line burst of 64 words fills one segment in pairs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_count <= 6'd0;
    end else if (line_word) begin
      line_count <= line_count + 6'd1;
    end
  end

  assign line_write = line_word & line_count[0];
  assign line_burst_start = line_word & (line_count == 6'd0);
  assign line_burst_end = line_word & (line_count == 6'd63);
  assign line_discard = word_bad;
  assign line_word_index = line_count[5:1];

  assign start_write = start_word & !word_bad;
  assign start_discard = start_word & word_bad;

  // pack register, also the write data of both SRAM kinds
  assign low_enable = start_word | (line_word & !line_count[0]);
  assign high_enable = line_word & line_count[0];

  clock_gate u_low_gate (
    .clk(clk),
    .enable(low_enable),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk(clk),
    .enable(high_enable),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    pack_low <= data_q;
  end

  always_ff @(posedge high_clk) begin
    pack_high <= data_q;
  end

  assign pack_data = {pack_high, pack_low};

  // stream errors and flushes
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      error_next[s] = stream_error[s];
      if (restart[s]) begin
        error_next[s] = 1'b0;
      end
      if (reset_n && valid_q && error_q && stream_q == 2'(s)) begin
        error_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_error <= 4'd0;
      flush <= 4'd0;
    end else begin
      stream_error <= error_next;
      flush <= (error_next & ~stream_error) | restart;
    end
  end

endmodule
