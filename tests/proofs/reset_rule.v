module reset_rule #(
  parameter FAST_EDGES = 4,
  parameter SLOW_EDGES = 2,
  parameter ONCE = 0
) (
  input fast_clk,
  input slow_clk,
  input pin_n
);

  reg       pin_past;
  reg       fast_past;
  reg       slow_past;
  reg [5:0] fast_count;
  reg [5:0] slow_count;
  reg       released;
  wire      fast_edge = fast_clk & !fast_past;
  wire      slow_edge = slow_clk & !slow_past;

  // edges seen while the pin is low, counted on the solver's own time steps
  always @($global_clock) begin
    pin_past <= pin_n;
    released <= released | pin_n;
    fast_past <= fast_clk;
    slow_past <= slow_clk;
    if (pin_n)
      fast_count <= 0;
    else if (fast_edge && fast_count != 6'd63)
      fast_count <= fast_count + 6'd1;
    if (pin_n)
      slow_count <= 0;
    else if (slow_edge && slow_count != 6'd63)
      slow_count <= slow_count + 6'd1;
  end

  // an edge in the step in which the pin rises is not counted
  always @* begin
    if (!pin_past && pin_n)
      assume (fast_count >= FAST_EDGES && slow_count >= SLOW_EDGES);
    if (ONCE)
      assume (!released || pin_n);
  end

endmodule
