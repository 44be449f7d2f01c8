module clock_rule #(
  parameter MIN_EDGES = 8,
  parameter MAX_EDGES = 12
) (
  input fast_clk,
  input slow_clk
);

  reg       fast_past;
  reg       slow_past;
  reg [3:0] fast_count;
  wire      fast_edge = fast_clk & !fast_past;
  wire      slow_edge = slow_clk & !slow_past;

  // fast edges since the last slow edge
  always @($global_clock) begin
    fast_past <= fast_clk;
    slow_past <= slow_clk;
    if (slow_edge)
      fast_count <= 0;
    else if (fast_edge && fast_count != 4'd15)
      fast_count <= fast_count + 4'd1;
  end

  // The first slow edge is free, so that any phase is covered.
  reg seen_slow;
  always @($global_clock)
    seen_slow <= seen_slow | slow_edge;

  always @* begin
    if (slow_edge && seen_slow)
      assume (fast_count >= MIN_EDGES);
    if (fast_edge && !slow_edge)
      assume (fast_count < MAX_EDGES);
  end

endmodule
