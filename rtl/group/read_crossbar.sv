module read_crossbar (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  input  logic [3:0]          read_valid,
  input  logic [3:0]          read_bank,
  input  logic [3:0][4:0]     read_tag,

  input  logic [7:0][127:0]   bank_rdata,

  output logic [3:0]          word_valid,
  output logic [3:0][4:0]     word_tag,
  output logic [3:0][127:0]   word
);

  logic [3:0]        access_valid;
  logic [3:0]        access_bank;
  logic [3:0][4:0]   access_tag;
  logic [3:0]        word_bank;
  logic [7:0]        capture;
  logic [7:0]        capture_clk;
  logic [7:0][127:0] bank_q;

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
    word_bank <= access_bank;
    word_tag <= access_tag;
  end

  // bank outputs are registered beside each macro, only after a read; banks 2s and 2s + 1
  // hold stream s
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign capture[b] = access_valid[b / 2] & (access_bank[b / 2] == b[0]);

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture[b]),
      .test_enable(test_enable),
      .gated_clk(capture_clk[b])
    );

    logic [127:0] data;

    always_ff @(posedge capture_clk[b]) begin
      data <= bank_rdata[b];
    end

    assign bank_q[b] = data;
  end

  // one output a stream
  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign word[s] = word_bank[s] ? bank_q[2 * s + 1] : bank_q[2 * s];
  end

endmodule
