module read_crossbar
  import iquitos_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  input  logic [3:0]          read_valid,
  input  logic [3:0]          read_bank,
  input  logic [3:0][7:0]     read_tag,

  input  logic [7:0][127:0]   bank_rdata,

  output logic [3:0]          word_valid,
  output logic [3:0][7:0]     word_tag,
  output logic [3:0][127:0]   word,
  output logic [3:0][8:0]     word_half_size
);

  logic [3:0]        access_valid;
  logic [3:0]        access_bank;
  logic [3:0][7:0]   access_tag;
  logic [3:0]        capture_clk;

  // tags follow each stream's read through the macro cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= '0;
      word_valid <= '0;
    end else begin
      access_valid <= read_valid;
      word_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_bank;
    access_tag <= read_tag;
    word_tag <= access_tag;
  end

  // Banks 2s and 2s + 1 hold stream s and face each other across one pin channel, so the
  // stream's register takes one of the two outputs there, only after a read.
  for (genvar s = 0; s < 4; s++) begin : g_stream
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(access_valid[s]),
      .test_enable(test_enable),
      .gated_clk(capture_clk[s])
    );

    logic [127:0] data;
    logic [127:0] selected;
    logic [8:0]   half_size;

    // A header's padded size in pairs of words, taken with the word, so that the reader's
    // next header read leaves the long paths of the length. It is meaningless for body words.
    assign selected = access_bank[s] ? bank_rdata[2 * s + 1] : bank_rdata[2 * s];

    always_ff @(posedge capture_clk[s]) begin
      data <= selected;
      half_size <= (selected[19:16] == FORMAT_RAW8) ? 9'((13'(selected[11:0]) + 13'd39) >> 5)
                                                   : 9'((13'(selected[11:0]) + 13'd19) >> 4);
    end

    assign word[s] = data;
    assign word_half_size[s] = half_size;
  end

endmodule
