module staging_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [2:0]       level,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0]            entry_clk;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [COUNT_BITS-1:0]       count;

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = push & (write_index == INDEX_BITS'(i));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  assign head_valid = count != COUNT_BITS'(0);
  assign head_data = entry_data[read_index];
  assign level = 3'(count);

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
