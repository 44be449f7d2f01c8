module read_crossbar (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             read_valid,
  input  logic [2:0]       read_bank,
  input  logic [1:0]       read_stream,
  input  logic [4:0]       read_tag,

  input  logic [7:0][127:0] bank_rdata,

  output logic             word_valid,
  output logic [1:0]       word_stream,
  output logic [4:0]       word_tag,
  output logic [127:0]     word
);

  logic             access_valid;
  logic [2:0]       access_bank;
  logic [1:0]       access_stream;
  logic [4:0]       access_tag;
  logic [2:0]       word_bank;
  logic [7:0]       capture;
  logic [7:0]       capture_clk;
  logic [7:0][127:0] bank_q;

  // tags follow the read through the macro cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
      word_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_bank;
    access_stream <= read_stream;
    access_tag <= read_tag;
    word_bank <= access_bank;
    word_stream <= access_stream;
    word_tag <= access_tag;
  end

  // bank outputs are registered beside each macro, only after a read
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign capture[b] = access_valid & (access_bank == 3'(b));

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

  assign word = bank_q[word_bank];

endmodule
