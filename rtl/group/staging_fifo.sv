module staging_fifo
  import iquitos_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         flush,

  input  logic         push,
  input  logic         push_first,
  input  logic [127:0] push_data,
  output logic [2:0]   level,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_first,
  output logic [127:0] head_data
);

  localparam int INDEX_BITS = $clog2(STAGING_DEPTH);
  localparam int COUNT_BITS = $clog2(STAGING_DEPTH + 1);

  logic [STAGING_DEPTH-1:0][127:0] entry_data;
  logic [STAGING_DEPTH-1:0]        entry_first;
  logic [STAGING_DEPTH-1:0]        entry_load;
  logic [STAGING_DEPTH-1:0]        entry_clk;
  logic [INDEX_BITS-1:0]           write_index;
  logic [INDEX_BITS-1:0]           read_index;
  logic [COUNT_BITS-1:0]           count;

  // storage, one clock gate per entry
  for (genvar i = 0; i < STAGING_DEPTH; i++) begin : g_entry
    assign entry_load[i] = push & (write_index == INDEX_BITS'(i));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    logic [127:0] data;
    logic         first;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
      first <= push_first;
    end

    assign entry_data[i] = data;
    assign entry_first[i] = first;
  end

  assign head_valid = count != COUNT_BITS'(0);
  assign head_first = entry_first[read_index];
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
        write_index <= (write_index == INDEX_BITS'(STAGING_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(STAGING_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
